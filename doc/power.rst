=========================================
Frogmouth-PBC release 2.0: clock gating
=========================================

Release 2.0 is a new implementation of release 1.1's function in which the
core clock reaches a register bank only in the cycles in which the bank loads.
Release 1.1 has no clock gate, so each of its 6,400 flops takes every core
clock edge in every mode and each register enable is a multiplexer in front of
its flop. Release 2.0 keeps release 1.1's pinout, pad ring and die outline
(2,766.96 um square), its SRAM placement and its power grid, so that it drops
into the same probe board.

1. Release 1.1 power
====================

Release 1.1's power was measured on its final layout, rebuilt in run R16
from commit f752663 (the same netlist as run R15), by the sign-off command's
power check. The check simulates the final netlist on a workload of the
testbench, with the SDC's loads and the extracted wires, at the typical
corner, and leaves glitches out. Two workloads were run:

* MBIST, the heaviest for the supply: test=mbist over the window of
  332.07 to 336.40 us in which all 13 SRAMs are accessed every cycle (the
  configuration in the limits, ``--only power``).
* Functional: test=workload, four sites reading a 16 KB page with no
  retries, over 130 to 450 us, inside the data phase of 126.1 to 453.8 us
  (signoff/frogmouth_power_func.toml, ``--only power``).

The table below gives the check's groups. The clock group holds the tree's
buffers (and, in release 2.0, the gates), the sequential group the flops and
their clock pins, and the pad group the output pads, which drive the
specification's 10 pF board loads.

==============  =========  ==========
Group (mW)      MBIST      Functional
==============  =========  ==========
clock           21.80      21.78
sequential      27.09      26.59
combinational   1.55       2.84
macro           75.57      6.09
pad             0.12       206.70
total           126.13     264.00
==============  =========  ==========

The table below breaks the same figures down by unit with
scripts/power_breakdown.py, which reads the check's instance list. Flat
synthesis names combinational cells by number, so only flops, macros and
pads keep their unit, and the clock tree is one row.

==================  =========  ==========
Unit (mW)           MBIST      Functional
==================  =========  ==========
pads                0.12       206.70
site engines (4)    55.07      25.30
clock tree          21.80      21.78
fail loggers (4)    34.02      1.99
sequencer           10.02      1.99
register file       1.66       1.65
combinational       1.55       2.84
crossbar            0.69       0.66
MBIST controller    0.53       0.45
SPI target          0.48       0.47
other flops         0.17       0.17
==================  =========  ==========

At MBIST the macros draw 75.6 mW and the clock tree and flops 48.9 mW,
nearly all of it in units with nothing to do: the sites' 19.5 mW of flop
power is almost all in registers other than the collars. In the functional
workload the pads take 206.7 mW, which no change inside the core can lower,
so a 10% saving (26.4 mW) must come out of the 57.3 mW that the core draws,
48.4 mW of it in the clock tree and the flops. Release 1.1 clocks every flop
in every cycle, so that figure is nearly the same in both workloads.

2. Clock gates
==============

2.1 Structure
-------------

Every gate is an instance of ``clock_gate`` (rtl/clock_gate.sv), the kit's
latch-based sg13g2_slgcp_1. Its enable is latched while the clock is low, so
an enable that settles within the cycle gives a whole pulse or none. Its test
pin is ``scan_shift`` (test mode and ``scan_en``), which opens every gate in
scan shift.

Gates are one level deep. Each gate takes the core clock from the root tree,
and no gate sits behind another. Where a bank belongs to a unit that is idle in
a mode and also has an enable of its own, the two are combined in the gate's
enable. One level keeps every gated leaf at the same depth of gates, so that
the tree builder balances one kind of branch against the free leaves.

A gated register loads on every edge of its gated clock. Its RTL has no
enable, so that synthesis keeps no multiplexer in front of it and a gate that
is stuck open changes what the register holds. A gate takes about as much
clock power as one idle flop (15 fJ a cycle on its clock pin at the typical
corner, against 21.5 fJ for sg13g2_sdfrbpq_1), so a bank of four flops or
more gets a gate. Smaller banks keep their enable multiplexer on the unit's
gated clock, which holds the number of gates, and of enable paths to time,
near 600.

