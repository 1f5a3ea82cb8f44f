`timescale 1ns/1ps

module xprop_tb;
  import shimla_pkg::*;

  localparam real CLK_PERIOD = 6.451;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 100.0;           // the specification's minimum for either reset
  localparam int PAGE_LINES = 2;
  localparam int FIRING_BEATS = 5;

  // CLOCKS, RESETS AND PORTS
  // Every register starts unknown. Inputs are driven from time 0, and the resets only fall after a few edges.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic dot_valid = 1'b0;
  logic [15:0] dot_data = '0;
  logic dot_ready;
  logic ref_valid;
  logic [31:0] ref_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

  initial begin
    #1.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  shimla_ref dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .dot_valid   (dot_valid),
    .dot_data    (dot_data),
    .dot_ready   (dot_ready),
    .ref_valid   (ref_valid),
    .ref_data    (ref_data),
    .ref_ready   (1'b1),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (9'b0),
    .scan_out    (scan_out)
  );

  // CONTROL OUTPUTS
  localparam int CONTROLS = 4 + LANES * (PATHS + 3);

  logic [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  assign control[0] = dot_ready;
  assign control[1] = ref_valid;
  assign control[2] = apb_pready;
  assign control[3] = apb_pslverr;
  assign control[4 +: PATHS + 3] = {dut.u_part0.req_valid, dut.u_part0.ret_valid, dut.u_part0.cfg_rvalid, dut.u_part0.dot_ready};
  assign control[4 + (PATHS + 3) +: PATHS + 3] = {dut.u_part1.req_valid, dut.u_part1.ret_valid, dut.u_part1.cfg_rvalid, dut.u_part1.dot_ready};
  assign control[4 + 2 * (PATHS + 3) +: PATHS + 3] = {dut.u_part2.req_valid, dut.u_part2.ret_valid, dut.u_part2.cfg_rvalid, dut.u_part2.dot_ready};
  assign control[4 + 3 * (PATHS + 3) +: PATHS + 3] = {dut.u_part3.req_valid, dut.u_part3.ret_valid, dut.u_part3.cfg_rvalid, dut.u_part3.dot_ready};

  initial begin
    control_name[0] = "dot_ready";
    control_name[1] = "ref_valid";
    control_name[2] = "apb_pready";
    control_name[3] = "apb_pslverr";
    for (int n = 0; n < LANES; n++) begin
      int base;
      base = 4 + n * (PATHS + 3);
      control_name[base] = $sformatf("u_part%0d.dot_ready", n);
      control_name[base + 1] = $sformatf("u_part%0d.cfg_rvalid", n);
      control_name[base + 2] = $sformatf("u_part%0d.ret_valid", n);
      for (int k = 0; k < PATHS; k++) control_name[base + 3 + k] = $sformatf("u_part%0d.req_valid[%0d]", n, k);
    end
  end

  // CHECKS AT EVERY EDGE OF EITHER CLOCK
  bit checking = 1'b0;
  int errors = 0;
  int first_unknown [CONTROLS];
  int unknown_edges [CONTROLS];
  longint edges_checked = 0;
  longint cycle = 0;
  int words_seen = 0;

  task automatic check_controls(string clock_name);
    edges_checked++;
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(control[i])) begin
        if (unknown_edges[i] == 0) begin
          $display("XPROP ERROR %0.1f ns: %s is %b at a %s edge", $realtime, control_name[i], control[i], clock_name);
          first_unknown[i] = cycle;
        end
        unknown_edges[i]++;
        errors++;
      end
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (checking) check_controls("clk");
    if (ref_valid === 1'b1) words_seen++;
  end

  always @(posedge pclk) begin
    if (checking) check_controls("pclk");
  end

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 1000);
    if (waited >= 1000) begin
      $display("XPROP ERROR %0.1f ns: APB transfer at %04h never ended", $realtime, address);
      errors++;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b1, address, data, rdata, error);
    if (error) begin
      $display("XPROP ERROR %0.1f ns: APB write %04h = %08h refused", $realtime, address, data);
      errors++;
    end
  endtask

  task automatic apb_expect(logic [15:0] address, logic [31:0] expected);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b0, address, 32'h0, rdata, error);
    if (error || rdata !== expected) begin
      $display("XPROP ERROR %0.1f ns: APB read %04h gave %08h (error %0d), expected %08h", $realtime, address, rdata, error,
               expected);
      errors++;
    end
  endtask

  task automatic wait_ready();
    logic [31:0] rdata;
    bit error;
    int polls;
    polls = 0;
    do begin
      apb_transfer(1'b0, 16'h0008, 32'h0, rdata, error);
      polls++;
    end while ((error || rdata[0] !== 1'b1) && polls < 200);
    if (polls >= 200) begin
      $display("XPROP ERROR %0.1f ns: READY never rose", $realtime);
      errors++;
      finish_run();
    end
  endtask

  // PAGE
  // Every nozzle of a few beats fires, at both page edges and in the middle, with all three drop sizes.
  int firing_beat [FIRING_BEATS] = '{0, 10, 41, 300, 511};

  function automatic logic [15:0] beat_data(int beat);
    for (int i = 0; i < FIRING_BEATS; i++) begin
      if (beat % 512 == firing_beat[i]) return 16'hE4E4 ^ 16'(beat / 512 * 16'h3C3C);
    end
    return '0;
  endfunction

  task automatic load_tables();
    for (int i = 0; i < FIRING_BEATS; i++) begin
      for (int part = 0; part < 4; part++) begin
        for (int upper = 0; upper < 2; upper++) begin
          apb_write(16'h4000 | 16'(part << 11) | 16'((firing_beat[i] / 2) << 3) | 16'(upper << 2),
                    {6'd40, 5'd0, 5'd0, 6'd32, 5'd0, 5'd0});
        end
      end
    end
    for (int size = 0; size < 3; size++) begin
      for (int phase = 0; phase < 4; phase++) begin
        int entry;
        entry = 64 * size + 32 * (phase / 2) + 4 * (phase % 2);
        for (int quarter = 0; quarter < 4; quarter++) apb_write(16'h8000 | 16'(entry << 4) | 16'(quarter << 2), 32'h40302010);
      end
    end
  endtask

  task automatic drive_page();
    int beat;
    beat = 0;
    while (beat < PAGE_LINES * 512) begin
      dot_valid <= 1'b1;
      dot_data <= beat_data(beat);
      @(posedge clk);
      if (dot_ready === 1'b1) beat++;
    end
    dot_valid <= 1'b0;
  endtask

  // END OF RUN
  task automatic finish_run();
    $display("%0d edges checked, %0d reference words", edges_checked, words_seen);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_edges[i] != 0)
        $display("%s unknown at %0d edges, first in core cycle %0d", control_name[i], unknown_edges[i],
                 first_unknown[i]);
    end
    if (words_seen != 512 * ((PAGE_LINES + 1) / 2)) begin
      $display("XPROP ERROR: %0d reference words, expected %0d", words_seen, 512 * ((PAGE_LINES + 1) / 2));
      errors++;
    end
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL %0d errors", errors);
      $error("four-state check failed");
    end
    $finish;
  endtask

  // SEQUENCE
  logic [31:0] status;
  bit status_error;

  initial begin
    #40;
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    checking = 1'b1;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;

    wait_ready();
    apb_expect(16'h0000, 32'h5348_0001);
    load_tables();
    apb_write(16'h000C, 32'(PAGE_LINES));
    apb_expect(16'h000C, 32'(PAGE_LINES));
    apb_write(16'h0004, 32'h1);
    drive_page();

    do begin
      apb_transfer(1'b0, 16'h0008, 32'h0, status, status_error);
    end while (status[3:1] != 3'b000 && cycle < 100000);
    repeat (50) @(posedge clk);
    finish_run();
  end

endmodule
