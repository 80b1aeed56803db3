// -----------------------------------------------------------------------------
// scan_port_rules.sv : tester timing that the scan port multicycles assume
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_port_rules #(
  parameter int  CHAIN_N        = 8,
  parameter real CORE_PERIOD_NS = 1.0,
  parameter int  SHIFT_CYCLES   = 10,
  parameter real HOLD_NS        = 1.0
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic [CHAIN_N-1:0] scan_in,
  input  logic               strobe,
  input  int unsigned        strobe_edge,
  output int unsigned        edge_count
);

  localparam real WINDOW_NS = SHIFT_CYCLES * CORE_PERIOD_NS;
  localparam real SLACK_NS  = 0.001;
  localparam int  INPUT_N   = CHAIN_N + 1;

  // Input 0 is scan_en, input k + 1 is scan_in[k]
  realtime          edge_time;
  logic             enabled_at_edge;
  logic             pending [INPUT_N];
  realtime          launch_time [INPUT_N];
  logic [CHAIN_N:0] inputs_before;
  logic             strobe_pending;
  realtime          strobe_launch_time;
  int unsigned      checks;

  initial begin
    edge_count      = 0;
    edge_time       = -1.0;
    enabled_at_edge = 1'b0;
    strobe_pending  = 1'b0;
    checks          = 0;
    inputs_before   = {scan_in, scan_en};
    for (int i = 0; i < INPUT_N; i++) pending[i] = 1'b0;
  end

  function automatic string input_name(input int i);
    return i == 0 ? "scan_en" : $sformatf("scan_in[%0d]", i - 1);
  endfunction

  // scan_en reaches every flop and clock gate, scan_in only the flops that
  // take it while scan_en is high
  function automatic logic captured(input int i, input logic enabled);
    return i == 0 || enabled;
  endfunction

  task automatic broken(input string rule, input string text);
    $fatal(1, "SCAN SHIFT FAIL: %s: %s", rule, text);
  endtask

  // ---------------------------------------------------------------------------
  // Scan inputs
  // ---------------------------------------------------------------------------
  // Hold is checked at the edge that launches a change, so the input must
  // not move until the clock has reached the registers behind that edge.
  always @(scan_en or scan_in) begin
    logic [CHAIN_N:0] inputs_now;
    inputs_now = {scan_in, scan_en};
    for (int i = 0; i < INPUT_N; i++) begin
      if (inputs_now[i] !== inputs_before[i] && edge_time >= 0.0) begin
        if (captured(i, enabled_at_edge) && $realtime - edge_time < HOLD_NS - SLACK_NS)
          broken("multicycle hold from scan inputs",
                 $sformatf("%s changed %0.3f ns after the clk edge at %0.3f ns, within the %0.1f ns hold window of the edge that launches it",
                           input_name(i), $realtime - edge_time, edge_time, HOLD_NS));
        pending[i]     = 1'b1;
        launch_time[i] = edge_time;
        checks++;
      end
    end
    inputs_before = inputs_now;
  end

  // A change launched at one edge may be captured ten core periods later,
  // never sooner.
  task automatic check_capture();
    for (int i = 0; i < INPUT_N; i++) begin
      if (pending[i] && captured(i, scan_en)) begin
        if ($realtime - launch_time[i] < WINDOW_NS - SLACK_NS)
          broken("multicycle setup from scan inputs",
                 $sformatf("%s changed after the clk edge at %0.3f ns and clk rose again %0.3f ns after that edge, short of %0d core periods",
                           input_name(i), launch_time[i], $realtime - launch_time[i], SHIFT_CYCLES));
        pending[i] = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scan output strobes
  // ---------------------------------------------------------------------------
  // The value launched at an edge is strobed before the next edge, at which
  // the hold of the following value is checked.
  always @(strobe) begin
    if (strobe_edge != 0) begin
      if (strobe_edge != edge_count)
        broken("multicycle hold to scan outputs",
               $sformatf("scan_out launched at clk edge %0d was strobed at %0.3f ns, after edge %0d had launched the next value",
                         strobe_edge, $realtime, strobe_edge + 1));
      strobe_pending     = 1'b1;
      strobe_launch_time = edge_time;
      checks++;
    end
  end

  // The tester takes scan_out only in a cycle of ten core periods or more
  task automatic check_strobe();
    if (strobe_pending) begin
      if ($realtime - strobe_launch_time < WINDOW_NS - SLACK_NS)
        broken("multicycle setup to scan outputs",
               $sformatf("scan_out launched at %0.3f ns was strobed in a clk cycle of %0.3f ns, short of %0d core periods",
                         strobe_launch_time, $realtime - strobe_launch_time, SHIFT_CYCLES));
      strobe_pending = 1'b0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Edges
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    check_capture();
    check_strobe();
    edge_time          = $realtime;
    enabled_at_edge    = scan_en;
    edge_count++;
  end

  final $display("scan port rules: %0d input changes and strobes checked", checks);

endmodule
