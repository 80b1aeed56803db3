# ==============================================================================
# cluster.sdc : floe_cluster constraints shared by every mode
# ==============================================================================
# Times in ps, capacitance in fF. The mode file has created the clocks, set
# the case analysis and set core_apb_synchronous before this file is read.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The route-table SRAM has a typical view only, so it takes 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_pclk jtag_tck}]

# ------------------------------------------------------------------------------
# Port groups
# ------------------------------------------------------------------------------
set link_inputs  [get_ports {rx*_valid rx*_flit[*] tx*_credit[*]}]
set link_outputs [get_ports {rx*_credit[*] tx*_valid tx*_flit[*]}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs  [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set tap_inputs   [get_ports {jtag_tms jtag_tdi}]
set tap_outputs  [get_ports jtag_tdo]
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set async_inputs [get_ports {rst_n apb_presetn jtag_trst_n}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y \
    [concat $link_inputs $apb_inputs $tap_inputs $scan_inputs $async_inputs]

set_load 4  [concat $link_outputs $scan_outputs]
set_load 10 [concat $apb_outputs $tap_outputs]

# ------------------------------------------------------------------------------
# Link ports, clk
# ------------------------------------------------------------------------------
# The link layer takes 40% of the core period, 400 ps at 1 GHz
set core_outside [at_mean_arrival clk]
set core_period  [get_property [get_clocks clk] period]
set link_delay   [expr {0.4 * $core_period}]

set_input_delay  {*}$core_outside -max $link_delay $link_inputs
set_input_delay  {*}$core_outside -min 0           $link_inputs
set_output_delay {*}$core_outside -max $link_delay $link_outputs
set_output_delay {*}$core_outside -min 0           $link_outputs

# ------------------------------------------------------------------------------
# Scan ports, clk
# ------------------------------------------------------------------------------
set scan_delay [expr {0.4 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_delay $scan_inputs
set_input_delay  {*}$core_outside -min 0           $scan_inputs
set_output_delay {*}$core_outside -max $scan_delay $scan_outputs
set_output_delay {*}$core_outside -min 0           $scan_outputs

# The tester changes scan_en and scan_in and strobes scan_out only at its
# 100 MHz shift rate, ten core periods, so at 1 GHz these port paths get ten
# cycles. scan_en is held by case analysis in the at-speed modes. The input
# cycles count on the launching clk, since scan_en also reaches the APB
# side's scan flops.
set shift_cycles [expr {int(round(10000 / $core_period))}]
if {$shift_cycles > 1} {
    set_multicycle_path -setup -start $shift_cycles -from $scan_inputs
    set_multicycle_path -hold  -start [expr {$shift_cycles - 1}] -from $scan_inputs
    set_multicycle_path -setup $shift_cycles -to $scan_outputs
    set_multicycle_path -hold  [expr {$shift_cycles - 1}] -to $scan_outputs
}

# ------------------------------------------------------------------------------
# APB ports, apb_pclk
# ------------------------------------------------------------------------------
set apb_outside [at_mean_arrival apb_pclk]

set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# ------------------------------------------------------------------------------
# TAP ports, jtag_tck
# ------------------------------------------------------------------------------
# 45% of the TCK period each way. TDO is launched on the falling edge and
# taken by the next device on the rising one.
set tap_outside [at_mean_arrival jtag_tck]
set tap_delay   [expr {0.45 * [get_property [get_clocks jtag_tck] period]}]

set_input_delay  {*}$tap_outside -max $tap_delay $tap_inputs
set_input_delay  {*}$tap_outside -min 0          $tap_inputs
set_output_delay {*}$tap_outside -max $tap_delay $tap_outputs
set_output_delay {*}$tap_outside -min 0          $tap_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Each reset pin is bounded to one core period, so that its release reaches
# all of its registers together, and has no hold check. The zero input
# delay on its own clock only starts the paths, so that the synchronizer's
# first stage is a timed endpoint.
set_input_delay 0 -clock clk      [get_ports rst_n]
set_input_delay 0 -clock apb_pclk [get_ports apb_presetn]
set_input_delay 0 -clock jtag_tck [get_ports jtag_trst_n]

# rst_n reaches only its two-flop synchronizer, or the reset pipeline
# through the test-mode bypass
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# apb_presetn reaches only the APB side's two-flop synchronizer, or its
# registers through the test-mode bypass
set_max_delay 1000 -ignore_clock_latency -from [get_ports apb_presetn]
set_false_path -hold -from [get_ports apb_presetn]

# jtag_trst_n clears the unscanned TAP registers without TCK
set_max_delay 1000 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# ------------------------------------------------------------------------------
# Crossings between apb_pclk and clk
# ------------------------------------------------------------------------------
# The request and acknowledge pass two-flop synchronizers, and the address,
# data and read data that they qualify are held for at least two cycles of
# the receiving clock. One core period bounds the skew between the bits.
# The bounds start at registers, so that the scan enable, a clk input that
# also reaches the APB side's scan flops, keeps its shift budget.
set apb_registers  [all_registers -clock apb_pclk]
set core_registers [all_registers -clock clk]
if {!$core_apb_synchronous} {
    # APB request, direction, address and write data into clk
    set_max_delay 1000 -ignore_clock_latency -from $apb_registers -to $core_registers
    set_false_path -hold -from $apb_registers -to $core_registers

    # Acknowledge, reset state and read data back into apb_pclk
    set_max_delay 1000 -ignore_clock_latency -from $core_registers -to $apb_registers
    set_false_path -hold -from $core_registers -to $apb_registers
}

# ------------------------------------------------------------------------------
# Crossings between jtag_tck and clk
# ------------------------------------------------------------------------------
# test_mode is static in every mode and is held by case analysis in the mode
# files, so only the BIST request and status cross here.

# mbist_run into its two-flop synchronizer on clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]

# BIST busy and done into their synchronizer on TCK, and the fail bits,
# which are sampled once done has passed it
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]
