`timescale 1ns/1ps

module shimla_ref_tb;

  // ADDRESS MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_LINES = 16'h000C;
  localparam logic [15:0] ADDR_PAGES = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h5348_0001;

  localparam logic [31:0] STATUS_READY = 32'h1;
  localparam logic [31:0] STATUS_RUNNING = 32'h2;
  localparam logic [31:0] STATUS_RETIRING = 32'h4;
  localparam logic [31:0] STATUS_PENDING = 32'h8;

  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 100.0;       // the specification's minimum for either reset
  localparam int NOZZLES = 4096;
  localparam int BEATS = 512;

  // CLOCKS, RESETS AND PORTS
  real clk_period = 6.451;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  logic dot_valid = 1'b0;
  logic [15:0] dot_data = '0;
  logic dot_ready;
  logic ref_valid;
  logic [31:0] ref_data;
  logic ref_ready = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [8:0] scan_out;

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
    .ref_ready   (ref_ready),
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

  // RUN SETTINGS
  string test_name = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int error_limit = 20;
  longint cycle = 0;
  longint pcycle = 0;
  longint last_progress = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("error_limit=%d", error_limit));
  end

  // Clock phases are offset so that the two domains drift against each other.
  initial begin
    #1.3;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pcycle <= pcycle + 1;

  // RANDOM NUMBERS
  class Random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed == 0 ? 1 : seed;
    endfunction

    function int unsigned word();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    // Sum of twelve uniform values, scaled to sigma and clipped to the entry's range
    function int gauss(real sigma);
      real sum;
      int value;
      sum = 0.0;
      for (int i = 0; i < 12; i++) sum += real'(word() % 65536) / 65536.0;
      sum = (sum - 6.0) * sigma;
      value = (sum >= 0.0) ? int'($floor(sum + 0.5)) : -int'($floor(-sum + 0.5));
      if (value < -16) value = -16;
      if (value > 15) value = 15;
      return value;
    endfunction

    // Drop sizes of one beat: nozzles in the range and lane mask fire with the given percentage
    function logic [15:0] beat(int percent, int lane_mask, int nozzle_low, int nozzle_high, int index, int largest);
      logic [15:0] value;
      value = '0;
      for (int j = 0; j < 8; j++) begin
        int n;
        n = 8 * index + j;
        if (n >= nozzle_low && n <= nozzle_high && lane_mask[n % 4] && below(100) < percent)
          value[2 * j +: 2] = 2'(range(1, largest));
      end
      return value;
    endfunction
  endclass

  Random random = new(1);

  // ERRORS AND END OF RUN
  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (errors >= error_limit) finish_run();
  endtask

  task automatic note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endtask

  task automatic finish_run();
    $display("run %s seed %0d: %0d errors, %0d core cycles", test_name, seed, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // TABLE COPIES
  class Tables;
    logic [15:0] nozzle [4096];
    logic [127:0] profile [256];

    function logic [15:0] entry(int dx, int dy, int gain);
      logic [4:0] x5;
      logic [4:0] y5;
      logic [5:0] g6;
      x5 = dx[4:0];
      y5 = dy[4:0];
      g6 = gain[5:0];
      return {g6, y5, x5};
    endfunction

    // Word of partition part holds lane indices 4*word .. 4*word+3, nozzle = 4*index + part
    function logic [31:0] word(int part, int index_word, int upper);
      int index;
      index = 4 * index_word + 2 * upper;
      return {nozzle[4 * (index + 1) + part], nozzle[4 * index + part]};
    endfunction

    function void set_word(int part, int index_word, int upper, logic [31:0] value);
      int index;
      index = 4 * index_word + 2 * upper;
      nozzle[4 * index + part] = value[15:0];
      nozzle[4 * (index + 1) + part] = value[31:16];
    endfunction

    // Weights grow toward the footprint centre and with the drop size, so that a full page stays mostly below 255
    function void make_profile(Random random, string kind);
      for (int e = 0; e < 256; e++) begin
        int size;
        size = e / 64 + 1;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            int weight;
            int centre;
            centre = ((i == 1 || i == 2) ? 1 : 0) + ((j == 1 || j == 2) ? 1 : 0);
            if (e >= 192 || kind == "random") weight = random.below(256);
            else if (kind == "typical") weight = random.below((centre == 2 ? 6 : centre == 1 ? 2 : 1) * size + 1);
            else weight = size == 3 ? random.range(80, 180) : size == 2 ? random.range(30, 90) : random.range(1, 20);
            profile[e][8 * (4 * i + j) +: 8] = 8'(weight);
          end
        end
      end
    endfunction

    // The order in which a call's arguments are evaluated is left to the simulator, and Verilator takes them last
    // first. Every entry is therefore drawn gain, dy, dx, one at a time, the order that the sign-off's runs have
    // always had, so that every simulator draws the same tables.
    function logic [15:0] draw(Random random, int dx_low, int dx_high, int dy_low, int dy_high, int gain_low,
                               int gain_high);
      int dx;
      int dy;
      int gain;
      gain = random.range(gain_low, gain_high);
      dy = random.range(dy_low, dy_high);
      dx = random.range(dx_low, dx_high);
      return entry(dx, dy, gain);
    endfunction

    function void make_nozzles(Random random, string kind, int first, int last);
      for (int n = first; n <= last; n++) begin
        int dx;
        int dy;
        int gain;
        if (kind == "typical") begin
          gain = random.range(24, 40);
          dy = random.gauss(2.0);
          dx = random.gauss(2.0);
          nozzle[n] = entry(dx, dy, gain);
        end else if (kind == "zero") nozzle[n] = entry(0, 0, random.range(24, 40));
        else if (kind == "random") nozzle[n] = 16'(random.word());
        else begin
          int pick;
          pick = random.below(100);
          gain = pick < 10 ? 0 : pick < 30 ? 63 : random.range(1, 62);
          dy = random.range(-16, 15);
          dx = random.range(-16, 15);
          nozzle[n] = entry(dx, dy, gain);
        end
      end
    endfunction
  endclass

  Tables tables = new;

  function automatic logic [15:0] nozzle_addr(int part, int word, int upper);
    return 16'h4000 | 16'(part << 11) | 16'(word << 3) | 16'(upper << 2);
  endfunction

  function automatic logic [15:0] profile_addr(int entry, int quarter);
    return 16'h8000 | 16'(entry << 4) | 16'(quarter << 2);
  endfunction

  // PAGES, DOTS AND EXPECTED WORDS
  logic [15:0] beat_store [$];
  int page_first [$];
  int page_lines [$];
  logic [31:0] expect_word [$];
  int expect_page [$];
  int expect_index [$];
  int pages_queued = 0;
  int starts_issued = 0;              // pages that the bench has started or is starting
  int pages_fed = 0;                  // pages whose beats have all been taken or abandoned
  int pages_streamed = 0;             // pages whose last reference word has moved
  int pages_since_reset = 0;          // pages finished since the last core reset
  int dot_cursor = 0;
  int dot_page = 0;
  int words_seen = 0;

  // Accept times for the throughput window
  int measure_page = -1;
  int measure_first_line = 0;
  int measure_last_line = 0;
  longint measure_start = 0;
  longint measure_end = 0;
  realtime measure_start_time = 0.0;
  realtime measure_end_time = 0.0;
  longint line_done_cycle [$];
  longint ref_move_cycle [$];         // reference words of the measured page, with their rows
  int ref_move_row [$];

  // A page may be fed only in part, and then only its first rows are expected
  int page_fed [$];
  int page_rows [$];

  task automatic begin_page(int lines, int fed = -1, int rows = -1);
    page_first.push_back(beat_store.size());
    page_lines.push_back(lines);
    page_fed.push_back(fed < 0 ? lines : fed);
    page_rows.push_back(rows < 0 ? (lines + 1) / 2 : rows);
  endtask

  function automatic int size_of(int page, int line, int nozzle);
    logic [15:0] beat;
    beat = beat_store[page_first[page] + line * BEATS + nozzle / 8];
    return int'((beat >> (2 * (nozzle % 8))) & 16'h3);
  endfunction

  // Reference model of one page from the contract's formulas, pushed onto the expected queue
  int model_requests = 0;
  int model_answers = 0;

  task automatic finish_page();
    model_requests++;
    wait (model_answers == model_requests);
  endtask

  initial begin
    forever begin
      wait (model_requests != model_answers);
      compute_page();
      model_answers = model_requests;
    end
  end

  task automatic compute_page();
    int saturated;
    int page;
    int lines;
    int rows;
    int image [];
    page = page_first.size() - 1;
    lines = page_fed[page];
    if (beat_store.size() != page_first[page] + lines * BEATS) fail("bench: page has the wrong beat count");
    rows = page_rows[page];
    image = new[rows * 2048];
    foreach (image[i]) image[i] = 0;

    for (int line = 0; line < lines; line++) begin
      for (int n = 0; n < NOZZLES; n++) begin
        int size;
        int dx;
        int dy;
        int gain;
        int x;
        int y;
        int entry;
        logic [15:0] e;
        size = size_of(page, line, n);
        if (size == 0) continue;
        e = tables.nozzle[n];
        gain = int'(e[15:10]);
        if (gain == 0) continue;
        dx = int'($signed(e[4:0]));
        dy = int'($signed(e[9:5]));
        x = 4 * n + dx;
        y = 4 * line + dy;
        entry = (size - 1) * 64 + (y & 7) * 8 + (x & 7);
        for (int i = 0; i < 4; i++) begin
          int row;
          row = (y >>> 3) - 1 + i;
          if (row < 0 || row >= rows) continue;
          for (int j = 0; j < 4; j++) begin
            int column;
            int weight;
            int scaled;
            column = (x >>> 3) - 1 + j;
            if (column < 0 || column > 2047) continue;
            weight = int'(tables.profile[entry][8 * (4 * i + j) +: 8]);
            scaled = (weight * gain + 16) >> 5;
            if (scaled > 255) scaled = 255;
            image[row * 2048 + column] += scaled;
          end
        end
      end
    end

    saturated = 0;
    for (int r = 0; r < rows; r++) begin
      for (int g = 0; g < 512; g++) begin
        logic [31:0] word;
        for (int p = 0; p < 4; p++) begin
          int pixel;
          pixel = image[r * 2048 + 4 * g + p];
          if (pixel > 255) saturated++;
          if (pixel > 255) pixel = 255;
          word[8 * p +: 8] = 8'(pixel);
        end
        expect_word.push_back(word);
        expect_page.push_back(page);
        expect_index.push_back(r * 512 + g);
      end
    end
    note($sformatf("page %0d: %0d lines, %0d pixels above 255 before saturation", page, lines, saturated));
    pages_queued++;
  endtask

  // ROW LATENCY
  // In the page latency_page the dot source lets every lane run empty before the beat that ends line 2r+7, or the
  // page's last line, and offers no further beat until the first word of the row that this beat makes final. For the
  // rows in latency_busy_rows it goes on at once with line 2r+8, whose requests then wait in the crossbar and the lanes
  // while the row is decided; the latency must be the same.
  localparam int ROW_LATENCY = 24;
  localparam int QUIET_CYCLES = 48;
  int latency_page = -1;
  int latency_busy_rows[$];             // rows whose final beat is followed at once by line 2r+8
  int latency_row = -1;                 // row whose first word is awaited
  int latency_quiet = 0;
  int latency_rows = 0;                 // rows measured
  longint latency_take = 0;
  int latency_loaded_row = -1;          // row whose final beat follows a loaded block: recorded, not held to the figure
  int latency_loaded = -1;              // its latency

  // Row that the beat at position index of the page makes final, else -1
  function automatic int latency_row_of(int page, int index);
    int lines;
    int line;
    lines = page_lines[page];
    line = index / BEATS;
    if (index % BEATS != BEATS - 1 || line < 7) return -1;
    if (line == lines - 1) return line >= 8 ? (lines - 9) / 2 + 1 : 0;
    if (line % 2 == 1) return (line - 7) / 2;
    return -1;
  endfunction

  // DOT SOURCE
  int dot_valid_percent = 100;
  bit dot_hold = 1'b0;
  bit ready_low_next = 1'b0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;

  always @(posedge clk) begin
    bit quiet;
    if (core_reset_seen && rst_n) begin
      if (ready_low_next && dot_ready) fail("dot_ready high in the cycle after a page's last beat");
      ready_low_next <= 1'b0;
      if (dot_ready && starts_issued <= pages_fed) fail("dot_ready high while no page is started");
    end

    if (dot_valid && dot_ready && rst_n) begin
      if (dot_cursor >= beat_store.size()) begin
        fail("beat taken that the bench did not offer");
      end else begin
        int line;
        int beat;
        if (dot_page >= starts_issued) fail($sformatf("beat of page %0d taken before its START", dot_page));
        if (dot_cursor == page_first[dot_page]) note($sformatf("page %0d: first beat taken", dot_page));
        line = (dot_cursor - page_first[dot_page]) / BEATS;
        beat = (dot_cursor - page_first[dot_page]) % BEATS;
        if (dot_page == measure_page && line == measure_first_line && beat == 0) begin
          measure_start = cycle;
          measure_start_time = $realtime;
        end
        if (dot_page == measure_page && line == measure_last_line && beat == BEATS - 1) begin
          measure_end = cycle;
          measure_end_time = $realtime;
        end
        if (dot_page == measure_page && beat == BEATS - 1) line_done_cycle.push_back(cycle);
        if (dot_page == latency_page && latency_row_of(dot_page, dot_cursor - page_first[dot_page]) >= 0) begin
          latency_row = latency_row_of(dot_page, dot_cursor - page_first[dot_page]);
          latency_take = cycle;
          latency_quiet = 0;
          if (ref_valid || expect_index.size() == 0 || expect_page[0] != dot_page || expect_index[0] != latency_row * 512)
            fail($sformatf("bench: row %0d of page %0d is measured with earlier words still queued", latency_row, dot_page));
        end
        dot_cursor++;
        last_progress = cycle;
        if (dot_cursor == page_first[dot_page] + page_lines[dot_page] * BEATS) begin
          dot_page++;
          pages_fed++;
          ready_low_next <= 1'b1;
        end
      end
    end

    quiet = latency_row >= 0 && !(latency_row inside {latency_busy_rows});
    if (dot_page == latency_page && dot_page < page_first.size() && dot_cursor < beat_store.size()
        && latency_row_of(dot_page, dot_cursor - page_first[dot_page]) >= 0 && latency_quiet < QUIET_CYCLES
        && latency_row_of(dot_page, dot_cursor - page_first[dot_page]) != latency_loaded_row) begin
      quiet = 1'b1;
      latency_quiet++;
    end
    if (!dot_hold && !quiet && dot_cursor < beat_store.size() && random.below(100) < dot_valid_percent) begin
      dot_valid <= 1'b1;
      dot_data <= beat_store[dot_cursor];
    end else begin
      dot_valid <= 1'b0;
      dot_data <= 16'(random.word());
    end
  end

  // REFERENCE SINK AND STREAM RULES
  int ref_ready_percent = 100;
  bit ref_hold = 1'b0;
  bit ref_stalled = 1'b0;
  logic [31:0] ref_held_data;

  always @(posedge clk) begin
    if (core_reset_seen && rst_n) begin
      if ($isunknown(dot_ready)) fail("dot_ready unknown after reset");
      if ($isunknown(ref_valid)) fail("ref_valid unknown after reset");
      if (ref_valid && $isunknown(ref_data)) fail("ref_data unknown while ref_valid");
      if (ref_stalled && !ref_valid) fail("ref_valid fell before the word moved");
      if (ref_stalled && ref_valid && ref_data !== ref_held_data)
        fail($sformatf("ref_data changed from %08h to %08h while stalled", ref_held_data, ref_data));
      if (ref_valid && expect_word.size() == 0) fail($sformatf("ref_valid with no word expected (data %08h)", ref_data));

      if (latency_row >= 0 && ref_valid && expect_word.size() != 0 && expect_page[0] == latency_page
          && expect_index[0] == latency_row * 512) begin
        note($sformatf("row %0d offered %0d cycles after the beat that made it final", latency_row, cycle - latency_take));
        if (latency_row == latency_loaded_row) latency_loaded = int'(cycle - latency_take);
        else if (cycle - latency_take != ROW_LATENCY)
          fail($sformatf("first word of row %0d offered %0d cycles after the beat that made it final, expected %0d",
                         latency_row, cycle - latency_take, ROW_LATENCY));
        latency_rows++;
        latency_row = -1;
      end

      if (ref_valid && ref_ready && expect_word.size() != 0) begin
        logic [31:0] expected;
        int page;
        int index;
        expected = expect_word.pop_front();
        page = expect_page.pop_front();
        index = expect_index.pop_front();
        if (page >= starts_issued) fail($sformatf("word %08h sent for page %0d before its START", ref_data, page));
        if (index == 0) note($sformatf("page %0d: first word sent", page));
        if (ref_data !== expected)
          fail($sformatf("page %0d row %0d group %0d: ref_data %08h, expected %08h",
                         page, index / 512, index % 512, ref_data, expected));
        words_seen++;
        last_progress = cycle;
        if (page == measure_page) begin
          ref_move_cycle.push_back(cycle);
          ref_move_row.push_back(index / 512);
        end
        if (index == (page_lines[page] + 1) / 2 * 512 - 1) begin
          pages_streamed++;
          pages_since_reset++;
        end
      end
      ref_stalled <= ref_valid && !ref_ready;
      ref_held_data <= ref_data;
    end else begin
      ref_stalled <= 1'b0;
    end

    ref_ready <= !ref_hold && random.below(100) < ref_ready_percent;
  end

  // RESET OBSERVERS
  always @(posedge clk) if (!rst_n) core_reset_seen <= 1'b1;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_seen <= 1'b1;
      if (apb_pready === 1'b1 && apb_reset_seen) fail("apb_pready high while presetn is low");
    end
    if (apb_reset_seen && presetn) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown after reset");
      if ($isunknown(apb_pslverr)) fail("apb_pslverr unknown after reset");
    end
  end

  // Abandon the page in flight when the core is reset
  always @(negedge rst_n) begin
    if (core_reset_seen) begin
      if (dot_page < page_first.size() && dot_cursor > page_first[dot_page]) note("core reset abandons the page in flight");
      // Every page queued so far is dropped, started or not
      dot_cursor = beat_store.size();
      dot_page = page_first.size();
      pages_fed = page_first.size();
      starts_issued = page_first.size();
      pages_streamed = page_first.size();
      expect_word.delete();
      expect_page.delete();
      expect_index.delete();
      pages_since_reset = 0;
      latency_row = -1;
    end
  end

  // WATCHDOG
  longint watchdog_cycles = 50000;
  real time_limit_ns = 4.0e6;

  always @(posedge clk) begin
    if (cycle - last_progress > watchdog_cycles) begin
      fail($sformatf("watchdog: no dot, word or APB transfer for %0d cycles (%0d beats and %0d words pending)",
                     watchdog_cycles, beat_store.size() - dot_cursor, expect_word.size()));
      finish_run();
    end
  end

  initial begin
    #(time_limit_ns);
    fail("watchdog: simulated time limit reached");
    finish_run();
  end

  // APB MASTER
  // One process drives every transfer, and the tasks below only post a request to it and wait for the answer.
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OK = 1;
  localparam int CHECK_REFUSED = 2;
  localparam int CHECK_DATA = 3;

  int presetn_pulses = 0;
  int last_transfer_cycles = 0;
  bit pready_check_early = 1'b0;     // check that pready stays low in the first two edges of the next transfer
  int requests = 0;
  int answers = 0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  bit request_enable;
  int request_check;
  logic [31:0] request_expected;
  string request_what;
  logic [31:0] answer_rdata;
  bit answer_slverr;
  bit answer_done;                   // 0 when presetn cut the transfer off
  realtime last_answer_time = -1.0;

  initial begin
    forever begin
      int pulses;
      int waited;
      bit access;
      bit early_check;
      wait (requests != answers);
      pulses = presetn_pulses;
      answer_rdata = '0;
      answer_slverr = 1'b0;
      answer_done = 1'b0;
      early_check = pready_check_early;
      pready_check_early = 1'b0;

      // A request posted at the edge that ended the previous transfer goes straight into its setup phase
      if ($realtime != last_answer_time) @(posedge pclk);
      if (presetn_pulses == pulses && presetn) begin
        apb_psel <= 1'b1;
        apb_pwrite <= request_write;
        apb_paddr <= request_address;
        apb_pwdata <= request_write ? request_wdata : random.word();
        apb_penable <= request_enable;
        access = request_enable;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (presetn_pulses != pulses || !presetn) break;
          waited++;
          if (early_check && waited <= 2 && apb_pready) fail("apb_pready high in the first cycles after presetn rose");
          if (access && apb_pready) begin
            answer_done = 1'b1;
            break;
          end
          if (!access) begin
            apb_penable <= 1'b1;
            access = 1'b1;
          end
          if (waited > 2000) begin
            fail($sformatf("APB transfer to %04h never ended", request_address));
            finish_run();
          end
        end
      end

      if (answer_done) begin
        answer_rdata = apb_prdata;
        answer_slverr = apb_pslverr;
        last_transfer_cycles = waited;
        last_progress = cycle;
        if ($isunknown(apb_pslverr)) fail($sformatf("apb_pslverr unknown at %04h", request_address));
        if ((answer_slverr || request_write) && answer_rdata !== 32'h0)
          fail($sformatf("apb_prdata %08h, expected 0 on a write or an error at %04h", answer_rdata, request_address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'(random.word());
        apb_paddr <= 16'(random.word());
        apb_pwdata <= random.word();
        last_answer_time = $realtime;
      end

      if (request_check != CHECK_NONE) begin
        string kind;
        kind = request_write ? "write" : "read";
        if (!answer_done)
          fail($sformatf("%s %s %04h cut off", request_what, kind, request_address));
        else if (request_check == CHECK_REFUSED && !answer_slverr)
          fail($sformatf("%s: %s %04h ended without pslverr", request_what, kind, request_address));
        else if (request_check != CHECK_REFUSED && answer_slverr)
          fail($sformatf("%s: %s %04h refused", request_what, kind, request_address));
        else if (request_check == CHECK_DATA && answer_rdata !== request_expected)
          fail($sformatf("%s (%04h) reads %08h, expected %08h", request_what, request_address, answer_rdata, request_expected));
      end
      answers = requests;
    end
  end

  task automatic apb_post(bit write, logic [15:0] address, logic [31:0] wdata, bit enable, int check,
                          logic [31:0] expected, string what);
    if (requests != answers) fail("bench: two APB requests at once");
    wait (requests == answers);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_enable = enable;
    request_check = check;
    request_expected = expected;
    request_what = what;
    requests++;
    wait (requests == answers);
  endtask

  // One transfer; done is 0 when presetn cut it off
  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output bit done,
                              input bit enable_with_select = 1'b0);
    apb_post(write, address, wdata, enable_with_select, CHECK_NONE, 32'h0, "");
    rdata = answer_rdata;
    slverr = answer_slverr;
    done = answer_done;
  endtask

  task automatic apb_write(logic [15:0] address, logic [31:0] data, bit expect_error = 1'b0);
    apb_post(1'b1, address, data, 1'b0, expect_error ? CHECK_REFUSED : CHECK_OK, 32'h0, "");
  endtask

  task automatic apb_read(logic [15:0] address, output logic [31:0] data);
    apb_post(1'b0, address, 32'h0, 1'b0, CHECK_OK, 32'h0, "");
    data = answer_rdata;
  endtask

  task automatic apb_check(logic [15:0] address, logic [31:0] expected, string what);
    apb_post(1'b0, address, 32'h0, 1'b0, CHECK_DATA, expected, what);
  endtask

  task automatic apb_read_refused(logic [15:0] address, string what);
    apb_post(1'b0, address, 32'h0, 1'b0, CHECK_REFUSED, 32'h0, what);
  endtask

  task automatic wait_ready(int limit_cycles = 4000);
    logic [31:0] data;
    bit slverr;
    bit done;
    longint start;
    start = pcycle;
    forever begin
      apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, slverr, done);
      if (done && !slverr && data[0]) break;
      if (done && !slverr && !data[0]) fail("STATUS read without error while READY is 0");
      if (pcycle - start > limit_cycles) begin
        fail("READY never rose");
        finish_run();
      end
    end
  endtask

  // TABLE LOADS AND READBACK
  task automatic load_nozzles(int first_word, int last_word, int lane_mask = 15);
    for (int w = first_word; w <= last_word; w++)
      for (int p = 0; p < 4; p++)
        for (int u = 0; u < 2; u++)
          if (lane_mask[p]) apb_write(nozzle_addr(p, w, u), tables.word(p, w, u));
  endtask

  task automatic load_profile(int first_entry, int last_entry);
    for (int e = first_entry; e <= last_entry; e++)
      for (int q = 0; q < 4; q++)
        apb_write(profile_addr(e, q), tables.profile[e][32 * q +: 32]);
  endtask

  task automatic check_nozzles(int first_word, int last_word);
    for (int w = first_word; w <= last_word; w++)
      for (int p = 0; p < 4; p++)
        for (int u = 0; u < 2; u++)
          apb_check(nozzle_addr(p, w, u), tables.word(p, w, u), $sformatf("nozzle word %0d.%0d.%0d", p, w, u));
  endtask

  task automatic check_profile(int first_entry, int last_entry);
    for (int e = first_entry; e <= last_entry; e++)
      for (int q = 0; q < 4; q++)
        apb_check(profile_addr(e, q), tables.profile[e][32 * q +: 32], $sformatf("profile entry %0d.%0d", e, q));
  endtask

  // Nozzle words 0 and 2^k below word_limit in every partition and half, and profile entries 0 and 2^k below
  // entry_limit in every quarter. Two addresses that differ in one bit must hold different data, or a stuck bit there
  // would read back as good.
  task automatic check_address_bits(int word_limit, int entry_limit);
    logic [15:0] address [$];
    logic [31:0] value [$];
    for (int w = 0; w < word_limit; w = w == 0 ? 1 : 2 * w)
      for (int p = 0; p < 4; p++)
        for (int u = 0; u < 2; u++) begin
          address.push_back(nozzle_addr(p, w, u));
          value.push_back(tables.word(p, w, u));
        end
    for (int e = 0; e < entry_limit; e = e == 0 ? 1 : 2 * e)
      for (int q = 0; q < 4; q++) begin
        address.push_back(profile_addr(e, q));
        value.push_back(tables.profile[e][32 * q +: 32]);
      end
    foreach (address[i])
      for (int j = i + 1; j < address.size(); j++)
        if ($countones(address[i] ^ address[j]) == 1 && value[i] === value[j])
          fail($sformatf("bench: %04h and %04h hold the same data %08h", address[i], address[j], value[i]));
    foreach (address[i]) apb_check(address[i], value[i], $sformatf("table word at %04h", address[i]));
  endtask

  // DOT PATTERNS
  task automatic add_random_page(int lines, int percent, int lane_mask = 15, int nozzle_low = 0, int nozzle_high = 4095,
                                 int largest = 3);
    begin_page(lines);
    for (int line = 0; line < lines; line++)
      for (int b = 0; b < BEATS; b++)
        beat_store.push_back(random.beat(percent, lane_mask, nozzle_low, nozzle_high, b, largest));
    finish_page();
  endtask

  // PAGE CONTROL
  task automatic start_page();
    starts_issued++;
    note($sformatf("page %0d: START", starts_issued - 1));
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_streamed(int pages, int limit_cycles = 2000000);
    longint start;
    start = cycle;
    while (pages_streamed < pages) begin
      @(posedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("pages streamed %0d, expected %0d", pages_streamed, pages));
        finish_run();
      end
    end
  endtask

  task automatic wait_fed(int pages);
    while (pages_fed < pages) @(posedge clk);
  endtask

  task automatic wait_line(int page, int line);
    while (dot_page < page || (dot_page == page && dot_cursor < page_first[page] + line * BEATS)) @(posedge clk);
  endtask

  // One page from LINES to the PAGES count
  task automatic run_page(int lines);
    apb_write(ADDR_LINES, 32'(lines));
    start_page();
    wait_streamed(pages_queued);
    apb_check(ADDR_PAGES, 32'(pages_since_reset), "PAGES after a page");
    apb_check(ADDR_STATUS, STATUS_READY, "STATUS after a page");
  endtask

  task automatic check_idle_registers(int lines, string when);
    apb_check(ADDR_ID, ID_VALUE, {"ID ", when});
    apb_check(ADDR_CTRL, 32'h0, {"CTRL ", when});
    apb_check(ADDR_STATUS, STATUS_READY, {"STATUS ", when});
    apb_check(ADDR_LINES, 32'(lines), {"LINES ", when});
    apb_check(ADDR_PAGES, 32'(pages_since_reset), {"PAGES ", when});
  endtask

  task automatic reset_both_at_start();
    rst_n = 1'b0;
    presetn = 1'b0;
    #(2.0 * RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_ready();
  endtask

  task automatic pulse_presetn(real length);
    presetn = 1'b0;
    presetn_pulses++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #(length);
    presetn = 1'b1;
  endtask

  task automatic finish_checks();
    repeat (200) @(posedge clk);
    if (dot_cursor != beat_store.size()) fail($sformatf("%0d beats never taken", beat_store.size() - dot_cursor));
    if (expect_word.size() != 0) fail($sformatf("%0d reference words never sent", expect_word.size()));
  endtask

  // THROUGHPUT
  // Dots are the nozzles of the window's lines with a drop, counted from the edge that takes the first beat of
  // measure_first_line to the edge that takes the last beat of measure_last_line, both edges included.
  function automatic int window_figure(int page);
    longint dots;
    longint cycles;
    dots = 0;
    for (int line = measure_first_line; line <= measure_last_line; line++)
      for (int n = 0; n < NOZZLES; n++)
        if (size_of(page, line, n) != 0) dots++;
    cycles = measure_end - measure_start + 1;
    return int'((dots * 1000) / cycles);
  endfunction

  task automatic measure_window(int page, int first_line, int last_line);
    measure_page = page;
    measure_first_line = first_line;
    measure_last_line = last_line;
    line_done_cycle.delete();
    ref_move_cycle.delete();
    ref_move_row.delete();
  endtask

  task automatic throughput_checks(string name, int model_figure);
    int figure;
    figure = window_figure(measure_page);
    note($sformatf("%s: lines %0d..%0d taken in %0d cycles", name, measure_first_line, measure_last_line,
                   measure_end - measure_start + 1));
    for (int i = 1; i < line_done_cycle.size(); i++)
      note($sformatf("line %0d: %0d cycles", i, line_done_cycle[i] - line_done_cycle[i - 1]));
    $display("FIGURE %s %0d", name, figure);
    if (figure < 1250) fail($sformatf("%0d dots per 1000 cycles, below 1250", figure));

    // The block must keep the register model's time on the same page
    if (figure < model_figure * 99 / 100 || figure > model_figure * 101 / 100)
      fail($sformatf("%0d dots per 1000 cycles, more than 1%% from the register model's %0d", figure, model_figure));
  endtask

  // The page as the register model takes it: its lines, window and nozzle table. With +tables_only the run ends here.
  task automatic print_model_page(string name, int lines, int first_line, int last_line, int model_figure);
    string line_text;
    if (!$test$plusargs("print_nozzles") && !$test$plusargs("tables_only")) return;
    $display("MODEL PAGE %s %0d %0d %0d %0d", name, lines, first_line, last_line, model_figure);
    // Loops of up to 64 passes are unrolled in Verilator, and two nested ones gave it 4,096 copies of the body
    for (int n = 0; n < NOZZLES; n++) begin
      if (n % 64 == 0) line_text = $sformatf("NOZZLES %0d", n);
      line_text = {line_text, $sformatf(" %04h", tables.nozzle[n])};
      if (n % 64 == 63) $display("%s", line_text);
    end
    if ($test$plusargs("tables_only")) begin
      $display("run %s seed %0d ended after its tables", test_name, seed);
      $finish;
    end
  endtask

  // MODEL VECTORS
  localparam int MODEL_MAX_BEATS = 64 * BEATS;
  logic [63:0] model_nozzle [1024];
  logic [127:0] model_profile [256];
  logic [15:0] model_lines [1];
  logic [15:0] model_dots [MODEL_MAX_BEATS];
  logic [31:0] model_expected [32 * BEATS];

  function automatic int count_lines(string path);
    int file;
    int count;
    string text;
    file = $fopen(path, "r");
    if (file == 0) return -1;
    count = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      if (text.len() > 1 && text.substr(0, 1) != "//") count++;
    end
    $fclose(file);
    return count;
  endfunction

  int model_entries;
  int model_page_lines;

  // The vectors' profile goes into the bench's copy of the tables at once
  task automatic read_model_vectors();
    string folder;
    int counts [5];
    string names [5];
    int rows;
    folder = "tests/cases/model";
    names[0] = "nozzle";
    names[1] = "profile";
    names[2] = "lines";
    names[3] = "dots";
    names[4] = "expected";
    foreach (names[i]) begin
      counts[i] = count_lines({folder, "/", names[i], ".hex"});
      if (counts[i] < 0) begin
        fail({"model vectors missing: ", folder, "/", names[i], ".hex"});
        finish_run();
      end
    end
    $readmemh({folder, "/nozzle.hex"}, model_nozzle);
    $readmemh({folder, "/profile.hex"}, model_profile);
    $readmemh({folder, "/lines.hex"}, model_lines);
    model_page_lines = int'(model_lines[0]);
    model_entries = counts[1];
    rows = (model_page_lines + 1) / 2;
    if (counts[0] != 1024 || counts[1] < 192 || counts[1] > 256 || model_page_lines < 1 || model_page_lines > 64
        || counts[3] != model_page_lines * BEATS || counts[4] != rows * 512) begin
      fail($sformatf("model vectors have %0d nozzle words, %0d profile entries, %0d lines, %0d beats, %0d words",
                     counts[0], counts[1], model_page_lines, counts[3], counts[4]));
      finish_run();
    end
    $readmemh({folder, "/dots.hex"}, model_dots, 0, model_page_lines * BEATS - 1);
    $readmemh({folder, "/expected.hex"}, model_expected, 0, rows * 512 - 1);
    for (int e = 0; e < 256; e++) tables.profile[e] = e < model_entries ? model_profile[e] : '0;
  endtask

  // The vectors' page, with the nozzle words up to its last firing nozzle taken from the vectors. The bench's own
  // model must agree with the vectors before the stream is compared with both.
  task automatic model_page();
    int lines;
    int rows;
    int last_word;
    int first;
    int page;
    int pages_before;
    lines = model_page_lines;
    rows = (lines + 1) / 2;
    pages_before = pages_since_reset;
    last_word = 0;
    for (int i = 0; i < lines * BEATS; i++)
      for (int j = 0; j < 8; j++) begin
        int word;
        word = (8 * (i % BEATS) + j) / 16;
        if (model_dots[i][2 * j +: 2] != 2'd0 && word > last_word) last_word = word;
      end
    for (int p = 0; p < 4; p++)
      for (int w = 0; w <= last_word; w++)
        for (int u = 0; u < 2; u++)
          tables.set_word(p, w, u, model_nozzle[256 * p + w][32 * u +: 32]);
    load_nozzles(0, last_word);
    apb_write(ADDR_LINES, 32'(lines));

    first = expect_word.size();
    begin_page(lines);
    page = page_first.size() - 1;
    for (int i = 0; i < lines * BEATS; i++) beat_store.push_back(model_dots[i]);
    finish_page();
    for (int i = 0; i < rows * 512; i++) begin
      if (expect_word[first + i] !== model_expected[i]) begin
        fail($sformatf("bench model and model vectors differ at row %0d group %0d: %08h against %08h",
                       i / 512, i % 512, expect_word[first + i], model_expected[i]));
        break;
      end
    end
    ref_ready_percent = 90;
    start_page();
    wait_streamed(page + 1);
    ref_ready_percent = 100;
    apb_check(ADDR_PAGES, 32'(pages_before + 1), "PAGES after the model's page");
  endtask

  // TESTS
  // The window's rate depends on the nozzle table, by up to 8% between the draws tried, because the crossbar settles
  // in one of two line times that the table selects. The register model gives it for each table, and +model_figure
  // gives it for a seed other than 1. The page keeps the typical profile, because its activity gives the power figure.
  // presetn falls in the page's last lines, after the window. The run goes on with the model's page and the parts that
  // need no tables of their own.
  task automatic test_workload();
    int lines;
    int page;
    int model_figure;
    Random table_random;
    // The register model's figure on this page at seed 1
    model_figure = 1740;
    // Nine rows, so row 8 reuses the words of row 0
    lines = 18;

    // The tables take a generator of their own, seeded by the run's seed alone. The shared one also draws in every
    // cycle, so its state here depends on how the simulator timed the resets, and with it the line time of the page.
    table_random = new(32'h6A09_E667 ^ seed);
    tables.make_profile(table_random, "typical");
    tables.make_nozzles(table_random, "typical", 0, NOZZLES - 1);
    void'($value$plusargs("model_figure=%d", model_figure));
    print_model_page("dots_per_kcycle", lines, 8, lines - 4, model_figure);
    load_profile(0, 191);
    load_nozzles(0, 255);
    apb_write(ADDR_LINES, 32'(lines));

    // Every nozzle fires, sizes 1 to 3
    begin_page(lines);
    page = page_first.size() - 1;
    for (int i = 0; i < lines * BEATS; i++) begin
      logic [15:0] beat;
      for (int j = 0; j < 8; j++) beat[2 * j +: 2] = 2'(random.range(1, 3));
      beat_store.push_back(beat);
    end
    finish_page();

    // Window from the first beat of line 8 (row 0 retires during line 8) to the last beat of line P-4
    measure_window(page, 8, lines - 4);
    start_page();
    presetn_mid_page(page, lines - 3, lines);
    wait_streamed(page + 1);
    apb_check(ADDR_PAGES, 32'h1, "PAGES after the page with presetn");

    throughput_checks("dots_per_kcycle", model_figure);

    // The window's times let the power analysis take the steady state alone
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE window_start_ns %0d", longint'(measure_start_time));
    $display("FIGURE window_end_ns %0d", longint'(measure_end_time));

    // One lane alone on the typical tables. Its rate over the page falls below the bound when a line tag bit is
    // lost in the weight stage, which the profile of the model vectors, with many zero weights, does not show.
    one_lane_page();

    // Both tables at every address bit, the profile table once it holds the model vectors' entries, whose weights
    // differ from entry to entry more than the typical ones do
    read_model_vectors();
    load_profile(0, model_entries - 1);
    check_address_bits(256, model_entries);
    model_page();
    backpressure_pages();
    presetn_offsets();
    core_reset_part();
  endtask

  // Without misdirection every line runs alike, so a window of lines 8 and 9, one with a row retired and one
  // without, gives the steady mean
  task automatic test_zero_misdirection();
    int lines;
    int model_figure;
    // The register model's figure on this page, which every seed gives
    model_figure = 1569;
    lines = 13;
    tables.make_profile(random, "typical");
    tables.make_nozzles(random, "zero", 0, NOZZLES - 1);
    print_model_page("dots_per_kcycle_zero", lines, 8, lines - 4, model_figure);

    // Without misdirection the phases are 0 and 4 only, so twelve entries are used
    for (int e = 0; e < 192; e++) if ((e & 8'h1B) == 0) load_profile(e, e);
    load_nozzles(0, 255);
    apb_write(ADDR_LINES, 32'(lines));

    // Every nozzle fires, sizes 1 to 3
    begin_page(lines);
    for (int i = 0; i < lines * BEATS; i++) begin
      logic [15:0] beat;
      for (int j = 0; j < 8; j++) beat[2 * j +: 2] = 2'(random.range(1, 3));
      beat_store.push_back(beat);
    end
    finish_page();

    measure_window(0, 8, lines - 4);
    start_page();
    wait_streamed(1);
    apb_check(ADDR_PAGES, 32'h1, "PAGES after the page");
    throughput_checks("dots_per_kcycle_zero", model_figure);
  endtask

  // Lane N alone takes two dots a beat, so the port takes a beat every two cycles in every line in which no row is
  // cleared. A line is counted from the edge after its previous line's last beat to the edge of its own last beat.
  // It retires a row when a reference word of the page moves within it or within RETIRE_MARGIN cycles of either end.
  // The margin covers the path from a clear to the reference port, about ten cycles, several times over.
  localparam int RETIRE_MARGIN = 32;

  function automatic int lane_alone();
    int lane;
    lane = 2;
    void'($value$plusargs("lane=%d", lane));
    return lane;
  endfunction

  task automatic one_lane_page();
    int lines;
    int lane;
    int page;
    int pages_before;
    int peak_lines;
    longint peak_cycles;
    int peak;
    int rate;
    longint page_cycles;
    lines = 16;
    lane = lane_alone();
    pages_before = pages_since_reset;
    apb_write(ADDR_LINES, 32'(lines));
    add_random_page(lines, 100, 1 << lane, 0, NOZZLES - 1, 1);

    page = page_first.size() - 1;
    measure_window(page, 0, lines - 1);
    start_page();
    wait_streamed(page + 1);
    if (line_done_cycle.size() != lines) fail($sformatf("bench: %0d line ends seen, expected %0d", line_done_cycle.size(), lines));

    // Peak over whole lines without a clear
    peak_lines = 0;
    peak_cycles = 0;
    for (int line = 1; line < line_done_cycle.size(); line++) begin
      longint first;
      longint last;
      int row;
      first = line_done_cycle[line - 1] + 1;
      last = line_done_cycle[line];
      row = -1;
      foreach (ref_move_cycle[i])
        if (ref_move_cycle[i] + RETIRE_MARGIN >= first && ref_move_cycle[i] <= last + RETIRE_MARGIN) row = ref_move_row[i];
      note($sformatf("line %0d: %0d cycles%s", line, last - first + 1, row < 0 ? "" : $sformatf(", row %0d retires", row)));
      if (row < 0) begin
        peak_lines++;
        peak_cycles += last - first + 1;
      end
    end
    if (peak_lines < 4) fail($sformatf("bench: only %0d lines without a clear", peak_lines));
    peak = peak_cycles == 0 ? 0 : int'((longint'(peak_lines) * BEATS * 1000) / peak_cycles);

    // Whole page, from the edge of its first beat to the edge of its last
    page_cycles = measure_end - measure_start + 1;
    rate = int'((longint'(lines) * BEATS * 1000) / page_cycles);
    note($sformatf("lane %0d: %0d clear-free lines in %0d cycles, %0d lines in %0d cycles", lane, peak_lines, peak_cycles,
                   lines, page_cycles));
    $display("FIGURE one_lane_peak_beats_per_kcycle %0d", peak);
    $display("FIGURE one_lane_beats_per_kcycle %0d", rate);
    if (peak != 500) fail($sformatf("lane %0d alone: %0d beats per 1000 cycles in lines without a clear, expected 500", lane, peak));
    if (rate < 480) fail($sformatf("lane %0d alone: %0d beats per 1000 cycles over the page, expected at least 480", lane, rate));
    apb_check(ADDR_PAGES, 32'(pages_before + 1), "PAGES after the lane's page");
  endtask

  // One profile serves both parts. Its weights keep the same-word sums mostly below 255, and the sparse page still
  // saturates where large drops of gain 63 meet.
  task automatic test_sparse_extreme();
    tables.make_profile(random, "moderate");
    load_profile(0, 191);
    sparse_page();
    same_word_pages();
    loaded_row_pages();
    lane_tail_pages();
  endtask

  // A twin page is compared on one row. Once that row's words have moved, a core reset ends the page, which saves
  // streaming the rest of it; the next page starts from a reset in any case.
  task automatic end_page_after_row(int page, int row);
    longint start;
    start = cycle;
    while (expect_page.size() != 0 && expect_page[0] == page && expect_index[0] < (row + 1) * 512) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        fail($sformatf("row %0d of page %0d never moved", row, page));
        finish_run();
      end
    end
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait_ready();
  endtask

  // Row 1 of two 11-line pages that differ only in line 10, each after a core reset, so that both pages start from
  // one state. Line 9 ends with 16 beats whose drops all fall in banks 0 and 1, and the page goes on at once with line
  // 10, whose first 64 beats carry drops in banks 2 and 3 in one page and none in the other. The requests of line 9
  // still wait in the crossbar and the lanes when line 10's arrive, and the two lines meet on no bank port, so the
  // interface's rule that line 2r+8 never delays row r fixes one time for both pages. Every nozzle has dy = -16, four
  // lines up, so that line 10's footprints reach camera rows 2 to 5.
  int bank_class [4096];                // 1: banks 0 and 1, 2: banks 2 and 3, 0: neither

  task automatic loaded_row_pages();
    int lines;
    int latency [2];
    lines = 11;
    for (int n = 0; n < NOZZLES; n++) begin
      bank_class[n] = 0;
      if (n >= 512 && n < 3584) continue;
      tables.nozzle[n] = tables.entry(0, -16, 40);
      // The word group is g = floor(c0/4) with c0 = floor((4n+dx)/8) - 1; class 1 takes c0 mod 16 in 1 to 3 (g mod
      // 4 = 0, and two words), class 2 takes 9 to 11 (g mod 4 = 2)
      for (int want = 1; want <= 2; want++) begin
        for (int dx = -16; dx < 16; dx++) begin
          int c0;
          c0 = ((4 * n + dx) >>> 3) - 1;
          if (bank_class[n] == 0 && c0 >= 0 && (c0 % 16) inside {[8 * want - 7 : 8 * want - 5]}) begin
            bank_class[n] = want;
            tables.nozzle[n] = tables.entry(dx, -16, 40);
          end
        end
      end
    end
    load_nozzles(0, 31);
    load_nozzles(224, 255);
    apb_write(ADDR_LINES, 32'(lines));
    latency_busy_rows.delete();
    latency_busy_rows.push_back(1);
    latency_loaded_row = 1;
    dot_valid_percent = 100;
    ref_ready_percent = 100;

    for (int busy = 0; busy < 2; busy++) begin
      int page;
      Random pick;
      repeat (20) @(posedge clk);
      rst_n = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      wait_ready();
      apb_write(ADDR_LINES, 32'(lines));
      pick = new(77);
      begin_page(lines);
      page = page_first.size() - 1;
      for (int line = 0; line < lines; line++) begin
        for (int b = 0; b < BEATS; b++) begin
          logic [15:0] beat;
          beat = (b < 64 || b >= 448) ? pick.beat(8, 15, 0, 4095, b, 3) : 16'h0;
          if (line == 9 && b >= BEATS - 16) begin
            beat = 16'h0;
            for (int j = 0; j < 8; j++) if (bank_class[8 * b + j] == 1) beat[2 * j +: 2] = 2'd3;
          end
          if (line == 10 && b < 64) begin
            beat = 16'h0;
            if (busy) for (int j = 0; j < 8; j++) if (bank_class[8 * b + j] == 2) beat[2 * j +: 2] = 2'd3;
          end
          if (b == BEATS - 1 && line != 9 && latency_row_of(page, line * BEATS + b) >= 0) beat = 16'h0;
          beat_store.push_back(beat);
        end
      end
      finish_page();
      latency_page = page;
      latency_loaded = -1;
      start_page();
      end_page_after_row(page, 1);
      latency_page = -1;
      latency[busy] = latency_loaded;
      if (busy) note($sformatf("row 1 offered %0d cycles after line 9 ended, line 10 firing", latency_loaded));
      else note($sformatf("row 1 offered %0d cycles after line 9 ended, line 10 empty", latency_loaded));
    end
    latency_loaded_row = -1;
    latency_busy_rows.delete();
    if (latency[0] < 0 || latency[1] < 0) fail("bench: row 1 of the loaded pages was not measured");
    else if (latency[0] != latency[1])
      fail($sformatf("row 1 offered %0d cycles after line 9 with line 10 empty and %0d with it firing", latency[0], latency[1]));
  endtask

  // Row 1 of two more 11-line pages that differ only in line 10, each after a core reset, so that both pages start
  // from one state. Line 9 ends with 32 beats whose drops all fall in banks 2 and 3 on camera row 5: lane 1 fires every
  // such nozzle with footprints four rows deep (rows 2 to 5), the other lanes fire 30% of theirs with footprints on row
  // 5 alone. So lane 1 carries the most of row 5's load in banks 2 and 3 and its requests of line 9 are the last to
  // leave. Line 10 follows at once in banks 0 and 1, lane 1 with footprints on rows 4 and 5, the other lanes on row 5
  // alone, and so lane 1's requests of line 10 queue on row 5 while those of line 9 still wait. The two lines meet on
  // no bank port, so the interface's rule gives both pages one time for row 1. The nozzle table and the drops are drawn
  // with fixed seeds.
  task automatic lane_tail_pages();
    int lines;
    int latency [2];
    int dy9 [4];
    int dy10 [4];
    int fire9 [4];
    int start10 [4];
    int kind [4096];                    // 1: line 9's drops, 2: line 10's drops, 0: neither
    Random draw;
    lines = 11;
    // Line 9 (camera row of footprint row 0 is floor((36 + dy) / 8) - 1): dy 12 gives row 5, -8 rows 2 to 5. Line
    // 10 (floor((40 + dy) / 8) - 1): dy 8 gives row 5, 0 rows 4 and 5. Pages have ceil(11/2) = 6 rows.
    dy9 = '{12, -8, 12, 12};
    dy10 = '{8, 0, 8, 8};
    fire9 = '{30, 100, 30, 30};
    start10 = '{3, 0, 0, 0};
    draw = new(821531958);
    for (int n = 0; n < NOZZLES; n++) begin
      int lane;
      kind[n] = 0;
      if (n >= 512 && n < 3584) continue;
      lane = n % 4;
      tables.nozzle[n] = tables.entry(0, n < 512 ? dy10[lane] : dy9[lane], 40);
      // c0 = floor((4n+dx)/8) - 1 is the footprint's first column, g = floor(c0/4) its word group and o = c0 mod 4 its
      // offset, so the drop writes word g and, with o above 0, word g+1. Line 9's nozzles take g mod 4 = 2 with o above
      // 0 (banks 2 and 3). Line 10's take g mod 4 = 0 with o above 0 (banks 0 and 1) in lanes 1 and 2, o = 0 with g
      // mod 4 in 0 to 1 in lane 0, and o = 0 with g mod 4 = 0 in lane 3.
      for (int t = 0; t < 256 && kind[n] == 0; t++) begin
        int dx;
        int c0;
        int g;
        int o;
        bit fits;
        dx = draw.range(-16, 15);
        c0 = ((4 * n + dx) >>> 3) - 1;
        if (c0 < 0) continue;
        g = c0 / 4;
        o = c0 % 4;
        if (n >= 512) fits = o != 0 && g % 4 == 2;
        else if (lane == 0) fits = o == 0 && g % 4 inside {0, 1};
        else if (lane == 3) fits = o == 0 && g % 4 == 0;
        else fits = o != 0 && g % 4 == 0;
        if (fits) begin
          kind[n] = n < 512 ? 2 : 1;
          tables.nozzle[n] = tables.entry(dx, n < 512 ? dy10[lane] : dy9[lane], 40);
        end
      end
    end
    load_nozzles(0, 31);
    load_nozzles(224, 255);
    dot_valid_percent = 100;
    ref_ready_percent = 100;

    for (int busy = 0; busy < 2; busy++) begin
      int page;
      Random pick;
      Random fire;
      repeat (20) @(posedge clk);
      rst_n = 1'b0;
      #(RESET_LENGTH);
      rst_n = 1'b1;
      wait_ready();
      apb_write(ADDR_LINES, 32'(lines));
      latency_busy_rows.delete();
      latency_busy_rows.push_back(1);
      latency_loaded_row = 1;
      pick = new(77);
      fire = new(437164817);
      begin_page(lines);
      page = page_first.size() - 1;
      for (int line = 0; line < lines; line++) begin
        for (int b = 0; b < BEATS; b++) begin
          logic [15:0] beat;
          beat = (b < 64 || b >= 448) ? pick.beat(8, 15, 0, 4095, b, 3) : 16'h0;
          if (line == 9 && b >= BEATS - 32) begin
            beat = 16'h0;
            for (int j = 0; j < 8; j++)
              if (kind[8 * b + j] == 1 && fire.below(100) < fire9[j % 4]) beat[2 * j +: 2] = 2'd1;
          end
          if (line == 10 && b < 61) begin
            beat = 16'h0;
            for (int j = 0; j < 8; j++)
              if (kind[8 * b + j] == 2 && busy && b >= start10[j % 4]) beat[2 * j +: 2] = 2'd3;
          end
          if (b == BEATS - 1 && line != 9 && latency_row_of(page, line * BEATS + b) >= 0) beat = 16'h0;
          beat_store.push_back(beat);
        end
      end
      finish_page();
      latency_page = page;
      latency_loaded = -1;
      start_page();
      end_page_after_row(page, 1);
      latency_page = -1;
      latency[busy] = latency_loaded;
      if (busy) note($sformatf("lane tail: row 1 offered %0d cycles after line 9 ended, line 10 firing", latency_loaded));
      else note($sformatf("lane tail: row 1 offered %0d cycles after line 9 ended, line 10 empty", latency_loaded));
    end
    latency_loaded_row = -1;
    latency_busy_rows.delete();
    if (latency[0] < 0 || latency[1] < 0) fail("bench: row 1 of the lane tail pages was not measured");
    else if (latency[0] != latency[1])
      fail($sformatf("lane tail: row 1 offered %0d cycles after line 9 with line 10 empty and %0d with it firing",
                     latency[0], latency[1]));
  endtask

  task automatic sparse_page();
    int lines;
    int page;
    lines = 11;
    tables.make_nozzles(random, "extreme", 0, NOZZLES - 1);

    // Edge nozzles point off the page
    for (int n = 0; n < 4; n++) tables.nozzle[n] = tables.draw(random, -16, -1, -16, 15, 1, 63);
    for (int n = 4092; n < 4096; n++) tables.nozzle[n] = tables.draw(random, 1, 15, -16, 15, 1, 63);
    tables.nozzle[1] = tables.entry(-16, -16, 63);
    tables.nozzle[4094] = tables.entry(15, 15, 63);
    load_nozzles(0, 31);
    load_nozzles(224, 255);
    apb_write(ADDR_LINES, 32'(lines));

    // Nozzles 0 to 511 and 3584 to 4095 only, every edge nozzle firing, dense blocks in lines 6, 7 and the last line
    // The beats that end lines 7 and 9 and the page carry no drop, for the row latency. Row 1's final beat is followed
    // at once by line 10, whose first 32 beats fire every nozzle.
    latency_busy_rows.push_back(1);
    begin_page(lines);
    page = page_first.size() - 1;
    for (int line = 0; line < lines; line++) begin
      for (int b = 0; b < BEATS; b++) begin
        logic [15:0] beat;
        beat = (b < 64 || b >= 448) ? random.beat(8, 15, 0, 4095, b, 3) : 16'h0;
        if (b == 0) beat[7:0] = 8'(random.word() | 8'h55);
        if (b == BEATS - 1) beat[15:8] = 8'(random.word() | 8'h55);
        if ((line == 6 || line == 7) && b >= 16 && b < 32) beat = 16'hFFFF;
        if (line == lines - 1 && b >= 460 && b < 470) beat = 16'hFFFF;
        if (line >= 8 && (line - 8) % 2 == 0 && ((line - 8) / 2) inside {latency_busy_rows} && b < 32) beat = 16'hFFFF;
        if (b == BEATS - 1 && latency_row_of(page, line * BEATS + b) >= 0) beat = 16'h0;
        beat_store.push_back(beat);
      end
    end
    finish_page();

    dot_valid_percent = 70;
    ref_ready_percent = 80;
    latency_page = page;
    start_page();
    wait_streamed(page + 1);
    apb_check(ADDR_PAGES, 32'(pages_since_reset), "PAGES after the page");
    if (latency_rows != 3) fail($sformatf("bench: %0d row latencies measured, expected 3", latency_rows));
    latency_page = -1;
    dot_valid_percent = 100;
    ref_ready_percent = 100;
  endtask

  // One bank word updated by dots one, two and three cycles apart
  int pattern_distance [4];

  // Row 0 of a page of 7 lines, reached only from line 6 with dy of -9 or less
  function automatic bit reaches(int n, int dx, int dy, int group);
    int x;
    int y;
    int column;
    x = 4 * n + dx;
    y = 24 + dy;
    if ((y >>> 3) - 1 > 0) return 1'b0;
    column = (x >>> 3) - 1;
    return column <= 4 * group + 3 && column + 3 >= 4 * group;
  endfunction

  // Nozzles 0 to 1,039, which words 0 to 64 hold
  task automatic make_same_word_nozzles();
    string patterns [6];
    patterns[0] = "HHHHH";
    patterns[1] = "HMHMM";
    patterns[2] = "HMMHM";
    patterns[3] = "HHMHM";
    patterns[4] = "MHMMH";
    patterns[5] = "HMHHM";
    for (int n = 0; n < 1040; n++) tables.nozzle[n] = tables.draw(random, -16, 15, -16, 15, 1, 63);
    for (int lane = 0; lane < 4; lane++) begin
      // Lane dot k is nozzle 4k+lane and follows dot k-1 by one cycle; block m targets group 4m+1 with dots 8m+1 .. 8m+5
      for (int m = 0; m < 32; m++) begin
        int group;
        string pattern;
        int hits [$];
        group = 4 * m + 1;
        pattern = patterns[(m + lane) % 6];
        for (int d = 0; d < 5; d++) begin
          int n;
          bit hit;
          hit = 1'b0;
          n = 4 * (2 * group - 1 + d) + lane;
          for (int attempt = 0; attempt < 200; attempt++) begin
            int dx;
            int dy;
            int gain;
            dx = random.range(-16, 15);
            dy = pattern[d] == "H" ? random.range(-16, -9) : random.range(-8, 15);
            gain = random.range(24, 63);
            if (reaches(n, dx, dy, group) == (pattern[d] == "H")) begin
              tables.nozzle[n] = tables.entry(dx, dy, gain);
              hit = pattern[d] == "H";
              break;
            end
          end
          if (hit) hits.push_back(d);
        end
        for (int a = 1; a < hits.size(); a++) begin
          if (hits[a] - hits[a - 1] <= 3) pattern_distance[hits[a] - hits[a - 1]]++;
        end
      end
    end
    note($sformatf("same word: %0d, %0d and %0d pairs one, two and three dots apart in one lane",
                   pattern_distance[1], pattern_distance[2], pattern_distance[3]));
    if (pattern_distance[1] == 0 || pattern_distance[2] == 0 || pattern_distance[3] == 0)
      fail("bench: same-word patterns miss a distance");
  endtask

  task automatic add_same_word_page(int lane_mask);
    begin_page(7);
    for (int line = 0; line < 7; line++) begin
      for (int b = 0; b < BEATS; b++) begin
        logic [15:0] beat;
        beat = '0;
        if (line == 6) begin
          for (int j = 0; j < 8; j++) begin
            int n;
            int k;
            n = 8 * b + j;
            k = n / 4;
            // Dots 2g-1 .. 2g+3 of block g fire, the three after them stay empty
            if (lane_mask[n % 4] && k % 8 >= 1 && k % 8 <= 5 && k < 256) beat[2 * j +: 2] = 2'(random.range(1, 3));
          end
        end
        beat_store.push_back(beat);
      end
    end
    finish_page();
  endtask

  // Lane 0 alone, then every lane
  task automatic same_word_pages();
    int pages_before;
    pages_before = pages_since_reset;
    make_same_word_nozzles();
    load_nozzles(0, 64);
    apb_write(ADDR_LINES, 32'd7);
    add_same_word_page(4'b0001);
    start_page();
    wait_streamed(page_first.size());
    add_same_word_page(4'b1111);
    start_page();
    wait_streamed(page_first.size());
    apb_check(ADDR_PAGES, 32'(pages_before + 2), "PAGES after two pages");
  endtask

  // Reference backpressure and pages started right after the previous page's last beat
  task automatic hold_ref_low_after_page(int page, int cycles);
    wait_fed(page + 1);
    ref_hold = 1'b1;
    repeat (cycles) @(posedge clk);
    ref_hold = 1'b0;
  endtask

  // Pages of one LINES value, each START written right after the last beat of the page before
  task automatic back_to_back_pages(int lines, int count, int percent);
    int first;
    first = page_first.size();
    apb_write(ADDR_LINES, 32'(lines));
    for (int page = 0; page < count; page++) add_random_page(lines, percent, 15, 0, 1023, 1);
    start_page();
    for (int page = first; page < first + count - 1; page++) begin
      wait_fed(page + 1);
      start_page();
      apb_check(ADDR_STATUS, STATUS_READY | STATUS_RETIRING | STATUS_PENDING, "STATUS with a START pending");
      apb_check(ADDR_CTRL, 32'h1, "CTRL with a START pending");
    end
  endtask

  // Consecutive cycles with dot_ready low that show row progress holding the dots back. A full lane FIFO drains
  // within a few cycles, so only row progress holds them this long.
  localparam int STALL_CYCLES = 256;

  task automatic backpressure_pages();
    int first;
    int pages_before;
    int held;
    int stalled;
    first = page_first.size();
    pages_before = pages_since_reset;

    // Four lines make two rows, in the same words that the next page's first lines reach. Each hold keeps the
    // 16-word output FIFO full for hundreds of cycles, far longer than the FIFO takes to fill and the retire to stop.
    fork
      back_to_back_pages(4, 3, 30);
      begin
        ref_ready_percent = 50;
        hold_ref_low_after_page(first, 400);
        ref_ready_percent = 20;
        hold_ref_low_after_page(first + 1, 300);
        ref_ready_percent = 60;
      end
    join
    wait_streamed(first + 3);

    // Three lines make two rows, the second reached by line 2 alone
    fork
      back_to_back_pages(3, 2, 40);
      begin
        ref_ready_percent = 30;
        hold_ref_low_after_page(first + 3, 500);
        ref_ready_percent = 70;
      end
    join
    wait_streamed(first + 5);
    apb_check(ADDR_PAGES, 32'(pages_before + 5), "PAGES after five pages");

    // Eighteen lines with the stream held from line 9, so that row progress must hold the dots back once the
    // output FIFO is full. Rows 8 and 0 share their words, and the stream shows any line that ran ahead. The stream
    // is released once the dots have been held for STALL_CYCLES.
    apb_write(ADDR_LINES, 32'd18);
    add_random_page(18, 20, 15, 0, 1023, 1);
    ref_ready_percent = 100;
    start_page();
    wait_line(first + 5, 9);
    ref_hold = 1'b1;
    held = 0;
    stalled = 0;
    while (stalled < STALL_CYCLES && held < 4000) begin
      @(posedge clk);
      held++;
      stalled = dot_ready ? 0 : stalled + 1;
    end
    note($sformatf("stream held for %0d cycles from line 9: dots reached line %0d", held,
                   (dot_cursor - page_first[first + 5]) / BEATS));
    if (stalled < STALL_CYCLES) fail("bench: the dots were never held back while the stream was held");
    ref_hold = 1'b0;
    wait_line(first + 5, 14);
    ref_ready_percent = 25;
    wait_streamed(first + 6);

    // Pages of one and two lines
    ref_ready_percent = 40;
    apb_check(ADDR_PAGES, 32'(pages_before + 6), "PAGES after six pages");
    for (int lines_small = 1; lines_small <= 2; lines_small++) begin
      add_random_page(lines_small, 50, 15, 0, 1023, 1);
      run_page(lines_small);
    end
    ref_ready_percent = 100;
  endtask

  // Registers, table ends, error rules and START rules. Both full tables are read back at every address bit in the
  // workload run, which loads them anyway, because a load and a full readback of both tables take about 200,000
  // cycles.
  task automatic test_tables();
    logic [15:0] unmapped [10];
    logic [31:0] data;
    logic [31:0] saved_nozzle;
    check_idle_registers(0, "after reset");

    // LINES holds bits 15:0, address bits 1:0 are ignored
    apb_write(ADDR_LINES, 32'hABCD_1234);
    apb_check(ADDR_LINES, 32'h0000_1234, "LINES");
    apb_write(ADDR_LINES | 16'h3, 32'h0000_00A7);
    apb_check(ADDR_LINES | 16'h1, 32'h0000_00A7, "LINES at a misaligned address");

    // Writes to read-only registers
    apb_write(ADDR_ID, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_PAGES, 32'hFFFF_FFFF, 1'b1);
    apb_write(ADDR_CTRL, 32'hFFFF_FFFE);
    check_idle_registers(32'hA7, "after read-only writes");

    // Both ends of every table with random contents, and every profile entry of size 1
    tables.make_profile(random, "random");
    tables.make_nozzles(random, "random", 0, NOZZLES - 1);
    load_nozzles(0, 7);
    load_nozzles(248, 255);
    load_profile(0, 63);
    load_profile(248, 255);
    check_nozzles(0, 7);
    check_nozzles(248, 255);
    check_address_bits(0, 64);
    check_profile(248, 255);
    apb_write(nozzle_addr(2, 5, 1) | 16'h3, 32'h1357_9BDF);
    tables.set_word(2, 5, 1, 32'h1357_9BDF);
    apb_check(nozzle_addr(2, 5, 1) | 16'h2, 32'h1357_9BDF, "nozzle word at a misaligned address");

    // Unmapped addresses, and no alias of them into a table
    unmapped[0] = 16'h0014;
    unmapped[1] = 16'h0100;
    unmapped[2] = 16'h3FFC;
    unmapped[3] = 16'h6000;
    unmapped[4] = 16'h7FFC;
    unmapped[5] = 16'h9000;
    unmapped[6] = 16'hC000;
    unmapped[7] = 16'hFFFC;
    unmapped[8] = 16'h2008;
    unmapped[9] = 16'hA010;
    foreach (unmapped[i]) begin
      apb_read_refused(unmapped[i], "unmapped address");
      apb_write(unmapped[i], 32'hDEAD_BEEF, 1'b1);
    end
    check_nozzles(0, 0);
    check_nozzles(255, 255);
    check_profile(0, 1);
    check_profile(255, 255);
    check_idle_registers(32'hA7, "after unmapped accesses");

    // START with LINES at 0 is refused
    apb_write(ADDR_LINES, 32'h0);
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    apb_check(ADDR_STATUS, STATUS_READY, "STATUS after a refused START");

    // A short sparse page on the random tables, held back so that it stays RUNNING
    apb_write(ADDR_LINES, 32'h4);
    add_random_page(4, 10, 15, 0, 127, 1);
    dot_hold = 1'b1;
    start_page();
    apb_check(ADDR_STATUS, STATUS_READY | STATUS_RUNNING, "STATUS while running");
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    apb_check(ADDR_CTRL, 32'h0, "CTRL while running");
    apb_read_refused(nozzle_addr(1, 3, 0), "nozzle read while running");
    apb_read_refused(profile_addr(5, 2), "profile read while running");
    saved_nozzle = tables.word(3, 250, 0);
    apb_write(nozzle_addr(3, 250, 0), ~saved_nozzle, 1'b1);
    apb_write(profile_addr(9, 1), ~tables.profile[9][63:32], 1'b1);
    apb_write(ADDR_LINES, 32'h9, 1'b1);
    apb_check(ADDR_LINES, 32'h4, "LINES while running");
    apb_check(ADDR_ID, ID_VALUE, "ID while running");
    apb_check(ADDR_PAGES, 32'h0, "PAGES while running");

    // Retiring with the reference stream held, then a START that waits
    ref_hold = 1'b1;
    dot_hold = 1'b0;
    wait_fed(1);
    repeat (20) @(posedge clk);
    apb_check(ADDR_STATUS, STATUS_READY | STATUS_RETIRING, "STATUS while retiring");
    apb_read_refused(nozzle_addr(0, 0, 0), "nozzle read while retiring");
    apb_write(ADDR_LINES, 32'h5, 1'b1);
    add_random_page(4, 10, 15, 0, 127, 1);
    start_page();
    apb_check(ADDR_STATUS, STATUS_READY | STATUS_RETIRING | STATUS_PENDING, "STATUS with a START pending");
    apb_check(ADDR_CTRL, 32'h1, "CTRL with a START pending");
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    apb_read_refused(profile_addr(0, 0), "profile read with a START pending");
    apb_write(ADDR_LINES, 32'h6, 1'b1);
    ref_hold = 1'b0;
    wait_streamed(2);
    apb_check(ADDR_PAGES, 32'h2, "PAGES after two pages");
    check_idle_registers(4, "after two pages");
    check_nozzles(250, 250);
    check_profile(9, 9);
    tables_after_page();
  endtask

  // A page whose last beat fires every lane, then table writes and reads while stopped, then a page on the new
  // words. The lanes must neither take part in the accesses nor keep anything of the old words.
  task automatic tables_after_page();
    apb_write(ADDR_LINES, 32'h1);
    begin_page(1);
    for (int b = 0; b < BEATS - 1; b++) beat_store.push_back(random.beat(20, 15, 0, 127, b, 1));
    beat_store.push_back(16'h5555);
    finish_page();
    start_page();
    wait_streamed(3);

    tables.make_nozzles(random, "random", 0, 15);
    tables.make_nozzles(random, "random", 4080, 4095);
    for (int e = 0; e < 8; e++) tables.profile[e] = {random.word(), random.word(), random.word(), random.word()};
    load_nozzles(0, 0);
    load_nozzles(255, 255);
    load_profile(0, 7);
    check_nozzles(0, 0);
    check_nozzles(255, 255);
    check_profile(0, 7);

    begin_page(1);
    for (int b = 0; b < BEATS - 1; b++) beat_store.push_back(b < 2 ? 16'h5555 : 16'h0);
    beat_store.push_back(16'h5555);
    finish_page();
    start_page();
    wait_streamed(4);
    apb_check(ADDR_PAGES, 32'h4, "PAGES after four pages");
  endtask

  // Core reset alone in mid-traffic
  task automatic core_reset_part();
    int lines;
    int page;
    bit poll_done;
    logic [31:0] data;
    bit slverr;
    bit done;
    lines = 8;
    apb_write(ADDR_LINES, 32'(lines));
    add_random_page(lines, 60, 15, 0, 511, 1);
    page = page_first.size() - 1;
    ref_ready_percent = 70;
    start_page();
    wait_line(page, 3);

    // STATUS polled while rst_n falls at a random point of a transfer
    poll_done = 1'b0;
    fork
      begin
        int polls;
        polls = 0;
        while (rst_n) begin
          apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, slverr, done);
          polls++;
          if (!done) fail("STATUS poll cut off without presetn");
          else if (rst_n && slverr) fail("STATUS poll refused before the core reset");
          else if (!slverr && data !== (STATUS_READY | STATUS_RUNNING))
            fail($sformatf("STATUS poll across the core reset read %08h without pslverr", data));
        end
        note($sformatf("%0d polls, the last ended with pslverr %0d", polls, slverr));
        poll_done = 1'b1;
      end
      begin
        // Early in the third poll, while it waits for the core
        repeat (2 * (last_transfer_cycles + 1) + random.range(0, 1)) @(posedge pclk);
        #(random.range(0, 19000) / 1000.0);
        rst_n = 1'b0;
        #(RESET_LENGTH);
        rst_n = 1'b1;
        if (!poll_done) fail("APB transfer waiting across the core reset did not end while rst_n was low");
      end
    join

    // A write and a read from the first pclk cycle after rst_n rises
    apb_write(ADDR_LINES, 32'h3, 1'b1);
    apb_read_refused(ADDR_LINES, "read right after the core reset");
    wait_ready();
    note("READY after the core reset");
    check_idle_registers(0, "after the core reset");
    apb_write(ADDR_CTRL, 32'h1, 1'b1);
    check_address_bits(32, 64);

    // A whole page after the reset, on every word that the reset kept. Every nozzle fires, so that after the presetn
    // cases it also shows that every partition renders with the words that partition 0 reads back.
    add_random_page(lines, 100, 15, 0, 511, 1);
    run_page(lines);
    reset_core_offsets();
    long_page_reset();
  endtask

  // A page of more than 4,096 lines must take beats past line LINES mod 4096 and retire its rows as they become
  // final. Twelve lines make rows 0 to 2 final. A core reset then ends the page.
  task automatic long_page_reset();
    longint start;
    int lines;
    lines = 16'h1003;
    apb_write(ADDR_LINES, 32'(lines));
    begin_page(lines, 12, 3);
    for (int i = 0; i < 12 * BEATS; i++) beat_store.push_back(random.beat(40, 15, 0, 511, i % BEATS, 1));
    finish_page();
    ref_ready_percent = 100;
    start_page();
    start = cycle;
    while (dot_cursor < beat_store.size() || expect_word.size() != 0) begin
      @(posedge clk);
      if (cycle - start > 40000) begin
        fail($sformatf("page of %0d lines stopped at beat %0d of 12 lines with %0d words of rows 0 to 2 outstanding",
                       lines, dot_cursor - page_first[page_first.size() - 1], expect_word.size()));
        break;
      end
    end
    repeat (100) @(posedge clk);
    apb_check(ADDR_STATUS, STATUS_READY | STATUS_RUNNING, "STATUS in line 12 of a long page");
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    wait_ready();
    check_idle_registers(0, "after a core reset in a long page");
    add_random_page(2, 50, 15, 0, 511, 1);
    run_page(2);
  endtask

  // rst_n at every offset of a STATUS read, one clk period apart or less. The read either ends normally with
  // READY, because the core answered before its reset, or ends with pslverr.
  task automatic reset_core_offsets();
    logic [31:0] data;
    bit slverr;
    bit done;
    int cases;
    int refused;
    real span;
    apb_read(ADDR_ID, data);
    span = PCLK_PERIOD * (last_transfer_cycles + 2);
    cases = 0;
    refused = 0;
    for (real offset = 0.5; offset < span; offset += clk_period * 0.9) begin
      @(posedge pclk);
      fork
        apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, slverr, done);
        begin
          #(PCLK_PERIOD + offset);
          rst_n = 1'b0;
          #(RESET_LENGTH);
          rst_n = 1'b1;
        end
      join
      cases++;
      if (slverr) refused++;
      if (!done) fail($sformatf("STATUS read cut off by rst_n at %0.1f ns", offset));
      else if (!slverr && data !== STATUS_READY)
        fail($sformatf("STATUS read with rst_n at %0.1f ns read %08h without pslverr", offset, data));
      wait_ready();
    end
    note($sformatf("%0d rst_n offsets over %0.1f ns, %0d reads refused", cases, span, refused));
    check_idle_registers(0, "after the rst_n offsets");
  endtask

  // presetn at an offset of one transfer
  task automatic offset_case(bit write, logic [15:0] address, logic [31:0] wdata, real offset,
                             output logic [31:0] rdata, output bit done);
    bit slverr;
    @(posedge pclk);
    fork
      apb_transfer(write, address, wdata, rdata, slverr, done);
      begin
        #(PCLK_PERIOD + offset);
        pulse_presetn(RESET_LENGTH);
      end
    join
    if (done && slverr) fail($sformatf("transfer to %04h refused at presetn offset %0.1f ns", address, offset));
    repeat (2) @(posedge pclk);
  endtask

  // A START or a write elsewhere would show in STATUS, LINES or the words that no case writes
  task automatic check_sentinels(int lines, string when);
    apb_check(ADDR_STATUS, STATUS_READY, {"STATUS ", when});
    apb_check(ADDR_LINES, 32'(lines), {"LINES ", when});
    apb_check(nozzle_addr(0, 0, 0), tables.word(0, 0, 0), {"nozzle word 0 ", when});
    apb_check(profile_addr(0, 0), tables.profile[0][31:0], {"profile word 0 ", when});
  endtask

  // Mid-traffic, with STATUS polled until presetn cuts a transfer off, then a read whose setup lies in the first pclk
  // cycle after presetn rises
  task automatic presetn_mid_page(int page, int line, int lines);
    logic [31:0] data;
    bit slverr;
    bit done;
    wait_line(page, line);
    fork
      begin
        done = 1'b1;
        while (done) begin
          apb_transfer(1'b0, ADDR_STATUS, 32'h0, data, slverr, done);
          if (done && (slverr || data !== (STATUS_READY | STATUS_RUNNING)))
            fail($sformatf("STATUS %08h (pslverr %0d) while rendering", data, slverr));
        end
      end
      begin
        repeat (random.range(10, 30)) @(posedge pclk);
        #(random.range(0, 19000) / 1000.0);
        pulse_presetn(RESET_LENGTH);
      end
    join

    pready_check_early = 1'b1;
    apb_check(ADDR_ID, ID_VALUE, "ID right after presetn");
    apb_check(ADDR_STATUS, STATUS_READY | STATUS_RUNNING, "STATUS after presetn while rendering");
    apb_check(ADDR_LINES, 32'(lines), "LINES after presetn while rendering");
  endtask

  // The sentinels are read after each kind's cases rather than after each case. A stray write or START stays until
  // it is read, because no case writes a sentinel and no page runs, and a stray START also makes the next case's
  // table write fail.
  task automatic presetn_offsets();
    int transfer_cycles;
    int lines_value;
    real step;
    real span;
    int cases;
    logic [31:0] data;
    bit slverr;
    bit done;

    // A transfer that starts with PSEL and PENABLE together
    apb_transfer(1'b1, ADDR_LINES, 32'h0000_0021, data, slverr, done, 1'b1);
    if (!done || slverr) fail("write with PENABLE high at PSEL was not carried out");
    apb_transfer(1'b0, ADDR_LINES, 32'h0, data, slverr, done, 1'b1);
    if (!done || slverr || data !== 32'h21) fail($sformatf("read with PENABLE high at PSEL gave %08h", data));

    // Length of a plain transfer
    apb_read(ADDR_ID, data);
    transfer_cycles = last_transfer_cycles;
    note($sformatf("a read takes %0d pclk cycles after setup", transfer_cycles));

    // presetn at every offset of a write and of a read, one clk period apart or less
    lines_value = 32'h21;
    step = clk_period * 0.9;
    span = PCLK_PERIOD * (transfer_cycles + 3);
    cases = 0;
    for (int kind = 0; kind < 4; kind++) begin
      for (real offset = 0.5; offset < span; offset += step) begin
        logic [15:0] address;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] seen;
        int part;
        int word;
        int upper;
        int entry;
        int quarter;
        cases++;
        part = cases % 4;
        word = 1 + cases % 31;
        upper = (cases / 4) % 2;
        entry = 1 + (cases * 7) % 63;
        quarter = cases % 4;
        case (kind)
          0: begin
            address = ADDR_LINES;
            old_value = 32'(lines_value);
            new_value = 32'(lines_value ^ 16'hFFFF);
          end
          1: begin
            address = nozzle_addr(part, word, upper);
            old_value = tables.word(part, word, upper);
            new_value = ~old_value;
          end
          2: begin
            address = profile_addr(entry, quarter);
            old_value = tables.profile[entry][32 * quarter +: 32];
            new_value = ~old_value;
          end
          default: begin
            address = nozzle_addr(part, word, upper);
            old_value = tables.word(part, word, upper);
            new_value = old_value;
          end
        endcase

        if (kind <= 2) begin
          offset_case(1'b1, address, new_value, offset, data, done);
          apb_read(address, seen);
          if (seen !== old_value && seen !== new_value)
            fail($sformatf("write %04h cut by presetn at %0.1f ns left %08h (old %08h, new %08h)",
                           address, offset, seen, old_value, new_value));
          if (done && seen !== new_value) fail($sformatf("write %04h answered but not carried out", address));
          if (kind == 0) lines_value = int'(seen);
          if (kind == 1) tables.set_word(part, word, upper, seen);
          if (kind == 2) tables.profile[entry][32 * quarter +: 32] = seen;
        end else begin
          offset_case(1'b0, address, 32'h0, offset, data, done);
          if (done && data !== old_value)
            fail($sformatf("read %04h cut by presetn at %0.1f ns gave %08h, expected %08h", address, offset, data, old_value));
        end
      end
      check_sentinels(lines_value, $sformatf("after the presetn offsets of kind %0d", kind));
    end
    note($sformatf("%0d presetn offsets over %0.1f ns in steps of %0.2f ns", cases, span, step));
    check_idle_registers(lines_value, "after the presetn offsets");
  endtask

  // Both resets together from a random state
  task automatic test_reset_both();
    logic [31:0] data;
    bit slverr;
    bit done;
    #(random.range(50, 300) + random.range(0, 999) / 1000.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    presetn_pulses++;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;

    // First transfer from the first pclk cycle after the release
    pready_check_early = 1'b1;
    apb_transfer(1'b0, ADDR_ID, 32'h0, data, slverr, done);
    if (!done || !slverr) fail($sformatf("ID read right after both resets: done %0d pslverr %0d, expected pslverr", done, slverr));
    wait_ready();
    check_idle_registers(0, "after both resets");
    tables.make_profile(random, "typical");
    tables.make_nozzles(random, "typical", 0, NOZZLES - 1);
    load_profile(0, 63);
    load_nozzles(0, 31);
    add_random_page(3, 70, 15, 0, 511, 1);
    run_page(3);
  endtask

  // SEQUENCE
  // A run starts once both resets have been applied. The workload and sparse_extreme runs take in the parts that
  // share their tables.
  bit run_go = 1'b0;
  bit run_known = 1'b0;

  initial begin
    #0;
    random = new(32'h9E37_79B9 ^ (seed * 32'h0100_0193) ^ 32'(test_name.len()));
    $display("run %s seed %0d, clk %0.3f ns, pclk %0.1f ns", test_name, seed, clk_period, PCLK_PERIOD);
    if (test_name != "reset_both") begin
      reset_both_at_start();
      apb_check(ADDR_ID, ID_VALUE, "ID");
    end
    run_go = 1'b1;
    #1;
    if (!run_known) begin
      fail({"unknown test ", test_name});
      finish_run();
    end
  end

  task automatic end_of_run();
    finish_checks();
    finish_run();
  endtask

  initial begin
    wait (run_go);
    run_known = 1'b1;
    case (test_name)
      "workload": test_workload();
      "zero_misdirection": test_zero_misdirection();
      "sparse_extreme": test_sparse_extreme();
      "tables": test_tables();
      "reset_both": test_reset_both();
      default: run_known = 1'b0;
    endcase
    if (run_known) end_of_run();
  end

endmodule
