#!/usr/bin/env python3
"""Copy of a LEF abstract without its first signal pin."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# Find the first pin that carries a signal and cut it out
for found in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.S | re.M):
    if "USE SIGNAL" in found[0]:
        target.write_text(text[:found.start()] + text[found.end():])
        print(f"dropped pin {found[1]} from {source} into {target}")
        break
else:
    sys.exit(f"error: no signal pin in {source}")
