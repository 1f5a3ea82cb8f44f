// Stream register stage whose ready toward the source is a register.
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // SOURCE SIDE
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  // SINK SIDE
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The spare word is one that the source offered while the sink stalled. out_ready only decides whether the
  // output register loads, so it reaches no further than this stage.
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_free;

  assign in_ready = ~spare_valid;
  assign out_free = ~out_valid | out_ready;

  // VALID FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid & ~spare_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (out_free) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (~spare_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
