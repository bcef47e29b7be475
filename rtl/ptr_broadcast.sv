// Broadcast of setup words to the tile array, with per-tile credits and the drain start.
module ptr_broadcast
  import ptr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,

  // SETUP WORDS
  input  logic                              word_valid,
  input  logic                              word_end,
  input  logic [BCAST_WIDTH-1:0]            word_data,
  output logic                              word_take,

  // TILE BROADCAST, ONE COPY FOR ROWS 0-1 AND ONE FOR ROWS 2-3
  output logic [1:0]                        bcast_valid,
  output logic [1:0]                        bcast_end,
  output logic [1:0][BCAST_WIDTH-1:0]       bcast_data,
  input  logic [TILES-1:0]                  bcast_credit,

  // DRAIN
  input  logic [TILES-1:0]                  snap_done,
  output logic                              drain_start,
  input  logic                              slot_read_out,  // the oldest pixel memory slot has been read
  input  logic                              slot_ending     // the oldest slot's reads end before a new drain writes
);

  // TILE RETURN REGISTERS
  logic [TILES-1:0] credit_q;
  logic [TILES-1:0] snap_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      snap_q <= '0;
    end else begin
      credit_q <= bcast_credit;
      snap_q <= snap_done;
    end
  end

  // CREDITS AND BANKS
  logic             drain_now;
  logic [TILES-1:0] has_credit;
  logic [TILES-1:0] has_bank;

  assign word_take = word_valid & (&has_credit);

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [2:0] credits;
    logic [2:0] credits_next;
    logic [1:0] banks;                                  // full snapshot banks not yet drained
    logic [1:0] banks_next;

    assign credits_next = credits - {2'd0, word_take} + {2'd0, credit_q[tile]};
    assign banks_next = banks + {1'b0, snap_q[tile]} - {1'b0, drain_now};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 3'(QUEUE_DEPTH);
        has_credit[tile] <= 1'b1;
        banks <= '0;
        has_bank[tile] <= 1'b0;
      end else begin
        credits <= credits_next;
        has_credit[tile] <= credits_next != '0;
        banks <= banks_next;
        has_bank[tile] <= banks_next != '0;
      end
    end
  end

  // BROADCAST REGISTERS
  // A marker loads the data registers too, with whatever its FIFO entry holds, to keep the FIFO's
  // read pointer off their enables. The tiles ignore the data of a marker.
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                   data_clk;
    logic [BCAST_WIDTH-1:0] copy_data;

    ptr_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (word_take || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bcast_valid[copy] <= 1'b0;
        bcast_end[copy] <= 1'b0;
      end else begin
        bcast_valid[copy] <= word_take;
        bcast_end[copy] <= word_take & word_end;
      end
    end

    always_ff @(posedge data_clk) begin
      if (word_take) begin
        copy_data <= word_data;
      end
    end

    assign bcast_data[copy] = copy_data;
  end

  // DRAIN START
  // A drain writes its memory every cycle for 32 cycles, and writes go before reads. A drain that
  // starts while the bin two earlier, in the same memory, still has reads left stalls the output
  // for the whole drain. A third slot is therefore taken only when those reads end before the
  // drain's first write, and the fourth never is. With the output ready this never delays a drain.
  logic [4:0] gap;                                      // cycles left before the next pulse may go
  logic [2:0] slots_used;                               // pixel memory slots drained and not yet read
  logic       slot_free;

  assign slot_free = (slots_used < 3'd2) | ((slots_used == 3'd2) & slot_ending);
  assign drain_now = (&has_bank) & (gap == '0) & slot_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap <= '0;
      slots_used <= '0;
      drain_start <= 1'b0;
    end else begin
      if (drain_now) begin
        gap <= 5'd31;
      end else if (gap != '0) begin
        gap <= gap - 5'd1;
      end
      slots_used <= slots_used + {2'd0, drain_now} - {2'd0, slot_read_out};
      drain_start <= drain_now;
    end
  end

endmodule
