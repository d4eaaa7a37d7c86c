# ============================================================================
# check_abstract.py  Outline, obstructions and pins of the LEF abstract
# ============================================================================
#
# $PYTHON_EXE scripts/check_abstract.py --lef ABSTRACT --tech TECH_LEF
#     --netlist NETLIST --width DIE_WIDTH_UM
# Prints ABSTRACT PASS or ABSTRACT FAIL and exits 1 on a failure.

import argparse
import re
import sys

import klayout.db as db

ROUTING = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
REMOVED = ["V7", "M8", "V8", "M9", "V9", "Pad"]


class Unparsed(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_technology(path):
    """{layer: {"type": TYPE, "spacing": um or None}} from the technology LEF."""
    layers = {}
    current = None
    with open(path) as stream:
        for line in stream:
            text = line.split("#", 1)[0].strip()
            match = re.match(r"LAYER\s+(\S+)$", text)
            if match and current is None:
                current = match.group(1)
                layers[current] = {"type": None, "spacing": None}
                continue
            if current is None:
                continue
            if text == f"END {current}":
                current = None
                continue
            match = re.match(r"TYPE\s+(\S+)\s*;", text)
            if match:
                layers[current]["type"] = match.group(1)
            match = re.match(r"SPACING\s+([0-9.]+)\s*;", text)
            if match and layers[current]["spacing"] is None:
                layers[current]["spacing"] = float(match.group(1))
    return layers


def read_abstract(path):
    """The macro of a LEF abstract as a dict: name, class, size, origin, units,
    pins {name: {direction, use, shapes [(layer, points)]}} and obstructions
    [(layer, points)], points as [(x, y)] in microns."""
    macro = {"pins": {}, "obstructions": [], "origin": (0.0, 0.0), "units": None}
    state = "top"
    pin = None
    layer = None
    with open(path) as stream:
        lines = stream.readlines()
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue

        def fail():
            raise Unparsed(f"{path} line {number}: '{text}' is not understood in {state}")

        words = text.rstrip(";").split()
        if state == "top":
            if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if text == "UNITS":
                state = "units"
            elif words[0] == "MACRO" and len(words) == 2:
                macro["name"] = words[1]
                state = "macro"
            elif text == "END LIBRARY":
                state = "end"
            else:
                fail()
        elif state == "units":
            if words[:2] == ["DATABASE", "MICRONS"]:
                macro["units"] = int(words[2])
            elif text == "END UNITS":
                state = "top"
            else:
                fail()
        elif state == "macro":
            if words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] in ("FOREIGN", "SYMMETRY", "SITE"):
                continue
            elif words[0] == "ORIGIN":
                macro["origin"] = (float(words[1]), float(words[2]))
            elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
                state = "pin"
            elif text == "OBS":
                state = "obs"
                layer = None
            elif words == ["END", macro["name"]]:
                state = "top"
            else:
                fail()
        elif state == "pin":
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "SHAPE" or words[0].startswith("ANTENNA"):
                continue
            elif text == "PORT":
                state = "port"
                layer = None
            elif words == ["END", pin_name]:
                state = "macro"
            else:
                fail()
        elif state in ("port", "obs"):
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] in ("RECT", "POLYGON") and layer is not None:
                values = [float(value) for value in words[1:]]
                if words[0] == "RECT" and len(values) == 4:
                    x0, y0, x1, y1 = values
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                elif words[0] == "POLYGON" and len(values) >= 6 and len(values) % 2 == 0:
                    points = list(zip(values[0::2], values[1::2]))
                else:
                    fail()
                if state == "port":
                    pin["shapes"].append((layer, points))
                else:
                    macro["obstructions"].append((layer, points))
            elif text == "END":
                state = "pin" if state == "port" else "macro"
            else:
                fail()
        else:
            fail()
    if state != "end":
        raise Unparsed(f"{path}: ends inside {state}, without END LIBRARY")
    if "name" not in macro or "size" not in macro or macro["units"] is None:
        raise Unparsed(f"{path}: no MACRO with SIZE and DATABASE MICRONS")
    return macro


