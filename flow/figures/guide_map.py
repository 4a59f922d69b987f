#!/usr/bin/env python3
# ============================================================================
# guide_map.py : routing demand of a global route, from its guide file
# ============================================================================
# Reads the guides that global_route writes (-guide_file) and counts, for
# each gcell, the guides of each layer that pass through it along the
# layer's direction. It prints the nets that cross a vertical cut (x = X,
# horizontal layers) or a horizontal cut (y = Y, vertical layers) within a
# span, against the tracks of each layer there, and draws the demand of the
# horizontal and the vertical layers over nominal tracks as a PNG.
#
#   guide_map.py GUIDES --die W H [--layers M2,M4,...] [--cut-x X Y0 Y1]
#                [--cut-y Y X0 X1] [--png FILE [--direction H|V|both]
#                [--rows Y0 Y1] [--zoom PIXELS_PER_GCELL]]
#
# The picture's colours give the guides' share of the gcell's nominal tracks
# over the layers of a direction: black none, blue half, yellow three
# quarters (the global route's capacity after its 25% reserve), red full.

import argparse
import re
import struct
import sys
import zlib

import numpy

# ASAP7 routing layers: direction and track pitch in um
LAYERS = {
    "M2": ("H", 0.039), "M3": ("V", 0.036), "M4": ("H", 0.048),
    "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064),
}
UNITS = 1000.0


def read_guides(path):
    guides = []
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) == 1 and words[0] not in "()":
                net = words[0]
            elif len(words) == 5 and net is not None:
                x0, y0, x1, y1 = (int(value) / UNITS for value in words[:4])
                guides.append((net, words[4], x0, y0, x1, y1))
            elif words[0] not in "()":
                raise SystemExit(f"guide_map: unparsed line: {line.rstrip()}")
    if not guides:
        raise SystemExit(f"guide_map: no guides in {path}")
    return guides


def crossing(guides, axis, at, low, high):
    nets = {}
    for net, layer, x0, y0, x1, y1 in guides:
        if layer not in LAYERS:
            continue
        direction = LAYERS[layer][0]
        if axis == "x" and direction == "H" and x0 < at < x1 and low <= (y0 + y1) / 2 <= high:
            nets.setdefault(layer, set()).add(net)
        if axis == "y" and direction == "V" and y0 < at < y1 and low <= (x0 + x1) / 2 <= high:
            nets.setdefault(layer, set()).add(net)
    return {layer: len(names) for layer, names in nets.items()}


def report_cut(guides, axis, at, low, high, keep):
    counts = crossing(guides, axis, at, low, high)
    direction = "H" if axis == "x" else "V"
    span = high - low
    if span <= 0:
        raise SystemExit(f"guide_map: empty span {low} to {high} um for the cut at {axis} = {at}")
    total_nets = 0
    total_tracks = 0.0
    print(f"cut {axis} = {at:.2f} um over {low:.2f} to {high:.2f} um ({span:.2f} um)")
    for layer, (layer_direction, pitch) in LAYERS.items():
        if layer_direction != direction or layer not in keep:
            continue
        tracks = span / pitch
        count = counts.get(layer, 0)
        total_nets += count
        total_tracks += tracks
        print(f"  {layer}  {count:6d} nets  {tracks:8.0f} tracks  {100.0 * count / tracks:5.1f}%")
    print(f"  all  {total_nets:6d} nets  {total_tracks:8.0f} tracks  {100.0 * total_nets / total_tracks:5.1f}%")


def demand_map(guides, width, height, cell):
    columns = int(width / cell) + 1
    rows = int(height / cell) + 1
    demand = {"H": numpy.zeros((rows, columns)), "V": numpy.zeros((rows, columns))}
    for net, layer, x0, y0, x1, y1 in guides:
        if layer not in LAYERS:
            continue
        direction, pitch = LAYERS[layer]
        c0, c1 = int(x0 / cell), max(int(x0 / cell), int((x1 - 1e-6) / cell))
        r0, r1 = int(y0 / cell), max(int(y0 / cell), int((y1 - 1e-6) / cell))
        # a guide's share of the gcell's nominal tracks on its layer
        share = pitch / cell
        demand[direction][r0:r1 + 1, c0:c1 + 1] += share
    return demand


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))
    def chunk(kind, data):
        block = kind + data
        return struct.pack(">I", len(data)) + block + struct.pack(">I", zlib.crc32(block) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(values):
    # 0 black, 0.5 blue, 0.75 yellow, 1 and above red, on the share of the
    # gcell's nominal tracks in use over all layers of a direction
    out = numpy.zeros(values.shape + (3,), dtype=numpy.uint8)
    v = numpy.clip(values, 0.0, 1.0)
    out[..., 0] = numpy.where(v > 0.5, 255 * numpy.clip((v - 0.5) / 0.25, 0, 1), 0)
    out[..., 1] = numpy.where(v > 0.75, 255 * (1 - numpy.clip((v - 0.75) / 0.25, 0, 1)),
                              numpy.where(v > 0.5, 255 * numpy.clip((v - 0.5) / 0.25, 0, 1), 0))
    out[..., 2] = numpy.where(v <= 0.5, 255 * v / 0.5, 255 * (1 - numpy.clip((v - 0.5) / 0.25, 0, 1)))
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("guides")
    parser.add_argument("--die", nargs=2, type=float, required=True)
    parser.add_argument("--cell", type=float, default=0.57, help="gcell size in um")
    parser.add_argument("--cut-x", nargs=3, type=float, action="append", default=[])
    parser.add_argument("--cut-y", nargs=3, type=float, action="append", default=[])
    parser.add_argument("--png")
    parser.add_argument("--zoom", type=int, default=1, help="pixels per gcell")
    parser.add_argument("--layers", default="M2,M3,M4,M5,M6,M7")
    parser.add_argument("--direction", choices=["H", "V", "both"], default="both")
    parser.add_argument("--rows", nargs=2, type=float, help="y span of the picture, in um")
    args = parser.parse_args()
    keep = set(args.layers.split(","))
    guides = [guide for guide in read_guides(args.guides) if guide[1] in keep]
    for at, low, high in args.cut_x:
        report_cut(guides, "x", at, low, high, keep)
    for at, low, high in args.cut_y:
        report_cut(guides, "y", at, low, high, keep)
    if args.png:
        width, height = args.die
        demand = demand_map(guides, width, height, args.cell)
        layers = {d: sum(1 for name in keep if LAYERS.get(name, ("", 0))[0] == d) for d in "HV"}
        if args.rows:
            first, last = int(args.rows[0] / args.cell), int(args.rows[1] / args.cell) + 1
            demand = {key: value[first:last] for key, value in demand.items()}
        # horizontal layers left, vertical right, north up
        maps = [colour(demand[d] / max(layers[d], 1))[::-1]
                for d in "HV" if args.direction in (d, "both")]
        gap = numpy.full((maps[0].shape[0], 4, 3), 255, dtype=numpy.uint8)
        parts = [maps[0]] + ([gap, maps[1]] if len(maps) > 1 else [])
        picture = numpy.concatenate(parts, axis=1)
        # each gcell drawn as a block of pixels
        picture = picture.repeat(args.zoom, axis=0).repeat(args.zoom, axis=1)
        write_png(args.png, picture)
        print(f"guide_map: wrote {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
