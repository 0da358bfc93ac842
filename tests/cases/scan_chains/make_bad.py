#!/usr/bin/env python3
"""Writes a copy of a netlist with one scan chain broken.

usage: make_bad.py NETLIST FLOPS cut|loop|orphan|clock OUT

FLOPS is the good netlist's list of flops in shift order. The middle flop of
the first chain is changed: cut ties its scan input low, loop feeds it from
a flop ten places later, orphan takes it off the chain and joins its
neighbours, and clock moves it to the clock of the next chain's first flop.
"""

import re
import sys
from pathlib import Path


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("# chain "):
            chains.append([])
        elif line and not line.startswith("#") and chains:
            chains[-1].append(line)
    return chains


def instance(text, name):
    pattern = re.compile(r"^\s*sg13g2_sdf\w+\s+\\?" + re.escape(name) + r"\s+\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"make_bad.py: no scan flop {name}")
    return match


def pin_net(text, name, pin):
    body = instance(text, name).group(1)
    return re.search(r"\." + pin + r"\(([^)]*)\)", body).group(1)


def connect(text, name, pin, net):
    match = instance(text, name)
    body = re.sub(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net})", match.group(1))
    return text[:match.start(1)] + body + text[match.end(1):]


def main():
    if len(sys.argv) != 5 or sys.argv[3] not in ("cut", "loop", "orphan", "clock"):
        sys.exit(__doc__.strip().splitlines()[2])
    netlist, flops, mode, out = sys.argv[1:]
    text = Path(netlist).read_text()
    chains = [[name for name in chain if "/" not in name] for chain in read_chains(flops)]
    chains = [chain for chain in chains if len(chain) > 20]
    if not chains:
        sys.exit(f"make_bad.py: {flops} lists no chain of own flops")
    chain = chains[0]
    middle = len(chain) // 2
    flop = chain[middle]

    if mode == "cut":
        text = connect(text, flop, "SCD", "1'b0")
        print(f"make_bad.py: {flop} has its scan input tied low")
    elif mode == "loop":
        later = chain[middle + 10]
        text = connect(text, flop, "SCD", pin_net(text, later, "Q"))
        print(f"make_bad.py: {flop} takes its scan input from {later}")
    elif mode == "orphan":
        before = pin_net(text, flop, "SCD")
        text = connect(text, flop, "SCD", "1'b0")
        text = connect(text, chain[middle + 1], "SCD", before)
        print(f"make_bad.py: {flop} is taken off its chain")
    else:
        if len(chains) < 2:
            sys.exit(f"make_bad.py: {flops} lists one chain of own flops, and clock needs two")
        other = chains[1][0]
        text = connect(text, flop, "CLK", pin_net(text, other, "CLK"))
        print(f"make_bad.py: {flop} is clocked like {other}")

    Path(out).write_text(text)


if __name__ == "__main__":
    main()
