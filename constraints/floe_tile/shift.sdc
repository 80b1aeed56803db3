# ==============================================================================
# shift.sdc : floe_tile scan shift mode
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]

# Scan load and unload: shift enabled with test mode held on
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tile.sdc]