def read_ports(path, top):
    """Port bits of module top in a flat Verilog netlist."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise Unparsed(f"{path}: no module {top}")
    bits = set()
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", match.group(1), re.M):
        for name in names.split(","):
            name = name.strip().lstrip("\\")
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                bits.update(f"{name}[{index}]" for index in range(min(low, high), max(low, high) + 1))
            else:
                bits.add(name)
    if not bits:
        raise Unparsed(f"{path}: module {top} declares no port")
    return bits


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def to_region(shapes, units):
    region = db.Region()
    for points in shapes:
        region.insert(db.Polygon([db.Point(round(x * units), round(y * units)) for x, y in points]))
    region.merge()
    return region


def touches(points, axis, value, units, low=None, high=None):
    """Whether an edge of the shape lies on the line axis = value, within [low, high] on the other axis."""
    coordinates = [round(point[axis] * units) for point in points]
    others = [round(point[1 - axis] * units) for point in points]
    if min(coordinates) != value and max(coordinates) != value:
        return False
    if low is not None and max(others) <= low:
        return False
    if high is not None and min(others) >= high:
        return False
    return True


def edge_of(shapes, units, width, height, arm_x, arm_y):
    """Edges of the bounding box and the notch that the pin's shapes reach."""
    edges = set()
    for _, points in shapes:
        if touches(points, 0, 0, units):
            edges.add("left")
        if touches(points, 1, 0, units):
            edges.add("bottom")
        if touches(points, 0, width, units, high=arm_y):
            edges.add("right")
        if touches(points, 1, height, units, high=arm_x):
            edges.add("top")
        if touches(points, 0, arm_x, units, low=arm_y):
            edges.add("notch")
        if touches(points, 1, arm_y, units, low=arm_x):
            edges.add("notch")
    return edges


