#!/usr/bin/env python3
"""Static drop maps"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from drop_inputs import Layout, LayoutError, add_top_drop, level_drops, read_voltages  # noqa: E402
from png_image import Image, heat  # noqa: E402

RAILS = ("VDD", "VSS")
WIDTH_PX = 1000
MARGIN_PX = 40
EMPTY = (60, 60, 60)
WHITE = (255, 255, 255)


def fail(message):
    print(f"ir maps: FAIL, {message}")
    sys.exit(1)


def draw(title, layout, points, path, block_name, block, limit=None):
    # Bin the drop of the points, keeping the worst of each bin
    width_um, height_um = layout.size()
    left_um, bottom_um = layout.die[0] / layout.units, layout.die[1] / layout.units
    bin_um = max(1.0, width_um / 250.0)
    columns = int(width_um / bin_um) + 1
    lines = int(height_um / bin_um) + 1
    pixels = max(1, WIDTH_PX // columns)
    worst = {}
    peak = (0.0, 0.0, 0.0)
    for x, y, drop in points:
        key = (int((x - left_um) / bin_um), int((y - bottom_um) / bin_um))
        worst[key] = max(worst.get(key, drop), drop)
        if drop > peak[0]:
            peak = (drop, x, y)
    # Scale a map that has a limit to that limit, so that red is the limit itself
    top = limit if limit is not None else peak[0] or 1.0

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
    image.text(MARGIN_PX, 10, title, WHITE)
    image.text(MARGIN_PX, bar_top + 14, "0.000 %", WHITE)
    label = f"{top:.3f} %" + (" limit" if limit is not None else "")
    image.text(MARGIN_PX + bar_width - 8 * len(label), bar_top + 14, label, WHITE)
    if limit is not None:
        image.text(MARGIN_PX + bar_width // 2 - 80, bar_top + 14, f"worst {peak[0]:.3f} %", WHITE)
    image.save(path)
    verdict = "" if limit is None else (" within" if peak[0] <= limit else " OVER") + f" the limit of {limit}%"
    print(f"ir maps: {path}, worst {peak[0]:.3f}% at ({peak[1]:.2f}, {peak[2]:.2f}){verdict}, {len(points)} points")


def percent(rows, rail, supply):
    """Place and drop of each terminal, in percent of the supply"""
    return [(x, y, 100.0 * ((supply - volts) if rail == "VDD" else volts) / supply) for _, x, y, volts in rows]


def draw_summed(folder, partition, resolver, rail, supply, scale, block_name):
    """Drop of both levels at every cell of the top, at a multiple of the virus power: a
    partition cell's own drop with the top's at its copy's nearest pin point, a top cell's own"""
    copies = resolver.instances_of(block_name)
    if not copies:
        raise LayoutError(f"the top places no {block_name}")
    block_rows = read_voltages(os.path.join(folder["partition"], "ir", f"{rail}.voltage.csv"), rail)
    top_rows = read_voltages(os.path.join(folder["resolver"], "ir", f"{rail}.voltage.csv"), rail)
    block, top, pins = level_drops(partition, resolver, block_rows, top_rows, rail, supply, copies)
    names, own, placed_copies = add_top_drop(partition, resolver, block, pins, copies)
    clocked = [index for index, name in enumerate(names) if name in partition.clock_cells]
    if not clocked or not resolver.clock_cells:
        raise LayoutError("a level has no cell on a clock net")
    missing = resolver.clock_cells - top.keys()
    if missing:
        raise LayoutError(f"{rail}: {len(missing)} top clock cells have no voltage, first {sorted(missing)[0]}")
    cells = [(item[1], item[2], scale * item[0]) for item in top.values()]
    buffers = [(top[name][1], top[name][2], scale * top[name][0]) for name in resolver.clock_cells]
    for _, placed, top_drop, _ in placed_copies:
        total = scale * (own + top_drop)
        cells += [(placed[index][0], placed[index][1], total[index]) for index in range(len(names))]
        buffers += [(placed[index][0], placed[index][1], total[index]) for index in clocked]
    return cells, buffers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=FOLDER of a level's sign-off")
    parser.add_argument("--block", default="partition", help="level whose outline the top shows")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale", type=float, default=1.25, help="power of the summed maps over the virus power")
    parser.add_argument("--limit", type=float, help="limit of the summed drop at every cell, in percent")
    parser.add_argument("--clock-limit", type=float, help="limit of the summed drop at clock buffers, in percent")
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
                draw(f"{name} {rail} static drop", layouts[name], percent(rows, rail, args.supply),
                     os.path.join(args.out, f"ir_{name}_{rail}.png"), args.block, block)

        # Sum both levels at every cell and at every clock buffer, at the scaled power
        if set(levels) != {"partition", "resolver"}:
            fail("the summed maps need the levels partition and resolver")
        for rail in RAILS:
            cells, buffers = draw_summed(levels, layouts["partition"], layouts["resolver"], rail, args.supply,
                                         args.scale, args.block)
            draw(f"{rail} drop of both levels x {args.scale}, cells", layouts["resolver"], cells,
                 os.path.join(args.out, f"ir_summed_{rail}.png"), args.block, block, args.limit)
            draw(f"{rail} drop of both levels x {args.scale}, clock buffers", layouts["resolver"], buffers,
                 os.path.join(args.out, f"ir_summed_clock_{rail}.png"), args.block, block, args.clock_limit)
    except LayoutError as error:
        fail(str(error))


if __name__ == "__main__":
    main()
