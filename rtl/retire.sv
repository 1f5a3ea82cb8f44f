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

  // A clear set here at edge X is in the crossbar's clear register at X+1, its output register at X+2
  // and the bank port register at X+3. The partition registers the old word at X+6, the top samples
  // it at X+7 and pushes it into the output FIFO at X+8.
  localparam int RETURN_DELAY = 8;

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

  // SLOT LINE TAGS
  logic [3:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= lines_held;
    end
  end

  // PAGE LINES
  // A copy beside the unit for the compares that run ahead of use. The first row's figures take
  // page_lines itself, which may change with page_start.
  logic [LINES_W-1:0] lines;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines <= '0;
    end else begin
      lines <= page_lines;
    end
  end

  // FINAL ROW
  // Row r is final once every lane has finished lines 0 to 2r+7 (or the page) and no slot still
  // holds a request of those lines; line 2r+8 is the only one that may still be in the slots.
  logic               active;
  logic               clearing;
  logic [LINES_W-1:0] row;
  logic [8:0]         group;
  logic               advance;                     // last clear of the row issues
  logic [LINES_W:0]   lines_needed;                // min(2r+8, page lines)
  logic               page_reached;                // page ends at or before line 2r+8
  logic [LINES_W:0]   next_reach;                  // 2r+10
  logic               next_page_reached;
  logic [LINES_W:0]   row_end;                     // 2r+2
  logic               last_row;
  logic [3:0]         other_lines;
  logic               slots_clear;

  localparam logic [LINES_W:0] FIRST_REACH = (LINES_W+1)'(8);
  localparam logic [LINES_W:0] FIRST_END = (LINES_W+1)'(2);
  localparam logic [LINES_W:0] ROW_STEP = (LINES_W+1)'(2);

  always_comb begin
    other_lines = 4'b1111;
    if (!page_reached) begin
      other_lines[{row[0], 1'b0}] = 1'b0;
    end
  end

  assign slots_clear = (held & other_lines) == 4'b0000;

  // The next row's compares run while this row is cleared, at least 512 cycles ahead of use.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_page_reached <= 1'b0;
      last_row <= 1'b0;
    end else begin
      next_page_reached <= {1'b0, lines} <= next_reach;
      last_row <= {1'b0, lines} <= row_end;
    end
  end

  // The lane counts are compared as they arrive, against the line count that the row will need
  // after this edge, split at bit 8. The lanes clear their counts only at the edge at which they
  // see page_start, so the counts are taken as 0 at that edge. Otherwise the old page's count
  // makes row 0 final at once.
  logic [LINES_W:0] lines_needed_next;
  logic             page_reached_next;
  logic [LANES-1:0] high_above;
  logic [LANES-1:0] high_equal;
  logic [LANES-1:0] low_reached;
  logic             row_final;

  always_comb begin
    lines_needed_next = lines_needed;
    page_reached_next = page_reached;
    if (page_start) begin
      lines_needed_next = ({1'b0, page_lines} <= FIRST_REACH) ? {1'b0, page_lines} : FIRST_REACH;
      page_reached_next = {1'b0, page_lines} <= FIRST_REACH;
    end else if (advance) begin
      lines_needed_next = next_page_reached ? {1'b0, lines} : next_reach;
      page_reached_next = next_page_reached;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_needed <= FIRST_REACH;
      page_reached <= 1'b0;
      high_above <= '0;
      high_equal <= '0;
      low_reached <= '0;
    end else begin
      lines_needed <= lines_needed_next;
      page_reached <= page_reached_next;
      for (int n = 0; n < LANES; n++) begin
        if (page_start) begin
          high_above[n] <= 1'b0;
          high_equal[n] <= lines_needed_next[LINES_W:8] == '0;
          low_reached[n] <= lines_needed_next[7:0] == '0;
        end else begin
          high_above[n] <= {1'b0, lane_lines[n*LINES_W+8 +: LINES_W-8]} > lines_needed_next[LINES_W:8];
          high_equal[n] <= {1'b0, lane_lines[n*LINES_W+8 +: LINES_W-8]} == lines_needed_next[LINES_W:8];
          low_reached[n] <= lane_lines[n*LINES_W +: 8] >= lines_needed_next[7:0];
        end
      end
    end
  end

  assign row_final = active & ~clearing & (&(high_above | (high_equal & low_reached))) & slots_clear;

  // ISSUE
  logic               issue;
  logic               room;
  logic               last_group;                  // group is 511
  logic [COUNT_W-1:0] outstanding;
  logic               push;

  assign room = outstanding < COUNT_W'(OUT_DEPTH);
  assign issue = clearing & room;
  assign advance = issue & last_group;

  // Words issued and not yet taken from the output FIFO, those still on their way back included
  logic fifo_valid;
  logic fifo_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + COUNT_W'(issue) - COUNT_W'(fifo_valid & fifo_ready);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      clearing <= 1'b0;
      row <= '0;
      group <= '0;
      page_done <= 1'b0;
      last_group <= 1'b0;
      next_reach <= FIRST_REACH + ROW_STEP;
      row_end <= FIRST_END;
    end else begin
      page_done <= 1'b0;
      if (page_start) begin
        active <= 1'b1;
        row <= '0;
        next_reach <= FIRST_REACH + ROW_STEP;
        row_end <= FIRST_END;
      end else if (row_final) begin
        clearing <= 1'b1;
        group <= '0;
        last_group <= 1'b0;
      end else if (issue) begin
        group <= group + 1'b1;
        last_group <= group == 9'd510;
        if (advance) begin
          clearing <= 1'b0;
          row <= row + 1'b1;
          next_reach <= next_reach + ROW_STEP;
          row_end <= row_end + ROW_STEP;
          if (last_row) begin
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
  logic [COUNT_W-1:0] fifo_count;                  // the issue counts its own words
  logic [COUNT_W-1:0] fifo_count_next;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [WORD_W-1:0] fifo_data;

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
    .out_valid  (fifo_valid),
    .out_data   (fifo_data),
    .out_ready  (fifo_ready),
    .count      (fifo_count),
    .count_next (fifo_count_next)
  );

  // OUTPUT STAGE
  // ref_ready arrives late from the comparator across the die, so it only loads the output register. The FIFO's
  // pointers and word gates follow the stage's registered ready.
  skid_buffer #(
    .WIDTH (WORD_W)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (fifo_valid),
    .in_data   (fifo_data),
    .in_ready  (fifo_ready),
    .out_valid (ref_valid),
    .out_data  (ref_data),
    .out_ready (ref_ready)
  );

endmodule
