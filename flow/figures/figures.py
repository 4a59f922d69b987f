#!/usr/bin/env python3
# ============================================================================
# figures.py : floorplan figures from the flat sessions' reports
# ============================================================================

import re
import statistics
import sys
from pathlib import Path

SLICES = 8
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
HOPS = ("slice_to_first", "first_to_data", "data_to_xbar")

GROUPS = (
    ("tributary_in", "``trib_valid``, ``trib_data``, ``trib_sof``, ``trib_mfs``", "in"),
    ("tributary_out", "``trib_ready``", "out"),
    ("read_request", "``rd_valid``, ``rd_count``", "in"),
    ("read_return", "``rd_data``", "out"),
    ("status", "``st_*``", "out"),
    ("configuration", "``cfg_*``", "in"),
    ("reset", "``rst_n``", "in"),
    ("scan_test", "``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``", "both"),
)

INTERFACES = (
    ("tributary", "tributary (``trib_*`` into the slices, ``trib_ready`` out)"),
    ("read_request", "read request (``rd_valid``, ``rd_count``)"),
    ("read_return", "read return (``rd_data`` into return repeater 1)"),
    ("status", "status (``st_*`` into the status repeater)"),
    ("configuration", "configuration (``cfg_*``)"),
    ("reset", "reset (``rst_n`` and the synchronizers)"),
    ("ahb", "AHB register port"),
    ("return_pipe", "return repeaters and crossbar"),
    ("line_output", "line output"),
    ("scan", "scan (scan inputs of flops, scan ports)"),
    ("top_other", "other top registers (sequencer, register crossing)"),
    ("slice_other", "other slice pins"),
)

# Interfaces whose clock paths the clock structure at the slice boundary moves
SHARE_GROUPS = ("tributary_in", "read_return", "status", "repeater_hop")
SHARE_LABELS = {
    "tributary_in": "tributary inputs into the slice (launch at the port)",
    "read_return": "read return, slice output register to return repeater 1",
    "status": "status, slice output register to the status repeater",
    "repeater_hop": "return repeater 1 to return repeater 2",
}

STATUS_REPEATER = ("committed", "multiframe", "started", "swapped", "sof_seen", "mfs_seen",
                   "marker_error", "ecc_corrected", "ecc_uncorrectable")

NUMBER = r"-?[0-9]+\.[0-9]+"
PIN = r"\S+"


class FigureError(Exception):
    pass


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise FigureError(f"missing report {path}")
    lines = path.read_text().splitlines()
    if not lines:
        raise FigureError(f"empty report {path}")
    return lines


# ----------------------------------------------------------------------------
# Boundary sessions
# ----------------------------------------------------------------------------
PATTERNS = {
    "session": re.compile(r"session (\w+) (\w+) slices (\d+)$"),
    "slice_clock": re.compile(rf"slice_clock (\d+) early ({NUMBER}) late ({NUMBER})$"),
    "group_pins": re.compile(r"group_pins (\w+) (\d+|all) (\d+)$"),
    "port": re.compile(rf"port (\w+) (\d+|all) (setup|hold) (?:none|slack ({NUMBER}) start ({PIN}) end ({PIN}))$"),
    "return": re.compile(rf"return (\d+) (\w+) slack ({NUMBER}) start ({PIN}) end ({PIN})$"),
    "hold_buffers": re.compile(r"hold_buffers (\d+)$"),
    "hold": re.compile(rf"hold (hold\d+) (\S+) driver ({PIN}) "
                       rf"(?:none|slack ({NUMBER}) start ({PIN}) end ({PIN}) "
                       rf"launch_ps ({NUMBER}) ({NUMBER}) capture_ps ({NUMBER}) ({NUMBER}) chain_ps ({NUMBER}) "
                       rf"own_ps ({NUMBER}) crpr_ps ({NUMBER}))$"),
    "share": re.compile(rf"share (\w+) (\d+|all) slack ({NUMBER}) start ({PIN}) end ({PIN}) "
                        rf"launch_ps ({NUMBER}) ({NUMBER}) capture_ps ({NUMBER}) ({NUMBER}) crpr_ps ({NUMBER})$"),
}


