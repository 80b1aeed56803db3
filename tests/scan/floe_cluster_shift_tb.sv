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

  floe_cluster dut (.*);

  scan_chain_checker #(.CHAIN_N(CHAIN_N)) u_checker (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // In shift the tester drives clk and apb_pclk in phase from one source.
  always #5 begin
    clk      = ~clk;
    apb_pclk = ~apb_pclk;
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
  // Sequence
  // ---------------------------------------------------------------------------
  // Functional inputs are held at zero and the core resets asserted, because
  // shift must not depend on them.
  initial begin
    logic test_mode_read;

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

    repeat (2) @(posedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_load_scan_mode(test_mode_read);
    if (test_mode_read !== 1'b1) begin
      $fatal(1, "SCAN SHIFT FAIL: test_mode reads back %b through SCAN_MODE", test_mode_read);
    end
    $display("test_mode set through SCAN_MODE");

    scan_en = 1'b1;
    @(posedge clk);
    start = 1'b1;
    wait (done);
    $finish;
  end

endmodule
