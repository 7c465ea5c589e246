# =============================================================================
# drc_windows.py : sign-off DRC windows that hold the ECO's new shapes
# =============================================================================

# Usage: $PYTHON_EXE flow/metal/drc_windows.py --boxes BOXES
#        --run LABEL=FOLDER [--run LABEL=FOLDER ...] [--table TXT] [--csv CSV]
# BOXES holds one shape a line (LAYER x0 y0 x1 y1, in um). FOLDER is a
# sign-off output folder, or its drc folder.
# Bad input, a box outside the die, which must fail:
#   echo 'M3 200.0 150.0 204.0 151.0' | $PYTHON_EXE flow/metal/drc_windows.py
#     --boxes /dev/stdin --run default=build/signoff/rovuma_rast

import argparse
import csv
import json
import math
import os
import re
import sys

import klayout.db as db

WINDOW_UM = 10

# Sign-off cuts each clip 0.6 um beyond its window and writes whole every
# shape that reaches into that border. A clip's vias therefore lie within
# the border plus one via, which places the clip on the grid.
CLIP_BORDER_UM = 0.6
# V1 to V9 in the platform's GDS layer map
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85, 95)
LAYER_NAMES = {f"M{n}" for n in range(1, 10)} | {f"V{n}" for n in range(1, 10)} | {"Pad"}

parser = argparse.ArgumentParser()
parser.add_argument("--boxes", required=True)
parser.add_argument("--run", action="append", required=True, metavar="LABEL=FOLDER")
parser.add_argument("--table")
parser.add_argument("--csv")
arguments = parser.parse_args()


def fail(message):
    print(f"drc_windows: FAIL, {message}")
    sys.exit(1)


def overlaps(low, high, start, end):
    """A shape of no width along this axis counts where it touches."""
    margin = 1e-6
    if low < high:
        return low < end - margin and high > start + margin
    return start - margin <= low <= end + margin


# -----------------------------------------------------------------------------
# Window grid
# -----------------------------------------------------------------------------


class Grid:
    """Sign-off splits the die into ceil(size / 10 um) equal columns and rows
    from its lower left corner. A window's index counts column by column."""

    def __init__(self, outline):
        self.outline = outline
        self.columns = math.ceil(outline.width() / WINDOW_UM)
        self.rows = math.ceil(outline.height() / WINDOW_UM)
        self.width = outline.width() / self.columns
        self.height = outline.height() / self.rows
        self.count = self.columns * self.rows

    def windows(self):
        return [(column, row) for column in range(self.columns) for row in range(self.rows)]

    def index(self, window):
        return window[0] * self.rows + window[1]

    def box(self, window):
        column, row = window
        left, bottom = self.outline.left, self.outline.bottom
        return db.DBox(left + column * self.width, bottom + row * self.height,
                       left + (column + 1) * self.width, bottom + (row + 1) * self.height)

    def touching(self, x0, y0, x1, y1):
        margin = 1e-6
        columns = range(max(0, math.floor((x0 - self.outline.left - margin) / self.width)),
                        min(self.columns, math.floor((x1 - self.outline.left + margin) / self.width) + 1))
        rows = range(max(0, math.floor((y0 - self.outline.bottom - margin) / self.height)),
                     min(self.rows, math.floor((y1 - self.outline.bottom + margin) / self.height) + 1))
        return [(column, row) for column in columns for row in rows]

    def holding(self, x0, y0, x1, y1):
        columns = [column for column in range(self.columns)
                   if overlaps(x0, x1, *(self.box((column, 0)).left, self.box((column, 0)).right))]
        rows = [row for row in range(self.rows)
                if overlaps(y0, y1, *(self.box((0, row)).bottom, self.box((0, row)).top))]
        return [(column, row) for column in columns for row in rows]


# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------


