# Hand-off GDS read back in KLayout

import os
import sys
from collections import Counter

import klayout.db as db

variables = globals()
level = variables.get("level", "")
gds = variables.get("gds", "")
result = variables.get("result", "")
slice_gds = variables.get("slice_gds", "")
mixed_runs = variables.get("mixed_runs", "") == "1"
failures = 0

os.makedirs(os.path.dirname(result) or ".", exist_ok=True)
results = open(result, "w")


def record(status, kind, file, detail):
    global failures
    line = f"{status} {kind} {os.path.basename(file)}: {detail}"
    print(f"handoff: {line}", flush=True)
    results.write(line + "\n")
    results.flush()
    if status == "FAIL":
        failures += 1


def finish():
    results.close()
    sys.exit(1 if failures else 0)


def read(file):
    print(f"handoff: reading {file}", flush=True)
    layout = db.Layout()
    layout.read(file)
    return layout


# Empty cells within a cell's hierarchy, with their names
def empty_cells(layout, cell):
    names = set()
    for index in [cell.cell_index()] + list(cell.called_cells()):
        child = layout.cell(index)
        if child.bbox().empty():
            names.add(child.name)
    return sorted(names)


# Read the layout and find its one top cell
try:
    layout = read(gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        raise ValueError(f"top cells {tops}, expected only {level}")
except Exception as error:
    record("FAIL", "gds", gds, str(error).splitlines()[0])
    finish()
top = layout.top_cell()
dbu = layout.dbu
box = top.bbox()

# Count the placed cells by kind, and the cells without layout, which only the kit's SRAM abstracts may be
placed = Counter()
for instance in top.each_inst():
    name = instance.cell.name
    kind = next((prefix for prefix in ("FILLER", "DECAP", "TAPCELL", "VIA_") if name.startswith(prefix)), "logic")
    if name.startswith("fakeram7_") or name == "pre_slice":
        kind = "macro"
    placed[kind] += instance.size()
empty = empty_cells(layout, top)
unexpected = [name for name in empty if not name.startswith("fakeram7_")]
detail = (f"top cell {level}, {layout.cells()} cells, {box.width() * dbu:.3f} x {box.height() * dbu:.3f} um; "
          f"{placed['logic']} logic cells, {placed['macro']} macros, {placed['FILLER']} FILLER, {placed['DECAP']} DECAP "
          f"and {placed['TAPCELL']} TAPCELL cells, {placed['VIA_']} vias; cells without layout: {', '.join(empty) or 'none'}")
record("FAIL" if unexpected else "PASS", "gds", gds, detail)

# The top's copy of the slice must be the slice that is handed off
if slice_gds:
    try:
        slice_layout = read(slice_gds)
        handed = slice_layout.top_cell()
        inside = layout.cell("pre_slice")
        if inside is None:
            raise ValueError(f"no pre_slice cell in {os.path.basename(gds)}")
        used = (inside.bbox().width() * dbu, inside.bbox().height() * dbu, inside.child_instances())
        given = (handed.bbox().width() * slice_layout.dbu, handed.bbox().height() * slice_layout.dbu,
                 handed.child_instances())
    except Exception as error:
        record("FAIL", "slice", gds, f"cannot compare with {slice_gds}: {str(error).splitlines()[0]}")
        finish()
    detail = (f"pre_slice in {os.path.basename(gds)} is {used[0]:.3f} x {used[1]:.3f} um with {used[2]} instances; "
              f"in {os.path.basename(slice_gds)} {given[0]:.3f} x {given[1]:.3f} um with {given[2]} instances")
    if all(abs(a - b) < 1e-6 for a, b in zip(used, given)):
        record("PASS", "slice", gds, detail)
    elif mixed_runs:
        record("MIXED", "slice", gds, detail)
    else:
        record("FAIL", "slice", gds, detail + " (MIXED_RUNS=1 accepts a top built on another slice)")

finish()
