// Unit bench of the APB slave and the core registers: transfers and every error case.
module tb;
  import shimla_pkg::*;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  always #3.2255 clk = ~clk;
  always #10 pclk = ~pclk;

  // RESETS AS IN THE TOP
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_reset_core_n;

  reset_sync u_core_reset (.clk(clk), .reset_n(rst_n), .test_mode(1'b0), .sync_reset_n(core_rst_n));
  reset_sync u_apb_reset (.clk(pclk), .reset_n(presetn), .test_mode(1'b0), .sync_reset_n(apb_rst_n));
  bit_sync u_apb_reset_core (.clk(clk), .reset_n(core_rst_n), .data_in(presetn), .data_out(apb_reset_core_n));

  logic                 apb_request;
  logic [15:0]          hold_addr;
  logic [31:0]          hold_wdata;
  logic                 hold_write;
  logic                 acknowledge;
  logic [31:0]          response_data;
  logic                 response_error;
  logic                 window_ready = 1'b0;
  logic                 beats_done = 1'b0;
  logic                 page_done = 1'b0;
  logic                 core_ready;
  logic                 page_start;
  logic [LINES_W-1:0]   page_lines;
  logic [LANES-1:0]     cfg_valid;
  logic                 cfg_write;
  logic [1:0]           cfg_table;
  logic [ADDR_W-1:0]    cfg_addr;
  logic                 cfg_upper;
  logic [31:0]          cfg_wdata;
  logic [LANES-1:0]     cfg_rvalid;
  logic [LANES*32-1:0]  cfg_rdata;

  apb_slave u_apb_slave (
    .pclk (pclk), .preset_n (apb_rst_n), .scan_en (1'b0),
    .psel (psel), .penable (penable), .pwrite (pwrite), .paddr (paddr), .pwdata (pwdata),
    .prdata (prdata), .pready (pready), .pslverr (pslverr),
    .request (apb_request), .hold_addr (hold_addr), .hold_wdata (hold_wdata), .hold_write (hold_write),
    .core_acknowledge (acknowledge), .core_rdata (response_data), .core_error (response_error),
    .core_ready (core_ready)
  );

  core_regs u_core_regs (
    .clk (clk), .rst_n (core_rst_n), .apb_reset_n (apb_reset_core_n),
    .apb_request (apb_request), .hold_addr (hold_addr), .hold_wdata (hold_wdata), .hold_write (hold_write),
    .acknowledge (acknowledge), .response_data (response_data), .response_error (response_error),
    .window_ready (window_ready), .beats_done (beats_done), .page_done (page_done),
    .core_ready (core_ready), .page_start (page_start), .page_lines (page_lines),
    .cfg_valid (cfg_valid), .cfg_write (cfg_write), .cfg_table (cfg_table), .cfg_addr (cfg_addr),
    .cfg_upper (cfg_upper), .cfg_wdata (cfg_wdata), .cfg_rvalid (cfg_rvalid), .cfg_rdata (cfg_rdata)
  );

  // TABLE MODEL
  // One 32-bit word per partition, table, address and half; read data two cycles after the access.
  logic [31:0] tables [LANES][3][256][2];
  logic [LANES-1:0] read_stage [2];
  logic [LANES-1:0] read_valid_out;
  logic [31:0] read_word [LANES][2];

  always @(posedge clk) begin
    read_stage[0] <= '0;
    for (int n = 0; n < LANES; n++) begin
      if (cfg_valid[n]) begin
        if (cfg_write) begin
          tables[n][cfg_table][cfg_addr][cfg_upper] <= cfg_wdata;
        end else begin
          read_stage[0][n] <= 1'b1;
          read_word[n][0] <= tables[n][cfg_table][cfg_addr][cfg_upper];
        end
      end
      cfg_rdata[n*32 +: 32] <= read_word[n][0];
    end
    read_stage[1] <= read_stage[0];
  end

  always @(posedge clk) begin
    read_valid_out <= read_stage[1];
  end

  assign cfg_rvalid = read_valid_out;

  int errors = 0;
  int starts = 0;

  always @(posedge clk) begin
    if (page_start) begin
      starts++;
    end
  end

  // APB MASTER
  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int guard;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    penable <= 1'b0;
    @(posedge pclk);
    penable <= 1'b1;
    guard = 0;
    do begin
      @(posedge pclk);
      guard++;
    end while (!pready && guard < 200);
    if (guard >= 200) begin
      $error("transfer to %h hangs", address);
      errors++;
    end
    read_data = prdata;
    error = pslverr;
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic check(input string name, input logic write, input logic [15:0] address,
                       input logic [31:0] data, input logic expect_error, input logic [31:0] expect_data);
    logic [31:0] read_data;
    logic        error;
    transfer(write, address, data, read_data, error);
    if (error !== expect_error || (!write && read_data !== expect_data)) begin
      $error("%s: pslverr %b data %h, expected %b %h", name, error, read_data, expect_error, expect_data);
      errors++;
    end
  endtask

  task automatic pulse_beats_done;
    @(negedge clk);
    beats_done = 1'b1;
    @(negedge clk);
    beats_done = 1'b0;
  endtask

  task automatic pulse_page_done;
    @(negedge clk);
    page_done = 1'b1;
    @(negedge clk);
    page_done = 1'b0;
  endtask

  initial begin
    // Release both resets; the window is not cleared yet.
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int n = 0; n < LANES; n++) begin
      for (int t = 0; t < 3; t++) begin
        for (int a = 0; a < 256; a++) begin
          tables[n][t][a][0] = '0;
          tables[n][t][a][1] = '0;
        end
      end
    end

    // NOT READY
    check("read before ready", 1'b0, 16'h0000, 0, 1'b1, 0);
    check("write before ready", 1'b1, 16'h000c, 5, 1'b1, 0);
    window_ready = 1'b1;
    #200;

    // REGISTERS
    check("ID", 1'b0, 16'h0000, 0, 1'b0, 32'h5348_0001);
    check("ID, low address bits ignored", 1'b0, 16'h0003, 0, 1'b0, 32'h5348_0001);
    check("STATUS stopped", 1'b0, 16'h0008, 0, 1'b0, 32'h1);
    check("LINES reset", 1'b0, 16'h000c, 0, 1'b0, 0);
    check("START with LINES 0", 1'b1, 16'h0004, 1, 1'b1, 0);
    check("LINES write", 1'b1, 16'h000c, 32'hffff_0010, 1'b0, 0);
    check("LINES read", 1'b0, 16'h000c, 0, 1'b0, 32'h10);
    check("write ID", 1'b1, 16'h0000, 1, 1'b1, 0);
    check("write STATUS", 1'b1, 16'h0008, 1, 1'b1, 0);
    check("write PAGES", 1'b1, 16'h0010, 1, 1'b1, 0);
    check("unmapped 0x0014", 1'b0, 16'h0014, 0, 1'b1, 0);
    check("unmapped 0x3ffc", 1'b0, 16'h3ffc, 0, 1'b1, 0);
    check("unmapped 0x6000", 1'b1, 16'h6000, 1, 1'b1, 0);
    check("unmapped 0x9000", 1'b0, 16'h9000, 0, 1'b1, 0);
    check("CTRL write 0", 1'b1, 16'h0004, 0, 1'b0, 0);

    // TABLES WHILE STOPPED
    check("nozzle write", 1'b1, 16'h4000 | (2 << 11) | (8'h21 << 3) | 4, 32'hcafe_0001, 1'b0, 0);
    check("nozzle read", 1'b0, 16'h4000 | (2 << 11) | (8'h21 << 3) | 4, 0, 1'b0, 32'hcafe_0001);
    check("nozzle other partition", 1'b0, 16'h4000 | (1 << 11) | (8'h21 << 3) | 4, 0, 1'b0, 0);
    check("profile write", 1'b1, 16'h8000 | (8'h05 << 4) | (3 << 2), 32'h1234_5678, 1'b0, 0);
    check("profile read", 1'b0, 16'h8000 | (8'h05 << 4) | (3 << 2), 0, 1'b0, 32'h1234_5678);
    for (int n = 0; n < LANES; n++) begin
      if (tables[n][TABLE_PROFILE_HIGH][5][1] !== 32'h1234_5678) begin
        $error("profile write missed partition %0d", n);
        errors++;
      end
    end
    if (tables[2][TABLE_NOZZLE][8'h21][1] !== 32'hcafe_0001 || tables[1][TABLE_NOZZLE][8'h21][1] !== 0) begin
      $error("nozzle write went to the wrong word");
      errors++;
    end

    // PAGE CONTROL
    check("START", 1'b1, 16'h0004, 1, 1'b0, 0);
    check("STATUS running", 1'b0, 16'h0008, 0, 1'b0, 32'h3);
    check("START while running", 1'b1, 16'h0004, 1, 1'b1, 0);
    check("LINES while running", 1'b1, 16'h000c, 3, 1'b1, 0);
    check("table while running", 1'b0, 16'h8000, 0, 1'b1, 0);
    check("LINES kept", 1'b0, 16'h000c, 0, 1'b0, 32'h10);
    pulse_beats_done();
    check("STATUS retiring", 1'b0, 16'h0008, 0, 1'b0, 32'h5);
    check("START while retiring", 1'b1, 16'h0004, 1, 1'b0, 0);
    check("CTRL pending", 1'b0, 16'h0004, 0, 1'b0, 32'h1);
    check("STATUS pending", 1'b0, 16'h0008, 0, 1'b0, 32'hd);
    check("START while pending", 1'b1, 16'h0004, 1, 1'b1, 0);
    check("nozzle while pending", 1'b1, 16'h4000, 1, 1'b1, 0);
    pulse_page_done();
    check("STATUS pending started", 1'b0, 16'h0008, 0, 1'b0, 32'h3);
    check("PAGES", 1'b0, 16'h0010, 0, 1'b0, 32'h1);
    pulse_beats_done();
    pulse_page_done();
    check("STATUS stopped again", 1'b0, 16'h0008, 0, 1'b0, 32'h1);
    check("PAGES 2", 1'b0, 16'h0010, 0, 1'b0, 32'h2);
    if (starts != 2) begin
      $error("%0d page starts, expected 2", starts);
      errors++;
    end

    // CORE RESET WHILE A TRANSFER WAITS
    // A table read waits for its data while rst_n falls; the transfer must end with an error.
    fork
      check("read across core reset", 1'b0, 16'h8000, 0, 1'b1, 0);
      begin
        @(posedge apb_request);
        rst_n = 1'b0;
        window_ready = 1'b0;
        #100;
        rst_n = 1'b1;
      end
    join
    check("LINES after core reset", 1'b0, 16'h000c, 0, 1'b1, 0);
    window_ready = 1'b1;
    #100;
    check("LINES reset by rst_n", 1'b0, 16'h000c, 0, 1'b0, 0);

    // CORE RESET AT EVERY OFFSET OF A READ
    // rst_n falls at one offset after another, 0.9 clk periods apart, from the setup phase of a STATUS read to
    // past its end. The read ends either with the core's answer, given before the reset, or with pslverr.
    begin
      logic [31:0] read_data;
      logic        error;
      int          answered;
      int          refused;
      answered = 0;
      refused = 0;
      for (real offset = 0.5; offset < 180.0; offset += 5.8) begin
        fork
          transfer(1'b0, 16'h0008, 0, read_data, error);
          begin
            @(posedge pclk);
            #(offset);
            rst_n = 1'b0;
            window_ready = 1'b0;
            #100;
            rst_n = 1'b1;
          end
        join
        if (error) begin
          refused++;
          if (read_data !== 0) begin
            $error("STATUS read refused at rst_n offset %0.1f ns returned %h", offset, read_data);
            errors++;
          end
        end else begin
          answered++;
          if (read_data !== 32'h1) begin
            $error("STATUS read with rst_n at offset %0.1f ns read %h without pslverr", offset, read_data);
            errors++;
          end
        end
        #200;
        window_ready = 1'b1;
        #200;
      end
      $display("%0d rst_n offsets, %0d reads answered, %0d refused", answered + refused, answered, refused);
      if (answered == 0 || refused == 0) begin
        $error("rst_n offsets gave %0d answered and %0d refused reads, expected both", answered, refused);
        errors++;
      end
    end

    // PRESETN ALONE
    check("LINES before presetn", 1'b1, 16'h000c, 7, 1'b0, 0);
    presetn = 1'b0;
    #100;
    presetn = 1'b1;
    check("first access after presetn", 1'b0, 16'h000c, 0, 1'b0, 32'h7);

    if (errors == 0) begin
      $display("APB PASS");
    end else begin
      $display("APB FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule
