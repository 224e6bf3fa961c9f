// Reset-order check of a lane's output FIFO, with both clocks and the partition pins driven as the top drives them.
module output_fifo_check (
  input wire free_edge_next,                  // the free-running core clock rises in the next step
  input wire lane_edge_next,
  input wire gate_open_next,                  // top registers, taken at the next free core edge
  input wire core_rst_n_next,
  input wire enable_next,
  input wire lane_rst_n,
  input wire total_valid
);

  localparam DEPTH = 8;
  localparam POINTER_BITS = 4;
  localparam MIN_CORE_EDGES = 8;              // free core edges from one lane edge to the next
  localparam MAX_CORE_EDGES = 10;

  // CLOCKS
  // A step is an instant. A clock that is high in a step rises in it, which
  // the formal script arranges for the design's flops, so the solver chooses
  // every order of edges and each core edge costs one step.
  reg free_edge;
  reg lane_clk;

  always @($global_clock) begin
    free_edge <= free_edge_next;
    lane_clk <= lane_edge_next;
  end

  // A step without an edge adds nothing, since the pins may change in any step.
  always @* assume (free_edge_next || lane_edge_next);

  // CLOCK RATIO
  // LANE_CLK is 8.138 ns and CORE_CLK 0.9042 ns, so nine core edges fall in a
  // lane period. One more or one fewer is allowed for jitter and phase.
  reg [3:0] core_edges;                       // free core edges since the last lane edge

  always @* begin
    if (lane_edge_next) begin
      assume (core_edges + free_edge_next >= MIN_CORE_EDGES);
    end
    if (free_edge_next && !lane_edge_next) begin
      assume (core_edges < MAX_CORE_EDGES);
    end
  end

  always @($global_clock) begin
    if (lane_edge_next) begin
      core_edges <= 0;
    end else if (free_edge_next) begin
      core_edges <= core_edges + 1;
    end
  end

  // TOP REGISTERS
  // The lane gate, the partition reset and ctrl_enable, each a register on the
  // free-running core clock. The core reset is asserted at power-up and closes
  // the gate at once, so the gate starts closed.
  reg gate_open = 0;
  reg core_rst_n;
  reg enable;

  always @($global_clock) begin
    if (free_edge_next) begin
      gate_open <= gate_open_next;
      core_rst_n <= core_rst_n_next;
      enable <= enable_next;
    end
  end

  // LANE GATE
  // The ICG cell passes an edge if its enable was high before the edge.
  reg  gate_before;
  wire core_clk = free_edge && gate_before;
  wire gated_edge_next = free_edge_next && gate_open;

  always @($global_clock) begin
    gate_before <= gate_open;
  end

  // PARTITION RESET AND ENABLE
  reg [2:0] reset_edges = 0;                  // gated edges that sampled core_rst_n low since it fell or the gate opened
  reg [1:0] closed_edges = 0;                 // free edges since the gate closed
  reg       enable_allowed = 0;               // a partition reset has ended since enable was last high

  wire       gate_opening = !gate_open && gate_open_next;
  wire       reset_ending = !core_rst_n && core_rst_n_next;
  wire [2:0] reset_edges_taken = reset_edges + (gated_edge_next && !core_rst_n && reset_edges != 4);

  always @* begin
    if (free_edge_next) begin
      // A lane start opens the gate with the partition reset already low.
      if (gate_opening) begin
        assume (!core_rst_n && !core_rst_n_next);
      end

      // The partition reset ends only in an open gate, after four gated edges.
      if (reset_ending) begin
        assume (gate_open && gate_open_next && reset_edges_taken == 4);
      end

      // At a core reset the gate closes at once and the synchronized core
      // reset clears the partition reset and ctrl_enable three edges later.
      if (!gate_open && closed_edges == 2) begin
        assume (!core_rst_n_next && !enable_next);
      end

      // ctrl_enable is the lane enable and the partition reset registered, so it
      // rises only after the partition reset, and falls at any edge.
      if (enable_next) begin
        assume (core_rst_n);
      end
      if (!enable && enable_next) begin
        assume (enable_allowed);
      end
    end
  end

  always @($global_clock) begin
    if (free_edge_next) begin
      reset_edges <= (core_rst_n_next || gate_opening) ? 3'd0 : reset_edges_taken;
      closed_edges <= (gate_open || gate_open_next) ? 2'd0 : closed_edges + (closed_edges != 2);
      if (reset_ending) begin
        enable_allowed <= 1'b1;
      end else if (enable && !enable_next) begin
        enable_allowed <= 1'b0;
      end
    end
  end

  // DESIGN
  // Data are abstracted to the write pointer at the write, so that order, loss
  // and duplication show in the delivered value.
  wire                    overflow;
  wire [31:0]             lane_data;
  wire                    lane_valid;
  wire                    write_reset_n;
  wire                    write_valid;
  wire                    fifo_full;
  wire                    read_reset_seen;
  wire                    read_reset_n;
  wire                    read_pop;
  wire                    fifo_empty;
  wire [POINTER_BITS-1:0] write_pointer;
  wire [POINTER_BITS-1:0] read_pointer;
  wire                    read_resets_released;   // no stage of the read side's reset chains holds a reset
  wire [POINTER_BITS-1:0] write_sequence;

  lane_output_probe output_side (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .total_valid          (total_valid),
    .total_i              ({{(21 - POINTER_BITS){1'b0}}, write_sequence}),
    .total_q              (21'd0),
    .overflow             (overflow),
    .lane_clk             (lane_clk),
    .lane_rst_n           (lane_rst_n),
    .enable               (enable),
    .lane_data            (lane_data),
    .lane_valid           (lane_valid),
    .write_reset_n        (write_reset_n),
    .write_valid          (write_valid),
    .fifo_full            (fifo_full),
    .read_reset_seen      (read_reset_seen),
    .read_reset_n         (read_reset_n),
    .read_pop             (read_pop),
    .fifo_empty           (fifo_empty),
    .write_pointer        (write_pointer),
    .read_pointer         (read_pointer),
    .read_resets_released (read_resets_released)
  );

  // The pointer that an output taken at the next gated edge is written at,
  // one edge later.
  assign write_sequence = write_reset_n ? write_pointer + (write_valid && !fifo_full) : 0;

  // SAMPLES BEFORE THE EDGE
  reg                    write_reset_n_before;
  reg                    read_reset_n_before;
  reg                    read_resets_released_before;
  reg                    read_pop_before;
  reg                    fifo_empty_before;
  reg [POINTER_BITS-1:0] read_pointer_before;
  reg                    lane_valid_before;
  reg [POINTER_BITS-1:0] lane_sequence_before;
  reg                    read_reset_seen_before;
  reg                    lane_rst_n_before;
  reg                    core_rst_n_before;

  always @($global_clock) begin
    write_reset_n_before <= write_reset_n;
    read_reset_n_before <= read_reset_n;
    read_resets_released_before <= read_resets_released;
    read_pop_before <= read_pop;
    fifo_empty_before <= fifo_empty;
    read_pointer_before <= read_pointer;
    lane_valid_before <= lane_valid;
    lane_sequence_before <= lane_data[16 +: POINTER_BITS];
    read_reset_seen_before <= read_reset_seen;
    lane_rst_n_before <= lane_rst_n;
    core_rst_n_before <= core_rst_n;
  end

  // EVENTS
  // The samples are not defined in the first step.
  reg first_step = 1;

  always @($global_clock) begin
    first_step <= 1'b0;
  end

  wire core_edge = core_clk && !first_step;
  wire lane_edge = lane_clk && !first_step;
  wire write_reset_event = core_edge && !write_reset_n_before;
  wire read_reset_event = lane_edge && !read_reset_n_before;
  wire read_running_edge = lane_edge && read_reset_n_before && read_resets_released_before;
  wire pop_event = read_running_edge && read_pop_before && !fifo_empty_before;
  wire drain_event = lane_edge && read_reset_n_before && !read_resets_released_before && read_pop_before && !fifo_empty_before;
  wire delivery_event = lane_edge && lane_valid_before;

  // PAIRING
  // A write-side reset that lasts several edges counts from its first edge,
  // since the write pointer stays 0 through it. The pairing says whether the
  // read side has been reset since that edge (held), has since run (running),
  // or has been reset again before the write side after popping entries that
  // the write side may have counted (broken). A read side whose reset chains
  // hold a reset that has not yet reached its logic is not counted as running,
  // and its pops are drains: its port is closed and its pointer is undefined
  // until that reset lands.
  localparam UNPAIRED = 2'd0;
  localparam HELD = 2'd1;
  localparam RUNNING = 2'd2;
  localparam BROKEN = 2'd3;

  reg       started = 0;                      // the write side has been reset since power-up
  reg       write_in_reset = 0;
  reg       drained = 0;
  reg [1:0] pairing = UNPAIRED;
  reg [1:0] pairing_now;

  wire write_reset_start = write_reset_event && !write_in_reset;
  wire write_leaving_reset = core_edge && write_reset_n_before && write_in_reset;
  wire started_now = started || write_reset_event;
  wire drained_now = read_reset_event ? 1'b0 : drained || drain_event;

  always @* begin
    pairing_now = pairing;
    if (write_reset_start) begin
      pairing_now = read_reset_event ? HELD : UNPAIRED;
    end else if (read_reset_event) begin
      pairing_now = pairing == RUNNING || pairing == BROKEN || (pairing == HELD && drained && read_reset_seen_before) ? BROKEN : HELD;
    end else if (read_running_edge && pairing == HELD) begin
      pairing_now = RUNNING;
    end
  end

  wire synced = pairing == HELD || pairing == RUNNING;
  wire synced_now = pairing_now == HELD || pairing_now == RUNNING;

  always @($global_clock) begin
    started <= started_now;
    if (core_edge) begin
      write_in_reset <= !write_reset_n_before;
    end
    drained <= drained_now;
    pairing <= pairing_now;
  end

  // COPIES AND POPS
  // A stage of the read side's copy of the write pointer is fresh once it was
  // sampled after the write side's reset began. The FIFO holds the entries
  // between the two pointers, and the write side counts from 0 until the read
  // side is paired with it.
  reg [2:0]              write_copy_fresh = 0;
  reg                    pop_fresh = 0;       // the last lane edge popped an entry of the current pairing
  reg [POINTER_BITS-1:0] pop_sequence = 0;

  wire [2:0] write_copy_fresh_now = write_reset_start ? 3'b000 :
                                    lane_edge ? {write_copy_fresh[1:0], started} : write_copy_fresh;
  wire                    pop_fresh_now = lane_edge ? pop_event && started && synced : pop_fresh;
  wire [POINTER_BITS-1:0] pop_sequence_now = lane_edge ? read_pointer_before : pop_sequence;
  wire [POINTER_BITS-1:0] entries = synced_now ? write_pointer - read_pointer : write_pointer;

  always @($global_clock) begin
    write_copy_fresh <= write_copy_fresh_now;
    pop_fresh <= pop_fresh_now;
    pop_sequence <= pop_sequence_now;
  end

  // RESET ORDER
  // These are proved for every depth.
`ifndef FIFO_CONTENT_ONLY
  always @* begin
    if (!first_step) begin
      // While the partition reset is low the read side is held in reset with
      // its port closed, also in a lane that was never clocked.
      if (!core_rst_n) begin
        read_side_held_in_partition_reset: assert (!read_resets_released && !lane_valid);
      end

      // The write side trusts its copy of the read pointer only after the read
      // side has been reset since the write side's own reset.
      if (started_now && read_reset_seen && pairing_now != BROKEN) begin
        read_pointer_copy_in_order: assert (synced_now);
      end

      // A running read side compares with a copy of the write pointer sampled
      // after the write side's last reset. One whose reset is already on its
      // way only drains, behind a closed port.
      if (started_now && synced_now && read_reset_n && read_resets_released) begin
        write_pointer_copy_defined: assert (write_copy_fresh_now[2]);
      end

      // Until the read side has been reset after the write side, the port is closed.
      if (started_now && !synced_now) begin
        port_closed_until_paired: assert (!lane_valid);
      end

      // Each delivery carries an entry popped at the lane edge before it, in
      // the current pairing.
      if (delivery_event && started) begin
        delivered_entry_paired: assert (pop_fresh);
      end
    end
  end
`endif

  // FIFO CONTENT
  // These take a bounded run, since the solver does not find the invariant
  // that ties the pointers to their synchronized copies.
`ifndef RESET_ORDER_ONLY
  always @* begin
    if (!first_step) begin
      // Pops never pass the write pointer and writes never lap the read
      // pointer, so nothing older than the write side's reset is read and no
      // entry is overwritten before it is read.
      if (started_now && pairing_now != BROKEN && !(synced_now && drained_now)) begin
        entries_in_range: assert (entries <= DEPTH);
      end

      // Deliveries come in pointer order, each exactly once.
      if (delivery_event && started) begin
        delivered_in_order: assert (lane_sequence_before == pop_sequence);
      end
    end
  end
`endif

  // COVERS
  reg [1:0] gate_openings = 0;
  reg       reset_in_traffic = 0;             // the read side was running when the write side's reset began

  always @($global_clock) begin
    if (free_edge_next && gate_opening && gate_openings != 3) begin
      gate_openings <= gate_openings + 1;
    end
    if (write_reset_start) begin
      reset_in_traffic <= pairing == RUNNING;
    end
  end

  always @* begin
    if (!first_step) begin
      // The write side leaves a reset that came in traffic while the old read side is still popping.
      cover_read_popping_at_write_release: cover (reset_in_traffic && write_leaving_reset && !synced && read_reset_n && read_pop && !fifo_empty);

      // A partition reset reaches the write side after it left its last reset and before the handshake completed.
      cover_reenable_during_handshake: cover (write_reset_start && !core_rst_n_before && started && !read_reset_seen_before && gate_openings >= 2);

      // lane_rst_n falls while outputs are being delivered and more are waiting.
      cover_lane_reset_in_traffic: cover (lane_rst_n_before && !lane_rst_n && pairing == RUNNING && lane_valid_before && entries > 1);

      // The first enable after power-up delivers an output.
      cover_first_enable_delivers: cover (gate_openings == 1 && delivery_event && pop_fresh);
    end
  end

endmodule
