// ----------------------------------------------------------------------
// gates_monitor.sv
// Macro clock edges and chip enable cycles
// ----------------------------------------------------------------------

// Bound into the testbench for the clock gate check only. The macro pins
// are reached by hierarchical references into the flat netlist, so the
// testbench itself stays untouched.

module cgp_gates_counter #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic macro_clock,
  input logic chip_enable
);

  longint edges          = 0;
  longint enables        = 0;
  longint late           = 0;
  longint surplus        = 0;
  longint previous_extra = 0;

  always @(posedge macro_clock)
    edges++;

  // The chip enable is read as it stands at the free-running edge,
  // before the registers behind it update
  always @(posedge clk)
    if (chip_enable)
      enables++;

  // Per-cycle judgement
  // The gated edge and the enable sample share the time step of the free
  // edge in no set order, so the counts are compared half a cycle later.
  // A fall in edges - enables is an access without a macro edge, a rise
  // is a macro edge without an access.
  always @(negedge clk) begin
    automatic longint extra = edges - enables;
    if (extra < previous_extra)
      late += previous_extra - extra;
    else
      surplus += extra - previous_extra;
    previous_extra = extra;
  end

  final
    $display("GATES %s %0d %0d %0d %0d", NAME, edges, enables, late, surplus);

endmodule

module cgp_gates_monitor;

  longint cycles = 0;

  always @(posedge cgp_tb.clk)
    cycles++;

  final
    $display("GATES cycles %0d", cycles);

  // Table, two macros for each bank and way
  cgp_gates_counter #(.NAME("u_table.gen_bank[0].gen_way[0].u_low.u_macro")) u_table_0_0_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[0].gen_way[0].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[0].gen_way[0].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[0].gen_way[0].u_high.u_macro")) u_table_0_0_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[0].gen_way[0].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[0].gen_way[0].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[0].gen_way[1].u_low.u_macro")) u_table_0_1_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[0].gen_way[1].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[0].gen_way[1].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[0].gen_way[1].u_high.u_macro")) u_table_0_1_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[0].gen_way[1].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[0].gen_way[1].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[0].gen_way[2].u_low.u_macro")) u_table_0_2_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[0].gen_way[2].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[0].gen_way[2].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[0].gen_way[2].u_high.u_macro")) u_table_0_2_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[0].gen_way[2].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[0].gen_way[2].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[0].gen_way[3].u_low.u_macro")) u_table_0_3_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[0].gen_way[3].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[0].gen_way[3].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[0].gen_way[3].u_high.u_macro")) u_table_0_3_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[0].gen_way[3].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[0].gen_way[3].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[1].gen_way[0].u_low.u_macro")) u_table_1_0_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[1].gen_way[0].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[1].gen_way[0].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[1].gen_way[0].u_high.u_macro")) u_table_1_0_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[1].gen_way[0].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[1].gen_way[0].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[1].gen_way[1].u_low.u_macro")) u_table_1_1_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[1].gen_way[1].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[1].gen_way[1].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[1].gen_way[1].u_high.u_macro")) u_table_1_1_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[1].gen_way[1].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[1].gen_way[1].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[1].gen_way[2].u_low.u_macro")) u_table_1_2_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[1].gen_way[2].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[1].gen_way[2].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[1].gen_way[2].u_high.u_macro")) u_table_1_2_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[1].gen_way[2].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[1].gen_way[2].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[1].gen_way[3].u_low.u_macro")) u_table_1_3_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[1].gen_way[3].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[1].gen_way[3].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[1].gen_way[3].u_high.u_macro")) u_table_1_3_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[1].gen_way[3].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[1].gen_way[3].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[2].gen_way[0].u_low.u_macro")) u_table_2_0_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[2].gen_way[0].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[2].gen_way[0].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[2].gen_way[0].u_high.u_macro")) u_table_2_0_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[2].gen_way[0].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[2].gen_way[0].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[2].gen_way[1].u_low.u_macro")) u_table_2_1_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[2].gen_way[1].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[2].gen_way[1].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[2].gen_way[1].u_high.u_macro")) u_table_2_1_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[2].gen_way[1].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[2].gen_way[1].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[2].gen_way[2].u_low.u_macro")) u_table_2_2_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[2].gen_way[2].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[2].gen_way[2].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[2].gen_way[2].u_high.u_macro")) u_table_2_2_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[2].gen_way[2].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[2].gen_way[2].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[2].gen_way[3].u_low.u_macro")) u_table_2_3_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[2].gen_way[3].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[2].gen_way[3].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[2].gen_way[3].u_high.u_macro")) u_table_2_3_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[2].gen_way[3].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[2].gen_way[3].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[3].gen_way[0].u_low.u_macro")) u_table_3_0_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[3].gen_way[0].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[3].gen_way[0].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[3].gen_way[0].u_high.u_macro")) u_table_3_0_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[3].gen_way[0].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[3].gen_way[0].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[3].gen_way[1].u_low.u_macro")) u_table_3_1_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[3].gen_way[1].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[3].gen_way[1].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[3].gen_way[1].u_high.u_macro")) u_table_3_1_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[3].gen_way[1].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[3].gen_way[1].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[3].gen_way[2].u_low.u_macro")) u_table_3_2_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[3].gen_way[2].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[3].gen_way[2].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[3].gen_way[2].u_high.u_macro")) u_table_3_2_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[3].gen_way[2].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[3].gen_way[2].u_high.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[3].gen_way[3].u_low.u_macro")) u_table_3_3_low (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[3].gen_way[3].u_low.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[3].gen_way[3].u_low.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_table.gen_bank[3].gen_way[3].u_high.u_macro")) u_table_3_3_high (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_table.gen_bank[3].gen_way[3].u_high.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_table.gen_bank[3].gen_way[3].u_high.u_macro .ce_in)
  );

  // Filter
  cgp_gates_counter #(.NAME("u_filter.u_macro0.u_macro")) u_filter_0 (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_filter.u_macro0.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_filter.u_macro0.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_filter.u_macro1.u_macro")) u_filter_1 (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_filter.u_macro1.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_filter.u_macro1.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_filter.u_macro2.u_macro")) u_filter_2 (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_filter.u_macro2.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_filter.u_macro2.u_macro .ce_in)
  );

  cgp_gates_counter #(.NAME("u_filter.u_macro3.u_macro")) u_filter_3 (
    .clk         (cgp_tb.clk),
    .macro_clock (cgp_tb.dut.\u_filter.u_macro3.u_macro .clk),
    .chip_enable (cgp_tb.dut.\u_filter.u_macro3.u_macro .ce_in)
  );

endmodule

bind cgp_tb cgp_gates_monitor u_gates_monitor ();
