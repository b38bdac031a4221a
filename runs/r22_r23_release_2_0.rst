========================================================================
Runs R22 to R25 and E20f to E20h: antenna diodes and the ECO rounds
========================================================================

Runs R18 to R21 (r18_r20_release_2_0.rst) left release 2.0 with no ECO
round that closed: R19's stalled, R20's was stopped after 25 passes on 49
markers, and R21's stopped at incremental global routing. This record
covers the runs that found the cause and the release run that followed,
on the machine of 15 cores and 48 GB. R runs are ``make signoff`` in a
clean clone of the named commit with an empty build folder (NUM_CORES=8);
E runs repeat one ECO round on a copy of a routed database in a scratch
build folder, with 4 threads (the method of E20d). Power figures are the
sign-off power check's, on the kit's typical SRAM views, and so are
estimates.

1. Run R22
==========

Run R22, ``make signoff`` of commit b6dda14, was in detailed routing when
the previous working session ended, and that ended the run. It was started
again in its clone, where make redid only the route stage, and then
stopped 11 minutes into that stage, once run R23 (section 4) had been
started on the same tree with the antenna change of section 2. R22 left no
figures.

2. Antenna nets on the detailed routes
======================================

R20's route stage repaired antennas on the global routes with jumpers and
diodes (``repair_antennas`` at a margin of 50%): 672 jumpers on 419 nets
and 335 diodes, after which its check on the global routes found none. Its
detailed routes then broke the rule on 116 nets (Metal5 69, Metal4 62,
TopMetal1 23 layer cases; cumulative area ratios from 201 to 3,918 against
200; every net spanning 200 um or more). A jumper is a short hop to the
layer two above, and it lives in the guides only: detailed routing is free
to route the long wire on one layer again.

Commit ea7ad64 makes that repair put diodes only (``-diode_only``). In
R23's route stage it took five iterations and 1,479 diodes (429, 53, 12, 2
and 1 violations on the global routes), and its detailed routes broke the
rule on 25 nets (Metal4 12, Metal3 9, Metal2 7, Metal5 5 layer cases;
ratios 203 to 548). The diodes' load slowed the enable of the sequencer's
decode-word gate clones: the route stage read gate-enable setup -0.527 ns
(R20: +0.268 ns) and 28 internal slew and capacitance misses. The first ECO
round resized 7 cells for setup and buffered the enable's driver (a
sg13g2_nand3_1) for slew, and the second round's start read gate-enable
setup +0.319 ns and no internal misses.

3. Why the ECO rounds did not close (E20f to E20h)
==================================================

Each run below repeats R20's first ECO round on a copy of R20's routed
database. Every one found the same repairs as R20's own round (116
antenna nets given 233 diodes, 13 clock buffers made stronger, 5 drivers
resized and 1 buffer inserted, 252 cells changed).

======  ==============================================  ======================================
Run     Round                                           Result
======  ==============================================  ======================================
E20d    commit ade2dab's round, 2 passes                3,468 then 739 markers; 277 over the
        (previous record)                               program SRAM, 182 of them against its
                                                        supply shapes
E20f    antenna repair before incremental global        3,439 then 726 markers; 275 over the
        routing starts, so that it moves no guides,     program SRAM, 182 against its supply
        2 passes                                        shapes; 525 of the 726 on the 116
                                                        antenna nets
E20g    each net's wires copied before the repair and   routing closed in 7 passes (519, 301,
        given back after it, 64 passes                  301, 36, 15, 15, 0) in 585 s; but 117
                                                        nets broke the rule after it, with
                                                        the same ratios: no diode was joined
E20h    0.8 of Metal4 off over every SRAM for the       routing closed in 8 passes (4,173,
        round's global routing and incremental global   527, 438, 21, 3, 1, 1, 0) in 640 s;
        routing ended with ``-allow_congestion``,       16 antenna nets left for the next
        64 passes                                       round
======  ==============================================  ======================================

A session that read R20's routed database and ran the round's
``repair_antennas`` found every one of the 116 nets with wires before the
repair and none after it: the repair destroys the wires of each net that
it gives a diode, and the round's detailed routing routes those nets again
whole, from the guides that had held them over the program SRAM. E20f
shows that moving the repair ahead of incremental global routing changes
nothing. E20g shows that a net which keeps its wires keeps them as they
were: detailed routing left the new diodes unjoined, reported no marker,
and the antenna check read each net's ratios unchanged. (Its closing
routing is therefore no measure, and its database was discarded.) E20h
sends the nets routed again round the SRAMs, as E20e did; R21's round had
stopped with the same share at GRT-0232 (congestion too high, on the
routes kept over the SRAMs), which ``-allow_congestion`` lets stand, since
those routes are detailed and stay. Commit 94613f9 makes E20h's round the
flow's.

