"""Power of the hold buffers and of the clock network, from a sign-off run's power/instances.tsv.

Usage: power_shares.py SIGNOFF_RUN_FOLDER

The folder is that of a `signoff run` whose power check ran (power/instances.tsv and report.json). Each row
of instances.tsv is one leaf instance with its internal, switching, leakage and total power in watts on the
workload run. The instances are put in groups by name and cell:

- hold buffers: the hold* instances that repair_timing -hold adds in the tree, global-route and ECO rounds,
  and the hold_guard_* buffers of the second ECO round's port guard;
- clock tree: the tree's own buffers and pads (clk_*), the tree builder's buffers (clkbuf_*) and every
  clock gate (ICG cells, the gate clones among them);
- SRAMs: the fakeram macros, whose power is the run's macro_power_mw figure (Liberty's leakage and
  internal power with the configuration's power.macro_mw, which instances.tsv does not hold);
- fill and taps: filler and tap cells;
- registers, and other cells: the rest, split by whether the cell is a flop or latch.

The clock tree here is the cells that drive clock nets. The sign-off run's own clock_power_mw figure is
printed beside it, and is the clock network as OpenSTA groups it. Any line that does not parse, a missing
column or file, or a sum (the instances other than the SRAMs, and macro_power_mw) that differs from the
run's power_mw by more than 0.1% stops the script.
"""

import csv
import json
import math
import re
import sys
from pathlib import Path

GROUPS = ("hold buffers", "clock tree", "SRAMs", "registers", "other cells", "fill and taps")
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def group_of(instance, cell):
    leaf = instance.rsplit("/", 1)[-1]
    if re.fullmatch(r"hold\d+|hold_guard_\d+", leaf):
        return "hold buffers"
    if leaf.startswith(("clk_", "clkbuf_")) or cell.startswith("ICG"):
        return "clock tree"
    if cell.startswith("fakeram"):
        return "SRAMs"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill and taps"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell):
        return "registers"
    return "other cells"


def fail(message):
    sys.exit(f"power_shares: {message}")


def main():
    if len(sys.argv) != 2:
        fail("usage: power_shares.py SIGNOFF_RUN_FOLDER")
    folder = Path(sys.argv[1])
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            fail(f"{path} is missing")

    figures = json.loads(report.read_text()).get("figures", {})
    for key in ("power_mw", "clock_power_mw", "macro_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report} has no figure {key}")

    sums = {group: [0, 0.0, 0.0, 0.0, 0.0] for group in GROUPS}
    with table.open(newline="") as handle:
        rows = csv.reader(handle, delimiter="\t")
        header = next(rows, None)
        if header != COLUMNS:
            fail(f"{table}: header {header}, expected {COLUMNS}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{table} line {number}: {len(row)} columns: {row}")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"{table} line {number}: a power that is not a number: {row}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                fail(f"{table} line {number}: a power that is negative or not finite: {row}")
            entry = sums[group_of(row[0], row[1])]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value * 1e3

    sram_instances = sums["SRAMs"][4]
    sums["SRAMs"][1:4] = [math.nan, math.nan, math.nan]
    sums["SRAMs"][4] = figures["macro_power_mw"]
    total = sum(entry[4] for entry in sums.values())
    if abs(total - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        fail(f"instances other than the SRAMs and macro_power_mw add up to {total:.3f} mW, the run's power_mw"
             f" is {figures['power_mw']:.3f} mW")

    print(f"POWER SHARES ({folder}, TT, workload run)\n")
    print(f"{'group':<14} {'instances':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>7}")
    print(f"{'':<14} {'':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'(mW)':>9} {'':>7}")
    for group in GROUPS:
        count, internal, switching, leakage, power = sums[group]
        split = "".join(f" {'-' if math.isnan(v) else format(v, '.3f'):>9}" for v in (internal, switching, leakage))
        print(f"{group:<14} {count:>9,}{split} {power:>9.3f} {100 * power / total:>6.1f}%")
    print(f"{'total':<14} {sum(entry[0] for entry in sums.values()):>9,} {'':>9} {'':>9} {'':>9} {total:>9.3f}")
    print(f"\nSRAMs: {sram_instances:.3f} mW in instances.tsv, {figures['macro_power_mw']:.3f} mW with power.macro_mw"
          " (internal, switching and leakage not split)")
    hold_count = sums["hold buffers"][0]
    if hold_count:
        print(f"per hold buffer: {1e3 * sums['hold buffers'][4] / hold_count:.3f} uW")
    print(f"sign-off's clock_power_mw (OpenSTA's clock group): {figures['clock_power_mw']:.3f} mW")


if __name__ == "__main__":
    main()
