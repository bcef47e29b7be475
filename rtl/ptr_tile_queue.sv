// Input queue of broadcast words, returning one credit for every word that leaves.
module ptr_tile_queue
  import ptr_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_clk,    // ungated, for the storage and head gates
  input  logic                   rst_n,
  input  logic                   scan_en,

  // WRITE SIDE
  input  logic                   push_valid,
  input  logic                   push_end,
  input  logic [BCAST_WIDTH-1:0] push_data,

  // READ SIDE
  output logic                   head_valid,
  output logic                   head_end,
  output logic [BCAST_WIDTH-1:0] head_data,
  input  logic                   head_ready,
  output logic                   pop
);

  // The head register is one of the entries, so the reader sees a flop and the queue still holds QUEUE_DEPTH words.
  localparam int STORAGE_DEPTH = QUEUE_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORAGE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(STORAGE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(STORAGE_DEPTH - 1);

  logic [STORAGE_DEPTH-1:0] entry_end;
  logic [BCAST_WIDTH-1:0]   entry_data [STORAGE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic                     stored;
  logic                     head_load;
  logic                     from_storage;
  logic                     to_storage;

  assign stored = count != '0;
  assign pop = head_valid && head_ready;
  assign head_load = !head_valid || pop;
  assign from_storage = head_load && stored;
  assign to_storage = push_valid && (stored || !head_load);

  // STORAGE READ
  logic                   stored_end;
  logic [BCAST_WIDTH-1:0] stored_data;

  always_comb begin
    stored_end = 1'b0;
    stored_data = '0;
    for (int i = 0; i < STORAGE_DEPTH; i++) begin
      stored_end = stored_end | (read_pointer == POINTER_WIDTH'(i) && entry_end[i]);
      stored_data = stored_data | ({BCAST_WIDTH{read_pointer == POINTER_WIDTH'(i)}} & entry_data[i]);
    end
  end

  // HEAD REGISTER
  logic head_data_load;
  logic head_clk;

  assign head_data_load = from_storage || (head_load && push_valid);

  ptr_clock_gate u_head_gate (
    .clk         (core_clk),
    .enable      (head_data_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= stored || push_valid;
    end
  end

  always_ff @(posedge head_clk) begin
    if (from_storage) begin
      head_end <= stored_end;
      head_data <= stored_data;
    end else if (head_load && push_valid) begin
      head_end <= push_end;
      head_data <= push_data;
    end
  end

  // STORAGE WRITE
  // Each entry has a gate of its own, opened only in the cycle that writes it.
  for (genvar i = 0; i < STORAGE_DEPTH; i++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = to_storage && write_pointer == POINTER_WIDTH'(i);

    ptr_clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (entry_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic                   word_end;
    logic [BCAST_WIDTH-1:0] word_data;

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        word_end <= push_end;
        word_data <= push_data;
      end
    end

    assign entry_end[i] = word_end;
    assign entry_data[i] = word_data;
  end

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (to_storage) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
      end
      if (to_storage && !from_storage) begin
        count <= count + 1'b1;
      end else if (from_storage && !to_storage) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
