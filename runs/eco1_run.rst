======================================================================
ECO 1 on release 1.0: trials E0 and E1, runs E2 to E8, and run R15
======================================================================

ECO 1 (doc/eco1.rst) was run by its script, eco/irq_sources.tcl, and then the
flow's own ECO rounds, final stage and GDS with the ECO's build folder, on
run R13's release database. Those steps were started by hand with the
commands of eco/eco.mk, because R13's build lies in another checkout and its
content stamps name that checkout's paths, so make there would have rebuilt
the release. The threads were 8 for E1 and E2 and 4 to 6 for E0, with R13's
sign-off run beside them.

1. Trials
=========

E0 ran the patch as first written on R13's routed database (route.odb,
before its ECO rounds), to try the script early. Global routing sent the
enable and select nets straight across the program SRAM on Metal5 and
TopMetal1. Detailed routing began at 645 markers and took 24 passes to come
down to two shorts, both over the SRAM, and the stage stopped::

    violation type: Short  srcs: net:_00124_ net:eco1_enable2
      bbox = (1483.36, 1195.22) - (1483.56, 1195.42) on Layer Metal5
    violation type: Short  srcs: net:_00038_ net:_19519_
      bbox = (1446.38, 1361.66) - (1447.80, 1368.76) on Layer TopMetal1

The SRAM's outline was then closed from Metal4 up to the patch's global
routes (ECO1_CLOSED_LAYERS), and a global route of the same patch put every
crossing net round the SRAM's east end, in the column from x 1,771 to
1,786 um.

E1 ran that patch on R13's final database. Detailed routing closed in 5
passes (1,105, 298, 268, 7 and 0 markers), with 3 nets over the antenna
ratio. Its extraction read setup -0.463 ns on register reads::

    u_core.u_config.select_lane[0]$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)  cap 0.233 pF  slew 1.206 ns
    ...
    u_core.u_config.reg_rdata[8]$_DFFE_PN0P_/D                      slack -0.463 (VIOLATED)

The register select's decode had been placed above the SRAM beside
``select_register[4:1]``, so it took ``select_lane[0]`` and
``select_register_space`` from below it on their flops' own nets. Those nets
gained branches round the SRAM, and every register read through
``select_lane[0]`` slowed by 0.73 ns. E1 was stopped before its ECO rounds.
The decode was split, so that only its upper half crosses the SRAM, and each
tap of a release register now uses the release's buffered copy nearest the
new cell, through a buffer of its own beyond 50 um.

2. Run E2
=========

The table below gives E2's patch stage and the figures before and after it,
on each stage's own extraction read as sign-off reads it.

======================================  =============  ==============
Figure                                  Start (R13)    After patch
======================================  =============  ==============
Setup WNS, slow                         +0.078 ns      +0.078 ns
Register setup, slow                    +0.270 ns      +0.272 ns
Hold WNS, fast                          +0.035 ns      +0.035 ns
irq output setup, slow                  +0.350 ns      +0.354 ns
Internal slew and capacitance misses    0              0
Antenna nets                            0              3
======================================  =============  ==============

The patch added 37 cells (21 logic gates, 3 flops and 13 tap buffers) and 30
diodes, changed the pins of 86 nets, and routed 44 of them again from their
guides. Global routing overflowed nowhere, and detailed routing closed in 4
passes (1,222, 349, 295 and 0 markers). Each new flop took a clock leaf, a
reset net and a scan-enable net with room (8 loads at most), and the chains
came to seven of 781 flops and one of 782.

The flow's ECO rounds (flow/eco.tcl) then ran on the extracted patch. The
table below gives each.

=====  ========  ==================================================  ============
Round  Time (s)  Changes                                             Antenna nets
=====  ========  ==================================================  ============
1      1,374     6 diodes on the patch's 3 antenna nets; routing     3
                 closed in 9 passes, and three release nets that
                 the router moved (_12345_, _19519_, net9373) broke
                 the rule instead
2      1,062     19 diodes; routing closed in 14 passes              0
3      216       changes nothing: the stage ends                     0
=====  ========  ==================================================  ============

No round found a hold, setup, slew or capacitance miss to repair. The final
stage filled the rows again and gave the figures below, on its own
extraction read as sign-off reads it.

