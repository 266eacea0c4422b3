#!/usr/bin/env python3
"""Gives every flip-flop and latch output of a gate netlist a delay of 1 ps, for simulation.

With the kit's functional models every cell is free of delay. Behind a built clock tree a
register's clock edge then comes some zero-time steps after that of the register before it in
a scan chain, which has already changed its output, so the later register takes the new value
and the chain loses a bit. A register's output that follows its clock after 1 ps leaves every
clock edge of the tree, which comes in zero time, ahead of any data change, as the block's
timing has it. Nothing else in the netlist changes.

Usage: scan_q_delay.py IN.v OUT.v; prints how many outputs were delayed.
"""
import re
import sys

SEQUENTIAL = re.compile(r"sg13g2_(s?df|dl)\w*")
# one instance: cell, instance name (plain or escaped) and its connections up to ");"
INSTANCE = re.compile(r"^(\s*)(sg13g2_\w+)(\s+)(\\\S+\s|\S+)(\s*\()(.*?)\);", re.M | re.S)
OUTPUT = re.compile(r"\.(Q|Q_N)\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: scan_q_delay.py IN.v OUT.v")
    text = open(sys.argv[1]).read()
    assigns = []

    def delay_outputs(match):
        if not SEQUENTIAL.fullmatch(match.group(2)):
            return match.group(0)

        def delay(pin):
            wire = f"scan_q_delay_{len(assigns)}"
            assigns.append((wire, pin.group(2).strip()))
            return f".{pin.group(1)}({wire})"

        connections = OUTPUT.sub(delay, match.group(6))
        return "".join(match.group(1, 2, 3, 4, 5)) + connections + ");"

    text = INSTANCE.sub(delay_outputs, text)
    if not assigns:
        sys.exit("scan_q_delay.py: no flip-flop or latch output found")
    # the wires are declared after the module's header, ahead of their use, and driven at its end
    header = re.search(r"^module\s[^;]*;\n", text, re.M)
    end = text.rfind("endmodule")
    if header is None or end < 0:
        sys.exit("scan_q_delay.py: no module header or endmodule")
    wires = "".join(f" wire {wire};\n" for wire, net in assigns)
    drives = "".join(f" assign #0.001 {net} = {wire};\n" for wire, net in assigns)
    text = ("`timescale 1ns / 1ps\n" + text[:header.end()] + wires + text[header.end():end] + drives
            + text[end:])
    open(sys.argv[2], "w").write(text)
    print(f"{len(assigns)} register outputs delayed by 1 ps")


if __name__ == "__main__":
    main()