Each gate sits in the module of the registers that it clocks, so that it is
placed among them. A unit whose every-cycle registers lie in several modules
gets one gate in each, never one gate for the whole unit, because a gate
that spans a 2 mm channel would take its clock a nanosecond before its
registers.

2.2 Unit gates
--------------

Three enables mark the units that are idle in a mode. Each is a single
register output, so that it is settled long before the clock rises and a
mutant of its logic shows in one place.

=======================  =====================================  ==================================================
Enable                   Value                                  Units behind it
=======================  =====================================  ==================================================
``function_clock_on``    cleared once ``mbist_active`` is set   pipelines and every-cycle registers of the
                         and the functional pipeline is empty   sequencer, crossbar input stages, site engines,
                                                                loggers and scheduler
``mbist_clock_on``       set with ``running``, cleared two      March generators, command buses and the 17
                         edges after it                         collars
``tap_data_on``          TAP in Capture-DR or Shift-DR          the TAP's data and instruction shift
                                                                registers (TCK)
=======================  =====================================  ==================================================

``mbist_active`` is set when a run is accepted and stays set until the core
reset (interface, section 5.3), and while it is set the host can neither
start the sequencer nor write a memory or a configuration register. A run is
accepted with the sequencer stopped and every FIFO empty, but an operation
that the sequencer emitted just before it stopped can still be in the
broadcast register or an input stage, and release 1.1 drives it on the site
pins during the run. A host access to the program, a skip map or a logger
is answered before the accept (interface, section 5.4), and its handshake
must complete or the SPI target waits for ever. ``function_clock_on``
therefore falls only when ``mbist_active`` is set, the broadcast register,
the input stages and every site are empty and no memory access is pending in
the register file, and it stays low until the core reset. Memory accesses
made after the accept are refused by the register file and never reach the
units. From then on the functional datapath has nothing to do.

The collars and the March generators have nothing to do outside a run. Their
clock runs from the edge after the accept until two edges after ``running``
falls, so that each collar takes its clear pulse at the start and drops its
BIST enables at the end, as in release 1.1.

2.3 Bank gates
--------------

A bank gate serves registers that load together on one condition, which is
the condition that enabled them in release 1.1. The table below gives the
gates of the RTL by unit, with the flops of the placed netlist behind them
(``make gated-flops`` on run L20, runs/l20_first_gated_layout.rst).

=================  =====  ======  ==========  ==========================================================
Unit               Gates  Flops   Behind a    Banks
                                  gate
=================  =====  ======  ==========  ==========================================================
site engines (4)   200    4,524   4,424       configuration copy, CAM entries, pending column and
                                              occupancy, port strobe and compare (on ``bus_edge``),
                                              error bank, FIFO pointers and head, scrambler seed,
                                              re-read state, stage-2 and stage-3 operations, block,
                                              page, timer, codeword counters, three collars each
sequencer          21     476     476         fetch address, instruction word, loop counters and reload
                                              values, address generators, head, tail, operation,
                                              program collar
fail loggers (4)   20     460     456         count, read index, read data, handshake, record collar
register file      16     385     278         each configuration register, pin maps, program low word,
                                              CAM index, gather word, read data
crossbar           5      159     159         broadcast register, four input stages
MBIST controller   7      105     86          command buses, result bank, cycle counter, March
                                              generators
TAP                2      66      35          instruction and data shift registers (TCK)
SPI, reset, other  0      204     0           SCK domain, synchronizers, ``bus_edge``, mode flags
total              271    6,379   5,914
=================  =====  ======  ==========  ==========================================================

2.4 Registers left free
-----------------------

Host accesses that act while MBIST is set (CAM reads, CAM_CLEAR, LOG_CLEAR,
STATUS and LOG_COUNT reads, IRQ_ENABLE writes) must still be served. The
registers that they use take the free clock or a bank gate of their own
event, never ``function_clock_on``: the CAM's read copy, valid bits, fill
count and overflow flag, and the logger's count and lost flag. The MBIST
controller's cycle counter and result bank are gated by the accept, the
refusal and the end of a run, so that a second run without a core reset
clears them as in release 1.1.

These registers take the free core clock, SCK or TCK, for the reasons given.

