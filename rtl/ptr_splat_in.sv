// Splat stream input with the two staging memories, their bin descriptors and the input counters.
module ptr_splat_in
  import ptr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // SPLAT STREAM
  input  logic [SPLAT_WIDTH-1:0]       splat_tdata,
  input  logic                         splat_tvalid,
  input  logic                         splat_tlast,
  output logic                         splat_tready,

  // HOLD
  input  logic                         take_bins,       // a header may be taken next cycle
  output logic                         header_taken,    // a header was taken in the last cycle

  // BIN DESCRIPTORS
  output logic [1:0]                   bin_valid,
  output logic [1:0][7:0]              bin_x,
  output logic [1:0][7:0]              bin_y,
  output logic [1:0][8:0]              bin_count,       // splats written so far
  output logic [1:0]                   bin_complete,
  input  logic                         bin_release,
  input  logic                         release_slot,

  // STAGING READ
  input  logic                         read_enable,
  input  logic                         read_bank,
  input  logic [7:0]                   read_address,
  output logic [SPLAT_WIDTH-1:0]       read_data,

  // COUNTERS
  output logic [15:0]                  drop_count,
  output logic [15:0]                  bin_counter
);

  // SKID BUFFER
  // Splats past the last kept one of a bin are counted and discarded at the port, so they never
  // wait behind kept splats for a staging write. A dropped last beat leaves the bin end pending.
  logic                    port_ready;
  logic                    port_take;
  logic                    port_header;                 // next beat on the port opens a bin
  logic                    header_take_now;
  logic                    port_header_next;
  logic [8:0]              port_count;                  // splats of the bin taken at the port
  logic [8:0]              port_count_next;
  logic                    port_full;
  logic                    port_full_next;
  logic                    port_drop;
  logic                    port_push;
  logic                    end_pending;                 // the bin ended on a dropped splat
  logic                    end_pending_next;
  logic                    end_take;
  logic                    beat_valid;
  logic                    beat_last;
  logic [SPLAT_WIDTH-1:0]  beat_data;
  logic                    beat_take;
  logic                    beat_load;
  logic                    skid_valid;
  logic                    skid_valid_next;
  logic                    skid_last;
  logic [SPLAT_WIDTH-1:0]  skid_data;

  // The pin falls with the reset itself, a cycle before the port register takes it.
  assign splat_tready = port_ready & rst_n;

  assign port_take = splat_tvalid & splat_tready;
  assign header_take_now = port_take & port_header;
  assign port_header_next = port_take ? splat_tlast : port_header;
  assign port_full = port_count == 9'(MAX_SPLATS);
  assign port_drop = port_take & ~port_header & port_full;
  assign port_push = port_take & ~port_drop;
  assign beat_load = ~beat_valid | beat_take;
  assign skid_valid_next = ~beat_load & (skid_valid | port_push);
  assign end_take = end_pending & ~beat_valid;
  assign end_pending_next = (end_pending & ~end_take) | (port_drop & splat_tlast);

  always_comb begin
    port_count_next = port_count;
    if (header_take_now) begin
      port_count_next = '0;
    end else if (port_take & ~port_full) begin
      port_count_next = port_count + 9'd1;
    end
  end

  assign port_full_next = port_count_next == 9'(MAX_SPLATS);

  // A header also waits for a pending bin end, so that the write stage closes the bin first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_header <= 1'b1;
      port_count <= '0;
      end_pending <= 1'b0;
      header_taken <= 1'b0;
      port_ready <= 1'b0;
      skid_valid <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      port_header <= port_header_next;
      port_count <= port_count_next;
      end_pending <= end_pending_next;
      header_taken <= header_take_now;
      port_ready <= (~port_header_next & port_full_next)
                  | (~skid_valid_next & (~port_header_next | (take_bins & ~end_pending_next)));
      skid_valid <= skid_valid_next;
      if (beat_load) begin
        beat_valid <= skid_valid | port_push;
      end
    end
  end

  // BEAT AND SKID GATES
  logic beat_clk;
  logic skid_clk;

  ptr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  ptr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // The data registers load without looking at splat_tvalid, to keep the pin off their enables.
  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_last <= skid_valid ? skid_last : splat_tlast;
    end
    if (!skid_valid) begin
      skid_last <= splat_tlast;
    end
  end

  always_ff @(posedge beat_clk) begin
    if (beat_load) begin
      beat_data <= skid_valid ? skid_data : splat_tdata;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!skid_valid) begin
      skid_data <= splat_tdata;
    end
  end

  // WRITE STAGE
  logic        write_slot;                              // descriptor and memory of the bin being written
  logic        write_header;                            // the next beat to write opens a bin
  logic [8:0]  write_index;
  logic        write_request;
  logic [1:0]  read_hit;
  logic        header_take;
  logic        splat_take;
  logic        bin_end;

  assign write_index = bin_count[write_slot];
  assign read_hit[0] = read_enable & ~read_bank;
  assign read_hit[1] = read_enable & read_bank;
  assign write_request = beat_valid & ~write_header;
  assign header_take = beat_valid & write_header & ~bin_valid[write_slot];
  assign splat_take = write_request & ~read_hit[write_slot];
  assign beat_take = header_take | splat_take;
  assign bin_end = (beat_take & beat_last) | end_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      write_header <= 1'b1;
    end else if (bin_end) begin
      write_slot <= ~write_slot;
      write_header <= 1'b1;
    end else if (header_take) begin
      write_header <= 1'b0;
    end
  end

  // BIN DESCRIPTORS
  for (genvar slot = 0; slot < 2; slot++) begin : g_descriptor
    logic open;
    logic written;

    assign open = header_take & (write_slot == slot);
    assign written = splat_take & (write_slot == slot);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bin_valid[slot] <= 1'b0;
      end else if (open) begin
        bin_valid[slot] <= 1'b1;
      end else if (bin_release & (release_slot == slot)) begin
        bin_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (open) begin
        bin_x[slot] <= beat_data[7:0];
        bin_y[slot] <= beat_data[15:8];
        bin_count[slot] <= '0;
      end else if (written) begin
        bin_count[slot] <= bin_count[slot] + 9'd1;
      end
      if (open) begin
        bin_complete[slot] <= beat_last;
      end else if (((splat_take & beat_last) | end_take) & (write_slot == slot)) begin
        bin_complete[slot] <= 1'b1;
      end
    end
  end

  // STAGING MEMORIES
  logic [1:0][SPLAT_WIDTH-1:0] bank_data;
  logic                        read_bank_q;

  for (genvar bank = 0; bank < 2; bank++) begin : g_staging
    logic       write_here;
    logic [7:0] address;

    assign write_here = write_request & (write_slot == bank) & ~read_hit[bank];
    assign address = read_hit[bank] ? read_address : write_index[7:0];

    ptr_sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (read_hit[bank] | write_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (beat_data),
      .read_data    (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank_q <= read_bank;
    end
  end

  assign read_data = bank_data[read_bank_q];

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      bin_counter <= '0;
    end else begin
      if (port_drop & (drop_count != 16'hffff)) begin
        drop_count <= drop_count + 16'd1;
      end
      if (header_taken) begin
        bin_counter <= bin_counter + 16'd1;
      end
    end
  end

endmodule
