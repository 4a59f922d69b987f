#!/usr/bin/env python3
# ============================================================================
# floorplan.py : floorplan of both routed levels from their DEF
# ============================================================================

import re
import statistics
import sys
import tomllib
from pathlib import Path

SLICES = 8

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
UNPLACED = re.compile(r"^\s*- (\S+) (\S+) .*\+ UNPLACED ;$")
PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
PIN_LAYER = re.compile(r"^\s*\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PIN_PLACED = re.compile(r"^\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;")

# Top cells by function, first match wins
TOP_GROUPS = (
    ("hold buffers", r"^hold\d+$"),
    ("clock buffers", r"^clkbuf_|^clkload"),
    ("return repeater 1", r"^g_slice\\\[\d+\\\]\.u_return_pipe\.return_first"),
    ("return repeater 2", r"^g_slice\\\[\d+\\\]\.u_return_pipe\.return_data"),
    ("request and status repeaters", r"^g_slice\\\[\d+\\\]\.u_return_pipe\."),
    ("sequencer", r"^u_sequencer\."),
    ("crossbar", r"^u_xbar\."),
    ("line output registers", r"^u_line_out\."),
    ("register crossing, core side", r"^u_cfg_agent\."),
    ("AHB register file", r"^u_ahb_regs\."),
    ("reset synchronizers", r"^u_(core|hclk)_reset\."),
)
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


class FloorplanError(Exception):
    pass


def read_def(path):
    path = Path(path)
    if not path.is_file():
        raise FloorplanError(f"missing DEF {path}")
    units = die = None
    components = []
    pins = []
    rows = []
    section = None
    pin = None
    expected = {}
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if section is None:
                if text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", text)]
                    die = values
                elif text.startswith("ROW "):
                    fields = text.split()
                    rows.append((int(fields[3]), int(fields[4])))
                elif re.match(r"^(COMPONENTS|PINS) \d+ ;$", text):
                    section = text.split()[0]
                    expected[section] = int(text.split()[1])
                continue
            if text == f"END {section}":
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(text)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
                elif UNPLACED.match(text):
                    raise FloorplanError(f"{path}:{number}: unplaced component '{text.strip()}'")
                else:
                    raise FloorplanError(f"{path}:{number}: unread line '{text.strip()}'")
            elif section == "PINS":
                match = PIN_START.match(text)
                if match:
                    pin = {"name": match[1], "layer": None, "x": None, "y": None,
                           "supply": "+ SPECIAL" in text}
                    pins.append(pin)
                    continue
                match = PIN_LAYER.match(text)
                if match and pin is not None and pin["layer"] is None:
                    pin["layer"] = match[1]
                    continue
                match = PIN_PLACED.match(text)
                if match and pin is not None:
                    pin["x"], pin["y"] = int(match[1]), int(match[2])
                    continue
                if re.match(r"^\s*\+ (PORT|LAYER|USE|DIRECTION|SPECIAL)", text):
                    continue
                raise FloorplanError(f"{path}:{number}: unread line '{text.strip()}'")
    if units is None or die is None or not rows:
        raise FloorplanError(f"{path}: no units, die area or rows")
    if len(components) != expected.get("COMPONENTS"):
        raise FloorplanError(f"{path}: {expected.get('COMPONENTS')} components declared, {len(components)} read")
    if len(pins) != expected.get("PINS"):
        raise FloorplanError(f"{path}: {expected.get('PINS')} pins declared, {len(pins)} read")
    for pin in pins:
        if pin["x"] is None:
            raise FloorplanError(f"{path}: pin {pin['name']} has no place")
    scale = float(units)
    return {"path": path, "scale": scale, "die": [value / scale for value in die], "rows": rows,
            "components": components, "pins": pins}


def macro_sizes(lefs):
    sizes = {}
    current = None
    lines = []
    for lef in lefs:
        if not Path(lef).is_file():
            raise FloorplanError(f"missing LEF {lef}")
        lines += Path(lef).read_text().splitlines()
    for line in lines:
        match = re.match(r"^\s*MACRO (\S+)", line)
        if match:
            current = match[1]
        match = re.match(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", line)
        if match and current:
            sizes[current] = (float(match[1]), float(match[2]))
    return sizes


def edge_of(x, y, die):
    width, height = die[2], die[3]
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else "inside"


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    for prefix in ("trib_", "line_", "scan_", "rd_", "st_", "cfg_"):
        if base.startswith(prefix):
            return prefix + "*"
    if base.startswith("h") and base != "hclk" and base != "hresetn":
        return "AHB-Lite"
    return base


def pin_table(level, pins, die):
    groups = {}
    for pin in pins:
        if pin["supply"]:
            continue
        x, y = pin["x"] / level["scale"], pin["y"] / level["scale"]
        edge = edge_of(x, y, die)
        key = (edge, pin_group(pin["name"]))
        entry = groups.setdefault(key, {"count": 0, "layers": set(), "along": []})
        entry["count"] += 1
        entry["layers"].add(pin["layer"] or "-")
        entry["along"].append(x if edge in ("north", "south") else y)
        entry["x"], entry["y"] = x, y
    rows = []
    for (edge, group), entry in sorted(groups.items()):
        if edge == "inside":
            place = f"({entry['x']:.1f}, {entry['y']:.1f})"
        else:
            axis = "x" if edge in ("north", "south") else "y"
            place = f"{axis} = {min(entry['along']):.1f} to {max(entry['along']):.1f}"
        rows.append([edge, group, str(entry["count"]), ", ".join(sorted(entry["layers"])), place])
    return rows


def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    return "\n".join(text) + "\n"


def main(argv):
    if len(argv) < 6:
        raise FloorplanError("usage: floorplan.py BUILD TOP_DEF SLICE_DEF SOURCES_TOML LEF...")
    build = Path(argv[1])
    out = build / "rst"
    out.mkdir(parents=True, exist_ok=True)
    top = read_def(argv[2])
    slice_ = read_def(argv[3])
    sizes = macro_sizes(argv[5:])
    if "ofb_slice" not in sizes:
        raise FloorplanError("no LEF holds the ofb_slice macro")
    slice_width, slice_height = sizes["ofb_slice"]
    lines = [f"Floorplan of the routed levels, from {top['path']} and {slice_['path']}", ""]

    # Die and core
    top_core_y = min(row[1] for row in top["rows"]) / top["scale"]
    slice_core_y = min(row[1] for row in slice_["rows"]) / slice_["scale"]
    lines.append(f"top die {top['die'][2]:.3f} x {top['die'][3]:.3f} um, first row at y = {top_core_y:.3f}")
    lines.append(f"slice die {slice_['die'][2]:.3f} x {slice_['die'][3]:.3f} um, first row at y = {slice_core_y:.3f}")

    # Slice row and channels
    instances = sorted((c for c in top["components"] if c[1] == "ofb_slice"), key=lambda c: c[2])
    if len(instances) != SLICES:
        raise FloorplanError(f"{len(instances)} slice instances in the top")
    logic = [(x / top["scale"], y / top["scale"]) for _, master, x, y, _ in top["components"]
             if master != "ofb_slice" and not PHYSICAL.match(master)]
    rows = []
    lines.append("")
    lines.append("slice  x_um      y_um      orient  channel_east_um  cells_in_channel")
    for index, (name, _, x, y, orient) in enumerate(instances):
        x, y = x / top["scale"], y / top["scale"]
        channel = cells = "-"
        if index + 1 < SLICES:
            east = instances[index + 1][2] / top["scale"]
            channel = f"{east - x - slice_width:.3f}"
            cells = str(sum(1 for cx, cy in logic
                            if x + slice_width <= cx < east and y <= cy < y + slice_height))
        rows.append([str(index), f"{x:.3f}", f"{y:.3f} to {y + slice_height:.3f}", orient, channel, cells])
        lines.append(f"{index:<6} {x:<9.3f} {y:<9.3f} {orient:<7} {channel:<16} {cells}")
    (out / "floorplan_slices.rst").write_text(rst_table(
        ["Slice", "x (um)", "y (um)", "Orientation", "Channel to the east (um)", "Cells in it"], rows))
    south_top = min(c[3] for c in instances) / top["scale"]
    north_gap = top["die"][3] - max(c[3] for c in instances) / top["scale"] - slice_height

    # South region contents
    lines.append("")
    lines.append(f"south region y = 0 to {south_top:.3f} um, north strip {north_gap:.3f} um")
    lines.append("group                          cells  x_um              y_um              centre_um")
    counts = {name: [] for name, _ in TOP_GROUPS}
    patterns = [(name, re.compile(pattern)) for name, pattern in TOP_GROUPS]
    for name, master, x, y, _ in top["components"]:
        if master == "ofb_slice" or PHYSICAL.match(master):
            continue
        for group, pattern in patterns:
            if pattern.search(name):
                counts[group].append((x / top["scale"], y / top["scale"]))
                break
    rows = []
    for group, _ in TOP_GROUPS:
        places = counts[group]
        if not places:
            raise FloorplanError(f"no cell of the group '{group}' in the top")
        xs = [p[0] for p in places]
        ys = [p[1] for p in places]
        centre = (statistics.median(xs), statistics.median(ys))
        lines.append(f"{group:<30} {len(places):>5}  {min(xs):6.1f} to {max(xs):6.1f}  "
                     f"{min(ys):6.1f} to {max(ys):6.1f}  ({centre[0]:.1f}, {centre[1]:.1f})")
        rows.append([group, f"{len(places):,}", f"{min(xs):.1f} to {max(xs):.1f}",
                     f"{min(ys):.1f} to {max(ys):.1f}", f"({centre[0]:.1f}, {centre[1]:.1f})"])
    (out / "floorplan_south.rst").write_text(rst_table(
        ["Cells", "Count", "x (um)", "y (um)", "Median place (um)"], rows))

    # Pins by edge
    rows = pin_table(top, top["pins"], top["die"])
    (out / "floorplan_top_pins.rst").write_text(rst_table(["Edge", "Pins", "Count", "Layer", "Extent (um)"], rows))
    lines.append("")
    lines.extend("top pins  " + "  ".join(row) for row in rows)
    rows = pin_table(slice_, slice_["pins"], slice_["die"])
    (out / "floorplan_slice_pins.rst").write_text(rst_table(["Edge", "Pins", "Count", "Layer", "Extent (um)"], rows))
    lines.extend("slice pins  " + "  ".join(row) for row in rows)

    # Macros in the slice
    rows = []
    lines.append("")
    for name, master, x, y, orient in sorted(c for c in slice_["components"] if c[1].startswith("fakeram")):
        if master not in sizes:
            raise FloorplanError(f"no LEF gives the size of {master}")
        width, height = sizes[master]
        x, y = x / slice_["scale"], y / slice_["scale"]
        short = name.replace("\\", "").replace("u_frame_buffer.", "").replace(".u_macro", "")
        rows.append([f"``{short}``", master, f"{x:.3f} to {x + width:.3f}", f"{y:.3f} to {y + height:.3f}", orient])
        lines.append(f"macro {short} {master} x {x:.3f} to {x + width:.3f} y {y:.3f} to {y + height:.3f} {orient}")
    if len(rows) != 6:
        raise FloorplanError(f"{len(rows)} SRAM macros in the slice")
    (out / "floorplan_macros.rst").write_text(rst_table(["Macro", "Master", "x (um)", "y (um)", "Orientation"], rows))

    # Feed points of the top's grid
    with open(argv[4], "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    rows = []
    for net in ("VDD", "VSS"):
        points = sources.get(net)
        if not points:
            raise FloorplanError(f"{argv[4]} gives no feed point of {net}")
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        layers = sorted({point[0] for point in points})
        rows.append([net, str(len(points)), ", ".join(layers), f"{len(xs)} columns, x = {xs[0]:.3f} to {xs[-1]:.3f}",
                     f"{len(ys)} rows, y = {ys[0]:.3f} to {ys[-1]:.3f}"])
        lines.append(f"feed {net} {len(points)} points on {', '.join(layers)}, {len(xs)} x positions, {len(ys)} y positions")
    (out / "floorplan_feeds.rst").write_text(rst_table(["Net", "Feed points", "Layer", "Columns", "Rows"], rows))

    (build / "floorplan.txt").write_text("\n".join(lines) + "\n")
    print(f"floorplan: wrote {build / 'floorplan.txt'}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except FloorplanError as error:
        print(f"floorplan: {error}", file=sys.stderr)
        sys.exit(1)
