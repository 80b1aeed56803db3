#!/usr/bin/env python3
# ==============================================================================
# tile_budget.py : tile abstract and budget timing views
# ==============================================================================
# Stands in for the tile's own views until its layout has written them. The
# outline, pins and M6 straps come from the tile floorplan, the timing from
# the boundary budgets.

import argparse
import os
import re

# ------------------------------------------------------------------------------
# Budgets at SS, ps
# ------------------------------------------------------------------------------
# Inputs give the setup time that the tile uses behind its pin, outputs the
# clock to output time. Spine interfaces take the capture and launch sides
# of the boundary budget, link, reset and test pins the period less the
# tile's own port delays and the 30 ps setup uncertainty. A chain's end
# flops sit at the tile's scan pins, so scan_in and scan_out take one flop
# and its clock insertion instead of the tile's shift budget.
INPUT_SETUP = [
    ("rt_rsp_", 400), ("cr_level", 400), ("sa_gnt_", 450), ("xb_in_", 150),
    ("rx_", 520), ("tx_credit", 520), ("rst_n", 570), ("scan_en", 570),
    ("test_mode", 570), ("scan_in", 100),
]
OUTPUT_DELAY = [
    ("rt_req_", 150), ("sa_req_", 300), ("xb_out_", 150), ("cr_", 150), ("ev_", 150),
    ("rx_credit", 520), ("tx_", 520), ("scan_out", 300),
]
HOLD = 10
MIN_OUTPUT = 40
SLEW = 30
CORNERS = {"ss": (1.0, 0.63, 100), "tt": (0.7, 0.70, 25), "ff": (0.55, 0.77, 0)}


def budget(name, table):
    for prefix, value in table:
        if name.startswith(prefix):
            return value
    raise SystemExit(f"tile_budget.py: no budget for {name}")


def read_sizes(path):
    text = open(path).read()
    def value(key):
        return re.search(rf"set {key}\s+(.*)", text).group(1).strip()
    die = [float(v) for v in value("die_box").strip("{}").split()]
    core = [float(v) for v in value("core_box").strip("{}").split()]
    bands = [tuple(map(float, b)) for b in re.findall(r"\{([0-9.]+) ([0-9.]+)\}", value("m6_bands"))]
    pitch = float(value("m6_strap_pitch"))
    offsets = [float(v) for v in value("m6_strap_offsets").strip("{}").split()]
    return die, core, bands, pitch, offsets


def read_pins(pins_path, ports_path):
    directions = {}
    for line in open(ports_path):
        name, direction = line.split()
        directions[name] = direction.lower()
    pins = []
    pattern = (r"-pin_name \{?([^ }]+)\}? -layer (\S+) -location \{(\S+) (\S+)\} "
               r"-pin_size \{(\S+) (\S+)\}")
    for line in open(pins_path):
        match = re.search(pattern, line)
        if match:
            name, layer, x, y, width, height = match.groups()
            pins.append((name, directions[name], layer, float(x), float(y), float(width), float(height)))
    return pins


