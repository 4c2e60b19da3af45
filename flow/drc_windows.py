import json
import math
import statistics
import sys
from pathlib import Path

import klayout.db as kdb

WINDOW_UM = 10.0


def drc_check(report):
    checks = report["checks"]
    if isinstance(checks, dict):
        return checks.get("drc")
    return next((check for check in checks if check.get("name") == "drc"), None)


# A window holds every shape that touches one tile of the die and its surroundings, whole, so long wires and
# cells at its edge reach into other tiles. The tile that the most shapes touch names the window.
def window_tile(path, tile_width, tile_height, columns, rows):
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.top_cell()
    votes = {}
    shapes = 0
    for layer in layout.layer_indexes():
        iterator = top.begin_shapes_rec(layer)
        while not iterator.at_end():
            box = iterator.shape().dbbox().transformed(iterator.dtrans())
            iterator.next()
            first_column = max(0, math.floor(box.left / tile_width))
            last_column = min(columns - 1, math.floor(box.right / tile_width))
            first_row = max(0, math.floor(box.bottom / tile_height))
            last_row = min(rows - 1, math.floor(box.top / tile_height))
            if (last_column - first_column + 1) * (last_row - first_row + 1) > 4:
                continue
            shapes += 1
            for column in range(first_column, last_column + 1):
                for row in range(first_row, last_row + 1):
                    votes[(column, row)] = votes.get((column, row), 0) + 1
    if shapes < 3:
        sys.exit(f"drc_windows: {path} holds too few local shapes to place it")
    return max(votes, key=lambda tile: (votes[tile], tile))


def die_grid(path):
    die = kdb.Layout()
    die.read(str(path))
    die_box = die.top_cell().dbbox()
    columns = math.ceil(die_box.width() / WINDOW_UM)
    rows = math.ceil(die_box.height() / WINDOW_UM)
    return die_box, columns, rows, die_box.width() / columns, die_box.height() / rows


def drawn_tiles(folder, grid):
    """The tiles that a sign-off run's DRC drew, and its drc check."""
    _, columns, rows, tile_width, tile_height = grid
    report = json.loads((folder / "report.json").read_text())
    check = drc_check(report)
    if check is None:
        sys.exit(f"drc_windows: {folder} has no drc check")
    windows = sorted((folder / "drc").glob("window*.gds"))
    if not windows:
        sys.exit(f"drc_windows: {folder} has no windows")
    drawn = {window_tile(path, tile_width, tile_height, columns, rows) for path in windows}
    if len(drawn) != len(windows):
        sys.exit(f"drc_windows: {folder} has {len(windows)} windows on {len(drawn)} tiles")
    return drawn, check


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: python3 flow/drc_windows.py DIE.gds SIGNOFF_OUT [SIGNOFF_OUT ...]")

    grid = die_grid(sys.argv[1])
    die_box, columns, rows = grid[:3]

    covered = set()
    failed = False
    print(f"die {die_box.width():.2f} x {die_box.height():.2f} um, {columns} x {rows} = {columns * rows} windows")
    for folder in map(Path, sys.argv[2:]):
        drawn, check = drawn_tiles(folder, grid)
        new = drawn - covered
        covered |= drawn
        figures = check.get("figures", {})
        violations = figures.get("drc_violations", {}).get("value")
        stock = figures.get("drc_stock_markers", {}).get("value")
        if check["status"] != "pass" or violations != 0:
            failed = True
        print(f"{folder.name}: {check['status']}, {len(drawn)} windows ({len(new)} not drawn before), "
              f"{violations} violations, {stock} stock markers")
        for item in check.get("items", []):
            if item["status"] != "pass":
                print(f"  {item['status']} {item['name']}: {item['text']}")

    print(f"windows covered together: {len(covered)} of {columns * rows}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