class Run:
    def __init__(self, label, folder):
        self.label = label
        if os.path.isdir(os.path.join(folder, "drc")):
            folder = os.path.join(folder, "drc")
        if not os.path.isdir(folder):
            fail(f"run {label}: no folder {folder}")
        self.folder = folder
        self.clips = sorted((int(match.group(1)), name) for name in os.listdir(folder)
                            if (match := re.fullmatch(r"window(\d+)\.gds", name)))
        if not self.clips:
            fail(f"run {label}: {folder} has no window clips")
        self.read_report()
        self.read_markers()
        self.place_clips()

    def read_report(self):
        path = os.path.join(os.path.dirname(os.path.abspath(self.folder)), "report.json")
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            fail(f"run {self.label}: cannot read {path} ({error})")
        check = report.get("checks", {}).get("drc")
        if check is None:
            fail(f"run {self.label}: {path} has no drc check")
        self.status = check["status"]
        self.judged_rules = {item["name"][len("rule/"):] for item in check["items"]
                             if item["name"].startswith("rule/") and item["status"] != "pass"}
        self.sampled = None
        for note in check.get("notes", []):
            if match := re.search(r"ran on (\d+) of the die's (\d+) windows", note):
                self.sampled = int(match.group(1)), int(match.group(2))
        layouts = sorted((path, digest) for path, digest in report.get("inputs", {}).items()
                         if path.endswith(".gds"))
        if len(layouts) != 1:
            fail(f"run {self.label}: {path} names {len(layouts)} GDS inputs, not one")
        self.layout, self.digest = layouts[0]

    def read_markers(self):
        path = os.path.join(self.folder, "violations.txt")
        self.markers = []
        try:
            with open(path) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            fail(f"run {self.label}: cannot read {path} ({error})")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                box = [float(field) for field in fields[-4:]]
            except ValueError:
                box = []
            if len(fields) < 5 or len(box) != 4:
                fail(f"run {self.label}: {path} line {number} unreadable: {line!r}")
            self.markers.append((" ".join(fields[:-4]), *box))

    def place_clips(self):
        """A clip's number is its rank in sign-off's draw, not its place."""
        self.windows = {}
        self.outline = None
        for number, name in self.clips:
            path = os.path.join(self.folder, name)
            layout = db.Layout()
            try:
                layout.read(path)
            except RuntimeError as error:
                fail(f"run {self.label}: cannot read {path} ({error})")
            if len(layout.top_cells()) != 1:
                fail(f"run {self.label}: {path} has {len(layout.top_cells())} top cells")
            top = layout.top_cell()

            # The die's boundary reaches into every clip, so every clip
            # spans the whole die.
            outline = top.dbbox()
            if self.outline is None:
                self.outline = outline
                self.grid = Grid(outline)
            elif outline != self.outline:
                fail(f"run {self.label}: {name} spans {outline}, window{self.clips[0][0]}.gds {self.outline}")

            # Place by vias
            vias = db.DBox()
            largest = 0.0
            for index in layout.layer_indexes():
                info = layout.get_info(index)
                if info.datatype != 0 or info.layer not in VIA_LAYERS:
                    continue
                for shape in top.each_shape(index):
                    box = shape.dbbox()
                    vias += box
                    largest = max(largest, box.width(), box.height())
            if vias.empty():
                fail(f"run {self.label}: {name} holds no via to place it by")
            reach = CLIP_BORDER_UM + largest + 2 * layout.dbu
            fits = [window for window in self.grid.windows()
                    if vias.inside(self.grid.box(window).enlarged(reach))]
            if len(fits) != 1:
                fail(f"run {self.label}: {name} has vias over {vias}, which fit {len(fits)} windows")
            if fits[0] in self.windows:
                fail(f"run {self.label}: {name} and {self.windows[fits[0]][0]} cover one window")

            # Deck finished
            log = os.path.join(self.folder, f"window{number}.log")
            finished = os.path.exists(log) and "DECK FINISHED" in open(log, errors="replace").read()
            self.windows[fits[0]] = (f"window{number}", finished)

        # Sign-off keeps only the markers that touch a judged window, so a
        # marker outside every placed window means a misread grid.
        stray = [marker for marker in self.markers if not set(self.grid.touching(*marker[1:])) & set(self.windows)]
        if stray:
            fail(f"run {self.label}: {len(stray)} markers of violations.txt lie in no placed window, "
                 f"the first {stray[0]}")

        # Clip count against the report
        count, total = self.sampled or (len(self.clips), len(self.clips))
        if count != len(self.clips) or total != self.grid.count:
            fail(f"run {self.label}: report says {count} of {total} windows, "
                 f"the folder holds {len(self.clips)} clips of a {self.grid.count}-window grid")

    def verdict(self, window):
        """(clip, verdict, judged markers, stock markers), or None where not judged."""
        if window not in self.windows:
            return None
        clip, finished = self.windows[window]
        if not finished:
            return clip, "deck unfinished", 0, 0
        box = self.grid.box(window)
        judged = {}
        stock = 0

        # Markers touching the window
        for rule, x0, y0, x1, y1 in self.markers:
            if x1 < box.left or x0 > box.right or y1 < box.bottom or y0 > box.top:
                continue
            if rule in self.judged_rules:
                judged[rule] = judged.get(rule, 0) + 1
            else:
                stock += 1
        if judged:
            return clip, "FAIL " + " ".join(f"{rule}:{count}" for rule, count in sorted(judged.items())), \
                sum(judged.values()), stock
        return clip, "clean", 0, stock


