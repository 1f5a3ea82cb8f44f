// Lane request stage: row alignment into word pairs, request paths, advance and line progress.
module lane_requests
  import shimla_pkg::*;
#(
  localparam int WEIGHTS = 4 * ROWS_PER_CYCLE
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           cfg_start,

  // SCALED SLOT
  input  logic                           scaled_valid,
  input  logic [PATHS-1:0]               scaled_need,
  input  logic [TAG_W-1:0]               scaled_tag,
  input  logic [LINE_TAG_W-1:0]          scaled_line,
  input  logic                           scaled_line_end,
  input  logic [1:0]                     scaled_offset,
  input  logic [8:0]                     scaled_group,
  input  logic [8:0]                     scaled_group_next,
  input  logic [3*ROWS_PER_CYCLE-1:0]    scaled_rows,
  input  logic [9*WEIGHTS-1:0]           scaled_weights,
  input  logic [PATHS-1:0]               coming_need,      // the slot one stage behind

  // PIPELINE ADVANCE
  output logic                           advance,
  output logic                           advance_next,

  // REQUEST PATHS
  output logic [PATHS-1:0]               req_valid,
  output logic [PATHS*PORT_W-1:0]        req_port,
  output logic [PATHS*ADDR_W-1:0]        req_addr,
  output logic [PATHS*WORD_W-1:0]        req_data,
  output logic [PATHS*TAG_W-1:0]         req_tag,
  output logic [PATHS*LINE_TAG_W-1:0]    req_line,
  input  logic [PATHS-1:0]               req_ready,

  // ROW PROGRESS
  output logic [LINES_W-1:0]             lane_lines
);

  // ROW ALIGNMENT
  logic [PATHS*PORT_W-1:0] load_port;
  logic [PATHS*ADDR_W-1:0] load_addr;
  logic [PATHS*WORD_W-1:0] load_data;

  always_comb begin
    for (int j = 0; j < ROWS_PER_CYCLE; j++) begin
      logic [31:0] row_word;
      logic [63:0] aligned;
      logic [2:0]  row;
      for (int c = 0; c < 4; c++) begin
        logic [8:0] rounded;
        rounded = scaled_weights[9*(4*j + c) +: 9];
        row_word[8*c +: 8] = rounded[8] ? 8'hff : rounded[7:0];
      end
      aligned = {32'd0, row_word} << (8 * scaled_offset);
      row = scaled_rows[3*j +: 3];
      load_data[WORD_W*(2*j) +: WORD_W] = aligned[31:0];
      load_data[WORD_W*(2*j + 1) +: WORD_W] = aligned[63:32];
      load_port[PORT_W*(2*j) +: PORT_W] = {scaled_group[1:0], row[1:0]};
      load_port[PORT_W*(2*j + 1) +: PORT_W] = {scaled_group_next[1:0], row[1:0]};
      load_addr[ADDR_W*(2*j) +: ADDR_W] = {row[2], scaled_group[8:2]};
      load_addr[ADDR_W*(2*j + 1) +: ADDR_W] = {row[2], scaled_group_next[8:2]};
    end
  end

  // REQUEST PATHS
  logic [PATHS-1:0] load;
  logic [PATHS-1:0] room_next;
  logic [4*PATHS-1:0] lines_held;

  assign load = advance && scaled_valid ? scaled_need : '0;

  for (genvar k = 0; k < PATHS; k++) begin : g_path
    lane_path #(
      .SECOND_WORD (k % 2 == 1)
    ) u_path (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .load       (load[k]),
      .load_port  (load_port[PORT_W*k +: PORT_W]),
      .load_addr  (load_addr[ADDR_W*k +: ADDR_W]),
      .load_data  (load_data[WORD_W*k +: WORD_W]),
      .load_tag   (scaled_tag),
      .load_line  (scaled_line),
      .room_next  (room_next[k]),
      .req_valid  (req_valid[k]),
      .req_port   (req_port[PORT_W*k +: PORT_W]),
      .req_addr   (req_addr[ADDR_W*k +: ADDR_W]),
      .req_data   (req_data[WORD_W*k +: WORD_W]),
      .req_tag    (req_tag[TAG_W*k +: TAG_W]),
      .req_line   (req_line[LINE_TAG_W*k +: LINE_TAG_W]),
      .req_ready  (req_ready[k]),
      .lines_held (lines_held[4*k +: 4])
    );
  end

  // ADVANCE
  // The lane moves only when every path that the next slot needs holds at most one request, so the
  // spare entry takes the slot whatever req_ready does then, and advance can be a register.
  logic [PATHS-1:0] need_next;

  assign need_next = advance ? coming_need : (scaled_valid ? scaled_need : '0);
  assign advance_next = &(~need_next | room_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // LINE PROGRESS
  // Lines whose requests are all still in the paths span at most four line tags, because the top holds the
  // lanes at most three lines ahead of the oldest unfinished line.
  logic [LINES_W-1:0] lines_loaded;
  logic [3:0]         lines_pending;

  always_comb begin
    lines_pending = '0;
    for (int k = 0; k < PATHS; k++) begin
      lines_pending = lines_pending | lines_held[4*k +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lines_loaded <= '0;
      lane_lines <= '0;
    end else if (cfg_start) begin
      lines_loaded <= '0;
      lane_lines <= '0;
    end else begin
      if (advance && scaled_valid && scaled_line_end) begin
        lines_loaded <= lines_loaded + 1'b1;
      end
      if (lane_lines != lines_loaded && !lines_pending[lane_lines[1:0]]) begin
        lane_lines <= lane_lines + 1'b1;
      end
    end
  end

endmodule
