"""Bad input for the change list: a copy of a DEF with its first placed
standard cell moved by one site (0.48 um at 1000 units a micron).

python3 tests/cases/layer_diff/move_component.py IN.def OUT.def
"""
import re
import sys

text = open(sys.argv[1]).read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
pattern = re.compile(r"(^\s*- \S+ sg13g2_\S+ [^;]*?\+ PLACED \( )(-?\d+) (-?\d+)( \))", re.M | re.S)
match = pattern.search(text)
if not match:
    sys.exit("no placed standard cell")
moved = f"{match.group(1)}{int(match.group(2)) + int(0.48 * units)} {match.group(3)}{match.group(4)}"
open(sys.argv[2], "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved {match.group(0).split()[1]} by 0.48 um")
