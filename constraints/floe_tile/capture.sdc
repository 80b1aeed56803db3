# ==============================================================================
# capture.sdc : floe_tile at-speed capture mode
# ==============================================================================

create_clock -name clk -period 1000 [get_ports clk]

# Capture pulses: scan shift off, test mode on as the TAP holds it
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] tile.sdc]
