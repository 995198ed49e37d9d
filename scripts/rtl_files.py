#!/usr/bin/env python3
"""Print the RTL files of the design in the order that its design JSON gives; nothing if there is none."""
import json
import os

for path in ("designs/bioko_dce.json", "design.json"):
    if os.path.exists(path):
        files = json.load(open(path)).get("files") or []
        print(" ".join(name for name in files if name.startswith("rtl/")))
        break
