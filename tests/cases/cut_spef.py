#!/usr/bin/env python3
"""Copy of a SPEF file that ends after half of its nets."""

import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines(keepends=True)

# Keep the header and the first half of the net sections
starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
if len(starts) < 2:
    sys.exit(f"error: {source} has {len(starts)} nets")
end = starts[len(starts) // 2]
target.write_text("".join(lines[:end]))
print(f"kept {len(starts) // 2} of {len(starts)} nets of {source} in {target}")
