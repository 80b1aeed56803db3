# ==============================================================================
# func.sdc : floe_tile functional mode
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]

# Functional traffic: no scan shift and no test-mode bypass
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] tile.sdc]
