`timescale 1ns/1ps

module convolver_tb;
  import convolver_pkg::*;

  localparam int MAX_CYCLES = 16384;
  localparam int MAX_EVENTS = 2048;
  localparam int MAX_ENTRIES = 8192;
  localparam int EPOCH_SKIP_LIMIT = 24;        // outputs an epoch may lose at its end
  localparam int TAIL_LIMIT = 12;              // outputs still inside the block when the run ends
  localparam int RESYNC_SKIP_LIMIT = 64;
  localparam int RESYNC_WINDOW = 160;          // in-order outputs after a resync mark before it lapses
  localparam int FIRST_OUTPUT_LIMIT = 12;      // lane edges from a reset release to the first output
  localparam int FIFO_OUTPUTS = 8;             // outputs an output FIFO holds when it is full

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
  localparam int DELIVERED_CHECK = 12;
  localparam int KEPT_CHECK = 13;
  localparam int STATUS_WORD = 14;
  localparam int CORE_CLOCK_STOP = 15;
  localparam int CORE_CLOCK_START = 16;
  localparam int RESET_PHASE = 17;
  localparam int STOP_AT_ONCE = 0;             // CORE_CLOCK_STOP arguments
  localparam int STOP_AFTER_TAKE = 1;

  // STATUS TRACE KINDS
  localparam int MAX_TRACE = 4096;
  localparam int TRACE_PARSE = 1;
  localparam int TRACE_ENABLE = 2;
  localparam int TRACE_RESET = 3;
  localparam int TRACE_OPEN = 4;
  localparam int TRACE_CLOSE = 5;
  localparam int TRACE_IN_RESET = 6;
  localparam int TRACE_DROP = 7;
  localparam int TRACE_SEEN = 8;
  localparam int CLOSE_MUST = 1;               // close flags
  localparam int CLOSE_BY_TAKE = 2;
  localparam int CLOSE_BY_JUMP = 4;
  localparam int CLOSE_BY_EDGES = 8;
  localparam int NO_LANE = 15;
  localparam logic [23:0] TIMED_BITS = 24'hffff18;   // ingest, strobe, underrun and lane overflow
  localparam int STROBE_BIT = 4;
  localparam int INGEST_BIT = 3;
  localparam int UNDERRUN_EDGES = 9;           // edges from the take of an instant to its status bits
  localparam int OVERFLOW_EDGES = CLUSTERS + 20;
  localparam int STICKY_EDGES = 1;             // edges from a core reset's fall to the status it clears
  localparam int IN_READY_EDGES = 3;           // edges from an IN_CLK reset's fall to status_ready low
  localparam int READY_EDGES = 5;              // edges from the later release to status_ready
  localparam int IN_RESET_EDGES = 4;           // edges from an IN_CLK reset's fall to its segment drop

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
  logic [63:0]  trace [MAX_TRACE];
  int           trace_count;
  int           end_cycle;
  bit           loaded = 1'b0;
  int           failures = 0;
  int           status_comparisons = 0;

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
    ok &= readable({case_dir, "/status/", test_name, ".hex"});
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

    foreach (trace[i]) begin
      trace[i] = '1;
    end
    $readmemh({case_dir, "/status/", test_name, ".hex"}, trace);
    trace_count = 0;
    while (trace_count < MAX_TRACE && trace[trace_count] != '1) begin
      trace_count++;
    end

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
  // The specification's periods, or the speed grade's with +clocks=grade.
  // Sign-off appends +period_ns of the specification to every run, so the
  // grade overrides all three plusargs.
  real   core_period = 0.9042;
  real   in_period = 3.255;
  real   lane_period = 8.138;
  bit    grade = 1'b0;
  bit    clocks_set = 1'b0;
  string clocks_name = "specification";

  initial begin
    if ($value$plusargs("clocks=%s", clocks_name)) begin
      if (clocks_name == "grade") begin
        grade = 1'b1;
        core_period = 0.822;
        in_period = 2.9593;
        lane_period = 7.3982;
      end else begin
        $display("ERROR +clocks=%s is no clock setting, only +clocks=grade is", clocks_name);
        $display("BENCH FAIL");
        $finish;
      end
    end else begin
      clocks_name = "specification";
      void'($value$plusargs("period_ns=%f", core_period));
      void'($value$plusargs("in_period_ns=%f", in_period));
      void'($value$plusargs("lane_period_ns=%f", lane_period));
    end
    $display("clocks %s: CORE_CLK %0.4f ns, IN_CLK %0.4f ns, LANE_CLK %0.4f ns",
             clocks_name, core_period, in_period, lane_period);
    clocks_set = 1'b1;
  end

  // Edges are placed on the nearest picosecond of an exact femtosecond count,
  // so the average period keeps the fraction of a picosecond.
  // CORE_CLK stops only while low and starts again half a period after the
  // request, with a rising edge.
  bit core_running = 1'b1;
  int core_stop_mode = -1;                     // a stop waiting for its falling edge

  initial begin
    longint half_fs;
    longint edge_fs;
    longint edge_ps;
    longint last_ps;

    wait (clocks_set);
    half_fs = longint'(core_period * 1.0e6 / 2.0);
    forever begin
      edge_fs = 0;
      last_ps = 0;
      forever begin
        edge_fs += half_fs;
        edge_ps = (edge_fs + 500) / 1000;
        #((edge_ps - last_ps) / 1000.0);
        last_ps = edge_ps;
        if (!core_clk && !core_running) begin
          break;
        end
        core_clk = ~core_clk;
      end
      wait (core_running);
    end
  end

  // The rising edge comes half a period, rounded down to the picosecond,
  // after the falling one.
  initial begin
    longint period_fs;
    longint low_fs;
    longint edge_fs;
    longint edge_ps;
    longint last_ps;

    wait (clocks_set);
    period_fs = longint'(in_period * 1.0e6);
    low_fs = period_fs / 2000 * 1000;
    edge_fs = 0;
    last_ps = 0;
    forever begin
      edge_ps = (edge_fs + low_fs + 500) / 1000;
      #((edge_ps - last_ps) / 1000.0);
      last_ps = edge_ps;
      in_clk = 1'b1;
      edge_fs += period_fs;
      edge_ps = (edge_fs + 500) / 1000;
      #((edge_ps - last_ps) / 1000.0);
      last_ps = edge_ps;
      in_clk = 1'b0;
    end
  end

  // CORE EDGES
  // Status timing counts rising core edges after an event, so the bench keeps
  // the times of the last 64 of them.
  longint  core_edges = 0;
  realtime edge_time [64];
  realtime row_time [256];                     // rising in_clk edge that took each row

  always @(posedge core_clk) begin
    core_edges++;
    edge_time[core_edges % 64] = $realtime;
  end

  // An edge at the same time as the event does not count.
  function automatic int edges_since(realtime event_time);
    int count = 0;
    while (count < 63 && core_edges - count > 0 && edge_time[(core_edges - count) % 64] > event_time) begin
      count++;
    end
    return count;
  endfunction

  bit [LANES-1:0] lane_running = '1;

  // Each lane clock keeps its own phase, and a stopped clock starts again with
  // a rising edge.
  for (genvar k = 0; k < LANES; k++) begin : g_lane_clock
    initial begin
      longint half_fs;
      longint edge_fs;
      longint edge_ps;
      longint last_ps;

      wait (clocks_set);
      half_fs = longint'(lane_period * 1.0e6 / 2.0);
      #(0.4 + 1.013 * k);
      forever begin
        edge_fs = 0;
        last_ps = 0;
        while (lane_running[k]) begin
          lane_clk[k] = 1'b1;
          edge_fs += half_fs;
          edge_ps = (edge_fs + 500) / 1000;
          #((edge_ps - last_ps) / 1000.0);
          last_ps = edge_ps;
          lane_clk[k] = 1'b0;
          edge_fs += half_fs;
          edge_ps = (edge_fs + 500) / 1000;
          #((edge_ps - last_ps) / 1000.0);
          last_ps = edge_ps;
        end
        @(lane_running[k]);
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

  // Resets change on a falling core edge, half a period from the edges that
  // the status timing counts, and well before the next rising in_clk edge.
  // With CORE_CLK stopped they change at once, on a falling in_clk edge.
  bit  in_rst_target = 1'b0;
  bit  core_fall_due = 1'b0;
  real core_fall_delay = 0.0;                  // ns from the falling core edge to the next core reset

  task automatic release_core();
    if (core_running) begin
      @(negedge core_clk);
    end
    core_rst_n = 1'b1;
    core_count = 0;
    core_live = 1'b1;
    resets_changed();
  endtask

  task automatic drop_core();
    if (core_running) begin
      @(negedge core_clk);
      #(core_fall_delay);
    end
    core_fall_delay = 0.0;
    core_fall_time = $realtime;
    core_reset_unseen = 1'b1;
    core_rst_n = 1'b0;
    core_fall_due = 1'b0;
    resets_changed();
  endtask

  task automatic drive_in_reset(bit level);
    if (core_running) begin
      @(negedge core_clk);
    end
    if (!level) begin
      in_reset_fell();
      in_ready_fall_time = $realtime;
      in_fell = 1'b1;
    end
    in_rst_n = level;
    resets_changed();
  endtask

  task automatic start_core();
    $display("%0.3f ns cycle %0d CORE_CLK starts, resets core %b IN_CLK %b", $realtime, cycle_index,
             core_rst_n, in_rst_n);
    core_stop_mode = -1;
    core_running = 1'b1;
    core_restart_time = $realtime;
    in_edges_at_restart = in_edges;
  endtask

  // A start with an argument waits that many 25 ps steps, so that a run can
  // sweep the restart across the phases of in_clk.
  task automatic start_core_late(int steps);
    #(steps * 0.025);
    start_core();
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
      LANE_CLOCK_START: begin
        clock_started(argument);
        lane_running[argument] = 1'b1;
      end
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
      STATUS_WORD: check_status_word(word[63:40]);
      CORE_CLOCK_STOP: begin
        if (argument == STOP_AT_ONCE && core_edges == 0) begin
          $display("%0.3f ns cycle %0d CORE_CLK idle from power-up", $realtime, cycle_index);
          core_running = 1'b0;
        end else begin
          core_stop_mode = argument;
        end
      end
      CORE_CLOCK_START: begin
        if (argument == 0) begin
          start_core();
        end else begin
          fork start_core_late(argument); join_none
        end
      end
      RESET_PHASE: core_fall_delay = argument / 100.0;
      DELIVERED_CHECK: check_delivered(argument, int'(word[63:48]));
      KEPT_CHECK: begin
        kept_armed[argument] = 1'b1;
        kept[argument] = 0;
      end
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
    if (in_rst_target != !row[99]) begin
      in_rst_target = !row[99];
      fork drive_in_reset(in_rst_target); join_none
    end
    if (row[100]) begin
      core_live = 1'b0;
      if (core_rst_n && !core_fall_due) begin
        core_fall_due = 1'b1;
        fork drop_core(); join_none
      end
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
  bit  strobe_off [16];                        // the strobe of each coming core edge lies outside slot 0
  bit  late_due = 1'b0;
  int  second_edge = 0;                        // second strobe of mode 4, in the idle cycles
  bit  strobe_sent_off = 1'b0;

  always @(posedge core_clk) begin
    if (core_live) begin
      core_count++;
    end
  end

  always @(negedge core_clk) begin
    int upcoming;
    int slot0_before;
    frame_strobe = 1'b0;
    slot0_before = slot0_edge;
    if (!core_live) begin
      slot0_edge = 5;
      late_due = 1'b0;
      second_edge = 0;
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
          // Slot 3 owes three idle cycles after slot 8, and a strobe in the
          // second of them starts nine cycles again.
          4: if (second_edge == 0 && upcoming == slot0_edge + 3) begin
               frame_strobe = 1'b1;
               second_edge = upcoming + 7;
             end else if (second_edge != 0 && upcoming == second_edge) begin
               frame_strobe = 1'b1;
               strobe_mode = 0;
               second_edge = 0;
               slot0_edge = upcoming + 9;
             end
          6: begin
               frame_strobe = 1'b1;
               slot0_edge = upcoming + 9;
             end
          default: if (upcoming == slot0_edge) begin
               frame_strobe = (strobe_mode == 0);
               slot0_edge += 9;
             end
        endcase
      end
    end
    strobe_off[(core_edges + 1) % 16] = frame_strobe && core_live && upcoming != slot0_before;
  end

  // A stop after a take comes on the falling edge behind the edge that follows
  // slot 0, where the sequencer takes its instant in steady traffic.
  always @(negedge core_clk) begin
    if (core_stop_mode == STOP_AT_ONCE
        || (core_stop_mode == STOP_AFTER_TAKE && core_live && core_count == slot0_edge - 8)) begin
      $display("%0.3f ns cycle %0d CORE_CLK stopped after core edge %0d%s", $realtime, cycle_index, core_edges,
               core_stop_mode == STOP_AFTER_TAKE ? $sformatf(", slot 0 was edge %0d", core_edges - 1) : "");
      core_running = 1'b0;
      core_stop_mode = -1;
    end
  end

  // CORE-SIDE PORT CHECKS
  // status_ready falls from the first core edge after the core reset falls,
  // or the third after the IN_CLK reset falls, and rises from the fifth after
  // the later release. Edges are counted as they come, so a stopped CORE_CLK
  // moves them all behind its restart. Its value before the power-up reset
  // has acted is unknown.
  bit      reset_held = 1'b1;
  realtime onset_time = 0.0;                   // any reset asserted after none was
  realtime release_time = 0.0;                 // the later of the two releases
  bit      ready_before = 1'b0;                // status_ready due just before the onset
  bit      ready_due = 1'b0;
  bit      ready_known = 1'b0;
  bit      ready_fell = 1'b0;                  // a reset of this hold has cleared status_ready
  bit      core_fell = 1'b1;                   // the core reset fell during this hold
  bit      in_fell = 1'b0;
  realtime core_fall_time = 0.0;               // power-up reset held from time zero
  realtime in_ready_fall_time = 0.0;
  realtime core_restart_time = 0.0;
  bit      core_reset_unseen = 1'b1;           // the status check has not yet met this core reset
  int      ready_comparisons = 0;

  // Called by the process that drives the resets, so that no check on the
  // same edge sees a reset without its time.
  function automatic void resets_changed();
    if ((!core_rst_n || !in_rst_n) && !reset_held) begin
      reset_held = 1'b1;
      onset_time = $realtime;
      ready_before = ready_due;
      ready_fell = 1'b0;
      core_fell = !core_rst_n;
      in_fell = !in_rst_n;
    end else if (core_rst_n && in_rst_n && reset_held) begin
      reset_held = 1'b0;
      release_time = $realtime;
    end
  endfunction

  always @(negedge core_clk) begin
    if ((core_fell && edges_since(core_fall_time) >= STICKY_EDGES)
        || (in_fell && edges_since(in_ready_fall_time) >= IN_READY_EDGES)) begin
      ready_fell = 1'b1;
      ready_known = 1'b1;
    end
    if (!reset_held && edges_since(release_time) >= READY_EDGES) begin
      ready_due = 1'b1;
    end else begin
      ready_due = ready_fell ? 1'b0 : ready_before;
    end
    if (loaded && ready_known && $realtime > onset_time && $realtime > release_time) begin
      ready_comparisons++;
      if (status_ready !== ready_due) begin
        $display("ERROR %0.3f ns cycle %0d status_ready %b, expected %b (%0d edges after the %s)",
                 $realtime, cycle_index, status_ready, ready_due,
                 reset_held ? edges_since(onset_time) : edges_since(release_time),
                 reset_held ? "reset fell" : "later release");
        failures++;
      end
    end
    if (!core_rst_n && $realtime > core_fall_time && status_lane_enabled != '0) begin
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
    status_comparisons++;
    if (((seen ^ value) & mask) != '0) begin
      $display("ERROR %0.3f ns cycle %0d status bits [4:0] %05b, expected %05b under mask %05b",
               $realtime, cycle_index, seen, value, mask);
      failures++;
    end
  endtask

  task automatic check_status_word(logic [23:0] value);
    status_comparisons++;
    if ((status_word() & 32'hffffff) != value) begin
      $display("ERROR %0.3f ns cycle %0d status bits [23:0] %06h, expected %06h",
               $realtime, cycle_index, status_word() & 32'hffffff, value);
      failures++;
    end
  endtask

  // STATUS THROUGH THE RUN
  // Parse-ordered bits and lane enables walk their entries of the trace in
  // order, each step to the next state that differs, once the probe port has
  // taken that entry's beat. The strobe error rises exactly at the edges that
  // sample a strobe outside slot 0, the IN_CLK reset's drop at its fourth
  // edge, and a held FIFO's overflow at the third or fourth edge after the
  // first beat it drops. The other timed bits rise only inside their windows,
  // and a window that closes on a take must have seen its bit high. Sticky
  // bits fall only at a core reset or once a clear that names them has been
  // taken.
  localparam int MAX_DUE = 64;

  // The loops over status bits, windows and lanes below take their bounds from
  // variables. Verilator unrolls a loop with a constant bound, and unrolled
  // with their inlined checks and messages these took over ten minutes of C++
  // compile.
  int          word_bits = 24;
  int          due_slots = MAX_DUE;
  int          lane_count = LANES;

  int          taken_row = -1;               // last stimulus row sampled at the probe port
  bit          status_live = 1'b0;            // the power-up reset has acted
  bit          in_core_reset = 1'b0;
  int          parse_index = 0;
  logic [2:0]  parse_now = '0;
  int          parse_shown_row = -1;          // row of the last parse entry the bits showed
  int          enable_index = 0;
  logic [7:0]  enables_now = '0;
  int          enable_shown_row = -1;
  int          time_index = 0;
  int          reset_index = 0;
  int          in_reset_index = 0;
  int          in_reset_entry = -1;           // entry of the IN_CLK reset whose drop is due
  realtime     in_fall_time = 0.0;
  bit          in_fall_stopped = 1'b0;        // CORE_CLK was stopped at that fall
  longint      in_edges = 0;
  longint      in_edges_at_fall = 0;
  longint      in_edges_at_restart = 0;
  logic [23:0] timed_now = '0;
  int          open_count [24];
  bit          seen_high [24];
  int          opened_at [24];
  int          last_open [24];                // row of the latest window of the bit
  bit          credit [24];
  int          credit_entry [24];
  int          credit_age [24];
  bit          must_low [24];
  int          must_entry [24];
  int          status_errors = 0;
  int          exact_checks = 0;                // strobe, IN_CLK reset, held drop and take closes
  int          take_closes = 0;
  int          settled_closes = 0;
  longint      jump_edge [LANES];             // core edge at which kept outputs last ended in a jump

  // Windows that close on a take or a few edges after a row, and certain drops
  bit          due_used [MAX_DUE];
  int          due_kind [MAX_DUE];            // TRACE_CLOSE or TRACE_DROP
  int          due_flags [MAX_DUE];
  logic [23:0] due_bits [MAX_DUE];
  int          due_row [MAX_DUE];
  int          due_lane [MAX_DUE];
  int          due_output [MAX_DUE];
  longint      due_registered [MAX_DUE];
  longint      due_deadline [MAX_DUE];        // -1 until the instant is seen taken
  realtime     due_time [MAX_DUE];

  always @(posedge in_clk) begin
    in_edges++;
    taken_row = cycle_index;
    row_time[cycle_index % 256] = $realtime;
  end

  function automatic int kind_of(int i);
    return int'(trace[i][63:60]);
  endfunction

  function automatic int row_of(int i);
    return int'(trace[i][55:32]);
  endfunction

  task automatic status_error(string text);
    failures++;
    status_errors++;
    if (status_errors <= 10) begin
      $display("ERROR %0.3f ns cycle %0d status: %s", $realtime, cycle_index, text);
    end
    if (status_errors == 10) begin
      $display("ERROR further status errors not shown");
    end
  endtask

  task automatic forget_credits();
    for (int b = 0; b < word_bits; b++) begin
      credit[b] = 1'b0;
      must_low[b] = 1'b0;
    end
  endtask

  function automatic int take_edges(logic [23:0] bits);
    return bits[23:16] != '0 ? OVERFLOW_EDGES : UNDERRUN_EDGES;
  endfunction

  function automatic int free_due();
    for (int d = 0; d < due_slots; d++) begin
      if (!due_used[d]) begin
        return d;
      end
    end
    return -1;
  endfunction

  task automatic close_bits(logic [23:0] bits, bit must, int row, string reason);
    for (int b = 0; b < word_bits; b++) begin
      if (bits[b]) begin
        open_count[b]--;
        if (must && !seen_high[b]) begin
          status_error($sformatf("word bit %0d never high in its window from row %0d %s",
                                 b, opened_at[b], reason));
        end
      end
    end
  endtask

  // A window left open at a core reset or at the end of the run closes there.
  task automatic settle_dues(string reason);
    for (int d = 0; d < due_slots; d++) begin
      if (due_used[d]) begin
        if (due_kind[d] == TRACE_CLOSE) begin
          settled_closes++;
          close_bits(due_bits[d], (due_flags[d] & CLOSE_MUST) != 0, due_row[d], reason);
        end else if (!timed_now[INGEST_BIT]) begin
          status_error($sformatf("ingest overflow never rose after the drop of row %0d", due_row[d]));
        end
        due_used[d] = 1'b0;
      end
    end
  endtask

  task automatic core_reset_seen();
    int i = reset_index;
    settle_dues("before the core reset");
    while (i < trace_count && kind_of(i) != TRACE_RESET) begin
      i++;
    end
    if (i >= trace_count) begin
      status_error("a core reset that the trace does not hold");
    end else begin
      reset_index = i + 1;
      parse_index = i + 1;
      enable_index = i + 1;
    end
    for (int b = 0; b < word_bits; b++) begin
      open_count[b] = 0;
    end
    while (time_index < trace_count && time_index <= i) begin
      time_index++;
    end
    in_reset_entry = -1;
    parse_now = '0;
    enables_now = '0;
    timed_now = '0;
    forget_credits();
  endtask

  task automatic apply_time_entry(int i, bit at_end);
    logic [23:0] bits = trace[i][23:0];
    int flags = int'(trace[i][59:56]);
    int d;
    case (kind_of(i))
      TRACE_OPEN: for (int b = 0; b < word_bits; b++) begin
        if (bits[b]) begin
          if (open_count[b] == 0) begin
            seen_high[b] = timed_now[b];
            opened_at[b] = row_of(i);
          end
          open_count[b]++;
          last_open[b] = row_of(i);
        end
      end
      TRACE_CLOSE: begin
        if ((flags & (CLOSE_BY_TAKE | CLOSE_BY_EDGES)) == 0 || at_end) begin
          close_bits(bits, (flags & CLOSE_MUST) != 0, row_of(i),
                     at_end ? "to the end of the run" : $sformatf("to row %0d", row_of(i)));
        end else begin
          d = free_due();
          if (d < 0) begin
            status_error("more than 64 windows wait for their close");
            close_bits(bits, 1'b0, row_of(i), "");
          end else begin
            due_used[d] = 1'b1;
            due_kind[d] = TRACE_CLOSE;
            due_flags[d] = flags;
            due_bits[d] = bits;
            due_row[d] = row_of(i);
            due_lane[d] = NO_LANE;
            due_registered[d] = core_edges;
            due_deadline[d] = -1;
            due_time[d] = row_time[row_of(i) % 256];
            if (i + 1 < trace_count && kind_of(i + 1) == TRACE_SEEN) begin
              due_lane[d] = int'(trace[i + 1][31:28]);
              due_output[d] = int'(trace[i + 1][15:0]);
            end
          end
        end
      end
      TRACE_DROP: begin
        d = free_due();
        if (!at_end && d >= 0) begin
          due_used[d] = 1'b1;
          due_kind[d] = TRACE_DROP;
          due_flags[d] = 0;
          due_bits[d] = bits;
          due_row[d] = row_of(i);
          due_time[d] = row_time[row_of(i) % 256];
          due_deadline[d] = -1;
        end
      end
      TRACE_PARSE: for (int b = 0; b < word_bits; b++) begin
        if (bits[b] && TIMED_BITS[b]) begin
          credit[b] = 1'b1;
          credit_entry[b] = i;
          credit_age[b] = 0;
        end
      end
      default: ;
    endcase
  endtask

  task automatic step_parse(logic [2:0] seen);
    int q = parse_index;
    while (q < trace_count && kind_of(q) != TRACE_RESET && kind_of(q) != TRACE_IN_RESET
           && (kind_of(q) != TRACE_PARSE || trace[q][26:24] == parse_now)) begin
      q++;
    end
    if (q >= trace_count || kind_of(q) != TRACE_PARSE || row_of(q) > taken_row
        || trace[q][26:24] != seen) begin
      status_error($sformatf("bits [2:0] %03b, expected %03b%s", seen, parse_now,
                             q < trace_count && kind_of(q) == TRACE_PARSE
                             ? $sformatf(" or %03b once row %0d is taken (entry %0d)", trace[q][26:24], row_of(q), q)
                             : q < trace_count && kind_of(q) == TRACE_IN_RESET
                             ? $sformatf(" up to the IN_CLK reset of row %0d", row_of(q)) : ""));
      parse_now = seen;
      return;
    end
    for (int i = parse_index; i <= q; i++) begin
      if (kind_of(i) == TRACE_PARSE) begin
        for (int b = 0; b < word_bits; b++) begin
          if (trace[i][b] && TIMED_BITS[b] && last_open[b] <= row_of(i)) begin
            must_low[b] = 1'b1;
            must_entry[b] = i;
          end
        end
      end
    end
    parse_index = q + 1;
    parse_now = seen;
    parse_shown_row = row_of(q);
  endtask

  task automatic step_enables(logic [7:0] seen);
    int e = enable_index;
    while (e < trace_count && kind_of(e) != TRACE_RESET && kind_of(e) != TRACE_ENABLE) begin
      e++;
    end
    if (e >= trace_count || kind_of(e) != TRACE_ENABLE || row_of(e) > taken_row
        || trace[e][7:0] != seen) begin
      status_error($sformatf("lane enables %02h, expected %02h%s", seen, enables_now,
                             e < trace_count && kind_of(e) == TRACE_ENABLE
                             ? $sformatf(" or %02h once row %0d is taken (entry %0d)", trace[e][7:0], row_of(e), e)
                             : ""));
    end else begin
      enable_index = e + 1;
      enable_shown_row = row_of(e);
    end
    enables_now = seen;
  endtask

  // IN_CLK RESET
  // The walk of the parse-ordered bits waits at the reset's entry, and from
  // the fourth core edge after the fall the bits are those of the entry. With
  // CORE_CLK stopped at the fall they may show them from the first edge after
  // the restart, and must once in_clk has had three edges before it.
  task automatic in_reset_fell();
    int i;
    if (loaded && status_live && core_rst_n) begin
      i = in_reset_index;
      while (i < trace_count && kind_of(i) != TRACE_IN_RESET) begin
        i++;
      end
      if (i >= trace_count) begin
        status_error("an IN_CLK reset that the trace does not hold");
      end else begin
        in_reset_entry = i;
        in_reset_index = i + 1;
        in_fall_time = $realtime;
        in_fall_stopped = !core_running;
        in_edges_at_fall = in_edges;
      end
    end
  endtask

  task automatic step_in_reset(logic [2:0] seen);
    int edges = edges_since(in_fall_time);
    int due = IN_RESET_EDGES;
    if (in_fall_stopped && in_edges_at_restart - in_edges_at_fall >= 3) begin
      due = 1;
    end
    if (edges < due && seen == parse_now) begin
      return;
    end
    if (edges < due && !(in_fall_stopped && seen == trace[in_reset_entry][26:24])) begin
      status_error($sformatf("bits [2:0] %03b on edge %0d after the IN_CLK reset fell, expected %03b until edge %0d",
                             seen, edges, parse_now, due));
      parse_now = seen;
      return;
    end
    exact_checks++;
    for (int i = parse_index; i < in_reset_entry; i++) begin
      if (kind_of(i) == TRACE_PARSE && !trace[i][56] && trace[i][26:24] != parse_now) begin
        status_error($sformatf("bits [2:0] never showed %03b of row %0d before the IN_CLK reset", trace[i][26:24], row_of(i)));
        break;
      end
    end
    if (seen != trace[in_reset_entry][26:24]) begin
      status_error($sformatf("bits [2:0] %03b on edge %0d after the IN_CLK reset fell, expected %03b",
                             seen, edges, trace[in_reset_entry][26:24]));
    end
    parse_index = in_reset_entry + 1;
    parse_now = seen;
    in_reset_entry = -1;
  endtask

  // TAKES
  // A parse entry after an instant's completing beat, an enable entry of that
  // instant or later, or a witness lane's output of it shows that the instant
  // was taken, at the latest on the current edge.
  // A lane whose kept outputs end in a jump after its clock stop dropped an
  // output at its full FIFO, of an instant taken before that jump.
  task automatic find_takes();
    for (int d = 0; d < due_slots; d++) begin
      if (!due_used[d] || due_kind[d] != TRACE_CLOSE || due_deadline[d] >= 0) begin
        continue;
      end
      if (due_flags[d] & CLOSE_BY_JUMP) begin
        for (int k = 0; k < lane_count; k++) begin
          if (due_bits[d][16 + k] && jump_edge[k] > due_registered[d]) begin
            due_deadline[d] = jump_edge[k] + OVERFLOW_EDGES;
          end
        end
      end else if (parse_shown_row > due_row[d] || enable_shown_row >= due_row[d]
                   || (due_lane[d] != NO_LANE && !unchecked[due_lane[d]] && pointer[due_lane[d]] > due_output[d])) begin
        due_deadline[d] = core_edges + take_edges(due_bits[d]);
      end
    end
  endtask

  // A stopped lane drops its ninth output written after the stop at the
  // latest, but only while its clock is still stopped. Each must window of
  // the stop closes on a take before the clock starts again, so that every
  // output it counts was written before the start, or the run fails.
  task automatic clock_started(int k);
    for (int d = 0; d < due_slots; d++) begin
      if (due_used[d] && due_kind[d] == TRACE_CLOSE && due_bits[d][16 + k]
          && (due_flags[d] & (CLOSE_MUST | CLOSE_BY_TAKE | CLOSE_BY_JUMP)) == (CLOSE_MUST | CLOSE_BY_TAKE)
          && (due_deadline[d] < 0 || due_deadline[d] >= core_edges)) begin
        status_error($sformatf("lane %0d clock started before its overflow window closed, %s",
                               k, due_deadline[d] < 0 ? $sformatf("the instant of row %0d not yet seen taken", due_row[d])
                               : $sformatf("%0d edges short", due_deadline[d] - core_edges + 1)));
      end
    end
  endtask

  // Allowed rises on this edge, besides the open windows
  function automatic logic [23:0] exact_rises();
    logic [23:0] allowed = '0;
    allowed[STROBE_BIT] = strobe_off[core_edges % 16];
    for (int d = 0; d < due_slots; d++) begin
      if (due_used[d] && due_kind[d] == TRACE_DROP && edges_since(due_time[d]) >= 3) begin
        allowed |= due_bits[d];
      end
    end
    return allowed;
  endfunction

  task automatic step_timed(logic [23:0] seen);
    logic [23:0] allowed = exact_rises();
    for (int b = 0; b < word_bits; b++) begin
      if (!TIMED_BITS[b]) begin
        continue;
      end
      if (open_count[b] > 0) begin
        must_low[b] = 1'b0;
        seen_high[b] |= seen[b];
      end
      if (allowed[b]) begin
        must_low[b] = 1'b0;
        last_open[b] = taken_row + 1;
      end
      if (seen[b] && !timed_now[b] && open_count[b] == 0 && !allowed[b]) begin
        status_error($sformatf("word bit %0d rose outside its windows", b));
      end
      if (!seen[b] && timed_now[b]) begin
        if (!credit[b] || (parse_index > credit_entry[b] && credit_age[b] > 0)) begin
          status_error($sformatf("word bit %0d fell with no clear that names it", b));
        end
        credit[b] = 1'b0;
      end
      if (seen[b] && must_low[b]) begin
        status_error($sformatf("word bit %0d still set after the clear of entry %0d", b, must_entry[b]));
        must_low[b] = 1'b0;
      end
      if (credit[b] && parse_index > credit_entry[b]) begin
        credit_age[b]++;
      end
    end

    // A strobe outside slot 0 reads high from the edge that samples it.
    if (strobe_off[core_edges % 16]) begin
      exact_checks++;
      if (!seen[STROBE_BIT]) begin
        status_error($sformatf("status_strobe_error low on core edge %0d, which sampled a strobe outside slot 0", core_edges));
      end
    end
    timed_now = seen;
  endtask

  // Windows whose close has come, after this edge's value is counted
  task automatic close_dues();
    for (int d = 0; d < due_slots; d++) begin
      if (!due_used[d]) begin
        continue;
      end
      if (due_kind[d] == TRACE_DROP) begin
        if (edges_since(due_time[d]) >= 4) begin
          exact_checks++;
          if ((timed_now & due_bits[d]) != due_bits[d]) begin
            status_error($sformatf("ingest overflow low on the fourth core edge after row %0d was dropped", due_row[d]));
          end
          due_used[d] = 1'b0;
        end
      end else if (due_flags[d] & CLOSE_BY_EDGES) begin
        if (edges_since(due_time[d]) >= 4) begin
          close_bits(due_bits[d], (due_flags[d] & CLOSE_MUST) != 0, due_row[d],
                     $sformatf("to the fourth core edge after row %0d", due_row[d]));
          due_used[d] = 1'b0;
        end
      end else if (due_deadline[d] >= 0 && core_edges >= due_deadline[d]) begin
        take_closes++;
        close_bits(due_bits[d], (due_flags[d] & CLOSE_MUST) != 0, due_row[d],
                   (due_flags[d] & CLOSE_BY_JUMP) ? $sformatf("to %0d edges after its lane jumped past dropped outputs", OVERFLOW_EDGES)
                   : $sformatf("to %0d edges after the instant of row %0d was seen taken", take_edges(due_bits[d]), due_row[d]));
        due_used[d] = 1'b0;
      end
    end
  endtask

  initial begin
    for (int b = 0; b < 24; b++) begin
      open_count[b] = 0;
      seen_high[b] = 1'b0;
      opened_at[b] = 0;
      last_open[b] = -1;
      credit_entry[b] = 0;
      credit_age[b] = 0;
      must_entry[b] = 0;
    end
    for (int d = 0; d < MAX_DUE; d++) begin
      due_used[d] = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      strobe_off[i] = 1'b0;
    end
    for (int k = 0; k < LANES; k++) begin
      jump_edge[k] = -1;
    end
    forget_credits();
  end

  always @(negedge core_clk) begin
    logic [31:0] word;
    int edges;
    if (loaded && !run_done) begin
      word = status_word();
      edges = edges_since(core_fall_time);
      if ((!core_rst_n || core_reset_unseen) && edges >= STICKY_EDGES) begin
        if (!in_core_reset && status_live) begin
          core_reset_seen();
        end
        core_reset_unseen = 1'b0;
        in_core_reset = 1'b1;
        status_live = 1'b1;
        status_comparisons++;
        if (word[23:0] != '0) begin
          status_error($sformatf("sticky bits %06h on core edge %0d of a core reset", word[23:0], edges));
        end
      end else if (status_live) begin
        in_core_reset = 1'b0;
        while (time_index < trace_count && row_of(time_index) <= taken_row) begin
          apply_time_entry(time_index, 1'b0);
          time_index++;
        end
        status_comparisons++;
        if (in_reset_entry >= 0) begin
          step_in_reset(word[2:0]);
        end else if (word[2:0] != parse_now) begin
          step_parse(word[2:0]);
        end
        if (core_rst_n && word[31:24] != enables_now) begin
          step_enables(word[31:24]);
        end
        find_takes();
        step_timed(word[23:0] & TIMED_BITS);
        close_dues();
      end
    end
  end

  task automatic finish_trace();
    while (time_index < trace_count) begin
      apply_time_entry(time_index, 1'b1);
      time_index++;
    end
    settle_dues("to the end of the run");
    for (int i = parse_index; i < trace_count; i++) begin
      if (kind_of(i) == TRACE_PARSE && !trace[i][56] && trace[i][26:24] != parse_now) begin
        status_error($sformatf("bits [2:0] never showed %03b of row %0d (entry %0d)", trace[i][26:24], row_of(i), i));
        break;
      end
    end
    for (int i = enable_index; i < trace_count; i++) begin
      if (kind_of(i) == TRACE_ENABLE) begin
        status_error($sformatf("lane enables never showed %02h of row %0d (entry %0d)", trace[i][7:0], row_of(i), i));
        break;
      end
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
  bit  kept_armed [LANES];                     // counting outputs kept through a clock stop
  int  kept [LANES];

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
      kept_armed[k] = 1'b0;
      kept[k] = 0;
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

  // A lane whose clock was stopped long enough delivers the outputs its full
  // FIFO kept, all in order, and then jumps past the ones that were dropped.
  task automatic count_kept(int k, bit in_order);
    if (!kept_armed[k]) begin
      return;
    end
    if (in_order) begin
      kept[k]++;
    end else begin
      kept_armed[k] = 1'b0;
      jump_edge[k] = core_edges;
      if (kept[k] != FIFO_OUTPUTS) begin
        lane_error(k, $sformatf("%0d outputs in order after the clock stop, expected the %0d of a full FIFO",
                                kept[k], FIFO_OUTPUTS));
      end
    end
  endtask

  task automatic check_delivered(int k, int index);
    if (epoch_pending[k] || unchecked[k] || held[k] != 0) begin
      lane_error(k, $sformatf("cycle %0d: the delivered outputs cannot be counted here", cycle_index));
    end else if (pointer[k] != index) begin
      lane_error(k, $sformatf("cycle %0d: delivered up to index %0d, expected up to index %0d",
                              cycle_index, pointer[k], index));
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
        count_kept(k, 1'b1);
        pointer[k]++;
        matched[k]++;
        resync_seen[k]++;
        if (resync_seen[k] > RESYNC_WINDOW) begin
          resync[k] = 1'b0;
        end
      end else begin
        if (held[k] == 0) begin
          count_kept(k, 1'b0);
        end
        hold[k][held[k]] = value;
        held[k]++;
        if (held[k] == 4) begin
          find_place(k);
        end
      end
      return;
    end

    if (value_of(k, pointer[k]) != value) begin
      count_kept(k, 1'b0);
      lane_error(k, $sformatf("output index %0d: expected %08h, got %08h", pointer[k], value_of(k, pointer[k]), value));
    end else begin
      count_kept(k, 1'b1);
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

    // The port closes at once when the core reset falls, whatever the lane
    // clock does.
    always @(negedge core_rst_n) begin
      #0.01;
      if (loaded && started && !core_rst_n && (lane_valid[k] || lane_data[k] != '0)) begin
        lane_error(k, $sformatf("lane_valid %b, lane_data %08h 10 ps after the core reset fell",
                                lane_valid[k], lane_data[k]));
      end
    end

    always @(negedge lane_clk[k]) begin
      if (!held_in_reset) begin
        started = 1'b1;
      end
      if (loaded && !run_done && !started && since_assert[k] >= 4 && lane_valid[k]) begin
        lane_error(k, "lane_valid high in the power-up reset");
      end
      if (loaded && !run_done && started && !core_rst_n && (lane_valid[k] || lane_data[k] != '0)
          && $realtime > core_fall_time) begin
        lane_error(k, $sformatf("lane_valid %b, lane_data %08h during the core reset", lane_valid[k], lane_data[k]));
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
    int compared = 0;

    for (int k = 0; k < LANES; k++) begin
      int tail = tail_of(k);
      if (status_expected[24 + k] && !unchecked[k] && tail > TAIL_LIMIT) begin
        lane_error(k, $sformatf("%0d expected outputs were never delivered (index %0d of %0d)",
                                tail, pointer[k], entries[k]));
      end
      if (kept_armed[k]) begin
        lane_error(k, $sformatf("%0d outputs in order after the last clock stop, and none dropped", kept[k]));
      end
      $display("lane %0d: %0d outputs delivered, %0d compared equal", k, delivered[k], matched[k]);
    end

    seen = status_word();
    status_comparisons++;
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
      $display("FIGURE %s %0.3f", grade ? "lane_msps_grade" : "lane_msps", slowest);
    end

    finish_trace();
    for (int k = 0; k < LANES; k++) begin
      compared += matched[k];
    end
    $display("compared outputs %0d", compared);
    $display("status comparisons %0d", status_comparisons);
    $display("status exact checks %0d, windows closed on a take %0d, left to the end %0d, status_ready compared %0d",
             exact_checks, take_closes, settled_closes, ready_comparisons);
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
    wait (loaded && clocks_set);
    #((end_cycle + 400) * in_period);
    $display("ERROR watchdog: the run did not end by cycle %0d", end_cycle + 400);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
