// Clock-gate duty and register-bank loads on a top testbench run, bound into the design from outside.
package ptr_activity_pkg;

  bit              released;      // rst_n of the top has risen once
  longint unsigned core_cycles;   // core clock edges since then

  // Instance path of the module that holds the caller, levels above it.
  function automatic string scope_of(string path, int levels);
    int cut;
    cut = path.len();
    for (int level = 0; level < levels; level++) begin
      cut--;
      while (cut > 0 && path[cut] != ".") cut--;
    end
    return path.substr(0, cut - 1);
  endfunction

  function automatic real percent(longint unsigned part, longint unsigned whole);
    return whole == 0 ? 0.0 : 100.0 * real'(part) / real'(whole);
  endfunction

endpackage

// CORE CLOCK AND RESET OF THE TOP
// The release flag changes between clock edges, because the testbench drives rst_n a quarter period
// after an edge, so every counter starts at the same edge.
module ptr_activity_clock (
  input logic clk,
  input logic rst_n
);

  always @(posedge rst_n) begin
    ptr_activity_pkg::released = 1'b1;
  end

  always @(posedge clk) begin
    if (ptr_activity_pkg::released) ptr_activity_pkg::core_cycles++;
  end

  final begin
    $display("CORE %s cycles %0d", ptr_activity_pkg::scope_of($sformatf("%m"), 1), ptr_activity_pkg::core_cycles);
  end

endmodule

// CLOCK GATES
module ptr_gate_activity (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned edges;
  longint unsigned open;

  always @(posedge clk) begin
    if (ptr_activity_pkg::released) begin
      edges++;
      if (enable || test_enable) open++;
    end
  end

  final begin
    $display("GATE %s open %0d of %0d cycles %0.2f%%", ptr_activity_pkg::scope_of($sformatf("%m"), 1), open, edges,
             ptr_activity_pkg::percent(open, edges));
  end

endmodule

// REGISTER BANKS
// Counts, for each of COUNT banks of FLOPS registers, the edges of the unit's clock at which the bank
// loads and at which a clock gate of the bank would be open. Shares are of the core clock's edges.
module ptr_bank_activity #(
  parameter string BANK = "",
  parameter int    COUNT = 1,
  parameter int    FLOPS = 0,     // registers in each bank
  parameter int    LEVELS = 1     // instance levels between this counter and the unit
) (
  input logic             clk,
  input logic [COUNT-1:0] enable,
  input logic [COUNT-1:0] load
);

  longint unsigned enabled [COUNT];
  longint unsigned loaded [COUNT];
  string           unit;

  initial begin
    unit = ptr_activity_pkg::scope_of($sformatf("%m"), LEVELS);
  end

  always @(posedge clk) begin
    if (ptr_activity_pkg::released) begin
      for (int k = 0; k < COUNT; k++) begin
        if (enable[k]) enabled[k]++;
        if (load[k]) loaded[k]++;
      end
    end
  end

  final begin
    for (int k = 0; k < COUNT; k++) begin
      $display("BANK %s.%s%s flops %0d load %0d enable %0d of %0d cycles %0.2f%%",
               unit, BANK, COUNT > 1 ? $sformatf("[%0d]", k) : "",
               FLOPS, loaded[k], enabled[k], ptr_activity_pkg::core_cycles,
               ptr_activity_pkg::percent(loaded[k], ptr_activity_pkg::core_cycles));
    end
  end

endmodule

// PIXEL STATE ENTRIES
// An entry's gate opens on the registered select of any evaluator, while the data load also needs the
// depth window's write.
module ptr_pixel_rf_activity #(
  parameter int EVALUATORS = 3
) (
  input logic                                       clk,
  input logic [EVALUATORS-1:0][ptr_pkg::PIXELS-1:0] update_select,
  input logic [EVALUATORS-1:0]                      port_write
);

  logic [ptr_pkg::PIXELS-1:0] selected;
  logic [ptr_pkg::PIXELS-1:0] written;

  always_comb begin
    selected = '0;
    written = '0;
    for (int e = 0; e < EVALUATORS; e++) begin
      selected = selected | update_select[e];
      written = written | (update_select[e] & {ptr_pkg::PIXELS{port_write[e]}});
    end
  end

  ptr_bank_activity #(
    .BANK   ("entry"),
    .COUNT  (ptr_pkg::PIXELS),
    .FLOPS  (ptr_pkg::STATE_WIDTH),
    .LEVELS (2)
  ) u_entry (
    .clk    (clk),
    .enable (selected),
    .load   (written)
  );