======================================  =============  ==============
Figure                                  R13 final      E2 final
======================================  =============  ==============
Setup WNS, slow                         +0.078 ns      +0.078 ns
Register setup, slow                    +0.270 ns      +0.272 ns
Hold WNS, fast                          +0.035 ns      +0.035 ns
irq output setup, slow                  +0.350 ns      +0.356 ns
Internal slew and capacitance misses    0              0
Core skew, slow / fast                  0.333 / 0.166  0.332 / 0.165 ns
Cell area                               772,590 um2    773,143 um2
Hold buffers                            2.43%          2.43%
Utilization                             60.1%          60.2%
======================================  =============  ==============

E2's chain report passed (seven chains of 781 flops and one of 782, one
lockup latch), as did the reset simulation on the patched RTL. The shift
simulation could not compile E2's final netlist::

    build/eco1/flow/final.v:137066: error: 'eco1_address_high_zero' has
    already been declared in this scope.

The patch had named each new net after the cell that drives it, which a
netlist cannot hold, so the other own checks and the sign-off run were not
started on E2, and its GDS was stopped. The nets are now named apart from
the cells (c5b7e3f), and run E3 repeats E2 with that change.

3. Run E3, as far as it went
============================

E3 repeats E2 at c5b7e3f. Its patch stage gave E2's figures: 37 cells and 30
diodes added, 86 nets changed and 44 routed again, detailed routing closed in
4 passes from 1,222 markers, 3 antenna nets, setup +0.078 ns and hold
+0.035 ns. A netlist written from its patch database compiled, and the shift
simulation (tests/scan/scan_sim.py) flushed all eight chains, seven of 781
flops and one of 782. The scan capture simulation against the patched RTL's
synthesis refused to start::

    scan_capture_sim: FAIL flop names differ: 13 only in the netlist
    (['_70789_', '_70790_', '_70791_']), 13 only in the reference
    (['_70534_', '_70535_', '_70536_'])

Those are 13 flops of the sequencer (``column`` and others) that Yosys names
by number. The release keeps its numbers, and the patched RTL's synthesis
numbers them afresh, although their output nets keep their names
(``u_core.u_sequencer.column[1]``). The capture simulation matches flops by
instance name, so it could not take an ECO's netlist. It now pairs a flop
that is only in one of the two netlists with the other's flop on the same Q
net (1e384fd). On E2's final netlist it paired all 13 and went on to the
compile, and with the Q net of ``_70534_`` renamed in a copy of the
reference it stopped as it should::

    scan_capture_sim: FAIL flop names differ: 1 only in the netlist
    (['_70789_']), 1 only in the reference (['_70534_']), none paired by its
    Q net

E3's first ECO round read the patch's parasitics with 228 warnings, all on
the pins of the three new flops::

    [WARNING STA-1650] .../patch.fast.spef line 2065946, net
    u_core.u_config.irq_enable\[2\]$_DFFE_PN0P_ not found.

The database names the release's flops with escaped brackets
(``cam_index\[0\]$_DFFE_PN0P_``), but the script had created the new
flops from a Tcl list, which drops the escapes, so the timer could not find
them from their SPEF names and their D and Q wires went unannotated. E2 had
the same 228 warnings in every stage from its patch on. The script now
escapes the brackets when it creates the flops (fafb0e0), the netlist names
are unchanged, and E3 was stopped in its first round.


4. Run E4, by make on R13's build
=================================

E4 is ``make signoff`` at fafb0e0 in the checkout that had built R13, after
every release stamp was made again and found equal to R13's, so make built
only ECO 1 and then started both sign-off runs and both sets of own checks.
During its rounds the checkout moved to bcbfef7, whose patch adds the lone
CAM overflows of sites 0, 2 and 3 to the irq_sources run, and
``make eco1-synth`` made the patched copy and its synthesis again (the
netlist equal to the first one, attributes aside). From the start of make to
the ECO's GDS took 4,688 s on 8 threads.

The patch read its parasitics with no STA-1650 warning, and every stage gave
E2's figures: 37 cells and 30 diodes added, 86 nets changed and 44 routed
again, detailed routing closed in 4 passes from 1,222 markers, then rounds
of 6 diodes (9 passes), 19 diodes (13 passes) and none. The final stage read
setup +0.078 ns, hold +0.035 ns, irq output setup +0.356 ns, no slew or
capacitance miss and skew 0.332 / 0.165 ns, with 773,143 um2 of cells.

The own checks on E4's final netlist passed as far as they went: the chain
report (seven chains of 781 flops and one of 782), the shift simulation of
all eight chains, the reset simulations of the patched RTL and of the
netlist, gate-level MBIST (0000h in 10,249 cycles) and its four stuck cells,
skew and hold buffers. The capture simulation paired the 13 numbered flops
and was running when the run was stopped.

