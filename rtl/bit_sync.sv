// Two-flop synchronizer for a level from another clock domain.
module bit_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic reset_n,      // asynchronous, active low
  input  logic data_in,      // asynchronous level
  output logic data_out
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= {2{RESET_VALUE}};
    end else begin
      stages <= {stages[0], data_in};
    end
  end

  assign data_out = stages[1];

endmodule
