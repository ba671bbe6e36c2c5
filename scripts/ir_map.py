#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import struct
import sys
import zlib

from def_shapes import DefError, read_def

PIXELS_PER_UM = 3
MARGIN = 6
BAR_HEIGHT = 12
FILL_STEPS = 4
BACKGROUND = (225, 225, 225)
MACRO_EDGE = (90, 90, 90)
PIN_EDGE = (0, 0, 0)
AGREEMENT_MV = 0.05  # the sign-off report prints the worst drop to 0.1 mV
RAMP = [(0.0, (48, 18, 59)), (0.2, (65, 105, 225)), (0.4, (30, 200, 220)), (0.6, (90, 230, 90)),
        (0.8, (250, 190, 40)), (1.0, (180, 20, 10))]


class MapError(Exception):
    pass


# PNG

def write_png(path, width, height, pixels, text):
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    raw = bytearray()
    for row in range(height):
        raw.append(0)
        for column in range(width):
            raw.extend(pixels[row][column])
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", header))
        for key, value in text.items():
            out.write(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(bytes(raw), 9)))
        out.write(chunk(b"IEND", b""))


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


# SOLVER OUTPUT

def read_supply(log_path):
    with open(log_path) as log:
        for line in log:
            match = re.match(r"Supply voltage\s*:\s*(\S+) V", line)
            if match:
                return float(match.group(1))
    raise MapError(f"{log_path} has no supply voltage line")


