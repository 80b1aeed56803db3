# ==============================================================================
# shift.sdc : floe_cluster scan shift mode
# ==============================================================================

# The tester drives clk and apb_pclk in phase from one 100 MHz source, so
# they are timed as one synchronous pair and a chain may pass between them.
create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name jtag_tck -period 40000 [get_ports jtag_tck]

# Scan load and unload with the TAP's test-mode register set (QN low)
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_pins {u_tap.test_mode*/QN}]

set core_apb_synchronous 1

source [file join [file dirname [info script]] cluster.sdc]
