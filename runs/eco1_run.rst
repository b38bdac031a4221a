=====================================================
ECO 1 on release 1.0: trials E0 and E1, and run E2
=====================================================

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
instance name, so it cannot yet take an ECO's netlist. Sign-off's
equivalence check takes a register by its instance or its output net.

4. Not run or open
==================

At the time of this record, run E3 was in its ECO rounds. No sign-off run
of ECO 1 (signoff/frogmouth_eco1.toml) has been made, so its frozen check,
its goals (cells_added, cells_moved, nets_rerouted), equivalence against the
patched RTL's synthesis, and the full checks on its layout are not known.
E2's logic cells added are 37 (21 gates, 3 flops and 13 tap buffers), with 55
diodes beside them; the count of nets routed again that the sign-off's frozen
check will give is not known either. The steps were run by hand from this
checkout's scripts; ``make eco1-layout`` itself has not been run from a clean
checkout.
