#!/usr/bin/env python3
"""Copy of the derate set-up with one SRAM corner ratio raised by 0.01."""

import re
import sys
from pathlib import Path

source, target, variable = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
text = source.read_text()

# Find the variable's one setting and raise its value
found = list(re.finditer(rf"^(\s*set\s+{variable}\s+)(\S+)\s*$", text, re.M))
if len(found) != 1:
    sys.exit(f"error: {source} sets {variable} {len(found)} times, not once")
value = float(found[0][2])
changed = f"{value + 0.01:.3f}"
target.write_text(text[:found[0].start()] + found[0][1] + changed + text[found[0].end():])
print(f"set {variable} from {found[0][2]} to {changed} in {target}")
