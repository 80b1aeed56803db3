#!/usr/bin/env python3
# ==============================================================================
# floorplan.py : tile outline, reserved M6 bands and M6 strap places
# ==============================================================================

import argparse
import math

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M6_PITCH = 0.064
M6_OFFSET = 0.016
STRAP_PAIR = 2 * 0.288 + 0.096


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell-area", type=float, required=True, help="um2")
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--growth", type=float, default=1.0, help="routed over scan netlist area")
    parser.add_argument("--aspect", type=float, default=1.5)
    parser.add_argument("--margin", type=float, default=1.08, help="core to die, um")
    parser.add_argument("--bands", type=int, default=4)
    parser.add_argument("--band-share", type=float, default=1 / 3)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Core from the routed tile's expected cell area
    planned_area = args.cell_area * args.growth
    core_area = planned_area / args.utilization
    core_width = snap_up(math.sqrt(core_area * args.aspect), 8 * SITE_WIDTH)
    core_height = snap_up(core_width / args.aspect, 2 * ROW_HEIGHT)
    die_width = core_width + 2 * args.margin
    die_height = core_height + 2 * args.margin

    # Reserved M6 bands, one centred in each equal slice of the die height
    tracks = int((die_height - M6_OFFSET) / M6_PITCH) + 1
    band_tracks = math.ceil(tracks * args.band_share / args.bands)
    band_height = band_tracks * M6_PITCH
    slice_height = die_height / args.bands
    bands = []
    for index in range(args.bands):
        first = round((index * slice_height + (slice_height - band_height) / 2 - M6_OFFSET) / M6_PITCH)
        low = M6_OFFSET + first * M6_PITCH - M6_PITCH / 2
        bands.append((low, low + band_height))

    # Two strap pairs in each free stretch, at a third and two thirds of it.
    # Offsets count from the bottom of the core, as the grid generator takes
    # them, and are taken within one pitch so the stretch below the first
    # band gets its pair too.
    free = slice_height - band_height
    offsets = []
    for share in (1 / 3, 2 / 3):
        centre = bands[0][1] + share * free
        offsets.append(round((centre - STRAP_PAIR / 2 - args.margin) % slice_height, 3))
    offsets.sort()

    with open(args.output, "w") as stream:
        stream.write(f"set cell_area        {args.cell_area:.1f}\n")
        stream.write(f"set planned_area     {planned_area:.1f}\n")
        stream.write(f"set die_box          {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        stream.write(f"set core_box         {{{args.margin:.3f} {args.margin:.3f} "
                     f"{args.margin + core_width:.3f} {args.margin + core_height:.3f}}}\n")
        stream.write("set m6_bands         {" + " ".join(f"{{{low:.3f} {high:.3f}}}" for low, high in bands) + "}\n")
        stream.write(f"set m6_band_tracks   {band_tracks * args.bands}\n")
        stream.write(f"set m6_tracks        {tracks}\n")
        stream.write(f"set m6_strap_pitch   {slice_height:.3f}\n")
        stream.write("set m6_strap_offsets {" + " ".join(f"{offset:.3f}" for offset in offsets) + "}\n")


if __name__ == "__main__":
    main()
