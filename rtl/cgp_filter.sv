// ----------------------------------------------------------------------
// cgp_filter.sv
// Filter of recent requests in four macros
// ----------------------------------------------------------------------

module cgp_filter
  import cgp_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  sweep_busy,
  input  logic [7:0]            sweep_address,

  // Probes from the burst generator
  input  logic [3:0]            probe_valid,
  input  logic [3:0][41:0]      probe_line,
  input  logic [3:0][2:0]       probe_thread,
  input  logic [3:0][2:0]       probe_order,

  // Request loaded into the L2 output buffer
  input  logic                  insert_valid,
  input  logic [41:0]           insert_line,

  // Surviving lines in line order
  output logic [3:0]            cand_valid,
  output logic [3:0][41:0]      cand_line,
  output logic [3:0][2:0]       cand_thread,

  output logic [2:0]            count_filtered
);

  localparam int INSERT_SLOTS = 4;

  // ----------------------------------------------------------------------
  // Insert buffer
  // ----------------------------------------------------------------------

  // Slots are allocated lowest free first. older[i][j] is set when slot i
  // holds an older insert than slot j.
  logic [INSERT_SLOTS-1:0][41:0]             buffer_line;
  logic [INSERT_SLOTS-1:0]                   buffer_valid;
  logic [INSERT_SLOTS-1:0][INSERT_SLOTS-1:0] older;
  logic [INSERT_SLOTS-1:0]                   push_slot;
  logic [3:0][INSERT_SLOTS-1:0]              oldest;
  logic [3:0]                                insert_write;
  logic [INSERT_SLOTS-1:0]                   written;
  logic [3:0][41:0]                          write_line;

  always_comb begin
    push_slot = '0;
    if (insert_valid && !sweep_busy) begin
      for (int i = INSERT_SLOTS - 1; i >= 0; i--) begin
        if (!buffer_valid[i]) begin
          push_slot = INSERT_SLOTS'(1) << i;
        end
      end
    end
  end

  // Oldest insert per macro, written when that macro has no probe
  always_comb begin
    written = '0;
    for (int m = 0; m < 4; m++) begin
      write_line[m] = '0;
      for (int i = 0; i < INSERT_SLOTS; i++) begin
        oldest[m][i] = buffer_valid[i] && (buffer_line[i][1:0] == 2'(m));
        for (int j = 0; j < INSERT_SLOTS; j++) begin
          if ((j != i) && buffer_valid[j] && (buffer_line[j][1:0] == 2'(m)) && older[j][i]) begin
            oldest[m][i] = 1'b0;
          end
        end
        write_line[m] = write_line[m] | ({42{oldest[m][i]}} & buffer_line[i]);
      end
      insert_write[m] = (|oldest[m]) && !probe_valid[m] && !sweep_busy;
      written         = written | ({INSERT_SLOTS{insert_write[m]}} & oldest[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= (buffer_valid & ~written) | push_slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < INSERT_SLOTS; i++) begin
      if (push_slot[i]) begin
        buffer_line[i] <= insert_line;
        for (int j = 0; j < INSERT_SLOTS; j++) begin
          older[i][j] <= 1'b0;
          older[j][i] <= (j != i);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Macros
  // ----------------------------------------------------------------------

  logic [3:0]        macro_enable;
  logic [3:0]        macro_write;
  logic [3:0][7:0]   macro_address;
  logic [3:0][33:0]  macro_write_data;
  logic [3:0][33:0]  macro_read_data;

  // The probe address goes through the last mux stage only, to keep the
  // adder path to the macro pins short
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      macro_enable[m]     = sweep_busy || probe_valid[m] || insert_write[m];
      macro_write[m]      = sweep_busy || insert_write[m];
      macro_write_data[m] = sweep_busy ? '0 : {1'b1, 1'b0, write_line[m][41:10]};
      if (probe_valid[m]) begin
        macro_address[m] = probe_line[m][9:2];
      end else if (sweep_busy) begin
        macro_address[m] = sweep_address;
      end else begin
        macro_address[m] = write_line[m][9:2];
      end
    end
  end

  cgp_sram_256x34 u_macro0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_write_data[0]),
    .read_data  (macro_read_data[0])
  );

  cgp_sram_256x34 u_macro1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_write_data[1]),
    .read_data  (macro_read_data[1])
  );

  cgp_sram_256x34 u_macro2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_write_data[2]),
    .read_data  (macro_read_data[2])
  );

  cgp_sram_256x34 u_macro3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_write_data[3]),
    .read_data  (macro_read_data[3])
  );

  // ----------------------------------------------------------------------
  // Probe registers
  // ----------------------------------------------------------------------

  logic [3:0]       held_valid;
  logic [3:0][41:0] held_line;
  logic [3:0][2:0]  held_thread;
  logic [3:0][2:0]  held_order;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= '0;
    end else begin
      held_valid <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    held_line   <= probe_line;
    held_thread <= probe_thread;
    held_order  <= probe_order;
  end

  // ----------------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------------

  // The spare bit is always written 0
  // verilator lint_off UNUSEDSIGNAL
  filter_entry_t [3:0] stored;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]          stored_match;
  logic [3:0]          buffer_match;
  logic [3:0]          survive;

  assign stored = macro_read_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      stored_match[m] = stored[m].valid && (stored[m].tag == held_line[m][41:10]);
      buffer_match[m] = 1'b0;
      for (int i = 0; i < INSERT_SLOTS; i++) begin
        buffer_match[m] = buffer_match[m] | (buffer_valid[i] && (buffer_line[i] == held_line[m]));
      end
      survive[m] = held_valid[m] && !stored_match[m] && !buffer_match[m];
    end
  end

  // ----------------------------------------------------------------------
  // Line order
  // ----------------------------------------------------------------------

  logic [3:0][1:0] rank;
  logic [2:0]      survivors;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      rank[m] = '0;
      for (int n = 0; n < 4; n++) begin
        if ((n != m) && survive[n] && (held_order[n] < held_order[m])) begin
          rank[m] = rank[m] + 2'd1;
        end
      end
    end
  end

  always_comb begin
    survivors = '0;
    for (int m = 0; m < 4; m++) begin
      survivors = survivors + 3'(survive[m]);
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cand_valid[k]  = (survivors > 3'(k));
      cand_line[k]   = '0;
      cand_thread[k] = '0;
      for (int m = 0; m < 4; m++) begin
        if (survive[m] && (rank[m] == 2'(k))) begin
          cand_line[k]   = cand_line[k] | held_line[m];
          cand_thread[k] = cand_thread[k] | held_thread[m];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Counter pulse
  // ----------------------------------------------------------------------

  logic [2:0] screened;

  always_comb begin
    screened = '0;
    for (int m = 0; m < 4; m++) begin
      screened = screened + 3'(held_valid[m] && !survive[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_filtered <= '0;
    end else begin
      count_filtered <= screened;
    end
  end

endmodule
