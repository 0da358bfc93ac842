#!/usr/bin/env python3
"""Copy a netlist with one pin of one cell tied to a constant."""

import re
import sys

if len(sys.argv) != 6:
    raise SystemExit("usage: tie_pin.py NETLIST INSTANCE PIN VALUE OUT")
netlist, instance, pin, value, out = sys.argv[1:]
text = open(netlist).read()

# Flops carry a suffix from synthesis after the register's name
start = re.search(r"^ *\w+ \\?" + re.escape(instance) + r"(\$\S*)? +\(", text, re.M)
if not start:
    raise SystemExit(f"tie_pin: no instance {instance} in {netlist}")
end = text.index(";", start.end())
cell = text[start.start():end]
changed, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda match: f".{pin}({value})", cell)
if count != 1:
    raise SystemExit(f"tie_pin: {instance} has no pin {pin}")
open(out, "w").write(text[:start.start()] + changed + text[end:])
print(f"tie_pin: {instance} pin {pin} tied to {value} in {out}")
