`timescale 1ns/1ps

module convolver_tb;
  import convolver_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_EVENTS = 2048;
  localparam int MAX_ENTRIES = 8192;
  localparam real IN_PERIOD = 3.255;
  localparam real LANE_PERIOD = 8.138;
  localparam int EPOCH_SKIP_LIMIT = 24;        // outputs an epoch may lose at its end
  localparam int TAIL_LIMIT = 12;              // outputs still inside the block when the run ends
  localparam int RESYNC_SKIP_LIMIT = 64;
  localparam int RESYNC_WINDOW = 160;          // in-order outputs after a resync mark before it lapses
  localparam int FIRST_OUTPUT_LIMIT = 12;      // lane edges from a reset release to the first output

  // EVENT CODES
  localparam int LANE_RESET_LOW = 1;
  localparam int LANE_RESET_HIGH = 2;
  localparam int LANE_CLOCK_STOP = 3;
  localparam int LANE_CLOCK_START = 4;
  localparam int STROBE_MODE = 5;
  localparam int MEASURE_START = 6;
  localparam int MEASURE_END = 7;
  localparam int RUN_END = 8;
  localparam int EPOCH_MARK = 9;
  localparam int FIRST_OUTPUT = 10;
  localparam int STATUS_CHECK = 11;

  // DUT
  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   in_clk = 1'b0;
  logic                   in_rst_n = 1'b0;
  logic [95:0]            probe_data = '0;
  logic [1:0]             probe_type = '0;
  logic                   probe_valid = 1'b0;
  logic                   frame_strobe = 1'b0;
  logic                   status_ready;
  logic [LANES-1:0]       status_lane_enabled;
  logic                   status_strobe_error;
  logic                   status_sample_error;
  logic                   status_packet_error;
  logic                   status_segment_dropped;
  logic                   status_ingest_overflow;
  logic [LANES-1:0]       status_underrun;
  logic [LANES-1:0]       status_lane_overflow;
  logic [LANES-1:0]       lane_clk = '0;
  logic [LANES-1:0]       lane_rst_n = '0;
  logic [31:0]            lane_data [LANES];
  logic [LANES-1:0]       lane_valid;
  logic [SCAN_CHAINS-1:0] scan_out;

  convolver dut (
    .core_clk               (core_clk),
    .core_rst_n             (core_rst_n),
    .in_clk                 (in_clk),
    .in_rst_n               (in_rst_n),
    .probe_data             (probe_data),
    .probe_type             (probe_type),
    .probe_valid            (probe_valid),
    .frame_strobe           (frame_strobe),
    .status_ready           (status_ready),
    .status_lane_enabled    (status_lane_enabled),
    .status_strobe_error    (status_strobe_error),
    .status_sample_error    (status_sample_error),
    .status_packet_error    (status_packet_error),
    .status_segment_dropped (status_segment_dropped),
    .status_ingest_overflow (status_ingest_overflow),
    .status_underrun        (status_underrun),
    .status_lane_overflow   (status_lane_overflow),
    .lane_clk0              (lane_clk[0]),
    .lane_clk1              (lane_clk[1]),
    .lane_clk2              (lane_clk[2]),
    .lane_clk3              (lane_clk[3]),
    .lane_clk4              (lane_clk[4]),
    .lane_clk5              (lane_clk[5]),
    .lane_clk6              (lane_clk[6]),
    .lane_clk7              (lane_clk[7]),
    .lane_rst_n0            (lane_rst_n[0]),
    .lane_rst_n1            (lane_rst_n[1]),
    .lane_rst_n2            (lane_rst_n[2]),
    .lane_rst_n3            (lane_rst_n[3]),
    .lane_rst_n4            (lane_rst_n[4]),
    .lane_rst_n5            (lane_rst_n[5]),
    .lane_rst_n6            (lane_rst_n[6]),
    .lane_rst_n7            (lane_rst_n[7]),
    .lane_data0             (lane_data[0]),
    .lane_data1             (lane_data[1]),
    .lane_data2             (lane_data[2]),
    .lane_data3             (lane_data[3]),
    .lane_data4             (lane_data[4]),
    .lane_data5             (lane_data[5]),
    .lane_data6             (lane_data[6]),
    .lane_data7             (lane_data[7]),
    .lane_valid0            (lane_valid[0]),
    .lane_valid1            (lane_valid[1]),
    .lane_valid2            (lane_valid[2]),
    .lane_valid3            (lane_valid[3]),
    .lane_valid4            (lane_valid[4]),
    .lane_valid5            (lane_valid[5]),
    .lane_valid6            (lane_valid[6]),
    .lane_valid7            (lane_valid[7]),
    .scan_en                (1'b0),
    .scan_in                ('0),
    .scan_out               (scan_out)
  );

  // CASE FILES
  string test_name;
  string case_dir;
  logic [103:0] stimulus [MAX_CYCLES];
  logic [63:0]  events [MAX_EVENTS];
  logic [35:0]  lane_file [MAX_ENTRIES + 1];
  logic [35:0]  expected [LANES * MAX_ENTRIES];
  int           entries [LANES];
  logic [31:0]  status_expected;
  logic [31:0]  status_mask;
  logic [31:0]  status_file [2];
  int           event_count;
  int           end_cycle;
  bit           loaded = 1'b0;
  int           failures = 0;

  function automatic bit readable(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR cannot read %s", path);
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string path;
    bit ok = 1'b1;

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=<run> given");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("trace_lane=%d", trace_lane));
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    path = {case_dir, "/", test_name, "/"};

    ok &= readable({path, "stimulus.hex"});
    ok &= readable({path, "events.hex"});
    ok &= readable({path, "status.hex"});
    for (int k = 0; k < LANES; k++) begin
      ok &= readable({path, $sformatf("lane%0d.hex", k)});
    end
    if (!ok) begin
      $display("BENCH FAIL");
      $finish;
    end

    foreach (events[i]) begin
      events[i] = '1;
    end
    $readmemh({path, "stimulus.hex"}, stimulus);
    $readmemh({path, "events.hex"}, events);
    $readmemh({path, "status.hex"}, status_file);
    status_expected = status_file[0];
    status_mask = status_file[1];

    for (int k = 0; k < LANES; k++) begin
      $readmemh({path, $sformatf("lane%0d.hex", k)}, lane_file);
      entries[k] = int'(lane_file[0]);
      if (entries[k] > MAX_ENTRIES) begin
        $display("ERROR lane %0d has %0d entries, the bench holds %0d", k, entries[k], MAX_ENTRIES);
        $display("BENCH FAIL");
        $finish;
      end
      for (int i = 0; i < entries[k]; i++) begin
        expected[k * MAX_ENTRIES + i] = lane_file[i + 1];
      end
    end

    event_count = 0;
    end_cycle = -1;
    while (event_count < MAX_EVENTS && events[event_count] != '1) begin
      if (int'(events[event_count][39:32]) == RUN_END) begin
        end_cycle = int'(events[event_count][31:0]);
      end
      event_count++;
    end
    if (end_cycle < 0 || end_cycle >= MAX_CYCLES) begin
      $display("ERROR %s has no usable end of run", path);
      $display("BENCH FAIL");
      $finish;
    end
    loaded = 1'b1;
  endtask

  // CLOCKS
  real core_period = 0.9042;

  initial begin
    longint half_fs;
    longint edge_fs;
    longint edge_ps;
    longint last_ps;

    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.9042;
    end
    half_fs = longint'(core_period * 1.0e6 / 2.0);
    edge_fs = 0;
    last_ps = 0;
    // Edges are placed on the nearest picosecond of an exact femtosecond
    // count, so the average period keeps the fraction of a picosecond.
    forever begin
      edge_fs += half_fs;
      edge_ps = (edge_fs + 500) / 1000;
      #((edge_ps - last_ps) / 1000.0);
      last_ps = edge_ps;
      core_clk = ~core_clk;
    end
  end

  initial begin
    forever begin
      #1.627;
      in_clk = 1'b1;
      #1.628;
      in_clk = 1'b0;
    end
  end

  bit [LANES-1:0] lane_running = '1;

  for (genvar k = 0; k < LANES; k++) begin : g_lane_clock
    initial begin
      #(0.4 + 1.013 * k);
      forever begin
        if (lane_running[k]) begin
          lane_clk[k] = 1'b1;
          #4.069;
          lane_clk[k] = 1'b0;
          #4.069;
        end else begin
          @(lane_running[k]);
        end
      end
    end
  end

  // STIMULUS AND EVENTS
  int  cycle_index = 0;
  int  event_index = 0;
  bit  core_live = 1'b0;
  int  core_count = 0;
  int  strobe_mode = 0;
  bit  measuring = 1'b0;
  bit  run_done = 1'b0;
  bit  release_request [LANES];
  bit  epoch_pending [LANES];
  int  epoch_start [LANES];                    // entry index of the next epoch start
  int  first_output_state [LANES];             // 1 armed, 2 reset seen
  bit  measuring_seen = 1'b0;
  int  trace_lane = -1;                        // +trace_lane=<k> lists that lane's outputs

  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_count = 0;
    core_live = 1'b1;
  endtask

  task automatic apply_event(logic [63:0] word);
    int code;
    int argument;
    code = int'(word[39:32]);
    argument = int'(word[47:40]);
    case (code)
      LANE_RESET_LOW: lane_rst_n[argument] = 1'b0;
      LANE_RESET_HIGH: release_request[argument] = 1'b1;
      LANE_CLOCK_STOP: lane_running[argument] = 1'b0;
      LANE_CLOCK_START: lane_running[argument] = 1'b1;
      STROBE_MODE: strobe_mode = argument;
      MEASURE_START: measuring = 1'b1;
      MEASURE_END: measuring = 1'b0;
      RUN_END: run_done = 1'b1;
      EPOCH_MARK: begin
        epoch_pending[argument] = 1'b1;
        epoch_start[argument] = int'(word[63:48]);
      end
      FIRST_OUTPUT: first_output_state[argument] = 1;
      STATUS_CHECK: check_status_now(word[52:48], argument[4:0]);
      default: begin
        $display("ERROR unknown event code %0d", code);
        failures++;
      end
    endcase
  endtask

  task automatic apply_row(int j);
    logic [103:0] row;
    row = stimulus[j];
    probe_data = row[95:0];
    probe_type = row[97:96];
    probe_valid = row[98];
    in_rst_n = !row[99];
    if (row[100]) begin
      core_rst_n = 1'b0;
      core_live = 1'b0;
    end else if (!core_rst_n) begin
      fork release_core(); join_none
    end
    while (event_index < event_count && int'(events[event_index][31:0]) <= j) begin
      apply_event(events[event_index]);
      event_index++;
    end
  endtask

  // Lane resets are released on a falling lane clock edge, away from the
  // edge that samples them.
  for (genvar k = 0; k < LANES; k++) begin : g_lane_release
    initial begin
      forever begin
        wait (release_request[k]);
        if (lane_running[k]) begin
          @(negedge lane_clk[k]);
        end
        lane_rst_n[k] = 1'b1;
        release_request[k] = 1'b0;
      end
    end
  end

  initial begin
    for (int k = 0; k < LANES; k++) begin
      release_request[k] = 1'b0;
      epoch_pending[k] = 1'b0;
      first_output_state[k] = 0;
    end
    load_case();
    apply_row(0);
    forever begin
      @(negedge in_clk);
      cycle_index++;
      if (cycle_index <= end_cycle + 1) begin
        apply_row(cycle_index);
      end
    end
  end

  // FRAME STROBE
  // Slot 0 is the fifth core edge after the release, and a strobe seen in
  // slot s lengthens that period by s cycles.
  int  slot0_edge = 5;
  bit  late_due = 1'b0;
  bit  strobe_sent_off = 1'b0;

  always @(posedge core_clk) begin
    if (core_live) begin
      core_count++;
    end
  end

  always @(negedge core_clk) begin
    int upcoming;
    frame_strobe = 1'b0;
    if (!core_live) begin
      slot0_edge = 5;
      late_due = 1'b0;
    end else begin
      upcoming = core_count + 1;
      if (late_due) begin
        frame_strobe = 1'b1;
        late_due = 1'b0;
        strobe_mode = 0;
        slot0_edge = upcoming + 9;
      end else begin
        case (strobe_mode)
          1: if (upcoming == slot0_edge - 1) begin
               frame_strobe = 1'b1;
               strobe_mode = 0;
               slot0_edge = upcoming + 9;
             end else if (upcoming == slot0_edge) begin
               slot0_edge += 9;
             end
          2: if (upcoming == slot0_edge) begin
               late_due = 1'b1;
             end
          default: if (upcoming == slot0_edge) begin
               frame_strobe = (strobe_mode == 0);
               slot0_edge += 9;
             end
        endcase
      end
    end
  end

  // CORE-SIDE PORT CHECKS
  int core_held = 0;
  int in_held = 0;

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      core_held++;
    end else begin
      core_held = 0;
    end
    if (!in_rst_n) begin
      in_held++;
    end else begin
      in_held = 0;
    end
    if ((core_held > 4 || in_held > 4) && status_ready) begin
      $display("ERROR %0.3f ns status_ready high while a reset is held", $realtime);
      failures++;
    end
    if (core_held > 4 && status_lane_enabled != '0) begin
      $display("ERROR %0.3f ns status_lane_enabled %02h during core reset", $realtime, status_lane_enabled);
      failures++;
    end
  end

  function automatic logic [31:0] status_word();
    return {status_lane_enabled, status_lane_overflow, status_underrun, 3'b000,
            status_strobe_error, status_ingest_overflow, status_segment_dropped,
            status_packet_error, status_sample_error};
  endfunction

  // Status changes go to the log to help place a failure in time.
  logic [31:0] status_seen = '0;

  always @(negedge core_clk) begin
    if (loaded && status_word() != status_seen) begin
      $display("%0.3f ns cycle %0d status %08h", $realtime, cycle_index, status_word());
      status_seen = status_word();
    end
  end

  task automatic check_status_now(logic [4:0] mask, logic [4:0] value);
    logic [4:0] seen;
    seen = status_word() >> 0;
    if (((seen ^ value) & mask) != '0) begin
      $display("ERROR %0.3f ns cycle %0d status bits [4:0] %05b, expected %05b under mask %05b",
               $realtime, cycle_index, seen, value, mask);
      failures++;
    end
  endtask

  // LANE CHECKS
  int  pointer [LANES];
  bit  unchecked [LANES];
  bit  resync [LANES];
  int  resync_seen [LANES];
  logic [31:0] hold [LANES][4];
  int  held [LANES];
  int  delivered [LANES];
  int  matched [LANES];
  int  lane_errors [LANES];
  int  since_assert [LANES];
  int  since_release [LANES];
  int  measured [LANES];
  real first_time [LANES];
  real last_time [LANES];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      pointer[k] = 0;
      unchecked[k] = 1'b0;
      resync[k] = 1'b0;
      resync_seen[k] = 0;
      held[k] = 0;
      delivered[k] = 0;
      matched[k] = 0;
      lane_errors[k] = 0;
      since_assert[k] = 0;
      since_release[k] = 0;
      measured[k] = 0;
    end
  end

  function automatic int tag_of(int k, int i);
    return int'(expected[k * MAX_ENTRIES + i][35:32]);
  endfunction

  function automatic logic [31:0] value_of(int k, int i);
    return expected[k * MAX_ENTRIES + i][31:0];
  endfunction

  task automatic lane_error(int k, string text);
    lane_errors[k]++;
    failures++;
    if (lane_errors[k] <= 6) begin
      $display("ERROR %0.3f ns lane %0d: %s", $realtime, k, text);
    end
    if (lane_errors[k] == 6) begin
      $display("ERROR lane %0d: further errors of this epoch not shown, lane no longer compared", k);
      unchecked[k] = 1'b1;
    end
  endtask

  task automatic start_epoch(int k);
    int skipped = 0;
    bit counting = !unchecked[k];
    for (int i = pointer[k]; i < epoch_start[k] && i < entries[k]; i++) begin
      if (tag_of(k, i) == 3) begin
        counting = 1'b0;
      end else if (tag_of(k, i) == 1) begin
        counting = 1'b1;
      end else if (tag_of(k, i) == 0 && counting) begin
        skipped++;
      end
    end
    if (epoch_start[k] >= entries[k] || tag_of(k, epoch_start[k]) != 1) begin
      lane_error(k, $sformatf("epoch mark names entry %0d, which is no epoch start", epoch_start[k]));
    end else if (skipped > EPOCH_SKIP_LIMIT) begin
      lane_error(k, $sformatf("%0d outputs before the epoch start were never delivered", skipped));
    end
    pointer[k] = epoch_start[k];
    unchecked[k] = 1'b0;
    resync[k] = 1'b0;
    held[k] = 0;
    lane_errors[k] = 0;
  endtask

  task automatic find_place(int k);
    bit found = 1'b0;
    for (int skip = 0; skip <= RESYNC_SKIP_LIMIT && !found; skip++) begin
      bit same = 1'b1;
      for (int j = 0; j < 4; j++) begin
        int i = pointer[k] + skip + j;
        if (i >= entries[k] || tag_of(k, i) != 0 || value_of(k, i) != hold[k][j]) begin
          same = 1'b0;
        end
      end
      if (same) begin
        found = 1'b1;
        pointer[k] += skip + 4;
        matched[k] += 4;
      end
    end
    if (!found) begin
      lane_error(k, $sformatf("after a resync mark, outputs %08h %08h %08h %08h match no place within %0d outputs of index %0d",
                              hold[k][0], hold[k][1], hold[k][2], hold[k][3], RESYNC_SKIP_LIMIT, pointer[k]));
      unchecked[k] = 1'b1;
    end
    resync[k] = 1'b0;
    held[k] = 0;
  endtask

  task automatic deliver(int k, logic [31:0] value);
    delivered[k]++;
    if (epoch_pending[k]) begin
      epoch_pending[k] = 1'b0;
      start_epoch(k);
    end
    if (unchecked[k]) begin
      return;
    end

    while (pointer[k] < entries[k] && tag_of(k, pointer[k]) != 0) begin
      case (tag_of(k, pointer[k]))
        1: resync[k] = 1'b0;
        2: begin
          resync[k] = 1'b1;
          resync_seen[k] = 0;
          held[k] = 0;
        end
        3: unchecked[k] = 1'b1;
        default: lane_error(k, $sformatf("bad tag at index %0d", pointer[k]));
      endcase
      pointer[k]++;
      if (unchecked[k]) begin
        return;
      end
    end

    if (pointer[k] >= entries[k]) begin
      lane_error(k, $sformatf("unexpected output %08h after the last expected one", value));
      return;
    end

    if (resync[k]) begin
      if (held[k] == 0 && value_of(k, pointer[k]) == value) begin
        pointer[k]++;
        matched[k]++;
        resync_seen[k]++;
        if (resync_seen[k] > RESYNC_WINDOW) begin
          resync[k] = 1'b0;
        end
      end else begin
        hold[k][held[k]] = value;
        held[k]++;
        if (held[k] == 4) begin
          find_place(k);
        end
      end
      return;
    end

    if (value_of(k, pointer[k]) != value) begin
      lane_error(k, $sformatf("output index %0d: expected %08h, got %08h", pointer[k], value_of(k, pointer[k]), value));
    end else begin
      matched[k]++;
    end
    pointer[k]++;
  endtask

  for (genvar k = 0; k < LANES; k++) begin : g_lane_check
    wire held_in_reset = !lane_rst_n[k] || !core_rst_n;

    // A reset that comes and goes while the lane clock is stopped still
    // counts, so the edge counts restart on the assertion itself.
    always @(posedge held_in_reset) begin
      since_release[k] = 0;
    end

    always @(posedge lane_clk[k]) begin
      if (held_in_reset) begin
        since_assert[k]++;
        since_release[k] = 0;
      end else begin
        since_assert[k] = 0;
        if (since_release[k] < 1000) begin
          since_release[k]++;
        end
      end
    end

    // Outputs are sampled on the falling edge, half a cycle after launch.
    // Nothing is judged before the power-up reset has been released, since
    // netlist runs start from random state.
    bit started = 1'b0;

    always @(negedge lane_clk[k]) begin
      if (!held_in_reset) begin
        started = 1'b1;
      end
      if (loaded && !run_done && started) begin
        if (!lane_valid[k] && lane_data[k] != '0) begin
          lane_error(k, $sformatf("lane_data %08h while lane_valid is low", lane_data[k]));
        end
        if (lane_valid[k] && held_in_reset && since_assert[k] >= 4) begin
          lane_error(k, "lane_valid high while the lane is held in reset");
        end
        if (lane_valid[k] && !held_in_reset && since_release[k] <= 4) begin
          lane_error(k, $sformatf("lane_valid high on edge %0d after the reset release", since_release[k]));
        end
        if (first_output_state[k] == 1 && held_in_reset) begin
          first_output_state[k] = 2;
        end
        if (first_output_state[k] == 2 && !held_in_reset && since_release[k] > 0) begin
          if (lane_valid[k]) begin
            first_output_state[k] = 0;
          end else if (since_release[k] > FIRST_OUTPUT_LIMIT) begin
            lane_error(k, $sformatf("no output within %0d edges of the reset release", FIRST_OUTPUT_LIMIT));
            first_output_state[k] = 0;
          end
        end
        if (lane_valid[k]) begin
          if (trace_lane == k) begin
            $display("%0.3f ns lane %0d output %08h", $realtime, k, lane_data[k]);
          end
          deliver(k, lane_data[k]);
          if (measuring) begin
            if (measured[k] == 0) begin
              first_time[k] = $realtime;
            end
            last_time[k] = $realtime;
            measured[k]++;
          end
        end
      end
    end
  end

  // END OF RUN
  // Outputs of the last epoch that were never delivered, up to the point
  // where the lane becomes unchecked.
  function automatic int tail_of(int k);
    int count = 0;
    int start = pointer[k];
    for (int i = 0; i < entries[k]; i++) begin
      if (tag_of(k, i) == 1 && i > start) begin
        start = i;
      end
    end
    for (int i = start; i < entries[k]; i++) begin
      if (tag_of(k, i) == 3) begin
        break;
      end else if (tag_of(k, i) == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  task automatic finish_run();
    logic [31:0] seen;
    logic [31:0] wrong;
    real slowest = 0.0;
    bit measured_any = 1'b0;

    for (int k = 0; k < LANES; k++) begin
      int tail = tail_of(k);
      if (status_expected[24 + k] && !unchecked[k] && tail > TAIL_LIMIT) begin
        lane_error(k, $sformatf("%0d expected outputs were never delivered (index %0d of %0d)",
                                tail, pointer[k], entries[k]));
      end
      $display("lane %0d: %0d outputs delivered, %0d compared equal", k, delivered[k], matched[k]);
    end

    seen = status_word();
    wrong = (seen ^ status_expected) & status_mask;
    if (wrong != '0) begin
      $display("ERROR status %08h, expected %08h under mask %08h (bits %08h differ)",
               seen, status_expected, status_mask, wrong);
      failures++;
    end
    if (!status_ready) begin
      $display("ERROR status_ready low at the end of the run");
      failures++;
    end

    for (int k = 0; k < LANES; k++) begin
      if (measured[k] > 1) begin
        real rate = (measured[k] - 1) * 1000.0 / (last_time[k] - first_time[k]);
        if (!measured_any || rate < slowest) begin
          slowest = rate;
        end
        measured_any = 1'b1;
      end else if (status_expected[24 + k] && measuring_seen) begin
        $display("ERROR lane %0d delivered no output in the measure window", k);
        failures++;
        slowest = 0.0;
        measured_any = 1'b1;
      end
    end
    if (measured_any) begin
      $display("FIGURE lane_msps %0.3f", slowest);
    end

    $display("%s: %0d errors", test_name, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  always @(posedge measuring) begin
    measuring_seen = 1'b1;
  end

  initial begin
    wait (run_done);
    finish_run();
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((end_cycle + 400) * IN_PERIOD);
    $display("ERROR watchdog: the run did not end by cycle %0d", end_cycle + 400);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
