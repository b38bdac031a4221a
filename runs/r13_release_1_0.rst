=====================================================
Run R13: release 1.0, built again from a clean clone
=====================================================

Run R13 is ``make signoff`` run as one command in a clean clone of commit
a21d4cd, with an empty build folder, on 8 threads and on a machine that had
no earlier build. The flow of a21d4cd is R12's (4446b00), so R13 is the build
of release 1.0 that its hand-off views, manifest and kept logs come from.
Every stage took the same steps as R12's and reached the same figures, and
the route stage took 1.6 times as long, with other runs beside it.

1. Stages
=========

The table below gives each stage's time and result, and R12's passes for
comparison.

================  ==========  ===============================================
Stage             Time (s)    Result
================  ==========  ===============================================
synth to stitch   193         as R12
cts               419         tree and its repair in ten scenes
route             5,996       detailed routing closed; 97 antenna nets, as R12
eco_1             1,266       166 cells changed, 18 nets routed again; routing
                              closed in 12 passes (R12: 12); 17 antenna nets
eco_2             1,085       8 passes (R12: 8); 3 antenna nets
eco_3             1,133       4 passes (R12: 4); 1 antenna net
eco_4             1,046       4 passes (R12: 4); 0 antenna nets
eco_5             208         changes nothing: the stage ends
final, GDS        about 520   fill cells, extraction, seal ring, merge,
                              notches, fill
================  ==========  ===============================================

2. Final stage
==============

The final stage's own extraction, read as sign-off reads it
(build/flow/reports/final.txt), gave the figures below, each equal to R12's.

=====================================  ===================
Figure                                 R13 (flow)
=====================================  ===================
Setup WNS, slow                        +0.078 ns (tap_tdo)
Register setup, slow                   +0.270 ns
Hold WNS, fast                         +0.035 ns
DQ input setup, slow                   +0.663 ns
rst_n recovery / removal               +0.683 / +1.339 ns
irq output setup, slow                 +0.350 ns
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

Every figure that R12's run recorded is the same in R13's: setup
+0.078188 ns and hold +0.035134 ns (slack 105 of 105), antenna 0 nets, DRC 0
(5,530 s, against R12's 3,219 s on a less loaded machine), LVS 26 of 26,
routing 0 violations, 126.1 mW and 1.04% (12.5 mV) static drop, coverage
99.2% lines and 96.6% branches, mutants 27 of 30 and 18 of 20 control, 200
MB/s, 10,249 MBIST cycles, die 7,656,068 um2, 42,239 synthesized cells and
32,069 logic cells.

The electrical check reports 65 pins over their capacitance limit in each of
the 15 mode and corner items, and notes that the 55 board-facing pad pins
listed under [[timing.macro_pin]] are held to their delay tables' range. The
max_capacitance report of func at the slow corner lists 87 pins over their
Liberty limits, and the table below sorts them against the kit's tables
(sg13g2_io_slow_1p08V_3p0V_125C.lib, index_2 of each pad's delay tables).

================================  =====  ===========  =============  =========
Pins                              Count  Load (pF)    Tables up to   Judged
================================  =====  ===========  =============  =========
siteK_dq[*] ports (buf_8 driver)  32     10.39        2.4 (limit)    over
u_pad_siteK_dq_*/pad              32     10.39        10             over
u_pad_spi_miso/pad                1      10.25        10             over
u_pad_siteK_{ce_n,cle,ale,we_n,   20     10.00        30             within
re_n}/pad
u_pad_irq/pad                     1      10.00        15             within
u_pad_tap_tdo/pad                 1      3.25         10             within
================================  =====  ===========  =============  =========

The 65 pins over are the first three rows. signoff/pending was corrected to
say so, and no internal pin is in the report. The other modes and corners
give the same counts.

4. Own checks
=============

Run beside the sign-off run on the same build, all passed: floorplan 56.9%
starting utilization; chains of 780 to 781 flops in 8 chains with one
lockup latch; shift simulation on all chains; reset simulation on the RTL
and the final netlist; gate-level MBIST 0000h in 10,249 cycles and, with one
stuck cell in each kind of SRAM, that macro's fail bit alone; core skew
0.333 ns slow and 0.166 ns fast; hold buffers 2.43%; scan capture 64
patterns, 399,744 bits, 0 mismatches. ``make signoff`` exited 0.

The kept logs (runs/scan_capture.log, runs/mbist_gate.log) were made again on
R13's build afterwards from a checkout of c5b7e3f, whose scripts print paths
relative to the checkout and take the run's name from LAYOUT_RUN, with
``make scan-capture-sim mbist-gate-sim mbist-gate-stuck LAYOUT_RUN=R13`` and
``make test-logs``. The final netlist's sha256 begins 45c102f0288f0593, as
R12's did. build/flow/times.txt holds one extra line, "synth 0.66 s", from a
dry run of make started in that checkout during the run; it ran nothing.

5. Hand-off views and manifest
==============================

After the sign-off run, a checkout of c5b7e3f on R13's build ran
``make views views-check views-check-bad`` and
``make manifest manifest-bad LAYOUT_RUN=R13``. No flow stage was redone,
since the stamps follow the content of the inputs and c5b7e3f changes none.
Every view was read back, the copy without the fast Liberty was refused, and
so was the copy without the LEF. runs/release_1.0_manifest.txt holds the
sha256 of the 15 views. The final netlist's sha256 begins 45c102f0288f0593,
as that of a rebuild of a21d4cd on another machine did, and the GDS's begins
7d393d1b46656117, where that rebuild's began 9c94889f07cc24a8: a GDS records
the time it was written in its BGNLIB and BGNSTR records (here 2026-12-21
16:12:16), and the SPEFs carry a ``*DATE`` line, so these two kinds of view
differ between builds of one layout. The netlists, the LEF, the Liberty views
and the SDCs carry no date. runs/routed.png, made again with
``make routed-picture``, is the same file as R12's.
