# Frogmouth-PBC

Frogmouth-PBC is the four-site pattern broadcast and adaptive compare chip of a
NAND wafer-sort tester. A microcoded sequencer broadcasts NAND bus operations
to four site engines. Each engine drives its site through 14 pads at half the
100 MHz core clock, regenerates the scrambled expected data, counts bit errors
per 1 KB codeword, tracks failing columns in a CAM, and re-reads a codeword that
exceeds the ECC threshold while its share of the broadcast waits in a catch-up
FIFO. Fail records go to four loggers that the host reads over SPI. A JTAG TAP
selects test mode and runs March C- on all 13 SRAMs at once. The chip is built
flat in IHP SG13G2 with its 83-pad ring: about 33,000 standard cells, 13 SRAM
macros and a 2.77 mm square die.

![Routed chip, run R9](runs/routed.png)

The chip is **not signed off**, and release 1.0 has not been made. The
layout and sign-off figures below come from run R9: the RTL changed after the
freeze (doc/specification.rst section 9.7), routed at commit 81b3fc9 with the
flow that times every mode at both corners, final stage and GDS at commit
8df789a, and one full `signoff run signoff/frogmouth.toml` on that GDS
(runs/r9_r10_closure.rst). That run ended in SIGNOFF FAIL with 22 checks
passed. What it found is fixed in the flow, and run R11 (a clean clone of
commit d2f3df7, `make signoff` from an empty build folder) passed every own
check, core skew 0.331 ns and the capture simulation included. Its sign-off
run, part way through when this README was written, had passed slack (setup
and hold in every mode at every corner), clocks and routing, and failed
antenna (15 nets) and electrical (39 slow-corner slews on nets the ECO
rounds routed again, one SRAM address pin 2 ps over at typical). It ended in
SIGNOFF FAIL with 27 checks passed, DRC, LVS and goals among them, and only
antenna and electrical failed. Its three ECO rounds closed their
detailed routing, and its final stage, on extracted wires read as sign-off
reads them, met setup (+0.068 ns) and hold (+0.037 ns) in every mode, with
0.331 ns of core skew at the slow corner, 2.40% of hold buffers and 15
antenna nets left; R11 has no sign-off figure here. signoff/pending lists only the pad load that no design change can
lower.

## Closed and open

Closed since the first full pass (run R7):

* Setup and recovery of the register read and the reset release, by RTL
  changes after the freeze (sign-off setup -3.50 ns in R7; R9 misses only on
  DQ inputs).
* Hold in every mode and at every corner, with ten scenes repaired from the
  clock tree on (R9 sign-off +0.011 ns at the fast corner).
* The flow's timing against sign-off's: with the fitted wire RC
  (runs/rc_correlation.rst, flow/layer_rc.tcl) and the scenes keeping their
  port loads, the flow reads R9's route at -0.649 ns of setup and +0.011 ns
  of hold, as sign-off does (-0.6488 and +0.0108 ns).
* The router's patches, kept by extracting in a session of its own: no
  router marker in R9's database and no minimum-area marker in its GDS.
* Fill density and the Metal2 and TopMetal1 notches (no density marker in
  R9), and the clock-pin slew (110 ps at the typical corner).

Open:

* DQ input setup (-0.649 ns, 26 endpoints in R9): a hold delay cell for the
  scan input sat ahead of the port register too, because the flow's scenes
  had no port loads. Met in R11's sign-off run.
* Outline: R9's die grew to 2,797.2 um (goal 7,700,000 um2). The core side is
  fixed at the freeze from commit f180e9b on.
* Core skew: 0.716 ns at the slow corner in R9 (own check, limit 0.6 ns),
  from clock nets that run round the SRAMs. The route stage now makes those
  drivers buf_16, and R11's own check passes at 0.331 ns slow and 0.139 ns
  fast.
* Antennas (81 nets in R9) and internal slew and capacitance (25 and about
  90 pins): the ECO rounds of R9 and R10 did not close their detailed routing
  (runs/r9_r10_closure.rst, section 2). R11's three rounds did, leaving
  15 of 95 antenna nets.
* DRC: M1.e 4 (fixed from R10 on by a Metal1 blockage round the SRAMs) and
  TM2.bR 1 (a grid stripe in the grown ring gap).
