=========================================
Frogmouth-PBC ECO 1: interrupt sources
=========================================

ECO 1 adds the register IRQ_ENABLE, which lets the host take an interrupt when
a program ends or a CAM overflows as well as on the fail-record condition of
release 1.0. Release 1.1 is release 1.0 with this ECO. The change is made on
release 1.0's routed database by a script, and release 1.0's RTL, constraints
and flow stay as they are, so that the build still makes release 1.0 first.

1. Function
===========

1.1 Register
------------

IRQ_ENABLE is at 000Bh, read and write, and is reset to 0000_0001h by the core
reset. The table below gives its fields. Bits 31:3 read 0 and ignore writes.

=====  =======  ==================================================================
Bit    Name     Condition that holds irq high while the bit is 1
=====  =======  ==================================================================
0      LOG      a logger holds LOG_THRESHOLD records or more, or is full
1      DONE     STATUS.DONE is set
2      CAM_OVF  the CAM overflow flag of a site is set (any of STATUS.CAM_OVF)
=====  =======  ==================================================================

A write of IRQ_ENABLE is never refused. It acts while RUNNING or MBIST is set,
and leaves REFUSED as it is, unlike a write of registers 0003h to 000Ah or
0010h to 0013h, because the host may enable DONE after it has started a
program. With the reset value, irq is exactly release 1.0's.

1.2 Timing of irq
-----------------

irq is a register output. With core edges counted from the edge that sets a
condition's own register, irq rises or falls as the table below gives. The DONE
and CAM_OVF conditions are taken from the STATUS copy that the register file
keeps (``status_held``), which the host reads as STATUS, so that irq never
rises before STATUS shows its cause.

===================================  =============  ===========================
Event                                Register set   irq changes at
===================================  =============  ===========================
LOG condition changes                logger, E      E + 1 (as release 1.0)
DONE set or cleared by START         sequencer, E   E + 2
CAM overflow set or cleared          CAM, E         E + 2
IRQ_ENABLE written                   E (reg_req     E + 1
                                     at E - 1)
===================================  =============  ===========================

At the pins, irq follows a write of IRQ_ENABLE at the fifth rising ``clk``
edge after the rising SCK edge 56 of the write frame, or at the sixth when
the request synchronizer misses its first sample. irq is valid at the pad in
the core cycle after the edge that sets it, since its output path is timed
against a zero output delay (section 5 of the specification).

At every edge, irq takes the IRQ_ENABLE bits and the three conditions as
their registers held them just before that edge. For DONE and CAM_OVF those
registers are the STATUS copy, which follows the sequencer and the CAMs by one
edge. A write of IRQ_ENABLE that lands on edge E, the edge where DONE is set,
therefore raises irq at E + 2, when the STATUS copy shows DONE. A write that
lands on the same edge as the STATUS copy of a condition changes both at
once, and irq follows both at E + 1.

1.3 Resets
----------

IRQ_ENABLE is in the register file's reset domain (copy 12 of the core reset).
rst_n low returns it to 0000_0001h and clears irq at once. An SPI frame cut by
rst_n or by ``spi_cs_n`` before SCK edge 56 writes nothing. Outside test mode
the TAP reset does not touch it. In test mode its flops are on the scan chains
like every other core flop, and the register file's reset copy is one of them,
so leaving test mode through the TAP reset can clear IRQ_ENABLE if a shift left
that copy at 0. The tester gives one capture clock, or pulses ``rst_n``, before
it leaves test mode.

2. Logic patch
==============

In the synthesized netlist of the patched RTL, the fan-in cones of the seven
changed registers (``reg_rdata[2:0]``, ``irq`` and ``irq_enable[2:0]``) hold
453 gates, since they take in the whole register read mux of three bits and
the logger comparators behind ``irq``. Copying them would replace that many
routed gates. The patch is written instead against nets that release 1.0
already has, and the equivalence check proves the patched database against
the synthesized netlist of the patched RTL, register by register. The table
below gives each new function.

==============================  ===================================================
Net or register                 Function
==============================  ===================================================
``irq_enable_write``            ``reg_req & reg_write & (reg_addr == 000Bh)``
``irq_enable[2:0]``             new flops, loaded from ``reg_wdata[2:0]`` on
                                ``irq_enable_write``, bit 0 held inverted with a
                                reset to 0, as synthesis keeps a register whose
                                reset value is 1
