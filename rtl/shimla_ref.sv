// Drop-placement reference renderer: four splat-and-bank partitions around a crossbar.
module shimla_ref
  import shimla_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // DOT STREAM
  input  logic        dot_valid,
  input  logic [15:0] dot_data,
  output logic        dot_ready,

  // REFERENCE STREAM
  output logic        ref_valid,
  output logic [31:0] ref_data,
  input  logic        ref_ready,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_reset_core_n;

  reset_sync u_core_reset (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_rst_n)
  );

  reset_sync u_apb_reset (
    .clk          (pclk),
    .reset_n      (presetn),
    .test_mode    (test_mode),
    .sync_reset_n (apb_rst_n)
  );

  // presetn reaches the core end of the handshake through two clk flops, so that both its
  // assertion and its release are synchronous there.
  bit_sync u_apb_reset_core (
    .clk      (clk),
    .reset_n  (core_rst_n),
    .data_in  (presetn),
    .data_out (apb_reset_core_n)
  );

  // SIGNALS
  logic [LANES-1:0]              lane_valid;
  logic [LANES*4-1:0]            lane_size;
  logic [LANES-1:0]              lane_ready;
  logic [SLOTS-1:0]              req_valid;
  logic [SLOTS*PORT_W-1:0]       req_port;
  logic [SLOTS*ADDR_W-1:0]       req_addr;
  logic [SLOTS*WORD_W-1:0]       req_data;
  logic [SLOTS*TAG_W-1:0]        req_tag;
  logic [SLOTS*LINE_TAG_W-1:0]   req_line;
  logic [SLOTS-1:0]              req_ready;
  logic [PORTS-1:0]              bank_valid;
  logic [PORTS-1:0]              bank_clear;
  logic [PORTS*ADDR_W-1:0]       bank_addr;
  logic [PORTS*WORD_W-1:0]       bank_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]              ret_valid;      // the retire unit times the return itself
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES*WORD_W-1:0]       ret_data;
  logic [LANES-1:0]              cfg_valid;
  logic                          cfg_write;
  logic [1:0]                    cfg_table;
  logic [ADDR_W-1:0]             cfg_addr;
  logic                          cfg_upper;
  logic [31:0]                   cfg_wdata;
  logic [LANES-1:0]              cfg_rvalid;
  logic [LANES*32-1:0]           cfg_rdata;
  logic [LANES*LINES_W-1:0]      lane_lines;
  logic                          page_start;
  logic [LINES_W-1:0]            page_lines;
  logic [LINES_W-1:0]            rows_cleared;
  logic                          beats_done;
  logic                          page_done;
  logic                          window_ready;
  logic                          core_ready;
  logic [TAG_W-2:0]              beat_floor;
  logic [PORTS-1:0]              clear_ports;
  logic [ADDR_W-1:0]             clear_addr;
  logic [3:0]                    lines_held;
  logic                          apb_request;
  logic [15:0]                   hold_addr;
  logic [31:0]                   hold_wdata;
  logic                          hold_write;
  logic                          acknowledge;
  logic [31:0]                   response_data;
  logic                          response_error;

  // DOT INPUT
  dot_in u_dot_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .dot_valid    (dot_valid),
    .dot_data     (dot_data),
    .dot_ready    (dot_ready),
    .page_start   (page_start),
    .page_lines   (page_lines),
    .rows_cleared (rows_cleared),
    .beats_done   (beats_done),
    .lane_valid   (lane_valid),
    .lane_size    (lane_size),
    .lane_ready   (lane_ready),
    .beat_floor   (beat_floor)
  );

  // PARTITIONS
  // Partition u_partN holds lane N and bank N, whose ports are 4N to 4N+3.

  splat_bank u_part0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[1:0]),
    .scan_out   (scan_out[1:0]),
    .dot_valid  (lane_valid[0]),
    .dot_size   (lane_size[3:0]),
    .dot_ready  (lane_ready[0]),
    .req_valid  (req_valid[0 +: PATHS]),
    .req_port   (req_port[0 +: PATHS*PORT_W]),
    .req_addr   (req_addr[0 +: PATHS*ADDR_W]),
    .req_data   (req_data[0 +: PATHS*WORD_W]),
    .req_tag    (req_tag[0 +: PATHS*TAG_W]),
    .req_line   (req_line[0 +: PATHS*LINE_TAG_W]),
    .req_ready  (req_ready[0 +: PATHS]),
    .bank_valid (bank_valid[0 +: BANK_MACROS]),
    .bank_clear (bank_clear[0 +: BANK_MACROS]),
    .bank_addr  (bank_addr[0 +: BANK_MACROS*ADDR_W]),
    .bank_data  (bank_data[0 +: BANK_MACROS*WORD_W]),
    .ret_valid  (ret_valid[0]),
    .ret_data   (ret_data[0 +: WORD_W]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_table  (cfg_table),
    .cfg_addr   (cfg_addr),
    .cfg_upper  (cfg_upper),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[0]),
    .cfg_rdata  (cfg_rdata[32*0 +: 32]),
    .cfg_start  (page_start),
    .cfg_lines  (page_lines),
    .lane_lines (lane_lines[0 +: LINES_W]),
    .lane_index (2'd0)
  );

  splat_bank u_part1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:2]),
    .scan_out   (scan_out[3:2]),
    .dot_valid  (lane_valid[1]),
    .dot_size   (lane_size[7:4]),
    .dot_ready  (lane_ready[1]),
    .req_valid  (req_valid[PATHS +: PATHS]),
    .req_port   (req_port[PATHS*PORT_W +: PATHS*PORT_W]),
    .req_addr   (req_addr[PATHS*ADDR_W +: PATHS*ADDR_W]),
    .req_data   (req_data[PATHS*WORD_W +: PATHS*WORD_W]),
    .req_tag    (req_tag[PATHS*TAG_W +: PATHS*TAG_W]),
    .req_line   (req_line[PATHS*LINE_TAG_W +: PATHS*LINE_TAG_W]),
    .req_ready  (req_ready[PATHS +: PATHS]),
    .bank_valid (bank_valid[BANK_MACROS +: BANK_MACROS]),
    .bank_clear (bank_clear[BANK_MACROS +: BANK_MACROS]),
    .bank_addr  (bank_addr[BANK_MACROS*ADDR_W +: BANK_MACROS*ADDR_W]),
    .bank_data  (bank_data[BANK_MACROS*WORD_W +: BANK_MACROS*WORD_W]),
    .ret_valid  (ret_valid[1]),
    .ret_data   (ret_data[WORD_W +: WORD_W]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_write  (cfg_write),
    .cfg_table  (cfg_table),
    .cfg_addr   (cfg_addr),
    .cfg_upper  (cfg_upper),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[1]),
    .cfg_rdata  (cfg_rdata[32*1 +: 32]),
    .cfg_start  (page_start),
    .cfg_lines  (page_lines),
    .lane_lines (lane_lines[LINES_W +: LINES_W]),
    .lane_index (2'd1)
  );

  splat_bank u_part2 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[5:4]),
    .scan_out   (scan_out[5:4]),
    .dot_valid  (lane_valid[2]),
    .dot_size   (lane_size[11:8]),
    .dot_ready  (lane_ready[2]),
    .req_valid  (req_valid[2*PATHS +: PATHS]),
    .req_port   (req_port[2*PATHS*PORT_W +: PATHS*PORT_W]),
    .req_addr   (req_addr[2*PATHS*ADDR_W +: PATHS*ADDR_W]),
    .req_data   (req_data[2*PATHS*WORD_W +: PATHS*WORD_W]),
    .req_tag    (req_tag[2*PATHS*TAG_W +: PATHS*TAG_W]),
    .req_line   (req_line[2*PATHS*LINE_TAG_W +: PATHS*LINE_TAG_W]),
    .req_ready  (req_ready[2*PATHS +: PATHS]),
    .bank_valid (bank_valid[2*BANK_MACROS +: BANK_MACROS]),
    .bank_clear (bank_clear[2*BANK_MACROS +: BANK_MACROS]),
    .bank_addr  (bank_addr[2*BANK_MACROS*ADDR_W +: BANK_MACROS*ADDR_W]),
    .bank_data  (bank_data[2*BANK_MACROS*WORD_W +: BANK_MACROS*WORD_W]),
    .ret_valid  (ret_valid[2]),
    .ret_data   (ret_data[2*WORD_W +: WORD_W]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_write  (cfg_write),
    .cfg_table  (cfg_table),
    .cfg_addr   (cfg_addr),
    .cfg_upper  (cfg_upper),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[2]),
    .cfg_rdata  (cfg_rdata[32*2 +: 32]),
    .cfg_start  (page_start),
    .cfg_lines  (page_lines),
    .lane_lines (lane_lines[2*LINES_W +: LINES_W]),
    .lane_index (2'd2)
  );

  splat_bank u_part3 (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:6]),
    .scan_out   (scan_out[7:6]),
    .dot_valid  (lane_valid[3]),
    .dot_size   (lane_size[15:12]),
    .dot_ready  (lane_ready[3]),
    .req_valid  (req_valid[3*PATHS +: PATHS]),
    .req_port   (req_port[3*PATHS*PORT_W +: PATHS*PORT_W]),
    .req_addr   (req_addr[3*PATHS*ADDR_W +: PATHS*ADDR_W]),
    .req_data   (req_data[3*PATHS*WORD_W +: PATHS*WORD_W]),
    .req_tag    (req_tag[3*PATHS*TAG_W +: PATHS*TAG_W]),
    .req_line   (req_line[3*PATHS*LINE_TAG_W +: PATHS*LINE_TAG_W]),
    .req_ready  (req_ready[3*PATHS +: PATHS]),
    .bank_valid (bank_valid[3*BANK_MACROS +: BANK_MACROS]),
    .bank_clear (bank_clear[3*BANK_MACROS +: BANK_MACROS]),
    .bank_addr  (bank_addr[3*BANK_MACROS*ADDR_W +: BANK_MACROS*ADDR_W]),
    .bank_data  (bank_data[3*BANK_MACROS*WORD_W +: BANK_MACROS*WORD_W]),
    .ret_valid  (ret_valid[3]),
    .ret_data   (ret_data[3*WORD_W +: WORD_W]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_write  (cfg_write),
    .cfg_table  (cfg_table),
    .cfg_addr   (cfg_addr),
    .cfg_upper  (cfg_upper),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid[3]),
    .cfg_rdata  (cfg_rdata[32*3 +: 32]),
    .cfg_start  (page_start),
    .cfg_lines  (page_lines),
    .lane_lines (lane_lines[3*LINES_W +: LINES_W]),
    .lane_index (2'd3)
  );

  assign scan_out[8] = 1'b0;

  // CROSSBAR
  xbar u_xbar (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .req_valid   (req_valid),
    .req_port    (req_port),
    .req_addr    (req_addr),
    .req_data    (req_data),
    .req_tag     (req_tag),
    .req_line    (req_line),
    .req_ready   (req_ready),
    .page_start  (page_start),
    .beat_floor  (beat_floor),
    .clear_ports (clear_ports),
    .clear_addr  (clear_addr),
    .bank_valid  (bank_valid),
    .bank_clear  (bank_clear),
    .bank_addr   (bank_addr),
    .bank_data   (bank_data),
    .lines_held  (lines_held)
  );

  // RETIRE
  retire u_retire (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .page_start   (page_start),
    .page_lines   (page_lines),
    .rows_cleared (rows_cleared),
    .page_done    (page_done),
    .window_ready (window_ready),
    .lane_lines   (lane_lines),
    .lines_held   (lines_held),
    .clear_ports  (clear_ports),
    .clear_addr   (clear_addr),
    .ret_data     (ret_data),
    .ref_valid    (ref_valid),
    .ref_data     (ref_data),
    .ref_ready    (ref_ready)
  );

  // APB
  apb_slave u_apb_slave (
    .pclk             (pclk),
    .preset_n         (apb_rst_n),
    .scan_en          (scan_en),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (apb_pready),
    .pslverr          (apb_pslverr),
    .request          (apb_request),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .hold_write       (hold_write),
    .core_acknowledge (acknowledge),
    .core_rdata       (response_data),
    .core_error       (response_error),
    .core_ready       (core_ready)
  );

  core_regs u_core_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .apb_reset_n    (apb_reset_core_n),
    .apb_request    (apb_request),
    .hold_addr      (hold_addr),
    .hold_wdata     (hold_wdata),
    .hold_write     (hold_write),
    .acknowledge    (acknowledge),
    .response_data  (response_data),
    .response_error (response_error),
    .window_ready   (window_ready),
    .beats_done     (beats_done),
    .page_done      (page_done),
    .core_ready     (core_ready),
    .page_start     (page_start),
    .page_lines     (page_lines),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_upper      (cfg_upper),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata)
  );

endmodule
