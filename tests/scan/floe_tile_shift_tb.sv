// -----------------------------------------------------------------------------
// floe_tile_shift_tb.sv : scan shift test of the tile netlist
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module floe_tile_shift_tb;

  localparam int CHAIN_N = 8;

  logic               clk = 1'b0;
  logic [CHAIN_N-1:0] scan_in;
  logic [CHAIN_N-1:0] scan_out;
  logic               done;

  // shift clock, 100 MHz
  always #5 clk = ~clk;

  // Functional inputs are held at zero, because shift must not depend on them.
  floe_tile dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_valid     (1'b0),
    .rx_flit      ('0),
    .rx_credit    (),
    .tx_valid     (),
    .tx_flit      (),
    .tx_credit    ('0),
    .rt_req_valid (),
    .rt_req_id    (),
    .rt_rsp_valid ('0),
    .rt_rsp_entry ('0),
    .cr_level     ('0),
    .sa_req_valid (),
    .sa_req_port  (),
    .sa_req_head  (),
    .sa_req_tail  (),
    .sa_req_more  (),
    .sa_req_tail2 (),
    .sa_gnt_valid (1'b0),
    .sa_gnt_vc    ('0),
    .xb_out_valid (),
    .xb_out_flit  (),
    .xb_in_valid  (1'b0),
    .xb_in_flit   ('0),
    .cr_ret       (),
    .cr_refund    (),
    .ev_crc_error (),
    .ev_hop_drop  (),
    .ev_route_miss()
  );

  scan_chain_checker #(.CHAIN_N(CHAIN_N)) u_checker (
    .clk      (clk),
    .start    (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out),
    .done     (done)
  );

  initial begin
    wait (done);
    $finish;
  end

endmodule
