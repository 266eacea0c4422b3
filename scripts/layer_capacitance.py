#!/usr/bin/env python3
import re
import sys
import numpy as np

LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")


def def_lengths(path):
    lengths = {}
    units = 1000.0
    in_nets = False
    name = None
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = stripped.split()[1]
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                lengths[name] = route_lengths(" ".join(text), units)
                name = None
    return lengths


def route_lengths(text, units):
    totals = dict.fromkeys(LAYERS, 0.0)
    for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        tokens = part.split()
        if not tokens or tokens[0] not in totals:
            continue
        layer = tokens[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part)
        last = None
        for x, y in points:
            if last is None:
                current = (float(x), float(y))
            else:
                current = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                totals[layer] += (abs(current[0] - last[0]) + abs(current[1] - last[1])) / units
            last = current
    return totals


def spef_caps(path):
    names = {}
    caps = {}
    scale = 1.0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net)] = float(cap) * scale
            elif line.startswith("*") and len(line.split()) == 2 and line.split()[0][1:].isdigit():
                index, name = line.split()
                names[index] = name
    return caps


def main():
    def_path, spef_path = sys.argv[1:3]
    lengths = def_lengths(def_path)
    caps = spef_caps(spef_path)
    rows, values = [], []
    for name, layer_lengths in lengths.items():
        key = name.replace("\\", "")
        cap = caps.get(key, caps.get(name))
        total = sum(layer_lengths.values())
        if cap is None or total < 100.0:
            continue
        rows.append([layer_lengths[layer] for layer in LAYERS])
        values.append(cap)
    matrix, values = np.array(rows), np.array(values)
    fit, *_ = np.linalg.lstsq(matrix, values, rcond=None)
    predicted = matrix @ fit
    error = np.abs(predicted - values) / values
    print(f"{len(values)} nets of 100 um or more, of {len(lengths)} routed nets")
    for layer, value in zip(LAYERS, fit):
        print(f"{layer} {value:.4f} fF/um")
    print(f"median error {np.median(error):.3f}, 90th percentile {np.percentile(error, 90):.3f}")


if __name__ == "__main__":
    main()
