#!/usr/bin/env python3
import re
import sys

raw, mode, corner = sys.argv[1:4]
text = open(raw).read()

def fail(message):
    sys.exit(f"views_lib: {raw}: {message}")

text = text.replace('comment                        : "";',
                    f'comment                        : "rake, mode {mode}, corner {corner}: '
                    f'flow/views_model.tcl (write_timing_model), completed by scripts/views_lib.py";', 1)

# write_timing_model turns the supply ports into inputs; they become supply pins
voltage = re.search(r"nom_voltage\s*:\s*(\S+);", text)
if not voltage:
    fail("no nominal voltage")
text = text.replace(voltage.group(0), voltage.group(0)
                    + f"\n  voltage_map (VDD, {voltage.group(1)});\n  voltage_map (VSS, 0.0);", 1)
for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
    pin = re.compile(r'pin\("%s"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}' % name)
    text, count = pin.subn(f'pg_pin("{name}") {{\n      pg_type : {kind};\n      voltage_name : "{name}";\n    }}', text)
    if count != 1:
        fail(f"supply port {name} not found once")
sys.stdout.write(text)
