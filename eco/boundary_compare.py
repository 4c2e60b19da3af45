"""Compares the ECO's boundary report with the frozen design's, corner by corner.

    python3 eco/boundary_compare.py BASE_DIR ECO_DIR [LIMIT_PS]

Each folder holds ss.txt and ff.txt from flow/boundary_report.tcl. Every figure of the CLOCKS and PORT SLACK
sections must lie within LIMIT_PS (0.5) of the base's, except the interrupt row, which the ECO changes. A
section, row or figure missing on either side fails.
"""
import os
import re
import sys

SECTIONS = ("CLOCKS (ps)", "PORT SLACK (ps)")
CHANGED_ROWS = ("interrupt",)


def figures(path):
    rows = {}
    section = None
    with open(path) as file:
        for line in file:
            line = line.rstrip("\n")
            if line in SECTIONS:
                section = line
                continue
            if not line.strip():
                section = None if section and rows.get(section) else section
                continue
            if section is None or line.startswith(("clock ", "ports ")):
                continue
            numbers = re.findall(r"(?<![\w\[.])-?\d+\.\d+(?![\w\]])", line)
            label = re.split(r"\s+(?=-?\d)", line.strip(), maxsplit=1)[0]
            if numbers:
                rows.setdefault(section, {})[label] = [float(number) for number in numbers]
    for name in SECTIONS:
        if name not in rows:
            raise ValueError(f"{path}: no section {name}")
    return rows


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    base_dir, eco_dir = argv[1], argv[2]
    limit = float(argv[3]) if len(argv) > 3 else 0.5
    failed = 0
    for corner in ("ss", "ff"):
        try:
            base = figures(os.path.join(base_dir, f"{corner}.txt"))
            eco = figures(os.path.join(eco_dir, f"{corner}.txt"))
        except (OSError, ValueError) as error:
            print(f"{corner.upper()}: {error}")
            failed += 1
            continue
        for section in SECTIONS:
            labels = sorted(set(base[section]) | set(eco[section]))
            for label in labels:
                if label not in base[section] or label not in eco[section]:
                    print(f"{corner.upper()} {section}: '{label}' in one report only")
                    failed += 1
                    continue
                before, after = base[section][label], eco[section][label]
                changed = any(label.startswith(row) for row in CHANGED_ROWS)
                worst = max(abs(a - b) for a, b in zip(before, after)) if len(before) == len(after) else None
                if worst is None:
                    verdict = "FAIL (figures differ in number)"
                elif changed:
                    verdict = "changed by the ECO"
                elif worst > limit:
                    verdict = f"FAIL (more than {limit} ps)"
                else:
                    verdict = "within limit" if worst else "equal"
                print(f"{corner.upper()} {label:60s} {' '.join(f'{v:g}' for v in before):>30s} -> "
                      f"{' '.join(f'{v:g}' for v in after):30s} {verdict}")
                failed += verdict.startswith("FAIL")
    print("BOUNDARY COMPARE " + ("FAIL" if failed else "PASS") + f": limit {limit} ps, interrupt row excepted")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
