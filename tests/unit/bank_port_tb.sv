// Unit testbench of the bank port against a word-level model.
module bank_port_tb;
  import shimla_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              op_valid = 1'b0;
  logic              op_clear = 1'b0;
  logic [ADDR_W-1:0] op_addr = '0;
  logic [WORD_W-1:0] op_data = '0;
  logic              clearing;
  logic [WORD_W-1:0] clear_value;

  bank_port dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .op_valid    (op_valid),
    .op_clear    (op_clear),
    .op_addr     (op_addr),
    .op_data     (op_data),
    .clearing    (clearing),
    .clear_value (clear_value)
  );

  always #3 clk = ~clk;

  // MODEL
  logic [WORD_W-1:0] model [256];
  logic [WORD_W-1:0] expected [$];
  logic              check_returns = 1'b0;
  int                errors = 0;
  int                returns = 0;

  function automatic logic [WORD_W-1:0] saturating_add(logic [WORD_W-1:0] a, logic [WORD_W-1:0] b);
    logic [WORD_W-1:0] result;
    for (int p = 0; p < WORD_W / 8; p++) begin
      int total;
      total = int'(a[8*p +: 8]) + int'(b[8*p +: 8]);
      result[8*p +: 8] = (total > 255) ? 8'hff : total[7:0];
    end
    return result;
  endfunction

  task automatic operation(input logic clear, input int addr, input logic [WORD_W-1:0] data);
    op_valid <= 1'b1;
    op_clear <= clear;
    op_addr <= addr[ADDR_W-1:0];
    op_data <= data;
    if (clear) begin
      expected.push_back(model[addr]);
      model[addr] = '0;
    end else begin
      model[addr] = saturating_add(model[addr], data);
    end
    @(posedge clk);
    op_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    op_valid <= 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  always @(posedge clk) begin
    if (clearing) begin
      if (expected.size() == 0) begin
        $error("clear return without a clear");
        errors++;
      end else begin
        logic [WORD_W-1:0] want;
        want = expected.pop_front();
        returns++;
        if (check_returns && clear_value !== want) begin
          $error("clear returned %h, expected %h", clear_value, want);
          errors++;
        end
      end
    end
  end

  // Reads every word back through clears and compares with the model.
  task automatic check_all;
    for (int a = 0; a < 256; a++) begin
      operation(1'b1, a, '0);
    end
    idle(6);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // initial clear, returns ignored
    for (int a = 0; a < 256; a++) begin
      model[a] = '0;
      operation(1'b1, a, '0);
    end
    idle(6);
    expected.delete();
    check_returns = 1'b1;

    // one word, updates 1, 2 and 3 cycles apart
    for (int gap = 0; gap < 4; gap++) begin
      for (int n = 0; n < 6; n++) begin
        operation(1'b0, 17, 32'h01_02_03_04);
        idle(gap);
      end
    end
    operation(1'b1, 17, '0);
    idle(6);

    // saturation, back to back
    for (int n = 0; n < 5; n++) begin
      operation(1'b0, 5, 32'h70_80_01_ff);
    end
    operation(1'b1, 5, '0);
    operation(1'b0, 5, 32'h00_00_00_07);
    operation(1'b1, 5, '0);
    idle(6);

    // clear right after updates, one and two cycles behind
    operation(1'b0, 9, 32'h10_10_10_10);
    operation(1'b0, 9, 32'h01_01_01_01);
    operation(1'b1, 9, '0);
    operation(1'b0, 9, 32'h05_05_05_05);
    idle(1);
    operation(1'b1, 9, '0);
    idle(6);

    // random traffic on a few words with random gaps
    for (int n = 0; n < 4000; n++) begin
      int a;
      a = $urandom_range(0, 6) * 37;
      if ($urandom_range(0, 15) == 0) begin
        operation(1'b1, a, '0);
      end else begin
        operation(1'b0, a, {$urandom_range(0, 255), $urandom_range(0, 255), $urandom_range(0, 255),
                            $urandom_range(0, 255)} >> ($urandom_range(0, 3) * 8));
      end
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
    idle(6);
    check_all();

    if (expected.size() != 0) begin
      $error("%0d clear returns missing", expected.size());
      errors++;
    end
    if (errors == 0) begin
      $display("bank_port_tb: %0d clear returns checked, BENCH PASS", returns);
    end else begin
      $display("bank_port_tb: %0d errors, BENCH FAIL", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("bank_port_tb: watchdog, BENCH FAIL");
    $finish;
  end

endmodule