# -----------------------------------------------------------------------------
# Runs given
# -----------------------------------------------------------------------------

labels = []
runs = []
for entry in arguments.run:
    label, separator, folder = entry.partition("=")
    if not separator or not label or not folder:
        fail(f"--run {entry!r} is not LABEL=FOLDER")
    if label in labels:
        fail(f"run label {label} given twice")
    labels.append(label)
    runs.append(Run(label, folder))

grid = runs[0].grid
for run in runs[1:]:
    if run.outline != runs[0].outline:
        fail(f"runs {runs[0].label} and {run.label} have different dies")
    if run.digest != runs[0].digest:
        fail(f"runs {runs[0].label} and {run.label} judged different layouts "
             f"({runs[0].layout} {runs[0].digest[:12]}, {run.layout} {run.digest[:12]})")

# -----------------------------------------------------------------------------
# Boxes
# -----------------------------------------------------------------------------

held = {}
box_count = 0
box_layers = set()
try:
    with open(arguments.boxes) as stream:
        lines = stream.read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.boxes} ({error})")

die = grid.outline

# One box a line
for number, line in enumerate(lines, 1):
    text = line.split("#", 1)[0].split()
    if not text:
        continue
    try:
        layer, x0, y0, x1, y1 = text[0], *map(float, text[1:])
    except ValueError:
        layer = None
    if layer is None or len(text) != 5:
        fail(f"{arguments.boxes} line {number} is not LAYER x0 y0 x1 y1: {line!r}")
    if layer not in LAYER_NAMES:
        fail(f"{arguments.boxes} line {number}: no layer {layer}")
    if x0 > x1 or y0 > y1:
        fail(f"{arguments.boxes} line {number}: corners out of order: {line!r}")
    if x0 < die.left or y0 < die.bottom or x1 > die.right or y1 > die.top:
        fail(f"{arguments.boxes} line {number}: box {x0:g} {y0:g} {x1:g} {y1:g} lies outside the die "
             f"{die.left:g} {die.bottom:g} {die.right:g} {die.top:g}")
    box_count += 1
    box_layers.add(layer)
    for window in grid.holding(x0, y0, x1, y1):
        entry = held.setdefault(window, [0, set()])
        entry[0] += 1
        entry[1].add(layer)

if not box_count:
    fail(f"{arguments.boxes} holds no box")

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------


def layer_order(name):
    return (int(name[1:]) if name[1:].isdigit() else 99, name)


rows = []
for window in sorted(held, key=grid.index):
    box = grid.box(window)
    boxes, layers = held[window]
    rows.append((window, box, boxes, " ".join(sorted(layers, key=layer_order)),
                 [run.verdict(window) for run in runs]))