* Synchronizer stages, the reset synchronizer and the MBIST request edge
  detector, since their sampling must never stop.
* The MBIST state machine, ``mbist_active`` and the two unit enables, which
  must change while everything else is stopped.
* The per-site ``bus_edge`` flops, whose phase after reset sets the site port
  timing.
* The SPI target on SCK, whose clock runs only during a frame.
* The TAP's state, instruction, test-mode, MBIST request and TDO flops on
  TCK. The test-mode bit and the request load in Update-DR and clear in
  Test-Logic-Reset, so they must see every TCK edge. The TAP's own gate has
  its test pin tied low, since the TAP is not scanned and TCK does not run in
  shift.
* The status copies in the register file, which the host may read at any
  time.

2.5 Share of flops behind a gate
--------------------------------

Of the 6,379 flops of the placed netlist, 5,914 (92.7%) are behind a gate:
5,386 behind functional gates, 493 behind MBIST gates and 35 behind the TAP's
(``make gated-flops`` on run L20's placed database). The 465 free flops are
the SPI target's 183, the synchronizers, the reset synchronizer, the status
copies of the register file, the MBIST state machine and the mode flags.

3. Test
=======

In scan shift ``scan_shift`` holds every gate open, so every scanned flop takes
each shift edge whatever its enable. In capture ``scan_en`` is 0 and each gate
follows its functional enable, which is logic of scanned flops, so a capture
cycle loads exactly the banks that the captured state enables. The own scan
capture simulation loads one state into the final netlist and into the
synthesized netlist and compares what each captures, so gated banks are
checked like any other.

MBIST has its own gating. The collars, the March generators and the command
buses run on ``mbist_clock_on``, and the functional banks stop on
``function_clock_on`` from the accepted request until the core reset. The SRAM
clock pins are never gated, since a macro read or write is controlled by its
own enables and MBIST clocks every macro every cycle.

4. Clock tree
=============

4.1 First tree: one gate for each bank
--------------------------------------

In the first layout (run L20) each gate of the RTL clocked its whole bank,
and the tree builder built a subtree below each gate output. The builder
balances each gate's subtree on its own, not against the free registers or
the other gates. The free registers arrived at 1.72 to 1.98 ns and the
gated ones at 2.39 to 3.04 ns (slow corner, placement estimate), 1.31 ns of
spread, since a bank of up to 130 registers spread over a millimetre of a
channel takes a subtree of its own. Delay cells in front of the early groups
brought the spread to 0.61 ns after the tree's repair and 0.94 ns on the
global routes, over the 0.6 ns target.

4.2 Gate clones
---------------

The stage now clones each gate by position before the tree is built. A
gate's registers are halved along the longer side of their box until each
group is small enough, and each group gets a gate of its own at its
centre, with the same clock, enable and test inputs. The builder is given
the three root nets by name, so that each gate's clock pin is a sink of the
root tree and the gate's own net gets no buffer.

Groups of at most 8 registers (the kit's fan-out limit) within 100 um made
1,265 gates (runs L21 to R17). The kit has one size of gate,
sg13g2_slgcp_1, and behind a gate of 8 the clock edge at the registers was
too slow: R17's sign-off clocks check found 2,921 of 6,380 register clock
pins over its 150 ps at the typical corner (worst 226.87 ps). Read at the
typical corner on R17's routed wires, the worst pin behind a gate of 8 was
0.248 ns, behind a gate of 4 0.154 ns and behind a gate of 3 0.105 ns; the
groups of 4 that spanned under 80 um stayed at or under 0.149 ns, and the
sign-off extraction read about 9% faster than those wires.

Clones of at most 4 registers within 80 um (run R19, 1,857 gates) kept
every register clock pin under 0.150 ns (worst 0.147 ns, read as above),
but each clone puts a clock pin on the tree that toggles in every cycle,
and R19 drew 3.45 mW more clock power at the functional workload than
R17 (238.76 mW against the 237.6 mW target). The flow now keeps R17's
clones of at most 8 registers within 100 um (CTS_GATE_GROUP and
CTS_GATE_SPAN in flow/backend.mk, 1,302 gates) and puts an sg13g2_buf_2,
twice the gate's drive, at the centre of each group, between the gate and
its registers (CTS_GATE_BUFFER). A buffer toggles only while its gate is
open. Buffering only the loaded groups (run L25) put them a buffer later
than the rest, and balancing then took 695 delay cells; with every group
buffered (run L26) it took 68. Release run R20 builds this flow; the
records are in runs/r18_r20_release_2_0.rst. Every gated register is then
one gate and one buffer below a leaf of the root tree. Clones are equivalent to one gate, and the
registers keep their names, so the sign-off equivalence check reads them as
the RTL's gate.

The builder also puts the free registers on a tree of their own, which
reaches them about 1 ns before the gates' tree reaches the gated ones. Each
leaf buffer of free registers is therefore hung on the nearest leaf net of
the gates' tree with room for it, which puts it at the depth of a gate, and
the buffers of the free tree that are left without loads are removed (82
leaf buffers and 28 buffers in run L22).

The stage then balances groups (flow/clock_balance.tcl). A group is the
registers behind one gate, or the free registers on one leaf net. A group
more than 0.1 ns earlier than the median gated group gets delay cells
(sg13g2_dlygate4sd1_1, about 0.2 ns each with one input as its load), in
front of its gate, or in front of the leaf buffer of free registers whose
leaf net clocks nothing else, since a delay cell in front of three free
registers takes 0.4 to 0.5 ns. A group more than 0.1 ns late loses the
delay cell next to it, and a gate more than 0.15 ns late takes its clock one
level higher. The route stage runs the same balancing again on the global
routes, with delay cells only, since the placement estimate misjudges the
long clock wires.

The table below gives the figures of runs L20 to L22 and of the release
run R17 after the tree's repair, and the core skew after the route stage's
repair on the global routes (slow corner).

=============================  =============  =============  =============  =============
Figure after the tree          L20 (one gate  L21 (clones)   L22 (clones,   R17
                               a bank)                       rehung)
=============================  =============  =============  =============  =============
gates                          271            1,265          1,265          1,265
delay cells                    263            451            179            179
clk skew, slow (ns)            0.612          0.377          0.390          0.390
clk skew, fast (ns)            0.240          0.141          0.168          0.168
clock buffer area (um2)        84,121         21,717         17,035         17,035
gate enables, setup (ns)       +0.331         +0.390         +0.234         +0.234
gate enables, hold (ns)        +0.121         +0.159         +0.223         +0.223
clk skew, route repair (ns)    0.938          0.665          0.573          0.514
=============================  =============  =============  =============  =============

The clones multiply the fan-out of each enable net and of the test pin's
net, so both are repaired right after cloning, with the test pin's case
analysis lifted as in the scan stage.

The SRAM clock pins are hung on the register tree beside a leaf buffer. A
leaf below a gate is never chosen, since the SRAM would then lose its clock
whenever the gate is closed, and the stage stops if any SRAM clock pin
reaches the ``clk`` pad through anything but buffers.

A gated leaf is one gate delay later than a free leaf behind the same number
of buffers. The builder balances gated against free branches coarsely, so
the core skew is measured with the gated leaves counted (scripts/clock_skew.tcl
takes every register clock pin of ``clk``) and held to 0.6 ns, after the tree
and on the final database. No mode closes a gate by case analysis, since the
registers behind a closed gate would have no clock in that mode and their
paths would go unchecked. The insertion delay is reported for each mode with
every gate open.

5. Enable timing
================

A gate's enable must be stable at the gate's clock pin before the rising edge
(setup) and held after it (hold), by the cell's own checks. The gate's clock
arrives earlier than its registers' by the gate's own delay, 0.14 to 0.39 ns
at the slow corner once the gates are cloned (run L21), so an enable path
has that much less time than the multiplexer path of release 1.1 that it
replaces. The enables are the conditions that fed those multiplexers, so
their depth is known from release 1.1, whose worst setup slack was +0.078
ns. A bank whose enable is decided in the same cycle from deep logic (the
scrambler state, whose load follows the FIFO head) keeps its multiplexer
behind the unit gate, since an enable moved a cycle earlier would change
when the bank loads.

``scan_shift`` reaches every gate's test pin and is timed from the
``scan_en`` pad at the shift clock (40 ns), so it has ample setup and a hold
check against the first shift edge.

Each stage report gives the worst enable setup and hold slack of all gates
for each mode (``gate enable, MODE``, from flow/figures.tcl), and the
sign-off slack check covers the gating checks in every mode and corner.

6. Mode changes and reset
=========================

=============================  ===============================================================
Event                          Clocks
=============================  ===============================================================
core reset                     Flops clear asynchronously with the clock gated or not. The
                               enables are decodes of reset flops, so every gate takes its
                               reset enable at the first low phase after the reset ends.
                               ``function_clock_on`` is 1 and ``mbist_clock_on`` 0.
MBIST request accepted at E    ``mbist_active`` and ``running`` set at E, and the cycle counter
                               and result bank cleared at E. The collars take the clear pulse
                               at E + 1. ``function_clock_on`` falls at the first edge at which
                               the broadcast register, the input stages and every site are
                               empty, so an operation in flight still reaches the pins.
MBIST run ends at E            ``running`` clears at E with ``done`` and the fail bits. The
                               collars take E + 1 and E + 2, which clear their BIST enables,
                               and then stop.
rst_n during a run             the run stops, ``mbist_active`` and the stop flag clear and the
                               functional clocks start again, as release 1.1's flops do
scan shift                     every gate open while ``scan_shift`` is 1
test mode on or off            no gate depends on ``test_mode`` alone
=============================  ===============================================================

7. Targets
==========

The table below gives release 2.0's targets. Those of the requirements hold
as for release 1.1, and the two power targets are new. The power goal at
MBIST is in signoff/frogmouth.toml.

=====================================  =================================  ==============================================
Target                                 Limit                              Measured by
=====================================  =================================  ==============================================
power at the MBIST workload            at most 113 mW, 10% below 126.13   sign-off power check, goal power_mw
power at the functional workload       at most 237.6 mW, 10% below 264.0  signoff/frogmouth_power_func.toml
share of flops behind a gate           reported                           make gated-flops
gate-enable slack, each mode           0 ns                               stage reports, sign-off slack
core skew, gated leaves counted        0.6 ns                             scripts/clock_skew.tcl
every other target of release 1.1      as release 1.1                     as release 1.1
=====================================  =================================  ==============================================

The functional target is the harder one. The pads' 206.7 mW stays, so the
core's 57.3 mW must fall by 26.4 mW, nearly all of it from the clock tree
and the flops (48.4 mW). In the functional workload the configuration
copies (344 flops), the collars (407), the CAM entries (1,024 flops, which
load only on an insert) and most of the sequencer stop, and the site ports
(520 flops) take every other edge, so about a quarter of release 1.1's flop
clock edges remain. The delay cells that balance the tree run on every edge
and take back part of the saving. At MBIST the saving needed is 13.1 mW,
against 18.5 mW of site flop power and most of the tree, which stop.

The figures of the first layout are in runs/l20_first_gated_layout.rst, and
the README gives the state of each target.

The table below gives the power of release 2.0's routed databases, by the
same check and method as release 1.1's in section 1: run R17 (clones of up
to 8 registers, runs/r17_release_2_0.rst), run R19 (clones of up to 4) and
run R20 (clones of up to 8, each behind an sg13g2_buf_2;
runs/r18_r20_release_2_0.rst). The final stage was left out, and the
figures are estimates on the kit's typical SRAM views.

==============  ========  ========  ========  ========  ========  ========  ========  ========
Group (mW)      1.1       R17       R19       R20       1.1       R17       R19       R20
                MBIST     MBIST     MBIST     MBIST     func      func      func      func
==============  ========  ========  ========  ========  ========  ========  ========  ========
clock           21.80     12.04     15.01     11.72     21.78     13.47     16.92     13.81
sequential      27.09     3.90      3.91      3.91      26.59     7.38      7.39      7.40
combinational   1.55      0.95      0.87      0.82      2.84      1.75      1.68      1.64
macro           75.57     75.57     75.57     75.57     6.09      6.09      6.09      6.09
pad             0.12      0.13      0.13      0.13      206.70    206.67    206.69    206.69
total           126.13    92.58     95.49     92.16     264.00    235.36    238.76    235.64
==============  ========  ========  ========  ========  ========  ========  ========  ========

R17 met both targets but failed sign-off's clock slew behind its gates. R19
fixed the slew with smaller clones and missed the functional target, since
each of its 1,857 clones has a clock pin on the tree that runs on every
edge. R20 meets both: MBIST power falls by 26.9% and functional power by
10.7%. Its clock group holds the root tree to 1,302 gates, the free
registers and the 13 SRAMs, which runs on every edge, the delay cells that
balance it, and the gates' buffers, which run only while their gate is
open.

Release run R24 (runs/r22_r23_release_2_0.rst, section 5) measured the
final database, after the ECO rounds and fill, by the same checks: the
sign-off run's power check at the MBIST workload gave 92.55 mW (clock
12.05, sequential 3.91, combinational 0.89, macro 75.57, pad 0.13), 26.6%
below release 1.1, and signoff/frogmouth_power_func.toml gave 236.02 mW at
the functional workload (clock 14.13, sequential 7.40, combinational 1.67,
macro 6.09, pad 206.71), 10.6% below release 1.1. Both targets are met;
both figures are estimates on the typical SRAM views.