endmodule

// BINDINGS
bind ptr_top ptr_activity_clock u_activity_clock (
  .clk   (clk),
  .rst_n (rst_n)
);

bind ptr_clock_gate ptr_gate_activity u_gate_activity (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);

// Tile
bind ptr_resolve ptr_bank_activity #(
  .BANK  ("snapshot_bank"),
  .COUNT (2),
  .FLOPS (ptr_pkg::PIXELS * ptr_pkg::SNAPSHOT_WIDTH)
) u_snapshot_activity (
  .clk    (clk),
  .enable ({snapshot && write_bank, snapshot && !write_bank}),
  .load   ({snapshot && write_bank, snapshot && !write_bank})
);

bind ptr_pixel_rf ptr_pixel_rf_activity #(
  .EVALUATORS (EVALUATORS)
) u_entry_activity (
  .clk           (clk),
  .update_select (update_select),
  .port_write    (port_write)
);

bind ptr_tile_queue ptr_bank_activity #(
  .BANK  ("storage_entry"),
  .COUNT (STORAGE_DEPTH),
  .FLOPS (ptr_pkg::BCAST_WIDTH + 1)
) u_storage_activity (
  .clk    (clk),
  .enable ({STORAGE_DEPTH{to_storage}} & (STORAGE_DEPTH'(1) << write_pointer)),
  .load   ({STORAGE_DEPTH{to_storage}} & (STORAGE_DEPTH'(1) << write_pointer))
);

bind ptr_tile_queue ptr_bank_activity #(
  .BANK  ("head"),
  .FLOPS (ptr_pkg::BCAST_WIDTH + 1)
) u_head_activity (
  .clk    (clk),
  .enable (from_storage || (head_load && push_valid)),
  .load   (from_storage || (head_load && push_valid))
);

bind ptr_cover ptr_bank_activity #(
  .BANK  ("stage1"),
  .FLOPS (172)
) u_stage1_activity (
  .clk    (clk),
  .enable (stage1_ready && in_valid),
  .load   (stage1_ready && in_valid)
);

bind ptr_cover ptr_bank_activity #(
  .BANK  ("stage2"),
  .FLOPS (287)
) u_stage2_activity (
  .clk    (clk),
  .enable (stage2_ready && stage1_valid),
  .load   (stage2_ready && stage1_valid)
);

bind ptr_issue ptr_bank_activity #(
  .BANK  ("splat"),
  .FLOPS (128)
) u_splat_activity (
  .clk    (clk),
  .enable (in_ready && in_valid),
  .load   (in_ready && in_valid)
);

// Top
bind ptr_splat_in ptr_bank_activity #(
  .BANK  ("beat"),
  .FLOPS (ptr_pkg::SPLAT_WIDTH + 1)
) u_beat_activity (
  .clk    (clk),
  .enable (beat_load),
  .load   (beat_load)
);

bind ptr_splat_in ptr_bank_activity #(
  .BANK  ("skid"),
  .FLOPS (ptr_pkg::SPLAT_WIDTH + 1)
) u_skid_activity (
  .clk    (clk),
  .enable (!skid_valid),
  .load   (!skid_valid)
);

bind ptr_setup ptr_bank_activity #(
  .BANK  ("s0"),
  .FLOPS (25)
) u_s0_activity (
  .clk    (clk),
  .enable (issue_read),
  .load   (issue_read)
);

bind ptr_setup ptr_bank_activity #(
  .BANK  ("s1"),
  .FLOPS (16)
) u_s1_activity (
  .clk    (clk),
  .enable (read_enable),
  .load   (read_enable)
);

