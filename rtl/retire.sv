// Retire unit: window clear after reset, final-row tracking, clears and the reference stream.
module retire
  import shimla_pkg::*;
#(
  parameter int OUT_DEPTH = 16                     // reference words the output FIFO holds
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // PAGE
  input  logic                     page_start,
  input  logic [LINES_W-1:0]       page_lines,
  output logic [LINES_W-1:0]       rows_cleared,   // rows of this page cleared so far
  output logic                     page_done,      // pulse after the page's last clear
  output logic                     window_ready,   // window cleared after reset

  // PROGRESS
  input  logic [LANES*LINES_W-1:0] lane_lines,
  input  logic [3:0]               lines_held,

  // CLEARS AT THE CROSSBAR OUTPUT STAGE
  output logic [PORTS-1:0]         clear_ports,
  output logic [ADDR_W-1:0]        clear_addr,

  // READ DATA FROM THE BANKS
  input  logic [LANES*WORD_W-1:0]  ret_data,

  // REFERENCE STREAM
  output logic                     ref_valid,
  output logic [WORD_W-1:0]        ref_data,
  input  logic                     ref_ready
);

  localparam int COUNT_W = $clog2(OUT_DEPTH + 1);

  // A clear set here at edge X is in the crossbar output register at X+1 and in the bank port
  // register at X+2. The partition registers the old word at X+5, the top samples it at X+6 and
  // pushes it into the output FIFO at X+7.
  localparam int RETURN_DELAY = 7;

  localparam int START_WAIT = 8;                   // cycles for the partitions' synchronizers

  // WINDOW CLEAR AFTER RESET
  logic [3:0]        wait_count;
  logic              window_clearing;
  logic [ADDR_W-1:0] window_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= '0;
      window_clearing <= 1'b0;
      window_addr <= '0;
      window_ready <= 1'b0;
    end else begin
      if (!window_ready && !window_clearing) begin
        wait_count <= wait_count + 1'b1;
        if (wait_count == 4'(START_WAIT - 1)) begin
          window_clearing <= 1'b1;
        end
      end
      if (window_clearing) begin
        window_addr <= window_addr + 1'b1;
        if (window_addr == 8'hff) begin
          window_clearing <= 1'b0;
          window_ready <= 1'b1;
        end
      end
    end
  end

  // PROGRESS INPUT REGISTERS
  // The lanes clear lane_lines only at the edge at which they see page_start, so the counts are
  // cleared here at that edge too. Otherwise the old page's count makes row 0 final at once.
  logic [LANES*LINES_W-1:0] lines_done;
  logic [3:0]               held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_done <= '0;
      held <= '0;
    end else begin
      lines_done <= page_start ? '0 : lane_lines;
      held <= lines_held;
    end
  end

  // FINAL ROW
  // Row r is final once every lane has finished lines 0 to 2r+7 (or the page) and no slot still
  // holds a request of those lines; line 2r+8 is the only one that may still be in the slots.
  logic              active;
  logic              clearing;
  logic [LINES_W-1:0] row;
  logic [8:0]        group;
  logic [LINES_W:0]  page_rows;
  logic [LINES_W:0]  row_reach;
  logic              page_reached;
  logic [LINES_W:0]  lines_needed;
  logic [LANES-1:0]  lane_finished;
  logic [3:0]        other_lines;
  logic              slots_clear;
  logic              row_final;

  assign page_rows = ({1'b0, page_lines} + 1'b1) >> 1;
  assign row_reach = {row, 1'b0} + 17'd8;
  assign page_reached = {1'b0, page_lines} <= row_reach;
  assign lines_needed = page_reached ? {1'b0, page_lines} : row_reach;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_finished[n] = {1'b0, lines_done[n*LINES_W +: LINES_W]} >= lines_needed;
    end
    other_lines = 4'b1111;
    if (!page_reached) begin
      other_lines[{row[0], 1'b0}] = 1'b0;
    end
  end

  assign slots_clear = (held & other_lines) == 4'b0000;
  assign row_final = active & ~clearing & (&lane_finished) & slots_clear;

  // ISSUE
  logic               issue;
  logic               room;
  logic [COUNT_W-1:0] fifo_count;
  logic [COUNT_W-1:0] in_flight;
  logic               push;

  assign room = (fifo_count + in_flight) < COUNT_W'(OUT_DEPTH);
  assign issue = clearing & room;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      clearing <= 1'b0;
      row <= '0;
      group <= '0;
      page_done <= 1'b0;
    end else begin
      page_done <= 1'b0;
      if (page_start) begin
        active <= 1'b1;
        row <= '0;
      end else if (row_final) begin
        clearing <= 1'b1;
        group <= '0;
      end else if (issue) begin
        group <= group + 1'b1;
        if (group == 9'd511) begin
          clearing <= 1'b0;
          row <= row + 1'b1;
          if ({1'b0, row} + 1'b1 == page_rows) begin
            active <= 1'b0;
            page_done <= 1'b1;
          end
        end
      end
    end
  end

  assign rows_cleared = row;

  // CLEAR REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_ports <= '0;
      clear_addr <= '0;
    end else begin
      clear_ports <= '0;
      if (window_clearing) begin
        clear_ports <= '1;
        clear_addr <= window_addr;
      end else if (issue) begin
        clear_ports[{group[1:0], row[1:0]}] <= 1'b1;
        clear_addr <= {row[2], group[8:2]};
      end
    end
  end

  // RETURN TIMING
  logic [RETURN_DELAY-1:0] return_valid;
  logic [1:0]              return_bank [RETURN_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[RETURN_DELAY-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    return_bank[0] <= group[1:0];
    for (int i = 1; i < RETURN_DELAY; i++) begin
      return_bank[i] <= return_bank[i-1];
    end
  end

  assign push = return_valid[RETURN_DELAY-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + COUNT_W'(issue) - COUNT_W'(push);
    end
  end

  // READ DATA REGISTERS AT THE PARTITION PINS
  logic [LANES*WORD_W-1:0] returned;

  for (genvar n = 0; n < LANES; n++) begin : g_return
    logic gated_clk;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (return_valid[RETURN_DELAY-2] & (return_bank[RETURN_DELAY-2] == 2'(n))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [WORD_W-1:0] word;

    always_ff @(posedge gated_clk) begin
      word <= ret_data[n*WORD_W +: WORD_W];
    end

    assign returned[n*WORD_W +: WORD_W] = word;
  end

  // OUTPUT FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [COUNT_W-1:0] fifo_count_next;             // not needed here
  /* verilator lint_on UNUSEDSIGNAL */

  sync_fifo #(
    .WIDTH (WORD_W),
    .DEPTH (OUT_DEPTH),
    .GATED (1'b1)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (push),
    .push_data  (returned[return_bank[RETURN_DELAY-1]*WORD_W +: WORD_W]),
    .out_valid  (ref_valid),
    .out_data   (ref_data),
    .out_ready  (ref_ready),
    .count      (fifo_count),
    .count_next (fifo_count_next)
  );

endmodule
