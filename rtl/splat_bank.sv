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
  output logic [LINES_W-1:0]            lane_lines
);

endmodule
