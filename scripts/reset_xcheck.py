# ============================================================================
# reset_xcheck.py  No control output of the netlist is unknown after reset
# ============================================================================

import argparse
import pathlib
import re
import subprocess
import sys

from scan_shift import read_ports

# Every flop starts unknown. All three resets are held low for the minimum
# length of the interface specification (Resets, two clk_axil periods) with
# the clocks running, and every control output must then be 0 or 1 at each
# clk_pix cycle that follows. Data buses, response codes and scan_out may
# stay unknown until a transfer or a shift gives them a value.
DATA_PORTS = {"vid_out_y", "vid_out_cb", "vid_out_cr", "s_axil_rdata", "s_axil_rresp", "s_axil_bresp", "scan_out"}
RESET_PS = 3720
HALF_PERIOD_PS = {"clk_pix": 465, "clk_axil": 930, "clk_fab": 625}
CYCLES_AFTER = 200


def testbench(top, ports, controls):
    lines = ["`timescale 1ps/1ps", "module reset_xcheck_tb;"]
    for direction, width, name in ports:
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} [{width - 1}:0] {name};")
    lines.append(f"  {top} dut (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")

    # clk_pix and clk_axil rise together every clk_axil period, and clk_fab
    # runs apart from them.
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction == "input":
            start = 1 if name in ("clk_pix", "clk_axil") else 0
            lines.append(f"    {name} = {width}'d{start};")
    lines.append(f"    #{RESET_PS};")
    for direction, width, name in ports:
        if direction == "input" and name.startswith("rst_"):
            lines.append(f"    {name} = {width}'d1;")
    lines.append("  end")
    lines.append("  initial #137 forever #625 clk_fab = ~clk_fab;")
    for clock in ("clk_pix", "clk_axil"):
        lines.append(f"  always #{HALF_PERIOD_PS[clock]} {clock} = ~{clock};")

    lines.append("  integer cycle;")
    for name in controls:
        lines.append(f"  integer unknown_{name} = 0, first_{name} = -1;")
    lines.append("  initial begin")
    lines.append(f"    #{RESET_PS + HALF_PERIOD_PS['clk_pix'] // 2};")
    lines.append(f"    for (cycle = 0; cycle < {CYCLES_AFTER}; cycle = cycle + 1) begin")
    for name in controls:
        lines.append(f"      if ((^{name}) === 1'bx) begin unknown_{name} = unknown_{name} + 1; "
                     f"if (first_{name} < 0) first_{name} = cycle; end")
    lines.append(f"      #{2 * HALF_PERIOD_PS['clk_pix']};")
    lines.append("    end")
    for name in controls:
        lines.append(f'    $display("port {name} unknown %0d first %0d", unknown_{name}, first_{name});')
    lines.append('    $display("done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--top", default="spu")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    ports = read_ports(args.netlist, args.top)
    for clock in ("clk_pix", "clk_axil", "clk_fab"):
        if clock not in {name for _, _, name in ports}:
            print(f"XCHECK FAIL: the netlist has no port {clock}")
            return 1
    controls = [name for direction, _, name in ports if direction == "output" and name not in DATA_PORTS]
    if not controls:
        print("XCHECK FAIL: the netlist has no control output")
        return 1
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench = work / "reset_xcheck_tb.v"
    bench.write_text(testbench(args.top, ports, controls))

    binary = work / "reset_xcheck.vvp"
    compile_log = work / "compile.log"
    with open(compile_log, "w") as log:
        built = subprocess.run(["iverilog", "-g2012", "-o", str(binary), "-s", "reset_xcheck_tb", str(bench), args.netlist, *args.models],
                               stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        print(compile_log.read_text()[-3000:])
        print(f"XCHECK FAIL: the bench did not compile, see {compile_log}")
        return 1
    run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)

    results = {match[0]: (int(match[1]), int(match[2]))
               for match in re.findall(r"^port (\S+) unknown (\d+) first (-?\d+)", run.stdout, re.M)}
    failed = [name for name in controls if name not in results or results[name][0]]
    for name in controls:
        unknown, first = results.get(name, (-1, -1))
        state = "no result" if unknown < 0 else "known" if unknown == 0 else f"unknown in {unknown} cycles from cycle {first}"
        print(f"{name:16s} {state}")
    print(f"left out as data: {', '.join(sorted(DATA_PORTS & {name for _, _, name in ports}))}")
    if "done" not in run.stdout:
        failed.append("the simulation did not finish")
    if failed:
        print(f"XCHECK FAIL: {', '.join(failed)}; log {work / 'run.log'}")
        return 1
    print(f"XCHECK PASS: {len(controls)} control outputs known in each of {CYCLES_AFTER} clk_pix cycles after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
