#!/usr/bin/env python3
# ============================================================================
# eco1_match.py  Nets of the patched netlist that release 1.0 already has
# ============================================================================
# Run as: eco1_match.py OLD.v NEW.v OUT.tsv LIBERTY...
# Both synthesized netlists are simulated on the same random values of their
# registers, SRAM outputs and input ports, matched by name. A net of the new
# netlist whose values equal those of an old gate's output is written with
# that gate, so the ECO can take the database's net in place of a copy of
# its cone. Matching on simulation is not a proof: the sign-off equivalence
# check of the final netlist against the patched one decides.

import gzip
import re
import sys
from pathlib import Path

import numpy

WORDS = 1024
MINIMUM_ONES = 256
CANDIDATES = 4
old_path, new_path, out_path = sys.argv[1:4]
liberty_paths = sys.argv[4:]

# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------

functions = {}
outputs = {}
for path in liberty_paths:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        cell = pin = None
        for line in liberty:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)
                outputs.setdefault(cell, set()).add(pin)


def python_expression(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    return compile(text.strip(), function, "eval")


compiled = {key: python_expression(value) for key, value in functions.items()}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

cell_pattern = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
port_pattern = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", re.M)


def bits_of(value):
    value = value.strip()
    if value.startswith("{"):
        return [word.strip().lstrip("\\").strip() for word in value.strip("{} ").split(",")]
    return [value.lstrip("\\").strip()]


def read(path):
    text = Path(path).read_text()
    cells = {}
    driver = {}
    for master, name, body in cell_pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, value in pin_pattern.findall(body):
            bits = bits_of(value)
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs.get(master, ()) or pin.split("[")[0] in ("QN", "Q", "GCLK") \
                    or (master.startswith("fakeram") and pin.startswith("rd_out")):
                driver[net] = (name, pin)
    inputs = set()
    for msb, lsb, port in port_pattern.findall(text):
        if msb:
            inputs.update(f"{port}[{bit}]" for bit in range(int(lsb), int(msb) + 1))
        else:
            inputs.add(port)
    return cells, driver, inputs


def is_boundary(master):
    return re.match(r"(DFF|SDF|ICG|DHL|DLL|fakeram)", master) is not None


generator = numpy.random.default_rng(20261226)
random_values = {}


def random_of(key):
    if key not in random_values:
        random_values[key] = generator.integers(0, 2**63, size=WORDS, dtype=numpy.uint64) \
            ^ (generator.integers(0, 2, size=WORDS, dtype=numpy.uint64) << numpy.uint64(63))
    return random_values[key]


ONES = numpy.full(WORDS, numpy.uint64(0xFFFFFFFFFFFFFFFF))
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)


def simulate(cells, driver, inputs):
    values = {}
    sys.setrecursionlimit(200000)

    def value(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            result = ZEROS
        elif net in ("1'b1", "1'h1"):
            result = ONES
        elif net in inputs or net not in driver:
            result = random_of(("port", net))
        else:
            name, pin = driver[net]
            master, pins = cells[name]
            if is_boundary(master):
                result = random_of(("cell", name, pin))
            elif master.startswith("TIEHI"):
                result = ONES
            elif master.startswith("TIELO"):
                result = ZEROS
            else:
                arguments = {input_pin: value(input_net) for input_pin, input_net in pins.items()
                             if input_pin not in outputs.get(master, ())}
                result = eval(compiled[(master, pin)], {}, arguments)
        values[net] = result
        return result

    for net in driver:
        value(net)
    return values


old_cells, old_driver, old_inputs = read(old_path)
new_cells, new_driver, new_inputs = read(new_path)
old_values = simulate(old_cells, old_driver, old_inputs)
new_values = simulate(new_cells, new_driver, new_inputs)

# ----------------------------------------------------------------------------
# Matches
# ----------------------------------------------------------------------------

# Only gate outputs of the old netlist are offered, and only nets whose
# values are far from constant, so that a rare condition is not mistaken.
# Synthesis can build one function more than once, and repair may since
# have removed a gate, so each match lists up to four old gates.
old_by_values = {}
for net, values in sorted(old_values.items()):
    name, pin = old_driver.get(net, (None, None))
    if name is None or is_boundary(old_cells[name][0]) or old_cells[name][0].startswith("TIE"):
        continue
    ones = int(sum(bin(int(word)).count("1") for word in values))
    if ones < MINIMUM_ONES or ones > WORDS * 64 - MINIMUM_ONES:
        continue
    old_by_values.setdefault(values.tobytes(), []).append((name, pin))

matched = 0
with open(out_path, "w") as out:
    out.write("# new net, then up to four old gate outputs with its values (eco/eco1_match.py)\n")
    for net, values in sorted(new_values.items()):
        name, pin = new_driver.get(net, (None, None))
        if name is None or is_boundary(new_cells[name][0]):
            continue
        found = old_by_values.get(values.tobytes())
        if found:
            candidates = "\t".join(f"{name}/{pin}" for name, pin in found[:CANDIDATES])
            out.write(f"{net}\t{candidates}\n")
            matched += 1
print(f"eco1_match: {matched} of {len(new_values)} new nets match an old gate output; "
      f"{len(old_by_values)} old gate outputs offered")
