`timescale 1ns/1ps

module latency_tb;
  import shimla_pkg::*;

  localparam real CLK_PERIOD = 6.451;
  localparam real PCLK_PERIOD = 20.0;
  localparam int LIMIT = 7;                       // the specification's latency limit in cycles
  localparam int PAGE_LINES = 8;                  // every row of the page retires after the last beat
  localparam int FIRING_LINE = 2;                 // footprints reach rows 0 to 3, one a bank macro
  localparam int DOTS = 16;
  localparam int DOT_SPACING = 25;                // beats between dots, far beyond the latency

  // CLOCKS, RESETS AND PORTS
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

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(PCLK_PERIOD / 2.0) pclk = ~pclk;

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

  // REQUEST REGISTER PROBES
  // Slot s = lane * PATHS + path, as the partitions' request outputs are registers.
  logic [SLOTS-1:0]        probe_valid;
  logic [SLOTS-1:0]        probe_ready;
  logic [SLOTS*PORT_W-1:0] probe_port;
  logic [SLOTS*ADDR_W-1:0] probe_addr;
  logic [SLOTS*WORD_W-1:0] probe_data;

  assign probe_valid = {dut.u_part3.req_valid, dut.u_part2.req_valid, dut.u_part1.req_valid, dut.u_part0.req_valid};
  assign probe_ready = {dut.u_part3.req_ready, dut.u_part2.req_ready, dut.u_part1.req_ready, dut.u_part0.req_ready};
  assign probe_port = {dut.u_part3.req_port, dut.u_part2.req_port, dut.u_part1.req_port, dut.u_part0.req_port};
  assign probe_addr = {dut.u_part3.req_addr, dut.u_part2.req_addr, dut.u_part1.req_addr, dut.u_part0.req_addr};
  assign probe_data = {dut.u_part3.req_data, dut.u_part2.req_data, dut.u_part1.req_data, dut.u_part0.req_data};

  // BANK MACRO WRITE PIN PROBES
  // Port p = 4 * bank + macro, taken at the kit macro's own port B pins.
  logic [PORTS-1:0]        write_men;
  logic [PORTS-1:0]        write_wen;
  logic [PORTS*ADDR_W-1:0] write_addr;
  logic [PORTS*WORD_W-1:0] write_data;

  for (genvar m = 0; m < BANK_MACROS; m++) begin : g_macro
    assign write_men[m] = dut.u_part0.g_port[m].u_port.u_macro.u_macro.B_MEN;
    assign write_wen[m] = dut.u_part0.g_port[m].u_port.u_macro.u_macro.B_WEN;
    assign write_addr[ADDR_W*m +: ADDR_W] = dut.u_part0.g_port[m].u_port.u_macro.u_macro.B_ADDR;
    assign write_data[WORD_W*m +: WORD_W] = dut.u_part0.g_port[m].u_port.u_macro.u_macro.B_DIN;

    assign write_men[4 + m] = dut.u_part1.g_port[m].u_port.u_macro.u_macro.B_MEN;
    assign write_wen[4 + m] = dut.u_part1.g_port[m].u_port.u_macro.u_macro.B_WEN;
    assign write_addr[ADDR_W*(4 + m) +: ADDR_W] = dut.u_part1.g_port[m].u_port.u_macro.u_macro.B_ADDR;
    assign write_data[WORD_W*(4 + m) +: WORD_W] = dut.u_part1.g_port[m].u_port.u_macro.u_macro.B_DIN;

    assign write_men[8 + m] = dut.u_part2.g_port[m].u_port.u_macro.u_macro.B_MEN;
    assign write_wen[8 + m] = dut.u_part2.g_port[m].u_port.u_macro.u_macro.B_WEN;
    assign write_addr[ADDR_W*(8 + m) +: ADDR_W] = dut.u_part2.g_port[m].u_port.u_macro.u_macro.B_ADDR;
    assign write_data[WORD_W*(8 + m) +: WORD_W] = dut.u_part2.g_port[m].u_port.u_macro.u_macro.B_DIN;

    assign write_men[12 + m] = dut.u_part3.g_port[m].u_port.u_macro.u_macro.B_MEN;
    assign write_wen[12 + m] = dut.u_part3.g_port[m].u_port.u_macro.u_macro.B_WEN;
    assign write_addr[ADDR_W*(12 + m) +: ADDR_W] = dut.u_part3.g_port[m].u_port.u_macro.u_macro.B_ADDR;
    assign write_data[WORD_W*(12 + m) +: WORD_W] = dut.u_part3.g_port[m].u_port.u_macro.u_macro.B_DIN;
  end

  // ERRORS
  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("LATENCY ERROR %0.1f ns: %s", $realtime, message);
  endtask

  // MATCHING
  // Both sides are sampled at the falling edge. A request register loaded at edge E is C0 = E, and write pins
  // seen after edge E are taken by the macro at edge E + 1. Each write is matched to the oldest request waiting
  // for its port and address, and must carry the saturating sum of that request and the word's last value.
  typedef struct {
    int          slot;
    int          addr;
    logic [31:0] data;
    longint      loaded;
  } request_t;

  request_t waiting [PORTS][$];
  logic [31:0] word_value [PORTS][int];
  longint cycle = 0;
  int requests_seen = 0;
  int writes_matched = 0;
  int port_count [PORTS];
  int port_worst [PORTS];
  int port_best [PORTS];
  int lane_worst [LANES];
  int figure = 0;
  bit [SLOTS-1:0] previous_valid = '0;
  bit [SLOTS-1:0] previous_moved = '0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic logic [31:0] saturating_sum(logic [31:0] base, logic [31:0] addend);
    logic [31:0] result;
    for (int p = 0; p < 4; p++) begin
      int total;
      total = int'(base[8*p +: 8]) + int'(addend[8*p +: 8]);
      result[8*p +: 8] = total > 255 ? 8'hff : 8'(total);
    end
    return result;
  endfunction

  always @(negedge clk) begin
    if (rst_n && presetn && cycle > 8) begin
      for (int s = 0; s < SLOTS; s++) begin
        if ($isunknown(probe_valid[s]) || (probe_valid[s] && $isunknown(probe_ready[s]))) begin
          fail($sformatf("lane %0d path %0d handshake unknown", s / PATHS, s % PATHS));
        end else if (probe_valid[s] && (!previous_valid[s] || previous_moved[s])) begin
          request_t request;
          int port;
          port = int'(probe_port[PORT_W*s +: PORT_W]);
          request.slot = s;
          request.addr = int'(probe_addr[ADDR_W*s +: ADDR_W]);
          request.data = probe_data[WORD_W*s +: WORD_W];
          request.loaded = cycle;
          waiting[port].push_back(request);
          requests_seen++;
        end
        previous_valid[s] = probe_valid[s] === 1'b1;
        previous_moved[s] = probe_valid[s] === 1'b1 && probe_ready[s] === 1'b1;
      end

      for (int p = 0; p < PORTS; p++) begin
        logic write;
        int addr;
        int found;
        write = write_men[p] & write_wen[p];
        if ($isunknown(write)) begin
          fail($sformatf("port %0d write enable unknown", p));
        end else if (write) begin
          addr = int'(write_addr[ADDR_W*p +: ADDR_W]);
          found = -1;
          for (int i = 0; i < waiting[p].size(); i++) begin
            if (found < 0 && waiting[p][i].addr == addr) found = i;
          end
          if (found >= 0) begin
            request_t request;
            int latency;
            request = waiting[p][found];
            waiting[p].delete(found);
            latency = int'(cycle + 1 - request.loaded);
            if (!word_value[p].exists(addr)) begin
              fail($sformatf("port %0d address %02h written by a request before any clear", p, addr));
            end else if (write_data[WORD_W*p +: WORD_W] !== saturating_sum(word_value[p][addr], request.data)) begin
              fail($sformatf("port %0d address %02h written with %08h, expected %08h from lane %0d path %0d",
                             p, addr, write_data[WORD_W*p +: WORD_W],
                             saturating_sum(word_value[p][addr], request.data), request.slot / PATHS,
                             request.slot % PATHS));
            end
            writes_matched++;
            port_count[p]++;
            if (latency > port_worst[p]) port_worst[p] = latency;
            if (port_best[p] == 0 || latency < port_best[p]) port_best[p] = latency;
            if (latency > lane_worst[request.slot / PATHS]) lane_worst[request.slot / PATHS] = latency;
            if (latency > figure) figure = latency;
          end
          word_value[p][addr] = write_data[WORD_W*p +: WORD_W];
        end
      end
    end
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
    if (waited >= 1000) fail($sformatf("APB transfer at %04h never ended", address));
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    apb_transfer(1'b1, address, data, rdata, error);
    if (error) fail($sformatf("APB write %04h = %08h refused", address, data));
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
      fail("READY never rose");
      finish_run();
    end
  endtask

  // DOTS
  // Dot d fires nozzle 8b+N+4 (half 1) of lane N = d div 4 at beat b, so its footprint rows take two words,
  // groups b and b+1. Beat b mod 4 = d mod 4 walks the word pair over all four banks for every lane.
  int omit_bank = -1;
  int dot_beat [DOTS];
  bit dot_used [DOTS];
  int dots_used = 0;

  function automatic int dot_nozzle(int d);
    return 8 * dot_beat[d] + d / 4 + 4;
  endfunction

  task automatic load_tables();
    // Unit gain, no misdirection, every other entry of the word dead
    for (int d = 0; d < DOTS; d++) begin
      int lane_index;
      int word;
      logic [63:0] value;
      if (!dot_used[d]) continue;
      lane_index = dot_nozzle(d) / 4;
      word = lane_index / 4;
      value = '0;
      value[16 * (lane_index % 4) +: 16] = {6'd32, 5'd0, 5'd0};
      apb_write(16'h4000 | 16'((d / 4) << 11) | 16'(word << 3), value[31:0]);
      apb_write(16'h4000 | 16'((d / 4) << 11) | 16'(word << 3) | 16'h4, value[63:32]);
    end

    // Size 1 at row phase 0, column phase 0 (even lanes) and 4 (odd lanes), all weights distinct and below 256
    for (int e = 0; e <= 4; e += 4) begin
      for (int row = 0; row < 4; row++) begin
        logic [31:0] weights;
        for (int column = 0; column < 4; column++) weights[8 * column +: 8] = 8'(16 * (row + 1) + column + 1 + e);
        apb_write(16'h8000 | 16'(e << 4) | 16'(row << 2), weights);
      end
    end
  endtask

  task automatic drive_page();
    int beat;
    beat = 0;
    while (beat < PAGE_LINES * 512) begin
      logic [15:0] data;
      data = '0;
      if (beat / 512 == FIRING_LINE) begin
        for (int d = 0; d < DOTS; d++) begin
          if (dot_used[d] && beat % 512 == dot_beat[d]) data[2 * (d / 4 + 4) +: 2] = 2'd1;
        end
      end
      dot_valid <= 1'b1;
      dot_data <= data;
      @(posedge clk);
      if (dot_ready === 1'b1) beat++;
    end
    dot_valid <= 1'b0;
  endtask

  // END OF RUN
  task automatic finish_run();
    int unexercised;
    unexercised = 0;
    for (int p = 0; p < PORTS; p++) begin
      $display("port %2d: %3d writes, best %0d, worst %0d cycles", p, port_count[p], port_best[p], port_worst[p]);
      if (port_count[p] == 0) unexercised++;
      if (waiting[p].size() != 0) fail($sformatf("port %0d: %0d requests never written", p, waiting[p].size()));
    end
    for (int n = 0; n < LANES; n++) $display("lane %0d: worst %0d cycles", n, lane_worst[n]);
    $display("requests %0d, matched writes %0d, expected %0d", requests_seen, writes_matched, 8 * dots_used);
    if (requests_seen != 8 * dots_used) fail("request count differs from the page's footprint words");
    $display("FIGURE latency_cycles %0d", figure);
    if (unexercised != 0) fail($sformatf("%0d of %0d bank ports never exercised", unexercised, PORTS));
    if (figure > LIMIT) fail($sformatf("worst latency %0d cycles over the limit of %0d", figure, LIMIT));
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL %0d errors", errors);
      $error("latency check failed");
    end
    $finish;
  endtask

  // SEQUENCE
  logic [31:0] status;
  bit status_error;

  initial begin
    void'($value$plusargs("omit_bank=%d", omit_bank));
    for (int d = 0; d < DOTS; d++) begin
      int first_bank;
      dot_beat[d] = 16 + DOT_SPACING * d;
      first_bank = dot_beat[d] % 4;
      dot_used[d] = omit_bank < 0 || (first_bank != omit_bank && (first_bank + 1) % 4 != omit_bank);
      if (dot_used[d]) dots_used++;
    end

    #25;
    rst_n = 1'b0;
    presetn = 1'b0;
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready();
    load_tables();
    apb_write(16'h000C, 32'(PAGE_LINES));
    apb_write(16'h0004, 32'h1);
    drive_page();

    // The page is over when the renderer has stopped
    do begin
      apb_transfer(1'b0, 16'h0008, 32'h0, status, status_error);
    end while (status[3:1] != 3'b000 && cycle < 200000);
    if (status[3:1] != 3'b000) fail("the page never finished");
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
