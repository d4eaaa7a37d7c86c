# ============================================================================
# scan_shift.py  Shift a pattern through every scan chain of the netlist
# ============================================================================

import argparse
import pathlib
import random
import re
import subprocess
import sys

# Each chain takes a pseudo-random pattern at scan_in and must give it back
# at scan_out exactly its length in cycles later. SDFH has only QN, so every
# flop inverts, and the pattern returns inverted when the length is odd.

SHIFT_PERIOD_NS = 10


def read_chains(path):
    """{chain: [instances in order]} from the stitch's list."""
    chains = {}
    with open(path) as stream:
        header = stream.readline().split()
        if header[:4] != ["chain", "position", "domain", "instance"]:
            raise SystemExit(f"scan_shift: {path} does not start with the stitch's header")
        for number, line in enumerate(stream, 2):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                raise SystemExit(f"scan_shift: {path} line {number} is not chain, position, domain, instance")
            chain, position = int(fields[0]), int(fields[1])
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise SystemExit(f"scan_shift: {path} line {number}: chain {chain} position {position} out of order")
            members.append(fields[3])
    if not chains:
        raise SystemExit(f"scan_shift: {path} lists no chain")
    return chains


def read_ports(netlist, top):
    """[(direction, width, name)] of the top module, from the netlist's declarations."""
    text = pathlib.Path(netlist).read_text()
    match = re.search(rf"\bmodule\s+{top}\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise SystemExit(f"scan_shift: no module {top} in {netlist}")
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?\\?(\S+?)\s*;", match.group(2), re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    return ports


def testbench(top, ports, chains, cycles, seed):
    """Verilog of the shift bench and the number of checks per chain."""
    widths = {name: width for _, width, name in ports}
    for needed in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if needed not in widths:
            raise SystemExit(f"scan_shift: the netlist has no port {needed}")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for direction, width, name in ports:
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")

    # Shift mode: scan_en and test_mode high, resets released, clocks alike
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input":
            continue
        value = {"scan_en": 1, "test_mode": 1}.get(name, (1 << width) - 1 if name.startswith("rst_") else 0)
        lines.append(f"    {name} = {width}'d{value};")
    lines.append("  end")
    for clock in ("clk_pix", "clk_axil", "clk_fab"):
        if clock in widths:
            lines.append(f"  always #{SHIFT_PERIOD_NS / 2} {clock} = ~{clock};")

    generator = random.Random(seed)
    patterns = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    for chain, bits in patterns.items():
        lines.append(f"  reg [0:{cycles - 1}] pattern_{chain} = {cycles}'b{''.join(map(str, bits))};")
    lines.append("  integer cycle;")
    for chain in chains:
        lines.append(f"  integer wrong_{chain} = 0, unknown_{chain} = 0, checked_{chain} = 0;")

    # Inputs change 1 ns after the falling edge, and outputs are read just
    # before. The bit put in at cycle k is read at cycle k + length.
    lines.append("  initial begin")
    lines.append(f"    #{SHIFT_PERIOD_NS / 2 + 1};")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain, members in chains.items():
        length = len(members)
        invert = length % 2
        lines.append(f"      if (cycle >= {length}) begin")
        lines.append(f"        checked_{chain} = checked_{chain} + 1;")
        lines.append(f"        if (scan_out[{chain}] !== 1'b0 && scan_out[{chain}] !== 1'b1) unknown_{chain} = unknown_{chain} + 1;")
        lines.append(f"        else if (scan_out[{chain}] !== (pattern_{chain}[cycle - {length}] ^ 1'b{invert})) wrong_{chain} = wrong_{chain} + 1;")
        lines.append("      end")
        lines.append(f"      scan_in[{chain}] = pattern_{chain}[cycle];")
    lines.append(f"      #{SHIFT_PERIOD_NS};")
    lines.append("    end")
    for chain, members in chains.items():
        lines.append(f'    $display("chain %0d length {len(members)} checked %0d wrong %0d unknown %0d", {chain}, '
                     f"checked_{chain}, wrong_{chain}, unknown_{chain});")
    lines.append('    $display("done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitch's chain list")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--top", default="spu")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    ports = read_ports(args.netlist, args.top)
    longest = max(len(members) for members in chains.values())
    cycles = 2 * longest + 16
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "scan_shift_tb.v"
    bench.write_text(testbench(args.top, ports, chains, cycles, args.seed))

    binary = work / "scan_shift.vvp"
    compile_log = work / "compile.log"
    with open(compile_log, "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(bench), args.netlist, *args.models],
                               stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(compile_log.read_text()[-3000:])
        print(f"SCAN FAIL: the bench did not compile, see {compile_log}")
        return 1
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)

    results = {int(match[0]): [int(value) for value in match[1:]]
               for match in re.findall(r"^chain (\d+) length \d+ checked (\d+) wrong (\d+) unknown (\d+)", run.stdout, re.M)}
    failed = []
    for chain, members in sorted(chains.items()):
        if chain not in results:
            failed.append(f"chain {chain} gave no result")
            continue
        checked, wrong, unknown = results[chain]
        print(f"chain {chain:2d}  {len(members):4d} flops  {checked:5d} bits checked  {wrong:5d} wrong  {unknown:5d} unknown")
        if checked == 0 or wrong or unknown:
            failed.append(f"chain {chain}")
    if "done" not in run.stdout:
        failed.append("the simulation did not finish")
    if failed:
        print(f"SCAN FAIL: {', '.join(failed)}; log {work / 'run.log'}")
        return 1
    print(f"SCAN PASS: {len(chains)} chains, {sum(len(m) for m in chains.values())} flops, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
