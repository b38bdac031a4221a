=====================================
Frogmouth-PBC design specification
=====================================

Frogmouth-PBC is the pattern broadcast and adaptive compare chip of a NAND
wafer-sort tester. A probe board carries 16 of them, one for every four sites.
One microcoded sequencer broadcasts NAND bus operations to four site engines.
Each site engine drives its site through 14 pads, regenerates the scrambled
expected data, counts bit errors per 1 KB codeword, and re-reads a codeword that
exceeds the ECC threshold while its share of the broadcast waits in a catch-up
FIFO. The chip is built flat in IHP SG13G2 at 100 MHz with its 83-pad ring. It
holds about 32,000 standard cells and 13 SRAMs.

The pins, operation formats, registers and host-visible behaviour are defined
in the interface specification (doc/interface.rst). This document gives the
architecture, the cycle budgets, the floorplan and clocking, and the derivation
of the main sizes and margins.

1. Units
========

The table below lists the units with their instance names and planned sizes.
The sizes are estimates from the plan, replaced by the synthesis figures in
section 10.

==============================  ===================  =========  ================  ==========================
Unit                            Module               Instances  Planned cells     Memory
==============================  ===================  =========  ================  ==========================
Pattern sequencer               sequencer            1          4,000             program 512x64 (1P)
Broadcast crossbar              broadcast_crossbar   1          800
Site engine                     site_engine          4          3,600 each        skip map 1024x32 (1P),
                                                                                  catch-up FIFO 256x32 (2P)
Failing-column CAM              column_cam           4          1,200 each
Fail logger                     fail_logger          4          500 each          record 512x64 (1P)
Reconvergence scheduler         reconvergence_sch..  1          150
SPI target and register file    spi_target,          1          1,800
                                config_registers
MBIST controller and collars    mbist_controller,    1 + 17     1,800
                                mbist_collar
JTAG TAP                        jtag_tap             1          250
Pads, resets, synchronizers     wrappers                        300
==============================  ===================  =========  ================  ==========================

The hierarchy is ``frogmouth`` (pads) over ``frogmouth_core``, which holds
``u_sequencer``, ``u_crossbar``, ``u_scheduler``, ``u_site0`` to ``u_site3``,
``u_logger0`` to ``u_logger3``, ``u_spi``, ``u_config``, ``u_mbist`` and
``u_tap``. Every SRAM macro is the instance ``u_ram`` inside its wrapper
(``u_program``, ``u_map``, ``u_fifo``, ``u_record``), beside the wrapper's BIST
collar. The sizing parameter is ``CAM_DEPTH`` (16, accepted 8 to 24), which
changes area and not throughput.

2. Data flow
============

2.1 Broadcast
-------------

The sequencer fetches 64-bit instructions from the program SRAM and emits up
to one bus operation a core cycle. An operation passes the broadcast register
at the die centre and one input stage per site, each placed beside its site.
A site consumes at most one bus operation per bus cycle of two core cycles, so
the broadcast runs ahead of the sites and the catch-up FIFOs absorb the
difference. Set-block, set-page and DELAY 0 operations take no bus cycle of
their own, but a run of them can cost idle bus cycles (interface
specification, section 3.2).

2.2 Cycle budget to the site port
---------------------------------

The table below gives the path of an operation from the broadcast register to
a site's port output register when the site is in step with the broadcast. The
requirement is at most six cycles for the skip decision.

=====  ==========================================================  =================
Edge   Stage                                                       Place
=====  ==========================================================  =================
C0     broadcast register (``u_crossbar``)                         die centre
C1     site input stage                                            beside the site
C2     skip-map address captured by the SRAM                       map pin edge
C3     skip-map data register, no logic after the SRAM output      map pin edge
C4     skip tag decoded and the entry written to the FIFO          site logic
C5     port output register, pin map applied                       site port
=====  ==========================================================  =================

The port output register loads only on a bus-cycle edge, so C5 moves to C6 in
the other phase. Both meet the six-cycle bound. An operation written at C4 is
taken from a register beside the FIFO when the FIFO was empty, so the FIFO never
reads an entry in the cycle in which it is written.

2.3 Compare and re-read
-----------------------

