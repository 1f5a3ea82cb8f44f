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

  // PAGE POSITION
  logic                accepting;
  logic [8:0]          beat;
  logic [LINES_W-1:0]  line;
  logic                take;
  logic                last_beat;
  logic                accepting_next;
  logic [8:0]          beat_next;
  logic [LINES_W-1:0]  line_next;
  logic                interlock_open;

  assign take = dot_valid & dot_ready;
  assign last_beat = (beat == 9'd511) & (line == page_lines - 1'b1);

  always_comb begin
    accepting_next = accepting;
    beat_next = beat;
    line_next = line;
    if (page_start) begin
      accepting_next = 1'b1;
      beat_next = '0;
      line_next = '0;
    end else if (take) begin
      beat_next = beat + 1'b1;
      if (beat == 9'd511) begin
        line_next = line + 1'b1;
      end
      if (last_beat) begin
        accepting_next = 1'b0;
      end
    end
  end

  // Line L may begin once rows 0 to ceil(L/2)-5 have been cleared, that is L <= 2R+8.
  assign interlock_open = (beat_next != '0) | ({1'b0, line_next} <= {rows_cleared, 1'b0} + 17'd8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepting <= 1'b0;
      beat <= '0;
      line <= '0;
      beats_done <= 1'b0;
    end else begin
      accepting <= accepting_next;
      beat <= beat_next;
      line <= line_next;
      beats_done <= take & last_beat;
    end
  end

  // INPUT REGISTER
  logic               held_valid;
  logic               held_valid_next;
  logic [15:0]        held_data;
  logic               held_clk;
  logic               drain;
  logic [LANES-1:0]   lane_room;
  logic [LANES-1:0]   lane_room_next;
  logic [COUNT_W-1:0] lane_count [LANES];
  logic [COUNT_W-1:0] lane_count_next [LANES];

  always_comb begin
    for (int n = 0; n < LANES; n++) begin
      lane_room[n] = lane_count[n] < COUNT_W'(LANE_DEPTH);
      lane_room_next[n] = lane_count_next[n] < COUNT_W'(LANE_DEPTH);
    end
  end

  assign drain = held_valid & (&lane_room);
  assign held_valid_next = (held_valid & ~drain) | take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      dot_ready <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
      dot_ready <= accepting_next & interlock_open & (~held_valid_next | (&lane_room_next));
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
  for (genvar n = 0; n < LANES; n++) begin : g_lane
    sync_fifo #(
      .WIDTH (4),
      .DEPTH (LANE_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (drain),
      .push_data  ({held_data[2*n+9 -: 2], held_data[2*n+1 -: 2]}),
      .out_valid  (lane_valid[n]),
      .out_data   (lane_size[4*n +: 4]),
      .out_ready  (lane_ready[n]),
      .count      (lane_count[n]),
      .count_next (lane_count_next[n])
    );
  end

  // AGE FLOOR
  // Beats handed to the slowest lane are the beats written less the fullest FIFO.
  logic [TAG_W-2:0]   written;
  logic [COUNT_W-1:0] fullest;

  always_comb begin
    fullest = '0;
    for (int n = 0; n < LANES; n++) begin
      if (lane_count[n] > fullest) begin
        fullest = lane_count[n];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
      beat_floor <= '0;
    end else begin
      if (page_start) begin
        written <= '0;
      end else if (drain) begin
        written <= written + 1'b1;
      end
      beat_floor <= written - (TAG_W-1)'(fullest);
    end
  end

endmodule
