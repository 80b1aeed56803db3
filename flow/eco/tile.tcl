# ==============================================================================
# tile.tcl : release 1.4 change of function in the tile, on spares
# ==============================================================================

source flow/eco/procs.tcl
set out $env(ECO_OUT)
read_db $env(ECO_BASE)/final.odb

# ------------------------------------------------------------------------------
# Stomped CRC of a poisoned tail
# ------------------------------------------------------------------------------
# tx_flit[24] takes the CRC leg of AO32 _12720_ (A2 and A3, gated by the
# tail) from net _06154_. The XNOR2 of group 07, 2 um from that gate, puts
# the poison bit on it. _00269_ is the inverted poison bit at the crossbar
# input register's output, and only gains a branch.
eco_connect spare_g07_xnor2_0 A  _06154_
eco_connect spare_g07_xnor2_0 B  _00269_
eco_connect spare_g07_xnor2_0 Y  eco_tx_crc24
eco_connect _12720_          A2 eco_tx_crc24
eco_connect _12720_          A3 eco_tx_crc24

# ------------------------------------------------------------------------------
# One count per packet
# ------------------------------------------------------------------------------
# ev_crc_error's AND3 takes the check's failure from inverter _16861_, whose
# input _08953_ is the failure inverted. _08954_ is the buffer's poison bit
# (arrived poison or failure) and _03769_ the arrived poison bit inverted, so
# their XOR2 is low exactly for a failure with no poison on arrival. Group
# 17's XOR2 is the nearest to the three nets.
eco_connect spare_g17_xor2_0 A  _08954_
eco_connect spare_g17_xor2_0 B  _03769_
eco_connect spare_g17_xor2_0 Y  eco_rx_count
eco_connect _16861_          A  eco_rx_count

eco_write $out $env(ECO_TOP_LAYER)
