// One request path of the lane: a request register with one entry behind it.
module lane_path
  import shimla_pkg::*;
#(
  parameter bit SECOND_WORD = 1'b0   // the word of group g+1, whose last pixel no weight reaches
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // LOAD FROM THE LANE
  input  logic                  load,
  input  logic [PORT_W-1:0]     load_port,
  input  logic [ADDR_W-1:0]     load_addr,
  input  logic [WORD_W-1:0]     load_data,
  input  logic [TAG_W-1:0]      load_tag,
  input  logic [LINE_TAG_W-1:0] load_line,
  output logic                  room_next,   // at most one request held after this edge

  // REQUEST
  output logic                  req_valid,
  output logic [PORT_W-1:0]     req_port,
  output logic [ADDR_W-1:0]     req_addr,
  output logic [WORD_W-1:0]     req_data,
  output logic [TAG_W-1:0]      req_tag,
  output logic [LINE_TAG_W-1:0] req_line,
  input  logic                  req_ready,

  // LINES HELD
  output logic [3:0]            lines_held   // one bit a line tag
);

  localparam int DATA_W = SECOND_WORD ? WORD_W - 8 : WORD_W;
  localparam int ENTRY_W = PORT_W + ADDR_W + DATA_W + TAG_W + LINE_TAG_W;

  logic               spare_valid;
  logic [ENTRY_W-1:0] spare_entry;
  logic [ENTRY_W-1:0] load_entry;
  logic [ENTRY_W-1:0] head_entry;
  logic               drain;
  logic               head_free;
  logic               head_load;
  logic               spare_load;
  logic               spare_valid_next;

  assign load_entry = {load_port, load_addr, load_data[DATA_W-1:0], load_tag, load_line};
  assign drain = req_valid && req_ready;
  assign head_free = !req_valid || drain;
  assign head_load = head_free && (spare_valid || load);
  assign spare_load = load && !head_free;
  assign spare_valid_next = spare_load || (spare_valid && !drain);
  assign room_next = !spare_valid_next;

  // The lane loads only when this path held at most one request at the last edge, so a load never meets a full spare.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      req_valid <= !head_free || spare_valid || load;
      spare_valid <= spare_valid_next;
    end
  end

  // HEAD REGISTER
  logic head_clk;

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= spare_valid ? spare_entry : load_entry;
  end

  assign {req_port, req_addr, req_data[DATA_W-1:0], req_tag, req_line} = head_entry;

  if (SECOND_WORD) begin : g_second_word
    logic [WORD_W-1:DATA_W] unused_load_byte;

    assign unused_load_byte = load_data[WORD_W-1:DATA_W];
    assign req_data[WORD_W-1:DATA_W] = '0;
  end

  // SPARE REGISTER
  logic spare_clk;

  clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_entry <= load_entry;
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      lines_held[t] = (req_valid && req_line == LINE_TAG_W'(t))
                   || (spare_valid && spare_entry[LINE_TAG_W-1:0] == LINE_TAG_W'(t));
    end
  end

endmodule