def write_lef(path, die, core, bands, pitch, offsets, pins):
    width, height = die[2], die[3]
    straps = {"VDD": [], "VSS": []}
    for offset in offsets:
        low = core[1] + offset
        while low + 0.672 <= core[3]:
            straps["VDD"].append(low)
            straps["VSS"].append(low + 0.384)
            low += pitch
    with open(path, "w") as lef:
        lef.write('VERSION 5.8 ;\nBUSBITCHARS "[]" ;\nDIVIDERCHAR "/" ;\n\n')
        lef.write(f"MACRO floe_tile\n  CLASS BLOCK ;\n  FOREIGN floe_tile 0 0 ;\n  ORIGIN 0 0 ;\n"
                  f"  SIZE {width:.3f} BY {height:.3f} ;\n  SYMMETRY X Y ;\n")
        for name, direction, layer, x, y, pin_w, pin_h in pins:
            use = "CLOCK" if name == "clk" else "SIGNAL"
            lef.write(f"  PIN {name}\n    DIRECTION {direction.upper()} ;\n    USE {use} ;\n"
                      f"    PORT\n      LAYER {layer} ;\n        RECT {x - pin_w / 2:.3f} {y - pin_h / 2:.3f} "
                      f"{x + pin_w / 2:.3f} {y + pin_h / 2:.3f} ;\n    END\n  END {name}\n")
        for net, lows in straps.items():
            use = "POWER" if net == "VDD" else "GROUND"
            lef.write(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n")
            for low in lows:
                lef.write(f"        RECT {core[0]:.3f} {low:.3f} {core[2]:.3f} {low + 0.288:.3f} ;\n")
            lef.write(f"    END\n  END {net}\n")

        # Lower layers are closed. M6 is closed between the straps except in
        # the reserved bands.
        lef.write("  OBS\n")
        for layer in ("M1", "M2", "M3", "M4", "M5"):
            lef.write(f"    LAYER {layer} ;\n      RECT 0.000 0.000 {width:.3f} {height:.3f} ;\n")
        lef.write("    LAYER M6 ;\n")
        edges = sorted(low for lows in straps.values() for low in lows)
        gaps = [(0.0, edges[0] - 0.04)] + [(a + 0.328, b - 0.04) for a, b in zip(edges, edges[1:])] \
            + [(edges[-1] + 0.328, height)]
        for low, high in gaps:
            for band_low, band_high in bands:
                if low < band_low < high:
                    lef.write(f"      RECT 0.000 {low:.3f} {width:.3f} {band_low:.3f} ;\n")
                    low = band_high
                elif band_low <= low < band_high:
                    low = band_high
            if high > low:
                lef.write(f"      RECT 0.000 {low:.3f} {width:.3f} {high:.3f} ;\n")
        lef.write("  END\nEND floe_tile\n\nEND LIBRARY\n")


def write_lib(path, corner, pins, area):
    scale, volts, temperature = CORNERS[corner]
    buses = {}
    for name, direction, *_ in pins:
        base, _, bit = name.partition("[")
        buses.setdefault(base, [direction, []])
        if bit:
            buses[base][1].append(int(bit.rstrip("]")))

    def arc(kind, value, slew=None):
        text = (f"      timing () {{\n        related_pin : \"clk\";\n        timing_type : {kind};\n")
        if slew is None:
            text += (f"        rise_constraint (scalar) {{ values (\"{value:.1f}\"); }}\n"
                     f"        fall_constraint (scalar) {{ values (\"{value:.1f}\"); }}\n")
        else:
            text += (f"        cell_rise (scalar) {{ values (\"{value:.1f}\"); }}\n"
                     f"        cell_fall (scalar) {{ values (\"{value:.1f}\"); }}\n"
                     f"        rise_transition (scalar) {{ values (\"{slew:.1f}\"); }}\n"
                     f"        fall_transition (scalar) {{ values (\"{slew:.1f}\"); }}\n")
        return text + "      }\n"

    with open(path, "w") as lib:
        lib.write(f"library (floe_tile_{corner}) {{\n  delay_model : table_lookup;\n  time_unit : \"1ps\";\n"
                  "  voltage_unit : \"1V\";\n  current_unit : \"1mA\";\n  leakage_power_unit : \"1pW\";\n"
                  "  capacitive_load_unit (1,ff);\n  pulling_resistance_unit : \"1kohm\";\n"
                  f"  nom_process : 1;\n  nom_voltage : {volts};\n  nom_temperature : {temperature};\n"
                  f"  voltage_map (VDD, {volts});\n  voltage_map (VSS, 0);\n"
                  "  input_threshold_pct_rise : 50;\n  input_threshold_pct_fall : 50;\n"
                  "  output_threshold_pct_rise : 50;\n  output_threshold_pct_fall : 50;\n"
                  "  slew_lower_threshold_pct_rise : 10;\n  slew_upper_threshold_pct_rise : 90;\n"
                  "  slew_lower_threshold_pct_fall : 10;\n  slew_upper_threshold_pct_fall : 90;\n"
                  "  default_max_transition : 320;\n")
        for width in sorted({len(bits) for _, bits in buses.values() if bits}):
            lib.write(f"  type (bus_{width}) {{\n    base_type : array;\n    data_type : bit;\n"
                      f"    bit_width : {width};\n    bit_from : {width - 1};\n    bit_to : 0;\n"
                      "    downto : true;\n  }\n")
        lib.write(f"  cell (floe_tile) {{\n    area : {area:.3f};\n    dont_touch : true;\n"
                  "    dont_use : true;\n    is_macro_cell : true;\n    interface_timing : true;\n"
                  "    pg_pin (VDD) {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }\n"
                  "    pg_pin (VSS) {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }\n")
        for base, (direction, bits) in buses.items():
            group = f"bus ({base}) {{\n      bus_type : bus_{len(bits)};\n" if bits else f"pin ({base}) {{\n"
            lib.write(f"    {group}      direction : {direction};\n")
            if base == "clk":
                lib.write("      clock : true;\n      capacitance : 2.0;\n")
            elif direction == "input":
                lib.write("      capacitance : 1.0;\n")
                lib.write(arc("setup_rising", scale * budget(base, INPUT_SETUP)))
                lib.write(arc("hold_rising", scale * HOLD))
            else:
                lib.write("      max_capacitance : 40;\n")
                lib.write(arc("rising_edge", scale * budget(base, OUTPUT_DELAY), scale * SLEW))
            lib.write("    }\n")
        lib.write("  }\n}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-build", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, core, bands, pitch, offsets = read_sizes(os.path.join(args.tile_build, "floorplan_sizes.tcl"))
    pins = read_pins(os.path.join(args.tile_build, "pins.tcl"), os.path.join(args.tile_build, "ports.txt"))
    os.makedirs(args.output, exist_ok=True)
    write_lef(os.path.join(args.output, "floe_tile.lef"), die, core, bands, pitch, offsets, pins)
    for corner in CORNERS:
        write_lib(os.path.join(args.output, f"floe_tile_{corner}.lib"), corner, pins, die[2] * die[3])
    print(f"tile_budget: {die[2]:.3f} x {die[3]:.3f} um, {len(pins)} pins")


if __name__ == "__main__":
    main()
