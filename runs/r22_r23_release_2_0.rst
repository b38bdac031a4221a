=================================================================
Runs R22, R23 and E20f to E20h: antenna diodes and the ECO rounds
=================================================================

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
==========  ========  =======================================================
