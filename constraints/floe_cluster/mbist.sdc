# ==============================================================================
# mbist.sdc : floe_cluster memory BIST mode
# ==============================================================================

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name jtag_tck -period 40000 [get_ports jtag_tck]

# March C- under TAP control: no shift, test-mode register cleared (QN high)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {u_tap.test_mode*/QN}]

set core_apb_synchronous 0

source [file join [file dirname [info script]] cluster.sdc]
