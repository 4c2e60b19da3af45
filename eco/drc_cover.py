"""Counts the DRC windows that hold an ECO box (eco/drc_targets.py) and which of them the draws covered.

    python3 eco/drc_cover.py DIE.gds TARGETS.txt SIGNOFF_OUT [SIGNOFF_OUT ...]

Fails when a draw's drc check failed or a window that holds a new cell or a touched wire was not drawn.
"""
import math
import os
import sys
from pathlib import Path

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from drc_windows import die_grid, drawn_tiles  # noqa: E402

if len(sys.argv) < 4:
    sys.exit(__doc__)
grid = die_grid(sys.argv[1])
die_box, columns, rows, tile_width, tile_height = grid

targets = {}
with open(sys.argv[2]) as file:
    for number, line in enumerate(file, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"drc_cover: {sys.argv[2]}:{number}: cannot read '{line.rstrip()}'")
        kind, name = fields[:2]
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        for column in range(max(0, math.floor((x0 - die_box.left) / tile_width)),
                            min(columns - 1, math.floor((x1 - die_box.left) / tile_width)) + 1):
            for row in range(max(0, math.floor((y0 - die_box.bottom) / tile_height)),
                             min(rows - 1, math.floor((y1 - die_box.bottom) / tile_height)) + 1):
                targets.setdefault((column, row), set()).add(kind)
if not targets:
    sys.exit(f"drc_cover: {sys.argv[2]} holds no boxes")

covered = set()
failed = False
print(f"{len(targets)} of {columns * rows} windows hold a new cell or a touched wire")
for folder in map(Path, sys.argv[3:]):
    drawn, check = drawn_tiles(folder, grid)
    hits = (drawn & set(targets)) - covered
    covered |= drawn & set(targets)
    violations = check.get("figures", {}).get("drc_violations", {}).get("value")
    if check["status"] != "pass" or violations != 0:
        failed = True
    print(f"{folder.name}: {check['status']}, {violations} violations, {len(hits)} more ECO windows drawn, "
          f"{len(covered)} of {len(targets)} so far")

missing = sorted(set(targets) - covered)
for column, row in missing:
    print(f"not drawn: window ({column}, {row}) at x {die_box.left + column * tile_width:.1f}, "
          f"y {die_box.bottom + row * tile_height:.1f} um, holding {', '.join(sorted(targets[(column, row)]))}")
print(f"DRC COVER {'PASS' if not missing and not failed else 'FAIL'}: {len(covered)} of {len(targets)} ECO windows drawn")
sys.exit(1 if missing or failed else 0)
