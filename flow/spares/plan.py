#!/usr/bin/env python3
# ==============================================================================
# plan.py : spare group places over a placed level
# ==============================================================================
# Reads the level's rows and cell centres after global placement and writes
# one group place a line. Groups stand on a regular grid of the given pitch,
# each at the mean of the cells in its grid square; squares without cells
# get none. Cells left farther than the reach from every group then get
# groups of their own, each at the middle of the most such cells that one
# group can reach. With --top-up the groups already placed stand in for the
# grid, and only the new places are written.

import argparse
import math
import sys


def read(path):
    rows, cells, groups = [], [], []
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            if words[0] == "row":
                rows.append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "cell":
                cells.append((float(words[1]), float(words[2])))
            elif words[0] == "group":
                groups.append((float(words[1]), float(words[2])))
            else:
                raise ValueError(words[0])
        except (ValueError, IndexError):
            sys.exit(f"plan: {path}:{number}: cannot read '{line.strip()}'")
    if not rows or not cells:
        sys.exit(f"plan: {path} has {len(rows)} rows and {len(cells)} cells")
    return rows, cells, groups


def snap(point, rows, half_width):
    """Nearest point on a row that leaves half a group's width to its ends"""
    best = None
    for x0, y0, x1, y1 in rows:
        if x1 - x0 < 2 * half_width:
            continue
        x = min(max(point[0], x0 + half_width), x1 - half_width)
        y = (y0 + y1) / 2
        distance = math.hypot(x - point[0], y - point[1])
        if best is None or distance < best[0]:
            best = (distance, x, y)
    if best is None:
        sys.exit("plan: no row is wide enough for a group")
    return best[1], best[2]


class Rows:
    """Row segments by height, for the nearest point on a row"""

    def __init__(self, rows):
        self.levels = sorted({(r[1] + r[3]) / 2 for r in rows})
        self.segments = {}
        for x0, y0, x1, y1 in rows:
            self.segments.setdefault((y0 + y1) / 2, []).append((x0, x1))

    def nearest(self, point):
        import bisect
        index = bisect.bisect_left(self.levels, point[1])
        best = None
        for step in (1, -1):
            k = index if step == 1 else index - 1
            while 0 <= k < len(self.levels):
                y = self.levels[k]
                if best is not None and abs(y - point[1]) > best[0]:
                    break
                for x0, x1 in self.segments[y]:
                    x = min(max(point[0], x0), x1)
                    distance = math.hypot(x - point[0], y - point[1])
                    if best is None or distance < best[0]:
                        best = (distance, x, y)
                k += step
        return best[1], best[2]


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--pitch", type=float, nargs=2, required=True, metavar=("X", "Y"))
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--half-width", type=float, default=2.0)
    parser.add_argument("--top-up", action="store_true", help="add to the groups of the input's group lines")
    args = parser.parse_args()

    rows, cells, groups = read(args.input)
    if args.top_up and not groups:
        sys.exit(f"plan: {args.input} holds no groups to add to")
    # Cells that global placement left over a macro or its keep-out count
    # where legalization will put them, on the nearest row
    on_rows = Rows(rows)
    cells = [on_rows.nearest(cell) for cell in cells]
    x0 = min(r[0] for r in rows)
    y0 = min(r[1] for r in rows)
    x1 = max(r[2] for r in rows)
    y1 = max(r[3] for r in rows)
    columns = max(1, math.ceil((x1 - x0) / args.pitch[0] - 1e-9))
    lines = max(1, math.ceil((y1 - y0) / args.pitch[1] - 1e-9))
    step_x = (x1 - x0) / columns
    step_y = (y1 - y0) / lines

    squares = {}
    for cell in cells:
        key = (min(columns - 1, int((cell[0] - x0) / step_x)), min(lines - 1, int((cell[1] - y0) / step_y)))
        squares.setdefault(key, []).append(cell)
    if args.top_up:
        places = list(groups)
    else:
        places = [snap(mean(squares[key]), rows, args.half_width) for key in sorted(squares)]
    regular = len(places)

    # Cells out of reach, merged to 0.5 um bins with their counts
    reach = args.reach
    binned = {}
    for cell in cells:
        if all(math.hypot(cell[0] - p[0], cell[1] - p[1]) > reach for p in places):
            key = (round(cell[0] * 2) / 2, round(cell[1] * 2) / 2)
            binned[key] = binned.get(key, 0) + 1
    while binned:
        buckets = {}
        for point in binned:
            buckets.setdefault((int(point[0] // reach), int(point[1] // reach)), []).append(point)

        def near(point):
            bx, by = int(point[0] // reach), int(point[1] // reach)
            found = []
            for dx in (-1, 0, 1):
                for dy in (-1, 0, 1):
                    for other in buckets.get((bx + dx, by + dy), ()):
                        if math.hypot(other[0] - point[0], other[1] - point[1]) <= reach:
                            found.append(other)
            return found

        best = max(sorted(binned), key=lambda point: sum(binned[o] for o in near(point)))
        group = near(best)
        place = snap(mean(group), rows, args.half_width)
        if math.hypot(place[0] - best[0], place[1] - best[1]) > reach:
            place = snap(best, rows, args.half_width)
        places.append(place)
        binned = {point: count for point, count in binned.items()
                  if math.hypot(point[0] - place[0], point[1] - place[1]) > reach}
        if len(places) > 10 * (regular + 10):
            sys.exit("plan: the groups do not converge on the cells")

    if args.top_up:
        print(f"# {regular} groups placed: {len(places) - regular} more for cells beyond {reach} um")
    else:
        print(f"# {columns} x {lines} grid of {step_x:.2f} x {step_y:.2f} um: {regular} groups, "
              f"{len(places) - regular} more for cells beyond {reach} um")
    for x, y in sorted(places[len(groups) if args.top_up else 0:], key=lambda p: (round(p[1], 3), p[0])):
        print(f"{x:.3f} {y:.3f}")


if __name__ == "__main__":
    main()
