# ============================================================================
# make_bad_views.py  Bad copies of the views for the checks' self-tests
# ============================================================================
#
# $PYTHON_EXE scripts/make_bad_views.py KIND IN OUT
# KIND notch:      an M4 obstruction in the middle of the abstract's notch
# KIND top_pin:    vid_in_valid's pin moved to the abstract's top edge
# KIND scaled_arc: vid_in_valid's setup arc in a timing model scaled by 1.1
# The copies serve only to show that the checks fail on them.

import re
import sys


def notch(text):
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text).groups())
    x, y = 0.75 * width, 0.75 * height
    obstruction = f"    LAYER M4 ;\n     RECT {x - 0.5:.3f} {y - 0.5:.3f} {x + 0.5:.3f} {y + 0.5:.3f} ;\n"
    text, count = re.subn(r"(\n  OBS\n)", r"\1" + obstruction, text, count=1)
    return text, count


def top_pin(text):
    height = float(re.search(r"SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))
    pin = re.search(r"\n  PIN vid_in_valid\n.*?\n  END vid_in_valid\n", text, re.S)
    if not pin:
        return text, 0
    moved, count = re.subn(r"RECT\s+\S+\s+\S+\s+\S+\s+\S+\s*;",
                           f"RECT 1.000 {height - 0.084:.3f} 1.032 {height:.3f} ;", pin.group(0), count=1)
    return text[:pin.start()] + moved + text[pin.end():], count


def scaled_arc(text):
    pin = re.search(r'pin\("vid_in_valid"\) \{.*?\n    \}\n', text, re.S)
    if not pin:
        return text, 0
    block = pin.group(0)
    arc = re.search(r"timing\(\) \{[^{}]*timing_type : setup_rising;.*?\n      \}\n", block, re.S)
    if not arc:
        return text, 0
    scaled = re.sub(r'values\("([^"]+)"\)',
                    lambda match: 'values("' + ",".join(f"{1.1 * float(value):.5f}" for value in match.group(1).split(",")) + '")',
                    arc.group(0))
    block = block[:arc.start()] + scaled + block[arc.end():]
    return text[:pin.start()] + block + text[pin.end():], 1


KINDS = {"notch": notch, "top_pin": top_pin, "scaled_arc": scaled_arc}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in KINDS:
        print(f"usage: make_bad_views.py {{{','.join(KINDS)}}} IN OUT")
        return 2
    kind, source, target = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    text, count = KINDS[kind](text)
    if not count:
        print(f"make_bad_views: {kind} found nothing to change in {source}")
        return 1
    with open(target, "w") as stream:
        stream.write(text)
    print(f"make_bad_views: {kind} written to {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