A returned byte is sampled two bus cycles after its strobe, so the count of a
codeword is final about three bus cycles after its last strobe, while the first
bytes of the next codeword are already out. The bus cycle in which the site acts
on the judgment is given in the interface specification, section 3.5. The site
keeps, for the codeword awaiting judgment and the one after it, the FIFO
position, first column, scrambler state, byte and flags at its start. A codeword
over threshold is re-read by a local branch that issues the change-read-column
sequence and the codeword's DIN cycles itself, so the FIFO need not hold the
failing codeword. The FIFO only keeps the entries issued after the codeword
awaiting judgment, because a re-read takes the read position back to them.

An operation other than DIN waits until every codeword is judged. This keeps a
command from reaching the die while bytes are still returning on the same
pads, and it keeps a cache-read command from replacing the page that a re-read
still needs.

2.4 Stall
---------

Each site registers its FIFO level. The scheduler compares the four levels
with the high watermark and drives one registered stall net, which reaches the
sequencer, the broadcast register and the four site input stages in the same
cycle. The margin above the high watermark is derived in 9.3.

3. Clocks
=========

The table below lists the clocks. Each is created on its pad.

=========  =========  ======================  =========================================
Clock      Pad        Period                  Loads
=========  =========  ======================  =========================================
clk        clk        10 ns, 40 ns in shift   core logic and every SRAM clock pin
spi_sck    spi_sck    40 ns                   SPI shift logic (scanned)
tap_tck    tap_tck    50 ns                   TAP (not scanned, it holds test mode)
=========  =========  ======================  =========================================

The three clocks are asynchronous in function. Every crossing uses a two-stage
synchronizer on a toggle or level, with the data held stable beside it. In scan
shift, ``clk`` and ``spi_sck`` come from one tester clock, and lockup latches
sit wherever a chain passes between them. The TDO flops are clocked from the
TCK pad through one inverter outside the clock tree and are placed beside the
TDO pad, because TDO is launched on the falling edge with 5 ns left (9.5).

4. Resets
=========

The chip has three reset domains. ``rst_n`` resets the core through a
two-flop synchronizer, with one second stage for each unit (9.7), so the core
reset asserts and releases at the second ``clk`` edge after ``rst_n`` changes.
The SRAMs keep their contents over the reset, so their inputs change only at
clock edges, and every SRAM enable falls with the core reset. The site port
outputs and irq take a second synchronizer whose reset asserts as soon as
``rst_n`` falls, and ``rst_n`` resets the SPI logic directly. ``spi_cs_n``
high resets the SPI frame state. ``tap_trst_n`` and Test-Logic-Reset reset the
TAP. The core reset also masks the MBIST running, done and refused flags in
the TAP's status capture as it asserts, and a two-flop synchronizer on TCK
lifts the mask at the second TCK edge after the release. The flags' own
synchronizers sample through the reset, so by then they hold levels from after
it. doc/interface.rst section 4 gives what each does alone.

The release of ``rst_n`` decides which core edges are bus-cycle edges, so it is
timed as an ordinary single-cycle input with the site pins' budget. The pin
electronics change ``rst_n`` between 2 and 10 ns after a bus edge, so it is
stable from 10 ns after one bus edge until 2 ns after the next core edge. The
first flop of each synchronizer must sample inside that window: the path
from the pad must be longer than the flop's clock latency less about 2 ns at
the slow corner, and shorter than that latency less the clock uncertainty
and setup time at the fast one. The pad's receiver falls several times
slower than it rises, so both first flops sit beside the ``rst_n`` pad and
take it through a NAND and a NOR gate with their inputs tied, which delay a
rising input about three times as much as a falling one. The setup and hold
checks on the core synchronizer's first flop, and the recovery and removal
checks on the port synchronizer's, prove it without an exception.

5. Modes
========

The table below gives the five timing modes and the case analysis of each.

=========  ====================================  =======================================
Mode       Clocks (ns)                           Case analysis
=========  ====================================  =======================================
func       clk 10, spi_sck 40, tap_tck 50        test mode 0, scan_en 0
shift      clk 40, spi_sck 40, tap_tck 50        test mode 1, scan_en timed as an input
capture    clk 10, spi_sck 40, tap_tck 50        test mode 1, scan_en 0
mbist      clk 10, spi_sck 40, tap_tck 50        test mode 0, MBIST run flag 1
jtag       clk 10, spi_sck 40, tap_tck 50        test mode 0
=========  ====================================  =======================================

Port budgets are taken against the clock at the pad pin. Site ports have 10 ns
input delay, 2 ns input hold and 8 ns output delay in their 20 ns two-cycle
window, with 10 pF loads. SPI has 16 ns input and 18 ns output delay in 40 ns.
The TAP has 20 ns in 50 ns. Uncertainty is 0.3 ns for setup and 50 ps for hold,
with 5% on-chip variation.

