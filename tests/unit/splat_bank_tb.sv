// Unit testbench of the partition: table access, the lane's requests against the geometry formulas, and clears.
module splat_bank_tb;
  import shimla_pkg::*;

  localparam int LANE = 2;
  localparam int PAGE_LINES = 3;
  localparam int CHUNKS = (4 + ROWS_PER_CYCLE - 1) / ROWS_PER_CYCLE;

  logic                          clk = 1'b0;
  logic                          rst_n = 1'b0;
  logic                          dot_valid = 1'b0;
  logic [3:0]                    dot_size = '0;
  logic                          dot_ready;
  logic [PATHS-1:0]              req_valid;
  logic [PATHS*PORT_W-1:0]       req_port;
  logic [PATHS*ADDR_W-1:0]       req_addr;
  logic [PATHS*WORD_W-1:0]       req_data;
  logic [PATHS*TAG_W-1:0]        req_tag;
  logic [PATHS*LINE_TAG_W-1:0]   req_line;
  logic [PATHS-1:0]              req_ready = '0;
  logic [BANK_MACROS-1:0]        bank_valid = '0;
  logic [BANK_MACROS-1:0]        bank_clear = '0;
  logic [BANK_MACROS*ADDR_W-1:0] bank_addr = '0;
  logic [BANK_MACROS*WORD_W-1:0] bank_data = '0;
  logic                          ret_valid;
  logic [WORD_W-1:0]             ret_data;
  logic                          cfg_valid = 1'b0;
  logic                          cfg_write = 1'b0;
  logic [1:0]                    cfg_table = '0;
  logic [ADDR_W-1:0]             cfg_addr = '0;
  logic                          cfg_upper = 1'b0;
  logic [31:0]                   cfg_wdata = '0;
  logic                          cfg_rvalid;
  logic [31:0]                   cfg_rdata;
  logic                          cfg_start = 1'b0;
  logic [LINES_W-1:0]            cfg_lines = '0;
  logic [LINES_W-1:0]            lane_lines;
  logic [1:0]                    scan_out;

  splat_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out),
    .dot_valid  (dot_valid),
    .dot_size   (dot_size),
    .dot_ready  (dot_ready),
    .req_valid  (req_valid),
    .req_port   (req_port),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .req_tag    (req_tag),
    .req_line   (req_line),
    .req_ready  (req_ready),
    .bank_valid (bank_valid),
    .bank_clear (bank_clear),
    .bank_addr  (bank_addr),
    .bank_data  (bank_data),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_table  (cfg_table),
    .cfg_addr   (cfg_addr),
    .cfg_upper  (cfg_upper),
    .cfg_wdata  (cfg_wdata),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .cfg_start  (cfg_start),
    .cfg_lines  (cfg_lines),
    .lane_lines (lane_lines),
    .lane_index (2'(LANE))
  );

  always #3 clk = ~clk;

  int errors = 0;

  // TABLE CONTENTS
  logic [15:0]  nozzle_entry [1024];     // lane nozzle index k = n div 4
  logic [127:0] profile_entry [192];

  // CONFIGURATION BUS
  logic [31:0] read_back;

  // Driven and sampled at falling edges. The access edge takes cfg_valid, and the read data stands from the
  // second rising edge after it.
  task automatic cfg_access(input logic write, input logic [1:0] table_code, input int addr, input logic upper,
                            input logic [31:0] data);
    @(negedge clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_table = table_code;
    cfg_addr = addr[ADDR_W-1:0];
    cfg_upper = upper;
    cfg_wdata = data;
    @(negedge clk);
    cfg_valid = 1'b0;
    if (!write) begin
      @(negedge clk);
      if (cfg_rvalid !== 1'b0) begin
        $error("cfg_rvalid early");
        errors++;
      end
      @(negedge clk);
      if (cfg_rvalid !== 1'b1) begin
        $error("cfg_rvalid missing two edges after the access edge");
        errors++;
      end
      read_back = cfg_rdata;
    end
  endtask

  task automatic load_tables;
    for (int word = 0; word < 256; word++) begin
      logic [63:0] value;
      value = {nozzle_entry[4*word + 3], nozzle_entry[4*word + 2], nozzle_entry[4*word + 1], nozzle_entry[4*word]};
      cfg_access(1'b1, TABLE_NOZZLE, word, 1'b0, value[31:0]);
      cfg_access(1'b1, TABLE_NOZZLE, word, 1'b1, value[63:32]);
    end
    for (int e = 0; e < 192; e++) begin
      cfg_access(1'b1, TABLE_PROFILE_LOW, e, 1'b0, profile_entry[e][31:0]);
      cfg_access(1'b1, TABLE_PROFILE_LOW, e, 1'b1, profile_entry[e][63:32]);
      cfg_access(1'b1, TABLE_PROFILE_HIGH, e, 1'b0, profile_entry[e][95:64]);
      cfg_access(1'b1, TABLE_PROFILE_HIGH, e, 1'b1, profile_entry[e][127:96]);
    end
  endtask

  task automatic check_read(input logic [1:0] table_code, input int addr, input logic upper, input logic [31:0] want);
    cfg_access(1'b0, table_code, addr, upper, '0);
    if (read_back !== want) begin
      $error("table %0d word %0d upper %0d read %h, expected %h", table_code, addr, upper, read_back, want);
      errors++;
    end
  endtask

  // REQUEST MODEL
  typedef struct packed {
    logic [PORT_W-1:0]     port;
    logic [ADDR_W-1:0]     addr;
    logic [WORD_W-1:0]     data;
    logic [TAG_W-1:0]      tag;
    logic [LINE_TAG_W-1:0] line;
  } request_t;

  request_t expected [8][$];     // at least PATHS
  int       outstanding [PAGE_LINES];
  int       beats_taken = 0;
  int       requests_checked = 0;
  int       dots_sent = 0;

  function automatic int scaled(int weight, int gain);
    int value;
    value = (weight * gain + 16) >> 5;
    return value > 255 ? 255 : value;
  endfunction

  // Geometry of the Shimla-REF specification, written out for one dot.
  task automatic model_dot(input int beat, input int line, input int half, input int size);
    int n;
    int x;
    int y;
    int dx;
    int dy;
    int gain;
    int px;
    int py;
    int e;
    int c0;
    int g;
    int o;
    int rows;
    logic [15:0] entry;
    if (size == 0) begin
      return;
    end
    n = 8 * beat + LANE + 4 * half;
    entry = nozzle_entry[n / 4];
    dx = int'($signed(entry[4:0]));
    dy = int'($signed(entry[9:5]));
    gain = int'(entry[15:10]);
    if (gain == 0) begin
      return;
    end
    dots_sent++;
    x = 4 * n + dx;
    y = 4 * line + dy;
    px = x & 7;
    py = y & 7;
    e = (size - 1) * 64 + py * 8 + px;
    c0 = (x >>> 3) - 1;
    g = c0 >>> 2;
    o = c0 & 3;
    rows = (PAGE_LINES + 1) / 2;
    for (int i = 0; i < 4; i++) begin
      int row;
      row = (y >>> 3) - 1 + i;
      if (row < 0 || row >= rows) begin
        continue;
      end
      for (int w = 0; w < 2; w++) begin
        int group;
        request_t request;
        group = g + w;
        if ((w == 1 && o == 0) || group < 0 || group > 511) begin
          continue;
        end
        request.data = '0;
        for (int j = 0; j < 4; j++) begin
          int pixel;
          pixel = o + j - 4 * w;
          if (pixel >= 0 && pixel < 4) begin
            request.data[8*pixel +: 8] = 8'(scaled(int'(profile_entry[e][8*(4*i + j) +: 8]), gain));
          end
        end
        request.port = PORT_W'(4 * (group % 4) + row % 4);
        request.addr = {1'((row / 4) % 2), 7'(group / 4)};
        request.tag = {6'(beat % 64), 1'(half)};
        request.line = 2'(line % 4);
        expected[2 * (i % ROWS_PER_CYCLE) + w].push_back(request);
        outstanding[line]++;
      end
    end
  endtask

  // DOT SOURCE
  logic feeding = 1'b0;
  int   dot_rate = 100;

  always @(posedge clk) begin
    if (dot_valid && dot_ready) begin
      int line;
      int beat;
      line = beats_taken / 512;
      beat = beats_taken % 512;
      model_dot(beat, line, 0, int'(dot_size[1:0]));
      model_dot(beat, line, 1, int'(dot_size[3:2]));
      beats_taken++;
    end
  end

  always @(posedge clk) begin
    if (feeding && beats_taken + (dot_valid && dot_ready ? 1 : 0) < PAGE_LINES * 512) begin
      if (!dot_valid || dot_ready || $urandom_range(0, 3) == 0) begin
        dot_valid <= $urandom_range(1, 100) <= dot_rate;
        dot_size <= 4'($urandom);
      end
    end else begin
      dot_valid <= 1'b0;
    end
  end

  // REQUEST SINK
  int ready_rate = 100;

  always @(posedge clk) begin
    for (int k = 0; k < PATHS; k++) begin
      if (req_valid[k] && req_ready[k]) begin
        request_t got;
        got = {req_port[PORT_W*k +: PORT_W], req_addr[ADDR_W*k +: ADDR_W], req_data[WORD_W*k +: WORD_W],
               req_tag[TAG_W*k +: TAG_W], req_line[LINE_TAG_W*k +: LINE_TAG_W]};
        if (expected[k].size() == 0) begin
          $error("path %0d sent an unexpected request %h", k, got);
          errors++;
        end else begin
          request_t want;
          want = expected[k].pop_front();
          requests_checked++;
          if (got !== want) begin
            $error("path %0d request %h, expected %h", k, got, want);
            errors++;
          end
        end
      end
      req_ready[k] <= $urandom_range(1, 100) <= ready_rate;
    end
  end

  // LINE PROGRESS
  logic checking_lines = 1'b0;

  always @(posedge clk) begin
    int complete;
    complete = 0;
    for (int line = 0; line < PAGE_LINES; line++) begin
      if (beats_taken >= 512 * (line + 1) && outstanding[line] == 0 && complete == line) begin
        complete = line + 1;
      end
    end
    if (checking_lines && int'(lane_lines) > complete) begin
      $error("lane_lines %0d ahead of the %0d finished lines", lane_lines, complete);
      errors++;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < PATHS; k++) begin
      if (req_valid[k] && req_ready[k]) begin
        outstanding[int'(req_line[LINE_TAG_W*k +: LINE_TAG_W])]--;
      end
    end
  end

  // ONE PAGE
  task automatic run_page(input int dots_percent, input int ready_percent, output int cycles);
    int start_cycle;
    int cycle;
    // let the source see feeding low first, so that no beat meets cfg_start
    repeat (2) @(posedge clk);
    checking_lines = 1'b0;
    dot_rate = dots_percent;
    ready_rate = ready_percent;
    beats_taken = 0;
    for (int line = 0; line < PAGE_LINES; line++) begin
      outstanding[line] = 0;
    end
    cfg_start <= 1'b1;
    @(posedge clk);
    cfg_start <= 1'b0;
    feeding <= 1'b1;
    @(posedge clk);
    checking_lines = 1'b1;
    cycle = 0;
    while (int'(lane_lines) != PAGE_LINES && cycle < 100000) begin
      @(posedge clk);
      cycle++;
    end
    feeding <= 1'b0;
    cycles = cycle;
    if (int'(lane_lines) != PAGE_LINES) begin
      $error("page did not finish, lane_lines %0d", lane_lines);
      errors++;
    end
    for (int k = 0; k < PATHS; k++) begin
      if (expected[k].size() != 0) begin
        $error("path %0d misses %0d requests", k, expected[k].size());
        errors++;
        expected[k].delete();
      end
    end
  endtask

  // BANK CLEAR RETURN
  // Driven at falling edges, so the operation's edge E is the next rising edge.
  task automatic bank_operation(input int macro, input logic clear, input int addr, input logic [31:0] data);
    @(negedge clk);
    bank_valid[macro] = 1'b1;
    bank_clear[macro] = clear;
    bank_addr[ADDR_W*macro +: ADDR_W] = addr[ADDR_W-1:0];
    bank_data[WORD_W*macro +: WORD_W] = data;
    @(negedge clk);
    bank_valid[macro] = 1'b0;
  endtask

  task automatic check_banks;
    for (int m = 0; m < BANK_MACROS; m++) begin
      bank_operation(m, 1'b1, 40 + m, '0);
      bank_operation(m, 1'b0, 40 + m, 32'h11_22_33_44 * (m + 1));
      bank_operation(m, 1'b0, 40 + m, 32'h80_80_80_80);
      repeat (3) @(posedge clk);
      bank_operation(m, 1'b1, 40 + m, '0);
      repeat (3) @(negedge clk);
      if (ret_valid !== 1'b1) begin
        $error("port %0d: no ret_valid from the third edge after the clear", m);
        errors++;
      end else begin
        logic [31:0] want;
        for (int p = 0; p < 4; p++) begin
          int total;
          total = int'(8'(32'h11_22_33_44 * (m + 1) >> (8 * p))) + 128;
          want[8*p +: 8] = total > 255 ? 8'hff : 8'(total);
        end
        if (ret_data !== want) begin
          $error("port %0d: clear returned %h, expected %h", m, ret_data, want);
          errors++;
        end
      end
    end
  endtask

  // TEST
  initial begin
    int cycles;
    for (int k = 0; k < 1024; k++) begin
      nozzle_entry[k] = 16'($urandom);
      if (k % 7 == 3) begin
        nozzle_entry[k][15:10] = 6'd0;
      end
      if (k % 5 == 1) begin
        nozzle_entry[k][15:10] = 6'd63;
      end
    end
    for (int e = 0; e < 192; e++) begin
      profile_entry[e] = {$urandom, $urandom, $urandom, $urandom};
      if (e % 9 == 0) begin
        profile_entry[e][31:0] = 32'hff_ff_ff_ff;
      end
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    cfg_lines <= LINES_W'(PAGE_LINES);

    load_tables();
    check_read(TABLE_NOZZLE, 17, 1'b1, {nozzle_entry[71], nozzle_entry[70]});
    check_read(TABLE_NOZZLE, 200, 1'b0, {nozzle_entry[801], nozzle_entry[800]});
    check_read(TABLE_PROFILE_LOW, 100, 1'b1, profile_entry[100][63:32]);
    check_read(TABLE_PROFILE_HIGH, 191, 1'b0, profile_entry[191][95:64]);
    check_read(TABLE_PROFILE_HIGH, 5, 1'b1, profile_entry[5][127:96]);
    check_read(2'd3, 0, 1'b0, 32'd0);

    // full rate: every dot, every path ready
    run_page(100, 100, cycles);
    $display("splat_bank_tb: full rate page, %0d beats in %0d cycles", PAGE_LINES * 512, cycles);
    if (cycles > PAGE_LINES * 512 * 2 * CHUNKS + 40) begin
      $error("lane slower than one dot a cycle");
      errors++;
    end

    // stalls on both sides
    run_page(70, 60, cycles);
    $display("splat_bank_tb: stalled page, %0d cycles", cycles);
    run_page(100, 15, cycles);
    $display("splat_bank_tb: slow sink page, %0d cycles", cycles);

    check_banks();

    if (errors == 0) begin
      $display("splat_bank_tb: %0d dots, %0d requests checked, BENCH PASS", dots_sent, requests_checked);
    end else begin
      $display("splat_bank_tb: %0d errors, BENCH FAIL", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("splat_bank_tb: watchdog, BENCH FAIL");
    $finish;
  end

endmodule
