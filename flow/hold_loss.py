"""What a route took from hold: joins two sides written by flow/hold_loss.tcl.

    python3 flow/hold_loss.py BEFORE.tsv AFTER.tsv BEFORE.spef AFTER.spef TOUCHED.txt MARGIN_PS

AFTER.tsv holds the endpoints below the margin after the route, BEFORE.tsv the same endpoints timed on the
database that the round repaired, with the SPEF it repaired on. TOUCHED.txt lists the nets that have no
wires in the round's database (removed or added by the round). For each endpoint the table gives both
slacks and, for each net of the path whose total capacitance moved by 0.1 fF or more between the two
SPEFs, the change and whether the round touched the net. The last lines count the untouched nets whose capacitance moved anywhere in the block. A table line
that cannot be read, an endpoint missing on one side, or a SPEF without nets stops the script.
"""
import re
import sys


def read_table(path):
    rows = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[1])
            except (IndexError, ValueError):
                sys.exit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows[fields[0]] = (slack, fields[2:])
    return rows


def read_spef_caps(path):
    """Total capacitance of each net in fF, by name with escapes removed."""
    names, caps, scale = {}, {}, None
    map_line = re.compile(r"^\*(\d+)\s+(\S+)\s*$")
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                caps[names.get(key, key).replace("\\", "")] = float(total)
            elif not caps:
                match = map_line.match(line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
    if scale is None or not caps:
        sys.exit(f"{path}: no *C_UNIT or no *D_NET")
    return {name: cap * scale for name, cap in caps.items()}


def main(argv):
    if len(argv) != 7:
        sys.exit(__doc__)
    before, after = read_table(argv[1]), read_table(argv[2])
    caps_before, caps_after = read_spef_caps(argv[3]), read_spef_caps(argv[4])
    with open(argv[5]) as file:
        touched = {line.strip().replace("\\", "") for line in file if line.strip()}
    margin = float(argv[6])
    missing = [end for end in after if end not in before]
    if missing:
        sys.exit(f"{len(missing)} endpoints not timed before the route, such as {missing[0]}")

    print(f"hold endpoints below {margin:.1f} ps at FF after the route: {len(after)}")
    for end, (slack_after, nets) in sorted(after.items(), key=lambda item: item[1][0]):
        slack_before = before[end][0]
        print(f"\n{end}: {slack_before:+.2f} ps before the route, {slack_after:+.2f} ps after "
              f"({slack_after - slack_before:+.2f} ps)")
        for net in nets:
            key = net.replace("\\", "")
            if key not in caps_before or key not in caps_after:
                side = "before" if key not in caps_before else "after"
                print(f"  {net}: not in the SPEF {side} the route")
                continue
            change = caps_after[key] - caps_before[key]
            if abs(change) >= 0.1:
                state = "touched by the round" if key in touched else "not touched by the round"
                print(f"  {net}: {caps_before[key]:.2f} to {caps_after[key]:.2f} fF ({change:+.2f}), {state}")

    moved = [(caps_after[n] - caps_before[n], n) for n in caps_after
             if n in caps_before and n not in touched and abs(caps_after[n] - caps_before[n]) >= 0.5]
    lighter = sum(1 for change, _ in moved if change < 0)
    print(f"\nnets that the round did not touch, whose capacitance moved by 0.5 fF or more: {len(moved)} "
          f"({lighter} lighter, {len(moved) - lighter} heavier)")
    for change, net in sorted(moved)[:5]:
        print(f"  {net}: {change:+.2f} fF")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