6. Memories
===========

All 13 SRAMs are the kit's ``_bm_bist`` macros, used through their built-in BIST
port. The table below gives them.

===========  ================================  =============  =====  ======================
Memory       Macro                             Size (um)      Count  Slow clock to output
===========  ================================  =============  =====  ======================
program      RM_IHPSG13_1P_512x64_c2_bm_bist   784.5 x 191.3  1      6.4 ns
skip map     RM_IHPSG13_1P_1024x32_c2_bm_bist  416.6 x 336.5  4      7.3 ns
FIFO         RM_IHPSG13_2P_256x32_c2_bm_bist   702.8 x 137.0  4      5.3 ns
record       RM_IHPSG13_1P_512x64_c2_bm_bist   784.5 x 191.3  4      6.4 ns
===========  ================================  =============  =====  ======================

The skip-map read sets the clock, so its output is registered with no logic in
between. ``A_DLY`` and ``B_DLY`` are tied high and the bit masks are all ones.
Every change of ``A_BIST_EN`` or ``B_BIST_EN`` is framed by one idle cycle
before and after, in which the collar holds the functional memory enable low.

7. Floorplan
============

7.1 Die
-------

The die is square and set by the core. The macros total 1.70 mm2
(section 9.1). With about 0.6 mm2 of standard cells after scan, 56% starting
utilization gives a core of about 4.1 mm2, 2.03 mm on a side. The flow takes
the side from the synthesized area and rounds it to the nearest whole step of
rows and sites, as long as the north and south rows fit (1,904 um of macros and
two 60 um channels, 2,024 um). Run P5 (runs/runs.rst) gave 2,026 um. That
side was fixed at the RTL freeze (CORE_SIDE in flow/config.mk), so the RTL
changes of section 9.7, which added 418 flops (6,316 in all), raised the starting
utilization to 56.9% (run R11) rather than the die. The pad ring adds 320 um a side (70 um seal-ring offset, 70 um bond pad and 180 um
pad), and a 50 um gap holds two 20 um core rings with their spacing and offset,
so the die is about 2.77 mm. A side then has about 2.13 mm of pad row for 21
pads of 80 um.

7.2 Macros
----------

Each site's macros lie along its own side with their pin edges facing the site
logic. The kit's pins lie on the bottom edge, so R0 and MY face south and MX
and R180 face north. No macro is rotated by 90 degrees. The table below gives
the first placement on a 2,050 um core, with the origin at the core's lower
left. The flow derives these positions from the core size.

=====  ===========  ======  ======  ==============================================
Macro  Orientation  x (um)  y (um)  Pin edge faces
=====  ===========  ======  ======  ==============================================
LOG0   R0           0       1859    south, site 0 channel
MAP0   R0           844     1714    south, site 0 channel
FIFO0  R0           1347    1913    south, site 0 channel
LOG1   R0           1266    1462    south, into the site 1 channel above FIFO1
FIFO1  R0           1347    1225    south, into the gap above MAP1
MAP1   R0           1633    829     south, site 1 and SPI region
FIFO2  R180         0       0       north, site 2 channel
MAP2   R180         789     0       north, site 2 channel
LOG2   R180         1266    0       north, site 2 channel
LOG3   MY           0       1462    south, into the site 3 channel above FIFO3
FIFO3  MY           0       1225    south, into the gap above MAP3
MAP3   MY           0       829     south, site 3 and TAP region
PROG   MX           633     829     north, sequencer
=====  ===========  ======  ======  ==============================================

The sequencer lies in the central channel above the program SRAM. The crossbar
and scheduler lie at the die centre, about 1 mm from each site's input stage.
The SPI target is in the south-east region by the east pads, and the TAP at the
south by the gap between FIFO2 and MAP2. Channels in front of pin edges are at
least 60 um, and macros keep a 20 um halo elsewhere. The east and west columns
start a full channel below the pin edge of MAP0, and LOG1 then clears that
channel on any core that holds the north row. Each skip map sits 60 um below
its FIFO, which gives routes a lane through the column, and the program memory
is level with the foot of the skip maps. Release 2.0 turns FIFO1 and FIFO3 to
face south into that lane, toward their control logic: facing north, each of
their pin nets crossed the SRAM above its pins, and the routes there did not
close in release 2.0's first ECO round (run R17). Along each SRAM's pin edge a
soft placement blockage three rows deep (11.34 um) keeps global placement back,
so that the route stage's diodes and repair cells and the ECO's buffers find
free rows at the pins; legalization may use it (run R40).

