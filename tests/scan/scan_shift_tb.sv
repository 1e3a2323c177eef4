// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shifts a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 16;
  localparam int FABRIC_CHAIN = 15;
  localparam int MAX_CYCLES   = 8192;

  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic [15:0] stimulus [MAX_CYCLES];
  logic [15:0] sampled  [MAX_CYCLES];

  // Functional inputs idle, resets released
  cgp dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (hclk),
    .hresetn       (1'b1),
    .ev_valid      (1'b0),
    .ev_ready      (),
    .ev_kind       (2'b0),
    .ev_thread     (3'b0),
    .ev_pc         (48'b0),
    .ev_target     (48'b0),
    .ev_ckpt_save  (1'b0),
    .ev_ckpt_id    (2'b0),
    .miss_valid    (1'b0),
    .miss_ready    (),
    .miss_thread   (3'b0),
    .miss_addr     (42'b0),
    .l2_valid      (),
    .l2_ready      (1'b1),
    .l2_addr       (),
    .l2_thread     (),
    .l2_prefetch   (),
    .l2_tag        (),
    .l2_done_valid (1'b0),
    .l2_done_tag   (4'b0),
    .hsel          (1'b0),
    .haddr         (12'b0),
    .htrans        (2'b0),
    .hwrite        (1'b0),
    .hsize         (3'b010),
    .hwdata        (32'b0),
    .hready        (1'b1),
    .hreadyout     (),
    .hresp         (),
    .hrdata        (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // One shift cycle of 10 ns on one clock, with scan_out sampled before the edge
  task automatic shift(input bit fabric, input int cycles);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      sampled[cycle] = scan_out;
      if (fabric)
        hclk = 1'b1;
      else
        clk = 1'b1;
      #5;
      clk  = 1'b0;
      hclk = 1'b0;
      #1;
    end
  endtask

  task automatic report(input int first, input int last, input int cycles);
    for (int chain = first; chain <= last; chain++) begin
      $write("CHAIN %0d ", chain);
      for (int cycle = 0; cycle < cycles; cycle++)
        $write("%b", sampled[cycle][chain]);
      $write("\n");
    end
  endtask

  string stimulus_file;
  int    core_cycles;
  int    fabric_cycles;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("core_cycles=%d", core_cycles)
        || !$value$plusargs("fabric_cycles=%d", fabric_cycles)) begin
      $display("SCAN ERROR missing plusargs");
      $finish;
    end
    if (core_cycles > MAX_CYCLES || fabric_cycles > MAX_CYCLES) begin
      $display("SCAN ERROR more than %0d cycles", MAX_CYCLES);
      $finish;
    end
    $readmemb(stimulus_file, stimulus);
    #10;

    // Core chains on clk alone, then the fabric chain on hclk alone
    shift(1'b0, core_cycles);
    report(0, FABRIC_CHAIN - 1, core_cycles);
    shift(1'b1, fabric_cycles);
    report(FABRIC_CHAIN, FABRIC_CHAIN, fabric_cycles);
    $display("SCAN DONE");
    $finish;
  end

endmodule