bind ptr_setup ptr_bank_activity #(
  .BANK  ("s2"),
  .FLOPS (16 + ptr_pkg::SPLAT_WIDTH)
) u_s2_activity (
  .clk    (clk),
  .enable (s1_valid && !s1_end),
  .load   (s1_valid && !s1_end)
);

bind ptr_setup ptr_bank_activity #(
  .BANK  ("s3"),
  .FLOPS (118)
) u_s3_activity (
  .clk    (clk),
  .enable (s2_valid && !s2_end && !cull),
  .load   (s2_valid && !s2_end && !cull)
);

bind ptr_setup ptr_bank_activity #(
  .BANK  ("s4"),
  .FLOPS (262)
) u_s4_activity (
  .clk    (clk),
  .enable (s3_valid && !s3_end),
  .load   (s3_valid && !s3_end)
);

bind ptr_setup ptr_bank_activity #(
  .BANK  ("s5"),
  .FLOPS (168)
) u_s5_activity (
  .clk    (clk),
  .enable (s4_valid && !s4_end),
  .load   (s4_valid && !s4_end)
);

bind ptr_setup ptr_bank_activity #(
  .BANK  ("s6"),
  .FLOPS (210)
) u_s6_activity (
  .clk    (clk),
  .enable (s5_valid && !s5_end),
  .load   (s5_valid && !s5_end)
);

bind ptr_setup ptr_bank_activity #(
  .BANK  ("fifo_entry"),
  .COUNT (FIFO_DEPTH),
  .FLOPS (ptr_pkg::BCAST_WIDTH)
) u_fifo_activity (
  .clk    (clk),
  .enable ({FIFO_DEPTH{s6_valid && !s6_end}} & (FIFO_DEPTH'(1) << write_pointer)),
  .load   ({FIFO_DEPTH{s6_valid && !s6_end}} & (FIFO_DEPTH'(1) << write_pointer))
);

bind ptr_broadcast ptr_bank_activity #(
  .BANK  ("bcast_data"),
  .COUNT (2),
  .FLOPS (ptr_pkg::BCAST_WIDTH)
) u_bcast_activity (
  .clk    (clk),
  .enable ({2{word_take}}),
  .load   ({2{word_take}})
);

// Top output registers
bind ptr_collect ptr_bank_activity #(
  .BANK  ("data_q"),
  .COUNT (ptr_pkg::TILES),
  .FLOPS (ptr_pkg::DRAIN_WIDTH)
) u_return_activity (
  .clk    (clk),
  .enable (drain_valid),
  .load   (drain_valid)
);

bind ptr_collect ptr_bank_activity #(
  .BANK  ("low_q"),
  .FLOPS (ptr_pkg::TILES * ptr_pkg::DRAIN_WIDTH)
) u_low_activity (
  .clk    (clk),
  .enable (drain_now && !high_half),
  .load   (drain_now && !high_half)
);

bind ptr_collect ptr_bank_activity #(
  .BANK  ("high_q"),
  .FLOPS (LANES * ptr_pkg::DRAIN_WIDTH)
) u_high_activity (
  .clk    (clk),
  .enable (drain_now && high_half),
  .load   (drain_now && high_half)
);

bind ptr_pixel_out ptr_bank_activity #(
  .BANK  ("fifo_entry"),
  .COUNT (FIFO_DEPTH),
  .FLOPS (ptr_pkg::PIXEL_WIDTH + 1)
) u_fifo_activity (
  .clk    (clk),
  .enable ({FIFO_DEPTH{read_valid}} & (FIFO_DEPTH'(1) << write_pointer)),
  .load   ({FIFO_DEPTH{read_valid}} & (FIFO_DEPTH'(1) << write_pointer))
);

bind ptr_pixel_out ptr_bank_activity #(
  .BANK  ("pixel_tdata"),
  .FLOPS (ptr_pkg::PIXEL_WIDTH)
) u_output_activity (
  .clk    (clk),
  .enable (pop),
  .load   (pop)
);
