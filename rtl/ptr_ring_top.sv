// Top node of the register ring: status registers, the ring side of the write hold and the master port.
module ptr_ring_top
  import ptr_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,          // synchronized ring reset

  // MASTER PORT
  input  logic                   ring_in_valid,
  input  logic [RING_WIDTH-1:0]  ring_in_data,
  output logic                   ring_in_ready,
  output logic                   ring_out_valid,
  output logic [RING_WIDTH-1:0]  ring_out_data,

  // TILE RING
  output logic                   ring_tx_valid,       // to tile 0
  output logic [RING_WIDTH-1:0]  ring_tx_data,
  input  logic                   ring_rx_valid,       // from tile 15
  input  logic [RING_WIDTH-1:0]  ring_rx_data,

  // HOLD
  output logic                   hold_request,
  input  logic                   hold_grant,          // core domain

  // STATUS, CORE DOMAIN
  // Sampled only while the hold is granted, when the core is idle and they change only at a core reset.
  input  logic [15:0]            drop_count,
  input  logic [15:0]            bin_counter
);

  // The tile nodes leave reset through the top's tile reset register and their own pin register.
  // Three stages here make this node leave reset after every tile node, one cycle late.
  localparam int RESET_STAGES = 3;

  // The grant synchronizer has two stages, so a grant level seen in the first two cycles
  // after a withdrawal can be older than the withdrawal and is not trusted.
  localparam int SYNC_STAGES = 2;

  localparam int TIMEOUT = 1024;
  localparam int NODE_WIDTH = RING_REFUSED_BIT - RING_NODE_LSB;
  localparam int ADDRESS_WIDTH = RING_DONE_BIT - RING_REG_LSB;

  // NODE RESET
  logic [RESET_STAGES-1:0] reset_delay;
  logic                    node_rst_n;

  always_ff @(posedge ring_clk) begin
    reset_delay <= {reset_delay[RESET_STAGES-2:0], ring_rst_n};
  end

  assign node_rst_n = reset_delay[RESET_STAGES-1];

  // The master port registers enter reset straight from the synchronizer and leave it with the
  // node, so ring_in_ready falls as early as the core's ports do and rises only after every node.
  logic port_rst_n;

  assign port_rst_n = ring_rst_n & node_rst_n;

  // GRANT SYNCHRONIZER
  logic grant;

  ptr_sync #(
    .WIDTH (1)
  ) u_grant_sync (
    .clk      (ring_clk),
    .rst_n    (node_rst_n),
    .data_in  (hold_grant),
    .data_out (grant)
  );

  // NODE 0 ACTION
  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    HELD,
    RELEASE
  } hold_state_t;

  hold_state_t             state;
  logic [RING_WIDTH-1:0]   kept;                      // word waiting for the grant
  logic                    take;
  logic                    take_needs_hold;
  logic                    take_reads_node;
  logic                    kept_reads_node;
  logic                    take_to_wait;
  logic [RING_WIDTH-1:0]   source;
  logic [RING_WIDTH-1:0]   acted;
  logic [15:0]             register_value;

  assign take = ring_in_valid & ring_in_ready;
  assign take_needs_hold = ring_in_data[RING_WRITE_BIT] | (ring_in_data[RING_NODE_LSB +: NODE_WIDTH] == NODE_WIDTH'(RING_NODE_TOP));
  assign take_reads_node = ~ring_in_data[RING_WRITE_BIT] & (ring_in_data[RING_NODE_LSB +: NODE_WIDTH] == NODE_WIDTH'(RING_NODE_TOP));
  assign kept_reads_node = ~kept[RING_WRITE_BIT] & (kept[RING_NODE_LSB +: NODE_WIDTH] == NODE_WIDTH'(RING_NODE_TOP));
  assign source = (state == WAIT) ? kept : ring_in_data;

  // STATUS SAMPLES
  // A core reset under the hold clears the counters at a clk edge that the ring cannot see in time, since
  // the synchronized grant stays high for up to two ring edges after it, and a 4-cycle reset may not show
  // at all. The counters therefore reach a node 0 read only through two samples, taken at consecutive
  // ring edges of the current grant, that agree: both have settled for a ring cycle, and no clear lies
  // between them.
  logic [31:0]             status_live;
  logic [31:0]             status_sample;
  logic [31:0]             status_prior;
  logic [1:0]              grant_samples;             // samples taken under the current grant, up to 2
  logic                    status_ready;

  assign status_live = {drop_count, bin_counter};

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      status_sample <= '0;
      status_prior <= '0;
      grant_samples <= '0;
    end else if (grant) begin
      status_sample <= status_live;
      status_prior <= status_sample;
      if (grant_samples != 2'd2) begin
        grant_samples <= grant_samples + 2'd1;
      end
    end else begin
      grant_samples <= '0;
    end
  end

  assign status_ready = grant & (grant_samples == 2'd2) & (status_sample == status_prior);

  // A word that needs the hold waits, as from IDLE, once a core reset has cleared the grant under the hold.
  // A node 0 read also waits while the samples are not ready.
  assign take_to_wait = take & take_needs_hold & ((state == IDLE) | ((state == HELD) & (~grant | (take_reads_node & ~status_ready))));

  always_comb begin
    case (source[RING_REG_LSB +: ADDRESS_WIDTH])
      8'h00:   register_value = 16'(EVALUATORS);
      8'h01:   register_value = status_sample[31:16];
      8'h02:   register_value = status_sample[15:0];
      default: register_value = '0;
    endcase
  end

  always_comb begin
    acted = source;
    if ((source[RING_NODE_LSB +: NODE_WIDTH] == NODE_WIDTH'(RING_NODE_TOP)) & ~source[RING_REFUSED_BIT]) begin
      acted[RING_DONE_BIT] = 1'b1;
      if (!source[RING_WRITE_BIT]) begin
        acted[15:0] = register_value;
      end
    end
  end

  // HOLD STATE
  hold_state_t             state_next;
  logic [9:0]              timer;
  logic [1:0]              settle;
  logic [5:0]              in_ring;                   // words sent to tile 0 and not yet returned, at most 34
  logic                    enter;
  logic                    refuse;
  logic                    rx_valid;                  // returned word from tile 15

  always_comb begin
    state_next = state;
    enter = 1'b0;
    refuse = 1'b0;
    case (state)
      IDLE: begin
        if (take_to_wait) begin
          state_next = WAIT;
        end else begin
          enter = take;
        end
      end
      WAIT: begin
        if (grant & (~kept_reads_node | status_ready)) begin
          state_next = HELD;
          enter = 1'b1;
        end else if (timer == 10'(TIMEOUT - 1)) begin
          state_next = RELEASE;
          enter = 1'b1;
          refuse = 1'b1;
        end
      end
      HELD: begin
        if (take_to_wait) begin
          state_next = WAIT;
        end else begin
          enter = take;
        end
        if (~take & ((in_ring == '0) | ((in_ring == 6'd1) & rx_valid))) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if ((settle == 2'(SYNC_STAGES)) & ~grant) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      state <= IDLE;
      hold_request <= 1'b0;
      timer <= '0;
      settle <= '0;
    end else begin
      state <= state_next;
      hold_request <= (state_next == WAIT) | (state_next == HELD);
      if (state == WAIT) begin
        timer <= timer + 10'd1;
      end else begin
        timer <= '0;
      end
      if (state != RELEASE) begin
        settle <= '0;
      end else if (settle != 2'(SYNC_STAGES)) begin
        settle <= settle + 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!port_rst_n) begin
      ring_in_ready <= 1'b0;
    end else begin
      ring_in_ready <= (state_next == IDLE) | (state_next == HELD);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (take_to_wait) begin
      kept <= ring_in_data;
    end
  end

  // RING REGISTERS
  logic [RING_WIDTH-1:0]   rx_data;

  always_ff @(posedge ring_clk) begin
    if (!node_rst_n) begin
      ring_tx_valid <= 1'b0;
      rx_valid <= 1'b0;
      in_ring <= '0;
    end else begin
      ring_tx_valid <= enter;
      rx_valid <= ring_rx_valid;
      in_ring <= in_ring + {5'd0, enter} - {5'd0, rx_valid};
    end
    if (!port_rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= rx_valid;
    end
    if (enter) begin
      ring_tx_data <= refuse ? (kept | (RING_WIDTH'(1) << RING_REFUSED_BIT)) : acted;
    end
    if (ring_rx_valid) begin
      rx_data <= ring_rx_data;
    end
    if (rx_valid) begin
      ring_out_data <= rx_data;
    end
  end

endmodule
