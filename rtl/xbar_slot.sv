// Crossbar input slot: a two-entry queue for one request path.
module xbar_slot
  import shimla_pkg::*;
#(
  parameter int AGES = 8                           // age classes seen by the arbiters
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // REQUEST PATH
  input  logic                  in_valid,
  input  logic [PORT_W-1:0]     in_port,
  input  logic [ADDR_W-1:0]     in_addr,
  input  logic [WORD_W-1:0]     in_data,
  input  logic [TAG_W-1:0]      in_tag,
  input  logic [LINE_TAG_W-1:0] in_line,
  output logic                  in_ready,

  // AGE REFERENCE
  input  logic [TAG_W-1:0]      age_reference,

  // HEAD
  output logic [3:0]            head_bank,         // one-hot, 0 when empty
  output logic [3:0]            head_macro,        // one-hot, 0 when empty
  output logic [AGES-1:0]       head_age,          // one-hot age class, 0 when empty
  output logic [ADDR_W-1:0]     head_addr,
  output logic [WORD_W-1:0]     head_data,
  input  logic                  grant,

  // LINE TAGS HELD
  output logic [3:0]            line_held
);

  // QUEUE CONTROL
  logic [1:0] entry_valid;
  logic [1:0] head_select;                         // registered one-hot of the head entry
  logic       read_pointer;
  logic       write_pointer;
  logic       push;
  logic       pop;
  logic [1:0] load;
  logic [1:0] valid_next;
  logic       read_next;
  logic       write_next;

  assign push = in_valid & in_ready;
  assign pop = grant & (head_select[0] | head_select[1]);
  assign load[0] = push & ~write_pointer;
  assign load[1] = push & write_pointer;
  assign read_next = read_pointer ^ pop;
  assign write_next = write_pointer ^ push;
  assign valid_next[0] = (entry_valid[0] & ~(pop & ~read_pointer)) | load[0];
  assign valid_next[1] = (entry_valid[1] & ~(pop & read_pointer)) | load[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      head_select <= 2'b00;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= valid_next;
      head_select[0] <= valid_next[0] & ~read_next;
      head_select[1] <= valid_next[1] & read_next;
      read_pointer <= read_next;
      write_pointer <= write_next;
      in_ready <= ~(valid_next[0] & valid_next[1]);
    end
  end

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                  gated_clk;
    logic [3:0]            port_bank;
    logic [3:0]            port_macro;
    logic [3:0]            bank;
    logic [3:0]            macro;
    logic [ADDR_W-1:0]     addr;
    logic [WORD_W-1:0]     data;
    logic [TAG_W-1:0]      tag;
    logic [LINE_TAG_W-1:0] line;
    logic [TAG_W-1:0]      age_tag;
    logic [TAG_W-1:0]      distance;
    logic [AGES-1:0]       class_next;
    logic [AGES-1:0]       age;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (load[i]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_comb begin
      port_bank = 4'b0000;
      port_macro = 4'b0000;
      port_bank[in_port[3:2]] = 1'b1;
      port_macro[in_port[1:0]] = 1'b1;
    end

    always_ff @(posedge gated_clk) begin
      bank <= port_bank;
      macro <= port_macro;
      addr <= in_addr;
      data <= in_data;
      tag <= in_tag;
      line <= in_line;
    end

    // AGE CLASS
    // The class is recomputed every cycle against the moving reference, so that all slots present
    // ages against one reference value. Tags older than the reference fall into class 0.
    assign age_tag = load[i] ? in_tag : tag;
    assign distance = age_tag - age_reference;

    always_comb begin
      class_next = '0;
      if (distance[TAG_W-1]) begin
        class_next[0] = 1'b1;
      end else if (distance >= TAG_W'(AGES - 1)) begin
        class_next[AGES-1] = 1'b1;
      end else begin
        class_next[distance[$clog2(AGES)-1:0]] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      age <= class_next;
    end
  end

  // HEAD
  assign head_bank = ({4{head_select[0]}} & g_entry[0].bank) | ({4{head_select[1]}} & g_entry[1].bank);
  assign head_macro = ({4{head_select[0]}} & g_entry[0].macro) | ({4{head_select[1]}} & g_entry[1].macro);
  assign head_age = ({AGES{head_select[0]}} & g_entry[0].age) | ({AGES{head_select[1]}} & g_entry[1].age);
  assign head_addr = head_select[1] ? g_entry[1].addr : g_entry[0].addr;
  assign head_data = head_select[1] ? g_entry[1].data : g_entry[0].data;

  // LINE TAGS HELD
  always_comb begin
    line_held = 4'b0000;
    if (entry_valid[0]) begin
      line_held[g_entry[0].line] = 1'b1;
    end
    if (entry_valid[1]) begin
      line_held[g_entry[1].line] = 1'b1;
    end
  end

endmodule