The ECO's sign-off run had passed 23 checks, among them equiv (6 of 6
against the patched RTL's synthesis), bench (17 of 17), crossings, slack
(105 of 105), clocks, gatesim, placement, routing, antenna, power and ir,
when two failures stopped it::

    FAIL  frozen       3 of 4 items passed
            fail listed: 1 frozen.except names that match no change: FILLER_*
    FAIL  electrical   16 of 46 items passed
            fail fanout/func/slow_1p08V_125C: 4 pins over; worst fanout7960/X 9 (at most 8), fanout7961/X 9 (at most 8)

The frozen check leaves fill out of its comparison, so the exception for fill
cells matched nothing and is gone. The fanout items are a fault of the
patch. It tapped the copy of a register nearest each new cell whatever its
load, and four nets that already drove 8 loads (the kit's limit) got a
ninth: ``log_index[5]`` on ``reg_addr[6]``'s own output, and the buffered
copies of ``reg_addr[5]``, ``reg_addr[7]`` and ``reg_addr[8]``. The other 15
electrical items are the pad load of signoff/pending. The run was stopped
with its DRC, LVS and mutants unfinished, and the release's sign-off run
beside it, which had nothing new to show, was stopped too.

The patch now taps only a copy with room under the limit, through a buffer
beyond 50 um, and where no copy has room (``reg_addr[6]``) its tap buffer
takes over the load nearest the patch, so the copy keeps 8.

5. Run E5
=========

E5 ran the patch of 3d634f7 on R13's final database by hand, with eco/eco.mk's
commands, on 8 threads. Its taps kept every net within the fanout limit::

    eco1: u_core.log_index\[5\] has no copy with room, so eco1_tap_2 takes over u_core.u_spi.reg_addr\[7\]$_DFFE_PN0P_/SCD

The load taken over is a scan data input, so only the shift path through it
gains a buffer. The patch added 40 cells (21 gates, 3 flops and 16 tap
buffers) and 40 diodes, changed 89 nets and routed 48 of them again, and
detailed routing closed in 4 passes from 1,030 markers, with 3 nets over the
antenna ratio (``log_index[2]``, ``map_wdata[0]`` and ``map_wdata[1]``, each
a long release net that gained a tap, on Metal5). Its timing equalled E4's.

The first ECO round put a diode on each of the three and then kept two
shorts through its 24 passes::

    violation type: Short
      srcs: net:VDD net:u_core.log_index\[2\]
      bbox = (1453.8200, 1362.7550) - (1454.0200, 1366.6300) on Layer Metal4

That is the release's known hazard at the program SRAM's supply. The flow
set the round aside, as it does with any round that does not close, and the
final stage ran on the patch with its 3 antenna nets. E5's final database
gives the frozen check and goals::

    PASS  frozen       3 of 3 items passed
            pass placement: 0 changes
    FAIL  goals
            pass cells_added: 40 (at most 150)
            pass cells_moved: 0 (at most 0)
            fail nets_rerouted: 190 (at most 150)

The check counts the 40 new nets and 150 release nets whose wires changed.
Of those 150, 49 are the patch's own (a pin gained or lost), and the rest
are neighbours that detailed routing moved while it connected the patch,
clock nets among them. The plan's bound of 150 allowed for about as many
neighbours as changed nets (doc/eco1.rst, 3.4). E4, with its two antenna
rounds, gave 202, and 37 cells added (the check counts neither diodes nor
fill).

Each gate of a long release net that gains a pin (over 300 um) now gets its
diode in the patch, before routing, so that the ECO rounds have no antenna
net to repair near the SRAM.

6. Run E6
=========

E6 ran the patch of 4209291 on R13's final database by hand, with eco/eco.mk's
commands, on 8 threads, and took 26 minutes from the patch to the GDS. The
patch stage is the one that counts, so its figures are given beside the
release's.

======================================  =============  ==============
Figure                                  Start (R13)    E6 patch
======================================  =============  ==============
Setup WNS, slow                         +0.078 ns      +0.078 ns
Register setup, slow                    +0.270 ns      +0.272 ns
Hold WNS, fast                          +0.035 ns      +0.035 ns
irq output setup, slow                  +0.350 ns      +0.349 ns
Internal slew and capacitance misses    0              0
Antenna nets                            0              0
======================================  =============  ==============

The patch added 40 cells (21 gates, 3 flops and 16 tap buffers) and 87
diodes: 40 beside the gates of nets routed again and 47 beside the gates of
11 long release nets that gained a pin (354 to 893 um). It changed 89 nets
and routed 48 of them again. Global routing overflowed nowhere, and detailed
routing closed in 4 passes (1,132, 313, 282 and 0 markers) with no antenna
net. The first ECO round found nothing to repair and ended the stage::

    eco: round 1, 0 nets break antenna rules
    eco: round 1, 0 pins miss hold by the margin
    eco: round 1 changes nothing

The final stage filled the rows again and gave the figures below, on its own
extraction read as sign-off reads it.

======================================  ==================  ==================
Figure                                  R13 final           E6 final
======================================  ==================  ==================
Setup WNS, slow                         +0.078 ns           +0.078 ns
Hold WNS, fast                          +0.035 ns           +0.035 ns
irq output setup, slow                  +0.350 ns           +0.349 ns
rst_n recovery / removal                +0.680 / 1.339 ns   +0.678 / 1.341 ns
Internal slew and capacitance misses    0                   0
Core skew, slow / fast                  0.333 / 0.166 ns    0.331 / 0.165 ns
Cell area                               772,590 um2         773,170 um2
Hold buffers                            2.43%               2.43%
Utilization                             60.1%               60.2%
Antenna rounds                          5                   1 (no change)
======================================  ==================  ==================

The own checks passed on E6's final netlist and database: the chain report
(seven chains of 781 flops and one of 782), the shift simulation of all
eight chains, the reset simulations of the patched RTL and of the netlist,
gate-level MBIST (0000h in 10,249 cycles) with its four stuck cells, skew
(0.331 ns) and hold buffers (2.43%). The capture simulation paired the 13
numbered flops by their Q nets and compared 64 patterns, 399,936 bits, with
no mismatch (runs/eco1_scan_capture.log, runs/eco1_mbist_gate.log).

The sign-off run of signoff/frogmouth_eco1.toml on E6, at 8f79456 with 7
threads, gave **SIGNOFF FAIL** with 28 checks passed::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    OPEN  electrical   31 of 46 items passed
    PASS  slack        105 of 105 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 4018 s
    FAIL  goals        5 of 6 items passed
            fail nets_rerouted: 171 (at most 150)

Its figures are setup +0.078186 ns and hold +0.035134 ns (R13's to the
picosecond), 0 DRC markers, 126.1 mW and 1.04% IR drop, coverage 99.2% of
lines and 96.6% of branches, and 27 of 30 and 18 of 20 mutants. Electrical
is open only on the 15 capacitance items of the pad load, the row of
signoff/pending. The goals give 40 cells added, none removed, resized or
moved, and 171 nets routed again: 40 new nets, the 49 release nets whose pins
changed, and 82 neighbours that detailed routing moved.

7. Run E7: the release's wires fixed
====================================

E6's neighbours were moved by the router's repair passes, which rip up every
net in a marker's window. E7 (d2d334c to ef35e45, by hand as E6, on 8
threads, with run R14 beside it) keeps them: after global routing, the
patch stage sets the wire of each release net that keeps its wires FIXED
(eco/wire_type.tcl), and records its encoding. The router neither rips up
nor writes back a FIXED net. The cells, diodes and global routes are E6's:
40 cells, 87 diodes, 89 nets changed. None of the 89 still had wires at
detailed routing, since incremental global routing takes the wires off
every net whose pins changed, so 44,385 release nets were fixed.

