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

![Routed chip, run R7](runs/routed.png)

The layout figures below come from runs R6 and R7 (runs/runs.rst), on commit
3b5e25e with `ECO_ROUNDS=0`, and the sign-off figures from the one full
`signoff run signoff/frogmouth.toml` made on R7's sealed, filled GDS
(runs/signoff_r7.rst). The chip is **not signed off**: that run ends in
SIGNOFF FAIL, and every miss it found stands in signoff/pending. The main
open work is setup on the extracted wires (-3.50 ns at the slow corner, 433
endpoints), 359 slew misses, 119 antenna nets, minimum-area markers that the
route stage's database lost with its patches, and metal and Activ density
below the kit's minimums. LVS, the function, logic, grid, power and IR
checks pass.

## RTL freeze

The RTL is frozen at commit c2b46e1 (the last change to rtl/). Later RTL
changes need a reason from a report, a review or a failing test.

| Figure | Value | Source |
|---|---|---|
| Synthesized standard cells | 41,337, of which 10,031 ABC buffers (31,306 without) | build/flow/synth.odb, run C2 |
| Synthesized standard-cell area | 596,337 um2 (512,138 um2 without the ABC buffers) | the same |
| Macros and pads | 13 SRAMs (1.70 mm2), 83 pads | |
| Core | 2,026.08 um square, origin 370.08 um | flow/floorplan.tcl, run P6 |
| Die | 2,766.96 um square | the same |
| Starting utilization | 56.2% | run P6 |

## Targets

The table sets each target of the specification against what has been
measured. "R7" means the full sign-off run on the R7 layout; "own" means the
project's own check (`make own-checks`) on the same build.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, four sites, no retries | 200 MB/s | 200 MB/s | signoff goals (test=workload), R7 | met |
| MBIST length, all 13 SRAMs | under 20,000 cycles | 10,249 cycles | signoff goals (test=mbist), R7; own gate-level MBIST on R7's final netlist | met |
| Setup, every mode, slow corner with OCV | 0 ns | -3.50 ns, 433 endpoints (u_config register read path); recovery -0.48 ns | signoff slack, R7 | open |
| Hold, every mode and corner | 0 ns | -0.10 ns worst (shift, fast); one SRAM input -0.09 ns at slow | signoff slack, R7 | open |
| Starting utilization | 56% | 56.2% | own, place.odb | met |
| Static IR drop at MBIST power | 1.6% | VDD 1.04% (12.5 mV worst), VSS 0.79% (9.5 mV), at 123.6 mW | signoff power and ir, R7 | met (estimate: typical SRAM views) |
| Core-domain skew | 0.6 ns | 0.458 ns slow, 0.274 ns fast | own (scripts/clock_skew.tcl), R7 final.odb | met |
| Hold buffers | under 10% of cell area | 1.82% (844 cells) | own (scripts/hold_buffers.tcl), R7 | met |
| Scan chain lengths | within one flop | 728 to 729 flops in 8 chains, one lockup latch | own (scripts/scan_report.py), R7 final.odb | met |
| Scan shift simulation | every chain flushes | 8 chains pass | own (tests/scan), R7 final netlist | met |
| Control outputs known after reset | no X | 55 outputs known, tap_trst_n low at power-up | own (tests/reset), RTL and R7 final netlist | met |
| MBIST on the final netlist | every macro passes | fail bits 0000h | own (tests/mbist_gate), R7 final netlist | met |
| Coverage | 90% of lines and branches | 99.1% lines, 96.5% branches (last recorded figures); PASS in R7 | signoff coverage, R7 and CI | met |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 18 of 20 (last recorded figures); PASS in R7 | signoff mutants, R7 and CI | met |
| LVS | clean | 26 of 26 items | signoff lvs, R7 | met |
| DRC | clean | 48,000 markers, nearly all minimum area (M2.d, M3.d, M4.d) from the lost router patches; global and window density below the kit's minimums; 15 width and spacing markers | signoff drc, R7 | open |
| Size | about 32,000 cells | 31,306 synthesized without ABC buffers (41,337 with) | build/flow/synth.odb | |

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
| `make signoff` | everything from an empty build folder to the filled GDS, the project's own checks (`make own-checks`) and the full `signoff run signoff/frogmouth.toml` |
| `make report` | synthesis, floorplan, scan replacement, power grid and placement, with the placed figures in build/flow/reports/place.txt |
| `make stitch scan-report scan-sim` | scan chains stitched by placement, the chain balance report, and the shift simulation on the stitched netlist |
| `make cts route eco final gds` | clock tree, routing, the ECO stage on the routed database, fill cells and final views, and the sealed, filled GDS |
| `make own-checks` | utilization and outline, chain balance and shift simulation, four-state reset simulation and gate-level MBIST on the final netlist, core-domain skew and hold-buffer area |
| `make own-checks-bad` | each of those checks run on its kept bad input, which it must refuse |
| `make picture routed-picture` | runs/placed.png and runs/routed.png |
| `make model` | the Murphi protocol models (not in CI) |

`make signoff` runs the ECO stage with no rounds (`ECO_ROUNDS=0`), as run
R7 did: its rounds repair on the extracted wires, and their detailed routing
still stops with DRT-1010. Since R7, the route stage saves its database
before extraction, so that the router's patches are kept; that change has
not yet been through a sign-off run. `make signoff` has not yet been run as
one command from an empty folder: R7's stages ran through make (synthesis to
the clock tree from an empty folder, routing and the later stages in build
folders of their own), the own checks as the same scripts on that build, and
the sign-off command by hand.

The test command is `make ci`. `build/` holds every result and is not
committed; each stage is redone only when the content of its inputs changes.

## Documents

| File | Content |
|---|---|
| doc/specification.rst | architecture, cycle budgets, clocks, resets, modes, floorplan, clock tree and routing, power and the derivation of sizes and margins |
| doc/interface.rst | pins, bus operations, instructions, registers, records and what happens where requests meet |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| doc/protocol_model.rst | the Murphi models of the broadcast and catch-up protocol |
| runs/runs.rst | the table of flow runs, with a record of each |
