#!/usr/bin/env python3
import pathlib
import re
import sys

rtl = pathlib.Path(sys.argv[1])
top = sys.argv[2]
package = "whitener_pkg"

sources = {path.stem: path.read_text() for path in sorted(rtl.glob("*.sv"))}
if top not in sources:
    sys.exit(f"rtl_files.py: no file for module {top}")

# A module is used where its name starts an instantiation, with or
# without a parameter list.
used = {top}
pending = [top]
while pending:
    text = re.sub(r"//.*", "", sources[pending.pop()])
    for name in sources:
        if name not in used and re.search(rf"\b{name}\s*(#\s*\(|[A-Za-z_]\w*\s*\()", text):
            used.add(name)
            pending.append(name)

files = [rtl / f"{name}.sv" for name in sorted(used)]
if package in sources:
    files.insert(0, rtl / f"{package}.sv")
print(" ".join(str(path) for path in files))