def expected_edge(name):
    """Video on the left edge; stream, registers, clocks, resets and test on the bottom."""
    return "left" if name.startswith("vid_") else "bottom"


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="spu")
    parser.add_argument("--width", type=float, required=True, help="die width in um; the height is twice it")
    arguments = parser.parse_args()

    try:
        technology = read_technology(arguments.tech)
        macro = read_abstract(arguments.lef)
        ports = read_ports(arguments.netlist, arguments.top)
    except (OSError, Unparsed) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1

    failures = []
    units = macro["units"]
    width = round(arguments.width * units)
    height = 2 * width
    arm_x, arm_y = width // 2, width
    die = db.Region(db.Box(0, 0, width, height))
    notch = db.Region(db.Box(arm_x, arm_y, width, height))
    outline = die - notch

    # Macro
    size = tuple(round(value * units) for value in macro["size"])
    print(f"macro {macro['name']}: class {macro.get('class')}, size {macro['size'][0]} x {macro['size'][1]} um, "
          f"{len(macro['pins'])} pins, {len(macro['obstructions'])} obstruction shapes")
    if macro["name"] != arguments.top:
        failures.append(f"macro is {macro['name']}, not {arguments.top}")
    if macro.get("class") != "BLOCK":
        failures.append(f"class is {macro.get('class')}, not BLOCK")
    if size != (width, height):
        failures.append(f"size {macro['size']} is not the {arguments.width} x {2 * arguments.width} um bounding box")
    if macro["origin"] != (0.0, 0.0):
        failures.append(f"origin {macro['origin']} is not 0 0")

    # Layers
    overlap_layers = [name for name, layer in technology.items() if layer["type"] == "OVERLAP"]
    used = {layer for _, pin in macro["pins"].items() for layer, _ in pin["shapes"]}
    used |= {layer for layer, _ in macro["obstructions"]}
    for layer in sorted(used):
        if layer in REMOVED:
            failures.append(f"shapes on {layer}, which the reduced stack does not have")
        elif layer not in technology:
            failures.append(f"shapes on {layer}, which the technology does not define")
    if overlap_layers:
        overlap = to_region([points for layer, points in macro["obstructions"] if layer in overlap_layers], units)
        if (overlap ^ outline).area() != 0:
            failures.append(f"the {overlap_layers[0]} outline is not the L")
        print(f"outline: {overlap_layers[0]} polygon of the L")
    else:
        print("outline: the technology has no OVERLAP layer, so SIZE gives the bounding box and the notch is left free")

    # Nothing in the notch or outside the box
    for name, pin in macro["pins"].items():
        region = to_region([points for _, points in pin["shapes"]], units)
        if not pin["shapes"]:
            failures.append(f"pin {name} has no shape")
        if (region & notch).area():
            failures.append(f"pin {name} lies in the notch")
        if (region - die).area():
            failures.append(f"pin {name} reaches outside the bounding box")
    for layer in sorted({layer for layer, _ in macro["obstructions"]}):
        region = to_region([points for name, points in macro["obstructions"] if name == layer], units)
        if (region & notch).area():
            failures.append(f"obstruction on {layer} lies in the notch, {(region & notch).area() / units ** 2:.3f} um2")
        if (region - die).area():
            failures.append(f"obstruction on {layer} reaches outside the bounding box")

    # Obstructions cover the L on every routing layer, less the pins' keep-outs
    for layer in ROUTING:
        spacing = technology.get(layer, {}).get("spacing")
        if spacing is None:
            failures.append(f"the technology gives no minimum spacing for {layer}")
            continue
        clearance = round(spacing * units)
        obstruction = to_region([points for name, points in macro["obstructions"] if name == layer], units)
        pins = to_region([points for pin in macro["pins"].values() for name, points in pin["shapes"] if name == layer],
                         units)
        keep_out = pins.sized(clearance)
        blocked = (obstruction & keep_out).area()
        open_area = (outline - obstruction - keep_out).area()
        print(f"{layer}: obstruction {obstruction.area() / units ** 2:10.1f} um2 of {outline.area() / units ** 2:.1f}, "
              f"{pins.count():4d} pin shapes, keep-out {spacing} um")
        if blocked:
            failures.append(f"{layer}: obstruction within {spacing} um of a pin, {blocked / units ** 2:.4f} um2")
        if open_area:
            failures.append(f"{layer}: {open_area / units ** 2:.4f} um2 of the L is neither obstructed nor a pin's keep-out")

    # Signal pins on their edges
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    sides = {}
    for name, pin in sorted(signal_pins.items()):
        edges = edge_of(pin["shapes"], units, width, height, arm_x, arm_y)
        sides[expected_edge(name)] = sides.get(expected_edge(name), 0) + 1
        if edges != {expected_edge(name)}:
            found = ", ".join(sorted(edges)) or "no edge"
            failures.append(f"pin {name} is on {found}, not only the {expected_edge(name)} edge")
    print("signal pins: " + ", ".join(f"{count} on the {side} edge" for side, count in sorted(sides.items())))

    # Pins against the netlist's ports
    missing = sorted(ports - set(signal_pins))
    extra = sorted(set(signal_pins) - ports)
    if missing:
        failures.append(f"{len(missing)} ports of the netlist have no pin: {', '.join(missing[:8])}")
    if extra:
        failures.append(f"{len(extra)} pins are no port of the netlist: {', '.join(extra[:8])}")
    supplies = sorted(name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND"))
    print(f"supply pins: {', '.join(supplies) or 'none'}")
    if not supplies:
        failures.append("no power or ground pin")

    for failure in failures:
        print(f"  {failure}")
    if failures:
        print(f"ABSTRACT FAIL: {len(failures)} finding{'s' if len(failures) != 1 else ''} in {arguments.lef}")
        return 1
    print(f"ABSTRACT PASS: {arguments.lef} is the L with its notch free, pins open on the left and bottom edges")
    return 0


if __name__ == "__main__":
    sys.exit(main())
