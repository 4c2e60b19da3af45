import re
import statistics
import sys
from collections import Counter, defaultdict

PIN_FIELDS = ["chain", "pin", "slack", "check_skew", "nominal_skew", "launch_clock", "capture_clock",
              "launch_kind", "capture_kind", "start", "end", "parting", "gate"]


def fail(message):
    sys.exit(f"hold_trace.py: {message}")


def read_table(path):
    databases = None
    references = []
    buffers = {}
    pins = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "database" and len(fields) == 4:
                databases = fields[1:]
            elif kind == "reference" and len(fields) == 3:
                references.append(fields[1:])
            elif kind == "buffer" and len(fields) == 4:
                buffers[fields[1]] = (fields[2], fields[3])
            elif kind == "pin" and len(fields) == len(PIN_FIELDS) + 1:
                row = dict(zip(PIN_FIELDS, fields[1:]))
                try:
                    for key in ("slack", "check_skew", "nominal_skew"):
                        row[key] = float(row[key])
                except ValueError:
                    fail(f"{path}:{number}: line not parsed: {line.rstrip()}")
                pins.append(row)
            else:
                fail(f"{path}:{number}: line not parsed: {line.rstrip()}")
    if databases is None or not buffers or not pins:
        fail(f"{path} has no databases, buffers or served pins")
    return databases, references, buffers, pins


# A clock-tree instance by the part of its name ahead of the first number (clk_quadrant_2 is clk_quadrant).
def stem(name):
    return re.match(r"(.*?)(_\d.*)?$", name).group(1)


def group_of(row):
    if "cfg_clk" in (row["launch_clock"], row["capture_clock"]):
        return "cfg_clk paths"
    if row["launch_kind"] == "input port":
        return f"{row['launch_clock']} input ports"
    clocked = ("register", "latch", "SRAM")
    if row["launch_kind"] in clocked and row["capture_kind"].split()[0] in clocked:
        clock = row["launch_clock"]
        if row["gate"] == "1":
            return f"{clock} register pairs on one clock gate"
        name = row["parting"]
        if stem(name) == name:
            return f"{clock} register pairs parting at {name}"
        return f"{clock} register pairs parting at {stem(name)}_*"
    return "other"


def kind_label(row):
    capture = row["capture_kind"]
    capture = {"register D": "D", "register SI": "scan input (SI)", "latch D": "lockup latch D"}.get(capture, bus(capture))
    clock = row["launch_clock"]
    if row["capture_clock"] != clock:
        clock = f"{clock} to {row['capture_clock']}"
    return f"{clock} {row['launch_kind']} to {capture}"


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def median(values):
    if not values:
        return "-"
    value = round(statistics.median(values), 1)
    return f"{value:+.1f}" if value else "0.0"


def table(title, headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    lines = [title, ""]
    for cells in [headings, ["-" * width for width in widths]] + rows:
        lines.append("  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                               for index, (cell, width) in enumerate(zip(cells, widths))))
    return lines + [""]


def summary(rows, shares):
    return [f"{len(rows):,}", f"{round(sum(shares[id(row)] for row in rows)):,}",
            median([row["slack"] for row in rows]), median([row["check_skew"] for row in rows]),
            median([row["nominal_skew"] for row in rows])]


def main():
    if len(sys.argv) != 5:
        fail("usage: hold_trace.py TABLE LABEL MARGIN_PS REPORT")
    path, label, margin, report = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    (before, after, parasitics), references, buffers, pins = read_table(path)

    # Chain buffers split evenly among served pins
    chains = defaultdict(list)
    for name, (master, root) in buffers.items():
        chains[root].append(name)
    served = Counter(row["chain"] for row in pins)
    if set(served) != set(chains):
        fail(f"{path}: chains with buffers and chains with served pins differ")
    shares = {id(row): len(chains[row["chain"]]) / served[row["chain"]] for row in pins}

    masters = Counter(master for master, root in buffers.values())
    lengths = Counter(len(names) for names in chains.values())
    below = sum(1 for row in pins if row["slack"] < margin)
    older = sum(1 for row in pins if row["pin"].startswith("hold") and row["pin"].split("/")[0] not in buffers)
    lines = [f"HOLD BUFFERS ({label}, FF)", "",
             f"before {before}", f"after  {after}", f"timed on {parasitics}"]
    lines += [f"{clock} budgets refer to {pin}" for clock, pin in references]
    lines += ["",
              f"{len(buffers):,} buffers ({', '.join(f'{count:,} {name}' for name, count in masters.most_common())})",
              f"{len(chains):,} chains, {lengths[1]:,} of them a single buffer, longest {max(lengths)}",
              f"{len(pins):,} served pins, {below:,} of them below the {margin:g} ps margin without their buffers",
              f"{older:,} served pins are inputs of hold buffers from an earlier round",
              ""]

    headings = ["group", "served pins", "buffers", "slack (ps)", "check skew (ps)", "nominal skew (ps)"]
    groups = defaultdict(list)
    for row in pins:
        groups[group_of(row)].append(row)
    pairs = sorted((name for name in groups if " register pairs " in name),
                   key=lambda name: -sum(shares[id(row)] for row in groups[name]))
    order = pairs + [name for name in ("cfg_clk paths", "clk input ports", "other") if name in groups]
    order += sorted(set(groups) - set(order))
    rows = [[name] + summary(groups[name], shares) for name in order]
    rows.append(["total", f"{len(pins):,}", f"{len(buffers):,}", "", "", ""])
    lines += table("By group (medians without the buffers)", headings, rows)

    kinds = defaultdict(list)
    for row in pins:
        kinds[kind_label(row)].append(row)
    order = sorted(kinds, key=lambda name: -sum(shares[id(row)] for row in kinds[name]))
    lines += table("By launch and capture", ["launch, capture"] + headings[1:],
                   [[name] + summary(kinds[name], shares) for name in order])

    ports = defaultdict(list)
    for row in pins:
        if row["launch_kind"] == "input port":
            ports[(bus(row["start"]), "in", row["launch_clock"])].append(row)
        if row["capture_kind"] == "output port":
            ports[(bus(row["end"]), "out", row["capture_clock"])].append(row)
    if ports:
        order = sorted(ports, key=lambda key: -sum(shares[id(row)] for row in ports[key]))
        lines += table("By port", ["port", "direction", "clock"] + headings[1:],
                       [list(key) + summary(ports[key], shares) for key in order])

    text = "\n".join(lines)
    print(text)
    with open(report, "w") as file:
        file.write(text + "\n")


main()
