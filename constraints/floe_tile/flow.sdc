# ==============================================================================
# flow.sdc : floe_tile constraints for placement and routing
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]

# scan_en and test_mode get no case analysis here, so that the scan paths are
# timed at the functional period and get hold repair with the rest. The mode
# files hold them for sign-off.

source [file join [file dirname [info script]] tile.sdc]
