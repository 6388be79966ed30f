#!/usr/bin/env python3
"""Writes a copy of an abstract in which the first two pins of the west edge, in order along the
edge, trade their shapes: the case that the pin comparison must refuse."""
import re
import sys

from compare_lef_pins import describe

source, target = sys.argv[1:3]
_, _, _, order = describe(source)
first, second = order["west"][:2]
text = open(source).read()


def body(name):
    match = re.search(rf"^(\s*PIN\s+{re.escape(name)}\s*\n)(.*?)(^\s*END\s+{re.escape(name)}\s*$)", text, flags=re.M | re.S)
    return match


a, b = body(first), body(second)
ports = [re.search(r"PORT.*?END", m.group(2), flags=re.S).group(0) for m in (a, b)]
swapped = text.replace(a.group(0), a.group(1) + a.group(2).replace(ports[0], "\0") + a.group(3))
swapped = swapped.replace(b.group(0), b.group(1) + b.group(2).replace(ports[1], ports[0]) + b.group(3))
swapped = swapped.replace("\0", ports[1])
open(target, "w").write(swapped)
print(f"swapped {first} and {second} in {target}")
