// Single-clock FIFO with a registered head word.
module sync_fifo #(
  parameter int WIDTH = 4,
  parameter int DEPTH = 8,                         // words, head register included, 2 or more
  parameter bit GATED = 1'b0,                      // clock gate on each stored word
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               scan_en,              // unused without clock gates
  /* verilator lint_on UNUSEDSIGNAL */

  // WRITE SIDE
  input  logic               push,                 // only with room, or with a pop at a full FIFO
  input  logic [WIDTH-1:0]   push_data,

  // READ SIDE
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  input  logic               out_ready,

  // FILL
  output logic [COUNT_W-1:0] count,
  output logic [COUNT_W-1:0] count_next
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int SPAN = 1 << POINTER_W;            // store words padded to a power of two

  logic [POINTER_W-1:0] read_pointer;
  logic [POINTER_W-1:0] write_pointer;
  logic [COUNT_W-1:0]   stored;
  logic                 pop;
  logic                 head_free;
  logic                 store_read;
  logic                 bypass;
  logic                 store_write;

  // CONTROL
  assign pop = out_valid & out_ready;
  assign head_free = ~out_valid | pop;
  assign store_read = head_free & (stored != '0);
  assign bypass = head_free & (stored == '0) & push;
  assign store_write = push & ~bypass;
  assign count_next = count + COUNT_W'(push) - COUNT_W'(pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
      count <= '0;
      out_valid <= 1'b0;
    end else begin
      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_W'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      stored <= stored + COUNT_W'(store_write) - COUNT_W'(store_read);
      count <= count_next;
      if (head_free) begin
        out_valid <= store_read | bypass;
      end
    end
  end

  // STORE
  logic [SPAN*WIDTH-1:0] words;

  if (SPAN > STORE) begin : g_pad
    assign words[SPAN*WIDTH-1:STORE*WIDTH] = '0;
  end

  for (genvar i = 0; i < STORE; i++) begin : g_word
    logic enable;

    assign enable = store_write & (write_pointer == POINTER_W'(i));

    if (GATED) begin : g_gated
      logic gated_clk;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      logic [WIDTH-1:0] word;

      always_ff @(posedge gated_clk) begin
        word <= push_data;
      end

      assign words[i*WIDTH +: WIDTH] = word;
    end else begin : g_plain
      logic [WIDTH-1:0] word;

      always_ff @(posedge clk) begin
        if (enable) begin
          word <= push_data;
        end
      end

      assign words[i*WIDTH +: WIDTH] = word;
    end
  end

  // HEAD
  always_ff @(posedge clk) begin
    if (store_read) begin
      out_data <= words[read_pointer*WIDTH +: WIDTH];
    end else if (bypass) begin
      out_data <= push_data;
    end
  end

endmodule