``irq`` D input                 ``log & irq_enable[0] | status_held[1] &
                                irq_enable[1] | (|status_held[23:20]) &
                                irq_enable[2]``, where ``log`` is release 1.0's
                                D input
``reg_rdata[k]`` D input        release 1.0's D input OR ``local_ready &
                                select_register_space & (select_register ==
                                0Bh) & irq_enable[k]``, for k = 0 to 2
==============================  ===================================================

The read term is exact because release 1.0's read of 000Bh loads 0 into
``reg_rdata`` in the cycle where ``local_ready`` is high. The register select
is split in two: ``select_register[4:1]`` are decoded above the program SRAM,
where those flops lie, and the result meets ``select_lane[0]`` (which synthesis
merged with ``select_register[0]``), ``select_register_space`` and
``local_ready`` below it. The patch has 21 logic gates and three flops. No
gate of release 1.0 loses all its loads, so none is removed.

Each input that the patch takes from a release register is taken from the
copy that the release's buffers make nearest the new cell. Where that copy's
nearest pin is more than 50 um away, the patch takes it through a buffer of
its own placed beside that pin, so that the release net gains one input pin
and no long branch. The first trial on the release database (section 3.3)
showed why: a 0.23 pF branch on ``select_lane[0]``'s flop output slowed every
register read through it by 0.46 ns.

3. Layout
=========

3.1 Start and placement
-----------------------

The register file lies on both sides of the program SRAM (x 990 to 1,775 um,
y 1,175 to 1,367 um on the die). The SPI target's request registers, the read
selects that ``local_ready`` and ``select_register_space`` give, and
``reg_rdata`` are below it, and ``irq``, the STATUS copies of DONE and three
CAM flags and ``select_register[4:1]`` are above it. Over the SRAM only
TopMetal1 runs across it, and the way round its east end is about 570 um
longer. The patch is therefore split in two groups, each placed beside a
register of its own side. The write decode, the enable register and the read
terms are placed below the SRAM, and the irq terms and the register-select
decode above it, so that four new nets cross it, the three enable bits and
the upper half of the register select, and the STATUS copy of site 2's CAM
flag crosses through a tap buffer.

The ECO starts from release 1.0's final database. Its fill cells are removed,
each new cell is put on its anchor register, and the detailed placer moves the
new cells into free sites with every release cell locked. The final stage of
the flow fills the rows again. The rows beside ``reg_rdata`` are 57% used,
with about 3,100 um2 free, and the patch needs about 400 um2.

3.2 Clock, reset and scan
-------------------------

Each new flop takes the clock from the nearest leaf net of the core clock tree
that has fewer than eight loads, since the kit's fan-out limit holds on clock
nets, its reset from the register file's reset tree, and ``scan_en`` from the
nearest scan-enable net with room. Release 1.0 has two chains of 780 flops
and six of 781. Each new flop in turn joins one of the shortest chains,
between the two consecutive core-clock flops for which the added wire is
least, so the chains end at seven of 781 and one of 782.

3.3 Routing
-----------

New nets and nets whose pins changed are routed again from their guides, by
incremental global routing and detailed routing with the route stage's
layers and adjustments. The script removes the wires of new nets and of nets
that lost a pin, and meant a release net that only gains a pin to keep its
wires and get a branch. The incremental global router, however, routes every
net whose pins changed again and removes its wires: in run E7 none of the 89
changed nets still had wires when detailed routing began. 13 of those nets
cross the program SRAM, where release 1.0's rerouted nets left shorts
against the SRAM's supply shapes (runs R9 and T5), so the SRAM's outline is
closed from Metal4 up to the patch's global routes, and the nets that cross
run round its east end. In a trial on R13's routed database without that
closure, the enable and select nets were routed over the SRAM on Metal5 and
TopMetal1, and detailed routing took 24 passes to come down from 645
markers to two shorts there. With it, the first trial on the final database
closed in 5 passes. Each gate on a net routed again whose pins span more
than 100 um gets a diode beside it, as in the flow's ECO rounds, and each
gate of a long release net (pins over 300 um apart) that gains a pin gets
one too, unless the release gave the net one for each gate.