7.3 Pads
--------

The ring holds 83 pads: 20 on the north side and 21 on each other side. The
table below gives each side.

======  =========================================================================
Side    Pads
======  =========================================================================
North   site0 (14), clk, rst_n, VDD, VSS, IOVDD, IOVSS
East    site1 (14), spi_sck, spi_cs_n, spi_mosi, spi_miso, irq, VDD, VSS
South   site2 (14), tap_tck, tap_tdi, tap_tdo, VDD, VSS, IOVDD, IOVSS
West    site3 (14), tap_tms, tap_trst_n, scan_en, VDD, VSS, IOVDD, IOVSS
======  =========================================================================

The core VDD and VSS pads sit at the middle of each side, inside the site
group, to shorten the ring path. TCK, TDI and TDO sit together on the south side
in line with the gap between FIFO2 and MAP2.

7.4 Clock tree and routing
--------------------------

The clock tree is built on the stitched placement (flow/cts.tcl). The TDO
inverter and its two flops stay off the TCK tree (DR-14). The SRAM clock pins
are taken off the core clock while the trees are built, and each SRAM then
gets a buffer of its own beside the nearest leaf buffer, driven from that
leaf's parent, so that SRAM clocks sit inside the register spread. Delay
cells between the SCK pad and its tree bring the SCK latency up to the core
clock's, since both come from one tester clock in scan shift. A register
whose clock driver lies more than 100 um away on the far side of an SRAM
gets a buffer beside it, and a clock net with more than eight loads is
split, since the kit's fan-out limit holds on clock nets too.

From the clock tree on, every stage times and repairs the five modes at the
slow and fast corners (ten scenes). Wire estimates use a per-layer table
fitted to the kit's extraction rules (runs/rc_correlation.rst), with the
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one, as
sign-off scales its extraction. A routed stage saves its database first and
is then extracted in a session of its own, because extraction drops the
router's patches from the database in memory.

Global routing takes 90% of Metal1, 50% of Metal2, 40% of Metal3 and 5% of
Metal4 off, and clock nets run on Metal4 and Metal5. Over the program SRAM in
the die's centre, the SRAM's Metal4 obstructions, the Metal5 straps of its
grid and their vias leave fewer tracks than global routing counts, and the
nets between the sequencer and the south half cross there; a box round it
(960 to 1,800 um by 980 to 1,420 um) has 40% of Metal4, Metal5 and
TopMetal1 taken off, so that part of them pass round the SRAM's ends
(runs R1, R3 and R5). Diodes are placed at every SRAM input and beside every
gate that an SRAM output drives, antennas are repaired on the global routes
with a 50% ratio margin and every placed cell locked, so that the diodes take
free sites rather than moving logic whose timing the repairs have judged
(runs R36 and X6), and SRAM inputs that miss hold at the slow corner,
where their hold time is 0.8 ns, get delay cells on the global routes. A core
clock net that runs round an SRAM leaves its buf_8 driver with a slow edge,
so such drivers become buf_16 on the global routes before detailed routing.
Every setup repair, from the tree stage on, runs with the clock nets closed to
changes, since the tree stage's repair once buffered the clock tree as data
(run R40).
An ECO stage on the routed database (flow/eco.tcl) repairs what extraction
still shows missing, one round a session, with diodes, sizing and delay
cells, and routes the changed nets again. Slew and capacitance are repaired
on the extracted wires by flow/electrical.tcl: a driver whose net misses is
made stronger within its cell family, or, with no stronger size (an SRAM
output, most complex gates), gets a buf_4 beside it that drives its loads;
repair_design does not serve here, since with extracted wires it falls back
to wire-load models. Nets that a round makes have no extracted wires in that
session, so the next round's extraction judges them, and the stage runs
until a round changes nothing (at most six). A round whose setup repair stops
on RSZ-0074, a net whose global route the resizer cannot rebuild, runs that
repair once more without buffering (runs R39 and X5). Each gate on a net that a round
routes again gets a diode beside it before detailed routing when the net's
pins span more than 100 um, since in R11 each round's rerouted nets left 15
to 26 antenna nets for the next round. A round whose detailed routing does not close within 24
passes is set aside, and the stage keeps the last clean database. The route
stage's repair on the global routes keeps 25% slew and capacitance margins,
since R11's extraction read the SRAM outputs' nets up to 37% over the limit
that the estimate had met.