def read_boundary(build, mode, corner):
    path = build / f"boundary_{mode}_{corner}_detail.txt"
    session = {"slice_clock": {}, "group_pins": {}, "port": {}, "return": {}, "hold": {}, "share": {},
               "hold_count": None, "path": path}
    lines = read_lines(path)
    for number, line in enumerate(lines, 1):
        kind = line.split(" ", 1)[0]
        match = PATTERNS.get(kind, re.compile("$^")).match(line)
        if not match:
            raise FigureError(f"{path}:{number}: unread line '{line}'")
        if kind == "session":
            if match[1] != mode or match[2] != corner or int(match[3]) != SLICES:
                raise FigureError(f"{path}:{number}: session is '{line}', not {mode} {corner} of {SLICES} slices")
            session["header"] = True
        elif kind == "slice_clock":
            session["slice_clock"][int(match[1])] = (float(match[2]), float(match[3]))
        elif kind == "group_pins":
            session["group_pins"][(match[1], match[2])] = int(match[3])
        elif kind == "port":
            value = None if match[4] is None else (float(match[4]), match[5], match[6])
            session["port"][(match[1], match[2], match[3])] = value
        elif kind == "return":
            session["return"][(int(match[1]), match[2])] = (float(match[3]), match[4], match[5])
        elif kind == "hold_buffers":
            session["hold_count"] = int(match[1])
        elif kind == "hold":
            if match[4] is None:
                session["hold"][match[1]] = None
            else:
                session["hold"][match[1]] = {
                    "master": match[2], "driver": match[3], "slack": float(match[4]),
                    "start": match[5], "end": match[6],
                    "launch_early": float(match[7]), "launch_late": float(match[8]),
                    "capture_early": float(match[9]), "capture_late": float(match[10]),
                    # The late data arrival at an input port carries its
                    # maximum input delay, so a port counts from its early one.
                    "launch": float(match[7]) if "/" not in match[5] else (float(match[7]) + float(match[8])) / 2,
                    "capture": (float(match[9]) + float(match[10])) / 2,
                    "chain": float(match[11]), "own": float(match[12]), "crpr": float(match[13])}
        elif kind == "share":
            session["share"][(match[1], match[2])] = {
                "slack": float(match[3]), "start": match[4], "end": match[5],
                "launch_early": float(match[6]), "launch_late": float(match[7]),
                "capture_early": float(match[8]), "capture_late": float(match[9]), "crpr": float(match[10]) + 0.0}
    if "header" not in session:
        raise FigureError(f"{path}: no session line")

    # Completeness
    if sorted(session["slice_clock"]) != list(range(SLICES)):
        raise FigureError(f"{path}: slice clock arrivals for {sorted(session['slice_clock'])}")
    checks = ("setup", "hold") if corner == "SS" else ("hold",)
    for group, _, _ in GROUPS:
        for index in [str(i) for i in range(SLICES)] + ["all"]:
            if (group, index) not in session["group_pins"]:
                raise FigureError(f"{path}: no pins of {group} in slice {index}")
            for check in checks:
                if (group, index, check) not in session["port"]:
                    raise FigureError(f"{path}: no {check} figure of {group} in slice {index}")
    if mode == "func" and corner == "SS":
        for index in range(SLICES):
            for hop in HOPS:
                if (index, hop) not in session["return"]:
                    raise FigureError(f"{path}: no return hop {hop} of slice {index}")
    if mode == "func":
        if session["hold_count"] is None:
            raise FigureError(f"{path}: no hold buffer count")
        for group in SHARE_GROUPS:
            for index in [str(i) for i in range(SLICES)] + ([] if group == "repeater_hop" else ["all"]):
                if (group, index) not in session["share"]:
                    raise FigureError(f"{path}: no clock share of {group} in slice {index}")
        if len(session["hold"]) != session["hold_count"]:
            raise FigureError(f"{path}: {session['hold_count']} hold buffers listed, {len(session['hold'])} read")
    return session


# ----------------------------------------------------------------------------
# Hold buffer interfaces
# ----------------------------------------------------------------------------
def slice_of(name):
    match = re.match(r"g_slice\\?\[(\d+)\\?\]\.u_slice/", name)
    return int(match[1]) if match else None


def top_register(name):
    """Register name without its slice prefix, bit and cell suffix."""
    base = name.rsplit("/", 1)[0]
    base = re.sub(r"^g_slice\[\d+\]\.", "", base)
    return re.sub(r"(\[\d+\])*\$.*$", "", base)


def interface_of(hold):
    start, end = hold["start"], hold["end"]
    start_port = "/" not in start
    end_port = "/" not in end
    end_pin = "" if end_port else end.rsplit("/", 1)[1]
    start_slice = slice_of(start)
    end_slice = slice_of(end)

    if end_pin in ("SI", "SE") or (start_port and re.match(r"(scan_in|scan_en|test_mode)\b", start)) \
            or (end_port and end.startswith("scan_out")):
        return "scan"
    if start_slice is not None and end_slice is None:
        register = "" if end_port else top_register(end)
        if register == "u_return_pipe.return_first":
            return "read_return"
        if register.startswith("u_return_pipe.") and register.split(".")[1] in STATUS_REPEATER:
            return "status"
        if end_port and end.startswith("trib_ready"):
            return "tributary"
        return "slice_other"
    if end_slice is not None and start_slice is None:
        if start_port and start.startswith("trib_"):
            return "tributary"
        register = "" if start_port else top_register(start)
        if register.startswith("u_return_pipe.slice_rd_") or register.startswith("u_sequencer."):
            return "read_request"
        if register.startswith("u_cfg_agent."):
            return "configuration"
        if register.startswith("u_core_reset.") or (start_port and start.startswith("core_rst_n")):
            return "reset"
        return "slice_other"
    if (start_port and start.startswith("h")) or (end_port and end.startswith("h")) \
            or "u_ahb_regs." in start or "u_ahb_regs." in end:
        return "ahb"
    if (end_port and end.startswith("line_")) or top_register(end).startswith("u_line_out."):
        return "line_output"
    if top_register(end).startswith(("u_return_pipe.return_", "u_xbar.")):
        return "return_pipe"
    if top_register(start).startswith(("u_core_reset.", "u_hclk_reset.")):
        return "reset"
    return "top_other"


def spread(values):
    if not values:
        return "-"
    return f"{min(values):.1f} to {max(values):.1f}"


def median(values):
    return statistics.median(values) if values else None


def text(value, signed=False):
    if value is None:
        return "-"
    return f"{value:+.1f}" if signed else f"{value:.1f}"


def hold_row(holds):
    """Figures of a set of hold paths: clock arrivals are the mean of early and late."""
    return {
        "count": len(holds),
        "launch": [hold["launch"] for hold in holds],
        "capture": [hold["capture"] for hold in holds],
        "gap": median([hold["capture"] - hold["launch"] for hold in holds]),
        "derated_gap": median([hold["capture_late"] - hold["launch_early"] for hold in holds]),
        "chain": median([hold["chain"] for hold in holds]),
        "slack": min((hold["slack"] for hold in holds), default=None),
        "bare": min((hold["slack"] - hold["chain"] for hold in holds), default=None),
    }


