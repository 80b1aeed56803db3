# ==============================================================================
# pnr_cluster_hooks.tcl : router options of the cluster's layout stages
# ==============================================================================

source [file join [file dirname [info script]] pnr_hooks.tcl]

# ------------------------------------------------------------------------------
# Design settings (after each load)
# ------------------------------------------------------------------------------
# The router cures nets into and over hardened blocks against neighbours'
# coupling even with no sign-off aim set, and at the cluster that cut every
# crossbar and route-request net into pieces of about 45 um (2,500 "long
# wires", 6,500 buffers at placement in cluster run 12). No limit of the
# sign-off asks for it, so the cures are turned off. Slew and load repair
# stay.
proc design_settings {} {
    if {[info exists ::env(FLOW_KEEP_PORT_BUFFERS)] && $::env(FLOW_KEEP_PORT_BUFFERS)} {
        set_opt_config -keep_port_buffers 1
    }
    set_signoff_parts -noise_cures 0
}
