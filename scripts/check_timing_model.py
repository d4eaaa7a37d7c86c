# ============================================================================
# check_timing_model.py  Timing model's figures against flat timing
# ============================================================================
#
# $PYTHON_EXE scripts/check_timing_model.py --flat FLAT.tsv --model MODEL.tsv
#     --tolerance PS --output-tolerance PS --label "MODE CORNER"
# Reads the figures of scripts/port_timing.tcl from both sessions, prints
# them side by side, and MODEL PASS or MODEL FAIL; exits 1 on a failure.

import argparse
import sys

KEY = ("group", "port", "clock", "edge", "figure", "transition")
GROUPS = ("video_in", "video_out", "stream", "registers", "irq", "scan")


def read_figures(path):
    figures = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != list(KEY) + ["ps"]:
            raise ValueError(f"{path} does not start with the figures' header")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(KEY) + 1:
                raise ValueError(f"{path} line {number} has {len(fields)} fields")
            figures[tuple(fields[:-1])] = float(fields[-1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, setup and hold")
    parser.add_argument("--output-tolerance", type=float, required=True, help="ps, clock-to-output")
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()

    try:
        flat = read_figures(arguments.flat)
        model = read_figures(arguments.model)
    except (OSError, ValueError) as error:
        print(f"MODEL FAIL: {arguments.label}: {error}")
        return 1

    failures = []
    worst = {}
    print(f"{arguments.label}: {len(flat)} flat figures, {len(model)} model figures, tolerance {arguments.tolerance} ps "
          f"on setup and hold, {arguments.output_tolerance} ps on clock-to-output")
    print(f"  {'port':<18} {'clock':<9} {'edge':<5} {'figure':<20} {'data':<5} {'flat':>9} {'model':>9} {'diff':>7}")
    for key in sorted(set(flat) | set(model), key=lambda key: (GROUPS.index(key[0]) if key[0] in GROUPS else 99, key)):
        group, port, clock, edge, figure, transition = key
        flat_value = flat.get(key)
        model_value = model.get(key)
        if flat_value is None or model_value is None:
            failures.append(f"{port} {clock} {edge} {figure} {transition}: "
                            f"{'no flat figure' if flat_value is None else 'no model figure'}")
            continue
        difference = model_value - flat_value
        worst[group] = max(worst.get(group, 0.0), abs(difference))
        mark = ""
        tolerance = arguments.output_tolerance if figure.startswith("clock_to_output") else arguments.tolerance
        if abs(difference) > tolerance:
            mark = "  over"
            failures.append(f"{port} {clock} {edge} {figure} {transition}: model {model_value:.3f} ps, "
                            f"flat {flat_value:.3f} ps")
        print(f"  {port:<18} {clock:<9} {edge:<5} {figure:<20} {transition:<5} {flat_value:9.3f} {model_value:9.3f} "
              f"{difference:7.3f}{mark}")

    for group in GROUPS:
        if group not in worst:
            failures.append(f"no figure for any port of {group}")
    print("worst difference: " + ", ".join(f"{group} {worst[group]:.3f} ps" for group in GROUPS if group in worst))

    for failure in failures:
        print(f"  FAIL {failure}")
    if failures:
        print(f"MODEL FAIL: {arguments.label}: {len(failures)} finding{'s' if len(failures) != 1 else ''}")
        return 1
    print(f"MODEL PASS: {arguments.label}: every figure within its tolerance of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