8. Power
========

The core ring is on TopMetal1 and TopMetal2, 20 um wide, and is fed by the four
VDD and four VSS pads. Its VDD and VSS loops are 5 um apart, the TopMetal2
space beside a line wider than 5 um over a run of more than 50 um (TM2.bR),
and start 2 um outside the core, so the ring takes 47 um of the 50 um gap and
leaves 3 um to the pad row. The standard-cell grid uses Metal1 rails and TopMetal1
and TopMetal2 straps. Over every SRAM, Metal5 straps cross the macro's Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins and join TopMetal1. The I/O ring uses
IOVDD and IOVSS by abutment. The IR-drop budget is derived in 9.4.

9. Derivations
==============

9.1 Area
--------

The table below gives the macro area from the kit's LEF sizes.

===========  =====  ==============  ==============
Memory       Count  Each (um2)      Total (um2)
===========  =====  ==============  ==============
program      1      150,075         150,075
skip map     4      140,186         560,745
FIFO         4      96,284          385,135
record       4      150,075         600,300
total        13                     1,696,255
===========  =====  ==============  ==============

9.2 Throughput
--------------

A site moves one byte per bus cycle of two core cycles, 50 MB/s at 100 MHz, so
four sites move 200 MB/s. The figure is taken per site over its data phase, from
its first data byte to two cycles after its last, so that a page with no bubble
gives exactly 200.0. Codeword end is a flag on the last data byte, not an
operation, so a page's data phase has no gap.

9.3 Stall margin
----------------

The FIFO holds 256 entries and the high watermark is 240. The table below
follows the broadcast path from the edge at which a FIFO first holds 240
entries, with the site issuing nothing.

=====  =========================================================  =======
Edge   Event                                                      Written
=====  =========================================================  =======
t      the FIFO holds 240 entries, three operations are in C1-C3  0
t+1    the level register shows 240, C1 takes an operation        1
t+2    the stall register rises, C1 takes its last operation      2
t+3    C1 takes nothing                                           3
t+5    the operation taken at t+2 is written                      5
=====  =========================================================  =======

The level therefore peaks at 245, and 11 of the 16 spare entries stay free. The
cycle-level protocol model (doc/protocol_model.rst) shows that a margin of five
is exactly enough and four overflows. The stall is released when every level is
below 128, so that a released broadcast refills the FIFOs for at least 128 bus
cycles before the next stall.

9.4 IR drop
-----------

The heaviest workload is concurrent MBIST on all 13 SRAMs. From the kit's
typical-corner energies (48 to 62 pJ an access for the skip map, 69 to 91 pJ
for the record and program memories, 26 to 38 pJ for each FIFO port), all 13
SRAMs active in one cycle draw about 86 mW, and about 115 mW with the logic, or
96 mA at 1.2 V. The limit is 2% a rail at 1.25 times that power. Static drop is
linear in current, so sign-off holds the drop at MBIST power to 1.6%
(19.2 mV). The power is taken over the window in which all 13 SRAMs are accessed
every cycle, the first 512 cycles of a run, since smaller memories are idle for
part of the rest. These figures rest on the typical-corner SRAM model and are
estimates.

9.5 TDO path
------------

TDO is launched on the falling TCK edge, so its path has 25 ns minus the 20 ns
output delay. The table below works it at the slow corner with a 3 pF load.

=============================================  ==========
Step                                           Delay (ns)
=============================================  ==========
TCK pad, falling input                         0.65
clock inverter                                 0.08
flop clock to output                           0.36
sg13g2_IOPadTriOut16mA enable to pad, 3 pF     3.29
5% OCV and 0.3 ns uncertainty                  0.52
total, against 5.00                            4.90
=============================================  ==========

The margin is small, so the TDO flops sit beside the pad, the SDC sets the TCK
input transition, and the placed timing report lists this path.

9.6 MBIST length
----------------

March C- takes ten operations a word. The nine single-port memories share one
10-bit sweep of 10,240 cycles. Each FIFO runs its own 8-bit sweep, port A and
then port B, in 5,120 cycles within that run, since port B cannot share the
port A sweep once port A has changed the data. With framing and the compare
pipeline the run takes about 10,300 cycles, against the limit of 20,000.

