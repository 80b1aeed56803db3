# ==============================================================================
# tile.sdc : floe_tile constraints common to every mode
# ==============================================================================
# Times in ps, capacitance in fF. The mode file has created clk and set the
# case analysis before this file is read.

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set link_inputs   [get_ports {rx_valid rx_flit[*] tx_credit[*]}]
set link_outputs  [get_ports {rx_credit[*] tx_valid tx_flit[*]}]
set route_inputs  [get_ports {rt_rsp_valid[*] rt_rsp_entry[*] cr_level[*]}]
set route_outputs [get_ports {rt_req_valid[*] rt_req_id[*]}]
set alloc_inputs  [get_ports {sa_gnt_valid sa_gnt_vc[*]}]
set alloc_outputs [get_ports {sa_req_valid[*] sa_req_port[*] sa_req_head[*] sa_req_tail[*] sa_req_more[*] sa_req_tail2[*]}]
set xbar_inputs   [get_ports {xb_in_valid xb_in_flit[*]}]
set xbar_outputs  [get_ports {xb_out_valid xb_out_flit[*]}]
set event_outputs [get_ports {cr_ret[*] cr_refund[*] ev_crc_error ev_hop_drop ev_route_miss[*]}]
set reset_inputs  [get_ports rst_n]
set test_inputs   [get_ports {scan_en test_mode}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Loads are the cluster's routed means, wire and pins (cluster run 12), so
# that the tile's own power counts the wires that its outputs drive, which
# the cluster's power leaves to the tile. Without repeaters over the tiles
# the crossbar inputs average 22 fF and reach 39 fF. The cluster times each
# net with its own load.
set_load 4  $link_outputs
set_load 10 $scan_outputs
set_load 20 [concat $route_outputs $alloc_outputs $event_outputs]
set_load 24 $xbar_outputs

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Delays count from the mean clock arrival at the tile's registers. An output
# delay is the period less the launch budget and the setup uncertainty, so a
# path that reaches its pin within the budget has no negative slack.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set period  [get_property [get_clocks clk] period]

set link_delay [expr {400 + 50}]
set spine_room [expr {$period - 30}]

# Link: the link layer's 400 ps plus 50 ps for the cluster's port buffer and
# edge wire.
set_input_delay  {*}$outside -max $link_delay $link_inputs
set_input_delay  {*}$outside -min 0           $link_inputs
set_output_delay {*}$outside -max $link_delay $link_outputs
set_output_delay {*}$outside -min 0           $link_outputs

# Route lookup: request 150 ps to the pin, reply and credit levels 450 ps
# from the spine's registers.
set_output_delay {*}$outside -max [expr {$spine_room - 150}] $route_outputs
set_output_delay {*}$outside -min 0                          $route_outputs
set_input_delay  {*}$outside -max 450 $route_inputs
set_input_delay  {*}$outside -min 0   $route_inputs

# Switch allocation: request 300 ps to the pin, grant 400 ps from the spine
set_output_delay {*}$outside -max [expr {$spine_room - 300}] $alloc_outputs
set_output_delay {*}$outside -min 0                          $alloc_outputs
set_input_delay  {*}$outside -max 400 $alloc_inputs
set_input_delay  {*}$outside -min 0   $alloc_inputs

# Crossbar: xb_out 150 ps to the pin, xb_in 550 ps from the crossbar register
set_output_delay {*}$outside -max [expr {$spine_room - 150}] $xbar_outputs
set_output_delay {*}$outside -min 0                          $xbar_outputs
set_input_delay  {*}$outside -max 550 $xbar_inputs
set_input_delay  {*}$outside -min 0   $xbar_inputs

# Credits and error events to the spine counters
set_output_delay {*}$outside -max [expr {$spine_room - 150}] $event_outputs
set_output_delay {*}$outside -min 0                          $event_outputs

# Reset from the last stage of the spine's reset pipeline
set_input_delay {*}$outside -max 400 $reset_inputs
set_input_delay {*}$outside -min 0   $reset_inputs

# Test controls. The mode files hold them by case analysis, and the flow's
# own file leaves them free so that shift paths get hold repair.
set_input_delay {*}$outside -max 400 $test_inputs
set_input_delay {*}$outside -min 0   $test_inputs

# Scan chains. scan_in comes from a lockup latch that opens at the falling
# edge, so it is budgeted at 60% of the period.
set_input_delay  {*}$outside -max [expr {0.6 * $period}] $scan_inputs
set_input_delay  {*}$outside -min 0                      $scan_inputs
set_output_delay {*}$outside -max [expr {0.4 * $period}] $scan_outputs
set_output_delay {*}$outside -min 0                      $scan_outputs
