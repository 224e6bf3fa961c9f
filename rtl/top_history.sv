// Sample history in twelve SRAMs, the cluster hold registers and the spine launch register.
module top_history
  import convolver_pkg::*;
#(
  parameter int STAGES = CLUSTERS + 11
) (
  input  logic                                core_clk,
  input  logic                                core_reset_n,
  input  logic                                check_reset_n,     // low while any reset stage is asserted, for assertions
  input  logic                                scan_en,

  // SCHEDULE
  input  logic                                take,
  input  logic [191:0]                        instant,
  input  logic [STAGES-1:0]                   stage,
  input  logic [DELAY_BITS-1:0]               write_address,
  input  logic [CLUSTERS-1:0][DELAY_BITS-1:0] read_address,
  input  logic [CLUSTERS-1:0]                 read_zero,
  input  logic [LANES-1:0]                    lane_process,   // lane takes this instant

  // SPINE
  output logic [SPINE_BITS-1:0]               spine_data,
  output logic [LANES-1:0]                    spine_valid,
  output logic [LANES-1:0]                    spine_first
);

  localparam int CLUSTER_BITS = $clog2(CLUSTERS);
  localparam int SAMPLE_WIDTH = 2 * SAMPLE_BITS;

  typedef struct packed {
    logic [BANK_GROUPS-1:0]  chip_enable;
    logic                    write_enable;
    logic [7:0]              row;
    logic                    zero;
    logic [CLUSTER_BITS-1:0] cluster;
  } access_t;

  // WRITE DATA
  // Loaded with the instant and held until the last slice is written at the
  // fourth edge after it.
  logic [SLICES-1:0][63:0] write_data_q;

  always_ff @(posedge core_clk) begin
    if (take) begin
      write_data_q <= instant;
    end
  end

  // SLICE 0 SCHEDULE
  // Access 0 writes the instant and access 1 + c reads cluster c, one per
  // slot. Slices 1 and 2 repeat slice 0 two and four edges later.
  access_t first_access;

  always_comb begin
    first_access = '0;
    if (stage[0]) begin
      first_access.chip_enable[write_address[9:8]] = 1'b1;
      first_access.write_enable = 1'b1;
      first_access.row = write_address[7:0];
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      if (stage[c + 1]) begin
        first_access.chip_enable[read_address[c][9:8]] = 1'b1;
        first_access.row = read_address[c][7:0];
        first_access.zero = read_zero[c];
        first_access.cluster = CLUSTER_BITS'(c);
      end
    end
  end

  // SLICE CONTROL
  access_t [SLICES-1:0]   access_q;
  access_t [SLICES-2:0]   between_q;
  logic [BANK_GROUPS-1:0] bank_gate_next;
  logic [BANK_GROUPS-1:0] bank_gate_enable_q;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      access_q <= '0;
      between_q <= '0;
      bank_gate_enable_q <= '0;
    end else begin
      access_q[0] <= first_access;
      for (int s = 1; s < SLICES; s++) begin
        between_q[s-1] <= access_q[s-1];
        access_q[s] <= between_q[s-1];
      end
      bank_gate_enable_q <= bank_gate_next;
    end
  end

  always_comb begin
    bank_gate_next = first_access.chip_enable;
    for (int s = 0; s < SLICES - 1; s++) begin
      bank_gate_next = bank_gate_next | between_q[s].chip_enable;
    end
  end

  // BANK GROUPS
  logic [BANK_GROUPS-1:0]                 bank_clk;
  logic [BANK_GROUPS-1:0][SLICES-1:0][63:0] read_data;

  for (genvar g = 0; g < BANK_GROUPS; g++) begin : banks
    clock_gate gate (
      .clk         (core_clk),
      .enable      (bank_gate_enable_q[g]),
      .test_enable (scan_en),
      .gated_clk   (bank_clk[g])
    );

    for (genvar s = 0; s < SLICES; s++) begin : slices
      sram_256x64 memory (
        .clk          (bank_clk[g]),
        .chip_enable  (access_q[s].chip_enable[g]),
        .write_enable (access_q[s].write_enable),
        .address      (access_q[s].row),
        .write_data   (write_data_q[s]),
        .read_data    (read_data[g][s])
      );
    end
  end

  // CAPTURE
  logic [SLICES-1:0]                    capture_q;
  logic [SLICES-1:0][BANK_GROUPS-1:0]   capture_select_q;
  logic [SLICES-1:0][CLUSTER_BITS-1:0]  capture_cluster_q;
  logic [SLICES-1:0][63:0]              slice_data;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      capture_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        capture_q[s] <= (|access_q[s].chip_enable) & ~access_q[s].write_enable;
      end
    end
  end

  // A read of unwritten history selects no bank, so the hold register loads zero.
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < SLICES; s++) begin
      capture_select_q[s] <= access_q[s].zero ? '0 : access_q[s].chip_enable;
      capture_cluster_q[s] <= access_q[s].cluster;
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_data[s] = '0;
      for (int g = 0; g < BANK_GROUPS; g++) begin
        slice_data[s] = slice_data[s] | ({64{capture_select_q[s][g]}} & read_data[g][s]);
      end
    end
  end

  // HOLD REGISTERS
  logic [CLUSTERS-1:0][SLICES-1:0][63:0] hold_q;

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (capture_q[s] && capture_cluster_q[s] == CLUSTER_BITS'(c)) begin
          hold_q[c][s] <= slice_data[s];
        end
      end
    end
  end

  // SPINE LAUNCH
  // Input i of cluster c is launched at the (5 + c + i)th edge after the
  // take, which is edge c + 3 + i counted from the slice 0 write.
  logic [CLUSTERS-1:0][SAMPLE_WIDTH-1:0] launch_next;
  logic [CLUSTERS-1:0][SAMPLE_WIDTH-1:0] launch_q;
  logic [CLUSTERS-1:0][INPUTS-1:0]       launch_select;
  logic [CLUSTERS-1:0][191:0]            hold_word;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      hold_word[c] = hold_q[c];
      launch_next[c] = '0;
      for (int i = 0; i < INPUTS; i++) begin
        launch_select[c][i] = stage[4 + c + i];
        launch_next[c] = launch_next[c] | ({SAMPLE_WIDTH{launch_select[c][i]}} & hold_word[c][SAMPLE_WIDTH*i +: SAMPLE_WIDTH]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    launch_q <= launch_next;
  end

  assign spine_data = launch_q;

  // SPINE CONTROL
  // Only lanes that take this instant see it. The flags are kept from the
  // fourth edge on, because a following take may change lane_process before
  // the last input is launched.
  logic [LANES-1:0] process_q;
  logic [LANES-1:0] spine_valid_q;
  logic [LANES-1:0] spine_first_q;
  logic             spine_window;

  assign spine_window = |stage[11:4];

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      process_q <= '0;
      spine_valid_q <= '0;
      spine_first_q <= '0;
    end else begin
      if (stage[3]) begin
        process_q <= lane_process;
      end
      spine_valid_q <= process_q & {LANES{spine_window}};
      spine_first_q <= process_q & {LANES{stage[4]}};
    end
  end

  assign spine_valid = spine_valid_q;
  assign spine_first = spine_first_q;

  // LATENCY CHECKS
  // Edges are counted from the one at which slice 0 samples the write of
  // the instant, as in the latency table.
  logic write_sampled;

  assign write_sampled = (|access_q[0].chip_enable) & access_q[0].write_enable;

  // An edge is judged only when every edge back to the one that its $past
  // reads was out of reset, so that no check reads a state from before a
  // reset took effect, or from before the first edge.
  localparam int CHECK_DEPTH = CLUSTERS + 2 * SLICES + INPUTS + 2;

  logic [CHECK_DEPTH-1:0] checked_q;          // check_reset_n on the edges before, newest in bit 0

  always_ff @(posedge core_clk) begin
    checked_q <= {checked_q[CHECK_DEPTH-2:0], check_reset_n};
  end

  for (genvar c = 0; c < CLUSTERS; c++) begin : latency_checks
    for (genvar s = 0; s < SLICES; s++) begin : reads
      read_edge : assert property (@(posedge core_clk)
        disable iff (check_reset_n !== 1'b1 || checked_q[c + 2 * s:0] !== '1)
        $past(write_sampled, c + 1 + 2 * s) == ((|access_q[s].chip_enable) & ~access_q[s].write_enable
                                                 & (access_q[s].cluster == CLUSTER_BITS'(c))));
    end
    for (genvar i = 0; i < INPUTS; i++) begin : inputs
      launch_edge : assert property (@(posedge core_clk)
        disable iff (check_reset_n !== 1'b1 || checked_q[c + 2 + i:0] !== '1)
        $past(write_sampled, c + 3 + i) == launch_select[c][i]);
    end
  end

endmodule