9.7 Reset release and register reads
------------------------------------

The sign-off run on the R7 layout (runs/signoff_r7.rst) missed recovery by
0.48 ns on CAM flops of site 1, behind the one buffer tree that carried the
core reset from the synchronizer, and setup by 3.50 ns on the register read,
which gathered CAM entries and site values from all four sites through their
read muxes into ``reg_rdata`` in one cycle. Both were changed in the RTL after
the freeze, as that report called for.

The first flop of the core synchronizer (``u_reset.stage1``) stays at the
centre. Every unit that takes the core reset has its own second stage, a kept
copy in ``u_reset`` that is placed with the unit and followed by its own
test-mode bypass. The table below lists the copies.

=====  =========================================================================
Copy   Unit
=====  =========================================================================
0      sequencer
1      crossbar broadcast register
2      reconvergence scheduler
3-6    site engines 0 to 3, each with its crossbar input stage and bus-edge flop
7-10   fail loggers 0 to 3
11     SPI target, core side
12     register file
13     MBIST controller
=====  =========================================================================

The copies sample stage1 and have no reset of their own, so both edges of
the core reset come from clock edges. Stage1 rises at E1 and every copy at
E2, as the single second stage did, so each unit leaves reset at E2 and the
bus-edge flops of every site first toggle at E3. The first bus cycle still
starts at E4. Each copy drives only its own unit's reset tree. The site port
output registers and irq take the port synchronizer (``stage1_port``, with
one second-stage copy for each site port and one for irq), which ``rst_n``
clears at once and which releases at E2 with the core.

A register read starts when the SPI target raises ``reg_req`` (edge T0), and
``reg_addr`` is held until ``reg_ack``. The register file takes the read
selects from ``reg_addr`` at T1. The site values (STATUS, LOG_COUNT,
SITE_STATUS) are registered at the centre at T2, after the lane select, and
the answer at T3. Each CAM copies ``cam_index`` at T2 and registers its entry
at T3. Skip-map, logger and program data are registers in their units, and
every memory or CAM answer passes one gather register at the centre before
``reg_rdata``. Every leg is a single-cycle path that either crosses the die
into a short select or stays local. The table below gives the edge at which
``reg_ack`` rises, where w counts the cycles in which the logger writes a
record.

===========  ==========  ==========
Read         R7 RTL      Current
===========  ==========  ==========
register     T2          T3
CAM          T3          T5
skip map     T4          T5
program      T5          T6
logger       T5 + w      T6 + w
===========  ==========  ==========

Registers and CAM entries are sampled on the same edges as before (T2 and
T3), so every read returns the same value. The answer must cross back before
SCK edge 30, where the acknowledge synchronizer samples it for the response at
edge 32. The request toggles at edge 24, which leaves 6 SCK periods, 24 core
cycles at 25 MHz. The request synchronizer and ``reg_req`` take up to 4 cycles
and the acknowledge toggle one more, so a logger read needs 11 + w cycles. A
logger writes at most one record a codeword, so the margin is about 12 cycles
and the extra latency is not seen at the pins.

10. Measured figures
====================

The synthesis and placement figures are kept in runs/ and in the README, each
with the run that made it.

11. Release 1.1: interrupt sources
==================================

Release 1.1 is release 1.0 with ECO 1, which adds IRQ_ENABLE at 000Bh (read
and write, reset to 1h by the core reset) to the register file. Its bits
enable three conditions of irq: the fail-record condition of release 1.0 (LOG,
bit 0), STATUS.DONE (bit 1) and any CAM overflow flag (CAM_OVF, bit 2). A write
of IRQ_ENABLE is never refused. With the reset value, irq behaves as in release
1.0. The table below gives the latency to the irq pad in core cycles, counted
from the edge that sets each condition's register.

=====================================  ================================================
Source                                 irq follows
=====================================  ================================================
LOG condition                          one cycle later
DONE, CAM overflow flag                two cycles later, one cycle after the STATUS copy
IRQ_ENABLE write                       one cycle after the register, which is the fifth
                                       clk edge after SCK edge 56, or the sixth
=====================================  ================================================

A write that meets a condition's change takes both as they stand after the
edge, so no order is defined between them (doc/interface.rst, 5.5). The
change is made by a scripted ECO on release 1.0's routed database, whose plan
is doc/eco1.rst. Release 1.0's RTL, constraints and flow are unchanged, and
the patch to the RTL and testbench is eco/irq_sources.patch.