Release run R31 (runs/r31_release_2_0.rst), the layout of the repaired RTL,
gave 92.64 mW at the MBIST workload (clock 12.15, sequential 3.95,
combinational 0.83, macro 75.58, pad 0.12) and 236.02 mW at the functional
one (clock 14.13, sequential 7.45, combinational 1.63, macro 6.09, pad
206.72), again estimates, and both targets are met.

Run R35 (runs/r33_release_2_1.rst), the layout of release 2.1's RTL, gave
92.89 mW at the MBIST workload (clock 12.43, sequential 3.94,
combinational 0.81, macro 75.58, pad 0.12) and 236.32 mW at the functional
one (clock 14.45, sequential 7.47, combinational 1.62, macro 6.09, pad
206.69), estimates, and both targets are met.

Release run R41 (runs/r40_release_2_1.rst, section 4), release 2.1's
layout of commit 8fa87cd, gave 93.19 mW at the MBIST workload (clock 12.76,
sequential 3.94, combinational 0.79, macro 75.58, pad 0.12) and 236.56 mW
at the functional one (clock 14.68, sequential 7.45, combinational 1.63,
macro 6.09, pad 206.71), estimates on the typical SRAM views; both targets
are met, the functional one by 1.04 mW.

Release run R43 (runs/r42_release_2_2.rst), release 2.2's layout of commit
23c2f12, gave 92.67 mW at the MBIST workload (clock 12.24, sequential 3.94,
combinational 0.78, macro 75.58, pad 0.13) and 236.01 mW at the functional
one (clock 14.19, sequential 7.45, combinational 1.58, macro 6.09, pad
206.70), estimates on the typical SRAM views; both targets are met.