def read_voltages(path, rail, supply):
    points = []
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            raise MapError(f"{path} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                voltage = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (TypeError, ValueError):
                raise MapError(f"{path}: unread line {row}")
            drop = supply - voltage if rail == "VDD" else voltage
            points.append((row["Instance"].replace("\\", ""), x, y, drop * 1000.0))
    if not points:
        raise MapError(f"{path} holds no voltage")
    return points


def reported_drop(report, rail):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == f"drop/{rail}":
            match = re.search(r"([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
            if match:
                return float(match.group(1)), match.group(2)
            raise MapError(f"unread sign-off item drop/{rail}: {item['text']}")
    raise MapError(f"the sign-off report has no item drop/{rail}")


# PICTURE

def draw(points, layout, rail, scale_mv):
    x0, y0, x1, y1 = layout["die"]
    width = math.ceil((x1 - x0) * PIXELS_PER_UM) + 2 * MARGIN
    map_height = math.ceil((y1 - y0) * PIXELS_PER_UM)
    height = map_height + 2 * MARGIN + BAR_HEIGHT + MARGIN

    def to_pixel(x, y):
        column = MARGIN + int((x - x0) * PIXELS_PER_UM)
        row = MARGIN + map_height - 1 - int((y - y0) * PIXELS_PER_UM)
        return row, column

    worst = [[None] * width for _ in range(height)]

    # SRAMS
    # The solver gives one node per SRAM, which stands for its whole outline.
    sram_drop = {name: drop for name, _, _, drop in points}
    for name, mx0, my0, mx1, my1 in layout["macros"]:
        if name not in sram_drop:
            continue
        top, left = to_pixel(mx0, my1)
        bottom, right = to_pixel(mx1, my0)
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                worst[row][column] = sram_drop[name]

    # CELLS
    for _, x, y, drop in points:
        row, column = to_pixel(x, y)
        if worst[row][column] is None or drop > worst[row][column]:
            worst[row][column] = drop

    # GAPS BETWEEN CELL NODES
    for _ in range(FILL_STEPS):
        filled = [line[:] for line in worst]
        for row in range(MARGIN, MARGIN + map_height):
            for column in range(MARGIN, width - MARGIN):
                if worst[row][column] is not None:
                    continue
                near = [worst[r][c] for r, c in ((row - 1, column), (row + 1, column), (row, column - 1),
                                                 (row, column + 1)) if worst[r][c] is not None]
                if near:
                    filled[row][column] = max(near)
        worst = filled

    pixels = [[BACKGROUND if value is None else colour(value / scale_mv) for value in line] for line in worst]

    # OUTLINES
    def box(bx0, by0, bx1, by1, rgb):
        top, left = to_pixel(bx0, by1)
        bottom, right = to_pixel(bx1, by0)
        for column in range(left, right + 1):
            pixels[top][column] = rgb
            pixels[bottom][column] = rgb
        for row in range(top, bottom + 1):
            pixels[row][left] = rgb
            pixels[row][right] = rgb

    box(x0, y0, x1 - 1 / PIXELS_PER_UM, y1 - 1 / PIXELS_PER_UM, MACRO_EDGE)
    for _, mx0, my0, mx1, my1 in layout["macros"]:
        box(mx0, my0, mx1, my1, MACRO_EDGE)
    for net, _, px0, py0, px1, py1 in layout["pins"]:
        if net == rail:
            box(max(px0, x0), max(py0, y0), min(px1, x1 - 1 / PIXELS_PER_UM), min(py1, y1 - 1 / PIXELS_PER_UM),
                PIN_EDGE)

    # WORST POINT
    name, x, y, drop = max(points, key=lambda point: point[3])
    row, column = to_pixel(x, y)
    for offset in range(-5, 6):
        for r, c in ((row + offset, column), (row, column + offset)):
            if 0 <= r < height and 0 <= c < width:
                pixels[r][c] = (255, 255, 255) if abs(offset) > 1 else (0, 0, 0)

    # COLOUR BAR
    bar_top = MARGIN + map_height + MARGIN
    span = width - 2 * MARGIN
    for column in range(span):
        rgb = colour(column / (span - 1))
        for row in range(bar_top, bar_top + BAR_HEIGHT):
            pixels[row][MARGIN + column] = rgb
    for quarter in range(5):
        column = MARGIN + round(quarter * (span - 1) / 4)
        for row in range(bar_top + BAR_HEIGHT - 4, bar_top + BAR_HEIGHT):
            pixels[row][column] = (255, 255, 255)
    return width, height, pixels


# TABLE

def write_fragment(path, workload, run_name, rows, scale_mv, limit_pct):
    # Figures are named from the documents in doc/, which include the table.
    folder = os.path.relpath(os.path.dirname(os.path.abspath(path)), os.path.abspath("doc"))
    lines = [
        f".. Generated by scripts/ir_map.py from the sign-off run {run_name}. Do not edit.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Rail",
        "     - Worst drop (mV)",
        "     - Worst drop (% of supply)",
        "     - Mean drop (mV)",
        "     - Where (um)",
        "     - Cell",
    ]
    for row in rows:
        lines += [
            f"   * - {row['rail']}",
            f"     - {row['worst_mv']:.2f}",
            f"     - {row['worst_pct']:.2f} (limit {limit_pct:g})",
            f"     - {row['mean_mv']:.2f}",
            f"     - ({row['x']:.1f}, {row['y']:.1f})",
            f"     - ``{row['cell']}``",
        ]
    for row in rows:
        lines += [
            "",
            f".. figure:: {folder}/ir_{workload}_{row['rail']}.png",
            "",
            f"   Static drop on {row['rail']} in the {workload} workload, from {run_name}, north at the top. "
            f"The colour runs from dark blue at 0 mV to red at {scale_mv:g} mV, with ticks at each quarter. "
            f"Grey lines are the die and the SRAMs, black boxes the {row['rail']} pins under the bumps, and "
            "the cross is the worst cell.",
        ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--workload", required=True)
    parser.add_argument("--out", required=True, help="folder for the pictures and the table")
    parser.add_argument("--limit-pct", type=float, default=2.4)
    args = parser.parse_args()

    run_name = os.path.basename(os.path.normpath(args.run))
    rows = []
    maps = {}
    try:
        with open(os.path.join(args.run, "report.json")) as handle:
            report = json.load(handle)
        layout = read_def(os.path.join(args.run, "layout", "final.def"))
        for rail in ("VDD", "VSS"):
            supply = read_supply(os.path.join(args.run, "ir", f"{rail}.log"))
            points = read_voltages(os.path.join(args.run, "ir", f"{rail}.voltage.csv"), rail,
                                   supply if rail == "VDD" else 0.0)
            name, x, y, drop = max(points, key=lambda point: point[3])
            reported_mv, reported_cell = reported_drop(report, rail)
            if abs(reported_mv - drop) > AGREEMENT_MV:
                raise MapError(f"{rail}: worst drop {drop:.2f} mV in the solver output, {reported_mv} mV "
                               "in the sign-off report")
            vdd = supply if rail == "VDD" else read_supply(os.path.join(args.run, "ir", "VDD.log"))
            rows.append({"rail": rail, "worst_mv": drop, "worst_pct": 100.0 * drop / 1000.0 / vdd,
                         "mean_mv": sum(point[3] for point in points) / len(points),
                         "x": x, "y": y, "cell": reported_cell})
            maps[rail] = points
    except (OSError, KeyError, ValueError, DefError, MapError) as error:
        print(f"FAIL IR map of {run_name}: {error}")
        return 1

    # One scale for both rails of a workload, rounded up to 0.5 mV.
    scale_mv = math.ceil(max(row["worst_mv"] for row in rows) * 2) / 2
    os.makedirs(args.out, exist_ok=True)
    for rail, points in maps.items():
        width, height, pixels = draw(points, layout, rail, scale_mv)
        write_png(os.path.join(args.out, f"ir_{args.workload}_{rail}.png"), width, height, pixels,
                  {"Title": f"Static IR drop on {rail}, {args.workload} workload",
                   "Source": f"sign-off run {run_name}", "Software": "scripts/ir_map.py"})
    write_fragment(os.path.join(args.out, f"ir_{args.workload}.rst"), args.workload, run_name, rows, scale_mv,
                   args.limit_pct)
    for row in rows:
        print(f"{run_name} {row['rail']}: worst {row['worst_mv']:.2f} mV ({row['worst_pct']:.2f}%) at "
              f"({row['x']:.1f}, {row['y']:.1f}) {row['cell']}, mean {row['mean_mv']:.2f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
