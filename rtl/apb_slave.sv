// APB slave in the pclk domain, handing each transfer to the core by request and acknowledge.
module apb_slave (
  input  logic        pclk,
  input  logic        preset_n,            // synchronized release
  input  logic        scan_en,

  // APB
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // HANDSHAKE TO THE CORE
  output logic        request,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  output logic        hold_write,
  input  logic        core_acknowledge,    // raw, from the core domain
  input  logic [31:0] core_rdata,          // stable from the acknowledge until the next request
  input  logic        core_error,
  input  logic        core_ready           // raw, from the core domain
);

  // SYNCHRONIZERS
  logic acknowledge;
  logic ready;

  bit_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (preset_n),
    .data_in  (core_acknowledge),
    .data_out (acknowledge)
  );

  bit_sync u_ready_sync (
    .clk      (pclk),
    .reset_n  (preset_n),
    .data_in  (core_ready),
    .data_out (ready)
  );

  // TRANSFER STATES
  typedef enum logic [2:0] {
    IDLE,
    WAIT_CORE,
    CONFIRM,
    RESPOND,
    RELEASE
  } state_t;

  state_t     state;
  logic       start;
  logic       done;
  logic [1:0] settle;
  logic       settled;

  // After reset the slave waits until its synchronizers carry the core's real state, so that the
  // first transfer is not refused by their reset value.
  assign settled = settle == 2'd3;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  assign start = (state == IDLE) & psel & settled;
  assign done = (state == RESPOND) & psel & penable;

  always_ff @(posedge pclk or negedge preset_n) begin
    if (!preset_n) begin
      state <= IDLE;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (ready) begin
              request <= 1'b1;
              state <= WAIT_CORE;
            end else begin
              pready <= 1'b1;
              pslverr <= 1'b1;
              prdata <= '0;
              state <= RESPOND;
            end
          end
        end
        WAIT_CORE: begin
          if (acknowledge) begin
            state <= CONFIRM;
          end else if (!ready) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= RESPOND;
          end
        end
        // A core reset drops the acknowledge and READY at once, but an acknowledge already in its
        // synchronizer still arrives. Take the answer only if READY, sampled one edge after the
        // acknowledge, is still 1, so that a core reset within a pclk period of the answer ends with an error.
        CONFIRM: begin
          pready <= 1'b1;
          if (ready) begin
            pslverr <= core_error;
            prdata <= core_error ? '0 : core_rdata;
          end else begin
            pslverr <= 1'b1;
            prdata <= '0;
          end
          state <= RESPOND;
        end
        RESPOND: begin
          if (done) begin
            request <= 1'b0;
            pready <= 1'b0;
            pslverr <= 1'b0;
            prdata <= '0;
            state <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // HOLD REGISTERS
  // Not reset: they change only when a transfer starts and carry the master's own values.
  logic hold_clk;

  clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_addr <= paddr;
    hold_wdata <= pwdata;
    hold_write <= pwrite;
  end

endmodule
