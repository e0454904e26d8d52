#!/usr/bin/env python3
import re
import sys

source, flop, damaged = sys.argv[1:]
with open(source) as handle:
    text = handle.read()

# SE of one instance tied low
instance = re.compile(rf"^(\s*\w+\s+\\?{re.escape(flop)}\s+\(.*?)\.SE\(([^)]*)\)", re.M | re.S)
found = list(instance.finditer(text))
if len(found) != 1 or ");" in found[0].group(1):
    sys.exit(f"Error: {flop} with an SE pin is not in {source} exactly once")
net = found[0].group(2)
text = instance.sub(lambda match: f"{match.group(1)}.SE(1'b0)", text)

with open(damaged, "w") as handle:
    handle.write(text)
print(f"Damaged: SE of {flop} tied to 0 instead of {net}")
