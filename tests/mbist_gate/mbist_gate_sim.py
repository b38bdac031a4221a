#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# mbist_gate_sim.py  MBIST simulation of a netlist through the TAP
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
import kit_models

BENCH = Path(__file__).with_name("mbist_gate_tb.sv")
COMPILE_SECONDS = 300
RUN_SECONDS = 900


def fail(message):
    print(f"mbist_gate_sim: FAIL {message}")
    sys.exit(1)


# Ties bit 0 of one macro's BIST write data low, so that every 1 written by
# the March elements reads back as 0 in that bit.
def tie_bist_data_bit(text, instance):
    start = text.find(f"\\{instance} ")
    if start < 0:
        fail(f"no instance {instance} in the netlist")
    end = text.find(";", start)
    pins = re.compile(r"\.A_BIST_DIN\(\{([^}]*)\}\)")
    match = pins.search(text, start, end)
    if not match:
        fail(f"{instance} has no A_BIST_DIN bus to change")
    nets = match.group(1).split(",")
    nets[-1] = re.sub(r"\S+", "1'b0", nets[-1], count=1)
    return text[:match.start(1)] + ",".join(nets) + text[match.end(1):]


# Fail bit of each SRAM instance, in the order of the MBIST data register
def fail_bit(instance):
    for pattern, base in ((r"u_core\.u_sequencer\.u_program\.u_ram$", 0),
                          (r"u_core\.u_site(\d)\.u_map\.u_ram$", 1),
                          (r"u_core\.u_site(\d)\.u_fifo\.u_ram$", 5),
                          (r"u_core\.u_logger(\d)\.u_record\.u_ram$", 9)):
        match = re.match(pattern, instance)
        if match:
            return base + (int(match.group(1)) if match.groups() else 0)
    fail(f"{instance} has no fail bit")


# The cell is written back to its stuck value on every falling clock edge, so
# each read on a rising edge returns it whatever was written before.
def stuck_cell_include(text, cell):
    instance, address, bit, value = cell.split(":")
    macro = re.search(rf"^\s*(RM_IHPSG13_(\d)P_(\d+)x(\d+)\w*)\s+\\{re.escape(instance)}\s",
                      text, re.M)
    if not macro:
        fail(f"no SRAM instance {instance} in the netlist")
    ports, words, width = macro.group(2), int(macro.group(3)), int(macro.group(4))
    if not (0 <= int(address) < words and 0 <= int(bit) < width and value in ("0", "1")):
        fail(f"{cell} is outside the {words}x{width} memory")
    core, array = (("i_SRAM_1P_behavioral_bm_bist", "memory") if ports == "1"
                   else ("i_SRAM_2P_behavioral_bm_bist", "mem_arr"))
    memory = fail_bit(instance)
    return "\n".join([
        "// Written by tests/mbist_gate/mbist_gate_sim.py",
        "",
        f"localparam logic [MEMORIES-1:0] EXPECTED_FAIL = 13'd{1 << memory};",
        "",
        "always @(negedge clk) begin",
        f"  dut.\\{instance} .{core}.{array}[{address}][{bit}] = 1'b{value};",
        "end",
        "",
        "initial begin",
        f"  $display(\"MBIST stuck cell: {instance} ({macro.group(1)}) word {address} bit {bit} "
        f"at {value}, fail bit {memory} expected\");",
        "end",
        ""])


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--work", type=Path, required=True)
parser.add_argument("--stuck-data-bit", metavar="INSTANCE")
parser.add_argument("--stuck-cell", metavar="INSTANCE:WORD:BIT:VALUE")
options = parser.parse_args()
options.work.mkdir(parents=True, exist_ok=True)

# ==============================================================================
# Netlist and models
# ==============================================================================

try:
    kit_models.require_tools("iverilog", "vvp")
    kit_models.require_files([options.netlist, BENCH])
    netlist = options.netlist
    text = netlist.read_text()
    if options.stuck_data_bit:
        netlist = options.work / "netlist_stuck.v"
        netlist.write_text(tie_bist_data_bit(text, options.stuck_data_bit))
    defines = []
    if options.stuck_cell:
        (options.work / "stuck_cell.svh").write_text(stuck_cell_include(text, options.stuck_cell))
        defines = ["-DSTUCK_CELL", f"-I{options.work}"]
    srams = kit_models.netlist_srams(text)
    if len(re.findall(r"^\s*RM_IHPSG13_\w+\s", text, flags=re.M)) != 13:
        fail(f"{options.netlist} does not hold 13 SRAMs")
    models = kit_models.cell_models(options.work)
    models += kit_models.sram_models(srams)
except kit_models.ModelError as error:
    fail(str(error))

# ==============================================================================
# Compile and run
# ==============================================================================

program = options.work / "mbist_gate.vvp"
program.unlink(missing_ok=True)
status, compile_seconds = kit_models.run(
    ["iverilog", "-g2012", "-DFUNCTIONAL"] + defines
    + ["-s", "mbist_gate_tb", "-o", program, BENCH, netlist] + models,
    options.work / "compile.log", COMPILE_SECONDS)
if status != 0 or not program.is_file():
    print((options.work / "compile.log").read_text()[-3000:])
    fail(f"iverilog stopped or timed out, see {options.work / 'compile.log'}")

status, run_seconds = kit_models.run(["vvp", "-n", program], options.work / "run.log",
                                     RUN_SECONDS)
lines = [line for line in (options.work / "run.log").read_text().splitlines()
         if line.startswith("MBIST")]
for line in lines:
    print(line)
print(f"mbist_gate_sim: compile {compile_seconds:.0f} s, run {run_seconds:.0f} s")
if status is None:
    fail(f"no result within {RUN_SECONDS} s")
if status != 0 or not lines or lines[-1] != "MBIST PASS":
    fail(f"see {options.work / 'run.log'}")
print("mbist_gate_sim: PASS")