def hold_figures(sessions, build):
    classes = {}
    listed = sessions[("func", "FF")]["hold"]
    for name, hold in listed.items():
        if hold is None:
            raise FigureError(f"hold buffer {name} has no timed hold path at FF")
        classes[name] = interface_of(hold)
    if set(sessions[("func", "SS")]["hold"]) != set(listed):
        raise FigureError("the SS and FF sessions list different hold buffers")

    masters = {}
    for hold in listed.values():
        masters[hold["master"]] = masters.get(hold["master"], 0) + 1

    lines = [
        "Hold buffers of ofb_top by interface, flat, func mode",
        f"From {sessions[('func', 'FF')]['path']} and {sessions[('func', 'SS')]['path']}",
        "Each buffer is filed under the worst hold path through its input at FF. Arrivals are",
        "the mean of the early and late rising clock arrival in ps from the core_clk pin (for",
        "an input port, its early data arrival). gap is capture less launch, derated_gap the late",
        "capture less the early launch, chain the delay of the hold buffers on the path, bare",
        "the slack less that delay. gap, derated_gap and chain are medians.",
        "",
        f"buffers {len(listed)}",
        "masters " + " ".join(f"{master}={count}" for master, count in sorted(masters.items())),
        "",
        f"{'interface':<14} {'buffers':>7} {'corner':>6} {'launch_ps':>16} {'capture_ps':>16} {'gap':>6} "
        f"{'derated_gap':>11} {'chain':>6} {'slack':>6} {'bare':>6} {'differs':>7}",
    ]
    rows = {}
    for key, _ in INTERFACES:
        names = [name for name, cls in classes.items() if cls == key]
        for corner in CORNERS:
            session = sessions[("func", corner)]["hold"]
            holds = [session[name] for name in names if session[name] is not None]
            row = hold_row(holds)
            row["count"] = len(names)
            row["differs"] = sum(1 for name in names if session[name] is None or interface_of(session[name]) != key)
            rows[(key, corner)] = row
            lines.append(f"{key:<14} {len(names):>7} {corner:>6} {spread(row['launch']):>16} "
                         f"{spread(row['capture']):>16} {text(row['gap']):>6} {text(row['derated_gap']):>11} "
                         f"{text(row['chain']):>6} {text(row['slack']):>6} {text(row['bare']):>6} {row['differs']:>7}")
    lines.append("")

    # Read return by slice, with the slice pin's own arrival
    lines.append("Read return by slice: the slice clock pin, launch flops and return repeater 1,")
    lines.append("mean of early and late arrival in ps; chains start at a slice pin")
    lines.append(f"{'slice':>5} {'buffers':>7} {'chains':>6} {'corner':>6} {'pin':>6} {'launch':>16} "
                 f"{'capture':>16} {'capture-pin':>16} {'chain':>6} {'bare':>6}")
    by_slice = {}
    for corner in CORNERS:
        session = sessions[("func", corner)]
        for index in range(SLICES):
            names = [name for name, cls in classes.items()
                     if cls == "read_return" and slice_of(listed[name]["start"]) == index]
            chains = sum(1 for name in names if slice_of(listed[name]["driver"]) == index)
            holds = [session["hold"][name] for name in names if session["hold"][name] is not None]
            pin = sum(session["slice_clock"][index]) / 2
            row = hold_row(holds)
            row.update(count=len(names), chains=chains, pin=pin,
                       from_pin=[hold["capture"] - pin for hold in holds])
            by_slice[(index, corner)] = row
            lines.append(f"{index:>5} {len(names):>7} {chains:>6} {corner:>6} {pin:>6.1f} {spread(row['launch']):>16} "
                         f"{spread(row['capture']):>16} {spread(row['from_pin']):>16} {text(row['chain']):>6} "
                         f"{text(row['bare']):>6}")
    # Worst read return path, clock by clock. Without a hold buffer on the
    # read return there is no buffered path.
    paths = {}
    for corner in CORNERS:
        paths[(corner, "read_return")] = read_return_path(build, corner, "read_return")
        if rows[("read_return", corner)]["count"]:
            paths[(corner, "read_return_buffered")] = read_return_path(build, corner, "read_return_buffered")
            if paths[(corner, "read_return_buffered")]["hold_count"] == 0:
                raise FigureError("the worst buffered read return path passes no hold buffer")
    lines.append("")
    lines.append("Worst read return hold paths, through hold buffers and over every bit, ps")
    for (corner, kind), figures in paths.items():
        lines.append(f"{corner} {kind} " + " ".join(f"{key}={value:.1f}" if isinstance(value, float)
                                                    else f"{key}={value}" for key, value in figures.items()))
    (build / "hold_buffers.txt").write_text("\n".join(lines) + "\n")
    needed = needed_figures(sessions, classes, build)
    return classes, rows, by_slice, masters, paths, needed


