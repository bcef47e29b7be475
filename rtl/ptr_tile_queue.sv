// Input queue of broadcast words, returning one credit for every word that leaves.
module ptr_tile_queue
  import ptr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= stored || push_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (from_storage) begin
      head_end <= stored_end;
      head_data <= stored_data;
    end else if (head_load && push_valid) begin
      head_end <= push_end;
      head_data <= push_data;
    end
  end

  // STORAGE WRITE
  always_ff @(posedge clk) begin
    if (to_storage) begin
      entry_end[write_pointer] <= push_end;
      entry_data[write_pointer] <= push_data;
    end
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
