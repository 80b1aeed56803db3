# ==============================================================================
# scan.mk : scan shift simulation in Poppy
# ==============================================================================

SCAN_SHIFT           := tools/scan/shift_sim.sh
SCAN_TILE_NETLIST    ?= build/floe_tile/final.v
SCAN_CLUSTER_NETLIST ?= build/floe_cluster/final.v
SCAN_SRAM_MODEL      := tb/fakeram_256x64.sv

.PHONY: tile-shift cluster-shift

# Every chain of the tile, from the pin map that stitching wrote
tile-shift:
	$(SCAN_SHIFT) tests/scan/floe_tile_shift_tb.sv build/floe_tile/scan_pins.txt \
	    build/scan/floe_tile_shift $(SCAN_TILE_NETLIST)

# The cluster's chains run through the tile netlist eight times
cluster-shift:
	$(SCAN_SHIFT) tests/scan/floe_cluster_shift_tb.sv build/floe_cluster/scan_pins.txt \
	    build/scan/floe_cluster_shift $(SCAN_CLUSTER_NETLIST) $(SCAN_TILE_NETLIST) $(SCAN_SRAM_MODEL)
