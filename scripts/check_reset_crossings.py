# ============================================================================
# check_reset_crossings.py  Reset synchronizer outputs taken as data
# ============================================================================
#
# A reset synchronizer's output falls at any point of its clock cycle. A
# register settles with the reset when, with that output low, it loads what it
# loads with every reset low, from neither itself nor another register that
# takes the fall, and not through an output port that the fall also reaches.
# Logic that goes on running may take the fall into one register alone, so
# every other register, SRAM input or output port that the output reaches
# through logic is a finding unless a line of the reasons file accepts it.

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

# Functional mode
FUNCTIONAL_INPUTS = {"test_mode": 0, "scan_en": 0}
SYNCHRONIZER = "spu_reset_sync"

GATES = ("$_BUF_", "$_NOT_", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_ANDNOT_",
         "$_ORNOT_", "$_MUX_")
GATE_INPUTS = {"$_BUF_": "A", "$_NOT_": "A", "$_MUX_": "ABS"}

# Flip-flop pins by role; the clock is C and the output Q.
FLOP_DATA = ("D", "E")
FLOP_ASYNC = ("R", "S", "L", "AD")
FLOP_TYPES = re.compile(r"^\$_(DFF|DFFE|ALDFF|ALDFFE)_[PN01]+_$")

CLOCK_GATE = re.compile(r"^ICG")
CLOCK_GATE_CLOCK = "CLK"
CLOCK_GATE_OUTPUT = "GCLK"
SRAM = re.compile(r"^fakeram")

