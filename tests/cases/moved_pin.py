#!/usr/bin/env python3
"""Copy of a placed DEF with vox_valid moved from the east to the west edge."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Find the pin's statement and put its place at x = 0
found = re.search(r"(- vox_valid \+ NET vox_valid .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )(\w+)", text, re.S)
if not found:
    sys.exit(f"error: no placed vox_valid pin in {source}")
moved = found[1] + "0" + found[3] + "E"
target.write_text(text[:found.start()] + moved + text[found.end():])
print(f"moved vox_valid from x {int(found[2]) / 1000:.1f} um to the west edge in {target}")