Release run R46 (runs/r44_release_2_3.rst), release 2.3's layout of commit
f54621e with the core ring's loops 5 um apart, gave 92.63 mW at the MBIST
workload (clock 12.20, sequential 3.94, combinational 0.78, macro 75.58, pad
0.13). The functional workload on R45's final database, which equals R46's,
gave 235.98 mW (clock 14.15, sequential 7.45, combinational 1.59, macro 6.09,
pad 206.69). Both are estimates on the typical SRAM views, and both targets
are met.

8. Verification
===============

The locked testbench runs on the gated RTL and on its netlists, with the
coverage and mutant limits of release 1.1. A bank gate that is stuck open
loads its bank in cycles in which release 1.1 held it, so the bench sees it
as a functional fault wherever the bank's next value differs. The bench
cannot see a unit enable stuck at 1, nor a gate on a bank that reloads the
value it holds (the site configuration copy), since release 1.1 clocked
those registers in every cycle.

An own check (tests/clock_gates, in Icarus on the RTL and on the final
netlist) probes the gated clocks and covers that gap. It runs MBIST and
checks that every functional gate is closed during the run and every collar
gate closed in function. It checks that every gate passes every edge in
scan shift. It makes the host accesses of section 2.4 during a run, and a
second run without a reset, and compares what they return with release
1.1's behaviour. It also checks that an operation emitted just before the
accept reaches every site's pins. The own scan capture simulation loads
``mbist_active`` as 0 and reports how many gated flops took a capture
edge.
