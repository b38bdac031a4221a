===================================================
Run R6: routing to zero markers, first extraction
===================================================

``make route`` at commit 723cb51, in a build folder of its own holding the
stages of run C2 (synthesis to the clock tree were not redone; the tree stage
was rerun because flow/figures.tcl changed, and gave the same database).
8 threads for detailed routing, 2 for global routing. 38.5 minutes for the
stage.

Global routing, repair and cells before detailed routing:

- 3,941 diodes at the SRAM edges, as in R1.
- Global routing with no overflow, with R3's box over the program SRAM.
  Before repair: setup -4.340 ns, hold -0.159 ns fast and -0.137 ns slow.
  After repair and 68 delay cells from flow/hold_cells.tcl (margin 0.08 ns):
  setup +0.015 ns (worst endpoint tap_tdo), register setup +0.021 ns, hold
  +0.040 ns fast and +0.086 ns slow, all on global-route parasitics.
- Antenna repair on the global routes with a 50% margin: 413 nets, then 124,
  39, 16, 8, 5, 4, 1, 1, 0, with 712 jumpers and 379 diodes in all.

Detailed routing: 24,815, 7,681, 7,177, 226, 28, 6, 6, 1 and 0 markers, so
the routed database has no marker. ``check_antennas`` on the detailed routes
finds 119 nets over the limit; they are reported and not repaired.

The route stage's own closing report (build/flow/reports/route.txt) repeats
the global-route figures: extract_parasitics fills the database, and the
timer took no wires from it. The ECO stage now reads a SPEF written from the
extraction for each corner. With the routed wires extracted, run R7's ECO
stage (no rounds) reads::

  setup WNS, slow              -2.452 ns
  setup TNS, slow              -117.02 ns
  hold WNS, fast               -0.028 ns
  hold WNS, slow               -0.134 ns
  worst setup endpoint         u_core.u_config.reg_rdata[5]$_DFFE_PN0P_/D
  DQ input setup, slow         0.543 ns
  rst_n recovery, slow         0.539 ns
  TDO setup, slow              0.086 ns
  clk latency, slow            2.618 ns (2.410 to 2.868)
  clk skew, slow               0.458 ns
  clk skew, fast               0.274 ns
  hold buffer area             13229 um2 (1.82%)
  utilization                  59.0%

170 endpoints miss setup. The worst paths are the register read path in
u_config and the reset fan-out, where buf_1 fan-out buffers drive 0.28 to
0.36 pF with slews up to 2.2 ns: the extracted wires are far heavier than
the global-route estimate that the repair used. A first ECO stage called
repair_timing on the SPEF-loaded database outside an incremental global
route and stopped with signal 11; the stage now opens the incremental
global route first and runs repair_design ahead of repair_timing, as its
record in runs/runs.rst gives.
