// Table access: configuration bus and lane reads onto the nozzle and profile macros.
module part_cfg
  import shimla_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // CONFIGURATION BUS
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [1:0]        cfg_table,
  input  logic [ADDR_W-1:0] cfg_addr,
  input  logic              cfg_upper,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_rvalid,
  output logic [31:0]       cfg_rdata,

  // LANE READS
  input  logic              nozzle_read_next,
  input  logic [ADDR_W-1:0] nozzle_address_next,
  input  logic              nozzle_address_load,
  input  logic              nozzle_capture,
  input  logic              profile_read_next,
  input  logic [ADDR_W-1:0] profile_address_next,
  input  logic              profile_address_load,
  input  logic              profile_capture,
  output logic [63:0]       nozzle_word,
  output logic [127:0]      profile_word,

  // MACRO PINS
  output logic              nozzle_enable,
  output logic              nozzle_write,
  output logic              nozzle_read,
  output logic [ADDR_W-1:0] nozzle_address,
  output logic              profile_low_enable,
  output logic              profile_low_write,
  output logic              profile_low_read,
  output logic              profile_high_enable,
  output logic              profile_high_write,
  output logic              profile_high_read,
  output logic [ADDR_W-1:0] profile_address,
  output logic [63:0]       table_write_data,
  output logic [63:0]       table_write_mask,
  input  logic [63:0]       nozzle_read_data,
  input  logic [63:0]       profile_low_read_data,
  input  logic [63:0]       profile_high_read_data
);

  // ACCESS DECODE
  logic cfg_nozzle;
  logic cfg_profile_low;
  logic cfg_profile_high;
  logic cfg_profile;

  assign cfg_nozzle = cfg_valid && cfg_table == TABLE_NOZZLE;
  assign cfg_profile_low = cfg_valid && cfg_table == TABLE_PROFILE_LOW;
  assign cfg_profile_high = cfg_valid && cfg_table == TABLE_PROFILE_HIGH;
  assign cfg_profile = cfg_profile_low || cfg_profile_high;

  // MACRO COMMAND REGISTERS
  // Accesses from the bus come only while the renderer is stopped and the lane reads nothing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nozzle_enable <= 1'b0;
      nozzle_write <= 1'b0;
      nozzle_read <= 1'b0;
      profile_low_enable <= 1'b0;
      profile_low_write <= 1'b0;
      profile_low_read <= 1'b0;
      profile_high_enable <= 1'b0;
      profile_high_write <= 1'b0;
      profile_high_read <= 1'b0;
    end else begin
      nozzle_enable <= cfg_nozzle || nozzle_read_next;
      nozzle_write <= cfg_nozzle && cfg_write;
      nozzle_read <= (cfg_nozzle && !cfg_write) || nozzle_read_next;
      profile_low_enable <= cfg_profile_low || profile_read_next;
      profile_low_write <= cfg_profile_low && cfg_write;
      profile_low_read <= (cfg_profile_low && !cfg_write) || profile_read_next;
      profile_high_enable <= cfg_profile_high || profile_read_next;
      profile_high_write <= cfg_profile_high && cfg_write;
      profile_high_read <= (cfg_profile_high && !cfg_write) || profile_read_next;
    end
  end

  logic nozzle_address_clk;
  logic profile_address_clk;

  clock_gate u_nozzle_address_gate (
    .clk       (clk),
    .enable    (cfg_nozzle || nozzle_address_load),
    .scan_en   (scan_en),
    .gated_clk (nozzle_address_clk)
  );

  clock_gate u_profile_address_gate (
    .clk       (clk),
    .enable    (cfg_profile || profile_address_load),
    .scan_en   (scan_en),
    .gated_clk (profile_address_clk)
  );

  always_ff @(posedge nozzle_address_clk) begin
    nozzle_address <= cfg_nozzle ? cfg_addr : nozzle_address_next;
  end

  always_ff @(posedge profile_address_clk) begin
    profile_address <= cfg_profile ? cfg_addr : profile_address_next;
  end

  // WRITE DATA AND MASK
  logic [31:0] write_half;
  logic        mask_upper;
  logic        mask_lower;
  logic        write_clk;

  clock_gate u_write_gate (
    .clk       (clk),
    .enable    (cfg_valid && cfg_write),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_half <= cfg_wdata;
    mask_upper <= cfg_upper;
    mask_lower <= !cfg_upper;
  end

  assign table_write_data = {write_half, write_half};
  assign table_write_mask = {{32{mask_upper}}, {32{mask_lower}}};

  // READ PIPELINE
  logic       access_read;
  logic [1:0] access_table;
  logic       access_upper;
  logic       macro_read;
  logic [1:0] macro_table;
  logic       macro_upper;
  logic [1:0] return_table;
  logic       return_upper;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read <= 1'b0;
      macro_read <= 1'b0;
      cfg_rvalid <= 1'b0;
    end else begin
      access_read <= cfg_valid && !cfg_write;
      macro_read <= access_read;
      cfg_rvalid <= macro_read;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !cfg_write) begin
      access_table <= cfg_table;
      access_upper <= cfg_upper;
    end
    if (access_read) begin
      macro_table <= access_table;
      macro_upper <= access_upper;
    end
    if (macro_read) begin
      return_table <= macro_table;
      return_upper <= macro_upper;
    end
  end

  // CAPTURE REGISTERS
  // Read data goes straight into these registers. The lane and the bus share them.
  logic nozzle_capture_clk;
  logic profile_capture_clk;
  logic bus_nozzle_capture;
  logic bus_profile_capture;

  assign bus_nozzle_capture = macro_read && macro_table == TABLE_NOZZLE;
  assign bus_profile_capture = macro_read && (macro_table == TABLE_PROFILE_LOW || macro_table == TABLE_PROFILE_HIGH);

  clock_gate u_nozzle_capture_gate (
    .clk       (clk),
    .enable    (nozzle_capture || bus_nozzle_capture),
    .scan_en   (scan_en),
    .gated_clk (nozzle_capture_clk)
  );

  clock_gate u_profile_capture_gate (
    .clk       (clk),
    .enable    (profile_capture || bus_profile_capture),
    .scan_en   (scan_en),
    .gated_clk (profile_capture_clk)
  );

  always_ff @(posedge nozzle_capture_clk) begin
    nozzle_word <= nozzle_read_data;
  end

  always_ff @(posedge profile_capture_clk) begin
    profile_word <= {profile_high_read_data, profile_low_read_data};
  end

  // READ RETURN
  always_comb begin
    case (return_table)
      TABLE_NOZZLE: cfg_rdata = return_upper ? nozzle_word[63:32] : nozzle_word[31:0];
      TABLE_PROFILE_LOW: cfg_rdata = return_upper ? profile_word[63:32] : profile_word[31:0];
      TABLE_PROFILE_HIGH: cfg_rdata = return_upper ? profile_word[127:96] : profile_word[95:64];
      default: cfg_rdata = 32'd0;
    endcase
  end

endmodule
