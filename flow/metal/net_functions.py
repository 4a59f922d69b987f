#!/usr/bin/env python3
# ============================================================================
# net_functions.py : base nets of a metal edit against their functions
# ============================================================================

import argparse
import glob
import gzip
import re
import sys

SEQUENTIAL = ("SDFH", "DFF", "ICG", "DHL", "DLL")
OUTPUTS = ("Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK")
VARIABLE_LIMIT = 22


def fail(text):
    sys.exit(f"net_functions: {text}")


def liberty_functions(lib_dir):
    functions = {}
    files = glob.glob(f"{lib_dir}/*RVT_TT*.lib*")
    if not files:
        fail(f"no Liberty file in {lib_dir}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r'\bcell\s*\(\s*"?(\w+)_ASAP7_75t_R"?\s*\)\s*\{', text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n    \}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin.group(2))
                if function:
                    functions.setdefault(cell.group(1), {})[pin.group(1)] = function.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    cells = {}
    drivers = {}
    pattern = re.compile(r"\n\s*(\w+)\s+(\\?\S+)\s*\(\s*((?:\.\w+\([^)]*\)\s*,?\s*)+)\);")
    for master, name, pins in pattern.findall(text):
        connections = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins)}
        cells[name.lstrip("\\")] = (master, connections)
        for pin, net in connections.items():
            if pin in OUTPUTS:
                drivers[net] = (name.lstrip("\\"), master, pin)
    if not cells:
        fail(f"no cell read from {path}")
    return cells, drivers


class Netlist:
    def __init__(self, cells, drivers, functions):
        self.cells = cells
        self.drivers = drivers
        self.functions = functions

    def family(self, master):
        return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)

    def gate(self, net):
        """(function, {input pin: net}) of the gate driving net, or None for a leaf."""
        driver = self.drivers.get(net)
        if driver is None:
            return None
        name, master, pin = driver
        family = self.family(master)
        if master.startswith(SEQUENTIAL) or family not in self.functions:
            return None
        function = self.functions[family].get(pin)
        if function is None:
            return None
        inputs = {p: n for p, n in self.cells[name][1].items()
                  if p != pin and re.search(r"\b%s\b" % p, function)}
        return function, inputs

    def support(self, net):
        leaves = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            gate = self.gate(current)
            if gate is None:
                leaves.add(current)
            else:
                stack.extend(gate[1].values())
        return leaves

    def evaluate(self, net, values, mask):
        cache = dict(values)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            gate = self.gate(current)
            if gate is None:
                fail(f"net {current} is a leaf without a value")
            function, inputs = gate
            missing = [n for n in inputs.values() if n not in cache]
            if missing:
                stack.extend(missing)
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            cache[current] = eval(expression, {}, {p: cache[n] for p, n in inputs.items()}) & mask
            stack.pop()
        return cache[net]

    def register_output(self, register):
        """QN net of the scan flop that holds register (RTL name)."""
        found = [name for name in self.cells
                 if name.startswith(register + "$") and self.cells[name][0].startswith("SDFH")]
        if len(found) != 1:
            fail(f"{len(found)} flops hold register {register}")
        return self.cells[found[0]][1]["QN"]


def patterns(count):
    """Bit patterns that enumerate every assignment of count variables."""
    width = 1 << count
    result = []
    for index in range(count):
        block = 1 << index
        unit = ((1 << block) - 1) << block
        pattern = 0
        for repeat in range(width // (2 * block)):
            pattern |= unit << (repeat * 2 * block)
        result.append(pattern)
    return result, (1 << width) - 1


def check(netlist, net, kind, argument):
    if kind == "D":
        register = argument
        flop = [name for name in netlist.cells if name.startswith(register + "$")]
        if len(flop) != 1 or netlist.cells[flop[0]][1].get("D") != net:
            return f"{net} is not the D input of {register}"
        return None

    registers = re.findall(r"\{([^}]+)\}", argument)
    outputs = {register: netlist.register_output(register) for register in registers}
    support = netlist.support(net)
    outside = sorted(support - set(outputs.values()))
    if outside:
        return f"{net} depends on {len(outside)} nets outside {{{', '.join(registers)}}}, such as {outside[0]}"
    leaves = sorted(set(outputs.values()))
    if len(leaves) > VARIABLE_LIMIT:
        return f"{net}: {len(leaves)} registers are too many to enumerate"
    bits, mask = patterns(len(leaves))
    values = dict(zip(leaves, bits))
    expression = re.sub(r"\{([^}]+)\}", lambda m: f"(~_q[{leaves.index(outputs[m.group(1)])}])", argument)
    expected = eval(expression, {}, {"_q": bits}) & mask
    built = netlist.evaluate(net, values, mask)
    if built != expected:
        differ = bin(built ^ expected).count("1")
        return f"{net} differs from {argument} in {differ} of {1 << len(leaves)} register states"
    return None


def main():
    parser = argparse.ArgumentParser(description="check the functions of named nets")
    parser.add_argument("netlist")
    parser.add_argument("spec", help="lines: NET = EXPR over {register} values, or NET D REGISTER")
    parser.add_argument("--lib-dir", required=True)
    args = parser.parse_args()

    netlist = Netlist(*read_netlist(args.netlist), liberty_functions(args.lib_dir))
    failures = 0
    checked = 0
    missing = 0
    for number, line in enumerate(open(args.spec), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.match(r"(\S+)\s+(=|D)\s+(.+)$", line)
        if not match:
            fail(f"{args.spec} line {number} unparsed")
        net, kind, argument = match.groups()
        if net not in netlist.drivers:
            print(f"FAIL  {net}: no driver in {args.netlist}")
            failures += 1
            missing += 1
            continue
        problem = check(netlist, net, kind, argument)
        checked += 1
        if problem:
            print(f"FAIL  {problem}")
            failures += 1
        else:
            print(f"PASS  {net} {kind} {argument}")
    if checked + missing == 0:
        fail(f"{args.spec} names no net")
    if failures:
        fail(f"{failures} of {checked + missing} nets are not what the edit takes them for")
    print(f"net_functions: all {checked} nets carry their functions")


if __name__ == "__main__":
    main()
