#!/usr/bin/env python3
"""Copy of a plain SDC without the create_clock line of one clock."""

import re
import sys
from pathlib import Path

source, target, clock = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
lines = source.read_text().splitlines(keepends=True)

# Drop the line that creates the clock and keep every other
pattern = re.compile(rf"^create_clock\s.*-name\s+{re.escape(clock)}\s")
kept = [line for line in lines if not pattern.match(line)]
if len(kept) != len(lines) - 1:
    sys.exit(f"error: {source} has {len(lines) - len(kept)} create_clock lines for {clock}, not one")
target.write_text("".join(kept))
print(f"dropped the clock {clock} from {source} into {target}")