def needed_figures(sessions, classes, build):
    """Worst hold slack through each buffer with its own delay taken out."""
    lines = [
        "Hold buffers of ofb_top: is each one needed? Flat, func mode",
        f"From {sessions[('func', 'FF')]['path']} and {sessions[('func', 'SS')]['path']}",
        "slack is the worst hold slack of a path through the buffer's input, own the buffer's",
        "delay on that path (with the wire into it), without the slack less own: the slack",
        "that the path would have with the buffer taken out and its wires left as they are.",
        "A buffer is needed where that is below 0 ps at FF or at SS.",
        "",
        f"{'buffer':<12} {'interface':<14} {'master':<22} {'slack_FF':>8} {'own_FF':>7} {'without_FF':>10} "
        f"{'slack_SS':>8} {'own_SS':>7} {'without_SS':>10} verdict",
    ]
    counts = {}
    records = []
    for name, key in classes.items():
        ff = sessions[("func", "FF")]["hold"][name]
        ss = sessions[("func", "SS")]["hold"][name]
        if ss is None:
            raise FigureError(f"hold buffer {name} has no timed hold path at SS")
        without_ff = ff["slack"] - ff["own"]
        without_ss = ss["slack"] - ss["own"]
        worst = min(without_ff, without_ss)
        verdict = "needed" if worst < 0.0 else ("passes by up to 2 ps" if worst <= 2.0 else "passes by over 2 ps")
        records.append((without_ff, name, key, ff, ss, without_ss, verdict))
        row = counts.setdefault(key, {"buffers": 0, "needed": 0, "close": 0, "spare": 0, "spare_ff": 0})
        row["buffers"] += 1
        row["needed" if verdict == "needed" else ("close" if worst <= 2.0 else "spare")] += 1
        if without_ff > 0.0:
            row["spare_ff"] += 1
    for without_ff, name, key, ff, ss, without_ss, verdict in sorted(records, key=lambda r: (-r[0], r[1])):
        lines.append(f"{name:<12} {key:<14} {ff['master']:<22} {ff['slack']:>+8.1f} {ff['own']:>7.1f} "
                     f"{without_ff:>+10.1f} {ss['slack']:>+8.1f} {ss['own']:>7.1f} {without_ss:>+10.1f} {verdict}")
    total = {field: sum(row[field] for row in counts.values())
             for field in ("buffers", "needed", "close", "spare", "spare_ff")}
    lines[7:7] = [
        f"buffers {total['buffers']} needed {total['needed']} passing_by_up_to_2ps {total['close']} "
        f"passing_by_over_2ps {total['spare']} passing_at_FF {total['spare_ff']}",
        "",
    ]
    (build / "hold_needed.txt").write_text("\n".join(lines) + "\n")
    return counts, total


def share_figures(sessions, build):
    """Clock paths of the worst hold path of each interface at the slice boundary."""
    lines = [
        "Clock paths at the slice boundary, flat, func mode, worst hold path of each interface",
        f"From {sessions[('func', 'FF')]['path']} and {sessions[('func', 'SS')]['path']}",
        "Arrivals of the rising edge in ps from the core_clk pin, early (e) and late (l), with",
        "the SDC's derates. derated_gap is the late capture less the early launch, crpr the",
        "reconvergence credit given back, net_gap the two together, shared the share of the",
        "capture clock path that the launch shares: crpr over the capture's late less early",
        "arrival. A port launches without a clock path and shares none.",
        "",
        f"{'interface':<14} {'slice':>5} {'corner':>6} {'slack':>7} {'launch_e':>8} {'capture_l':>9} "
        f"{'derated_gap':>11} {'crpr':>6} {'net_gap':>7} {'shared':>6}",
    ]
    rows = {}
    for group in SHARE_GROUPS:
        indices = [str(i) for i in range(SLICES)] + ([] if group == "repeater_hop" else ["all"])
        for corner in CORNERS:
            for index in indices:
                share = sessions[("func", corner)]["share"][(group, index)]
                spread_capture = share["capture_late"] - share["capture_early"]
                if spread_capture <= 0.0:
                    raise FigureError(f"{group} slice {index} at {corner}: capture arrivals do not spread")
                # A port's early data arrival stands for its launch.
                launch = share["launch_early"]
                row = dict(share)
                row["derated_gap"] = share["capture_late"] - launch
                row["net_gap"] = row["derated_gap"] - share["crpr"]
                row["shared"] = share["crpr"] / spread_capture
                rows[(group, index, corner)] = row
                lines.append(f"{group:<14} {index:>5} {corner:>6} {share['slack']:>+7.1f} {launch:>8.1f} "
                             f"{share['capture_late']:>9.1f} {row['derated_gap']:>11.1f} {share['crpr']:>6.1f} "
                             f"{row['net_gap']:>7.1f} {100.0 * row['shared']:>5.1f}%")
    (build / "clock_share.txt").write_text("\n".join(lines) + "\n")
    return rows


# ----------------------------------------------------------------------------
# Worst read return hold path
# ----------------------------------------------------------------------------
STEP = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+) \((\S+)\)$")
PORT_STEP = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+[v^]\s+(\S+) \(in\)$")
LABEL = re.compile(rf"^\s*(?:({NUMBER})\s+)?({NUMBER})\s+(clock core_clk \(rise edge\)|clock source latency|"
                   rf"data arrival time|clock uncertainty|clock reconvergence pessimism|library hold time|"
                   rf"data required time|slack \((?:MET|VIOLATED)\))$")
HEADER = re.compile(r"^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.*\)$|^\s*Delay\s+Time\s+Description$|^-+$|^$")


