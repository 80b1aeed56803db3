# ==============================================================================
# pdn.tcl : tile power grid, M1 to M6
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# ------------------------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------------------------
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every 1.35 um, four times the platform's density. Most of the
# drop from the M6 pins to the rails lies in the M2 to M5 via stacks, and an
# estimate gave 1.8% at 5.4 um, 1.0% at 2.7 um and 0.6% at 1.35 um.
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3

# M6 straps lie only between the reserved bands, two pairs in each stretch
foreach offset $m6_strap_offsets {
    add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 \
        -pitch $m6_strap_pitch -offset $offset
}

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