unchecked = [row for row in rows if not any(verdict and verdict[1] != "deck unfinished" for verdict in row[4])]

# Text
lines = ["DRC windows that hold new or changed shapes", ""]
lines.append(f"Shapes: {arguments.boxes}, {box_count} boxes on {' '.join(sorted(box_layers, key=layer_order))}")
lines.append(f"Die: {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f} um in {grid.columns} columns "
             f"and {grid.rows} rows of {grid.width:.4f} x {grid.height:.4f} um, "
             f"window = column x {grid.rows} + row")
lines.append("")
lines.append("Each run is read from its folder as follows.")
lines.append("")
width = max(len(run.label) for run in runs) + 2
layout_width = max(len(run.layout) for run in runs) + 16
lines.append(f"  {'run':<{width}}{'judged':>8}  {'drc':<6}{'layout and its SHA-256':<{layout_width}}folder")
for run in runs:
    lines.append(f"  {run.label:<{width}}{len(run.windows):>4}/{grid.count:<3}  {run.status:<6}"
                 f"{run.layout + ' ' + run.digest[:12]:<{layout_width}}{run.folder}")
lines.append("")
lines.append(f"Windows that hold at least one box ({len(rows)}), with each run's clip and its verdict "
             "(markers of rules that the run judged, and of rules that stock blocks break too):")
lines.append("")
header = f"  {'window':>6} {'col':>3} {'row':>3}  {'x0':>8} {'y0':>8} {'x1':>8} {'y1':>8} {'boxes':>5}  {'layers':<16}"
for run in runs:
    header += f"  {run.label:<32}"
lines.append(header.rstrip())
for window, box, boxes, layers, verdicts in rows:
    line = (f"  {grid.index(window):>6} {window[0]:>3} {window[1]:>3}  {box.left:>8.3f} {box.bottom:>8.3f} "
            f"{box.right:>8.3f} {box.top:>8.3f} {boxes:>5}  {layers:<16}")
    for verdict in verdicts:
        text = "-" if verdict is None else f"{verdict[0]} {verdict[1]}, {verdict[3]} stock"
        line += f"  {text:<32}"
    lines.append(line.rstrip())
lines.append("")
lines.append(f"Windows with boxes that no run judged: {len(unchecked)} of {len(rows)}")
for window, box, boxes, layers, _ in unchecked:
    lines.append(f"  {grid.index(window):>6} {window[0]:>3} {window[1]:>3}  {box.left:>8.3f} {box.bottom:>8.3f} "
                 f"{box.right:>8.3f} {box.top:>8.3f} {boxes:>5}  {layers}")
failing = sum(1 for row in rows for verdict in row[4] if verdict and verdict[1].startswith("FAIL"))
lines.append("")
lines.append(f"drc_windows: {len(rows)} windows hold boxes, {len(rows) - len(unchecked)} judged, "
             f"{len(unchecked)} unchecked, {failing} verdicts with markers of judged rules")

text = "\n".join(lines) + "\n"
print(text, end="")
if arguments.table:
    with open(arguments.table, "w") as stream:
        stream.write(text)

# CSV
if arguments.csv:
    with open(arguments.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        header = ["window", "column", "row", "x0_um", "y0_um", "x1_um", "y1_um", "boxes", "layers"]
        for run in runs:
            header += [f"{run.label}_clip", f"{run.label}_verdict", f"{run.label}_judged_markers",
                       f"{run.label}_stock_markers"]
        writer.writerow(header)
        for window, box, boxes, layers, verdicts in rows:
            row = [grid.index(window), window[0], window[1], f"{box.left:.3f}", f"{box.bottom:.3f}",
                   f"{box.right:.3f}", f"{box.top:.3f}", boxes, layers]
            for verdict in verdicts:
                row += ["", "not judged", "", ""] if verdict is None else list(verdict)
            writer.writerow(row)
