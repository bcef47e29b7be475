// Pixel output: the two pixel staging memories, their read-out and the pixel stream.
module ptr_pixel_out
  import ptr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // PIXEL MEMORY WRITE
  input  logic                         write_enable,
  input  logic                         write_bank,
  input  logic [5:0]                   write_address,
  input  logic [PIXEL_WIDTH-1:0]       write_data,
  input  logic                         bin_written,

  // PIXEL STREAM
  output logic [PIXEL_WIDTH-1:0]       pixel_tdata,
  output logic                         pixel_tvalid,
  output logic                         pixel_tlast,
  input  logic                         pixel_tready,

  // STATUS
  output logic                         slot_read_out,
  output logic                         slot_ending,     // the oldest slot's reads end before a new drain writes
  output logic                         bin_sent
);

  // Three entries cover the cycle of memory latency and the cycle of the registered space count.
  localparam int FIFO_DEPTH = 3;

  // Cycles from a drain decision to that drain's first memory write: the drain_start register,
  // the tile's drain latency, the collect input register and the first half pixel.
  localparam int FIRST_WRITE = DRAIN_LATENCY + 3;

  // READ ISSUE
  logic [2:0] bins_ready;                               // written bins not yet read
  logic [1:0] read_bin;
  logic [4:0] read_beat;
  logic [1:0] space;
  logic       read_issue;
  logic       pop;

  assign read_issue = (bins_ready != '0) & (space != '0) & ~(write_enable & (write_bank == read_bin[0]));
  assign slot_read_out = read_issue & (read_beat == 5'd31);
  assign slot_ending = (bins_ready != '0) & (read_beat >= 5'(32 - FIRST_WRITE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bins_ready <= '0;
      read_bin <= '0;
      read_beat <= '0;
      space <= 2'(FIFO_DEPTH);
    end else begin
      bins_ready <= bins_ready + {2'd0, bin_written} - {2'd0, slot_read_out};
      if (read_issue) begin
        read_beat <= read_beat + 5'd1;
      end
      if (slot_read_out) begin
        read_bin <= read_bin + 2'd1;
      end
      space <= space - {1'b0, read_issue} + {1'b0, pop};
    end
  end

  // PIXEL MEMORIES
  logic [1:0][PIXEL_WIDTH-1:0] bank_data;

  for (genvar bank = 0; bank < 2; bank++) begin : g_pixel
    logic write_here;
    logic read_here;

    assign write_here = write_enable & (write_bank == bank);
    assign read_here = read_issue & (read_bin[0] == bank);

    ptr_sram_64x256 u_sram (
      .clk          (clk),
      .chip_enable  (write_here | read_here),
      .write_enable (write_here),
      .address      (write_here ? write_address : {read_bin[1], read_beat}),
      .write_data   (write_data),
      .read_data    (bank_data[bank])
    );
  end

  // READ RETURN
  logic read_valid;
  logic read_bank;
  logic read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_issue;
    end
    if (read_issue) begin
      read_bank <= read_bin[0];
      read_last <= read_beat == 5'd31;
    end
  end

  // BEAT FIFO
  logic [FIFO_DEPTH-1:0][PIXEL_WIDTH-1:0] fifo_data;
  logic [FIFO_DEPTH-1:0]                  fifo_last;
  logic [1:0]                             write_pointer;
  logic [1:0]                             read_pointer;
  logic [1:0]                             fifo_count;
  logic                                   fifo_valid;
  logic [PIXEL_WIDTH-1:0]                 head_data;
  logic                                   head_last;
  logic                                   output_load;
  logic                                   output_valid;

  assign fifo_valid = fifo_count != '0;
  assign output_load = ~output_valid | pixel_tready;
  assign pop = output_load & fifo_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (read_valid) begin
        write_pointer <= (write_pointer == 2'(FIFO_DEPTH - 1)) ? '0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'(FIFO_DEPTH - 1)) ? '0 : read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + {1'b0, read_valid} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      fifo_data[write_pointer] <= bank_data[read_bank];
      fifo_last[write_pointer] <= read_last;
    end
  end

  always_comb begin
    case (read_pointer)
      2'd1: begin
        head_data = fifo_data[1];
        head_last = fifo_last[1];
      end
      2'd2: begin
        head_data = fifo_data[2];
        head_last = fifo_last[2];
      end
      default: begin
        head_data = fifo_data[0];
        head_last = fifo_last[0];
      end
    endcase
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      pixel_tlast <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= fifo_valid;
      end
      if (pop) begin
        pixel_tlast <= head_last;
      end
    end
    if (pop) begin
      pixel_tdata <= head_data;
    end
  end

  // The pin falls with the reset itself, a cycle before the output register takes it.
  assign pixel_tvalid = output_valid & rst_n;

  assign bin_sent = pixel_tvalid & pixel_tready & pixel_tlast;

endmodule
