# ==============================================================================
# pdn.tcl : cluster power grid, M1 to M9
# ==============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name cluster -voltage_domains CORE -pins M9

# ------------------------------------------------------------------------------
# Spine and channel rails and straps
# ------------------------------------------------------------------------------
add_pdn_stripe -grid cluster -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid cluster -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid cluster -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# ------------------------------------------------------------------------------
# Cluster straps and bump mesh
# ------------------------------------------------------------------------------
# M7 runs over the whole cluster and lands on the tile and spine M6 straps.
# M8 and M9 carry only power, and each bump pad covers at least two M9
# straps of its own net.
add_pdn_stripe -grid cluster -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid cluster -layer M8 -width 1.6   -spacing 2.0   -pitch 7.2  -offset 2.0
add_pdn_stripe -grid cluster -layer M9 -width 1.6   -spacing 2.0   -pitch 7.2  -offset 2.0

# The default via arrays between M6 and M7, and between M8 and M9, stand
# closer than the deck's cut spacing, so both get a wider cut pitch.
add_pdn_connect -grid cluster -layers {M1 M2}
add_pdn_connect -grid cluster -layers {M2 M5}
add_pdn_connect -grid cluster -layers {M5 M6}
add_pdn_connect -grid cluster -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster -layers {M7 M8}
add_pdn_connect -grid cluster -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# A tile brings its supply on M6 straps outside its reserved bands
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells floe_tile \
    -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------
# The SRAM's supply is on M4 across its width. The spine's M5 straps pass
# over it and take it up to M6.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x64 \
    -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen
