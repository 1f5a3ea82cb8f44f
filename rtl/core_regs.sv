// Core end of the APB handshake: registers, page control and the configuration bus.
module core_regs
  import shimla_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 apb_reset_n,         // presetn, synchronous to clk

  // HANDSHAKE FROM THE APB SLAVE
  input  logic                 apb_request,         // raw, from the pclk domain
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]          hold_addr,           // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]          hold_wdata,
  input  logic                 hold_write,
  output logic                 acknowledge,
  output logic [31:0]          response_data,
  output logic                 response_error,

  // STATUS
  input  logic                 window_ready,
  input  logic                 beats_done,
  input  logic                 page_done,
  output logic                 core_ready,
  output logic                 page_start,
  output logic [LINES_W-1:0]   page_lines,

  // CONFIGURATION BUS
  output logic [LANES-1:0]     cfg_valid,
  output logic                 cfg_write,
  output logic [1:0]           cfg_table,
  output logic [ADDR_W-1:0]    cfg_addr,
  output logic                 cfg_upper,
  output logic [31:0]          cfg_wdata,
  input  logic [LANES-1:0]     cfg_rvalid,
  input  logic [LANES*32-1:0]  cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5348_0001;

  // REQUEST SYNCHRONIZER
  logic request;

  bit_sync u_request_sync (
    .clk      (clk),
    .reset_n  (rst_n),
    .data_in  (apb_request),
    .data_out (request)
  );

  // CAPTURE
  // The capture registers and the execute strobe are reset by rst_n only, so that a presetn
  // arriving after the capture cannot stop or alter the access.
  logic        busy;
  logic        capture;
  logic        execute;
  logic [15:2] address;
  logic [31:0] wdata;
  logic        write;

  assign capture = apb_reset_n & request & ~busy & ~acknowledge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      execute <= 1'b0;
      address <= '0;
      wdata <= '0;
      write <= 1'b0;
    end else begin
      execute <= capture;
      if (capture) begin
        address <= hold_addr[15:2];
        wdata <= hold_wdata;
        write <= hold_write;
      end
    end
  end

  // PAGE STATE
  logic               running;
  logic               retiring;
  logic               pending;
  logic               stopped;
  logic [15:0]        pages;

  assign stopped = ~running & ~retiring & ~pending;
  assign core_ready = window_ready;

  // DECODE
  logic       is_register;
  logic       is_nozzle;
  logic       is_profile;
  logic [2:0] register_index;
  logic       start_write;
  logic       error;
  logic       table_access;
  logic [31:0] register_data;

  assign is_register = (address[15:5] == '0) & (address[4:2] <= 3'd4);
  assign is_nozzle = address[15:13] == 3'b010;
  assign is_profile = address[15:12] == 4'b1000;
  assign register_index = address[4:2];
  assign start_write = is_register & (register_index == 3'd1) & write & wdata[0];
  assign table_access = (is_nozzle | is_profile) & window_ready & stopped;

  always_comb begin
    error = 1'b0;
    if (!window_ready) begin
      error = 1'b1;
    end else if (is_register) begin
      case (register_index)
        3'd0: error = write;
        3'd1: error = start_write & (running | pending | (page_lines == '0));
        3'd2: error = write;
        3'd3: error = write & ~stopped;
        default: error = write;
      endcase
    end else if (is_nozzle | is_profile) begin
      error = ~stopped;
    end else begin
      error = 1'b1;
    end
  end

  always_comb begin
    case (register_index)
      3'd0: register_data = ID_VALUE;
      3'd1: register_data = {31'd0, pending};
      3'd2: register_data = {28'd0, pending, retiring, running, window_ready};
      3'd3: register_data = {16'd0, page_lines};
      default: register_data = {16'd0, pages};
    endcase
  end

  // PAGE CONTROL
  logic start_now;
  logic start_request;

  assign start_request = execute & ~error & start_write;
  assign start_now = (start_request & ~retiring) | (page_done & (pending | (start_request & retiring)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      retiring <= 1'b0;
      pending <= 1'b0;
      pages <= '0;
      page_lines <= '0;
      page_start <= 1'b0;
    end else begin
      page_start <= start_now;
      if (execute && !error && write && is_register && register_index == 3'd3) begin
        page_lines <= wdata[LINES_W-1:0];
      end
      if (start_request && retiring && !page_done) begin
        pending <= 1'b1;
      end else if (page_done) begin
        pending <= 1'b0;
      end
      if (start_now) begin
        running <= 1'b1;
      end else if (beats_done) begin
        running <= 1'b0;
      end
      if (beats_done) begin
        retiring <= 1'b1;
      end else if (page_done) begin
        retiring <= 1'b0;
      end
      if (page_done) begin
        pages <= pages + 1'b1;
      end
    end
  end

  // CONFIGURATION BUS
  // A nozzle access goes to partition o[12:11], a profile write to all four and a profile read
  // to partition 0.
  logic [LANES-1:0] table_target;

  always_comb begin
    table_target = '0;
    if (is_nozzle) begin
      table_target[address[12:11]] = 1'b1;
    end else if (write) begin
      table_target = '1;
    end else begin
      table_target[0] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_table <= TABLE_NOZZLE;
      cfg_addr <= '0;
      cfg_upper <= 1'b0;
      cfg_wdata <= '0;
    end else begin
      cfg_valid <= '0;
      if (execute && table_access) begin
        cfg_valid <= table_target;
        cfg_write <= write;
        cfg_table <= is_nozzle ? TABLE_NOZZLE : (address[3] ? TABLE_PROFILE_HIGH : TABLE_PROFILE_LOW);
        cfg_addr <= is_nozzle ? address[10:3] : address[11:4];
        cfg_upper <= address[2];
        cfg_wdata <= wdata;
      end
    end
  end

  // TABLE READ RETURN
  logic [LANES-1:0] read_valid;
  logic [31:0]      read_data [LANES];
  logic [LANES-1:0] read_target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < LANES; n++) begin
      read_data[n] <= cfg_rdata[n*32 +: 32];
    end
  end

  // RESPONSE
  logic waiting;
  logic register_answer;
  logic table_answer;

  assign register_answer = apb_reset_n & execute & ~(table_access & ~write);
  assign table_answer = apb_reset_n & waiting & (|(read_valid & read_target));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      read_target <= '0;
      acknowledge <= 1'b0;
    end else if (!apb_reset_n) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (capture) begin
        busy <= 1'b1;
      end
      if (execute && table_access && !write) begin
        waiting <= 1'b1;
        read_target <= table_target;
      end
      if (register_answer) begin
        acknowledge <= 1'b1;
      end
      if (table_answer) begin
        waiting <= 1'b0;
        acknowledge <= 1'b1;
      end
      if (acknowledge && !request) begin
        acknowledge <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

  // The answer is not reset. A core reset clears the acknowledge while it may still be crossing into
  // pclk, and the slave must then read the answer that the acknowledge belongs to, not a reset value.
  always_ff @(posedge clk) begin
    if (table_answer) begin
      response_error <= 1'b0;
      for (int n = 0; n < LANES; n++) begin
        if (read_target[n]) begin
          response_data <= read_data[n];
        end
      end
    end else if (register_answer) begin
      response_error <= error;
      response_data <= (error || write || !is_register) ? '0 : register_data;
    end
  end

endmodule