def read_return_path(build, corner, kind):
    path = build / f"boundary_func_{corner}_detail_{kind}.txt"
    sections = [[], []]
    labels = [{}, {}]
    section = 0
    start = end = None
    for number, line in enumerate(read_lines(path), 1):
        if line.startswith("Startpoint: "):
            start = line.split()[1]
        elif line.startswith("Endpoint: "):
            end = line.split()[1]
        if HEADER.match(line):
            continue
        match = STEP.match(line) or PORT_STEP.match(line)
        if match:
            sections[section].append((match[3], float(match[1]), float(match[2])))
            continue
        match = LABEL.match(line)
        if not match:
            raise FigureError(f"{path}:{number}: unread line '{line}'")
        label = match[3]
        labels[section][label.split(" (")[0] if label.startswith("slack") else label] = \
            (None if match[1] is None else float(match[1]), float(match[2]))
        if label == "data arrival time" and section == 0:
            section = 1
    if start is None or end is None or "slack" not in labels[1] or "data arrival time" not in labels[0]:
        raise FigureError(f"{path}: no complete path")

    # Launch clock ends at the launching register's clock pin, capture at the
    # capturing register's
    clock_end = next((i for i, step in enumerate(sections[0]) if step[0].endswith("/CLK")), None)
    capture_end = next((i for i, step in enumerate(sections[1]) if step[0].endswith("/CLK")), None)
    if clock_end is None or capture_end is None:
        raise FigureError(f"{path}: no register clock pin in the path")
    launch_clock = sections[0][:clock_end + 1]
    data = sections[0][clock_end + 1:]
    capture_clock = sections[1][:capture_end + 1]
    shared = 0
    for first, second in zip(launch_clock, capture_clock):
        if first[0] != second[0]:
            break
        shared += 1
    hold = sum(step[1] for step in data if re.match(r"hold\d+/Y$", step[0]))
    figures = {
        "start": start, "end": end,
        "launch": launch_clock[-1][2],
        "launch_stages": len(launch_clock) - 2,
        "capture": capture_clock[-1][2],
        "capture_stages": len(capture_clock) - 2,
        "shared": shared - 1,
        "output": data[-1][2] - launch_clock[-1][2] - hold,
        "hold_buffers": hold,
        "hold_count": sum(1 for step in data if re.match(r"hold\d+/Y$", step[0])),
        "arrival": labels[0]["data arrival time"][1],
        "uncertainty": labels[1]["clock uncertainty"][0],
        "crpr": labels[1]["clock reconvergence pessimism"][0],
        "hold_time": labels[1]["library hold time"][0],
        "required": labels[1]["data required time"][1],
        "slack": labels[1]["slack"][1],
    }
    if abs(figures["arrival"] - figures["required"] - figures["slack"]) > 0.15:
        raise FigureError(f"{path}: slack {figures['slack']} is not arrival less required")
    return figures


# ----------------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------------
SUMMARY = re.compile(rf"^(\w+)\s+(SS|FF)\s+core_clk\s+sinks\s+(\d+) \((\d+) macros\)\s+insertion_ps\s+({NUMBER})"
                     rf".*?\s skew_ps\s+({NUMBER})")


def clock_figures(build):
    result = {}
    lines = [
        "core_clk insertion from the southwest corner pin, flat, func mode",
        "Late arrivals of the rising edge with the SDC's derates, in ps, per partition and kind",
        "",
        f"{'corner':<6} {'partition':<9} {'kind':<6} {'sinks':>6} {'min_ps':>8} {'max_ps':>8} {'skew_ps':>8}",
    ]
    for corner in CORNERS:
        path = build / f"clock_check_func_{corner}_detail.txt"
        rows = read_lines(path)
        if rows[0].split() != ["sink", "clock", "partition", "kind", "late_ps", "early_ps"]:
            raise FigureError(f"{path}: unexpected header '{rows[0]}'")
        sinks = []
        for number, row in enumerate(rows[1:], 2):
            fields = row.split()
            if len(fields) != 6 or fields[3] not in ("flop", "macro") \
                    or not re.fullmatch(r"top|slice\d+", fields[2]):
                raise FigureError(f"{path}:{number}: unread line '{row}'")
            try:
                late, early = float(fields[4]), float(fields[5])
            except ValueError:
                raise FigureError(f"{path}:{number}: unread line '{row}'")
            if fields[1] == "core_clk":
                sinks.append((fields[2], fields[3], late, early))
        partitions = ["top"] + [f"slice{i}" for i in range(SLICES)]
        found = sorted({sink[0] for sink in sinks})
        if found != sorted(partitions):
            raise FigureError(f"{path}: core_clk sinks in {found}")

        # Cross-check against the check's own summary
        summary_path = build / f"clock_check_func_{corner}.txt"
        summary = [SUMMARY.match(line) for line in read_lines(summary_path)]
        summary = [match for match in summary if match]
        if len(summary) != 1:
            raise FigureError(f"{summary_path}: no single core_clk summary line")
        late_all = [sink[2] for sink in sinks]
        design = {"count": len(sinks), "max": max(late_all), "min": min(late_all),
                  "skew": max(late_all) - min(late_all)}
        if int(summary[0][3]) != len(sinks) or abs(float(summary[0][5]) - design["max"]) > 0.15 \
                or abs(float(summary[0][6]) - design["skew"]) > 0.15:
            raise FigureError(f"{summary_path}: summary disagrees with the detail "
                              f"({summary[0][0]} against {design})")
        result[(corner, "design")] = design
        for partition in partitions:
            chosen = [sink for sink in sinks if sink[0] == partition]
            for kind in ("flop", "macro", "all"):
                late = [sink[2] for sink in chosen if kind == "all" or sink[1] == kind]
                if not late:
                    continue
                figure = {"count": len(late), "min": min(late), "max": max(late), "skew": max(late) - min(late)}
                result[(corner, partition, kind)] = figure
                lines.append(f"{corner:<6} {partition:<9} {kind:<6} {figure['count']:>6} {figure['min']:>8.1f} "
                             f"{figure['max']:>8.1f} {figure['skew']:>8.1f}")
        lines.append(f"{corner:<6} {'design':<9} {'all':<6} {design['count']:>6} {design['min']:>8.1f} "
                     f"{design['max']:>8.1f} {design['skew']:>8.1f}")
    (build / "clock_insertion.txt").write_text("\n".join(lines) + "\n")
    return result


