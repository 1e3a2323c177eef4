// ----------------------------------------------------------------------
// cgp_regs.sv
// AHB-Lite register block with clock crossing
// ----------------------------------------------------------------------

module cgp_regs
  import cgp_pkg::*;
(
  input  logic                      clk,
  input  logic                      core_reset,
  input  logic                      hclk,
  input  logic                      fabric_reset,

  input  logic                      hsel,
  input  logic [11:0]               haddr,
  // Only CTRL bits are written, and SEQ is treated as NONSEQ
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]                htrans,
  input  logic                      hwrite,
  input  logic [2:0]                hsize,
  input  logic [31:0]               hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                      hready,
  output logic                      hreadyout,
  output logic                      hresp,
  output logic [31:0]               hrdata,

  input  logic [COUNTERS-1:0][2:0]  count_increment,
  input  logic                      sweep_busy,

  output logic                      cfg_prefetch_enable,
  output logic                      cfg_learn_enable,
  output logic [1:0]                cfg_threshold
);

  localparam int COUNTER_BASE = int'(REG_EVENTS[6:2]);
  localparam int COUNTER_LAST = int'(REG_STACK_UNDERFLOWS[6:2]);

  // ======================================================================
  // Fabric side (hclk)
  // ======================================================================

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic        request;
  logic        ack_sync;
  logic        core_reset_h;
  logic [4:0]  request_index;
  logic        request_write;
  logic [3:0]  request_wdata;
  logic [31:0] read_data;

  cgp_sync #(.WIDTH(1)) u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_h)
  );

  // Address phase checks
  logic [4:0] index;
  logic       mapped;
  logic       address_phase;
  logic       bad_access;

  assign index         = haddr[6:2];
  assign mapped        = (haddr[11:7] == '0) && (index != 5'd3) && (int'(index) <= COUNTER_LAST);
  assign address_phase = hsel && hready && htrans[1] && hreadyout;
  assign bad_access    = (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped || core_reset_h;

  // Transfer state
  always_ff @(posedge hclk) begin
    // An address phase that falls while the synchronized fabric reset is
    // still high is refused with ERROR, so no transfer is silently lost.
    if (fabric_reset) begin
      state     <= address_phase ? ERROR_FIRST : IDLE;
      hreadyout <= !address_phase;
      hresp     <= address_phase;
      request   <= 1'b0;
    end else begin
      unique case (state)
        IDLE, ERROR_SECOND: begin
          hreadyout <= 1'b1;
          hresp     <= 1'b0;
          state     <= IDLE;
          if (address_phase && bad_access) begin
            state     <= ERROR_FIRST;
            hreadyout <= 1'b0;
            hresp     <= 1'b1;
          end else if (address_phase) begin
            state     <= WAIT;
            hreadyout <= 1'b0;
          end
        end
        WAIT: begin
          if (core_reset_h) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else if (!ack_sync) begin
            state   <= REQUEST;
            request <= 1'b1;
          end
        end
        REQUEST: begin
          if (core_reset_h) begin
            state   <= ERROR_FIRST;
            hresp   <= 1'b1;
            request <= 1'b0;
          end else if (ack_sync) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            request   <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state     <= ERROR_SECOND;
          hreadyout <= 1'b1;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Request fields, loaded only as a request starts, so they hold
  // steady for the core side while the request is raised
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_SECOND) && address_phase && !bad_access) begin
      request_index <= index;
      request_write <= hwrite;
    end
    if (state == WAIT && !core_reset_h && !ack_sync) begin
      request_wdata <= {hwdata[5:4], hwdata[1:0]};
    end
  end

  always_ff @(posedge hclk) begin
    if (fabric_reset) begin
      hrdata <= '0;
    end else if (state == REQUEST && !core_reset_h && ack_sync) begin
      hrdata <= read_data;
    end
  end

  // ======================================================================
  // Core side (clk)
  // ======================================================================

  logic request_sync;
  logic ack;
  logic perform;

  cgp_sync #(.WIDTH(1)) u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  cgp_sync #(.WIDTH(1)) u_ack_sync (
    .clk (hclk),
    .d   (ack),
    .q   (ack_sync)
  );

  assign perform = request_sync && !ack;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      ack <= 1'b0;
    end else if (perform) begin
      ack <= 1'b1;
    end else if (!request_sync) begin
      ack <= 1'b0;
    end
  end

  // Write decode
  logic                write_ctrl;
  logic [COUNTERS-1:0] clear;

  assign write_ctrl = perform && request_write && (request_index == REG_CTRL[6:2]);

  always_comb begin
    for (int c = 0; c < COUNTERS; c++) begin
      clear[c] = perform && request_write && (int'(request_index) == COUNTER_BASE + c);
    end
  end

  // ----------------------------------------------------------------------
  // Control register
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (core_reset) begin
      cfg_prefetch_enable <= CTRL_RESET[0];
      cfg_learn_enable    <= CTRL_RESET[1];
      cfg_threshold       <= CTRL_RESET[5:4];
    end else if (write_ctrl) begin
      cfg_prefetch_enable <= request_wdata[0];
      cfg_learn_enable    <= request_wdata[1];
      cfg_threshold       <= request_wdata[3:2];
    end
  end

  // ----------------------------------------------------------------------
  // Counters
  // ----------------------------------------------------------------------

  // Increments are registered first, because they arrive from units
  // spread along the whole strip.
  logic [COUNTERS-1:0][2:0]  increment;
  logic [COUNTERS-1:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      increment <= '0;
      counter   <= '0;
    end else begin
      increment <= count_increment;
      for (int c = 0; c < COUNTERS; c++) begin
        if (clear[c]) begin
          counter[c] <= '0;
        end else begin
          counter[c] <= counter[c] + 32'(increment[c]);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read data
  // ----------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (request_index == REG_ID[6:2]) begin
      read_value = BLOCK_ID;
    end
    if (request_index == REG_CTRL[6:2]) begin
      read_value = {26'b0, cfg_threshold, 2'b0, cfg_learn_enable, cfg_prefetch_enable};
    end
    if (request_index == REG_STATUS[6:2]) begin
      read_value = {31'b0, sweep_busy};
    end
    for (int c = 0; c < COUNTERS; c++) begin
      if (int'(request_index) == COUNTER_BASE + c) begin
        read_value = counter[c];
      end
    end
  end

  // Kept without reset, so a handshake that finishes across a core
  // reset still returns the value that was read
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= read_value;
    end
  end

endmodule
