# ------------------------------------------------------------------------------
# views_check.py  Presence, SPEF headers and model arcs of the views
# ------------------------------------------------------------------------------

import os
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

folder = Path(sys.argv[1])
design = sys.argv[2]
untimed_allowed = os.environ.get("VIEWS_UNTIMED_PINS", "").split()
failures = 0


def fail(message):
    global failures
    print(f"FAIL views: {message}")
    failures += 1


# A pin is timed when a timing group sits under it or names it as its
# related pin. Bus bits are matched to the allowed list by the bus name.
def check_model(name, path):
    pins = []
    timed = set()
    pin = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            pins.append(pin)
        elif pin and re.match(r"\s*timing\s*\(", line):
            timed.add(pin)
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?', line)
        if match:
            timed.update(match.group(1).split())

    untimed = [pin for pin in pins if pin not in timed]
    unexpected = [pin for pin in untimed
                  if not any(fnmatch(pin.split("[")[0], pattern) for pattern in untimed_allowed)]
    print(f"{name}: {len(pins)} pins, {len(pins) - len(untimed)} timed, "
          f"{len(untimed) - len(unexpected)} untimed as allowed")
    if unexpected:
        fail(f"{name} has no arcs on {' '.join(unexpected)}")


# A SPEF is named with its capacitance unit, as frogmouth_slow.spef=1.12
for entry in sys.argv[3:]:
    name, _, c_unit = entry.partition("=")
    path = folder / name
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{name} is missing or empty")
        continue
    if name.endswith(".lib"):
        check_model(name, path)
        continue
    if not c_unit:
        print(f"{name}: {path.stat().st_size} bytes")
        continue

    header = {}
    nets = 0
    with path.open() as spef:
        for line in spef:
            if line.startswith("*D_NET "):
                nets += 1
            elif not nets and re.match(r"\*(DESIGN|C_UNIT) ", line):
                key, value = line.split(None, 1)
                header[key] = value.strip()

    if header.get("*DESIGN") != f'"{design}"':
        fail(f"{name} names design {header.get('*DESIGN')}, not {design}")
    if header.get("*C_UNIT") != f"{c_unit} PF":
        fail(f"{name} has C_UNIT {header.get('*C_UNIT')}, not {c_unit} PF")
    if nets == 0:
        fail(f"{name} holds no D_NET entries")
    print(f"{name}: design {header.get('*DESIGN')}, C_UNIT {header.get('*C_UNIT')}, {nets} nets")

if failures:
    sys.exit(1)