In one session, the router came down from 983 markers to 86 in 6 passes
and stayed there: 83 on Metal2, 2 on Metal3 and one on Via1, 79 of them
between a patch net and a release wire, which only moving the release wire
could clear. Setting the 34 release nets that those markers named ROUTED and
calling the router again in the same session changed nothing (169 markers
for 8 passes): the router keeps the nets that it has read, and whether they
are FIXED, for the rest of a session. That attempt was stopped.

Detailed routing therefore moved to eco/patch_route.tcl, one call a
session. Call 1 routed for 6 passes with every release wire fixed and
ended at the same 86 markers; it set the 34 named nets ROUTED. Call 2 closed
in 4 passes (97, 97, 97, 0 markers), and the 44,351 wires that stayed fixed
came out with their encodings unchanged. Three of the 34 were clock leaf
nets (two of clk_in, one of the SPI clock). The patch stage's figures were
E6's (setup +0.078 ns, hold +0.035 ns, irq setup +0.351 ns, no antenna
net), the first ECO round changed nothing, and patch to GDS took 39
minutes.

``signoff run --only frozen,goals`` on E7 counted 123 nets routed again (40
new, 49 whose pins changed, 34 neighbours) and no start cell moved. The full
sign-off run at ef35e45, however, gave **SIGNOFF FAIL** with 26 checks
passed: routing, DRC and LVS failed on 12 shorts and 18 Metal1 spacing
markers (M1.b), all between a release wire on Metal1 and a new cell, such as
net4669 across the new irq_enable[2] flop and _02995_ across a diode on
map_wdata[2]. The router checks no FIXED wire against a cell, since both
are fixed for it, so it reported 0 markers. In E6 those nets were ROUTED and
the router moved them. Setup, hold and the other checks passed as in E6, and
the own checks passed on E7's netlist (the capture simulation among them:
64 patterns, 399,936 bits, no mismatch).

