#!/usr/bin/env python3
import argparse

BUMP_PITCH = 40.0
PAD_SIZE = 16.0
STRAPS = 5            # M9 straps of one net through each bump column
STRAP_PITCH = 4.0
STRAP_WIDTH = 1.6
ROWS = (-6.0, 0.0, 6.0)


# Only bumps whose pad lies wholly over the die feed the block; the M9
# straps end below a pad that overhangs the north edge.
def sites(net, width, height):
    half = BUMP_PITCH / 2
    start = half if net == "VDD" else BUMP_PITCH
    x = start
    while x + PAD_SIZE / 2 <= width:
        y = start
        while y + PAD_SIZE / 2 <= height:
            yield x, y
            y += BUMP_PITCH
        x += BUMP_PITCH


def columns():
    # A point on each strap under the pad, inside the pad's edge.
    edge = PAD_SIZE / 2
    result = []
    for strap in range(STRAPS):
        centre = (strap - (STRAPS - 1) / 2) * STRAP_PITCH
        if abs(centre) - STRAP_WIDTH / 2 >= edge:
            continue
        result.append(max(-edge + STRAP_WIDTH / 4, min(edge - STRAP_WIDTH / 4, centre)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("width", type=float)
    parser.add_argument("height", type=float)
    args = parser.parse_args()
    for net in ("VDD", "VSS"):
        points = []
        for x, y in sites(net, args.width, args.height):
            for dx in columns():
                for dy in ROWS:
                    points.append(f'["M9", {x + dx:.1f}, {y + dy:.1f}]')
        print(f"sources.{net} = [{', '.join(points)}]")


if __name__ == "__main__":
    main()
