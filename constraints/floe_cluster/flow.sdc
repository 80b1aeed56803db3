# ==============================================================================
# flow.sdc : floe_cluster constraints for placement and routing
# ==============================================================================

create_clock -name clk      -period 1000  [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
create_clock -name jtag_tck -period 40000 [get_ports jtag_tck]

# scan_en and test_mode get no case analysis here, so that shift and bypass
# paths are timed at the functional period and get hold repair with the
# rest. The mode files hold them for sign-off.

set core_apb_synchronous 0

source [file join [file dirname [info script]] cluster.sdc]
