#!/usr/bin/env python3
# usage: check_views.py CHECK_DIR VIEWS_DIR MODELS_DIR [FLOW_SPEF_PREFIX]
import math
import re
import sys

CORNERS = {"slow": 1.08, "typ": 1.20, "fast": 1.32}
RC_FACTOR = {"slow": 1.12, "fast": 0.88}
OBSTRUCTED = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# Model against flat timing, both without derates: the scalar checks and the load tables
# of the model reproduce the flat paths up to the slew at the first cell behind each
# port, which the model takes from the sign-off driving cell into the block's own load.
TOLERANCE_NS = 0.025

check_dir, views_dir, models_dir = sys.argv[1:4]
flow_spef = sys.argv[4] if len(sys.argv) > 4 else ""
failures = []
pendings = []

# A miss that signoff/pending lists under views-model-hclk is printed as pending, not
# counted: at the slow corner the hclk ports' model slack is up to 30 ps off, because the
# hclk pin net runs about 1 mm unbuffered to the tree's root (run 13). Anything beyond that
# bound, or on other ports or corners, still fails.
HCLK_PREFIXES = ("ahb_", "hresetn", "scan_in[7]", "scan_out[7]")
PENDING_BOUND_NS = 0.030
pending_row = ""
try:
    for line in open("signoff/pending"):
        if line.startswith("views-model-hclk "):
            pending_row = line.split(None, 1)[1].strip()
except OSError:
    pass

# ports that reach no cell (unread inputs) carry no timing, and the test ports are held by
# case analysis in functional mode
unread = {line.split()[1] for line in open(f"{views_dir}/abstract_pins.txt")
          if line.startswith("pin ") and len(line.split()) == 4}
held = {"scan_en", "test_mode"}


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def slacks(path):
    table = {}
    for line in open(path):
        name, direction, late, early = line.split()
        table[name] = (direction, float(late), float(early))
    return table


def budget_group(port):
    for prefix in ("desp_", "comb_", "ahb_", "slot_", "fbi_", "scan_"):
        if port.startswith(prefix):
            return prefix.rstrip("_")
    return port.split("[")[0]


# port timing
print(f"{'corner':6} {'figure':22} {'ports':>5} {'model - flat, nominal (ns)':>28} {'with derates (ns)':>22}")
for corner in CORNERS:
    try:
        flat = slacks(f"{check_dir}/flat_nominal_{corner}.txt")
        model = slacks(f"{check_dir}/model_nominal_{corner}.txt")
        flat_derated = slacks(f"{check_dir}/flat_edge_{corner}.txt")
        model_derated = slacks(f"{check_dir}/model_edge_{corner}.txt")
    except (OSError, ValueError) as error:
        fail(f"{corner} port timing not read: {error}")
        continue
    if set(flat) != set(model):
        fail(f"{corner} ports differ between the model and the design: {sorted(set(flat) ^ set(model))}")
        continue
    figures = {"input setup": [], "input hold": [], "clock to output": [], "output hold": []}
    for port, (direction, late, early) in sorted(flat.items()):
        # clock ports carry no figure of their own, and rst_n is bounded by a set_max_delay
        # with the clock latency left out, which a Liberty arc cannot hold
        if port in ("clk", "hclk", "rst_n") or port in unread or port in held:
            continue
        model_late, model_early = model[port][1:]
        pairs = [("input setup", late, model_late), ("input hold", early, model_early)] \
            if direction == "input" else \
            [("clock to output", late, model_late), ("output hold", early, model_early)]
        for figure, flat_slack, model_slack in pairs:
            if math.isinf(flat_slack) and math.isinf(model_slack):
                continue
            if math.isinf(flat_slack) != math.isinf(model_slack):
                fail(f"{corner} {port} {figure}: timed in only one of model ({model_slack}) and design ({flat_slack})")
                continue
            difference = model_slack - flat_slack
            index = 1 if figure.endswith("setup") or figure == "clock to output" else 2
            derated = model_derated[port][index] - flat_derated[port][index]
            figures[figure].append((port, difference, derated))
            # the model holds the latest clock to output only, so output hold is reported
            if figure != "output hold" and abs(difference) > TOLERANCE_NS:
                if pending_row and corner == "slow" and port.startswith(HCLK_PREFIXES) \
                        and abs(difference) <= PENDING_BOUND_NS:
                    pendings.append(port)
                    print(f"PENDING: {corner} {port} {figure}: model slack {model_slack:.3f} ns, design "
                          f"{flat_slack:.3f} ns, difference {difference:+.3f} ns over {TOLERANCE_NS} ns")
                    continue
                fail(f"{corner} {port} {figure}: model slack {model_slack:.3f} ns, design {flat_slack:.3f} ns, "
                     f"difference {difference:+.3f} ns over {TOLERANCE_NS} ns")
    for figure, rows in figures.items():
        if not rows:
            fail(f"{corner} no port has a {figure} figure")
            continue
        low = min(rows, key=lambda row: row[1])
        high = max(rows, key=lambda row: row[1])
        widest = max(rows, key=lambda row: abs(row[1]))
        derated_high = max(rows, key=lambda row: row[2])
        print(f"{corner:6} {figure:22} {len(rows):5} {low[1]:+9.3f} to {high[1]:+.3f} ({widest[0]:>14})"
              f" {derated_high[2]:+9.3f} ({derated_high[0]})")

