// -----------------------------------------------------------------------------
// scan_chain_checker.sv : drives and checks scan chains in shift
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_chain_checker #(
  parameter int CHAIN_N = 8
) (
  input  logic               clk,
  input  logic               start,
  output logic [CHAIN_N-1:0] scan_in,
  input  logic [CHAIN_N-1:0] scan_out,
  output logic               strobe,
  output int unsigned        strobe_edge,
  output logic               done
);

  int unsigned length [CHAIN_N];
  int unsigned longest;
  int unsigned seed;
  int unsigned errors;
  int unsigned checked;
  bit          history [CHAIN_N][$];
  int unsigned edges;
  string       rule_break;
  real         drive_ns;
  real         strobe_ns;

  always @(posedge clk) edges++;

  task automatic check_strobe(input int cycle, input int unsigned launch);
    logic expected;
    strobe_edge = launch;
    strobe      = ~strobe;
    for (int k = 0; k < CHAIN_N; k++) begin
      if (cycle >= length[k] && cycle < 2 * length[k] + 64) begin
        expected = history[k][cycle - length[k]] ^ length[k][0];
        checked++;
        if (scan_out[k] !== expected) begin
          errors++;
          if (errors <= 20) begin
            $display("chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
          end
        end
      end
    end
  endtask

  initial begin
    scan_in     = '0;
    strobe      = 1'b0;
    strobe_edge = 0;
    done        = 1'b0;
    errors      = 0;
    checked     = 0;
    longest     = 0;

    // chain lengths from the pin map
    for (int k = 0; k < CHAIN_N; k++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", k), length[k])) begin
        $fatal(1, "SCAN SHIFT FAIL: no length given for chain %0d", k);
      end
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("scan_rule_break=%s", rule_break)) begin
      rule_break = "";
    end

    wait (start);

    // Each chain is filled once and then unloaded for one more full length,
    // so that every flop passes a known bit to the output. The inputs change
    // 2 ns after the edge and the strobe is late in the cycle, after a lockup
    // latch on the output has opened.
    for (int cycle = 0; cycle < 2 * longest + 64; cycle++) begin
      drive_ns  = rule_break == "hold_in" && cycle == 3 ? 0.2 : 2.0;
      strobe_ns = rule_break == "hold_out" && cycle == 5 ? 10.5 : 8.0;
      @(posedge clk);
      #(drive_ns);
      for (int k = 0; k < CHAIN_N; k++) begin
        history[k].push_back(1'($urandom));
        scan_in[k] = history[k][cycle];
      end
      fork
        automatic int          strobe_cycle = cycle;
        automatic int unsigned launch       = edges;
        begin
          #(strobe_ns - drive_ns);
          check_strobe(strobe_cycle, launch);
        end
      join_none
    end
    wait fork;

    for (int k = 0; k < CHAIN_N; k++) begin
      $display("chain %0d: %0d flops, %s", k, length[k], length[k][0] ? "inverted" : "not inverted");
    end
    if (errors != 0 || checked == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d strobes wrong", errors, checked);
    end
    $display("SCAN SHIFT PASS: %0d strobes on %0d chains", checked, CHAIN_N);
    done = 1'b1;
  end

endmodule
