# ==============================================================================
# func.sdc : floe_cluster functional mode
# ==============================================================================

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name jtag_tck -period 40000 [get_ports jtag_tck]

# Traffic: no shift, and the TAP's test-mode register cleared. The register
# has only an inverted output, so QN is held high.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_pins {u_tap.test_mode*/QN}]

set core_apb_synchronous 0

source [file join [file dirname [info script]] cluster.sdc]
