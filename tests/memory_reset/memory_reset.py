#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# memory_reset.py  SRAM inputs against asynchronously asserted resets
# ------------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

MACRO = re.compile(r"^RM_IHPSG13_")
CLOCK_PINS = {"A_CLK", "B_CLK", "A_BIST_CLK", "B_BIST_CLK"}
TIED_PINS = {"A_DLY", "B_DLY"}
ENABLE_PINS = {"A_MEN", "B_MEN", "A_BIST_MEN", "B_BIST_MEN"}
STOP_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1", "$check"}

# Yosys cells that hold state, and the port of each that clears it at once
STATE_CELLS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch",
               "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
               "$adlatch", "$dlatchsr"}
CLEAR_PORTS = {"$adff": ["ARST"], "$adffe": ["ARST"], "$aldff": ["AD", "ALOAD"],
               "$aldffe": ["AD", "ALOAD"], "$dffsr": ["SET", "CLR"],
               "$dffsre": ["SET", "CLR"], "$adlatch": ["ARST"], "$dlatchsr": ["SET", "CLR"]}


def fail(message):
    print(f"FAIL memory reset: {message}")
    sys.exit(1)


# ==============================================================================
# Elaboration
# ==============================================================================

def elaborate(files, top, work):
    if shutil.which("yosys") is None:
        fail("yosys is not installed")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    refs = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    libs = [refs / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
            refs / "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
    libs += sorted((refs / "sg13g2_sram/lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))
    for lib in libs:
        if not lib.is_file():
            fail(f"{lib} is missing")

    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "elaborated.json"
    script = [f"read_liberty -lib {lib}" for lib in libs]
    script += [f"read_slang --top {top} " + " ".join(str(f) for f in files),
               f"hierarchy -top {top}", "proc", "flatten", "opt_clean",
               f"write_json {netlist}"]
    (work / "elaborate.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-s",
                             str(work / "elaborate.ys")], capture_output=True, text=True)
    if result.returncode != 0 or not netlist.is_file():
        fail(f"yosys stopped (see {work / 'elaborate.log'})")
    return json.loads(netlist.read_text())["modules"][top]


# ==============================================================================
# Cones
# ==============================================================================

def analyse(module, test_mode):
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or name.count(".") < names[bit].count(".")):
                names[bit] = name

    # Bits held at 0 in function, so that a test-mode bypass of a reset
    # synchronizer is read as its functional input
    held = set()
    for name, net in module["netnames"].items():
        if re.fullmatch(test_mode, name):
            held.update(b for b in net["bits"] if isinstance(b, int))
    if not held:
        fail(f"no net matches the test-mode pattern {test_mode}")

    drivers = {}
    for name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "output":
                continue
            for bit in cell["connections"][port]:
                if isinstance(bit, int):
                    drivers[bit] = name
    ports = {b for p in module["ports"].values() if p["direction"] == "input"
             for b in p["bits"] if isinstance(b, int)}

    # Logic of Yosys and kit cells, pads included, is followed from every
    # input to every output. Clock gates and SRAMs end a cone.
    def passes(kind):
        return not (MACRO.match(kind) or kind in STATE_CELLS or kind in STOP_CELLS)

    def inputs(name, cell):
        kind = cell["type"]
        if kind == "$mux":
            select = cell["connections"]["S"]
            if all(b in held for b in select):
                return list(cell["connections"]["A"])
        return [b for port, direction in cell["port_directions"].items()
                if direction == "input" for b in cell["connections"][port]]

    # Bits that can fall between clock edges: input pins, and the outputs of
    # every state cell that such a bit clears
    async_memo = {}

    def asynchronous(bit, trail=()):
        if not isinstance(bit, int) or bit in held:
            return False
        if bit in async_memo:
            return async_memo[bit]
        if bit in trail:
            return False
        async_memo[bit] = False
        if bit in ports:
            result = True
        elif bit not in drivers:
            result = False
        else:
            cell = cells[drivers[bit]]
            kind = cell["type"]
            if kind in STATE_CELLS:
                result = any(asynchronous(b, trail + (bit,))
                             for port in CLEAR_PORTS.get(kind, [])
                             for b in cell["connections"][port])
            elif passes(kind):
                result = any(asynchronous(b, trail + (bit,)) for b in inputs(drivers[bit], cell))
            else:
                result = False
        async_memo[bit] = result
        return result

    # State cells whose outputs reach a bit through logic alone
    def sources(bit):
        found, seen, stack = set(), set(), [bit]
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen or current in held:
                continue
            seen.add(current)
            if current in ports:
                found.add(("port", current))
                continue
            if current not in drivers:
                continue
            cell = cells[drivers[current]]
            if cell["type"] in STATE_CELLS:
                found.add(("state", drivers[current]))
            elif passes(cell["type"]):
                stack.extend(inputs(drivers[current], cell))
        return found

    # Clear inputs that assert on a clock edge, each with its active value
    resets = {}
    for cell in cells.values():
        for port in CLEAR_PORTS.get(cell["type"], []):
            if port not in ("ARST", "ALOAD", "CLR"):
                continue
            polarity = cell["parameters"].get(f"{port}_POLARITY", "1")
            active = int(str(polarity), 2) & 1 if isinstance(polarity, str) else int(polarity) & 1
            for bit in cell["connections"][port]:
                if isinstance(bit, int) and not asynchronous(bit):
                    resets[bit] = active

    # Value of a bit with those resets asserted and every register, memory
    # and input unknown (None)
    value_memo = {}

    def value(bit):
        if bit in ("0", "1"):
            return int(bit)
        if not isinstance(bit, int):
            return None
        if bit in held:
            return 0
        if bit in resets:
            return resets[bit]
        if bit in value_memo:
            return value_memo[bit]
        value_memo[bit] = None
        result = None
        if bit in drivers and passes(cells[drivers[bit]]["type"]):
            cell = cells[drivers[bit]]
            connections = cell["connections"]
            kind = cell["type"]
            if kind in ("$and", "$logic_and", "$or", "$logic_or", "$not", "$logic_not",
                        "$reduce_and", "$reduce_or", "$reduce_bool") and len(connections["Y"]) >= 1:
                index = connections["Y"].index(bit)
                if kind in ("$and", "$or"):
                    operands = [connections["A"][index] if index < len(connections["A"]) else "0",
                                connections["B"][index] if index < len(connections["B"]) else "0"]
                elif kind in ("$not",):
                    operands = [connections["A"][index]]
                elif index > 0:
                    operands = None
                    result = 0
                else:
                    operands = connections["A"] + connections.get("B", [])
                if operands is not None:
                    values = [value(b) for b in operands]
                    if kind in ("$not", "$logic_not"):
                        if kind == "$not":
                            result = None if values[0] is None else 1 - values[0]
                        else:
                            result = 0 if 1 in values else (1 if all(v == 0 for v in values) else None)
                    elif kind in ("$and", "$reduce_and") or (kind == "$logic_and" and len(connections["A"]) == 1 and len(connections["B"]) == 1):
                        result = 0 if 0 in values else (1 if all(v == 1 for v in values) else None)
                    elif kind in ("$or", "$reduce_or", "$reduce_bool") or (kind == "$logic_or" and len(connections["A"]) == 1 and len(connections["B"]) == 1):
                        result = 1 if 1 in values else (0 if all(v == 0 for v in values) else None)
            elif kind == "$mux":
                index = connections["Y"].index(bit)
                select = value(connections["S"][0])
                if select is not None:
                    result = value(connections["B" if select else "A"][index])
                else:
                    a, b = value(connections["A"][index]), value(connections["B"][index])
                    result = a if a == b else None
            elif kind == "$buf" or kind == "$pos":
                result = value(connections["A"][connections["Y"].index(bit)])
        value_memo[bit] = result
        return result

    macros, offenders, enables, checked = [], {}, [], 0
    for name, cell in sorted(cells.items()):
        if not MACRO.match(cell["type"]):
            continue
        macros.append(name)
        for port, direction in cell["port_directions"].items():
            if direction != "input" or port in CLOCK_PINS or port in TIED_PINS:
                continue
            if port in ENABLE_PINS:
                checked += 1
                if value(cell["connections"][port][0]) != 0:
                    enables.append(f"{name}.{port}")
            for bit in cell["connections"][port]:
                for kind, source in sources(bit):
                    if kind == "port":
                        offenders.setdefault(f"input pin {names.get(source, source)}", set()).add(f"{name}.{port}")
                        continue
                    state = cells[source]
                    clears = [b for p in CLEAR_PORTS.get(state["type"], [])
                              for b in state["connections"][p]]
                    if any(asynchronous(b) for b in clears):
                        offenders.setdefault(source, set()).add(f"{name}.{port}")
    return macros, offenders, enables, checked


# ==============================================================================
# Report
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--files", nargs="*")
    parser.add_argument("--top")
    parser.add_argument("--test-mode", default=r"u_core\.test_mode")
    parser.add_argument("--macros", type=int, default=13)
    parser.add_argument("--work", default="build/memory_reset")
    args = parser.parse_args()

    if args.files:
        files, top = args.files, args.top
    else:
        design = json.loads(Path(args.design).read_text())
        files, top = design["files"], design["top"]

    module = elaborate(files, top, Path(args.work))
    macros, offenders, enables, checked = analyse(module, args.test_mode)
    print(f"SRAM macros read: {len(macros)}")
    if len(macros) != args.macros:
        fail(f"{len(macros)} SRAM macros found, {args.macros} expected")

    for source in sorted(offenders):
        pins = sorted(offenders[source])
        print(f"  {source.replace('$driver$', '')} -> {pins[0]}" + (f" and {len(pins) - 1} more pins" if len(pins) > 1 else ""))
    for pin in enables:
        print(f"  {pin} is not held low by the core reset alone")
    if offenders or enables:
        fail(f"{len(enables)} SRAM enables not held low by the core reset, and "
             f"{len(offenders)} state cells or pins that can change between clock edges "
             f"when rst_n falls drive SRAM inputs")
    print(f"PASS memory reset: {checked} SRAM enables held low by the core reset, "
          "and every SRAM input changes only at clock edges when rst_n falls")


if __name__ == "__main__":
    main()
