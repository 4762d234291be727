import re
import sys

# The supply pins that the grid stage reports become sign-off's feed points: the middle of each pin, on its layer.
report, config = sys.argv[1], sys.argv[2]
points = {}
for line in open(report):
    net, edge, x1, y1, x2, y2 = line.split()
    x = (float(x1) + float(x2)) / 2
    y = (float(y1) + float(y2)) / 2
    points.setdefault(net, []).append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
if sorted(points) != ["VDD", "VSS"] or any(len(pins) != 10 for pins in points.values()):
    sys.exit(f"{report}: expected ten pins on each of VDD and VSS, found {points}")

text = open(config).read()
for net, pins in points.items():
    line = f"sources.{net} = [{', '.join(pins)}]"
    text, count = re.subn(rf"^sources\.{net} = .*$", line, text, flags=re.M)
    if count != 1:
        sys.exit(f"{config}: no single sources.{net} line")
open(config, "w").write(text)
