# ==============================================================================
# wire_rc.tcl : signal wire estimate of the cluster's layout stages
# ==============================================================================

# The platform prices every signal wire at 32 ohm/um and 0.173 fF/um, a mix
# of its lower layers. The release layout routed the cluster's nets of 20 um
# and more over 40% on M6 and M7, and their length-weighted values, vias
# included, are those below (kohm/um and fF/um). The stages after the tree
# read the constraints again, so each sources this file after loading.
set_wire_rc -signal \
    -h_resistance 0.024 -h_capacitance 0.182 \
    -v_resistance 0.024 -v_capacitance 0.161
