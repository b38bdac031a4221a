=====================================================
Run R12: make signoff from a clean clone of 4446b00
=====================================================

Run R12 is ``make signoff`` run as one command in a clean clone of commit
4446b00, with an empty build folder, on 8 threads. Two earlier starts of the same
kind, at commits 8c5640f and 92279ab, were stopped in their route stage when
the ECO trials on R11's database (r11_eco_trials.rst) called for changes to
the ECO stage; R12 is the first to run to its end. A start at 92ca9ca, the
commit with diodes on every long routed net, was stopped too, after trial T5
showed that round's routing would not close; that change is reverted
(df0a45c), and the flow at the head of the repository is R12's.

1. Stages
=========

================  ==========  ===============================================
Stage             Time (s)    Result
================  ==========  ===============================================
synth to stitch   168         as R11
cts               328         tree and its repair in ten scenes
route             3,848       4,016 SRAM-edge diodes; repair on global routes
                              with 25% slew and capacitance margins: 6
                              internal misses left (659 before repair);
                              detailed routing closed; 97 antenna nets
eco_1             744         97 antenna nets given 155 diodes; 2 drivers
                              resized and 3 buffers for slew and capacitance;
                              6 hold buffers; 22 diodes at the gates of nets
                              routed again; 166 cells changed, 18 nets routed
                              again; routing closed in 12 passes; 17 antenna
                              nets
eco_2             568         36 diodes, 1 buffer, 5 hold buffers, 14 gate
                              diodes; 42 cells changed, 12 nets routed again;
                              8 passes; 3 antenna nets
eco_3             533         3 diodes, 1 hold buffer, 3 gate diodes; 4 cells
                              changed, 2 nets routed again; 4 passes; 1 antenna
                              net
eco_4             437         1 diode; 4 passes; 0 antenna nets
eco_5             126         changes nothing: the stage ends
final, GDS        about 250   fill cells, extraction, seal ring, merge,
                              notches, fill
================  ==========  ===============================================

Route stage, on its own extraction read as sign-off reads it: setup
+0.076 ns, hold -0.012 ns at the fast corner, 6 internal slew and
capacitance misses, core skew 0.336 ns.

2. Final stage
==============

The final stage's own extraction, read as sign-off reads it, in every mode
at the slow and fast corners (flow/timing.tcl):

=====================================  ===================
Figure                                 R12 (flow)
=====================================  ===================
Setup WNS, slow                        +0.078 ns (tap_tdo)
Register setup, slow                   +0.270 ns
Hold WNS, fast                         +0.035 ns
DQ input setup, slow                   +0.663 ns
rst_n recovery / removal               +0.683 / +1.339 ns
Internal slew and capacitance misses   0 pins
Core skew, slow / fast                 0.333 / 0.166 ns
Cell area                              772,590 um2
Hold buffers                           18,781 um2 (2.43%)
Utilization                            60.1%
=====================================  ===================

3. Sign-off
===========

The sign-off run (``signoff run signoff/frogmouth.toml --record``, the last
step of ``make signoff``) ended in::

    SIGNOFF OPEN frogmouth (not signed off): 28 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record

=============  ==============  ==============================================
Check          Items           Notes
=============  ==============  ==============================================
slack          105 of 105      setup +0.078188 ns (func, slow), hold
                               +0.035134 ns (fast); recovery and removal met
antenna        1 of 1          0 nets (R11: 15)
electrical     31 of 46        open: the capacitance items only, each held by
                               the one row of signoff/pending; every slew and
                               fan-out item passes (R11: 39 slow slew pins and
                               one SRAM address pin at typical)
drc            3 of 3          0 markers (3,219 s)
lvs            26 of 26        1,790 s
routing        6 of 6          0 opens, shorts or rule violations
goals          3 of 3          200 MB/s, 10,249 MBIST cycles, die
                               7,656,068 um2
power, ir      5 of 5, 2 of 2  126.1 mW, 1.04% (12.5 mV) static drop
mutants        2 of 2          27 of 30, 18 of 20 control
coverage       3 of 3          99.2% lines, 96.6% branches
others         all items       lock, design, size, structure, placement,
                               bench, equiv, crossings, grid, parasitics,
                               corners, constrained, clocks, exceptions, sdc,
                               macros, gatesim, rtl
=============  ==============  ==============================================

The capacitance reports of every mode at every corner
(build/signoff/frogmouth/timing/MODE/CORNER/max_capacitance.rpt) list 86 or
87 pins each, all of them the pads' outside pins (u_pad_*/pad) and the DQ
ports; no internal pin is over. The record check wrote 18 figures to
runs/signoff.csv, which is committed with this record.

4. Own checks
=============

Run beside the sign-off run, on the same build: floorplan 56.9% starting
utilization (core 2,026.08 um, die 2,766.96 um), 0 failures; chains of 780
to 781 flops in 8 chains with one lockup latch (chain 5), shift simulation
on all chains; reset simulation on the RTL and the final netlist; gate-level
MBIST 0000h in 10,249 cycles and, with one stuck cell in each kind of SRAM,
the fail bit of that macro alone; core skew 0.333 ns slow and 0.166 ns fast
(limit 0.6 ns); hold buffers 2.43% of cell area (limit 10%); scan capture
64 patterns, 399,744 bits, 0 mismatches (runs/scan_capture.log,
runs/mbist_gate.log). All passed; ``make signoff`` exited 0 after 10,549 s. Those two
kept logs were later made again on R13's build, which has the same final
netlist (runs/r13_release_1_0.rst).

5. Hand-off views and documents
===============================

Made on R12's build after its sign-off run: ``make views views-check`` built
and read back the GDS (top cell frogmouth, 2,766.96 um square), both
netlists (read into Yosys), the LEF (69 signal pins), Liberty at slow,
typical and fast (77 pins, 54 timing arcs each), SPEF at slow, typical and
fast (44,434 nets) and the SDC of each of the five modes (3 clocks, no
warning); ``make views-check-bad`` refused a missing fast Liberty.
doc/pinout.rst was generated from R12's final database (``make pinout``),
runs/routed.png with ``make routed-picture``, and runs/scan_capture.log and
runs/mbist_gate.log with ``make test-logs``.