# ----------------------------------------------------------------------------
# Port groups and return path
# ----------------------------------------------------------------------------
def port_figures(sessions, build):
    lines = [
        "Flat slack at the ofb_slice boundary by port group, worst over the eight instances, ps",
        "Setup at SS, hold at SS and FF; 'none' where no timed path crosses the group",
        "",
        f"{'group':<14} {'mode':<6} {'check':<6} {'corner':<6} {'slack_ps':>9} {'slice':>5}  path",
    ]
    table = {}
    for group, _, _ in GROUPS:
        for mode in MODES:
            for check, corner in (("setup", "SS"), ("hold", "SS"), ("hold", "FF")):
                session = sessions[(mode, corner)]
                worst = session["port"][(group, "all", check)]
                per_slice = [session["port"][(group, str(i), check)] for i in range(SLICES)]
                found = [value for value in per_slice if value is not None]
                if (worst is None) != (not found):
                    raise FigureError(f"{group} {mode} {check} {corner}: the whole group and its slices disagree")
                if worst is not None and abs(worst[0] - min(value[0] for value in found)) > 0.05:
                    raise FigureError(f"{group} {mode} {check} {corner}: worst {worst[0]} is not the slices' worst")
                table[(group, mode, check, corner)] = worst
                if worst is None:
                    lines.append(f"{group:<14} {mode:<6} {check:<6} {corner:<6} {'none':>9} {'-':>5}")
                else:
                    index = slice_of(worst[1])
                    if index is None:
                        index = slice_of(worst[2])
                    lines.append(f"{group:<14} {mode:<6} {check:<6} {corner:<6} {worst[0]:>9.1f} {index:>5}  "
                                 f"{worst[1]} -> {worst[2]}")
    lines.append("")
    lines.append("Clock pin of each slice (root buffer input), early and late arrival, func, ps")
    for corner in CORNERS:
        arrivals = sessions[("func", corner)]["slice_clock"]
        lines.append(f"{corner} " + " ".join(f"slice{i}={arrivals[i][0]:.1f}/{arrivals[i][1]:.1f}"
                                             for i in range(SLICES)))
    (build / "port_slack.txt").write_text("\n".join(lines) + "\n")
    return table


def return_figures(sessions, build):
    session = sessions[("func", "SS")]
    lines = [
        "Setup slack of each slice's return path into crossbar stage 1, flat, func, SS, ps",
        "",
        f"{'slice':>5} {'slice_to_first':>15} {'first_to_data':>14} {'data_to_xbar':>13} {'worst':>8}  worst path",
    ]
    result = {}
    for index in range(SLICES):
        hops = [session["return"][(index, hop)] for hop in HOPS]
        worst = min(hops, key=lambda hop: hop[0])
        result[index] = {"hops": [hop[0] for hop in hops], "worst": worst}
        lines.append(f"{index:>5} {hops[0][0]:>15.1f} {hops[1][0]:>14.1f} {hops[2][0]:>13.1f} "
                     f"{worst[0]:>8.1f}  {worst[1]} -> {worst[2]}")
    (build / "return_setup.txt").write_text("\n".join(lines) + "\n")
    return result


# ----------------------------------------------------------------------------
# Return latency from the bench
# ----------------------------------------------------------------------------
def latency_figures(logs, build):
    runs = []
    for log in logs:
        found = {}
        figure = None
        passed = False
        for number, line in enumerate(read_lines(log), 1):
            if line.startswith("LATENCY"):
                match = re.fullmatch(r"LATENCY slice (\d+): (-?\d+) cycles", line)
                if not match:
                    raise FigureError(f"{log}:{number}: unread line '{line}'")
                found[int(match[1])] = int(match[2])
            elif line.startswith("FIGURE return_latency_cycles"):
                match = re.fullmatch(r"FIGURE return_latency_cycles (\d+)", line)
                if not match:
                    raise FigureError(f"{log}:{number}: unread line '{line}'")
                figure = int(match[1])
            elif line.strip() == "BENCH PASS":
                passed = True
        if sorted(found) != list(range(SLICES)):
            raise FigureError(f"{log}: latency printed for slices {sorted(found)}")
        if figure is None or figure != max(found.values()):
            raise FigureError(f"{log}: return_latency_cycles {figure} is not the slices' largest")
        if not passed:
            raise FigureError(f"{log}: the run did not end with BENCH PASS")
        runs.append((str(log), found))
    lines = ["Return latency of each slice printed by the bench's workload run, core cycles", ""]
    lines.append(f"{'run':<70} " + " ".join(f"{'s' + str(i):>3}" for i in range(SLICES)))
    for log, found in runs:
        lines.append(f"{log:<70} " + " ".join(f"{found[i]:>3}" for i in range(SLICES)))
    (build / "return_latency.txt").write_text("\n".join(lines) + "\n")
    return runs


# ----------------------------------------------------------------------------
# Document tables
# ----------------------------------------------------------------------------
def rst_table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(cell) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    text.append(rule)
    return "\n".join(text)


def end_name(pin):
    """A path end as its register or port, without slice index, bits or cell suffix."""
    if "/" not in pin:
        port = re.sub(r"\[\d+\]$", "", pin)
        return f"port ``{port}``"
    where = "slice" if slice_of(pin) is not None else "top"
    register = top_register(pin.split("u_slice/", 1)[-1])
    return f"{where} ``{register}``"


def ps(value):
    return "none" if value is None else f"{value:+.1f}"


