// Lane front end: beat intake, nozzle table read and drop position.
module lane_fetch
  import shimla_pkg::*;
#(
  localparam int CHUNKS = (4 + ROWS_PER_CYCLE - 1) / ROWS_PER_CYCLE,  // cycles a dot spends in the weights
  localparam int SLOT_W = $clog2(2 * CHUNKS)
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // DOT STREAM
  input  logic                     dot_valid,
  input  logic [3:0]               dot_size,
  output logic                     dot_ready,

  // PAGE
  input  logic                     cfg_start,
  input  logic [1:0]               lane_index,

  // PIPELINE ADVANCE
  input  logic                     advance,           // every stage moves at the end of this cycle
  input  logic                     advance_next,      // the same for the next cycle

  // NOZZLE TABLE
  output logic                     nozzle_read_next,
  output logic [ADDR_W-1:0]        nozzle_address_next,
  output logic                     nozzle_capture,
  input  logic [63:0]              nozzle_word,

  // PROFILE TABLE
  output logic                     profile_read_next,
  output logic [ADDR_W-1:0]        profile_address_next,

  // DROP POSITION
  output logic                     position_valid,
  output logic                     position_chunk,    // second group of rows of the dot
  output logic                     position_active,   // the dot sends requests
  output logic                     position_reading,  // the profile is read for this slot
  output logic [5:0]               position_gain,
  output logic [1:0]               position_offset,   // first pixel in the first word
  output logic signed [10:0]       position_group,    // column group of the first word
  output logic signed [16:0]       position_row,      // camera row of footprint row 0
  output logic [TAG_W-1:0]         position_tag,
  output logic [LINE_TAG_W-1:0]    position_line,
  output logic                     position_line_end  // last slot of a print line
);

  localparam logic [SLOT_W-1:0] LAST_SLOT = SLOT_W'(2 * CHUNKS - 1);

  // BEAT AND LINE COUNTERS
  logic [8:0]         beat_count;
  logic [LINES_W-1:0] line_count;
  logic               take;

  assign take = dot_valid && dot_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      line_count <= '0;
    end else if (cfg_start) begin
      beat_count <= '0;
      line_count <= '0;
    end else if (take) begin
      beat_count <= beat_count + 9'd1;
      if (beat_count == 9'd511) begin
        line_count <= line_count + 1'b1;
      end
    end
  end

  // SLOT STAGE
  logic               slot_valid;
  logic [SLOT_W-1:0]  slot_index;
  logic [3:0]         slot_sizes;
  logic [8:0]         slot_beat;
  logic [LINES_W-1:0] slot_line;

  logic               next_valid;
  logic [SLOT_W-1:0]  next_index;
  logic [3:0]         next_sizes;
  logic [8:0]         next_beat;
  logic [LINES_W-1:0] next_line;
  logic               next_reading;

  always_comb begin
    next_valid = slot_valid;
    next_index = slot_index;
    next_sizes = slot_sizes;
    next_beat = slot_beat;
    next_line = slot_line;
    if (advance) begin
      if (slot_valid && slot_index != LAST_SLOT) begin
        next_index = slot_index + 1'b1;
      end else begin
        next_valid = take;
        next_index = '0;
        next_sizes = dot_size;
        next_beat = beat_count;
        next_line = line_count;
      end
    end
  end

  assign next_reading = next_valid && next_index == '0 && next_sizes != 4'd0;

  // The dot port is ready in a cycle in which the slot stage takes a new beat.
  logic dot_ready_next;

  assign dot_ready_next = advance_next && !(next_valid && next_index != LAST_SLOT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      dot_ready <= 1'b0;
    end else begin
      slot_valid <= next_valid;
      dot_ready <= dot_ready_next;
    end
  end

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (advance),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_index <= next_index;
    slot_sizes <= next_sizes;
    slot_beat <= next_beat;
    slot_line <= next_line;
  end

  // One read a beat serves both halves.
  assign nozzle_read_next = advance_next && next_reading;
  assign nozzle_address_next = next_beat[8:1];

  // TABLE STAGE
  logic               table_valid;
  logic [SLOT_W-1:0]  table_index;
  logic [1:0]         table_size;
  logic [8:0]         table_beat;
  logic [LINES_W-1:0] table_line;
  logic               table_reading;
  logic               table_clk;

  clock_gate u_table_gate (
    .clk       (clk),
    .enable    (advance && slot_valid),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (advance) begin
      table_valid <= slot_valid;
    end
  end

  always_ff @(posedge table_clk) begin
    table_index <= slot_index;
    table_size <= slot_index[SLOT_W-1] ? slot_sizes[3:2] : slot_sizes[1:0];
    table_beat <= slot_beat;
    table_line <= slot_line;
    table_reading <= slot_index == '0 && slot_sizes != 4'd0;
  end

  assign nozzle_capture = advance && table_valid && table_reading;

  // ENTRY STAGE
  logic               entry_valid;
  logic [SLOT_W-1:0]  entry_index;
  logic [1:0]         entry_size;
  logic [8:0]         entry_beat;
  logic [LINES_W-1:0] entry_line;
  logic               entry_clk;

  clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (advance && table_valid),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (advance) begin
      entry_valid <= table_valid;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_index <= table_index;
    entry_size <= table_size;
    entry_beat <= table_beat;
    entry_line <= table_line;
  end

  // POSITION
  logic              entry_half;
  logic              entry_chunk_zero;
  logic [15:0]       nozzle_entry;
  logic [4:0]        dx;
  logic [4:0]        dy;
  logic [5:0]        gain;
  logic signed [5:0] column_sum;       // 4N + dx
  logic signed [5:0] row_sum;          // 4 (L mod 2) + dy
  logic signed [3:0] first_column;     // floor(X/8) - 1 - 4b
  logic signed [10:0] group;
  logic signed [16:0] row;
  logic              active;
  logic              reading;
  logic [ADDR_W-1:0] profile_entry;

  assign entry_half = entry_index[SLOT_W-1];
  assign entry_chunk_zero = CHUNKS == 1 || entry_index[0] == 1'b0;
  assign nozzle_entry = nozzle_word[16 * {entry_beat[0], entry_half} +: 16];
  assign dx = nozzle_entry[4:0];
  assign dy = nozzle_entry[9:5];
  assign gain = nozzle_entry[15:10];

  assign column_sum = $signed({2'b00, lane_index, 2'b00}) + $signed({dx[4], dx});
  assign row_sum = $signed({3'b000, entry_line[0], 2'b00}) + $signed({dy[4], dy});
  assign first_column = $signed({2'b00, entry_half, 1'b0}) + $signed({column_sum[5], column_sum[5:3]}) - 4'sd1;
  assign group = $signed({2'b00, entry_beat}) + $signed({{9{first_column[3]}}, first_column[3:2]});
  assign row = $signed({2'b00, entry_line[LINES_W-1:1]}) + $signed({{14{row_sum[5]}}, row_sum[5:3]}) - 17'sd1;
  assign active = entry_size != 2'd0 && gain != 6'd0;
  assign reading = active && entry_chunk_zero;
  assign profile_entry = {entry_size - 2'd1, row_sum[2:0], column_sum[2:0]};

  logic position_clk;

  clock_gate u_position_gate (
    .clk       (clk),
    .enable    (advance && entry_valid),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
    end else if (advance) begin
      position_valid <= entry_valid;
    end
  end

  if (CHUNKS > 1) begin : g_chunk
    always_ff @(posedge position_clk) begin
      position_chunk <= entry_index[0];
    end
  end else begin : g_whole
    assign position_chunk = 1'b0;
  end

  always_ff @(posedge position_clk) begin
    position_active <= active;
    position_reading <= reading;
    position_gain <= gain;
    position_offset <= first_column[1:0];
    position_group <= group;
    position_row <= row;
    position_tag <= {entry_beat[5:0], entry_half};
    position_line <= entry_line[LINE_TAG_W-1:0];
    position_line_end <= entry_beat == 9'd511 && entry_index == LAST_SLOT;
  end

  // The profile address register outside loads with this stage, so it always holds this stage's entry.
  logic reading_next;

  assign reading_next = advance ? entry_valid && reading : position_valid && position_reading;
  assign profile_read_next = advance_next && reading_next;
  assign profile_address_next = profile_entry;

endmodule
