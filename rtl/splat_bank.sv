// Splat-and-bank partition: one lane, its tables and one accumulation bank.
module splat_bank
  import shimla_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [1:0]                    scan_in,
  output logic [1:0]                    scan_out,

  // DOT STREAM
  input  logic                          dot_valid,
  input  logic [3:0]                    dot_size,       // [1:0] nozzle 8b+N, [3:2] nozzle 8b+N+4
  output logic                          dot_ready,

  // REQUEST PATHS
  output logic [PATHS-1:0]              req_valid,
  output logic [PATHS*PORT_W-1:0]       req_port,
  output logic [PATHS*ADDR_W-1:0]       req_addr,
  output logic [PATHS*WORD_W-1:0]       req_data,
  output logic [PATHS*TAG_W-1:0]        req_tag,
  output logic [PATHS*LINE_TAG_W-1:0]   req_line,
  input  logic [PATHS-1:0]              req_ready,

  // BANK PORT OPERATIONS
  input  logic [BANK_MACROS-1:0]        bank_valid,
  input  logic [BANK_MACROS-1:0]        bank_clear,
  input  logic [BANK_MACROS*ADDR_W-1:0] bank_addr,
  input  logic [BANK_MACROS*WORD_W-1:0] bank_data,

  // RETIRE READ DATA
  output logic                          ret_valid,
  output logic [WORD_W-1:0]             ret_data,

  // CONFIGURATION
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [1:0]                    cfg_table,
  input  logic [ADDR_W-1:0]             cfg_addr,
  input  logic                          cfg_upper,
  input  logic [31:0]                   cfg_wdata,
  output logic                          cfg_rvalid,
  output logic [31:0]                   cfg_rdata,
  input  logic                          cfg_start,
  input  logic [LINES_W-1:0]            cfg_lines,

  // ROW PROGRESS
  output logic [LINES_W-1:0]            lane_lines,
  input  logic [1:0]                    lane_index     // tied at the top: N of u_partN
);

  // RESET
  logic reset_n;

  reset_sync u_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (reset_n)
  );

  // Scan chains are stitched in the layout flow, so the scan inputs have no load here.
  logic [1:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 2'b00;

  // TABLE ACCESS
  logic              nozzle_read_next;
  logic [ADDR_W-1:0] nozzle_address_next;
  logic              nozzle_address_load;
  logic              nozzle_capture;
  logic              profile_read_next;
  logic [ADDR_W-1:0] profile_address_next;
  logic              profile_address_load;
  logic              profile_capture;
  logic [63:0]       nozzle_word;
  logic [127:0]      profile_word;

  logic              nozzle_enable;
  logic              nozzle_write;
  logic              nozzle_read;
  logic [ADDR_W-1:0] nozzle_address;
  logic              profile_low_enable;
  logic              profile_low_write;
  logic              profile_low_read;
  logic              profile_high_enable;
  logic              profile_high_write;
  logic              profile_high_read;
  logic [ADDR_W-1:0] profile_address;
  logic [63:0]       table_write_data;
  logic [63:0]       table_write_mask;
  logic [63:0]       nozzle_read_data;
  logic [63:0]       profile_low_read_data;
  logic [63:0]       profile_high_read_data;

  part_cfg u_cfg (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .cfg_valid              (cfg_valid),
    .cfg_write              (cfg_write),
    .cfg_table              (cfg_table),
    .cfg_addr               (cfg_addr),
    .cfg_upper              (cfg_upper),
    .cfg_wdata              (cfg_wdata),
    .cfg_rvalid             (cfg_rvalid),
    .cfg_rdata              (cfg_rdata),
    .nozzle_read_next       (nozzle_read_next),
    .nozzle_address_next    (nozzle_address_next),
    .nozzle_address_load    (nozzle_address_load),
    .nozzle_capture         (nozzle_capture),
    .profile_read_next      (profile_read_next),
    .profile_address_next   (profile_address_next),
    .profile_address_load   (profile_address_load),
    .profile_capture        (profile_capture),
    .nozzle_word            (nozzle_word),
    .profile_word           (profile_word),
    .nozzle_enable          (nozzle_enable),
    .nozzle_write           (nozzle_write),
    .nozzle_read            (nozzle_read),
    .nozzle_address         (nozzle_address),
    .profile_low_enable     (profile_low_enable),
    .profile_low_write      (profile_low_write),
    .profile_low_read       (profile_low_read),
    .profile_high_enable    (profile_high_enable),
    .profile_high_write     (profile_high_write),
    .profile_high_read      (profile_high_read),
    .profile_address        (profile_address),
    .table_write_data       (table_write_data),
    .table_write_mask       (table_write_mask),
    .nozzle_read_data       (nozzle_read_data),
    .profile_low_read_data  (profile_low_read_data),
    .profile_high_read_data (profile_high_read_data)
  );

  sram_1p_256x64 u_nozzle_table (
    .clk        (clk),
    .enable     (nozzle_enable),
    .write      (nozzle_write),
    .read       (nozzle_read),
    .address    (nozzle_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (nozzle_read_data)
  );

  sram_1p_256x64 u_profile_low (
    .clk        (clk),
    .enable     (profile_low_enable),
    .write      (profile_low_write),
    .read       (profile_low_read),
    .address    (profile_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (profile_low_read_data)
  );

  sram_1p_256x64 u_profile_high (
    .clk        (clk),
    .enable     (profile_high_enable),
    .write      (profile_high_write),
    .read       (profile_high_read),
    .address    (profile_address),
    .write_data (table_write_data),
    .write_mask (table_write_mask),
    .read_data  (profile_high_read_data)
  );

  // LANE
  lane u_lane (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .dot_valid            (dot_valid),
    .dot_size             (dot_size),
    .dot_ready            (dot_ready),
    .cfg_start            (cfg_start),
    .cfg_lines            (cfg_lines),
    .lane_index           (lane_index),
    .nozzle_read_next     (nozzle_read_next),
    .nozzle_address_next  (nozzle_address_next),
    .nozzle_address_load  (nozzle_address_load),
    .nozzle_capture       (nozzle_capture),
    .nozzle_word          (nozzle_word),
    .profile_read_next    (profile_read_next),
    .profile_address_next (profile_address_next),
    .profile_address_load (profile_address_load),
    .profile_capture      (profile_capture),
    .profile_word         (profile_word),
    .req_valid            (req_valid),
    .req_port             (req_port),
    .req_addr             (req_addr),
    .req_data             (req_data),
    .req_tag              (req_tag),
    .req_line             (req_line),
    .req_ready            (req_ready),
    .lane_lines           (lane_lines)
  );

  // BANK PORTS
  logic [BANK_MACROS-1:0]        clearing;
  logic [BANK_MACROS*WORD_W-1:0] clear_value;

  for (genvar m = 0; m < BANK_MACROS; m++) begin : g_port
    bank_port u_port (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .op_valid    (bank_valid[m]),
      .op_clear    (bank_clear[m]),
      .op_addr     (bank_addr[ADDR_W*m +: ADDR_W]),
      .op_data     (bank_data[WORD_W*m +: WORD_W]),
      .clearing    (clearing[m]),
      .clear_value (clear_value[WORD_W*m +: WORD_W])
    );
  end

  // RETIRE READ DATA
  // Only the initial clear runs several ports at once, and the top ignores its data.
  logic [WORD_W-1:0] return_word;
  logic              return_clk;

  always_comb begin
    return_word = clear_value[WORD_W*(BANK_MACROS-1) +: WORD_W];
    for (int m = BANK_MACROS - 2; m >= 0; m--) begin
      if (clearing[m]) begin
        return_word = clear_value[WORD_W*m +: WORD_W];
      end
    end
  end

  clock_gate u_return_gate (
    .clk       (clk),
    .enable    (|clearing),
    .scan_en   (scan_en),
    .gated_clk (return_clk)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= |clearing;
    end
  end

  always_ff @(posedge return_clk) begin
    ret_data <= return_word;
  end

endmodule
