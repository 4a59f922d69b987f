#!/usr/bin/env python3
# ============================================================================
# check_targets.py : floorplan and scan targets of a placed level
# ============================================================================

import argparse
import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# DEF and LEF reading
# ----------------------------------------------------------------------------

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wire_layers = {}
        self.rows = []
        self.blockages = 0
        self.stripes = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        if not match:
            raise SystemExit(f"check: no UNITS in {path}")
        self.units = float(match.group(1))
        match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise SystemExit(f"check: no DIEAREA in {path}")
        self.die = [int(value) / self.units for value in match.groups()]
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.section(text, "COMPONENTS", self.component)
        self.section(text, "PINS", self.pin)
        self.section(text, "NETS", self.net)
        match = re.search(r"^BLOCKAGES (\d+)", text, re.M)
        self.blockages = int(match.group(1)) if match else 0
        self.special_stripes(text)

    # x of each vertical supply stripe, by net and layer
    def special_stripes(self, text):
        match = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
        if not match:
            return
        for statement in match.group(1).split(";\n"):
            words = statement.split()
            if len(words) < 2 or words[0] != "-":
                continue
            net = words[1]
            for layer, x0, y0, x1, y1 in re.findall(
                    r"(M\d+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                if x0 == x1:
                    self.stripes.setdefault((net, layer), set()).add(
                        (int(x0) / self.units, int(y0) / self.units, int(y1) / self.units))

    def section(self, text, name, handler):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise SystemExit(f"check: no {name} section")
        for statement in match.group(1).split(";\n"):
            statement = statement.strip()
            if statement.startswith("- "):
                handler(statement)

    def component(self, statement):
        words = statement.split()
        name, master = unescape(words[1]), words[2]
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if placed:
            x, y = int(placed.group(2)) / self.units, int(placed.group(3)) / self.units
            self.components[name] = (master, x, y, placed.group(4))
        else:
            self.components[name] = (master, None, None, None)

    def pin(self, statement):
        words = statement.split()
        name = unescape(words[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            return
        if not placed or not layer:
            self.pins[name] = (None, None, None)
            return
        self.pins[name] = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, layer.group(1))

    def net(self, statement):
        head = statement.split("+", 1)[0]
        words = head.split()
        name = unescape(words[1])
        members = [(unescape(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        self.nets[name] = members
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))
        self.wire_layers[name] = layers

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self, level):
        self.level = level
        self.failures = 0
        self.checks = 0

    def item(self, name, passed, detail):
        self.checks += 1
        if not passed:
            self.failures += 1
        print(f"{'PASS' if passed else 'FAIL'}  {self.level}:{name}  {detail}")

    def finish(self):
        verdict = "PASS" if self.failures == 0 and self.checks > 0 else "FAIL"
        print(f"TARGETS {verdict} {self.level}: {self.checks - self.failures} of {self.checks} checks passed")
        return 0 if verdict == "PASS" else 1


SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFERING = re.compile(r"^(BUF|INV|HB\dx)")


def bus_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


def drivers_and_sinks(design):
    pin_nets = {}
    for net, members in design.nets.items():
        for instance, pin in members:
            pin_nets[(instance, pin)] = net
    return pin_nets


def trace_chains(design, report, chains, port_in, port_out, through_blocks):
    pin_nets = drivers_and_sinks(design)
    for index in range(chains):
        out_net = design_port_net(design, f"{port_out}[{index}]")
        net = design_port_net(design, f"{port_in}[{index}]")
        flops = []
        ended = False
        while net is not None and len(flops) < 100000:
            following, step = next_scan_cell(design, pin_nets, net, out_net, through_blocks)
            if following == "end":
                ended = True
                break
            if following is None:
                break
            flops.append(step)
            net = following
        report.item(f"chains/{index}", ended and len(flops) > 0,
                    f"{len(flops)} scan cells from {port_in}[{index}] to {port_out}[{index}]" if ended
                    else f"broken after {len(flops)} scan cells")
        yield index, flops


# The next scan cell is searched through buffers, inverters and the output
# AND with scan_en, breadth first, because hold and repair buffers may sit
# anywhere on the chain and the driver's functional fanout shares the net.
def next_scan_cell(design, pin_nets, net, out_net, through_blocks):
    frontier = [net]
    visited = set()
    for _ in range(12):
        following = []
        for current in frontier:
            if current in visited:
                continue
            visited.add(current)
            if current == out_net:
                return "end", None
            for instance, pin in design.nets.get(current, []):
                if instance == "PIN":
                    continue
                master = design.components.get(instance, ("", None, None, None))[0]
                if SEQUENTIAL.match(master) and pin == "SI":
                    return pin_nets.get((instance, "QN")) or pin_nets.get((instance, "Q")), instance
                if master in through_blocks and pin.startswith("scan_in"):
                    chain = bus_index(pin)
                    return pin_nets.get((instance, f"scan_out[{chain}]")), f"{instance}/chain{chain}"
                if BUFFERING.match(master) and pin == "A":
                    following.append(pin_nets.get((instance, "Y")))
                if master.startswith("AND2") and pin in ("A", "B"):
                    following.append(pin_nets.get((instance, "Y")))
        frontier = [item for item in following if item is not None]
        if not frontier:
            break
    return None, None


def design_port_net(design, port):
    for net, members in design.nets.items():
        if ("PIN", port) in members:
            return net
    return None


def clock_domains(design, clocks):
    pin_nets = drivers_and_sinks(design)
    domain = {}
    for clock in clocks:
        pending = [design_port_net(design, clock)]
        visited = set()
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in design.nets.get(net, []):
                master = design.components.get(instance, ("", None, None, None))[0]
                if SEQUENTIAL.match(master) and pin == "CLK":
                    domain[instance] = clock
                elif master.startswith("ICG") and pin == "CLK":
                    pending.append(pin_nets.get((instance, "GCLK")))
                elif BUFFERING.match(master) and pin == "A":
                    pending.append(pin_nets.get((instance, "Y")))
    return domain


def check_scan_cells(design, report):
    plain = [name for name, (master, *_) in design.components.items()
             if SEQUENTIAL.match(master) and not master.startswith("SDF")]
    scan = [name for name, (master, *_) in design.components.items() if master.startswith("SDF")]
    report.item("scan/swapped", not plain and scan,
                f"{len(scan)} scan flops, {len(plain)} plain flops" + (f" (first {plain[0]})" if plain else ""))
    return scan


def check_layers(design, report, top_layer):
    limit = int(top_layer[1:])
    high = [net for net, layers in design.wire_layers.items()
            if net not in ("VDD", "VSS") and any(int(layer[1:]) > limit for layer in layers)]
    routed = sum(1 for layers in design.wire_layers.values() if layers)
    report.item("layers/signal", not high,
                f"{routed} routed nets, {len(high)} above {top_layer}" + (f" (first {high[0]})" if high else ""))


def pins_matching(design, pattern):
    return {name: value for name, value in design.pins.items() if re.match(pattern, name)}


def edge_of(design, x, y):
    x0, y0, x1, y1 = design.die
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


def check_edge(design, report, label, pattern, edge, extra=None):
    pins = pins_matching(design, pattern)
    unplaced = [name for name, (x, *_) in pins.items() if x is None]
    wrong = [name for name, (x, y, _) in pins.items() if x is not None and edge_of(design, x, y) != edge]
    if extra and not wrong:
        wrong = [name for name, (x, y, _) in pins.items() if x is not None and not extra(x, y)]
    report.item(f"pins/{label}", pins and not unplaced and not wrong,
                f"{len(pins)} pins on the {edge} edge" if pins and not unplaced and not wrong
                else f"{len(pins)} pins, {len(unplaced)} unplaced, {len(wrong)} misplaced"
                + (f" (first {(unplaced + wrong)[0]})" if unplaced or wrong else ""))
    return pins

# ----------------------------------------------------------------------------
# Slice partition
# ----------------------------------------------------------------------------

def check_slice(args, sizes):
    report = Report("ofb_slice")
    floorplan = Def(args.floorplan)
    placed = Def(args.placed)

    # Starting utilization
    core_x0 = min(row[0] for row in floorplan.rows)
    core_x1 = max(row[2] for row in floorplan.rows)
    core_y0 = min(row[1] for row in floorplan.rows)
    core_y1 = max(row[1] for row in floorplan.rows) + 0.27
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    area = 0.0
    for master, *_ in floorplan.components.values():
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        width, height = sizes[master]
        area += width * height
    utilization = 100.0 * area / core
    report.item("utilization/start", abs(utilization - args.utilization) <= 1.0,
                f"{utilization:.1f}% of a {core:.0f} um2 core at the floorplan, target {args.utilization:.0f}% within 1 point")

    # Macros: banks stacked, pin edges facing the channel
    macros = {name: value for name, value in placed.components.items() if value[0].startswith("fakeram")}
    report.item("macros/count", len(macros) == 6, f"{len(macros)} SRAM macros")
    placement = {}
    for name, (master, x, y, orient) in macros.items():
        match = re.search(r"g_bank\[(\d)\]\.u_(even|odd|check)", name)
        if match:
            placement[(int(match.group(1)), match.group(2))] = (master, x, y, orient)
    complete = all((bank, half) in placement for bank in (0, 1) for half in ("even", "odd", "check"))
    report.item("macros/named", complete, "banks 0 and 1, each with even, odd and check macros")
    if complete:
        north = placement[(0, "even")][2] > placement[(1, "even")][2]
        report.item("macros/banks", north, "bank 0 stands north of bank 1")
        for bank in (0, 1):
            even, odd, check = (placement[(bank, half)] for half in ("even", "odd", "check"))
            even_width = sizes[even[0]][0]
            even_faces = even[3] in ("FN", "S")
            channel = odd[1] - (even[1] + even_width)
            odd_faces = odd[3] in ("N", "FS")
            check_faces = check[3] in ("N", "FS") and check[1] > odd[1]
            report.item(f"macros/bank{bank}_even", even_faces, f"orientation {even[3]}, pins face east into the channel")
            report.item(f"macros/bank{bank}_odd", odd_faces, f"orientation {odd[3]}, pins face west into the channel")
            report.item(f"macros/bank{bank}_channel", 15.0 <= channel <= 30.0, f"channel {channel:.2f} um between the data macros")
            report.item(f"macros/bank{bank}_check", check_faces, f"orientation {check[3]}, east of the odd macro, pins towards it")

    # Keep-outs
    report.item("keepouts/channel", placed.blockages >= 1, f"{placed.blockages} placement blockages")

    # Pins
    x0, y0, x1, y1 = placed.die
    check_edge(placed, report, "trib", r"trib_", "north")
    check_edge(placed, report, "read", r"rd_", "south")
    check_edge(placed, report, "status", r"st_", "south")
    check_edge(placed, report, "config", r"cfg_", "south")
    clock = placed.pins.get("core_clk", (None, None, None))
    if clock[0] is None:
        report.item("pins/clock", False, "core_clk is not placed")
    else:
        offset = max(abs(clock[0] - (x0 + x1) / 2), abs(clock[1] - (y0 + y1) / 2))
        report.item("pins/clock", clock[2] == "M6" and offset <= 5.0,
                    f"core_clk on {clock[2]}, {offset:.2f} um from the centre")

    # Scan
    check_scan_cells(placed, report)
    chained = {}
    for index, flops in trace_chains(placed, report, 4, "scan_in", "scan_out", ()):
        for flop in flops:
            chained[flop] = chained.get(flop, 0) + 1
    scan = [name for name, (master, *_) in placed.components.items() if master.startswith("SDF")]
    missing = [name for name in scan if name not in chained]
    twice = [name for name, count in chained.items() if count > 1]
    report.item("chains/cover", not missing and not twice,
                f"{len(scan) - len(missing)} of {len(scan)} scan flops on a chain, {len(twice)} on two")

    if args.routed:
        check_layers(Def(args.routed), report, "M6")
    return report.finish()

# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

def check_top(args, sizes):
    report = Report("ofb_top")
    placed = Def(args.placed)
    x0, y0, x1, y1 = placed.die
    width, height = x1 - x0, y1 - y0
    report.item("outline/aspect", width > height and 1.8 <= width / height <= 2.2,
                f"die {width:.1f} x {height:.1f} um, ratio {width / height:.2f}")

    # Slices in one row along the north, in index order
    slices = sorted((bus_index(re.search(r"g_slice\[(\d+)\]", name).group(0).replace("g_slice", "")), name, value)
                    for name, value in placed.components.items() if value[0] == "ofb_slice")
    report.item("slices/count", len(slices) == args.slices, f"{len(slices)} slice partitions")
    if not slices:
        return report.finish()
    slice_width, slice_height = sizes["ofb_slice"]
    tops = {round(value[2] + slice_height, 3) for _, _, value in slices}
    report.item("slices/row", len(tops) == 1 and y1 - max(tops) <= 20.0,
                f"slice tops at {sorted(tops)} um, die top {y1:.1f} um")
    ordered = all(slices[i][2][1] < slices[i + 1][2][1] for i in range(len(slices) - 1))
    report.item("slices/order", ordered, "slice index grows from west to east")
    # Pitch, origins and M7 strap pitch on the 0.576 um grid of the M3, M5
    # and M7 tracks in x and the M4 and M6 tracks in y
    grid = 0.576
    on_grid = lambda value: abs(value / grid - round(value / grid)) < 1e-3
    origins = [(value[1], value[2]) for _, _, value in slices]
    off = [f"({x:.3f}, {y:.3f})" for x, y in origins if not (on_grid(x) and on_grid(y))]
    report.item("slices/grid_origins", not off,
                f"slice origins on the {grid} um grid" if not off else f"{len(off)} slice origins off the {grid} um grid (first {off[0]})")
    pitches = sorted({round(origins[i + 1][0] - origins[i][0], 3) for i in range(len(origins) - 1)})
    report.item("slices/grid_pitch", len(pitches) == 1 and on_grid(pitches[0]),
                f"slice pitch {pitches} um, {pitches[0] / grid:.2f} grid steps" if pitches else "one slice, no pitch")
    # the pitch of the straps that run the die's height; pdngen adds short
    # ones over the slice row beside the channels, which follow no pitch
    strap_pitches = set()
    for net in ("VDD", "VSS"):
        xs = sorted(x for x, low, high in placed.stripes.get((net, "M7"), ())
                    if abs(high - low) >= 0.9 * height)
        strap_pitches |= {round(xs[i + 1] - xs[i], 3) for i in range(len(xs) - 1)}
    strap_pitch = next(iter(strap_pitches)) if len(strap_pitches) == 1 else None
    report.item("grid/m7_pitch", strap_pitch is not None and on_grid(strap_pitch),
                f"M7 strap pitch {sorted(strap_pitches)} um" + (f", {strap_pitch / grid:.2f} grid steps" if strap_pitch else "")
                if strap_pitches else "no full-height M7 straps in the placed DEF")
    channels = [slices[i + 1][2][1] - (slices[i][2][1] + slice_width) for i in range(len(slices) - 1)]
    report.item("channels/width", all(0.0 <= channel <= 12.0 for channel in channels),
                f"channels {min(channels):.2f} to {max(channels):.2f} um between slices")
    bottom = min(value[2] for _, _, value in slices)
    intruders = []
    for name, (master, x, y, _) in placed.components.items():
        if x is None or master == "ofb_slice" or master not in sizes:
            continue
        cell_width = sizes[master][0]
        if y < bottom:
            continue
        for i in range(len(slices) - 1):
            left = slices[i][2][1] + slice_width
            right = slices[i + 1][2][1]
            if x + cell_width > left + 1e-3 and x < right - 1e-3 and not master.startswith("TAPCELL"):
                intruders.append(name)
                break
    report.item("channels/empty", not intruders,
                f"{len(intruders)} cells in the channels between slices" + (f" (first {intruders[0]})" if intruders else ""))

    # Pins by edge
    trib = check_edge(placed, report, "trib", r"trib_", "north")
    above = []
    for name, (x, y, _) in trib.items():
        index = bus_index(name)
        if index is None or x is None:
            continue
        owner = index // 128 if name.startswith("trib_data") else index
        if owner >= len(slices):
            above.append(name)
            continue
        left = slices[owner][2][1]
        if not (left - 2.5 <= x <= left + slice_width + 2.5):
            above.append(name)
    report.item("pins/trib_over_slice", not above,
                "every tributary pin lies over its own slice" if not above else f"{len(above)} pins beside their slice (first {above[0]})")
    third = lambda x, y: x0 + width / 3 <= x <= x0 + 2 * width / 3
    line = check_edge(placed, report, "line", r"line_", "south", third)
    lanes = sorted((bus_index(name) // 128, x) for name, (x, y, _) in line.items()
                   if name.startswith("line_data") and x is not None)
    lane_mean = []
    for lane in range(5):
        xs = [x for index, x in lanes if index == lane]
        if xs:
            lane_mean.append(sum(xs) / len(xs))
    report.item("pins/line_lanes", len(lane_mean) == 5 and lane_mean == sorted(lane_mean),
                "line lanes run from west to east" if lane_mean == sorted(lane_mean) else "line lanes out of order")
    south_half = lambda x, y: y <= y0 + height / 2
    ahb = check_edge(placed, report, "ahb", r"h(sel|addr|trans|write|size|burst|prot|wdata|ready|rdata|readyout|resp)\b", "west", south_half)
    clock = placed.pins.get("core_clk", (None, None, None))
    corner = clock[0] is not None and clock[0] - x0 <= 0.05 * width and clock[1] - y0 <= 0.1 * height
    report.item("pins/core_clk", corner, f"core_clk at ({clock[0]}, {clock[1]}) um, in the southwest corner")
    check_edge(placed, report, "resets", r"(hclk|hresetn|core_rst_n)$", "west")
    ahb_low = min(y for x, y, _ in ahb.values() if y is not None) if ahb else y1
    below = lambda x, y: y < ahb_low
    check_edge(placed, report, "test", r"(scan_en|test_mode|scan_in|scan_out)", "west", below)

    # Scan
    check_scan_cells(placed, report)
    domains = clock_domains(placed, ["core_clk", "hclk"])
    chained = {}
    for index, flops in trace_chains(placed, report, args.chains, "scan_in", "scan_out", ("ofb_slice",)):
        kinds = {domains.get(flop, "unknown") for flop in flops if "/chain" not in flop}
        inside = [flop for flop in flops if "/chain" in flop]
        if index < 4 * len(slices):
            expected = f"{slices[index // 4][1]}/chain{index % 4}"
            report.item(f"chains/{index}_slice", inside == [expected] and not kinds,
                        f"passes {', '.join(inside) or 'no slice'}")
        else:
            report.item(f"chains/{index}_domain", len(kinds) == 1 and "unknown" not in kinds and not inside,
                        f"clock domains {sorted(kinds)}")
        for flop in flops:
            chained[flop] = chained.get(flop, 0) + 1
    scan = [name for name, (master, *_) in placed.components.items() if master.startswith("SDF")]
    missing = [name for name in scan if name not in chained]
    report.item("chains/cover", not missing,
                f"{len(scan) - len(missing)} of {len(scan)} scan flops on a chain")

    if args.routed:
        check_layers(Def(args.routed), report, "M7")
    return report.finish()

# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("--placed", required=True)
    parser.add_argument("--floorplan")
    parser.add_argument("--routed")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--utilization", type=float, default=62.0)
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--chains", type=int, default=40)
    args = parser.parse_args()
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    sizes = lef_sizes(lefs)
    if args.level == "slice":
        if not args.floorplan:
            parser.error("slice needs --floorplan")
        return check_slice(args, sizes)
    return check_top(args, sizes)


if __name__ == "__main__":
    sys.exit(main())
