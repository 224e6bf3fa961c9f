// Checks every lane partition's core_clk pin against the lane's enable and the core reset.
package clock_pin_check_pkg;
  import convolver_pkg::*;

  // BENCH CLOCKS AND RESET
  real lane_rise [LANES] = '{default: -1.0};
  real lane_fall [LANES] = '{default: 0.0};
  real reset_time = 0.0;                       // last assertion of core_rst_n, low from time zero
  real release_time = -1.0;

  // RESULTS
  int             checkers = 0;
  bit [LANES-1:0] found = '0;
  int             errors = 0;
  int             edges [LANES] = '{default: 0};
  int             latest_close [LANES] = '{default: 0};    // core_clk edges from a disabling take to the latest gated edge
endpackage

// Bound into the testbench. It keeps the times of the bench's clock and reset
// edges for the partition checks and gives the verdict at the end.
module clock_pin_bench
  import convolver_pkg::*;
  import clock_pin_check_pkg::*;
(
  input logic [LANES-1:0] lane_clk,
  input logic             core_rst_n
);

  for (genvar k = 0; k < LANES; k++) begin : clocks
    always @(posedge lane_clk[k]) lane_rise[k] = $realtime;
    always @(negedge lane_clk[k]) lane_fall[k] = $realtime;
  end

  always @(negedge core_rst_n) reset_time = $realtime;
  always @(posedge core_rst_n) release_time = $realtime;

  // VERDICT
  final begin
    string lanes;

    lanes = "";
    for (int k = 0; k < LANES; k++) begin
      if (found[k]) begin
        lanes = {lanes, $sformatf(" %0d", k)};
        if (latest_close[k] > 0) begin
          $display("PIN CHECK lane %0d: %0d core_clk edges, up to %0d after a disabling take", k, edges[k], latest_close[k]);
        end else begin
          $display("PIN CHECK lane %0d: %0d core_clk edges, none after a disabling take", k, edges[k]);
        end
      end
    end
    if (lanes == "") begin
      lanes = " none";
    end

    if (checkers != LANES || found != '1) begin
      $display("ERROR %0d partition checks bound, lanes found%s, expected all %0d", checkers, lanes, LANES);
      errors++;
    end
    $display("PIN CHECK %s: %0d partitions, lanes found%s, %0d errors",
             (errors == 0) ? "PASS" : "FAIL", checkers, lanes, errors);
  end

endmodule

// Bound into every lane partition. It reads the partition's pins and, by name,
// the bench's clock, reset and lane enables, so it runs unchanged on the
// lane's netlists.
module partition_clock_check
  import convolver_pkg::*;
  import clock_pin_check_pkg::*;
(
  input logic core_clk,
  input logic lane_clk
);

  // A lane disabled at the take of instant n still writes its output for
  // n - 1, and its gate must close before the edge that would write one for n.
  // Counted from the take, that edge comes two edges to the history write,
  // four to the operand register and LANE_OUTPUT_LATENCY to the output FIFO.
  localparam int CLOSE_LIMIT = 6 + LANE_OUTPUT_LATENCY;
  localparam int SHOWN = 4;                    // messages of each kind

  typedef enum int {RESET_EDGE, IDLE_EDGE, DISABLED_EDGE, UNKNOWN_LANE} error_kind_t;

  int             lane = -1;
  bit [LANES-1:0] candidates = '1;
  bit             armed = 1'b0;
  int             since_enabled = -1;          // falling core_clk edges since the enable was high, -1 since reset
  int             shown [4] = '{default: 0};
  string          place;

  initial begin
    place = $sformatf("%m");
    checkers++;
  end

  // Messages name the lane once it is known, else the instance.
  task automatic pin_error(error_kind_t kind, string text);
    string who = (lane >= 0) ? $sformatf("lane %0d", lane) : place;
    errors++;
    shown[kind]++;
    if (shown[kind] <= SHOWN) begin
      $display("ERROR %0.3f ns %s: %s", $realtime, who, text);
    end else if (shown[kind] == SHOWN + 1) begin
      $display("ERROR %s: further core_clk errors of this kind not shown", who);
    end
  endtask

  // A bench clock rose in this time step if it is high and its rise came at
  // this time, or has not been recorded yet, because the bench's processes and
  // this one may run in either order within the step.
  function automatic bit rose_now(int k);
    return convolver_tb.lane_clk[k] === 1'b1 && (lane_rise[k] == $realtime || lane_rise[k] < lane_fall[k]);
  endfunction

  // LANE
  // The bench starts its lane clocks at distinct phases, so the first rising
  // edge at lane_clk names the lane. Clocks restarted together later match
  // several lanes and narrow nothing.
  always @(posedge lane_clk) begin
    bit [LANES-1:0] rising;
    if ($realtime > 0.0) begin
      for (int k = 0; k < LANES; k++) begin
        rising[k] = rose_now(k);
      end
      candidates &= rising;
      if (candidates == '0) begin
        pin_error(UNKNOWN_LANE, "lane_clk rose with none of the bench's lane clocks");
      end else if (lane < 0 && $onehot(candidates)) begin
        for (int k = 0; k < LANES; k++) begin
          if (candidates[k]) begin
            lane = k;
          end
        end
        if (found[lane]) begin
          pin_error(UNKNOWN_LANE, "a second partition on this lane clock");
        end
        found[lane] = 1'b1;
      end
    end
  end

  // LANE STATE
  // Sampled between core_clk edges. The lane's enable register reaches the
  // bench as status_lane_enabled, and a core reset clears it at once. A core
  // reset released before CORE_CLK runs arms the check at its release.
  always @(posedge convolver_tb.core_rst_n) begin
    if (!armed) begin
      armed = 1'b1;
      since_enabled = -1;
    end
  end

  always @(negedge convolver_tb.core_clk) begin
    if (!convolver_tb.core_rst_n) begin
      armed = 1'b1;
      since_enabled = -1;
    end else if (lane >= 0 && convolver_tb.status_lane_enabled[lane] === 1'b1) begin
      since_enabled = 0;
    end else if (since_enabled >= 0) begin
      since_enabled++;
    end
  end

  // EDGES
  // Nothing is judged before the core reset has been seen, since netlist runs
  // start from X. An edge in the time step that asserts the reset passes. If
  // that assertion is not yet recorded, the recorded one is older than the
  // last release, so the test below holds either way.
  always @(posedge core_clk) begin
    if (armed) begin
      if (lane >= 0) begin
        edges[lane]++;
        if (since_enabled > latest_close[lane]) begin
          latest_close[lane] = since_enabled;
        end
      end

      if (!convolver_tb.core_rst_n && reset_time < $realtime && reset_time >= release_time) begin
        pin_error(RESET_EDGE, "core_clk rose during the core reset");
      end else if (lane < 0) begin
        pin_error(UNKNOWN_LANE, "core_clk rose before the lane was known");
      end else if (since_enabled < 0) begin
        pin_error(IDLE_EDGE, "core_clk rose on a lane disabled since the core reset");
      end else if (since_enabled >= CLOSE_LIMIT) begin
        pin_error(DISABLED_EDGE, $sformatf("core_clk rose %0d edges after the lane's enable fell", since_enabled));
      end
    end
  end

endmodule

bind convolver_tb clock_pin_bench pin_check (
  .lane_clk   (lane_clk),
  .core_rst_n (core_rst_n)
);

bind lane partition_clock_check clock_check (
  .core_clk (core_clk),
  .lane_clk (lane_clk)
);
