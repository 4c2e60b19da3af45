"""Writes the ECO copy's design.json: every file that the copy holds is named by its path in the copy."""
import json
import os
import sys

copy_dir = sys.argv[1]
with open(os.path.join(copy_dir, "design.json")) as file:
    design = json.load(file)


def in_copy(path):
    copied = os.path.join(copy_dir, path)
    return copied if os.path.exists(copied) else path


design["files"] = [in_copy(path) for path in design["files"]]
design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
design["model"] = in_copy(design["model"])
moved = [path for path in design["files"] + design["bench"]["files"] + [design["model"]] if path.startswith(copy_dir)]
if not moved:
    sys.exit(f"eco/design_copy.py: {copy_dir} holds none of the design's files")

with open(os.path.join(copy_dir, "design.json"), "w") as file:
    json.dump(design, file, indent=2)
    file.write("\n")
