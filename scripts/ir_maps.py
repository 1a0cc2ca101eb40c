#!/usr/bin/env python3
"""Static drop maps"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_inputs import Layout, LayoutError, read_voltages  # noqa: E402
from png_image import Image, heat  # noqa: E402

RAILS = ("VDD", "VSS")
WIDTH_PX = 1000
MARGIN_PX = 40
EMPTY = (60, 60, 60)
WHITE = (255, 255, 255)


def fail(message):
    print(f"ir maps: FAIL, {message}")
    sys.exit(1)


def draw(name, layout, rows, rail, supply, path, block_name, block):
    # Bin the terminals' drop, keeping the worst of each bin
    width_um, height_um = layout.size()
    left_um, bottom_um = layout.die[0] / layout.units, layout.die[1] / layout.units
    bin_um = max(1.0, width_um / 250.0)
    columns = int(width_um / bin_um) + 1
    lines = int(height_um / bin_um) + 1
    pixels = max(1, WIDTH_PX // columns)
    worst = {}
    peak = (0.0, 0.0, 0.0)
    for _, x, y, volts in rows:
        drop = 100.0 * ((supply - volts) if rail == "VDD" else volts) / supply
        key = (int((x - left_um) / bin_um), int((y - bottom_um) / bin_um))
        worst[key] = max(worst.get(key, drop), drop)
        if drop > peak[0]:
            peak = (drop, x, y)
    top = peak[0] or 1.0

    # Paint the bins, north up, with a scale bar below
    image = Image(columns * pixels + 2 * MARGIN_PX, lines * pixels + 3 * MARGIN_PX, (0, 0, 0))
    image.fill(MARGIN_PX, MARGIN_PX, columns * pixels, lines * pixels, EMPTY)
    for (column, line), drop in worst.items():
        image.fill(MARGIN_PX + column * pixels, MARGIN_PX + (lines - 1 - line) * pixels, pixels, pixels,
                   heat(drop / top))

    # Outline the partitions of the top
    def to_pixel(x, y):
        return (MARGIN_PX + int((x - left_um) / bin_um * pixels),
                MARGIN_PX + int((lines - (y - bottom_um) / bin_um) * pixels))
    block_width, block_height = block
    for _, x0, y0, orient in layout.instances_of(block_name).values():
        across, up = (block_height, block_width) if orient in ("W", "E", "FW", "FE") else block
        x0, y0 = x0 / layout.units, y0 / layout.units
        left, upper = to_pixel(x0, y0 + up)
        right, lower = to_pixel(x0 + across, y0)
        image.fill(left, upper, right - left, 1, WHITE)
        image.fill(left, lower, right - left, 1, WHITE)
        image.fill(left, upper, 1, lower - upper, WHITE)
        image.fill(right, upper, 1, lower - upper, WHITE)

    # Mark the worst terminal
    x, y = to_pixel(peak[1], peak[2])
    x, y = x + pixels // 2, y - pixels // 2
    image.fill(x - 6, y, 13, 1, WHITE)
    image.fill(x, y - 6, 1, 13, WHITE)

    # Label the scale
    bar_top = MARGIN_PX + lines * pixels + 12
    bar_width = columns * pixels
    for offset in range(bar_width):
        image.fill(MARGIN_PX + offset, bar_top, 1, 10, heat(offset / max(1, bar_width - 1)))
    image.text(MARGIN_PX, 10, f"{name} {rail} static drop", WHITE)
    image.text(MARGIN_PX, bar_top + 14, "0.000 %", WHITE)
    label = f"{top:.3f} %"
    image.text(MARGIN_PX + bar_width - 8 * len(label), bar_top + 14, label, WHITE)
    image.save(path)
    print(f"ir maps: {path}, worst {top:.3f}% at ({peak[1]:.2f}, {peak[2]:.2f}), {len(rows)} terminals")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER of a level's sign-off")
    parser.add_argument("--block", default="partition", help="level whose outline the top shows")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    levels = dict(level.split("=", 1) for level in args.level)
    try:
        layouts = {name: Layout(os.path.join(folder, "layout", "final.def")) for name, folder in levels.items()}
        block = layouts[args.block].size() if args.block in layouts else (0.0, 0.0)
        for name, folder in levels.items():
            for rail in RAILS:
                rows = read_voltages(os.path.join(folder, "ir", f"{rail}.voltage.csv"), rail)
                draw(name, layouts[name], rows, rail, args.supply,
                     os.path.join(args.out, f"ir_{name}_{rail}.png"), args.block, block)
    except LayoutError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
