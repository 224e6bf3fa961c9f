// Clock order of the zero-delay cell models: flops behind a clock gate take the old data.
`timescale 1ns/1ps

module gate_order_tb;

  localparam int EDGES = 48;
  localparam int SETTLE = 3;                   // edges before the enable flop is known
  localparam int GATES = 2;
  localparam int BITS = 4;
  localparam int SHOWN = 6;

  logic            clk = 1'b0;
  logic            enable = 1'b0;
  logic [BITS-1:0] count = '0;

  // CLOCK TREE
  // The source and enable flops hang one buffer down the tree, the gates three,
  // and each gate's flops three buffers further down.
  wire [3:0] trunk;
  assign trunk[0] = clk;

  for (genvar i = 0; i < 3; i++) begin : g_trunk
    BUFx2_ASAP7_75t_R buffer (.A(trunk[i]), .Y(trunk[i + 1]));
  end

  // SOURCE AND ENABLE FLOPS
  wire [BITS-1:0] source_qn;
  wire [BITS-1:0] source_q;
  wire            enable_qn;
  wire            enable_q;

  for (genvar b = 0; b < BITS; b++) begin : g_source
    SDFHx1_ASAP7_75t_R flop (.CLK(trunk[1]), .D(count[b]), .SE(1'b0), .SI(1'b0), .QN(source_qn[b]));
    INVx1_ASAP7_75t_R inverter (.A(source_qn[b]), .Y(source_q[b]));
  end

  SDFHx1_ASAP7_75t_R enable_flop (.CLK(trunk[1]), .D(enable), .SE(1'b0), .SI(1'b0), .QN(enable_qn));
  INVx1_ASAP7_75t_R enable_inverter (.A(enable_qn), .Y(enable_q));

  // GATES
  // Gate 0 is the LVT cell of the lane gates, gate 1 the RVT cell of the others.
  wire [GATES-1:0] gated;

  ICGx4_ASAP7_75t_L lvt_gate (.CLK(trunk[3]), .ENA(enable_q), .SE(1'b0), .GCLK(gated[0]));
  ICGx4_ASAP7_75t_R rvt_gate (.CLK(trunk[3]), .ENA(enable_q), .SE(1'b0), .GCLK(gated[1]));

  wire [BITS-1:0] captured [GATES];

  for (genvar g = 0; g < GATES; g++) begin : g_branch
    wire [3:0]      branch;
    wire [BITS-1:0] capture_qn;
    assign branch[0] = gated[g];

    for (genvar i = 0; i < 3; i++) begin : g_buffer
      BUFx2_ASAP7_75t_R buffer (.A(branch[i]), .Y(branch[i + 1]));
    end

    for (genvar b = 0; b < BITS; b++) begin : g_capture
      SDFHx1_ASAP7_75t_R flop (.CLK(branch[3]), .D(source_q[b]), .SE(1'b0), .SI(1'b0), .QN(capture_qn[b]));
    end

    assign captured[g] = ~capture_qn;
  end

  // EDGE COUNTS
  int gated_edges [GATES] = '{default: 0};

  always @(posedge gated[0]) gated_edges[0]++;
  always @(posedge gated[1]) gated_edges[1]++;

  // STIMULUS AND CHECKS
  // The enable is high for two stretches, so each gate opens and closes twice.
  int              errors = 0;
  int              passed = 0;
  logic            opened;
  logic [BITS-1:0] source_before;
  logic [BITS-1:0] captured_before [GATES];
  int              edges_before [GATES];

  task automatic order_error(int g, string text);
    errors++;
    if (errors <= SHOWN) begin
      $display("ERROR %0.3f ns gate %0d: %s", $realtime, g, text);
    end
  endtask

  initial begin
    for (int n = 0; n < EDGES; n++) begin
      #0.5;
      opened = enable_q;
      source_before = source_q;
      for (int g = 0; g < GATES; g++) begin
        captured_before[g] = captured[g];
        edges_before[g] = gated_edges[g];
      end

      clk = 1'b1;
      #0.1;

      if (n >= SETTLE) begin
        for (int g = 0; g < GATES; g++) begin
          if (gated_edges[g] - edges_before[g] != int'(opened)) begin
            order_error(g, $sformatf("%0d gated edges with the enable at %b before the edge",
                                     gated_edges[g] - edges_before[g], opened));
          end else if (opened && captured[g] !== source_before) begin
            order_error(g, $sformatf("captured %h, the source held %h before the edge and %h after it",
                                     captured[g], source_before, source_q));
          end else if (!opened && captured[g] !== captured_before[g]) begin
            order_error(g, "captured data through a closed gate");
          end else if (opened) begin
            passed++;
          end
        end
      end

      #0.4;
      clk = 1'b0;
      count++;
      enable = (n >= 10 && n < 20) || (n >= 28 && n < 40);
    end

    if (errors == 0 && passed > 0) begin
      $display("ORDER PASS: %0d gated captures took the data from before their edge", passed);
    end else begin
      $display("ORDER FAIL: %0d errors, %0d good captures", errors, passed);
    end
    $finish;
  end

endmodule
