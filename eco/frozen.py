"""Writes the rebind configuration's frozen table from the cells that the ECO removed."""
import sys

removed_path, target = sys.argv[1], sys.argv[2]
removed = [line.strip() for line in open(removed_path) if line.strip()]
lines = [
    "# written by make from the cells that the rebind ECO removed (eco/frozen.py), do not edit",
    "[frozen]",
    'start = "$flow/eco/texel_cache.def"',
    'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
    'reason = "release 1.1 is a functional ECO on release 1.0\'s routed layout; the listed start cells are the '
    "gates and hold buffers that fed only the old next state of the changed registers, removed once nothing "
    'read them"',
    "except = [",
]
lines += ['  "%s",' % name.replace("\\", "\\\\") for name in removed]
lines.append("]")
with open(target, "w") as output:
    output.write("\n".join(lines) + "\n")
