import glob
import json
import math
import re
import sys

import klayout.db as db
import numpy

# DRC windows drawn by the sign-off runs of one level, one row per window and
# seed, from the window streams that each run leaves in its drc folder. The
# streams carry no window box, so each is placed on the 10 um grid of the die
# by its shapes: the one grid cell that all of them lie within HALO of. The
# top's streams keep whole the long wires and straps that cross a window, so
# there only shapes of at most SMALL a side are counted.
HALO = 0.65                               # um

SMALL = 2.0                               # um
CELL_HALO = 3.0                           # um: a cell that crosses the window's edge comes whole

usage = "usage: drc_windows.py OUTPUT.csv RUN_FOLDER..."
if len(sys.argv) < 3:
    sys.exit(usage)


def shapes_of(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    die = None
    boxes = []
    for index in layout.layer_indexes():
        shapes = [shape.bbox().to_dtype(layout.dbu) for shape in top.shapes(index).each()]
        if layout.get_info(index).layer == 235:
            die = shapes[0]
        else:
            boxes += shapes
    if die is None or not boxes:
        sys.exit(f"{path}: no die outline or no shapes")
    return die, numpy.array([(box.left, box.bottom, box.right, box.top) for box in boxes])


def outside(boxes, x0, y0, x1, y1, halo=HALO):
    gap_x = numpy.maximum(x0 - boxes[:, 2], boxes[:, 0] - x1)
    gap_y = numpy.maximum(y0 - boxes[:, 3], boxes[:, 1] - y1)
    return int((numpy.maximum(gap_x, gap_y) > halo).sum())


def place(path, small_only=False):
    die, boxes = shapes_of(path)
    if small_only:
        boxes = boxes[numpy.maximum(boxes[:, 2] - boxes[:, 0], boxes[:, 3] - boxes[:, 1]) <= SMALL]
        if len(boxes) == 0:
            print(f"{path}: window not placed (no shape of at most {SMALL} um a side)", file=sys.stderr)
            return None, None
    columns = math.ceil(die.width() / 10 - 1e-9)
    rows = math.ceil(die.height() / 10 - 1e-9)
    step_x = die.width() / columns
    step_y = die.height() / rows
    grid_cells[path] = columns * rows

    def ranked(halo):
        if small_only:
            return ranked_small(halo)
        cells = []
        for row in range(rows):
            for column in range(columns):
                x0 = die.left + column * step_x
                y0 = die.bottom + row * step_y
                box = (x0, y0, x0 + step_x, y0 + step_y)
                cells.append((outside(boxes, *box, halo=halo), row * columns + column, box))
        cells.sort()
        return cells[0], cells[1]

    # Shapes of at most SMALL a side come within the halo of at most two
    # columns and two rows, so each cell's count of shapes near it is found
    # in one pass over the shapes, not in one pass a cell.
    def ranked_small(halo):
        left = numpy.ceil((boxes[:, 0] - die.left - halo) / step_x - 1).astype(int)
        right = numpy.floor((boxes[:, 2] - die.left + halo) / step_x).astype(int)
        bottom = numpy.ceil((boxes[:, 1] - die.bottom - halo) / step_y - 1).astype(int)
        top = numpy.floor((boxes[:, 3] - die.bottom + halo) / step_y).astype(int)
        if ((right - left) > 1).any() or ((top - bottom) > 1).any():
            sys.exit(f"{path}: a small shape near more than two columns or rows")
        near = numpy.zeros(rows * columns, dtype=int)
        for column_step in (0, 1):
            for row_step in (0, 1):
                column = left + column_step
                row = bottom + row_step
                valid = (column <= right) & (row <= top) & (column >= 0) & (column < columns) & (row >= 0) & (row < rows)
                near += numpy.bincount(row[valid] * columns + column[valid], minlength=rows * columns)
        cells = []
        for index in range(rows * columns):
            x0 = die.left + (index % columns) * step_x
            y0 = die.bottom + (index // columns) * step_y
            cells.append((len(boxes) - int(near[index]), index, (x0, y0, x0 + step_x, y0 + step_y)))
        cells.sort()
        return cells[0], cells[1]

    # A window is placed only where the next cell leaves far more shapes out:
    # five times as many and a hundred, or all of them in a window with
    # fewer shapes.
    best, second = ranked(HALO)
    placed = best[0] <= 64 and second[0] >= max(5 * best[0], min(100, len(boxes)))
    # At the top a cell that crosses the window's edge comes whole, and a
    # few such shapes (96 in route-8's draws) can lie beyond the halo: there
    # CELL_HALO is taken instead, and the window's cell may leave out a
    # tenth of the shapes, where the next cell leaves out twenty times as
    # many.
    if small_only and not placed:
        best, second = ranked(CELL_HALO)
        placed = best[0] <= len(boxes) // 10 and second[0] >= max(20 * best[0], min(100, len(boxes)))
    message = f"{path}: window not placed ({best[0]} shapes outside cell {best[1]}, {second[0]} outside cell {second[1]})"
    if not placed:
        if not small_only:
            sys.exit(message)
        # Listed, and left out of the windows drawn, which are then a floor.
        print(message, file=sys.stderr)
        return None, None
    return best[1], best[2]


rows = []
unplaced = []
grid_cells = {}
level_cells = {}
for folder in sys.argv[2:]:
    match = re.search(r"(pfu_\w+?)-drc-s(\d+)$", folder.rstrip("/"))
    if not match:
        sys.exit(f"{folder}: not a LEVEL-drc-sSEED folder")
    level, seed = match.group(1), int(match.group(2))
    report = json.load(open(f"{folder}/report.json"))
    drc = report["checks"]["drc"]
    if drc["status"] != "pass":
        print(f"{folder}: drc {drc['status']}", file=sys.stderr)
    judged = drc["figures"]["drc_violations"]["value"]
    streams = glob.glob(f"{folder}/drc/window*.gds")
    if not streams:
        sys.exit(f"{folder}: no window streams")
    for stream in streams:
        window, box = place(stream, small_only=(level == "pfu_top"))
        if stream in grid_cells:
            level_cells[level] = grid_cells[stream]
        if window is None:
            unplaced.append((level, seed, stream))
            continue
        rows.append((level, seed, window, box, judged))

rows.sort(key=lambda row: row[:3])
with open(sys.argv[1], "w") as output:
    output.write("# Generated by flow/checks/drc_windows.py from the sign-off runs' drc folders; run_judged_markers is the run's drc_violations\n")
    output.write("level,seed,window,x0,y0,x1,y1,run_judged_markers\n")
    for level, seed, window, box, judged in rows:
        output.write(f"{level},{seed},{window},{','.join(f'{value:.3f}' for value in box)},{judged}\n")

for level in sorted({row[0] for row in rows}):
    drawn = {row[2] for row in rows if row[0] == level}
    seeds = sorted({row[1] for row in rows if row[0] == level})
    left = [row for row in unplaced if row[0] == level]
    print(f"{level}: seeds {seeds[0]} to {seeds[-1]} ({len(seeds)}), {len(drawn)} windows drawn"
          + (f", at least: {len(left)} drawn windows could not be placed" if left else ""))
    # The windows of the grid that no draw placed, numbered by row from the
    # lower left, as ranges.
    missing = [index for index in range(level_cells[level]) if index not in drawn]
    ranges = []
    for index in missing:
        if ranges and ranges[-1][1] == index - 1:
            ranges[-1][1] = index
        else:
            ranges.append([index, index])
    text = ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in ranges)
    print(f"{level}: {len(missing)} of {level_cells[level]} windows never drawn: {text}")
