// Bank port: saturating read-modify-write of one two-port bank macro.
module bank_port
  import shimla_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // OPERATION
  input  logic              op_valid,
  input  logic              op_clear,       // read, return and zero the word
  input  logic [ADDR_W-1:0] op_addr,
  input  logic [WORD_W-1:0] op_data,

  // CLEAR RETURN
  output logic              clearing,       // a clear is in the loop this cycle
  output logic [WORD_W-1:0] clear_value     // the word before the clear
);

  // INPUT REGISTER
  logic              input_valid;
  logic              input_clear;
  logic [ADDR_W-1:0] input_addr;
  logic [WORD_W-1:0] input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_clear <= op_clear;
    input_addr <= op_addr;
    input_data <= op_data;
  end

  // READ STAGE
  logic              read_valid;
  logic              read_clear;
  logic [ADDR_W-1:0] read_addr;
  logic [WORD_W-1:0] read_data;
  logic              read_clk;

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= input_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    read_clear <= input_clear;
    read_addr <= input_addr;
    read_data <= input_data;
  end

  // LOOP STAGE
  logic              loop_valid;
  logic              loop_clear;
  logic [ADDR_W-1:0] loop_addr;
  logic [WORD_W-1:0] loop_data;
  logic [WORD_W-1:0] macro_word;
  logic [WORD_W-1:0] stored_word;     // read data register, nothing in front of it
  logic              newer_hit;       // the previous operation wrote this word
  logic              older_hit;       // the operation two back wrote this word
  logic              loop_clk;

  logic              newer_valid;
  logic [ADDR_W-1:0] newer_addr;
  logic [WORD_W-1:0] newer_sum;
  logic [WORD_W-1:0] older_sum;

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_valid <= 1'b0;
    end else begin
      loop_valid <= read_valid;
    end
  end

  // The address compares are made a cycle early against the operations that will hold the two sums.
  always_ff @(posedge loop_clk) begin
    loop_clear <= read_clear;
    loop_addr <= read_addr;
    loop_data <= read_data;
    stored_word <= macro_word;
    newer_hit <= loop_valid && (loop_addr == read_addr);
    older_hit <= newer_valid && (newer_addr == read_addr);
  end

  // FORWARD AND SATURATE
  logic [WORD_W-1:0] base_word;
  logic [WORD_W-1:0] sum_word;

  always_comb begin
    if (newer_hit) begin
      base_word = newer_sum;
    end else if (older_hit) begin
      base_word = older_sum;
    end else begin
      base_word = stored_word;
    end
  end

  always_comb begin
    for (int p = 0; p < WORD_W / 8; p++) begin
      logic [8:0] total;
      total = {1'b0, base_word[8*p +: 8]} + {1'b0, loop_data[8*p +: 8]};
      if (loop_clear) begin
        sum_word[8*p +: 8] = 8'd0;
      end else if (total[8]) begin
        sum_word[8*p +: 8] = 8'hff;
      end else begin
        sum_word[8*p +: 8] = total[7:0];
      end
    end
  end

  assign clearing = loop_valid && loop_clear;
  assign clear_value = base_word;

  // SUMS IN FLIGHT
  logic newer_clk;
  logic older_clk;

  clock_gate u_newer_gate (
    .clk       (clk),
    .enable    (loop_valid),
    .scan_en   (scan_en),
    .gated_clk (newer_clk)
  );

  clock_gate u_older_gate (
    .clk       (clk),
    .enable    (newer_valid),
    .scan_en   (scan_en),
    .gated_clk (older_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newer_valid <= 1'b0;
    end else begin
      newer_valid <= loop_valid;
    end
  end

  always_ff @(posedge newer_clk) begin
    newer_addr <= loop_addr;
    newer_sum <= sum_word;
  end

  always_ff @(posedge older_clk) begin
    older_sum <= newer_sum;
  end

  // BANK MACRO
  // The write data comes from the loop, so the macro writes in the same cycle as the sum register.
  sram_2p_256x32 u_macro (
    .clk           (clk),
    .read          (input_valid),
    .read_address  (input_addr),
    .read_data     (macro_word),
    .write         (loop_valid),
    .write_address (loop_addr),
    .write_data    (sum_word)
  );

endmodule
