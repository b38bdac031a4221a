==========================================================
Runs R9 and R10: new RTL, ten scenes, fitted wire RC
==========================================================

Run R9 is the first layout of the RTL changed after the freeze (specification
section 9.7) with the flow that times all five modes at the slow and fast
corners from the clock tree on, takes its wire RC from the fitted table of
runs/rc_correlation.rst, and extracts every routed database in a session of
its own. It ran synthesis to routing in build/ from commit 81b3fc9, with the
tree stage's buffers for registers across an SRAM added to flow/cts.tcl as the
stage started (committed as 2a6398e). Its ECO stage was stopped (below), so
its final stage and GDS were made from the routed database at commit 8df789a,
with the fill and notch scripts of that commit. The full sign-off run on R9
is the sign-off record of this pass.

Run R10 was the same flow from a clean clone (commit 94ac50d, `make signoff`
in an empty build folder). It was stopped in its ECO stage, because R9's
sign-off run had by then shown two faults that R10 carried as well (the
outline and the port loads, below), and run R11 was started on their fixes.

1. What changed against R7
==========================

The table below sets the figures of R7 against R9. "Flow" is the route or
final stage's own report on its extracted wires, "sign-off" the full sign-off
run.

=====================================  ===================  ===================
Figure                                 R7                   R9
=====================================  ===================  ===================
Setup WNS, slow, flow                  -2.452 ns            +0.281 ns (-0.649
                                                            with port loads)
Setup WNS, slow, sign-off              -3.50 ns (433)       -0.649 ns (26, DQ
                                                            inputs)
Hold WNS, every mode and corner,       -0.104 ns            +0.011 ns
sign-off
Recovery, sign-off                     -0.48 ns             met
Router markers in the saved database   9,783                0
Antenna nets                           119                  81 (no ECO round)
DRC markers, sign-off                  about 48,000         5 (M1.e 4,
                                                            TM2.bR 1)
Density rules                          36 markers           0
Clock-pin slew, typical                256 ps               110 ps
Core skew, own check, slow / fast      0.458 / 0.274 ns     0.716 / 0.339 ns
Hold buffer area                       1.82%                2.79%
Die                                    2,766.96 um          2,797.2 um
=====================================  ===================  ===================

The setup and recovery misses of R7 are gone with the register read
pipelined at its sources and the reset released from a flop in each unit.
The flow's figures now follow sign-off's: at the fast corner the route stage
read +0.011 ns of hold and sign-off +0.0108 ns, and with the port loads
corrected (section 3) the flow reads -0.649 ns of setup on R9's route, as
sign-off does, and +0.161 ns of hold at the slow corner where sign-off reads
+0.1608 ns.

2. ECO rounds that did not close
================================

The first ECO round on R9's routes put 152 diodes on the 81 antenna nets,
buffered 80 nets for slew, capacitance and fan-out and added 11 hold cells,
then routed again the 230 nets on those cells. Detailed routing ran without
DRT-1010, so the diagonal wires of R7's trial came with extraction in the
same session, which no stage does now. It did not close:

::

    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 20.
    Viol/Layer      Metal4 To..l1
    Metal Spacing        4      0
    Short               14      2

A trial of the same round with 10 passes (build folder of its own) wrote the
markers: 68 shorts, nearly all between signal nets and VDD or VSS shapes on
Metal4 and Metal5, most of them along the program SRAM's edges and some at
the core grid's Metal5 vias, on nets that the round routed again from end to
end across the SRAM (net5373 from y 1,111 to 1,440 um, for example). Giving the ECO's incremental global route the route stage's box
over that SRAM made it overflow (GRT-0116). Keeping the wires of nets that
only gained a diode or a resized cell brought the rerouted nets from 272 to
140 in that trial, and R10's round, which routed 80 nets again, still held
346 markers after nine passes. ECO rounds
therefore route at most 24 passes and are set aside when they do not close,
and the clock buffers that the round made stronger are now made so on the
global routes, before detailed routing. Antenna repair on the detailed
routes stays open.

3. Faults that R9's sign-off run showed
=======================================

Three faults of the flow came out of R9's sign-off run:

* The die grew to 2,797.2 um (7,824,328 um2, against the goal of 7,700,000
  um2), because the floorplan sized the core from the larger synthesized
  area. The core side is now fixed at the freeze (CORE_SIDE 2,026.08 um). The
  larger ring gap had also taken a TopMetal2 stripe 4.92 um from the core
  ring, the one TM2.bR marker.
* The flow's scenes had no port loads: this timer keeps a set_load only for
  scenes that exist when it is read, and the scenes were defined after the
  constraints. The flow saw 0.39 pF on a DQ pin where sign-off sees 10.39 pF,
  so hold repair put a 1.5 ns delay cell on each DQ pad's net, ahead of both
  the scan-in flop and the port register, and the DQ inputs missed setup by
  0.65 ns. Each mode is now created, given its scenes and then read.
* The TCK tree's root drove 16 buffers against the fan-out limit of 8. Clock
  nets over the limit are now split in the tree stage.

