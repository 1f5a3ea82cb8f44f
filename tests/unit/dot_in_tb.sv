// Unit testbench of the dot input over pages with random valid, lane stalls and row progress.
module dot_in_tb;
  import shimla_pkg::*;

  localparam int DEPTH = 8;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic                 dot_valid = 1'b0;
  logic [15:0]          dot_data = '0;
  logic                 dot_ready;
  logic                 page_start = 1'b0;
  logic [LINES_W-1:0]   page_lines = '0;
  logic [LINES_W-1:0]   rows_cleared = '0;
  logic                 beats_done;
  logic [LANES-1:0]     lane_valid;
  logic [LANES*4-1:0]   lane_size;
  logic [LANES-1:0]     lane_ready = '0;
  logic [TAG_W-2:0]     beat_floor;

  dot_in #(
    .LANE_DEPTH (DEPTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .dot_valid    (dot_valid),
    .dot_data     (dot_data),
    .dot_ready    (dot_ready),
    .page_start   (page_start),
    .page_lines   (page_lines),
    .rows_cleared (rows_cleared),
    .beats_done   (beats_done),
    .lane_valid   (lane_valid),
    .lane_size    (lane_size),
    .lane_ready   (lane_ready),
    .beat_floor   (beat_floor)
  );

  always #3 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  task automatic fail(string message);
    if (errors < 10) begin
      $error("cycle %0d: %s", cycle, message);
    end
    errors++;
  endtask

  // STIMULUS SETTINGS
  int valid_percent = 100;
  int ready_percent = 100;
  int slow_lane = -1;                              // lane that takes a beat every fourth cycle
  int row_pace = 0;                                // cycles between row clears, 0 for none

  // SOURCE
  // A beat's data is its sequence number since reset, so every lane can check its order.
  int sent = 0;
  int page_beats = 0;                              // beats taken in this page
  int page_total = 0;
  bit in_page = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && dot_valid && dot_ready) begin
      int line;
      int beat;
      line = page_beats / 512;
      beat = page_beats % 512;
      if (!in_page || page_beats >= page_total) begin
        fail("beat taken outside a page");
      end
      if (beat == 0 && line > 2 * int'(rows_cleared) + 8) begin
        fail($sformatf("line %0d began with %0d rows cleared", line, rows_cleared));
      end
      sent++;
      page_beats++;
    end
    dot_valid <= ($urandom_range(99) < valid_percent);
    dot_data <= 16'(sent);
  end

  // END OF PAGE
  int done_pulses = 0;

  always @(posedge clk) begin
    if (rst_n && beats_done) begin
      done_pulses++;
      if (page_beats != page_total) begin
        fail($sformatf("beats_done after %0d of %0d beats", page_beats, page_total));
      end
    end
  end

  // LANES
  // Each lane checks that it gets every beat once and in order, and the floor is the beats
  // that every lane has taken since page start, a cycle late.
  int taken [LANES];
  int page_base = 0;
  int floor_expected = 0;
  int floor_delayed = 0;
  int floor_skip = 0;                              // cycles around page start left unchecked

  always @(posedge clk) begin
    if (rst_n) begin
      int slowest;
      if (floor_skip > 0) begin
        floor_skip--;
      end else if (beat_floor !== 6'(floor_delayed)) begin
        fail($sformatf("beat_floor %0d, expected %0d", beat_floor, 6'(floor_delayed)));
      end
      for (int n = 0; n < LANES; n++) begin
        if (lane_valid[n] && lane_ready[n]) begin
          logic [15:0] expected;
          expected = 16'(taken[n]);
          if (lane_size[4*n +: 4] !== {expected[2*n+9 -: 2], expected[2*n+1 -: 2]}) begin
            fail($sformatf("lane %0d beat %0d: %h", n, taken[n], lane_size[4*n +: 4]));
          end
          taken[n]++;
        end
      end
      slowest = taken[0];
      for (int n = 1; n < LANES; n++) begin
        if (taken[n] < slowest) begin
          slowest = taken[n];
        end
      end
      floor_delayed = floor_expected;
      floor_expected = slowest - page_base;
    end
    for (int n = 0; n < LANES; n++) begin
      if (n == slow_lane) begin
        lane_ready[n] <= (cycle % 4 == 0);
      end else begin
        lane_ready[n] <= ($urandom_range(99) < ready_percent);
      end
    end
  end

  // FIFO ROOM
  for (genvar n = 0; n < LANES; n++) begin : g_room
    always @(posedge clk) begin
      if (rst_n && dut.g_lane[n].count > 4'(DEPTH)) begin
        fail($sformatf("lane %0d FIFO holds %0d beats", n, dut.g_lane[n].count));
      end
    end
  end

  // ROW PROGRESS
  int row_wait = 0;

  always @(posedge clk) begin
    if (page_start) begin
      rows_cleared <= '0;
      row_wait <= 0;
    end else if (row_pace > 0 && in_page) begin
      if (row_wait >= row_pace && 2 * int'(rows_cleared) + 8 < page_beats / 512 + 2) begin
        rows_cleared <= rows_cleared + 1'b1;
        row_wait <= 0;
      end else begin
        row_wait <= row_wait + 1;
      end
    end
  end

  // ACCEPTANCE RATE
  int ready_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && in_page && dot_ready) begin
      ready_cycles++;
    end
  end

  task automatic run_page(int lines);
    int start_cycle;
    int lanes_idle;
    page_lines <= LINES_W'(lines);
    page_start <= 1'b1;
    page_base = taken[0];
    floor_skip = 4;
    @(posedge clk);
    page_start <= 1'b0;
    page_beats = 0;
    page_total = lines * 512;
    in_page = 1'b1;
    start_cycle = cycle;
    while (page_beats < page_total) begin
      @(posedge clk);
      if (cycle - start_cycle > lines * 512 * 40 + 1000) begin
        fail($sformatf("page stalled after %0d of %0d beats", page_beats, page_total));
        break;
      end
    end
    in_page = 1'b0;
    repeat (4) @(posedge clk);
    if (dot_ready) begin
      fail("dot_ready high after the page's last beat");
    end

    // The lanes drain before the next page starts, as the retire unit waits for them
    lanes_idle = 0;
    while (lanes_idle == 0) begin
      @(posedge clk);
      lanes_idle = (lane_valid == '0) ? 1 : 0;
    end
    repeat (4) @(posedge clk);
  endtask

  initial begin
    int done_before;
    for (int n = 0; n < LANES; n++) begin
      taken[n] = 0;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (dot_ready !== 1'b0) begin
      fail("dot_ready not 0 before the first page");
    end

    // Full rate: a beat every cycle, every lane ready
    ready_cycles = 0;
    run_page(2);
    $display("FIGURE full_rate_ready_cycles %0d for 1024 beats", ready_cycles);

    // Random valid and lane stalls
    valid_percent = 70;
    ready_percent = 60;
    run_page(3);

    // One lane slow, so the FIFOs fill and the credits run out
    valid_percent = 100;
    ready_percent = 100;
    slow_lane = 2;
    run_page(2);
    slow_lane = -1;

    // Row progress holds lines 9 and later
    row_pace = 300;
    ready_percent = 80;
    run_page(14);
    row_pace = 0;

    // A page of one line
    done_before = done_pulses;
    run_page(1);
    if (done_pulses != done_before + 1) begin
      fail("no beats_done for the one-line page");
    end

    if (done_pulses != 5) begin
      fail($sformatf("%0d beats_done pulses for 5 pages", done_pulses));
    end
    if (errors == 0) begin
      $display("dot_in_tb: %0d beats checked, BENCH PASS", sent);
    end else begin
      $display("dot_in_tb: %0d errors, BENCH FAIL", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("dot_in_tb: watchdog, BENCH FAIL");
    $finish;
  end

endmodule