4. Run R23
==========

Run R23 is ``make signoff`` of commit ea7ad64 (section 2). Its route stage
took 1,990 s and its detailed routing closed in 10 passes (22,099, 5,479,
5,170, 139, 55, 47, 47, 4, 4, 0 markers). Once the stage had saved its
database and extraction, the clone was moved to commit 94613f9, which
changes only the ECO rounds (section 3) and documents, and ``make
signoff`` was started again; make redid nothing before the ECO stage.

On the route stage's extracted routes: setup -0.527 ns (the decode-word
gate enables of section 2), registers +0.627 ns, hold -0.003 ns at the
fast corner, core skew 0.516 ns slow and 0.242 ns fast (the stage report),
cell area 718,825 um2, hold buffers 1.69%, 25 antenna nets. Read at the
typical corner as in the previous record (section 1 there), no register
clock pin of the 6,396 is over 0.150 ns; the worst is 0.128 ns, at the
counter-3 reload registers. Commit b6dda14's buffers and delay cells of
their own cured the four pins that R20 and R21 kept over.

==========  ========  =======================================================
Round       Time (s)  Result
==========  ========  =======================================================
eco_1       352       25 antenna nets; 17 clock buffers made stronger; 7
                      cells resized for setup; 12 drivers resized and 13
                      buffers inserted for slew and capacitance; 100 cells
                      changed, 28 nets routed again; routing closed in 5
                      passes (1,805, 347, 335, 7, 0); 4 antenna nets
eco_2       329       start: setup +0.066 ns, hold -0.091 ns (fast, SRAM
                      data inputs behind the stronger clock buffers); 38
                      hold buffers; 48 cells changed, 76 nets routed again;
                      routing closed in 6 passes (303, 205, 174, 15, 15, 0);
                      0 antenna nets
eco_3       76        changes nothing: the stage ends
==========  ========  =======================================================

The final stage read setup +0.066 ns (tap_tdo), registers +0.621 ns, hold
+0.033 ns at the fast corner, gate enables +0.398 ns setup and +0.197 ns
hold in every mode, no internal slew or capacitance miss, cell area
720,117 um2 and hold buffers 1.78%.

