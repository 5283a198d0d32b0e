"""Writes the design description of a patched copy of the sources: the copy's own description with every
file of the copy named from the project's root, and every file that the copy lacks kept as it is.

usage: copy_design.py COPY/design.json TARGET.json
"""
import json
import os
import sys

source, target = sys.argv[1], sys.argv[2]
folder = os.path.dirname(source)
design = json.load(open(source))


def relocate(path):
    copied = os.path.join(folder, path)
    return copied if os.path.exists(copied) else path


design["files"] = [relocate(path) for path in design["files"]]
design["bench"]["files"] = [relocate(path) for path in design["bench"]["files"]]
with open(target + ".new", "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
os.replace(target + ".new", target)