8. Run E8: the nets across new cells freed from the start
=========================================================

E8 (51eef25, by hand as E7, on 8 threads, with R14's ECO beside it) leaves
ROUTED, from the start, each release net with Metal1 within the layer's
spacing (0.18 um) of a new cell or diode, found from the decoded wires
(wire_layer_boxes in eco/wire_type.tcl). There were 11, the nets of E7's
shorts among them; one is a clock leaf net of clk_in.

======================================  ==============================
Step                                    E8
======================================  ==============================
Cells, diodes, nets changed             40, 87, 89 (as E6 and E7)
Release nets freed from the start       11 (Metal1 across a new cell)
Call 1, release wires fixed             6 passes: 1,068, 248, 215, 104,
                                        88, 71 markers; 71 left, all on
                                        Metal2, naming 29 release nets
Call 2, those 29 freed                  closed in 4 passes (71, 71, 71, 0)
Release wires kept                      44,345, each unchanged
Release nets freed in all               40, four of them clock leaf nets
Antenna nets after the patch            0
First ECO round                         changes nothing
======================================  ==============================

The patch stage's and final stage's figures are E6's: setup +0.078 ns,
hold +0.035 ns, irq setup +0.351 ns at the patch and +0.352 ns at the final
stage, skew 0.331 ns slow and 0.165 ns fast, cell area 773,170 um2, hold
buffers 2.43%, utilization 60.2%. The own checks passed on E8's final
netlist (sha256 beff93a177b8e576, the same as E6's), the capture simulation
among them with 64 patterns, 399,936 bits and no mismatch
(runs/eco1_scan_capture.log, runs/eco1_mbist_gate.log). E8's sign-off run
at 51eef25 had passed every check that had ended by 1,049 s, routing
(6 of 6), frozen, equiv and slack (105 of 105) among them, when the machine
was shut down; DRC, LVS, the goals and the simulations had not ended. Run
R15 built the same layout again from a clean checkout and ran its sign-off
in full (section 9).

9. Run R15: ``make signoff`` from a clean checkout
===================================================

R15 ran ``make signoff SIGNOFF_JOBS=6`` in a clean clone of 51eef25 with an
empty build folder, on a new machine of the same kind (15 cores, 48 GB).
It built release 1.0 from synthesis to its GDS, then ECO 1's patched RTL,
synthesis, patch, routing calls, ECO round, final stage and GDS, and then
ran both sign-off runs (6 threads each) and both sets of own checks side by
side. It ended with exit status 0 after 2:51:12 (10,272 s), of which 1:36
went to release 1.0's layout and 25 minutes to ECO 1's, on a machine about
twice as fast as R13's in detailed routing (route 2,847 s against 5,996 s).

Release 1.0 came out as R13's: the same final netlist (sha256
45c102f0288f0593), the same final-stage figures (setup +0.078 ns, hold
+0.035 ns) and the same sign-off figures. ECO 1 came out as E8's, with the same
count at each step: 11 nets freed from the start, 71 markers after call 1
naming 29 release nets, call 2 closed in 4 passes, 44,345 release wires
kept unchanged, 40 nets freed in all with the same four clock leaf nets,
and the same final netlist (sha256 beff93a177b8e576).

=======================================  =========================================
Step (R15)                               Time (s)
=======================================  =========================================
Release 1.0: synthesis to stitch         128
Release 1.0: tree and its repair         251
Release 1.0: route                       2,847 (97 antenna nets, as R13),
                                         and 87 for extraction and timing
Release 1.0: ECO rounds 1 to 5           2,183 with extraction and timing
                                         (eco_5 changes nothing)
Release 1.0: final stage to filled GDS   336
ECO 1: patch stage                       133
ECO 1: routing calls 1 and 2             558 and 278
ECO 1: extraction, timing, ECO round     277 (the round changes nothing)
ECO 1: final stage to filled GDS         340
Both sign-off runs side by side          about 3,000 (DRC 2,949 s in release
                                         1.0's, 2,901 s in ECO 1's)
=======================================  =========================================

ECO 1's sign-off run (``signoff run signoff/frogmouth_eco1.toml -j 6
--record``) ended in::

    PASS  antenna      1 of 1 items passed
    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    OPEN  electrical   31 of 46 items passed
    PASS  slack        105 of 105 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          26 of 26 items passed
    PASS  rtl          6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2901 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN frogmouth_eco1 (not signed off): 28 passed; open: electrical;
    not applicable: lock, rebuilt, levels, faults, record

