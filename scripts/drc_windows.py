#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : union of the DRC windows drawn by sign-off runs
# ============================================================================

import argparse
import json
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from functools import partial
from multiprocessing import Pool
from pathlib import Path

import numpy as np
import klayout.db as db

WINDOW_UM = 10.0
MARGIN_UM = 0.6
TAP_UM = 1.0
TOLERANCE_UM = 0.001


class RunError(Exception):
    pass


# ------------------------------------------------------------------ die outline and taps
def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    area = re.search(r"DIEAREA\s+(.*?);", text, re.S)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    outline = db.DPolygon([db.DPoint(x, y) for x, y in points])

    # Well taps by centre and by the origin of their placement in the GDS,
    # which moves to another corner of the cell with its orientation; a
    # window cut holds the tap whose origin lies nearest the window's centre
    origin = {"N": (0, 0), "S": (1, 1), "FN": (1, 0), "FS": (0, 1)}
    taps = []
    for x, y, orient in re.findall(r"TAPCELL\S*\s+\+\s+SOURCE\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+"
                                   r"\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)", text):
        x, y = float(x) / units, float(y) / units
        if orient not in origin:
            raise RunError(f"tap at ({x}, {y}) has orientation {orient}")
        dx, dy = origin[orient]
        taps.append((x + 0.054, y + 0.135, x + dx * 0.108, y + dy * 0.27))
    components = [(master, float(x) / units, float(y) / units) for master, x, y in
                  re.findall(r"^\s*-\s+\S+\s+(\S+)\s+.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)]
    return outline, np.array(taps).reshape(-1, 4), components


# ------------------------------------------------------------------ grid
class Grid:
    def __init__(self, outline, window_um, margin_um):
        box = outline.bbox()
        self.box = box
        self.columns = math.ceil(box.width() / window_um - 1e-9)
        self.rows = math.ceil(box.height() / window_um - 1e-9)
        self.xs = np.linspace(box.left, box.right, self.columns + 1)
        self.ys = np.linspace(box.bottom, box.top, self.rows + 1)
        self.margin = margin_um
        die = db.Region(db.Polygon.from_dpoly(outline * (1 / 0.001)))
        self.holding = set()
        for column in range(self.columns):
            for row in range(self.rows):
                square = db.Region(db.Box.from_dbox(self.square(column, row) * (1 / 0.001)))
                if not (die & square).is_empty():
                    self.holding.add(self.index(column, row))

    def index(self, column, row):
        return row * self.columns + column

    def square(self, column, row):
        return db.DBox(self.xs[column], self.ys[row], self.xs[column + 1], self.ys[row + 1])

    def place(self, shapes, taps, cells, taken):
        left, bottom, right, top = shapes.T
        margin = self.margin + TOLERANCE_UM

        def touches(column, row, which):
            return ((right[which] >= self.xs[column] - margin) & (left[which] <= self.xs[column + 1] + margin) &
                    (top[which] >= self.ys[row] - margin) & (bottom[which] <= self.ys[row + 1] + margin)).all()

        # Shapes wider and taller than a window (the notch's blockage) touch many
        pitch = min(self.xs[1] - self.xs[0], self.ys[1] - self.ys[0])
        large = (right - left > pitch) & (top - bottom > pitch)
        rest = shapes[~large]

        # Content no larger than one tap: only the nearest-tap rule places it
        if len(rest) and small(rest):
            centre = np.array([(rest[:, 0].min() + rest[:, 2].max()) / 2, (rest[:, 1].min() + rest[:, 3].max()) / 2])
            found = []
            for column in range(self.columns):
                for row in range(self.rows):
                    middle = self.square(column, row).center()
                    # Taps at equal distance are all taken as candidates, since the
                    # cut keeps whichever comes first in its own order
                    distance = np.hypot(taps[:, 2] - middle.x, taps[:, 3] - middle.y)
                    nearest = taps[distance <= distance.min() + TOLERANCE_UM, :2]
                    if (np.hypot(*(nearest - centre).T).min() < 0.2 and self.index(column, row) not in taken
                            and touches(column, row, large) and not self.holds_cells(column, row, cells)):
                        found.append((column, row))
            return found, "tap"

        # Every shape but one tap's must touch the window widened by the margin
        found = []
        for column in range(self.columns):
            outside_x = (right < self.xs[column] - margin) | (left > self.xs[column + 1] + margin)
            if outside_x.sum() > 0 and not small(shapes[outside_x]):
                continue
            for row in range(self.rows):
                outside = outside_x | (top < self.ys[row] - margin) | (bottom > self.ys[row + 1] + margin)
                if outside.all() or (outside.any() and not small(shapes[outside])):
                    continue
                found.append((column, row))
        return found, "content"


    def touching(self, box):
        columns = [column for column in range(self.columns)
                   if self.xs[column] <= box.right and self.xs[column + 1] >= box.left]
        rows = [row for row in range(self.rows) if self.ys[row] <= box.top and self.ys[row + 1] >= box.bottom]
        return {self.index(column, row) for column in columns for row in rows}

    def holds_cells(self, column, row, cells):
        zone = self.square(column, row).enlarged(self.margin)
        return bool(((cells[:, 0] > zone.left) & (cells[:, 0] < zone.right) &
                     (cells[:, 1] > zone.bottom) & (cells[:, 1] < zone.top)).any())


def small(shapes):
    return (shapes[:, 2].max() - shapes[:, 0].min() <= TAP_UM) and (shapes[:, 3].max() - shapes[:, 1].min() <= TAP_UM)


# ------------------------------------------------------------------ window files
def window_shapes(path, die):
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RunError(f"{path.name} has {len(tops)} top cells")
    boxes = []
    for index in layout.layer_indexes():
        iterator = tops[0].begin_shapes_rec(index)
        while not iterator.at_end():
            box = iterator.shape().dbbox().transformed(iterator.dtrans())
            boxes.append((box.left, box.bottom, box.right, box.top))
            iterator.next()
    shapes = np.array(boxes).reshape(-1, 4)

    # The die boundary lies in every window and says nothing of its place
    whole = np.all(np.abs(shapes - [die.left, die.bottom, die.right, die.top]) < TOLERANCE_UM, axis=1)
    return shapes[~whole]


def read_report(folder):
    try:
        report = json.loads((folder / "report.json").read_text())
        check = report["checks"]["drc"]
        figures = check["figures"]
        judged = int(figures["drc_violations"]["value"])
        stock = int(figures.get("drc_stock_markers", {}).get("value", 0))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise RunError(f"report.json has no drc result ({error.__class__.__name__}: {error})")
    listed = sum(1 for line in (folder / "drc" / "violations.txt").open() if line.strip())
    if listed != judged + stock:
        raise RunError(f"violations.txt lists {listed} markers, report.json {judged} judged and {stock} stock")
    drawn, black = None, set()
    for note in check.get("notes", []):
        if note.startswith("black boxes"):
            black = {name.strip() for name in note.split(":", 1)[-1].split(",")}
        if match := re.search(r"ran on (\d+) of the die's (\d+) windows", note):
            drawn = int(match.group(1)), int(match.group(2))
    return check.get("status"), judged, stock, drawn, black


def read_run(folder, grid, taps, components, jobs):
    if not (folder / "drc").is_dir():
        raise RunError("no drc folder")
    status, judged, stock, drawn, black = read_report(folder)

    # Origins of placed cells other than taps and black boxes: a window whose cut
    # holds only a tap cannot lie over any of them
    cells = np.array([(x, y) for master, x, y in components
                      if master not in black and not master.startswith("TAPCELL")]).reshape(-1, 2)
    numbers = sorted(int(match.group(1)) for path in (folder / "drc").glob("window*.gds")
                     if (match := re.fullmatch(r"window(\d+)\.gds", path.name)))
    if not numbers or numbers != list(range(len(numbers))):
        raise RunError(f"window files are not window0 to windowN ({len(numbers)} found)")
    if drawn and drawn != (len(numbers), grid.columns * grid.rows):
        raise RunError(f"report says {drawn[0]} of {drawn[1]} windows; folder and grid give {len(numbers)} "
                       f"of {grid.columns * grid.rows}")

    with Pool(jobs) as pool:
        contents = pool.map(partial(window_shapes, die=grid.box),
                            [folder / "drc" / f"window{number}.gds" for number in numbers])

    placed, faults, notch = {}, [], []
    for number, shapes in zip(numbers, contents):
        base = folder / "drc" / f"window{number}"
        try:
            log = base.with_suffix(".log").read_text(errors="replace")
            ElementTree.parse(base.with_suffix(".lyrdb"))
        except (OSError, ElementTree.ParseError) as error:
            faults.append(f"window{number}: {error}")
            continue
        if "DECK FINISHED" not in log:
            faults.append(f"window{number}: the deck log does not show the deck finished")

        if len(shapes) == 0:
            faults.append(f"window{number}: holds no shape to place it by")
            continue
        found, method = grid.place(shapes, taps, cells, set(placed.values()))
        indices = [grid.index(*square) for square in found]

        # Several notch windows can share one nearest tap; none of them holds layout
        if method == "tap" and len(found) > 1 and not set(indices) & grid.holding:
            placed[number] = None
            notch.append(f"window{number} (one of {len(found)} in the notch: {min(indices)} to {max(indices)})")
            continue
        if len(found) != 1:
            where = ", ".join(f"{grid.index(*square)}" for square in found[:6]) or "none"
            faults.append(f"window{number}: fits {len(found)} grid windows by {method} ({where})")
            continue
        index = grid.index(*found[0])
        if index in placed.values():
            faults.append(f"window{number}: grid window {index} drawn twice")
        placed[number] = index

    if status != "pass":
        faults.append(f"drc status is {status}")
    if judged:
        faults.append(f"{judged} judged markers")
    return placed, judged, stock, faults, notch


# ------------------------------------------------------------------ changed boxes
def read_boxes(path):
    boxes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        try:
            left, bottom, right, top = (float(field) for field in fields[-4:])
        except ValueError:
            raise RunError(f"{path} line {number} does not end in four coordinates")
        if len(fields) < 5 or left > right or bottom > top:
            raise RunError(f"{path} line {number} is not a layer and a box: {line.strip()}")
        boxes.append((" ".join(fields[:-4]), db.DBox(left, bottom, right, top)))
    return boxes


def check_changed(path, grid, covered):
    try:
        boxes = read_boxes(path)
    except (RunError, OSError) as error:
        print(f"changed boxes: FAIL {error}")
        return False

    # A box on a window's edge counts for both windows it touches
    layers, outside = {}, []
    for label, box in boxes:
        windows = grid.touching(box) & grid.holding
        if not windows:
            outside.append(f"{label} {box}")
        for index in windows:
            layers.setdefault(index, set()).add(label)
    undrawn = sorted(set(layers) - covered)
    print(f"changed boxes: {len(boxes)} from {path} touch {len(layers)} layout windows, "
          f"{len(undrawn)} of them drawn by no run")
    for index in undrawn:
        column, row = index % grid.columns, index // grid.columns
        box = grid.square(column, row)
        print(f"  undrawn {index:>4}  column {column:>2} row {row:>2}  "
              f"({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f})  {', '.join(sorted(layers[index]))}")
    for each in outside:
        print(f"  outside every layout window: {each}")
    return not undrawn and not outside


# ------------------------------------------------------------------ earlier union
# An earlier listing of this script counts only on the same grid: its grid
# line must equal this one's, and its undrawn windows must hold layout.
def read_earlier(path, grid):
    text = Path(path).read_text()
    line = re.search(r"^grid: .*$", text, re.M)
    expected = (f"grid: {grid.columns} x {grid.rows} windows of {grid.xs[1] - grid.xs[0]:.3f} x "
                f"{grid.ys[1] - grid.ys[0]:.3f} um, cut with a {grid.margin} um margin; {len(grid.holding)} of "
                f"{grid.columns * grid.rows} hold layout")
    if not line or line.group(0) != expected:
        raise RunError(f"its grid line is not this layout's ({expected})")
    count = re.search(r"^undrawn layout windows: (\d+) of (\d+)$", text, re.M)
    if not count:
        raise RunError("it has no line of undrawn layout windows")
    undrawn = {int(index) for index in re.findall(r"^\s+(\d+)\s+column\s+\d+\s+row\s+\d+\s", text, re.M)}
    if len(undrawn) != int(count.group(1)) or not undrawn <= grid.holding:
        raise RunError(f"it lists {len(undrawn)} undrawn windows against its count of {count.group(1)}, "
                       f"or windows that hold no layout")
    return grid.holding - undrawn


# ------------------------------------------------------------------ main
def main():
    parser = argparse.ArgumentParser(description="Union of the DRC windows drawn by sign-off runs.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the die outline and taps")
    parser.add_argument("--window-um", type=float, default=WINDOW_UM)
    parser.add_argument("--margin-um", type=float, default=MARGIN_UM)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--require-all", action="store_true", help="fail while any layout window is undrawn")
    parser.add_argument("--json", type=Path, help="write each run's drawn grid windows here")
    parser.add_argument("--changed", type=Path, metavar="BOXES",
                        help="boxes of a layout change (gds_diff.py --boxes); exit 3 unless a run drew every "
                             "layout window that one of them touches")
    parser.add_argument("--earlier", type=Path, metavar="LISTING",
                        help="the listing of an earlier union on the same layout, whose folders are gone: every "
                             "layout window that it does not list as undrawn counts as drawn")
    parser.add_argument("runs", nargs="*", metavar="[NAME=]FOLDER")
    args = parser.parse_args()

    outline, taps, components = read_def(args.def_file)
    grid = Grid(outline, args.window_um, args.margin_um)
    print(f"grid: {grid.columns} x {grid.rows} windows of {grid.xs[1] - grid.xs[0]:.3f} x {grid.ys[1] - grid.ys[0]:.3f} um, "
          f"cut with a {grid.margin} um margin; {len(grid.holding)} of {grid.columns * grid.rows} hold layout")

    covered, failed, notch, drawn_by_run = set(), False, set(), {}
    print(f"{'run':<12} {'windows':>7} {'judged':>6} {'stock':>6} {'new':>4} {'union':>5} {'share':>7}")
    if args.earlier:
        try:
            earlier = read_earlier(args.earlier, grid)
        except (RunError, OSError) as error:
            print(f"{'earlier':<12} FAIL {args.earlier}: {error}")
            return 1
        covered |= earlier
        drawn_by_run["earlier"] = sorted(earlier)
        print(f"{'earlier':<12} {'':>7} {'':>6} {'':>6} {len(earlier):>4} {len(covered):>5} "
              f"{100 * len(covered) / len(grid.holding):>6.1f}%")
    for entry in args.runs:
        name, _, path = entry.rpartition("=")
        folder = Path(path)
        name = name or folder.name
        try:
            placed, judged, stock, faults, in_notch = read_run(folder, grid, taps, components, args.jobs)
        except (RunError, OSError) as error:
            print(f"{name:<12} FAIL {folder}: {error}")
            failed = True
            continue
        drawn = set(placed.values()) - {None}
        drawn_by_run[name] = sorted(drawn)
        notch |= {f"{name}: grid window {index}" for index in drawn - grid.holding}
        notch |= {f"{name}: {each}" for each in in_notch}
        new = len(drawn & grid.holding - covered)
        covered |= drawn & grid.holding
        print(f"{name:<12} {len(placed):>7} {judged:>6} {stock:>6} {new:>4} {len(covered):>5} "
              f"{100 * len(covered) / len(grid.holding):>6.1f}%")
        for fault in faults:
            print(f"{'':<12} FAIL {fault}")
        failed |= bool(faults)

    if notch:
        print("drawn outside the die outline:")
        for each in sorted(notch):
            print(f"  {each}")
    missing = sorted(grid.holding - covered)
    print(f"undrawn layout windows: {len(missing)} of {len(grid.holding)}")
    for index in missing:
        column, row = index % grid.columns, index // grid.columns
        box = grid.square(column, row)
        print(f"  {index:>4}  column {column:>2} row {row:>2}  "
              f"({box.left:.3f}, {box.bottom:.3f}) - ({box.right:.3f}, {box.top:.3f})")

    if args.json:
        args.json.write_text(json.dumps({"holding": sorted(grid.holding), "runs": drawn_by_run}, indent=1))

    changed_drawn = check_changed(args.changed, grid, covered) if args.changed else True

    if failed:
        return 1
    if args.require_all and missing:
        return 2
    if not changed_drawn:
        return 3
    return 0


if __name__ == "__main__":
    sys.exit(main())
