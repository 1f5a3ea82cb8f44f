// Lane back end: row and column limits, profile capture and gain scaling.
module lane_weight
  import shimla_pkg::*;
#(
  localparam int CHUNKS = (4 + ROWS_PER_CYCLE - 1) / ROWS_PER_CYCLE,
  localparam int WEIGHTS = 4 * ROWS_PER_CYCLE
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           advance,
  input  logic [LINES_W-1:0]             cfg_lines,

  // DROP POSITION
  input  logic                           position_valid,
  input  logic                           position_chunk,
  input  logic                           position_active,
  input  logic                           position_reading,
  input  logic [5:0]                     position_gain,
  input  logic [1:0]                     position_offset,
  input  logic signed [10:0]             position_group,
  input  logic signed [16:0]             position_row,
  input  logic [TAG_W-1:0]               position_tag,
  input  logic [LINE_TAG_W-1:0]          position_line,
  input  logic                           position_line_end,

  // PROFILE TABLE
  output logic                           profile_capture,
  input  logic [127:0]                   profile_word,     // footprint rows 3 to 0

  // NEXT SLOT'S REQUEST PATHS
  output logic [PATHS-1:0]               coming_need,

  // SCALED SLOT
  output logic                           scaled_valid,
  output logic [PATHS-1:0]               scaled_need,
  output logic [TAG_W-1:0]               scaled_tag,
  output logic [LINE_TAG_W-1:0]          scaled_line,
  output logic                           scaled_line_end,
  output logic [1:0]                     scaled_offset,
  output logic [8:0]                     scaled_group,
  output logic [8:0]                     scaled_group_next,
  output logic [3*ROWS_PER_CYCLE-1:0]    scaled_rows,      // camera row mod 8 of each weighted row
  output logic [9*WEIGHTS-1:0]           scaled_weights    // rounded, not yet saturated
);

  // ROWS OF THE PAGE
  logic [LINES_W-1:0] page_rows;

  always_ff @(posedge clk) begin
    page_rows <= {1'b0, cfg_lines[LINES_W-1:1]} + LINES_W'(cfg_lines[0]);
  end

  // LIMITS
  logic [3:0]         row_inside;
  logic [11:0]        row_low;
  logic [1:0]         word_inside;
  logic signed [10:0] group_next;
  logic [PATHS-1:0]   need;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic signed [16:0] footprint_row;
      footprint_row = position_row + 17'(i);
      row_inside[i] = !footprint_row[16] && footprint_row[15:0] < page_rows;
      row_low[3*i +: 3] = footprint_row[2:0];
    end
  end

  assign group_next = position_group + 11'sd1;
  assign word_inside[0] = position_group[10:9] == 2'b00;
  assign word_inside[1] = position_offset != 2'd0 && group_next[10:9] == 2'b00;

  always_comb begin
    for (int j = 0; j < ROWS_PER_CYCLE; j++) begin
      int i;
      i = (position_chunk ? ROWS_PER_CYCLE : 0) + j;
      for (int w = 0; w < 2; w++) begin
        need[2*j + w] = position_active && i < 4 && row_inside[i & 3] && word_inside[w];
      end
    end
  end

  // PLACE STAGE (profile read in flight)
  logic                   place_valid;
  logic                   place_reading;
  logic [5:0]             place_gain;
  logic [1:0]             place_offset;
  logic [8:0]             place_group;
  logic [8:0]             place_group_next;
  logic [11:0]            place_rows;
  logic [PATHS-1:0]       place_need;
  logic [TAG_W-1:0]       place_tag;
  logic [LINE_TAG_W-1:0]  place_line;
  logic                   place_line_end;
  logic                   place_clk;

  clock_gate u_place_gate (
    .clk       (clk),
    .enable    (advance && position_valid),
    .scan_en   (scan_en),
    .gated_clk (place_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else if (advance) begin
      place_valid <= position_valid;
    end
  end

  always_ff @(posedge place_clk) begin
    place_reading <= position_reading;
    place_gain <= position_gain;
    place_offset <= position_offset;
    place_group <= position_group[8:0];
    place_group_next <= group_next[8:0];
    place_rows <= row_low;
    place_need <= need;
    place_tag <= position_tag;
    place_line <= position_line;
    place_line_end <= position_line_end;
  end

  assign profile_capture = advance && place_valid && place_reading;

  // WEIGHT STAGE (profile captured)
  logic                   weight_valid;
  logic                   weight_chunk;
  logic [5:0]             weight_gain;
  logic [1:0]             weight_offset;
  logic [8:0]             weight_group;
  logic [8:0]             weight_group_next;
  logic [11:0]            weight_rows;
  logic [PATHS-1:0]       weight_need;
  logic [TAG_W-1:0]       weight_tag;
  logic [LINE_TAG_W-1:0]  weight_line;
  logic                   weight_line_end;
  logic                   weight_clk;

  clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (advance && place_valid),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end else if (advance) begin
      weight_valid <= place_valid;
    end
  end

  if (CHUNKS > 1) begin : g_chunk
    logic place_chunk;

    always_ff @(posedge place_clk) begin
      place_chunk <= position_chunk;
    end

    always_ff @(posedge weight_clk) begin
      weight_chunk <= place_chunk;
    end
  end else begin : g_whole
    assign weight_chunk = 1'b0;
  end

  always_ff @(posedge weight_clk) begin
    weight_gain <= place_gain;
    weight_offset <= place_offset;
    weight_group <= place_group;
    weight_group_next <= place_group_next;
    weight_rows <= place_rows;
    weight_need <= place_need;
    weight_tag <= place_tag;
    weight_line <= place_line;
    weight_line_end <= place_line_end;
  end

  assign coming_need = weight_valid ? weight_need : '0;

  // GAIN SCALING
  logic [9*WEIGHTS-1:0]        rounded;
  logic [3*ROWS_PER_CYCLE-1:0] chunk_rows;

  always_comb begin
    for (int j = 0; j < ROWS_PER_CYCLE; j++) begin
      int i;
      i = (weight_chunk ? ROWS_PER_CYCLE : 0) + j;
      chunk_rows[3*j +: 3] = weight_rows[3*(i & 3) +: 3];
      for (int c = 0; c < 4; c++) begin
        logic [7:0] weight;
        weight = i < 4 ? profile_word[32*(i & 3) + 8*c +: 8] : 8'd0;
        rounded[9*(4*j + c) +: 9] = 9'((14'(weight * weight_gain) + 14'd16) >> 5);
      end
    end
  end

  // SCALED STAGE
  logic scaled_clk;

  clock_gate u_scaled_gate (
    .clk       (clk),
    .enable    (advance && weight_valid),
    .scan_en   (scan_en),
    .gated_clk (scaled_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
    end else if (advance) begin
      scaled_valid <= weight_valid;
    end
  end

  always_ff @(posedge scaled_clk) begin
    scaled_need <= weight_need;
    scaled_tag <= weight_tag;
    scaled_line <= weight_line;
    scaled_line_end <= weight_line_end;
    scaled_offset <= weight_offset;
    scaled_group <= weight_group;
    scaled_group_next <= weight_group_next;
    scaled_rows <= chunk_rows;
    scaled_weights <= rounded;
  end

endmodule