YOSYS_SCRIPT = """\
{liberty}
read_slang --top {top} {parameters} --compat=vcs --ignore-assertions --keep-hierarchy {files}
hierarchy -check -top {top}
proc
memory_map
scratchpad -set flatten.separator "."
flatten
techmap
opt_clean
write_json {netlist}
"""


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def build_netlist(args, work):
    design = json.loads(pathlib.Path(args.design).read_text())
    top = args.top or design["top"]
    files = args.files or design["files"]
    for path in [*files, *args.liberty]:
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing file {path}")
    netlist = work / "netlist.json"
    if netlist.exists():
        netlist.unlink()
    parameters = args.parameters.split()
    script = work / "netlist.ys"
    script.write_text(YOSYS_SCRIPT.format(
        liberty="\n".join(f"read_liberty -lib {path}" for path in args.liberty),
        top=top,
        parameters=" ".join(f"-G {name}={value}" for name, value in zip(parameters[::2], parameters[1::2])),
        files=" ".join(files),
        netlist=netlist))
    log = work / "yosys.log"
    run = subprocess.run([args.yosys, "-q", "-l", str(log), "-s", str(script)], capture_output=True, text=True)
    if run.returncode != 0 or not netlist.exists():
        print(run.stdout[-2000:] + run.stderr[-2000:])
        raise CheckError(f"yosys failed, see {log}")
    return top, json.loads(netlist.read_text())["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.names = collections.defaultdict(list)
        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            offset = net.get("offset", 0)
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if width == 1 else f"{name}[{offset + index}]"
                    self.names[bit].append((name, label))

        self.scopes = {name: cell["attributes"].get("module", "").split("$")[0]
                       for name, cell in self.cells.items() if cell["type"] == "$scopeinfo"}
        self.sources = {name: cell["attributes"].get("module_src", "").split(":")[0]
                        for name, cell in self.cells.items() if cell["type"] == "$scopeinfo"}
        self.top_source = module["attributes"].get("src", "").split(":")[0]

        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.flops, self.gates, self.clock_gates, self.srams = [], [], [], []
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind == "$scopeinfo":
                continue
            if kind in GATES:
                self.gates.append(name)
            elif FLOP_TYPES.match(kind):
                self.flops.append(name)
            elif CLOCK_GATE.match(kind):
                self.clock_gates.append(name)
            elif SRAM.match(kind):
                self.srams.append(name)
            else:
                raise CheckError(f"unparsed netlist cell {name} of type {kind}")
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                direction = directions.get(pin, "output" if pin in ("Y", "Q") else "input")
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        if bit in self.driver:
                            raise CheckError(f"net bit {self.label(bit)} has two drivers")
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

        self.outputs = {}
        for port, info in self.ports.items():
            for index, bit in enumerate(info["bits"]):
                if not isinstance(bit, int):
                    continue
                if info["direction"] == "output":
                    self.outputs.setdefault(bit, []).append(port if len(info["bits"]) == 1 else f"{port}[{index}]")
        self.order = self.topological_order()

    def label(self, bit):
        labels = [label for _, label in self.names.get(bit, [])]
        return min(labels, key=lambda label: (label.count("."), len(label))) if labels else f"net {bit}"

    def pin(self, cell, pin):
        return self.cells[cell]["connections"].get(pin, [])

    def flop_register(self, cell):
        """The register's name in the unit whose source holds the flop."""
        labels = self.names.get(self.pin(cell, "Q")[0], [])
        if not labels:
            return cell, cell
        source = self.cells[cell]["attributes"].get("src", "").split(":")[0]
        home = [item for item in labels
                if self.sources.get(item[0].rpartition(".")[0], self.top_source) == source]
        return min(home or labels, key=lambda item: (-item[1].count("."), len(item[1])) if not home
                   else (len(item[1]),))

    def topological_order(self):
        pending = {}
        ready = []
        for gate in self.gates:
            inputs = [bit for pin in GATE_INPUTS.get(self.cells[gate]["type"], "AB")
                      for bit in self.pin(gate, pin) if isinstance(bit, int) and bit in self.driver
                      and self.driver[bit][0] in self.cells and self.cells[self.driver[bit][0]]["type"] in GATES]
            pending[gate] = len(inputs)
            if not inputs:
                ready.append(gate)
        order = []
        while ready:
            gate = ready.pop()
            order.append(gate)
            for load, pin, _ in self.loads[self.pin(gate, "Y")[0]]:
                if load in pending and pin in GATE_INPUTS.get(self.cells[load]["type"], "AB"):
                    pending[load] -= 1
                    if pending[load] == 0:
                        ready.append(load)
        if len(order) != len(self.gates):
            raise CheckError(f"combinational loop through {len(self.gates) - len(order)} gates")
        return order

    def evaluate(self, fixed, tag, free=None):
        """Each net's value with some bits fixed: 0, 1, or a symbol. A net
        keeps its free symbol ("net", bit) only where its function is the
        one that it has with nothing fixed, else it gets one of its own."""
        values = {}

        def value(bit, gate=None, pin=None):
            if isinstance(bit, int):
                return values.get(bit, ("net", bit))
            return {"0": 0, "1": 1}.get(bit, ("undefined", tag, gate, pin))

        values.update(fixed)
        for gate in self.order:
            cell = self.cells[gate]
            output = cell["connections"]["Y"][0]
            if output in fixed:
                continue
            pins = GATE_INPUTS.get(cell["type"], "AB")
            bits = [cell["connections"][pin][0] for pin in pins]
            inputs = [value(bit, gate, pin) for bit, pin in zip(bits, pins)]
            result = simplify(cell["type"], inputs)
            if result is None:
                if free is None or all(value(bit) == free.get(bit, ("net", bit)) for bit in bits if isinstance(bit, int)):
                    result = ("net", output) if free is None else free.get(output, ("net", output))
                else:
                    result = (tag, output)
            values[output] = result
        return values

    def cone(self, bit):
        """Nets that the net's logic reads, the net included."""
        seen = {bit}
        stack = [bit]
        while stack:
            current = stack.pop()
            driver = self.driver.get(current)
            if driver is None or self.cells[driver[0]]["type"] not in GATES:
                continue
            for pin in GATE_INPUTS.get(self.cells[driver[0]]["type"], "AB"):
                source = self.pin(driver[0], pin)[0]
                if isinstance(source, int) and source not in seen:
                    seen.add(source)
                    stack.append(source)
        return seen


def simplify(kind, inputs):
    """A gate's value where constants or equal inputs decide it, else None."""
    constant = all(value in (0, 1) for value in inputs)
    if kind == "$_BUF_":
        return inputs[0]
    if kind == "$_NOT_":
        return 1 - inputs[0] if constant else None
    if kind == "$_MUX_":
        low, high, select = inputs
        if select in (0, 1):
            return high if select else low
        if low == high:
            return low
        return select if (low, high) == (0, 1) else None
    a, b = inputs
    if kind in ("$_AND_", "$_NAND_", "$_OR_", "$_NOR_"):
        dominant = 0 if kind in ("$_AND_", "$_NAND_") else 1
        inverted = kind in ("$_NAND_", "$_NOR_")
        if dominant in (a, b):
            result = dominant
        elif a == b or b == 1 - dominant:
            result = a
        elif a == 1 - dominant:
            result = b
        else:
            return None
        if inverted:
            return 1 - result if result in (0, 1) else None
        return result
    if kind in ("$_XOR_", "$_XNOR_"):
        if constant:
            result = a ^ b
        elif a == b:
            result = 0
        elif a == 0 or b == 0:
            result = b if a == 0 else a
        else:
            return None
        if kind == "$_XNOR_":
            return 1 - result if result in (0, 1) else None
        return result
    if kind == "$_ANDNOT_":
        if a == 0 or b == 1:
            return 0
        if b == 0:
            return a
        return 1 if constant else None
    if kind == "$_ORNOT_":
        if a == 1 or b == 0:
            return 1
        if b == 1:
            return a
        return 0 if constant else None
    raise CheckError(f"no rule for gate {kind}")


# ----------------------------------------------------------------------------
# Synchronizers and their fan-out
# ----------------------------------------------------------------------------

def synchronizer_outputs(netlist):
    outputs = {}
    for instance, module in netlist.scopes.items():
        if module != SYNCHRONIZER:
            continue
        stages = [flop for flop in netlist.flops
                  if any(name.startswith(instance + ".") and name.count(".") == instance.count(".") + 1
                         for name, _ in netlist.names.get(netlist.pin(flop, "Q")[0], []))]
        inputs = {netlist.pin(flop, "D")[0] for flop in stages}
        last = [flop for flop in stages if netlist.pin(flop, "Q")[0] not in inputs]
        if len(stages) < 2 or len(last) != 1:
            raise CheckError(f"{instance}: {len(stages)} stages and {len(last)} last stages found")
        if not any(pin in netlist.cells[last[0]]["connections"] for pin in FLOP_ASYNC):
            raise CheckError(f"{instance}: the last stage has no asynchronous clear")
        outputs[instance] = netlist.pin(last[0], "Q")[0]
    if not outputs:
        raise CheckError(f"no instance of {SYNCHRONIZER} found")
    return outputs


def fan_out(netlist, source):
    """Endpoints that the source bit reaches through logic, with the path."""
    parent = {source: None}
    queue = collections.deque([source])
    endpoints = []
    while queue:
        bit = queue.popleft()
        for port in netlist.outputs.get(bit, []):
            endpoints.append(("port", port, None, bit))
        for cell, pin, index in netlist.loads[bit]:
            kind = netlist.cells[cell]["type"]
            follow = None
            if kind in GATES:
                follow = netlist.pin(cell, "Y")[0]
            elif cell in netlist.clock_gates:
                follow = netlist.pin(cell, CLOCK_GATE_OUTPUT)[0]
                if pin != CLOCK_GATE_CLOCK:
                    endpoints.append(("gate", cell, pin, bit))
            elif cell in netlist.srams:
                endpoints.append(("sram", cell, f"{pin}[{index}]", bit))
            elif pin in FLOP_ASYNC:
                endpoints.append(("clear", cell, pin, bit))
            elif pin in FLOP_DATA:
                endpoints.append(("flop", cell, pin, bit))
            elif pin == "C":
                endpoints.append(("clock", cell, pin, bit))
            else:
                raise CheckError(f"unparsed pin {pin} of {cell}")
            if follow is not None and isinstance(follow, int) and follow not in parent:
                parent[follow] = bit
                queue.append(follow)
    return endpoints, parent


def path_names(netlist, parent, bit):
    steps = []
    while bit is not None:
        if netlist.names.get(bit):
            label = netlist.label(bit)
            if not steps or steps[-1] != label:
                steps.append(label)
        bit = parent[bit]
    return " < ".join(steps)


def clock_gates_of(netlist, flop):
    """The chain of clock gates in front of a flop's clock pin."""
    chain = []
    bit = netlist.pin(flop, "C")[0]
    while isinstance(bit, int) and bit in netlist.driver:
        cell = netlist.driver[bit][0]
        if cell not in netlist.clock_gates:
            break
        chain.append(cell)
        bit = netlist.pin(cell, CLOCK_GATE_CLOCK)[0]
    return chain


# ----------------------------------------------------------------------------
# Reset state
# ----------------------------------------------------------------------------

def next_state(netlist, values, tag, flop):
    """A flop's next value; a symbol of its own where the clock may or may
    not run."""
    def value(bit):
        return values.get(bit, ("net", bit)) if isinstance(bit, int) else {"0": 0, "1": 1}.get(bit, ("undefined", tag))

    own = ("net", netlist.pin(flop, "Q")[0])
    for gate in clock_gates_of(netlist, flop):
        enables = [value(bit) for pin, bits in netlist.cells[gate]["connections"].items()
                   if pin not in (CLOCK_GATE_CLOCK, CLOCK_GATE_OUTPUT) for bit in bits]
        if 1 in enables:
            continue
        return own if all(enable == 0 for enable in enables) else ("clock", tag, flop)
    if "E" in netlist.cells[flop]["connections"]:
        enable = value(netlist.pin(flop, "E")[0])
        polarity = 1 if netlist.cells[flop]["type"].split("_")[2][-1] == "P" else 0
        if enable != polarity:
            return own if enable == 1 - polarity else ("enable", tag, flop)
    return value(netlist.pin(flop, "D")[0])


class Domain:
    """Which flops a synchronizer output resets"""

    def __init__(self, netlist, name, alone, every_reset, free, taking):
        self.netlist, self.name, self.alone, self.every_reset, self.free = netlist, name, alone, every_reset, free
        self.taking = taking
        self.reach = {}
        self.settled = {}

    def reached(self, flop):
        if flop not in self.reach:
            self.reach[flop] = fan_out(self.netlist, self.netlist.pin(flop, "Q")[0])
        return self.reach[flop]

    def depends(self, value, flop):
        if value in (0, 1):
            return False
        if value[0] in ("net", self.name):
            return value[1] in self.reached(flop)[1]
        return True

    def settles(self, flop):
        """With the output low, the flop loads what it loads with every
        reset low, from neither itself nor another flop that the output
        reaches."""
        if flop not in self.settled:
            alone = next_state(self.netlist, self.alone, self.name, flop)
            every = next_state(self.netlist, self.every_reset, "every", flop)
            settled = alone == every and not self.depends(alone, flop)
            if settled and alone not in (0, 1):
                settled = not (self.netlist.cone(alone[1]) & self.taking)
            self.settled[flop] = settled
        return self.settled[flop]

    def handshake_ends(self, endpoints, fixed):
        """Flops that the output resets only through an output port that it
        also reaches: the block's end of a handshake whose other end is
        outside."""
        ports = {bit for kind, _, _, bit in endpoints if kind == "port"}
        if not ports:
            return set()
        cut = self.netlist.evaluate({**fixed, **{bit: ("net", bit) for bit in ports}}, self.name + " cut", self.free)
        ends = set()
        for bit in ports:
            for kind, cell, _, _ in fan_out(self.netlist, bit)[0]:
                if kind in ("flop", "clock"):
                    alone = next_state(self.netlist, cut, self.name + " cut", cell)
                    every = next_state(self.netlist, self.every_reset, "every", cell)
                    if alone != every or self.depends(alone, cell):
                        ends.add(cell)
        return ends


def read_reasons(path):
    reasons = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split(None, 2)
        if len(fields) < 3:
            raise CheckError(f"{path} line {number}: synchronizer, endpoint and reason expected")
        reasons.append((number, fields[0], fields[1], fields[2]))
    return reasons


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--top", help="top module, else the design's")
    parser.add_argument("--files", nargs="+", help="sources, else the design's")
    parser.add_argument("--parameters", default="", help="NAME VALUE pairs")
    parser.add_argument("--liberty", nargs="*", default=[], help="libraries of the cells that the RTL instantiates")
    parser.add_argument("--reasons", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    try:
        work = pathlib.Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        if not pathlib.Path(args.reasons).is_file():
            raise CheckError(f"missing file {args.reasons}")
        reasons = read_reasons(args.reasons)
        _, module = build_netlist(args, work)
        netlist = Netlist(module)
        sources = synchronizer_outputs(netlist)

        functional = {}
        for port, constant in FUNCTIONAL_INPUTS.items():
            if port not in netlist.ports:
                raise CheckError(f"no port {port}")
            functional.update({bit: constant for bit in netlist.ports[port]["bits"]})
        free = netlist.evaluate(functional, "free")
        every_reset = netlist.evaluate({**functional, **{bit: 0 for bit in sources.values()}}, "every", free)

        findings = []
        singles = []
        for synchronizer, source in sorted(sources.items()):
            endpoints, parent = fan_out(netlist, source)
            fixed = {**functional, source: 0}
            taking = {netlist.pin(cell, "Q")[0] for kind, cell, _, _ in endpoints if kind in ("flop", "clock")}
            domain = Domain(netlist, synchronizer, netlist.evaluate(fixed, synchronizer, free), every_reset, free, taking)
            handshake = domain.handshake_ends(endpoints, fixed)
            taken = []
            for kind, cell, pin, bit in endpoints:
                if kind == "clear":
                    continue
                if kind in ("flop", "clock") and domain.settles(cell) and cell not in handshake:
                    continue
                taken.append((kind, cell, pin, bit))
            for kind, cell, pin, bit in taken:
                if kind == "gate":
                    continue
                if kind in ("flop", "clock"):
                    register, label = netlist.flop_register(cell)
                    how = "D" if kind == "flop" else "clock gate " + " ".join(clock_gates_of(netlist, cell))
                    if kind == "flop" and pin == "E":
                        how = "enable"
                    if cell in handshake:
                        how += " from an output port"
                    endpoint, bit_label = register, label
                elif kind == "sram":
                    endpoint = f"{cell}.{pin.split('[')[0]}"
                    bit_label, how = f"{cell}.{pin}", "SRAM input"
                else:
                    endpoint = re.sub(r"\[\d+\]$", "", cell)
                    bit_label, how = cell, "output port"
                findings.append([synchronizer, endpoint, bit_label, how, path_names(netlist, parent, bit)])
            registers = [item for item in taken if item[0] in ("flop", "clock")]
            if len(taken) - sum(item[0] == "gate" for item in taken) == 1 and len(registers) == 1:
                singles.append(findings.pop())

        # One line per register, SRAM pin or port
        grouped = collections.OrderedDict()
        for synchronizer, endpoint, bit_label, how, path in findings:
            entry = grouped.setdefault((synchronizer, endpoint), {"bits": set(), "how": set(), "path": path})
            entry["bits"].add(bit_label)
            entry["how"].add(how)

        used = set()
        failed = []
        for (synchronizer, endpoint), entry in grouped.items():
            unit = endpoint.split(".")[0] if "." in endpoint else ""
            unit_text = f"{unit} ({netlist.scopes.get(unit, '?')})" if unit else "top"
            line = (f"{synchronizer:17s} {endpoint}  {len(entry['bits'])} bit{'s' if len(entry['bits']) > 1 else ''}, "
                    f"{'; '.join(sorted(entry['how']))}, unit {unit_text}, path {entry['path']}")
            match = [reason for reason in reasons if reason[1] == synchronizer and reason[2] == endpoint]
            if match:
                used.update(reason[0] for reason in match)
                print(f"accepted {line}  reason: {match[0][3]}")
            else:
                failed.append(line)
                print(f"crossing {line}")
        for synchronizer, endpoint, bit_label, how, path in singles:
            print(f"single   {synchronizer:17s} {bit_label}  {how}, path {path}")
        for number, synchronizer, endpoint, _ in reasons:
            if number not in used:
                failed.append(f"stale {number}")
                print(f"stale    {args.reasons} line {number}: {synchronizer} {endpoint} matches no finding")
    except (CheckError, OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"RESET CROSSINGS FAIL: {error}")
        return 1

    if failed:
        print(f"RESET CROSSINGS FAIL: {len(failed)} findings")
        return 1
    print("RESET CROSSINGS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