* TCK root fan-out 16 against 8, split in the tree stage from f180e9b on.
* Sign-off's `record` check, which compares figures with runs/signoff.csv
  (R7's), until a full run through `make signoff` records new ones.

## RTL freeze

The RTL was frozen at commit c2b46e1, with the outline of run P6: core
2,026.08 um square, die 2,766.96 um, 56.2% starting utilization. It changed
once after the freeze, at commit fdca46f, because the sign-off run on R7
(runs/signoff_r7.rst) showed two structures that layout could not close: the
reset release now comes from a flop in each unit, and register reads are
pipelined at their sources (doc/specification.rst section 9.7). Sign-off's
count of synthesized cells went from 41,406 (R7) to 42,239 (R9), and the flops
from 5,898 to 6,316. The outline stays as frozen (CORE_SIDE in
flow/config.mk).

## Targets

The table sets each target of the specification against what has been
measured. "R9" is the full sign-off run on R9's GDS; "own" is the project's
own check on the same build; "flow" is the route or final stage's own report.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, four sites, no retries | 200 MB/s | 200 MB/s | signoff goals (test=workload), R9 | met |
| MBIST length, all 13 SRAMs | under 20,000 cycles | 10,249 cycles | signoff goals (test=mbist), R9; own gate-level MBIST on R9's final netlist | met |
| Setup, every mode, slow corner with OCV | 0 ns | met in every mode (sign-off slack check 105 of 105); +0.068 ns (flow, final stage). R9: -0.649 ns on 26 DQ inputs | signoff slack, R11; flow/timing.tcl, R11 | met |
| Hold, every mode and corner | 0 ns | met (sign-off, R11); +0.037 ns (flow, R11); R9: +0.011 ns in both | signoff slack, R11 and R9; flow | met |
| Starting utilization | 56% | 56.9% with the frozen outline; R9's core had grown instead | own (scripts/check_floorplan.py) on R11's placed database: 0 failures | met |
| Die area | 7,700,000 um2 | 7,824,328 um2 (2,797.2 um) in R9; 7,656,068 um2 (2,766.96 um) in R11 | signoff goals, R9; own floorplan check, R11 | open until R11 is judged |
| Static IR drop at MBIST power | 1.6% | 0.91% (11.0 mV) at 123.3 mW | signoff power and ir, R9 | met (estimate: typical SRAM views) |
| Core-domain skew | 0.6 ns | 0.331 ns slow, 0.139 ns fast (R9: 0.716 and 0.339) | own (scripts/clock_skew.tcl), R11 final.odb | met |
| Hold buffers | under 10% of cell area | 2.40% (R9: 2.79%) | own (scripts/hold_buffers.tcl), R11 final.odb | met |
| Scan chain lengths | within one flop | 780 to 781 flops in 8 chains, one lockup latch | own (scripts/scan_report.py), R9 final.odb | met |
| Scan shift and capture on the final netlist | every chain flushes; 64 capture patterns match | 8 chains flush; 64 patterns, 399,744 bits, 0 mismatches | own (tests/scan), R9 final netlist, runs/scan_capture.log | met |
| Control outputs known after reset | no X | every control output known, tap_trst_n low at power-up | own (tests/reset), RTL and R9 final netlist | met |
| MBIST on the final netlist | every macro passes, and a stuck cell names its macro | fail bits 0000h in 10,249 cycles; one stuck cell in each kind of SRAM sets its own bit alone | own (tests/mbist_gate), R9 final netlist, runs/mbist_gate.log | met |
| Coverage | 90% of lines and branches | 99.2% lines, 96.6% branches | signoff coverage, R9 | met |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | signoff mutants, R9 | met |
| LVS | clean | pass | signoff lvs, R11 and R9 | met |
| DRC | clean | clean (R9: 5 markers) | signoff drc, R11 | met |
| Antennas | clean | 15 nets (R9: 81) | signoff antenna, R11 | open |
| Size | about 32,000 cells | 32,069 logic cells, 42,239 synthesized cells | signoff size figures, R9 | |

This chip has one level, so flat timing across a hierarchy does not apply.
The SRAM timing rests on the kit's Liberty views, and the power and IR figures
on those views and a simulated workload: they are estimates.

## Using it

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` needs the Debian
package rumur.

| Command | Does |
|---|---|
| `make ci` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make signoff` | everything from an empty build folder to the filled GDS, the project's own checks (`make own-checks`) and the full `signoff run signoff/frogmouth.toml --record` |
| `make report` | synthesis, floorplan, scan replacement, power grid and placement, with the placed figures in build/flow/reports/place.txt |
| `make stitch scan-report scan-sim` | scan chains stitched by placement, the chain balance report, and the shift simulation on the stitched netlist |
| `make cts route eco final gds` | clock tree and its repair, routing, the ECO rounds on the extracted wires, fill cells and final views, and the sealed, filled GDS; each routed stage is extracted in a session of its own |
| `make own-checks` | utilization and outline, chain balance, shift and capture simulations, four-state reset simulation, gate-level MBIST with and without a stuck cell in each kind of SRAM, core-domain skew and hold-buffer area |
| `make own-checks-bad` | each of those checks run on its kept bad input, which it must refuse |
| `make views views-check` | the hand-off views (GDS, netlists with and without physical cells, LEF, Liberty at slow, typical and fast, SPEF at slow and fast, one SDC per mode) in build/flow/views, each read back; `make views-check-bad` must refuse a missing Liberty |
| `make pinout` | doc/pinout.rst from the final database |
| `make test-logs` | runs/scan_capture.log and runs/mbist_gate.log from the last simulations |
| `make picture routed-picture` | runs/placed.png and runs/routed.png |
| `make model` | the Murphi protocol models (not in CI) |

`make signoff` has not yet completed as one command from an empty folder.
Run R10 was such a run at commit 94ac50d and was stopped in its ECO stage,
and run R11 (d2f3df7, restarted once at its route stage) was still running. R9's stages ran through make in
build/, its final stage and GDS from the routed database after its ECO round
was stopped, and the sign-off command by hand. `make views` and the scan and
MBIST logs in runs/ were made on R9's final build; doc/pinout.rst is still
R7's, whose outline R11 keeps.

The test command is `make ci`. `build/` holds every result and is not
committed; each stage is redone only when the content of its inputs changes.

## Documents

| File | Content |
|---|---|
| doc/specification.rst | architecture, cycle budgets, clocks, resets, modes, floorplan, clock tree and routing, power and the derivation of sizes and margins |
| doc/interface.rst | pins, bus operations, instructions, registers, records and what happens where requests meet |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| doc/integration.rst | supplies, reset sequences, test access, MBIST and scan protocols, board budgets and the open misses, for chip integration and the test floor |
| doc/pinout.rst | every pad with its side, position, cell and use in each mode (generated by scripts/pinout.tcl) |
| doc/protocol_model.rst | the Murphi models of the broadcast and catch-up protocol |
| runs/runs.rst | the table of flow runs, with a record of each |
