#!/usr/bin/env python3
"""Copy a netlist with one scan link broken, for the check's own test."""

import re
import sys

if len(sys.argv) != 4 or sys.argv[2] not in ("swap", "enable"):
    raise SystemExit("usage: break_chain.py NETLIST swap|enable OUT")
netlist, mode, out = sys.argv[1:]
text = open(netlist).read()

flops = list(re.finditer(r"^ *sg13g2_sdf\w+ (\S+) +\((.*?)\);", text, re.M | re.S))
if len(flops) < 2:
    raise SystemExit(f"break_chain: {netlist} has fewer than two scan flops")
first, second = flops[0], flops[1]

if mode == "swap":
    # The first two scan flops in the file trade their scan inputs
    nets = [re.search(r"\.SCD\(([^)]*)\)", flop.group(2)).group(1) for flop in (first, second)]
    edits = [(second, nets[0]), (first, nets[1])]
    for flop, net in edits:
        body = re.sub(r"\.SCD\([^)]*\)", lambda match: f".SCD({net})", flop.group(2))
        text = text[:flop.start(2)] + body + text[flop.end(2):]
    print(f"break_chain: {first.group(1)} and {second.group(1)} trade scan inputs in {out}")
else:
    # The first scan flop captures its functional input while shifting
    body = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", first.group(2))
    text = text[:first.start(2)] + body + text[first.end(2):]
    print(f"break_chain: {first.group(1)} has its scan enable tied low in {out}")

open(out, "w").write(text)
