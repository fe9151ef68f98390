#!/usr/bin/env python3
"""Bump feed points for the top's sign-off IR drop."""

import argparse
import re
import sys

BEGIN = "# Bump feed points, written by flow/bump_sources.py from the power grid's bump list; do not edit"
END = "# End of bump feed points"


def die_height(def_path):
    with open(def_path) as def_file:
        text = def_file.read(200000)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not area:
        sys.exit(f"bump_sources: no DIEAREA or UNITS in {def_path}")
    return (int(area.group(4)) - int(area.group(2))) / int(units.group(1))


def feed_points(bumps_path, pad, height):
    points = {}
    with open(bumps_path) as bumps:
        for number, line in enumerate(bumps, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"bump_sources: unread line {number} in {bumps_path}: {line.strip()}")
            net, layer, x, y = fields[0], fields[1], float(fields[2]), float(fields[3])
            # Feed the strap along the pad's length, as the pad's vias would
            for step in (-0.5, -0.25, 0.0, 0.25, 0.5):
                point_y = y + step * pad
                if 0.0 < point_y < height:
                    points.setdefault(net, []).append((layer, x, point_y))
    for net in ("VDD", "VSS"):
        if not points.get(net):
            sys.exit(f"bump_sources: {bumps_path} lists no bump of {net}")
    return points


def main():
    parser = argparse.ArgumentParser(description="Write the bumps of the power grid as sign-off feed points.")
    parser.add_argument("--bumps", default="build/tabor_pba/bumps.txt")
    parser.add_argument("--def", dest="def_path", default="build/tabor_pba/place.def", help="any DEF of the level, for its die")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side in um")
    parser.add_argument("--toml", default="signoff/tabor_pba.toml")
    parser.add_argument("--check", action="store_true", help="fail if the configuration's feed points differ, and write nothing")
    args = parser.parse_args()

    points = feed_points(args.bumps, args.pad, die_height(args.def_path))
    block = [BEGIN, "[power]"]
    for net in ("VDD", "VSS"):
        listed = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        block.append(f"sources.{net} = [{listed}]")
    block.append(END)

    with open(args.toml) as toml:
        text = toml.read()
    if args.check:
        if "\n".join(block) not in text:
            sys.exit(f"bump_sources: the feed points in {args.toml} are not those of {args.bumps}; run make bump-sources")
        print(f"bump_sources: the feed points in {args.toml} are those of {args.bumps}")
        return
    if BEGIN in text:
        if END not in text:
            sys.exit(f"bump_sources: {args.toml} has the begin marker without the end marker")
        head, rest = text.split(BEGIN, 1)
        text = head + "\n".join(block) + rest.split(END, 1)[1]
    else:
        text = text.rstrip("\n") + "\n\n" + "\n".join(block) + "\n"
    with open(args.toml, "w") as toml:
        toml.write(text)
    print(f"bump_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points written to {args.toml}")


if __name__ == "__main__":
    main()