# port budgets as signed off, worst slack of each group
print(f"\n{'corner':6} {'ports':8} {'setup (ns)':>22} {'hold (ns)':>22}")
for corner in CORNERS:
    try:
        signoff = slacks(f"{check_dir}/flat_signoff_{corner}.txt")
    except (OSError, ValueError) as error:
        fail(f"{corner} sign-off port timing not read: {error}")
        continue
    groups = {}
    for port, (direction, late, early) in signoff.items():
        if port in ("clk", "hclk") or port in unread or port in held:
            continue
        group = groups.setdefault((budget_group(port), direction), [[], []])
        group[0].append((late, port))
        group[1].append((early, port))
    for (group, direction), (late, early) in sorted(groups.items()):
        worst_late, worst_early = min(late), min(early)
        print(f"{corner:6} {group + (' in' if direction == 'input' else ' out'):8}"
              f" {worst_late[0]:+8.3f} {worst_late[1]:>13} {worst_early[0]:+8.3f} {worst_early[1]:>13}")

# models: corner, supplies and generator
for corner, volts in CORNERS.items():
    for mode in ("func", "shift"):
        path = f"{models_dir if mode == 'func' else views_dir}/rake_{mode}_{corner}.lib"
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"model {path} not read: {error}")
            continue
        voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
        if not voltage or abs(float(voltage.group(1)) - volts) > 1e-6:
            fail(f"{path}: nominal voltage {voltage and voltage.group(1)}, not {volts}")
        for pin in ("VDD", "VSS"):
            if f'pg_pin("{pin}")' not in text:
                fail(f"{path}: no supply pin {pin}")
        if "write_timing_model" not in text:
            fail(f"{path}: generator not named")

# parasitics: one extraction, scaled by the routed stages' factors
def net_caps(path):
    caps = {}
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                words = line.split()
                caps[words[1]] = float(words[2])
    return caps

try:
    typical = net_caps(f"{views_dir}/rake_typ.spef")
    for corner, factor in RC_FACTOR.items():
        caps = net_caps(f"{views_dir}/rake_{corner}.spef")
        off = [net for net, cap in typical.items()
               if abs(caps.get(net, -1.0) - cap * factor) > 1e-4 * cap + 1e-6]
        if len(caps) != len(typical) or off:
            fail(f"{corner} parasitics: {len(off)} of {len(typical)} nets are not {factor} times the typical")
    print(f"\nparasitics: {len(typical)} nets, slow and fast {RC_FACTOR['slow']} and {RC_FACTOR['fast']} times the typical")
    if flow_spef:
        views_slow = [line for line in open(f"{views_dir}/rake_slow.spef") if not line.startswith("*DATE")]
        flow_slow = [line for line in open(f"{flow_spef}_slow.spef") if not line.startswith("*DATE")]
        if views_slow != flow_slow:
            fail(f"slow parasitics differ from the routed stage's {flow_spef}_slow.spef")
        else:
            print(f"parasitics: slow equal to the routed stage's")
except OSError as error:
    fail(f"parasitics not read: {error}")

# abstract
try:
    lef = open(f"{views_dir}/rake.lef").read()
    pins = dict(re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", lef, re.M | re.S))
    ports = slacks(f"{check_dir}/flat_nominal_slow.txt")
    if set(pins) != set(ports) | {"VDD", "VSS"}:
        fail(f"abstract pins differ from the ports: {sorted(set(pins) ^ (set(ports) | {'VDD', 'VSS'}))}")
    if "TopMetal2" in lef:
        fail("abstract has shapes on TopMetal2")
    obstruction = lef[lef.index("  OBS"):]
    layers = re.findall(r"LAYER (\S+) ;", obstruction)
    if layers != OBSTRUCTED:
        fail(f"abstract obstructs {layers}, not {OBSTRUCTED}")
    blocked = {}
    for block in re.split(r"\n    LAYER ", obstruction)[1:]:
        layer = block.split()[0]
        blocked[layer] = [tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block)]
    for name, pin in pins.items():
        layers = set(re.findall(r"LAYER (\S+) ;", pin))
        if name in ("VDD", "VSS"):
            if layers != {"TopMetal1"}:
                fail(f"supply pin {name} on {sorted(layers)}")
            continue
        for x0, y0, x1, y1 in (tuple(map(float, r)) for r in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin)):
            for layer in layers:
                if any(x0 < bx1 and bx0 < x1 and y0 < by1 and by0 < y1 for bx0, by0, bx1, by1 in blocked[layer]):
                    fail(f"abstract pin {name} lies under an obstruction on {layer}")
    print(f"abstract: {len(pins)} pins, obstructions on {', '.join(OBSTRUCTED)}")
except (OSError, ValueError, KeyError) as error:
    fail(f"abstract not checked: {error}")

if pendings:
    print(f"\n{len(pendings)} figures of {len(set(pendings))} hclk ports pending at the slow corner; "
          f"signoff/pending: {pending_row}")
print(f"\nviews check: {len(failures)} failed" if failures else "\nviews check: passed")
sys.exit(1 if failures else 0)
