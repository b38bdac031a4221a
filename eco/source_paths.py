#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# source_paths.py  Design description of a patched source copy
# ------------------------------------------------------------------------------

import json
import sys
from pathlib import Path

description_path = Path(sys.argv[1])
copy = sys.argv[2]
root = description_path.parent

# Files that the copy holds are named in it, the rest where they lie
def moved(name):
    return f"{copy}/{name}" if (root / name).exists() else name

description = json.loads(description_path.read_text())
description["files"] = [moved(name) for name in description["files"]]
description["inc"] = [moved(name) for name in description.get("inc", [])]
bench = description["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench.get("inc", [])]
description_path.write_text(json.dumps(description, indent=2) + "\n")
