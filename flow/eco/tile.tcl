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
# ev_crc_error's AND3 _16862_ takes the check's failure on A, the reset on B
# and rx_valid_q on C (_04924_). The failure arrives last, so the poison bit
# gates C: a NAND2 of rx_valid_q and the arrived poison bit inverted
# (_03769_, at rx_flit_q[132]), then an inverter, give a valid flit with no
# poison. Group 02 is the nearest to the AND3.
eco_connect spare_g02_nand2_0 A  _04924_
eco_connect spare_g02_nand2_0 B  _03769_
eco_connect spare_g02_nand2_0 Y  eco_rx_poisoned_n
eco_connect spare_g02_inv_0   A  eco_rx_poisoned_n
eco_connect spare_g02_inv_0   Y  eco_rx_valid_clean
eco_connect _16862_           C  eco_rx_valid_clean

eco_write $out $env(ECO_TOP_LAYER)
