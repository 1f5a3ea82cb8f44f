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
  // Every next state is formed twice, once as if the head leaves and once as if it stays, and the
  // grant only picks between them. The grant arrives last in the cycle, from the die centre.
  logic [1:0] entry_valid;
  logic [1:0] head_select;                         // registered one-hot of the head entry
  logic       read_pointer;
  logic       write_pointer;
  logic       head_valid;
  logic       push;
  logic [1:0] load;
  logic       write_next;
  logic [1:0] valid_kept;
  logic [1:0] valid_taken;
  logic       read_taken;
  logic [1:0] select_kept;
  logic [1:0] select_taken;

  assign head_valid = head_select[0] | head_select[1];
  assign push = in_valid & in_ready;
  assign load[0] = push & ~write_pointer;
  assign load[1] = push & write_pointer;
  assign write_next = write_pointer ^ push;

  // Head stays
  assign valid_kept = entry_valid | load;
  assign select_kept[0] = valid_kept[0] & ~read_pointer;
  assign select_kept[1] = valid_kept[1] & read_pointer;

  // Head leaves, if there is one
  assign read_taken = read_pointer ^ head_valid;
  assign valid_taken[0] = (entry_valid[0] & ~(head_valid & ~read_pointer)) | load[0];
  assign valid_taken[1] = (entry_valid[1] & ~(head_valid & read_pointer)) | load[1];
  assign select_taken[0] = valid_taken[0] & ~read_taken;
  assign select_taken[1] = valid_taken[1] & read_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      head_select <= 2'b00;
      read_pointer <= 1'b0;
      write_pointer <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      entry_valid <= grant ? valid_taken : valid_kept;
      head_select <= grant ? select_taken : select_kept;
      read_pointer <= grant ? read_taken : read_pointer;
      write_pointer <= write_next;
      in_ready <= grant ? ~(valid_taken[0] & valid_taken[1]) : ~(valid_kept[0] & valid_kept[1]);
    end
  end

  // AGE CLASS
  // The class is recomputed every cycle against the moving reference, so that all slots present
  // ages against one reference value. Tags older than the reference fall into class 0. The input's
  // class and each stored entry's class are formed apart, so that the load select comes after them.
  function automatic logic [AGES-1:0] age_class(input logic [TAG_W-1:0] tag_value);
    logic [TAG_W-1:0] distance;
    distance = tag_value - age_reference;
    age_class = '0;
    if (distance[TAG_W-1]) begin
      age_class[0] = 1'b1;
    end else if (distance >= TAG_W'(AGES - 1)) begin
      age_class[AGES-1] = 1'b1;
    end else begin
      age_class[distance[$clog2(AGES)-1:0]] = 1'b1;
    end
  endfunction

  logic [AGES-1:0] class_input;

  assign class_input = age_class(in_tag);

  // ENTRIES
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                  gated_clk;
    logic [3:0]            port_bank;
    logic [3:0]            port_macro;
    logic [3:0]            bank;
    logic [3:0]            macro;
    logic [3:0]            bank_next;
    logic [3:0]            macro_next;
    logic [ADDR_W-1:0]     addr;
    logic [WORD_W-1:0]     data;
    logic [TAG_W-1:0]      tag;
    logic [LINE_TAG_W-1:0] line;
    logic [AGES-1:0]       class_stored;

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

    assign bank_next = load[i] ? port_bank : bank;
    assign macro_next = load[i] ? port_macro : macro;

    assign class_stored = age_class(tag);
  end

  // HEAD
  // Port and age class of the head are registered whole, so that no select stands between the
  // registers and the arbiters.
  logic [3:0]      bank_kept;
  logic [3:0]      bank_taken;
  logic [3:0]      macro_kept;
  logic [3:0]      macro_taken;
  logic [AGES-1:0] age_kept;
  logic [AGES-1:0] age_taken;

  assign bank_kept = ({4{select_kept[0]}} & g_entry[0].bank_next) | ({4{select_kept[1]}} & g_entry[1].bank_next);
  assign bank_taken = ({4{select_taken[0]}} & g_entry[0].bank_next) | ({4{select_taken[1]}} & g_entry[1].bank_next);
  assign macro_kept = ({4{select_kept[0]}} & g_entry[0].macro_next) | ({4{select_kept[1]}} & g_entry[1].macro_next);
  assign macro_taken = ({4{select_taken[0]}} & g_entry[0].macro_next) | ({4{select_taken[1]}} & g_entry[1].macro_next);
  assign age_kept = ({AGES{|(select_kept & load)}} & class_input)
                  | ({AGES{select_kept[0] & ~load[0]}} & g_entry[0].class_stored)
                  | ({AGES{select_kept[1] & ~load[1]}} & g_entry[1].class_stored);
  assign age_taken = ({AGES{|(select_taken & load)}} & class_input)
                   | ({AGES{select_taken[0] & ~load[0]}} & g_entry[0].class_stored)
                   | ({AGES{select_taken[1] & ~load[1]}} & g_entry[1].class_stored);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_bank <= 4'b0000;
      head_macro <= 4'b0000;
      head_age <= '0;
    end else begin
      head_bank <= grant ? bank_taken : bank_kept;
      head_macro <= grant ? macro_taken : macro_kept;
      head_age <= grant ? age_taken : age_kept;
    end
  end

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
