// Dot stream input: page beat count, row interlock and one FIFO a lane.
module dot_in
  import shimla_pkg::*;
#(
  parameter int LANE_DEPTH = 8                     // beats a lane FIFO holds
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // DOT STREAM
  input  logic                     dot_valid,
  input  logic [15:0]              dot_data,
  output logic                     dot_ready,

  // PAGE
  input  logic                     page_start,
  input  logic [LINES_W-1:0]       page_lines,
  input  logic [LINES_W-1:0]       rows_cleared,
  output logic                     beats_done,     // pulse after the page's last beat

  // LANES
  output logic [LANES-1:0]         lane_valid,
  output logic [LANES*4-1:0]       lane_size,
  input  logic [LANES-1:0]         lane_ready,
  output logic [TAG_W-2:0]         beat_floor      // beats handed to the slowest lane, mod 64
);

  localparam int COUNT_W = $clog2(LANE_DEPTH + 1);

  // dot_valid and dot_data come about 1.8 mm from the west pins. Only the input register, the
  // credits, dot_ready and the page position take them, and every other input of that logic is
  // a register: page control, row progress and freed beats reach it a cycle late.

  // WEST EDGE COPIES OF PAGE CONTROL
  // They lag the core by a cycle or two. The interlock then opens later, never earlier, and the
  // last-line flag is first read hundreds of cycles after page start.
  logic               start;
  logic [LINES_W-1:0] lines;
  logic [LINES_W-1:0] rows;
  logic [LINES_W:0]   line_limit;                  // last line allowed to begin, 2R+8

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start <= 1'b0;
      lines <= '0;
      rows <= '0;
      line_limit <= '0;
    end else begin
      start <= page_start;
      lines <= page_lines;
      rows <= rows_cleared;
      line_limit <= {rows, 1'b0} + (LINES_W+1)'(8);
    end
  end

  // PAGE POSITION
  // The counters sit behind a clock gate, so that a taken beat only enables them and no adder
  // follows dot_valid. coming_line is the line whose first beat is the next beat 0.
  logic               accepting;
  logic [8:0]         beat;
  logic [LINES_W-1:0] coming_line;
  logic               take;
  logic               line_start;
  logic               line_end;
  logic               last_beat;
  logic               position_clk;

  assign take = dot_valid & dot_ready;
  assign line_start = beat == 9'd0;
  assign line_end = beat == 9'd511;

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (take | start),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      beat <= '0;
      coming_line <= '0;
    end else begin
      if (start) begin
        accepting <= 1'b1;
        beat <= '0;
        coming_line <= '0;
      end else begin
        accepting <= ~last_beat;
        beat <= beat + 1'b1;
        if (line_start) begin
          coming_line <= coming_line + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beats_done <= 1'b0;
    end else begin
      beats_done <= take & last_beat;
    end
  end

  // LINE FLAGS
  // coming_line changes at beat 0 and the flags are read at beat 0 or 511, so a flag a cycle
  // behind is never read. After reset and at page start they stand for line 0, always open.
  logic page_last_line;                            // coming line is the page's line count
  logic line_open;                                 // coming line may begin

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      page_last_line <= 1'b0;
      line_open <= 1'b1;
    end else if (start) begin
      page_last_line <= 1'b0;
      line_open <= 1'b1;
    end else begin
      page_last_line <= coming_line == lines;
      line_open <= {1'b0, coming_line} <= line_limit;
    end
  end

  assign last_beat = line_end & page_last_line;

  // CREDITS
  // Free lane FIFO space as seen from the pins. A taken beat spends one at once, and a beat that
  // every lane has popped returns one a few cycles later. As for dot_ready, both outcomes are
  // formed from registers and dot_valid only selects one, since it arrives late from the west pins.
  logic               freed;                       // from the spine
  logic [COUNT_W-1:0] credits;
  logic [COUNT_W-1:0] credits_after_take;
  logic [COUNT_W-1:0] credits_after_idle;

  assign credits_after_take = credits - COUNT_W'(!freed);
  assign credits_after_idle = credits + COUNT_W'(freed);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= COUNT_W'(LANE_DEPTH);
    end else begin
      credits <= take ? credits_after_take : credits_after_idle;
    end
  end

  // READY
  // Both outcomes of this cycle are formed from registers, and dot_valid only selects one. A
  // beat freed in this cycle counts from the next one. Line L may begin once rows 0 to
  // ceil(L/2)-5 have been cleared, that is L <= 2R+8.
  logic ready_after_take;
  logic ready_after_idle;

  assign ready_after_take = ~last_beat & (~line_end | line_open) & (credits > COUNT_W'(1));
  assign ready_after_idle = accepting & (~line_start | line_open) & (credits != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dot_ready <= 1'b0;
    end else if (start) begin
      dot_ready <= credits != '0;
    end else begin
      dot_ready <= take ? ready_after_take : ready_after_idle;
    end
  end

  // INPUT REGISTER
  // A taken beat always has room, so it moves into every lane FIFO at the next edge.
  logic        held_valid;
  logic [15:0] held_data;
  logic        held_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= take;
    end
  end

  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_data <= dot_data;
  end

  // LANE FIFOS
  // Lane N takes nozzle 8b+N in bits 1:0 and nozzle 8b+N+4 in bits 3:2.
  logic [LANES-1:0] pop;

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COUNT_W-1:0] count;                     // room is kept by the credits
    logic [COUNT_W-1:0] count_next;
    /* verilator lint_on UNUSEDSIGNAL */

    sync_fifo #(
      .WIDTH (4),
      .DEPTH (LANE_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (held_valid),
      .push_data  ({held_data[2*n+9 -: 2], held_data[2*n+1 -: 2]}),
      .out_valid  (lane_valid[n]),
      .out_data   (lane_size[4*n +: 4]),
      .out_ready  (lane_ready[n]),
      .count      (count),
      .count_next (count_next)
    );

    assign pop[n] = lane_valid[n] & lane_ready[n];
  end

  // FREED BEATS
  // A beat is freed once every lane has popped it. Each lane counts the beats it has popped
  // beyond the slowest lane, which are at most a FIFO's depth.
  logic [COUNT_W-1:0] ahead [LANES];
  logic [LANES-1:0]   popped;
  logic               free_now;

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      popped[n] = (ahead[n] != '0) | pop[n];
    end
  end

  assign free_now = &popped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        ahead[n] <= '0;
      end
      freed <= 1'b0;
    end else begin
      for (int n = 0; n < LANES; n++) begin
        ahead[n] <= ahead[n] + COUNT_W'(pop[n]) - COUNT_W'(free_now);
      end
      freed <= free_now;
    end
  end

  // AGE FLOOR
  // Beats handed to the slowest lane are those freed since page start. The lane FIFOs are empty
  // when a page starts, because the last page's rows have all been retired.
  logic [TAG_W-2:0] handed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handed <= '0;
      beat_floor <= '0;
    end else begin
      if (page_start) begin
        handed <= '0;
      end else if (free_now) begin
        handed <= handed + 1'b1;
      end
      beat_floor <= handed;
    end
  end

endmodule
