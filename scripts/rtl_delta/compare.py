#!/usr/bin/env python3
"""Hold the synthesized netlist to the ungated twin's netlist, with the SRAM clock gates as the only difference.

Both files are flat netlists written by Yosys (flow/synth.tcl). A net bit is known by the set of cell pins and ports
that it joins, so net names, which synthesis numbers afresh, do not count. The check passes when:

- the twin netlist hashes to the digest in REFERENCE (the synthesized netlist of release 1.0, which that release's
  sign-off proved against its RTL);
- the twin has no clock gate on an SRAM clock pin;
- the design netlist has exactly one integrated clock gate on each SRAM's clock pin, which drives that pin alone,
  whose CLK joins the twin's SRAM clock net, whose ENA is the net on the same SRAM's ce_in and whose SE is scan_en;
- with those gates taken out and each SRAM clock pin put back on the gate's CLK net, both netlists hold the same
  cells under the same names and the same nets.

usage: compare.py DESIGN_NETLIST TWIN_NETLIST REFERENCE
Prints PASS rtl_delta or FAIL rtl_delta with the first differences; exits 1 on a failure.
"""
import hashlib
import re
import sys

MACRO = "fakeram_256x128"
GATE_CELL = re.compile(r"^ICGx\d+[a-z0-9]*_ASAP7_75t_[A-Z]+$")
TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[{},])")


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    found = []
    text = text.rstrip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ParseError(f"cannot read '{text[position:position + 40]}'")
        found.append(match.group(1))
        position = match.end()
    return found


class Netlist:
    def __init__(self, path):
        self.path = path
        self.widths = {}      # vector name -> (msb, lsb)
        self.ports = []       # (name, direction)
        self.cells = {}       # instance -> cell type
        self.pins = {}        # instance -> {pin: [net bit, ...] from the most significant bit}
        self.read()

    def bits(self, expression):
        """Net bits of a connection, most significant first; constants as 'const:V'."""
        result = []
        parts = tokens(expression)
        index = 0
        while index < len(parts):
            part = parts[index]
            index += 1
            if part in "{},":
                continue
            if "'" in part:
                size, value = part.split("'")
                base, digits = value[0], value[1:].replace("_", "")
                if base != "b":
                    digits = bin(int(digits, 16 if base == "h" else 10))[2:]
                digits = digits.rjust(int(size), "0")
                result.extend("const:" + digit for digit in digits[-int(size):])
                continue
            name = part[1:] if part.startswith("\\") else part
            select = None
            if index < len(parts) and parts[index].startswith("["):
                select = parts[index]
                index += 1
            if select is not None:
                numbers = [int(number) for number in re.findall(r"\d+", select)]
                if name not in self.widths:
                    raise ParseError(f"bit select of an undeclared vector: {name}{select}")
                if len(numbers) == 1:
                    result.append(f"{name}[{numbers[0]}]")
                else:
                    step = -1 if numbers[0] >= numbers[1] else 1
                    result.extend(f"{name}[{bit}]" for bit in range(numbers[0], numbers[1] + step, step))
            elif name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                result.extend(f"{name}[{bit}]" for bit in range(msb, lsb + step, step))
            else:
                result.append(name)
        return result

    def read(self):
        text = open(self.path).read()
        modules = re.findall(r"^module\s", text, re.M)
        if len(modules) != 1:
            raise ParseError(f"{self.path}: expected one module, found {len(modules)}")
        body = text[text.index("module"):]
        # statements end with ';', and escaped names end with white space, so split on ';' at ends of tokens
        statements = re.split(r";\s*\n", body)
        for statement in statements:
            statement = statement.strip()
            if not statement or statement.startswith("module") or statement == "endmodule":
                continue
            if statement.startswith("/*"):
                continue
            head = re.match(r"(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\\\S+|\S+)\s*$", statement)
            if head:
                kind, vector, msb, lsb, name = head.groups()
                name = name[1:] if name.startswith("\\") else name
                if vector:
                    self.widths[name] = (int(msb), int(lsb))
                if kind != "wire":
                    self.ports.append((name, kind))
                continue
            if statement.startswith("assign"):
                raise ParseError(f"{self.path}: assign statements are not read: {statement[:80]}")
            if statement.startswith("endmodule"):
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not cell:
                raise ParseError(f"{self.path}: cannot read statement '{statement[:80]}'")
            cell_type, instance, connections = cell.groups()
            instance = instance[1:] if instance.startswith("\\") else instance
            if instance in self.cells:
                raise ParseError(f"{self.path}: instance {instance} twice")
            self.cells[instance] = cell_type
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", connections, re.S):
                pins[pin] = self.bits(expression)
            self.pins[instance] = pins

    def port_bits(self):
        for name, direction in self.ports:
            if name in self.widths:
                msb, lsb = self.widths[name]
                step = -1 if msb >= lsb else 1
                for bit in range(msb, lsb + step, step):
                    yield f"{name}[{bit}]", direction
            else:
                yield name, direction

    def nets(self, skip=()):
        """Net bit -> set of its endpoints: ('port', bit) and (instance, pin, position from the LSB)."""
        joined = {}
        for bit, direction in self.port_bits():
            joined.setdefault(bit, set()).add(("port", bit))
        for instance, pins in self.pins.items():
            if instance in skip:
                continue
            for pin, bits in pins.items():
                for position, bit in enumerate(reversed(bits)):
                    joined.setdefault(bit, set()).add((instance, pin, position))
        return joined


