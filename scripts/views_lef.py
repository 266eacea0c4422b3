#!/usr/bin/env python3
"""Completes OpenROAD's abstract of the block for the top level.

write_abstract_lef -bloat_occupied_layers covers every used layer with one obstruction
up to the shapes' extent, over the block's own pins, and writes no antenna figures.
This keeps the signal and supply pins, obstructs Metal1 to Metal5 over the whole die
with a clearance of one pitch around each pin, leaves TopMetal1 to the supply pins and
adds each pin's gate and diffusion area from the cells on its net.
"""
import re
import sys

OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"


def fail(message):
    sys.exit(f"views_lef: {message}")


def read_cell_antennas(paths):
    gate, diff = {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = f"{macro}/{words[1]}"
            elif words[0] == "ANTENNAGATEAREA" and pin:
                gate[pin] = gate.get(pin, 0.0) + float(words[1])
            elif words[0] == "ANTENNADIFFAREA" and pin:
                diff[pin] = diff.get(pin, 0.0) + float(words[1])
    return gate, diff


def subtract(rects, hole):
    hx0, hy0, hx1, hy1 = hole
    kept = []
    for x0, y0, x1, y1 in rects:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            kept.append((x0, y0, x1, y1))
            continue
        if y0 < hy0:
            kept.append((x0, y0, x1, hy0))
        if hy1 < y1:
            kept.append((x0, hy1, x1, y1))
        top, bottom = min(y1, hy1), max(y0, hy0)
        if x0 < hx0:
            kept.append((x0, bottom, hx0, top))
        if hx1 < x1:
            kept.append((hx1, bottom, x1, top))
    return kept


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


abstract_path, pins_path = sys.argv[1], sys.argv[2]
gate_area, diff_area = read_cell_antennas(sys.argv[3:])

pitch, nets, clocks = {}, {}, set()
for line in open(pins_path):
    words = line.split()
    if words[0] == "pitch":
        pitch[words[1]] = float(words[2])
    elif words[0] == "pin":
        nets[words[1]] = words[4:]
        if words[3] == "CLOCK":
            clocks.add(words[1])

# pins, as the abstract writes them
text = open(abstract_path).read()
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
die = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
body = text[text.index("  PIN "):text.index("  OBS")]
pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)
if len(pins) != len(nets) + 2:
    fail(f"{len(pins)} pins in the abstract against {len(nets)} signal ports and two supplies")

out = [f"# abstract of the block rake: write_abstract_lef, completed by scripts/views_lef.py",
       text[:text.index("  PIN ")].rstrip("\n")]
holes = {layer: [] for layer in OBSTRUCTED}
for name, pin in pins:
    layers = re.findall(r"LAYER (\S+) ;", pin)
    rects = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)]
    if name in ("VDD", "VSS"):
        use = "POWER" if name == "VDD" else "GROUND"
        if set(layers) != {SUPPLY_LAYER} or f"USE {use} ;" not in pin:
            fail(f"supply pin {name} is not a {use} pin on {SUPPLY_LAYER} alone")
        out.append(f"  PIN {name}\n{pin}  END {name}")
        continue
    if name not in nets:
        fail(f"pin {name} is no signal port of the database")
    if len(rects) != 1 or layers[0] not in ("Metal2", "Metal3"):
        fail(f"signal pin {name} is not one shape on Metal2 or Metal3")
    x0, y0, x1, y1 = rects[0]
    clearance = pitch[layers[0]]
    holes[layers[0]].append((x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance))

    gate = sum(gate_area.get(cell, 0.0) for cell in nets[name])
    diff = sum(diff_area.get(cell, 0.0) for cell in nets[name])
    if nets[name] and gate + diff == 0.0:
        fail(f"pin {name} reaches cell pins without an antenna area")
    antenna = ""
    if gate:
        antenna += f"    ANTENNAGATEAREA {number(gate)} LAYER {layers[0]} ;\n"
    if diff:
        antenna += f"    ANTENNADIFFAREA {number(diff)} LAYER {layers[0]} ;\n"
    use = "CLOCK" if name in clocks else "SIGNAL"
    pin = pin.replace("    USE SIGNAL ;\n", f"    USE {use} ;\n" + antenna, 1)
    out.append(f"  PIN {name}\n{pin}  END {name}")

# obstructions over the whole die, clear of the pins
out.append("  OBS")
for layer in OBSTRUCTED:
    rects = [die]
    for hole in holes[layer]:
        rects = subtract(rects, hole)
    out.append(f"    LAYER {layer} ;")
    for rect in sorted(rects, key=lambda r: (r[1], r[0])):
        out.append("      RECT  " + " ".join(number(v) for v in rect) + " ;")
out.append("  END\nEND rake\nEND LIBRARY")

lef = "\n".join(out) + "\n"
if "TopMetal2" in lef:
    fail("TopMetal2 appears in the abstract")
sys.stdout.write(lef)