def write_rst(build, holds, clocks, ports, returns, latency, shares):
    out = build / "rst"
    out.mkdir(exist_ok=True)
    classes, rows, by_slice, masters, paths, needed = holds

    # Return latency
    names = []
    for log, found in latency:
        kind = "routed netlist" if "gatesim" in log else "RTL"
        seed = re.search(r"workload\.(\w+)\.log$", log)
        names.append(f"{kind}" + (f", {seed[1]}" if seed else ""))
    table = rst_table(["Slice"] + names,
                      [[str(i)] + [str(found[i]) for _, found in latency] for i in range(SLICES)])
    (out / "return_latency.rst").write_text(table + "\n")

    # Return path setup
    table = rst_table(["Slice", "Slice to repeater 1", "Repeater 1 to 2", "Repeater 2 to crossbar", "Worst"],
                      [[str(i)] + [f"{value:+.1f}" for value in returns[i]["hops"]] + [f"{returns[i]['worst'][0]:+.1f}"]
                       for i in range(SLICES)])
    (out / "return_setup.rst").write_text(table + "\n")

    # Insertion
    body = []
    for partition in ["top"] + [f"slice{i}" for i in range(SLICES)]:
        label = "top" if partition == "top" else f"slice {partition[5:]}"
        for kind in ("flop", "macro"):
            cells = []
            for corner in CORNERS:
                figure = clocks.get((corner, partition, kind))
                cells += ["-", "-"] if figure is None else [f"{figure['min']:.1f}", f"{figure['max']:.1f}"]
            if all(cell == "-" for cell in cells):
                continue
            skew = ["", ""]
            if kind == "flop":
                skew = [f"{clocks[(corner, partition, 'all')]['skew']:.1f}" for corner in CORNERS]
            body.append([label if kind == "flop" else "", "flops" if kind == "flop" else "SRAMs"] + cells + skew)
    design = [clocks[(corner, "design")] for corner in CORNERS]
    body.append(["design", "all"] + [f"{design[0]['min']:.1f}", f"{design[0]['max']:.1f}",
                                     f"{design[1]['min']:.1f}", f"{design[1]['max']:.1f}",
                                     f"{design[0]['skew']:.1f}", f"{design[1]['skew']:.1f}"])
    table = rst_table(["Partition", "Sinks", "SS min", "SS max", "FF min", "FF max", "Skew SS", "Skew FF"], body)
    (out / "clock_insertion.rst").write_text(table + "\n")

    # Hold buffers by interface
    labels = dict(INTERFACES)
    body = []
    total = len(classes)
    for key, _ in INTERFACES:
        ff, ss = rows[(key, "FF")], rows[(key, "SS")]
        if ff["count"] == 0:
            continue
        body.append([labels[key], f"{ff['count']:,}", text(ff["gap"]), text(ff["derated_gap"]),
                     text(ff["chain"]), text(ff["slack"], True), text(ff["bare"], True), text(ss["gap"])])
    body.append(["all", f"{total:,}", "", "", "", "", "", ""])
    table = rst_table(["Interface", "Buffers", "Gap FF", "Derated gap FF", "Chain FF", "Slack FF",
                       "Slack less chain FF", "Gap SS"], body)
    (out / "hold_interfaces.rst").write_text(table + "\n")

    body = []
    for index in range(SLICES):
        ff, ss = by_slice[(index, "FF")], by_slice[(index, "SS")]
        body.append([str(index), f"{ff['count']:,}", f"{ff['chains']:,}", f"{ff['pin']:.1f}", spread(ff["launch"]),
                     spread(ff["capture"]), text(ff["gap"]), text(median(ff["from_pin"])),
                     text(median(ss["from_pin"]))])
    table = rst_table(["Slice", "Buffers", "Chains", "Slice pin FF", "Launch FF", "Repeater 1 FF", "Gap FF",
                       "Repeater 1 after pin FF", "Same at SS"], body)
    (out / "hold_read_return.rst").write_text(table + "\n")

    items = (
        ("launch clock at the slice register, early", "launch", ""),
        ("clock stages to it", "launch_stages", "count"),
        ("clock-to-output and slice output logic", "output", ""),
        ("hold buffers of the top", "hold_buffers", ""),
        ("data arrival", "arrival", ""),
        ("capture clock at return repeater 1, late", "capture", ""),
        ("clock stages to it", "capture_stages", "count"),
        ("clock stages shared by both", "shared", "count"),
        ("hold uncertainty", "uncertainty", "signed"),
        ("common path pessimism given back", "crpr", "signed"),
        ("library hold time", "hold_time", "signed"),
        ("data required", "required", ""),
        ("slack", "slack", "signed"),
        ("slack without the hold buffers", None, "signed"),
    )
    columns = [(corner, kind) for corner in ("FF", "SS") for kind in ("read_return_buffered", "read_return")]
    body = []
    for label, key, kind in items:
        cells = [label]
        for column in columns:
            figures = paths.get(column)
            if figures is None:
                cells.append("-")
                continue
            value = figures["slack"] - figures["hold_buffers"] if key is None else figures[key]
            if kind == "count":
                cells.append(str(value))
            elif kind == "signed":
                cells.append(f"{value:+.1f}")
            else:
                cells.append(f"{value:.1f}")
        body.append(cells)
    table = rst_table(["Item", "Buffered FF", "Any bit FF", "Buffered SS", "Any bit SS"], body)
    (out / "hold_read_return_path.rst").write_text(table + "\n")
    ends = {label: f"from ``{paths[column]['start']}`` to ``{paths[column]['end']}``"
            for label, column in (("buffered", ("FF", "read_return_buffered")), ("any", ("FF", "read_return")))
            if column in paths}
    if "buffered" in ends:
        sentence = f"At FF the worst path runs through hold buffers {ends['buffered']}, and over every bit {ends['any']}."
    else:
        sentence = (f"No hold buffer lies on the read return, so the buffered columns are empty. At FF the "
                    f"worst path over every bit runs {ends['any']}.")
    (out / "hold_read_return_ends.rst").write_text(sentence + "\n")

    # Is each hold buffer needed?
    counts, needed_total = needed
    body = []
    for key, _ in INTERFACES:
        row = counts.get(key)
        if row is None:
            continue
        body.append([labels[key], f"{row['buffers']:,}", f"{row['needed']:,}", f"{row['close']:,}",
                     f"{row['spare']:,}"])
    body.append(["all", f"{needed_total['buffers']:,}", f"{needed_total['needed']:,}", f"{needed_total['close']:,}",
                 f"{needed_total['spare']:,}"])
    table = rst_table(["Interface", "Buffers", "Needed", "Pass without, by up to 2 ps",
                       "Pass without, by over 2 ps"], body)
    (out / "hold_needed.rst").write_text(table + "\n")

    # Clock paths at the slice boundary
    body = []
    class_of = {"tributary_in": "tributary", "read_return": "read_return", "status": "status",
                "repeater_hop": "return_pipe"}
    for group in SHARE_GROUPS:
        cells = [SHARE_LABELS[group]]
        for corner in ("FF", "SS"):
            if group == "repeater_hop":
                worst = min((shares[(group, str(i), corner)] for i in range(SLICES)), key=lambda r: r["slack"])
            else:
                worst = shares[(group, "all", corner)]
            cells += [f"{100.0 * worst['shared']:.0f}%", f"{worst['derated_gap']:.1f}", f"{worst['net_gap']:.1f}",
                      f"{worst['slack']:+.1f}"]
        cells.append(f"{rows[(class_of[group], 'FF')]['count']:,}")
        body.append(cells)
    table = rst_table(["Interface", "Shared FF", "Derated gap FF", "Less CRPR FF", "Hold FF",
                       "Shared SS", "Derated gap SS", "Less CRPR SS", "Hold SS", "Hold buffers"], body)
    (out / "clock_share.rst").write_text(table + "\n")

    read_return = rows[("read_return", "FF")]["count"]
    tributary = rows[("tributary", "FF")]["count"]
    chains = sum(by_slice[(i, "FF")]["chains"] for i in range(SLICES))
    counts, needed_total = needed
    summary = (f"The routed top holds {total:,} hold buffers: {read_return:,} on ``rd_data`` between the "
               f"slices and return repeater 1, in {chains:,} chains that start at a slice pin, {tributary:,} on "
               f"the tributary inputs and {total - read_return - tributary:,} on the other interfaces. "
               f"{needed_total['needed']:,} of them are needed: without them their path would miss hold at FF "
               f"or SS. {needed_total['close']:,} would pass without them by up to 2 ps, and "
               f"{needed_total['spare']:,} by more.\n")
    (out / "hold_summary.rst").write_text(summary)

    # Port groups
    body = []
    for group, ports_text, direction in GROUPS:
        cells = []
        for mode in MODES:
            for check, corner in (("setup", "SS"), ("hold", "SS"), ("hold", "FF")):
                worst = ports[(group, mode, check, corner)]
                cells.append(ps(None if worst is None else worst[0]))
        body.append([ports_text, direction] + cells)
    table = rst_table(["Ports", "Dir", "func setup SS", "func hold SS", "func hold FF",
                       "shift setup SS", "shift hold SS", "shift hold FF"], body)
    (out / "port_slack.rst").write_text(table + "\n")

    # Registers at both ends of the worst functional paths
    body = []
    for group, ports_text, _ in GROUPS:
        row = [ports_text]
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            worst = ports[(group, "func", check, corner)]
            if worst is None:
                worst = ports[(group, "shift", check, corner)]
                row.append("-" if worst is None else f"{end_name(worst[1])} to {end_name(worst[2])} (shift)")
            else:
                row.append(f"{end_name(worst[1])} to {end_name(worst[2])}")
        body.append(row)
    table = rst_table(["Ports", "Worst setup path, SS", "Worst hold path, FF"], body)
    (out / "port_paths.rst").write_text(table + "\n")


