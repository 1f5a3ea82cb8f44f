// Reset synchronizer: asynchronous assertion, release two edges later.
module reset_sync (
  input  logic clk,
  input  logic reset_n,        // raw reset, active low
  input  logic test_mode,      // passes the raw reset through
  output logic sync_reset_n
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign sync_reset_n = test_mode ? reset_n : stages[1];

endmodule
