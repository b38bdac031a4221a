#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# reset_sim.py  Four-state reset simulation of the RTL or a netlist
# ------------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import kit_models

ROOT = Path(__file__).resolve().parents[2]
BENCH = Path(__file__).with_name("reset_tb.sv")
COMPILE_SECONDS = 300
RUN_SECONDS = 300


def fail(message):
    print(f"reset_sim: FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--netlist", type=Path)
parser.add_argument("--trst-high", action="store_true")
parser.add_argument("--design", type=Path, default=ROOT / "design.json")
options = parser.parse_args()
options.work.mkdir(parents=True, exist_ok=True)

# ==============================================================================
# Sources and models
# ==============================================================================

try:
    kit_models.require_tools("iverilog", "vvp")
    if options.netlist:
        kit_models.require_files([options.netlist, BENCH])
        design = [options.netlist]
        srams = kit_models.netlist_srams(options.netlist.read_text())
        if not srams:
            fail(f"{options.netlist} holds no SRAM")
    else:
        description = json.loads(options.design.read_text())
        design = [ROOT / name for name in description["files"]]
        kit_models.require_files(design + [BENCH])
        srams = description["macros"]
    models = kit_models.cell_models(options.work, delayed=bool(options.netlist))
    models += kit_models.sram_models(srams)
except kit_models.ModelError as error:
    fail(str(error))

# ==============================================================================
# Compile and run
# ==============================================================================

program = options.work / "reset.vvp"
program.unlink(missing_ok=True)
status, compile_seconds = kit_models.run(
    ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "reset_tb", "-o", program, BENCH]
    + design + models, options.work / "compile.log", COMPILE_SECONDS)
if status != 0 or not program.is_file():
    print((options.work / "compile.log").read_text()[-3000:])
    fail(f"iverilog stopped or timed out, see {options.work / 'compile.log'}")

plusargs = ["+trst_high"] if options.trst_high else []
status, run_seconds = kit_models.run(["vvp", "-n", program] + plusargs,
                                     options.work / "run.log", RUN_SECONDS)
lines = [line for line in (options.work / "run.log").read_text().splitlines()
         if line.startswith("RESET")]
for line in lines:
    print(line)
print(f"reset_sim: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
if status is None:
    fail(f"no result within {RUN_SECONDS} s")
if status != 0 or not lines or lines[-1] != "RESET PASS":
    fail(f"see {options.work / 'run.log'}")
print("reset_sim: PASS")