def main(argv):
    if len(argv) < 3:
        raise FigureError("usage: figures.py BUILD LOG...")
    build = Path(argv[1])
    sessions = {(mode, corner): read_boundary(build, mode, corner) for mode in MODES for corner in CORNERS}
    # A buffer on a slice's scan input has a hold path in shift alone, since
    # func takes those inputs out of timing: it is judged on that path.
    for corner in CORNERS:
        func = sessions[("func", corner)]["hold"]
        shift = sessions[("shift", corner)]["hold"]
        for name, hold in func.items():
            if hold is None and shift.get(name) is not None:
                func[name] = shift[name]
    holds = hold_figures(sessions, build)
    clocks = clock_figures(build)
    ports = port_figures(sessions, build)
    returns = return_figures(sessions, build)
    latency = latency_figures(argv[2:], build)
    shares = share_figures(sessions, build)
    write_rst(build, holds, clocks, ports, returns, latency, shares)
    for name in ("hold_buffers", "hold_needed", "clock_share", "return_setup", "clock_insertion", "port_slack",
                 "return_latency"):
        print(f"figures: wrote {build / (name + '.txt')}")


if __name__ == "__main__":
    try:
        main(sys.argv)
    except FigureError as error:
        print(f"figures: {error}", file=sys.stderr)
        sys.exit(1)