Its figures: setup +0.078188 ns and hold +0.035134 ns, 0 DRC markers, LVS
26 of 26, 0 antenna nets, 126.1 mW and 1.04% (12.5 mV) IR drop, coverage
99.2% of lines and 96.6% of branches, mutants 27 of 30 and 18 of 20. The
goals give 40 cells added (at most 150), none removed, resized or moved,
and 128 nets routed again (at most 150): the 89 nets of the patch's own
(40 new and 49 release nets whose pins changed) and 39 of the 40 release
nets that were freed for the router. The fortieth, u_core.prog_rdata[0],
freed from the start for its Metal1 beside a new cell, came out with its
wires unchanged (its encoding in release 1.0's and ECO 1's final databases,
compared with wire_encoding of eco/wire_type.tcl). Electrical is open only
on the 15 capacitance items of the pad load, the frogmouth_eco1 row of
signoff/pending. The record is in runs/signoff.csv.

Release 1.0's sign-off run beside it ended in SIGNOFF OPEN with 27 checks
passed and electrical open on its pending row, with R13's figures (setup
+0.078188 ns, hold +0.035134 ns, DRC 0, LVS 26 of 26, 1.04% IR drop). R13
counted 28, the lock check among them: in a clone outside the project's
working folder the lock check finds no lock to compare against and reports
itself not applicable, in both runs. Run in the project's checkout at
51eef25, ``signoff run --only lock`` passed for both configurations (2 of
2 and 1 of 1 items).

Both sets of own checks passed in R15: on ECO 1's final netlist, the chain
report (seven chains of 781 and one of 782), the shift simulation of all
eight chains, both reset simulations, gate-level MBIST (0000h in 10,249
cycles) and its four stuck cells, skew (0.331 ns slow, 0.165 ns fast, within
0.6 ns) and hold buffers (2.43%), and the capture simulation with 64
patterns, 399,936 bits and no mismatch.

At c05bf0e, which moves the last call's check of the kept wires into a
procedure with a test of its own (check_kept_wires, make
eco1-wire-type-test), ``make eco1-layout`` in R15's checkout built ECO 1
again from the patch stage: the same 44,345 kept wires unchanged, the same
40 nets freed, and a final netlist and DEF byte-identical to R15's. ``signoff run --only
frozen,goals,routing`` on that build, with an output folder of its own,
passed frozen (3 of 3) and routing (6 of 6), and the three goals that
those checks measure: 40 cells added, none moved and 128 nets routed again.
Its other three goals (throughput, MBIST cycles, die area) rest on checks
that the partial run left out, which it reported as having no figure, so
that partial run ended SIGNOFF FAIL on goals; R15's full run judged them
all.

10. Not run or open
===================

* Run R14, an earlier ``make signoff`` in a clean clone of d2d334c, built
  release 1.0; its ECO part, whose recipe was then older than its scripts,
  stopped at the patch's extraction, and its second attempt at 51eef25 was
  ended by the machine's shutdown. R15 replaces it.
* E8's own sign-off run was ended by the machine's shutdown before DRC, LVS
  and the goals ended; R15's ECO 1 sign-off run, on the same layout, ran in
  full.
* set_wire_type (eco/wire_type.tcl) refuses a wire that its rebuild would
  change, but the rebuilt wire stays in the database that it was given. The
  ECO stage then stops without saving, so no such database is written, but
  the procedure itself does not restore the wire.
* E4's and E5's frozen and goal figures come from sign-off runs with
  ``--only frozen,goals`` and output folders of their own. E5's full
  sign-off run was stopped once E6's GDS existed, so E5 has no DRC or LVS
  figure.
