# ============================================================================
# antenna_probe.py : markers of the stricter antenna deck, by rule
# ============================================================================

# Usage: python3 scripts/antenna_probe.py REPORT.lyrdb
# Prints each cumulative-ratio marker (rules Ant.b and Ant.e) with the
# centre of its gate, and a count for every rule that has markers. Exits
# with 1 on any Ant.b or Ant.e marker, and with 2 on a report that is
# missing or cannot be read.

import re
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 2:
    sys.exit("usage: antenna_probe.py REPORT.lyrdb")

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"probe: report not read: {error}")
    sys.exit(2)

items = root.find("items")
if root.tag != "report-database" or items is None:
    print("probe: no items in the report")
    sys.exit(2)

counts = {}
markers = []
for item in items.findall("item"):
    category = (item.findtext("category") or "").strip("'")
    counts[category] = counts.get(category, 0) + 1
    if not re.match(r"Ant\.[be]_", category):
        continue
    text = " ".join(value.text or "" for value in item.iter("value"))
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[\d.]+),(-?[\d.]+)", text)]
    if not points:
        print(f"probe: marker of {category} has no shape: {text}")
        sys.exit(2)
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    markers.append((category, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))

for category, x, y in sorted(markers):
    print(f"{category:20s} gate at ({x:9.2f} {y:9.2f})")
for category in sorted(counts):
    print(f"{category:20s} {counts[category]:6d} markers")
print(f"probe: {len(markers)} cumulative-ratio markers, {sum(counts.values())} markers in all")
sys.exit(1 if markers else 0)
