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

![Routed chip, run R12](runs/routed.png)

The layout and sign-off figures below come from run R12: `make signoff` run
as one command in a clean clone of commit 4446b00 with an empty build folder
(runs/r12_release_run.rst). The flow at the head of the repository is R12's.
Its sign-off run gave **SIGNOFF OPEN** with 28 checks passed: setup,
hold, recovery and removal in every mode at every corner, DRC, LVS, antenna,
routing, the goals (throughput, MBIST length, die area) and the rest. The one
open item is electrical, and it holds only the row of signoff/pending: the
pads' outside pins under the specification's board loads, which no design
change can lower. The sign-off command counts only SIGNOFF PASS as signed
off, so the chip is **not signed off** and release 1.0 has not been made;
R12 at commit 4446b00 is the build it would be made from. `make signoff`
took 10,549 s (2 h 56 min) on 8 threads and exited 0, the project's own
checks having passed beside the sign-off run.

## Targets

Every figure is from run R12 (commit 4446b00, runs/r12_release_run.rst).
"Sign-off" is R12's sign-off run, "own" the project's own check on R12's
build, "flow" the final stage's own report on its extracted wires, read as
sign-off reads them.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, four sites, no retries | 200 MB/s | 200 MB/s | sign-off goals (test=workload) | met |
| MBIST length, all 13 SRAMs | under 20,000 cycles | 10,249 cycles | sign-off goals (test=mbist); own gate-level MBIST on the final netlist | met |
| Setup, every mode and corner | 0 ns | +0.078 ns (tap_tdo, slow); sign-off slack 105 of 105 items | sign-off slack; flow +0.078 ns | met |
| Hold, every mode and corner | 0 ns | +0.035 ns (fast) | sign-off slack; flow +0.035 ns | met |
| Recovery and removal of rst_n | 0 ns | met; +0.683 / +1.339 ns | sign-off slack; flow | met |
| Die area | 7,700,000 um2 | 7,656,068 um2 (2,766.96 um square) | sign-off goals | met |
| Starting utilization | 56% | 56.9% with the frozen outline | own (scripts/check_floorplan.py), placed database | met |
| Static IR drop at MBIST power | 1.6% | 1.04% (12.5 mV) at 126.1 mW | sign-off power and ir | met (estimate: typical SRAM views) |
| Core-domain skew | 0.6 ns | 0.333 ns slow, 0.166 ns fast | own (scripts/clock_skew.tcl) | met |
| Hold buffers | under 10% of cell area | 2.43% (1,149 cells, 18,781 um2) | own (scripts/hold_buffers.tcl) | met |
| Scan chain lengths | within one flop | 780 to 781 flops in 8 chains, one lockup latch | own (scripts/scan_report.py) | met |
| Scan shift and capture on the final netlist | every chain flushes; 64 capture patterns match | 8 chains flush; 64 patterns, 399,744 bits, 0 mismatches | own (tests/scan), runs/scan_capture.log | met |
| Control outputs known after reset | no X | every control output known | own (tests/reset), RTL and final netlist | met |
| MBIST on the final netlist | every macro passes, and a stuck cell names its macro | 0000h in 10,249 cycles; one stuck cell in each kind of SRAM sets its own bit alone | own (tests/mbist_gate), runs/mbist_gate.log | met |
| Coverage | 90% of lines and branches | 99.2% lines, 96.6% branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | sign-off mutants | met |
| DRC, LVS, antennas | clean | 0 markers; LVS 26 of 26; 0 antenna nets | sign-off drc, lvs, antenna | met |
| Slew and capacitance, internal pins | within Liberty's limits | none over in any mode or corner (flow: 0) | sign-off electrical reports | met |
| Slew and capacitance, pads' outside pins | within Liberty's limits | 10.39 pF on each DQ pad, 10.25 pF on spi_miso, 10 pF on the site control outputs and irq, 3.25 pF on tap_tdo | sign-off electrical | open: the board load of the specification, signoff/pending |
| Size | about 32,000 cells | 32,069 logic cells, 42,239 synthesized cells, 48,165 placed | sign-off size figures | |

This chip has one level, so flat timing across a hierarchy does not apply.
The SRAM timing rests on the kit's Liberty views, and the power and IR figures
on those views and a simulated workload: they are estimates.

## Closed and open

Closed, each with the run that shows it (runs/r12_release_run.rst unless
another record is named):

* Setup and recovery of the register read and the reset release, by RTL
  changes after the freeze (sign-off setup -3.50 ns in R7,
  runs/signoff_r7.rst).
* Setup, hold, recovery and removal in every mode at every corner
  (sign-off slack, 105 of 105 items in R12; the flow's final stage reads
  setup +0.078 ns and hold +0.035 ns).
* The flow's timing against sign-off's (runs/rc_correlation.rst,
  flow/layer_rc.tcl): R9's route read -0.649 ns by both, and R12's final
  stage +0.078 ns setup and +0.035 ns hold, as its sign-off run does
  (+0.078188 and +0.035134 ns).
* The router's patches kept by extracting in a session of its own, and ECO
  rounds whose detailed routing closes: R12's four rounds closed in 12, 8,
  4 and 4 passes.
* Antennas: 0 nets in R12's sign-off run (97 after routing, 17, 3, 1 and 0
  after the ECO rounds). The rounds put diodes on the nets that break the
  rule, and beside each gate of a long net that they route again.
* Internal slew and capacitance: no internal pin over in any mode at any
  corner in R12's sign-off reports. The ECO rounds repair on the extracted
  wires (flow/electrical.tcl), and the route stage's repair keeps 25%
  margins (runs/r11_eco_trials.rst).
* Fill density, the Metal2 and TopMetal1 notches, M1.e beside the SRAMs,
  the clock-pin slew, the TCK root fan-out and the frozen outline (R11's and
  R12's sign-off runs).
* Core skew 0.333 ns slow and 0.166 ns fast, hold buffers 2.43% (own checks
  on R12).

Open:

* The pads' outside pins under the specification's board loads (10 pF on
  the DQ, site control, irq and spi_miso pads, 3 pF on tap_tdo) lie past
  their Liberty limits and the 10 pF end of their delay tables. This is the
  one row in signoff/pending; the kit has no stronger pad.
* Release 1.0, which waits on SIGNOFF PASS.
* Two causes behind the antenna work are not removed, only handled: the
  router's markers against the supply shapes along the program SRAM, which
  make a large ECO change unroutable (trial T5, runs/r11_eco_trials.rst),
  and long signal nets on TopMetal1 across the die's centre, which each
  detailed routing can move into breaking the rule. R12's rounds ended at
  zero antenna nets; that is a result of few changes, not a guarantee.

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

## Using it

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` needs the Debian
package rumur.

| Command | Does |
|---|---|
| `make ci` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make signoff` | everything from an empty build folder to the filled GDS, then the project's own checks (`make own-checks`) beside the full `signoff run signoff/frogmouth.toml --record` |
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

`make signoff` completed as one command from an empty build folder in run R12
(a clean clone of 4446b00, 10,549 s on 8 threads). It runs the own checks
beside the sign-off run and fails if either fails. `make views views-check`
(and `views-check-bad`), `make pinout`, `make test-logs` and
`make routed-picture` were run on R12's build afterwards: the views, the
pinout, the scan and MBIST logs and the layout picture in this repository
are R12's. An earlier start of each later commit's flow is in
runs/r12_release_run.rst.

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