The skew of 0.716 ns at the slow corner comes from core clock nets that run
round the SRAMs: 40 buf_8 drivers had edges over 0.09 ns. Making them buf_16
on R9's extracted wires gave 0.564 ns (same wires, sizes changed in memory).

4. Sign-off run on R9
=====================

``signoff run signoff/frogmouth.toml`` on R9's final database and GDS took
about 58 minutes on four cores. The verdict was SIGNOFF FAIL with 22 checks
passed, among them lock, bench, coverage, mutants (27 of 30, control 18 of
20), gatesim, equiv, crossings, macros, grid, power (123.3 mW), ir (0.91%),
lvs, corners, parasitics, sdc, constrained and exceptions.

::

    FAIL  slack        setup/func/slow_1p08V_125C: -0.64881 ns, site1_dq[4] to
                       u_core.u_site1.u_port.received[4]/D; 26 of 14194 endpoints miss
    OPEN  antenna      81 nets break an antenna rule
    OPEN  drc          rule/M1.e: 4, rule/TM2.bR: 1
    FAIL  electrical   slew 25 pins (worst 2.976 ns), capacitance 126 pins
                       (32 DQ pads at 10.39 pF, the rest mostly internal), fan-out:
                       clkbuf_0_tap_tck_in 16
    FAIL  goals        die_area_um2 7.8243e+06 (at most 7.7e+06)
    FAIL  record       figures moved from R7's record with the RTL change
    FAIL  routing, clocks   only their R7 pending rows, under which nothing
                       failed

The M1.e markers came before the Metal1 blockage round the SRAMs, which R9's
route stage did not have. The routing and clock rows of signoff/pending were
removed.

5. Run R11, first figures
=========================

Run R11 is a clean clone of commit d2f3df7 with `make signoff` in an empty
build folder, begun at f180e9b and restarted from its route stage after the
first route stopped with EST-0104 (insert_buffer after replace_cell, fixed
in d2f3df7). It keeps the outline of the freeze: die 2,766.96 um, core
2,026.08 um, starting utilization 56.9%, and the own floorplan check passes
on its placed database. The table below gives its route stage's own report
on the extracted wires, which read R9's route as sign-off did.

=====================================  ===================
Figure, route stage of R11             Value
=====================================  ===================
Setup WNS, every mode, slow            +0.076 ns (tap_tdo)
Register setup, slow                   +0.189 ns
DQ input setup, slow                   +0.639 ns
Hold WNS, every mode, fast             +0.002 ns
Core skew, slow / fast                 0.306 / 0.147 ns
Clock drivers made buf_16              13
Hold buffer area                       2.39%
Antenna nets on the detailed routes    95
Router markers                         0
=====================================  ===================

R11's first ECO round was the first to close its detailed routing. It put
189 diodes on the 95 antenna nets, buffered 106 nets for slew, capacitance
and fan-out, added 4 hold cells and made no clock driver stronger, since the
route stage had, and it routed 105 nets again, from 4,036 markers after the
first pass to none:

::

    eco: round 1, 247 cells changed, 105 nets routed again
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 26 nets break antenna rules

The second round closed as well (67 diodes on the 26 nets left, 19 buffers,
31 nets routed again, no marker) and left 19 antenna nets, and the third
(45 cells changed, 20 nets routed again, no marker) left 15. The final stage
then read, on its own extraction:

=====================================  ===================
Figure, final stage of R11             Value
=====================================  ===================
Setup WNS, every mode, slow            +0.068 ns
DQ input setup, slow                   +0.543 ns
Hold WNS, every mode, fast             +0.037 ns
Core skew, slow / fast                 0.331 / 0.139 ns
Hold buffer area                       2.40%
Antenna nets                           15
=====================================  ===================

R11's own checks, run by its `make signoff`, passed as far as they had gone
when this record was written: floorplan (56.9%, 0 failures), chains (8 of 780
to 781 flops, one lockup latch), shift simulation, four-state reset on the
RTL and the final netlist, gate-level MBIST with fail bits 0000h and each
stuck cell naming its own macro, core skew 0.331 ns slow and 0.139 ns fast,
and hold buffers 2.40%. Its capture simulation passed 64 patterns (399,744
bits, 0 mismatches).

R11's sign-off run, part way through when this record was written, had
passed slack (105 of 105 items: setup, hold, recovery and removal in every
mode at every corner), clocks, routing, equiv, crossings, gatesim, mutants,
power, ir, lock and the rest of the checks that had ended, and failed two:

::

    FAIL  antenna      15 nets break an antenna rule (worst _00038_ on TopMetal1,
                       ratio 661.55)
    FAIL  electrical   slew/MODE/slow_1p08V_125C: 39 pins over; worst fanout9736/A
                       3.766 ns (at most 2.507); slew/MODE/typ_1p20V_25C: 1 pin over,
                       u_core.u_site2.u_map.u_ram/A_ADDR[0] 0.4783 ns (at most 0.476)

The slow slews are on nets that the ECO rounds gave diodes and routed again:
the rounds repair slew before their routing, on estimates of those nets.
lvs (26 of 26), drc and goals passed. The run ended in SIGNOFF FAIL with 27
checks passed and only antenna and electrical failed.
