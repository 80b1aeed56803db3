# ==============================================================================
# cluster.tcl : release 1.4 change of function in the spine, on spares
# ==============================================================================

source flow/eco/procs.tcl
set out $env(ECO_OUT)
foreach lef [concat $env(TECH_LEF) $env(CELL_LEFS) $env(ECO_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(ECO_BASE)/final.def

# ------------------------------------------------------------------------------
# IDCODE version 2
# ------------------------------------------------------------------------------
# In Capture-DR the data register loads the IDCODE. Bits 28 and 29 go from
# 1 and 0 to 0 and 1. _24128_ is the shift-or-capture enable and _02959_
# state bit 2 inverted, so the NAND2 of the enable and state bit 2 is low in
# Capture-DR alone. Neither bit's present next state can be high there, so
# an XOR2 adds the term. All five cells are group 30's, the nearest to the
# TAP. The enable's inverse (_24127_) has M4 wiring and is not used.
eco_connect spare_g30_inv_0   A  _02959_
eco_connect spare_g30_inv_0   Y  eco_state2
eco_connect spare_g30_nand2_0 A  _24128_
eco_connect spare_g30_nand2_0 B  eco_state2
eco_connect spare_g30_nand2_0 Y  eco_capture_dr_n
eco_connect spare_g30_inv_1   A  eco_capture_dr_n
eco_connect spare_g30_inv_1   Y  eco_capture_dr

# Bit 28: AO32 _43514_ and inverter _43515_ form the next state, so the
# capture term goes in between (1 at the inverter's input loads a 0).
eco_connect spare_g30_xor2_0  A  _24194_
eco_connect spare_g30_xor2_0  B  eco_capture_dr
eco_connect spare_g30_xor2_0  Y  eco_idcode28
eco_connect _43515_           A  eco_idcode28

# Bit 29: AO32 _43518_ drives the register's D, and the term is added there
eco_connect spare_g30_xnor2_0 A  _24198_
eco_connect spare_g30_xnor2_0 B  eco_capture_dr_n
eco_connect spare_g30_xnor2_0 Y  eco_idcode29
eco_connect {u_tap.dr_shift\[29\]$_DFFE_PP_} D eco_idcode29

eco_write $out $env(ECO_TOP_LAYER)
