// Splat lane: dots in, scaled and aligned footprint words out on the request paths.
module lane
  import shimla_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // DOT STREAM
  input  logic                          dot_valid,
  input  logic [3:0]                    dot_size,
  output logic                          dot_ready,

  // PAGE
  input  logic                          cfg_start,
  input  logic [LINES_W-1:0]            cfg_lines,
  input  logic [1:0]                    lane_index,

  // TABLE READS
  output logic                          nozzle_read_next,
  output logic [ADDR_W-1:0]             nozzle_address_next,
  output logic                          nozzle_address_load,
  output logic                          nozzle_capture,
  input  logic [63:0]                   nozzle_word,
  output logic                          profile_read_next,
  output logic [ADDR_W-1:0]             profile_address_next,
  output logic                          profile_address_load,
  output logic                          profile_capture,
  input  logic [127:0]                  profile_word,

  // REQUEST PATHS
  output logic [PATHS-1:0]              req_valid,
  output logic [PATHS*PORT_W-1:0]       req_port,
  output logic [PATHS*ADDR_W-1:0]       req_addr,
  output logic [PATHS*WORD_W-1:0]       req_data,
  output logic [PATHS*TAG_W-1:0]        req_tag,
  output logic [PATHS*LINE_TAG_W-1:0]   req_line,
  input  logic [PATHS-1:0]              req_ready,

  // ROW PROGRESS
  output logic [LINES_W-1:0]            lane_lines
);

  localparam int WEIGHTS = 4 * ROWS_PER_CYCLE;

  logic advance;
  logic advance_next;

  // The table address registers load with the stage that they serve.
  assign nozzle_address_load = advance;
  assign profile_address_load = advance;

  // FETCH AND POSITION
  logic                        position_valid;
  logic                        position_chunk;
  logic                        position_active;
  logic                        position_reading;
  logic [5:0]                  position_gain;
  logic [1:0]                  position_offset;
  logic signed [10:0]          position_group;
  logic signed [16:0]          position_row;
  logic [TAG_W-1:0]            position_tag;
  logic [LINE_TAG_W-1:0]       position_line;
  logic                        position_line_end;

  lane_fetch u_fetch (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .dot_valid            (dot_valid),
    .dot_size             (dot_size),
    .dot_ready            (dot_ready),
    .cfg_start            (cfg_start),
    .lane_index           (lane_index),
    .advance              (advance),
    .advance_next         (advance_next),
    .nozzle_read_next     (nozzle_read_next),
    .nozzle_address_next  (nozzle_address_next),
    .nozzle_capture       (nozzle_capture),
    .nozzle_word          (nozzle_word),
    .profile_read_next    (profile_read_next),
    .profile_address_next (profile_address_next),
    .position_valid       (position_valid),
    .position_chunk       (position_chunk),
    .position_active      (position_active),
    .position_reading     (position_reading),
    .position_gain        (position_gain),
    .position_offset      (position_offset),
    .position_group       (position_group),
    .position_row         (position_row),
    .position_tag         (position_tag),
    .position_line        (position_line),
    .position_line_end    (position_line_end)
  );

  // WEIGHTS
  logic [PATHS-1:0]            coming_need;
  logic                        scaled_valid;
  logic [PATHS-1:0]            scaled_need;
  logic [TAG_W-1:0]            scaled_tag;
  logic [LINE_TAG_W-1:0]       scaled_line;
  logic                        scaled_line_end;
  logic [1:0]                  scaled_offset;
  logic [8:0]                  scaled_group;
  logic [8:0]                  scaled_group_next;
  logic [3*ROWS_PER_CYCLE-1:0] scaled_rows;
  logic [9*WEIGHTS-1:0]        scaled_weights;

  lane_weight u_weight (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .advance           (advance),
    .cfg_lines         (cfg_lines),
    .position_valid    (position_valid),
    .position_chunk    (position_chunk),
    .position_active   (position_active),
    .position_reading  (position_reading),
    .position_gain     (position_gain),
    .position_offset   (position_offset),
    .position_group    (position_group),
    .position_row      (position_row),
    .position_tag      (position_tag),
    .position_line     (position_line),
    .position_line_end (position_line_end),
    .profile_capture   (profile_capture),
    .profile_word      (profile_word),
    .coming_need       (coming_need),
    .scaled_valid      (scaled_valid),
    .scaled_need       (scaled_need),
    .scaled_tag        (scaled_tag),
    .scaled_line       (scaled_line),
    .scaled_line_end   (scaled_line_end),
    .scaled_offset     (scaled_offset),
    .scaled_group      (scaled_group),
    .scaled_group_next (scaled_group_next),
    .scaled_rows       (scaled_rows),
    .scaled_weights    (scaled_weights)
  );

  // REQUESTS
  lane_requests u_requests (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_start         (cfg_start),
    .scaled_valid      (scaled_valid),
    .scaled_need       (scaled_need),
    .scaled_tag        (scaled_tag),
    .scaled_line       (scaled_line),
    .scaled_line_end   (scaled_line_end),
    .scaled_offset     (scaled_offset),
    .scaled_group      (scaled_group),
    .scaled_group_next (scaled_group_next),
    .scaled_rows       (scaled_rows),
    .scaled_weights    (scaled_weights),
    .coming_need       (coming_need),
    .advance           (advance),
    .advance_next      (advance_next),
    .req_valid         (req_valid),
    .req_port          (req_port),
    .req_addr          (req_addr),
    .req_data          (req_data),
    .req_tag           (req_tag),
    .req_line          (req_line),
    .req_ready         (req_ready),
    .lane_lines        (lane_lines)
  );

endmodule