R23's sign-off run ended ``SIGNOFF FAIL frogmouth (not signed off): 26
passed; failed: clocks; open: electrical``. Among the passes: antenna (0
nets), equiv 6 of 6, slack 105 of 105 (setup +0.065908 ns, hold +0.032584
ns), routing, LVS 26 of 26, DRC 3 of 3, IR, power 5 of 5 (MBIST workload
92.65 mW, an estimate on the typical SRAM views), mutants 2 of 2 (80.0% by
the design's own bench alone) and gatesim 24 of 24. Electrical is open on
the pad-load row of signoff/pending alone (65 pins in each of its 15 mode
and corner items, no internal pin). Clocks failed on 2 of 6,380 register
clock pins at the typical corner, in every mode: the worst is
u_core.u_logger1.u_record.u_collar.bist_en at 282.54 ps. The project's
clock-skew check failed too (slow spread 0.770 ns against 0.600), on the
same register at 3.388 ns (the next latest is 3.186 ns, the earliest
2.618 ns); the other own checks passed (chains, scan shift, reset, MBIST
with and without stuck cells, gated flops, hold buffers 1.78%).

The cause is the first ECO round's slew repair. It resized that register
to sg13g2_sdfrbpq_2 for the load on its output, and the legalizer, with
every unchanged cell locked, found no gap wide enough nearer than 181 um
(the cells fill 98% of the 20 um square round the register, diodes 4% of
it). The register then sat at the end of a 181 um branch of its gate
buffer's net, whose slew at the slow corner read 0.47 ns. A comparison of
R23's route and final databases found the same with the clock buffers
resized to sg13g2_buf_16: 17 moved, 14 of them by 11 to 174 um.

5. Runs R24 and R25
===================

Commit 6976a41 changes the ECO rounds so that a resized cell that the
legalizer moves more than ECO_MAX_MOVE (20 um) gets its old size and place
back, and keeps it in later rounds; the nets of a resized cell that moved
at all are routed again; and the slew repair resizes no register (one
gets a buffer). A trial on a copy of R23's routed database took back 10
resized cells in the first round (clock buffers moved 22 to 174 um, two
fanout buffers 31 and 92 um) and closed its routing in 5 passes. One
repeat of that trial at 4 threads stopped after its routing closed with
the Tcl error ``invalid command name "sere"`` inside ``detailed_route``'s
post-processing; the same round at 8 threads in run R24, and the trial
with one pass, did not, and the cause was not found.

Run R24 is ``make signoff`` of 6976a41. Its route stage took 2,018 s and
left 34 antenna nets. Its first ECO round took back 7 resized cells and
closed its routing in 5 passes (1,295, 335, 278, 7, 0 markers), with 3
antenna nets left. Its second round stopped at RSZ-3003: the slew repair
could not put a buffer after a driver that the round had marked
dont_touch, to keep its size during setup repair. Commit d9b98a7 lifts that
mark before the slew repair, and R24's clone was moved to it after the
route stage; make redid the stage from the ECO rounds. Run R25 is ``make
signoff`` of d9b98a7 in a clean clone.

R24's second start redid the ECO stage from the route stage's database.
Its rounds:

==========  ========  =======================================================
Round       Time (s)  Result
==========  ========  =======================================================
eco_1       316       34 antenna nets; 15 clock buffers made stronger; 8
                      drivers resized and 18 buffers inserted for slew and
                      capacitance; 7 resized cells taken back (moved 22 to
                      174 um); a new slew buffer moved 171 um by the
                      legalizer; 107 cells changed, 74 nets routed again;
                      routing closed in 5 passes (1,295, 335, 278, 7, 0);
                      3 antenna nets
eco_2       274       3 antenna nets; 1 driver resized and 1 buffer
                      inserted; 6 cells changed, 7 nets routed again;
                      routing closed in 4 passes (136, 47, 50, 0); 0
                      antenna nets
eco_3       78        changes nothing: the stage ends
==========  ========  =======================================================

The final stage read setup +0.066 ns (tap_tdo), registers +0.678 ns, hold
+0.047 ns at the fast corner, gate enables +0.316 ns setup and +0.195 ns
hold in every mode, no internal slew or capacitance miss, cell area
719,377 um2 (58.8%) and hold buffers 1.69%. Read at the typical corner as
in section 4, no register clock pin is over 0.150 ns (worst 0.128 ns).

Its sign-off run (``signoff run signoff/frogmouth.toml -j 7 --record``)
ended::

    SIGNOFF OPEN frogmouth (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

Electrical is open on the pad-load row of signoff/pending alone (65 pins in
each of its 15 items, no internal pin). Clocks passed 55 of 55, slack 105
of 105 (setup +0.06556 ns, hold +0.047188 ns), antenna, equiv 6 of 6, LVS
26 of 26, DRC 3 of 3, IR, gatesim 24 of 24, mutants (80.0% by the design's
own bench alone, as the check notes), coverage (99.3% lines, 97.2%
branches), bench 17 of 17 (200 MB/s, MBIST 10,249 cycles) and power (MBIST
workload 92.55 mW, an estimate). The second make took 56 minutes from the
ECO stage to the end of the sign-off run. Every own check run beside it
passed: floorplan, chains, scan shift and capture, reset, MBIST with and
without stuck cells, clock gates, core skew (0.522 ns slow, 0.246 ns
fast), gated flops and hold buffers (1.69%).

After the sign-off run, on R24's build: the functional power check
(signoff/frogmouth_power_func.toml, ``--only power -j 1``) gave 236.02 mW,
an estimate; ``make views views-check`` passed and ``make manifest
RELEASE=2.0 LAYOUT_RUN=R24`` wrote runs/release_2.0_manifest.txt (the
clone's only uncommitted change was the runs/signoff.csv that the sign-off
run had recorded, copied into this repository); ``make routed-picture``
wrote runs/routed.png; runs/r24_worst_paths.txt is an excerpt of its final
timing report (the gate enables and the worst path); and ``make pinout`` on its final database wrote
doc/pinout.rst with every pad row as in release 1.1.

Run R25, ``make signoff`` of d9b98a7 as one command in a clean clone with
an empty build folder, exited with status 0 after 7,091 s (1 h 58 min),
beside R24's last stages for part of the time. Its route stage left 37
antenna nets and its ECO rounds none. Its sign-off run ended as R24's
(``SIGNOFF OPEN``, 27 passed, electrical open on the pad-load row alone),
with setup +0.065764 ns, hold +0.037803 ns and 92.57 mW at the MBIST
workload (an estimate), and every own check passed beside it (core skew
0.522 ns slow).

``.ci/run`` passed in a clean clone of commit 850deac with an empty HOME,
in 375 s.
