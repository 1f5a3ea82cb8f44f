`timescale 1ns/10ps

module scan_tb;
  localparam real SHIFT_PERIOD = 40.0;
  localparam int MAX_CHAINS = 9;
  localparam int EXTRA_BITS = 256;   // pattern bits beyond the chain, so that a longer chain is still counted
  localparam int MIN_MATCH = 64;     // bits that must come out intact before a length is believed

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 2;
`endif

  // CLOCKS AND CONTROLS
  // Both shift clocks run in phase at the tester's 40 ns. Inputs change on the falling edge.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) clk = ~clk;

  // DESIGN
  // Functional inputs are held at 0; shift mode ignores them.
`ifdef SCAN_TOP
  shimla_ref dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(clk),
    .presetn(rst_n),
    .dot_valid(1'b0),
    .dot_data(16'd0),
    .dot_ready(),
    .ref_valid(),
    .ref_data(),
    .ref_ready(1'b0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(16'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  splat_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .dot_valid(1'b0),
    .dot_size(4'd0),
    .dot_ready(),
    .req_valid(),
    .req_port(),
    .req_addr(),
    .req_data(),
    .req_tag(),
    .req_line(),
    .req_ready(8'd0),
    .bank_valid(4'd0),
    .bank_clear(4'd0),
    .bank_addr(32'd0),
    .bank_data(128'd0),
    .ret_valid(),
    .ret_data(),
    .cfg_valid(1'b0),
    .cfg_write(1'b0),
    .cfg_table(2'd0),
    .cfg_addr(8'd0),
    .cfg_upper(1'b0),
    .cfg_wdata(32'd0),
    .cfg_rvalid(),
    .cfg_rdata(),
    .cfg_start(1'b0),
    .cfg_lines(16'd0),
    .lane_lines(),
    .lane_index(2'd0)
  );
`endif

  // EXPECTED LENGTHS
  // The scan flops of each chain, counted from the same netlist.
  int expected [MAX_CHAINS];
  int chains;

  initial begin
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan: +chains=%0d given for a design with %0d chains", chains, CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $fatal(1, "scan: no +length%0d", chain);
      end
    end
  end

  // FLUSH ONE CHAIN
  // A walking one and a walking zero, then random bits. The output sampled after t rising edges carries
  // pattern bit t - L, so the chain length L is the smallest delay at which every later bit matches.
  function automatic bit pattern_bit(int position, int chain);
    if (position < 32) begin
      return position % 8 == chain % 8;
    end
    if (position < 64) begin
      return position % 8 != chain % 8;
    end
    return $urandom_range(0, 1);
  endfunction

  task automatic flush(input int chain, output int measured, output int errors);
    int total;
    bit pattern [];
    logic observed [];

    total = expected[chain] + EXTRA_BITS;
    pattern = new[total];
    observed = new[total];
    for (int position = 0; position < total; position++) begin
      pattern[position] = pattern_bit(position, chain);
    end

    // Reset
    rst_n = 1'b0;
    scan_in = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift
    for (int position = 0; position < total; position++) begin
      observed[position] = scan_out[chain];
      scan_in[chain] = pattern[position];
      @(negedge clk);
    end

    // Length
    measured = -1;
    for (int delay = 1; delay <= total - MIN_MATCH && measured < 0; delay++) begin
      bit intact = 1'b1;
      for (int position = delay; position < total && intact; position++) begin
        intact = observed[position] === logic'(pattern[position - delay]);
      end
      if (intact) begin
        measured = delay;
      end
    end

    // Bits at the expected length
    errors = 0;
    for (int position = expected[chain]; position < total; position++) begin
      if (observed[position] !== logic'(pattern[position - expected[chain]])) begin
        errors++;
      end
    end
  endtask

  // RUN
  initial begin
    int measured;
    int errors;
    int failed;

    failed = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flush(chain, measured, errors);
      if (measured == expected[chain] && errors == 0) begin
        $display("chain %0d: %0d flops, %0d bits out intact", chain, measured, expected[chain] + EXTRA_BITS - measured);
      end else begin
        failed++;
        if (measured < 0) begin
          $error("chain %0d: the pattern never came out intact, %0d of %0d bits wrong at the netlist's length %0d",
                 chain, errors, EXTRA_BITS, expected[chain]);
        end else begin
          $error("chain %0d: length %0d, the netlist has %0d scan flops on it, %0d bits wrong at that length",
                 chain, measured, expected[chain], errors);
        end
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end
endmodule
