# ==============================================================================
# marker_cells.py  Cell families under the router's markers on M1 and M2
# ==============================================================================
import bisect
import collections
import os
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: marker_cells.py DEF DRC_REPORT")
def_path, report_path = sys.argv[1:]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
row_height = 0.27

# ------------------------------------------------------------------------------
# Cell widths
# ------------------------------------------------------------------------------
widths = {}
for flavour in ("L", "R", "SL"):
    with open(os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")) as lef:
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY", lef.read(), re.S):
            widths[match.group(1)] = float(match.group(2))

# ------------------------------------------------------------------------------
# Placed logic cells by row
# ------------------------------------------------------------------------------
unit = None
rows = collections.defaultdict(list)
in_components = False
with open(def_path) as design:
    for line in design:
        if line.startswith("UNITS DISTANCE MICRONS"):
            unit = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) (\S+).*\( (-?\d+) (-?\d+) \)", line)
            if not match or match.group(2).startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            master = match.group(2)
            if master not in widths:
                continue
            x = int(match.group(3)) / unit
            y = int(match.group(4)) / unit
            rows[round(y, 3)].append((x, x + widths[master], master))
if unit is None or not rows:
    sys.exit(f"marker_cells: FAIL: no placed cells in {def_path}")
row_ys = sorted(rows)


def family(master):
    return re.sub(r"(x\d+.*|_ASAP7.*)$", "", master)


cell_count = collections.Counter(family(master) for row in rows.values() for _, _, master in row)
cells = sum(cell_count.values())

# ------------------------------------------------------------------------------
# Markers
# ------------------------------------------------------------------------------
with open(report_path) as report:
    markers = report.read().split("violation type: ")[1:]
if not markers:
    sys.exit(f"marker_cells: FAIL: no markers in {report_path}")

marker_count = collections.Counter()
counted = 0
for marker in markers:
    layer = re.search(r"on Layer (\S+)", marker)
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", marker)
    if not layer or not box:
        sys.exit(f"marker_cells: FAIL: unparsed marker: {marker.splitlines()[0]}")
    if layer.group(1) not in ("M1", "M2", "V2"):
        continue
    x0, y0, x1, y1 = map(float, box.groups())
    x = (x0 + x1) / 2
    y = (y0 + y1) / 2
    index = bisect.bisect_right(row_ys, y) - 1
    if index < 0 or y > row_ys[index] + row_height:
        continue
    counted += 1
    found = {family(master) for left, right, master in rows[row_ys[index]] if left - 0.05 <= x <= right + 0.05}
    for name in found:
        marker_count[name] += 1

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
print(f"marker_cells: {counted} markers on M1, M2 and V2 over cell rows, {cells} logic cells")
print(f"{'Family':12s} {'Markers':>8s} {'Share':>7s} {'Cells':>7s} {'Ratio':>6s}")
for name, count in marker_count.most_common(20):
    marker_share = count / counted
    cell_share = cell_count[name] / cells
    print(f"{name:12s} {count:8d} {100 * marker_share:6.1f}% {100 * cell_share:6.1f}% {marker_share / cell_share:6.2f}")
