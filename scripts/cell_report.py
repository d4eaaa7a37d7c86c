# ============================================================================
# cell_report.py  Cell counts and areas of the synthesized netlist
# ============================================================================
#
# cell_report.py NETLIST.v STAT.txt prints cells by kind and by Vt flavour.

import re
import sys

KINDS = [
    ("SRAM", re.compile(r"^fakeram")),
    ("scan flop", re.compile(r"^SDF")),
    ("flop, asynchronous clear", re.compile(r"^DFFASR")),
    ("flop", re.compile(r"^DFF")),
    ("clock gate", re.compile(r"^ICG")),
    ("tap", re.compile(r"^TAPCELL")),
    ("tie", re.compile(r"^TIE")),
    ("buffer", re.compile(r"^(BUF|HB)")),
    ("inverter", re.compile(r"^INV")),
]
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


def kind_of(master):
    for name, pattern in KINDS:
        if pattern.search(master):
            return name
    return "logic"


def main():
    if len(sys.argv) != 3:
        print("usage: cell_report.py NETLIST.v STAT.txt")
        return 2
    netlist, stat = sys.argv[1:]

    instance = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
    counts = {}
    with open(netlist) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) != "module":
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        print(f"cell_report: no instance found in {netlist}")
        return 1

    areas = {}
    row = re.compile(r"^\s+(\d+)\s+([0-9.Ee+-]+)\s+(\S+_ASAP7_75t_\w+|fakeram\S*)\s*$")
    with open(stat) as handle:
        for line in handle:
            match = row.match(line)
            if match:
                areas[match.group(3)] = float(match.group(2))
    missing = [master for master in counts if master not in areas]
    if missing:
        print(f"cell_report: no area in {stat} for {', '.join(sorted(missing)[:5])}")
        return 1

    by_kind, by_flavour = {}, {}
    cell_area = sram_area = 0.0
    for master, count in counts.items():
        kind = kind_of(master)
        suffix = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else "SRAM"
        flavour = FLAVOURS.get(suffix, suffix)
        by_kind.setdefault(kind, [0, 0.0])
        by_kind[kind][0] += count
        by_kind[kind][1] += areas[master]
        if kind == "SRAM":
            sram_area += areas[master]
            continue
        cell_area += areas[master]
        by_flavour[flavour] = by_flavour.get(flavour, 0) + count

    cells = sum(count for master, count in counts.items() if kind_of(master) != "SRAM")
    print(f"{'kind':26s} {'cells':>8s} {'area um2':>10s}")
    for kind, (count, area) in sorted(by_kind.items(), key=lambda item: -item[1][0]):
        print(f"{kind:26s} {count:8d} {area:10.1f}")
    print(f"{'standard cells':26s} {cells:8d} {cell_area:10.1f}")
    print(f"{'SRAM':26s} {counts_total(counts, 'fakeram'):8d} {sram_area:10.1f}")
    for flavour, count in sorted(by_flavour.items()):
        print(f"{flavour + ' share':26s} {count:8d} {100.0 * count / cells:9.1f}%")
    return 0


def counts_total(counts, prefix):
    return sum(count for master, count in counts.items() if master.startswith(prefix))


if __name__ == "__main__":
    sys.exit(main())