Every other release net keeps its wires. Before detailed routing, the patch
stage sets the wire of each one FIXED (eco/wire_type.tcl), which the router
neither rips up nor writes back, and records its encoding. Detailed routing
(eco/patch_route.tcl) then runs in calls, each a session of its own, since
the router keeps the nets that it has read once, and whether they are
FIXED, for the rest of a session. The first call routes the patch's nets
round the fixed wires for 6 passes. Where a marker is left, only a release
wire can clear it: the release nets that the markers name are set ROUTED,
and the next call routes on with the router free to move them, for up to
24 passes and 3 calls. The last call sets every kept wire ROUTED again and
stops the stage if any differs from its recorded encoding. In run E7, 86
markers were left after the first call (83 on Metal2, 2 on Metal3, 1 on
Via1), 79 of them between a patch net and a release wire, and they named 34
release nets; the
second call closed in 4 passes, and 44,351 release wires came out as they
went in. In run E6, where every release wire was left ROUTED, detailed
routing moved 82 neighbours, 17 of them clock nets.

The router checks a FIXED wire against nothing that is fixed for it, cells
included, so E7's sign-off run found 12 shorts and 18 Metal1 spacing markers
between release wires on Metal1 and the new cells and diodes placed over
them. A release net with Metal1 within that layer's spacing (0.18 um) of a
new cell or diode therefore stays ROUTED from the start (wire_layer_boxes in
eco/wire_type.tcl): 11 nets in run E8, which the router moved off the new
cells. E8's first call ended at 71 markers, all on Metal2, naming 29 release
nets, and its second call closed in 4 passes; 44,345 release wires came out
unchanged, and 40 release nets were freed in all, four of them clock leaf
nets.

A register's output is taken from its buffered copy nearest the new cell
that has fewer than eight loads, through a buffer of the patch's own where
that copy is more than 50 um away. Where no copy has room, the buffer takes
over the copy's load nearest the patch, so that no net exceeds the kit's
fan-out limit of eight. The patch is judged at global routing, where the
guides of every net routed again are reported by layer and by their length
over the SRAM, and it stops there on any overflow. The database is then extracted, and
the flow's ECO rounds (flow/eco.tcl) repair antennas, hold and slew on the
extracted wires until a round changes nothing.

3.4 Bounds
----------

About 45 to 50 existing nets gain or change pins (16 address bits, 3 data
bits, the request, write and read selects, 5 STATUS copies, 4 D inputs, up to
three nets each of clock, reset and scan enable, and 3 chain links) and about
27 nets are new. The detailed router also moves neighbouring wires where it
needs their tracks, and the ECO rounds route their diodes' and delay cells'
nets again. The bounds below are the ECO's goals.

================  ======  ====================================================
Figure            Bound   Reason
================  ======  ====================================================
cells_added       150     the change request's bound
cells_moved       0       no start cell moves
nets_rerouted     150     about 75 planned nets, and as many again
================  ======  ====================================================

The sign-off check counts 37 to 40 cells added, with diodes and fill left
out, and no cell moved. It counted 171 to 202 nets routed again in runs E4
to E6 (runs/eco1_run.rst): the 40 new nets, the 49 release nets whose pins
changed, and 80 to 110 neighbours that detailed routing moved, clock nets
among them. With the release's wires fixed (section 3.3), run E7 counts 123:
the same 89 nets of the patch's own and the 34 neighbours that its markers
named, three of them clock leaf nets. Run R15, which built E8's layout again
from a clean checkout, counts 128: the 89 nets of the patch's own and 39 of
the 40 release nets freed for the router, the 11 with Metal1 across a new
cell among them; the fortieth came out unchanged. The bound of 150 holds.

4. Verification
===============

Every testbench run of release 1.0 runs on the patched RTL, with a new run for
the interrupt sources: each source alone, all together, an enable written while
its condition is high, rst_n in mid-traffic, a TAP reset and an SPI frame cut
by ``spi_cs_n``, and a write of IRQ_ENABLE in the first frame after each reset
ends. CAM_OVF is raised by the CAM of each site overflowing alone and by all
four together, and falls after CAM_CLEAR. The lone overflows come from case
stalls, in which site 1 overflows, run again with its sites moved round so
that the overflow falls on site 0, 2 or 3. Mutants and coverage run on the
patched RTL. The sign-off command runs on the ECO's database with its own
configuration (signoff/frogmouth_eco1.toml), and the own checks run on its
final database and netlist.
