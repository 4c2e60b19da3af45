"""Compare two builds stage by stage, from the digests that flow/stage_digest.py wrote.

    python3 flow/digest_compare.py BUILD_A BUILD_B STAGE...

BUILD_A and BUILD_B are flow build folders (build/ssbs). For each stage, in the order given, the digest
files and the stage reports are compared, once the stage's list of input hashes (inputs.sha256, which
flow/flow.mk writes) is found equal in both, leaving out the databases of earlier stages, which are judged
by their own stage's comparison; give every stage from the first that differs, so that none is skipped. A stage is equal when every part of its digest but the file's
own hash is equal, and its reports are; a database file that differs is printed as a note, since the file
also holds the order in which the tool created its objects (flow/stage_digest.py lists the parts). The
synthesis stage has no database: its netlist is compared.
A report's runtime line is left out of the comparison, and nothing else. A stage that either build lacks, or
whose digest is missing or cannot be read, fails the comparison, as does any part that differs. Exit status
0 only when every stage given is equal in both builds.
"""
import hashlib
import os
import sys

PARTS = ("database", "instances", "connectivity", "wires", "guides", "supply wires", "pins", "access points")


def read_digest(path):
    parts = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in PARTS or not fields[1].isdigit() or len(fields[2]) != 64:
                raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
            parts[fields[0]] = (int(fields[1]), fields[2])
    missing = [p for p in PARTS if p not in parts]
    if missing:
        raise ValueError(f"{path}: no line for {', '.join(missing)}")
    return parts


def report_lines(path):
    if not os.path.exists(path):
        return None
    with open(path) as file:
        return [line for line in file if not line.startswith("runtime ")]


def netlist_sha(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def stage_inputs(build, stage):
    """The stage's input hashes, without the databases of earlier stages: those are judged by their own
    stage's digest, since a database file can differ in its bytes where every part agrees."""
    path = os.path.join(build, stage, "inputs.sha256")
    if not os.path.exists(path):
        return None
    with open(path) as file:
        lines = [line for line in file if line.strip()]
    return [line for line in lines if not line.rstrip().endswith(".odb")]


def compare_stage(build_a, build_b, stage, top):
    """Returns the findings, empty when the stage is equal, and the notes."""
    inputs = [stage_inputs(b, stage) for b in (build_a, build_b)]
    if None in inputs:
        return [f"no list of stage inputs in {b}/{stage}" for b, i in zip((build_a, build_b), inputs) if i is None], []
    if inputs[0] != inputs[1]:
        return ["the builds ran this stage from different inputs (inputs.sha256)"], []
    if stage == "synth":
        paths = [os.path.join(b, "synth", f"{top}.v") for b in (build_a, build_b)]
        missing = [p for p in paths if not os.path.exists(p)]
        if missing:
            return [f"missing {p}" for p in missing], []
        return ([] if netlist_sha(paths[0]) == netlist_sha(paths[1]) else ["netlist differs"]), []
    findings = []
    digests = []
    for build in (build_a, build_b):
        path = os.path.join(build, stage, "digest.txt")
        try:
            digests.append(read_digest(path))
        except (OSError, ValueError) as error:
            findings.append(str(error))
    notes = []
    if len(digests) == 2:
        for part in PARTS:
            (count_a, sha_a), (count_b, sha_b) = digests[0][part], digests[1][part]
            if sha_a == sha_b:
                continue
            if part == "database":
                notes.append("database files differ in their bytes (object order; see flow/stage_digest.py)")
            else:
                findings.append(f"{part} differ ({count_a} against {count_b})")
    reports = [report_lines(os.path.join(b, stage, "report.txt")) for b in (build_a, build_b)]
    if (reports[0] is None) != (reports[1] is None):
        findings.append("report.txt in one build only")
    elif reports[0] is not None and reports[0] != reports[1]:
        changed = [f"'{a.strip()}' against '{b.strip()}'" for a, b in zip(*reports) if a != b]
        findings.append("report differs: " + (changed[0] if changed else "in length"))
    return findings, notes


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    build_a, build_b, stages = argv[1], argv[2], argv[3:]
    top = os.environ.get("DESIGN_TOP", "ssbs")
    failed = 0
    for stage in stages:
        findings, notes = compare_stage(build_a, build_b, stage, top)
        print(f"{stage:14s} {'equal' if not findings else 'DIFFERS'}")
        for line in findings + notes:
            print(f"{'':14s} {line}")
        failed += bool(findings)
    print(f"{len(stages) - failed} of {len(stages)} stages equal")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
