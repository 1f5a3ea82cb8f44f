// Drop-placement reference renderer: four splat-and-bank partitions around a crossbar.
module shimla_ref (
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

endmodule
