# ------------------------------------------------------------------------------
# views_sdc.py  One mode's constraints merged into one file
# ------------------------------------------------------------------------------

import re
import sys
from pathlib import Path

mode_file = Path(sys.argv[1])
target = Path(sys.argv[2])

banner_rule = "# " + "-" * 78

# The mode file looks for common.sdc beside itself, and sources it. That
# lookup and the source line are replaced by the text of common.sdc, less
# its banner, so that nothing else is read.
mode_lines = mode_file.read_text().splitlines()
source_at = [i for i, line in enumerate(mode_lines) if re.match(r"\s*source\s.*common\.sdc", line)]
if len(source_at) != 1:
    sys.exit(f"{mode_file}: expected one source line for common.sdc, found {len(source_at)}")
source_at = source_at[0]

lookup_at = next((i for i, line in enumerate(mode_lines)
                  if line.startswith("set constraint_dir")), source_at)
while lookup_at > 0 and mode_lines[lookup_at - 1].startswith("#"):
    lookup_at -= 1

common_file = mode_file.parent / "common.sdc"
common_lines = common_file.read_text().splitlines()
if common_lines[0] == banner_rule and common_lines[2] == banner_rule:
    common_lines = common_lines[3:]
while common_lines and not common_lines[0].strip():
    common_lines.pop(0)

merged = mode_lines[:lookup_at] + common_lines + mode_lines[source_at + 1:]

# Banner of the merged file
if merged[0] == banner_rule and merged[2] == banner_rule:
    description = merged[1].split(None, 2)[2]
    merged[1] = f"# {target.name}  {description}, common.sdc merged"

left = [line for line in merged if re.match(r"\s*source\s", line) or "info script" in line]
if left:
    sys.exit(f"{mode_file}: lines that read other files remain: {left}")

target.write_text("\n".join(merged) + "\n")
