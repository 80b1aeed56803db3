// -----------------------------------------------------------------------------
// floe_cluster_shift_tb.sv : scan shift test of the cluster netlists
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module floe_cluster_shift_tb;

  localparam int CHAIN_N = 8;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         rx0_valid, rx1_valid, rx2_valid, rx3_valid;
  logic         rx4_valid, rx5_valid, rx6_valid, rx7_valid;
  logic [135:0] rx0_flit, rx1_flit, rx2_flit, rx3_flit;
  logic [135:0] rx4_flit, rx5_flit, rx6_flit, rx7_flit;
  logic [3:0]   rx0_credit, rx1_credit, rx2_credit, rx3_credit;
  logic [3:0]   rx4_credit, rx5_credit, rx6_credit, rx7_credit;
  logic         tx0_valid, tx1_valid, tx2_valid, tx3_valid;
  logic         tx4_valid, tx5_valid, tx6_valid, tx7_valid;
  logic [135:0] tx0_flit, tx1_flit, tx2_flit, tx3_flit;
  logic [135:0] tx4_flit, tx5_flit, tx6_flit, tx7_flit;
  logic [3:0]   tx0_credit, tx1_credit, tx2_credit, tx3_credit;
  logic [3:0]   tx4_credit, tx5_credit, tx6_credit, tx7_credit;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn;
  logic         apb_psel, apb_penable, apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready, apb_pslverr;
  logic         jtag_tck = 1'b0;
  logic         jtag_trst_n;
  logic         jtag_tms;
  logic         jtag_tdi;
  logic         jtag_tdo;
  logic               scan_en;
  logic [CHAIN_N-1:0] scan_in;
  logic [CHAIN_N-1:0] scan_out;
  logic               start;
  logic               done;
  logic               checker_strobe;
  int unsigned        checker_edge;
  logic               strobe = 1'b0;
  int unsigned        strobe_edge = 0;
  int unsigned        edge_count;

  floe_cluster dut (.*);

  scan_chain_checker #(.CHAIN_N(CHAIN_N)) u_checker (
    .clk         (clk),
    .start       (start),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .strobe      (checker_strobe),
    .strobe_edge (checker_edge),
    .done        (done)
  );

  scan_port_rules #(.CHAIN_N(CHAIN_N)) u_rules (
    .clk         (clk),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .strobe      (strobe),
    .strobe_edge (strobe_edge),
    .edge_count  (edge_count)
  );

  // Every latch cell of either polarity is checked, so that a swapped cell
  // shows as well as an inverted clock.
  int unsigned latch_moves = 0;

  bind DLLx1_ASAP7_75t_R  lockup_phase_check u_phase (.latch_q(Q));
  bind DLLx1_ASAP7_75t_L  lockup_phase_check u_phase (.latch_q(Q));
  bind DLLx1_ASAP7_75t_SL lockup_phase_check u_phase (.latch_q(Q));
  bind DHLx1_ASAP7_75t_R  lockup_phase_check u_phase (.latch_q(Q));
  bind DHLx1_ASAP7_75t_L  lockup_phase_check u_phase (.latch_q(Q));
  bind DHLx1_ASAP7_75t_SL lockup_phase_check u_phase (.latch_q(Q));

  final $display("lockup latches: %0d output changes checked against clk", latch_moves);

  // Strobes of the chain checker and of the capture procedure
  always @(checker_strobe) begin
    strobe_edge = checker_edge;
    strobe      = ~strobe;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // In shift the tester drives clk and apb_pclk in phase from one source. The
  // capture procedure stops them and gives clk its own pulses.
  logic shift_clock = 1'b1;

  always begin
    #5;
    if (shift_clock) begin
      clk      = ~clk;
      apb_pclk = ~apb_pclk;
    end
  end

  always #20 jtag_tck = ~jtag_tck;

  // ---------------------------------------------------------------------------
  // TAP access
  // ---------------------------------------------------------------------------
  // TMS and TDI change on the falling edge of TCK, and TDO is read just
  // ahead of the rising edge.
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_load_scan_mode(output logic readback);
    logic tdo;

    // Run-Test/Idle, then Shift-IR
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);

    // SCAN_MODE (4'h2), least significant bit first, then Update-IR
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b1, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);

    // one data bit of 1, then Update-DR
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);

    // Capture-DR reads test_mode back, and the same 1 is shifted in again.
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, readback);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // ---------------------------------------------------------------------------
  // Capture
  // ---------------------------------------------------------------------------
  // scan_en falls 2 ns after the last shift edge, clk pauses for a shift
  // period, gives a launch and a capture pulse at 1.0 GHz, and pauses again
  // before scan_en rises and shift resumes. The chain test that follows
  // loads every flop again, so the captured values are not judged.
  task automatic capture(input string rule_break);
    realtime last_shift;
    realtime last_pulse;
    real     pause_ns;

    pause_ns = rule_break == "setup_in" ? 6.0 : 10.0;
    @(posedge clk);
    last_shift = $realtime;
    #2 scan_en = 1'b0;
    #3.5 shift_clock = 1'b0;
    #(last_shift + pause_ns - $realtime);
    for (int pulse = 0; pulse < 2; pulse++) begin
      clk = 1'b1;
      if (rule_break == "setup_out" && pulse == 0) begin
        #0.4;
        strobe_edge = edge_count;
        strobe      = ~strobe;
        #0.1;
      end else begin
        #0.5;
      end
      clk = 1'b0;
      #0.5;
    end
    last_pulse = $realtime - 1.0;
    #1 scan_en = 1'b1;

    // The shift clock rises at its next step after the release, so a full
    // shift period follows the last pulse.
    #(last_pulse + 10.0 - $realtime);
    shift_clock = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // Functional inputs are held at zero and the core resets asserted, because
  // shift must not depend on them.
  initial begin
    logic  test_mode_read;
    string rule_break;

    {rx0_valid, rx1_valid, rx2_valid, rx3_valid} = '0;
    {rx4_valid, rx5_valid, rx6_valid, rx7_valid} = '0;
    {rx0_flit, rx1_flit, rx2_flit, rx3_flit} = '0;
    {rx4_flit, rx5_flit, rx6_flit, rx7_flit} = '0;
    {tx0_credit, tx1_credit, tx2_credit, tx3_credit} = '0;
    {tx4_credit, tx5_credit, tx6_credit, tx7_credit} = '0;
    {apb_psel, apb_penable, apb_pwrite} = '0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    jtag_trst_n = 1'b0;
    jtag_tms    = 1'b1;
    jtag_tdi    = 1'b0;
    scan_en     = 1'b0;
    start       = 1'b0;
    if (!$value$plusargs("scan_rule_break=%s", rule_break)) rule_break = "";

    repeat (2) @(posedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_load_scan_mode(test_mode_read);
    if (test_mode_read !== 1'b1) begin
      $fatal(1, "SCAN SHIFT FAIL: test_mode reads back %b through SCAN_MODE", test_mode_read);
    end
    $display("test_mode set through SCAN_MODE");

    // scan_en rises inside the tester's input window, a few shift cycles
    // pass, and one capture procedure precedes the chain test.
    @(posedge clk);
    #2 scan_en = 1'b1;
    repeat (4) @(posedge clk);
    capture(rule_break);
    @(posedge clk);
    start = 1'b1;
    wait (done);
    if (latch_moves == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: no lockup latch output was seen to change");
    end
    $finish;
  end

endmodule