def sram_gates(netlist, joined):
    """Clock gates whose output joins an SRAM clock pin: {gate: macro}."""
    net_of = {}
    for bit, ends in joined.items():
        for end in ends:
            net_of[end] = bit
    gates = {}
    for instance, cell_type in netlist.cells.items():
        if cell_type != MACRO:
            continue
        clock = net_of.get((instance, "clk", 0))
        for end in joined.get(clock, ()):
            if end[0] != "port" and GATE_CELL.match(netlist.cells[end[0]]) and end[1] == "GCLK":
                gates[end[0]] = instance
    return gates, net_of


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design_path, twin_path, reference_path = sys.argv[1:]
    problems = []
    try:
        reference = None
        for line in open(reference_path):
            line = line.strip()
            if line and not line.startswith("#"):
                reference = line.split()[0]
        if reference is None or not re.fullmatch(r"[0-9a-f]{64}", reference):
            raise ParseError(f"{reference_path}: no sha256 digest")
        digest = hashlib.sha256(open(twin_path, "rb").read()).hexdigest()
        print(f"twin netlist sha256 {digest}")
        print(f"release 1.0 netlist sha256 {reference}")
        if digest != reference:
            problems.append("the twin netlist is not release 1.0's synthesized netlist")
        design = Netlist(design_path)
        twin = Netlist(twin_path)
    except (OSError, ParseError, ValueError) as error:
        print(f"FAIL rtl_delta: {error}")
        sys.exit(1)

    design_nets = design.nets()
    twin_nets = twin.nets()
    macros = sorted(name for name, cell_type in design.cells.items() if cell_type == MACRO)
    print(f"design: {len(design.cells)} cells, {len(macros)} SRAM macros; twin: {len(twin.cells)} cells")
    if not macros:
        problems.append("the design netlist has no SRAM macro")

    twin_gates, _ = sram_gates(twin, twin_nets)
    if twin_gates:
        problems.append(f"the twin has clock gates on SRAM clock pins: {sorted(twin_gates)}")

    gates, net_of = sram_gates(design, design_nets)
    by_macro = {}
    for gate, macro in gates.items():
        by_macro.setdefault(macro, []).append(gate)
    twin_net_of = {}
    for bit, ends in twin_nets.items():
        for end in ends:
            twin_net_of[end] = bit
    for macro in macros:
        found = by_macro.get(macro, [])
        if len(found) != 1:
            problems.append(f"{macro}: {len(found)} clock gates on its clock pin, expected one")
            continue
        gate = found[0]
        gclk = net_of[(gate, "GCLK", 0)]
        others = sorted(end for end in design_nets[gclk] if end not in {(gate, "GCLK", 0), (macro, "clk", 0)})
        if others:
            problems.append(f"{gate}: its output also joins {others[:3]}")
        enable = net_of.get((gate, "ENA", 0))
        if enable is None or enable != net_of.get((macro, "ce_in", 0)):
            problems.append(f"{gate}: ENA is not the net on {macro}/ce_in")
        if net_of.get((gate, "SE", 0)) != "scan_en":
            problems.append(f"{gate}: SE is not scan_en")
        print(f"gate {gate} -> {macro}: CLK {net_of.get((gate, 'CLK', 0))}, ENA {enable}, "
              f"SE {net_of.get((gate, 'SE', 0))}")

    # take the gates out and put each SRAM clock pin back on its gate's CLK net
    skip = set(gates)
    bypassed = design.nets(skip=skip)
    for gate, macro in gates.items():
        clock = net_of[(gate, "CLK", 0)]
        gclk = net_of[(gate, "GCLK", 0)]
        bypassed.setdefault(clock, set()).add((macro, "clk", 0))
        if gclk in bypassed:
            bypassed[gclk].discard((macro, "clk", 0))
    for gate, macro in gates.items():
        clock_ends = bypassed.get(net_of[(gate, "CLK", 0)], set())
        twin_clock_ends = twin_nets.get(twin_net_of.get((macro, "clk", 0)), set())
        if clock_ends != twin_clock_ends:
            problems.append(f"{gate}: with the gates out, CLK is not the net that clocks {macro} in the twin")
    design_cells = {name: cell_type for name, cell_type in design.cells.items() if name not in skip}
    if design_cells != twin.cells:
        only_design = sorted(set(design_cells) - set(twin.cells))
        only_twin = sorted(set(twin.cells) - set(design_cells))
        retyped = sorted(name for name in set(design_cells) & set(twin.cells) if design_cells[name] != twin.cells[name])
        problems.append(f"cells differ: {len(only_design)} only in the design {only_design[:5]}, {len(only_twin)} only "
                        f"in the twin {only_twin[:5]}, {len(retyped)} of another type {retyped[:5]}")
    design_sets = {frozenset(ends) for ends in bypassed.values() if ends}
    twin_sets = {frozenset(ends) for ends in twin_nets.values() if ends}
    only_design = design_sets - twin_sets
    only_twin = twin_sets - design_sets
    if only_design or only_twin:
        sample = [sorted(ends)[:4] for ends in list(only_design)[:3]]
        problems.append(f"nets differ: {len(only_design)} only in the design, {len(only_twin)} only in the twin; "
                        f"first: {sample}")
    print(f"nets compared: {len(design_sets)} in the design with its gates taken out, {len(twin_sets)} in the twin")

    if problems:
        for problem in problems:
            print(f"FAIL rtl_delta: {problem}")
        sys.exit(1)
    print(f"PASS rtl_delta: the synthesized netlist is release 1.0's with one clock gate (ENA = ce_in, SE = scan_en) "
          f"on each of the {len(macros)} SRAM clock pins")


if __name__ == "__main__":
    main()
