"""Per-stage digest of the frozen design's build, written once from the release build and checked on every
rebuild before the ECO starts.

    python3 eco/base_digest.py write BUILD FILE STAGE...
    python3 eco/base_digest.py check BUILD FILE

BUILD is the flow build folder (build/ssbs), whose stages carry digest.txt from make stage-digests. Each row
is a stage, a part of its digest (flow/stage_digest.py) or its report without the runtime line, a count and
a SHA-256. The database file's own hash is left out, since it holds the tool's object order.
"""
import hashlib
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from digest_compare import read_digest, report_lines, netlist_sha  # noqa: E402

TOP = os.environ.get("DESIGN_TOP", "ssbs")


def stage_rows(build, stage):
    if stage == "synth":
        return [(stage, "netlist", 1, netlist_sha(os.path.join(build, "synth", f"{TOP}.v")))]
    rows = []
    parts = read_digest(os.path.join(build, stage, "digest.txt"))
    for part, (count, sha) in parts.items():
        if part != "database":
            rows.append((stage, part, count, sha))
    report = report_lines(os.path.join(build, stage, "report.txt"))
    if report is None:
        raise ValueError(f"{build}/{stage}/report.txt is missing")
    rows.append((stage, "report", len(report), hashlib.sha256("".join(report).encode()).hexdigest()))
    return rows


def read_rows(path):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[2].isdigit() or len(fields[3]) != 64:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            rows.append((fields[0], fields[1], int(fields[2]), fields[3]))
    if not rows:
        raise ValueError(f"{path} holds no rows")
    return rows


def main(argv):
    if len(argv) < 4 or argv[1] not in ("write", "check") or (argv[1] == "write" and len(argv) < 5):
        sys.exit(__doc__)
    mode, build, path = argv[1], argv[2], argv[3]
    if mode == "write":
        with open(path, "w") as file:
            for stage in argv[4:]:
                for row in stage_rows(build, stage):
                    file.write("\t".join(str(field) for field in row) + "\n")
        return 0

    expected = read_rows(path)
    stages = list(dict.fromkeys(row[0] for row in expected))
    failed = 0
    for stage in stages:
        try:
            found = {(row[0], row[1]): row for row in stage_rows(build, stage)}
        except (OSError, ValueError) as error:
            print(f"{stage:14s} DIFFERS\n{'':14s} {error}")
            failed += 1
            continue
        findings = []
        for row in (r for r in expected if r[0] == stage):
            other = found.pop((row[0], row[1]), None)
            if other is None:
                findings.append(f"{row[1]}: not in the build")
            elif other != row:
                findings.append(f"{row[1]} differ ({other[2]} against {row[2]} in the release build)")
        findings += [f"{key[1]}: not in the release build" for key in found]
        print(f"{stage:14s} {'equal' if not findings else 'DIFFERS'}")
        for line in findings:
            print(f"{'':14s} {line}")
        failed += bool(findings)
    print(f"{len(stages) - failed} of {len(stages)} stages equal to the release build")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
