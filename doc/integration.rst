=================================
Frogmouth-PBC integration notes
=================================

Frogmouth-PBC is a flat IHP SG13G2 chip on a die 2,766.96 um square, with an
83-pad ring. It drives four NAND sites at half its 100 MHz core clock, takes its
program and skip maps over SPI, and is tested through an IEEE 1149.1 TAP that
selects scan test mode and starts memory BIST. Pins and registers are
specified in doc/interface.rst. The position and mode use of every pad is
given in doc/pinout.rst, which scripts/pinout.tcl generates from the final
database. The figures below come from layout run R12 (a clean clone of
commit 4446b00 built by ``make signoff``, runs/r12_release_run.rst) unless
another source is named.

1. Supplies and pads
====================

1.1 Supplies
------------

The core and the pad drivers have separate rails. The table below gives them.
The pad ring joins each rail by abutment, so every pad of a rail feeds the
whole ring.

======  ==================  ===============  =========================================
Rail    Pad cell            Pads             Timed at (slow, fast)
======  ==================  ===============  =========================================
VDD     sg13g2_IOPadVdd     4, one a side    1.08 V, 1.32 V (1.2 V nominal)
VSS     sg13g2_IOPadVss     4, one a side
IOVDD   sg13g2_IOPadIOVdd   3, not east      3.0 V, 3.6 V (3.3 V nominal)
IOVSS   sg13g2_IOPadIOVss   3, not east
======  ==================  ===============  =========================================

The heaviest load is MBIST on all 13 SRAMs at once. Sign-off measured
123.6 mW on it, about 103 mA from VDD, with a static drop of 1.04% on VDD and
0.79% on VSS. These figures rest on the kit's typical SRAM views and a
simulated workload, so they are estimates. No power-up order between VDD and
IOVDD has been checked for this design.

1.2 Pads per side
-----------------

The table below counts the pads on each side. Each site has its 14 pads on its
own side, with the core VDD and VSS pads in the middle of the group.

======  ======  ======  ======================================================
Side    Signal  Supply  Signal pads besides the site's 14
======  ======  ======  ======================================================
North   16      4       clk, rst_n (site 0)
East    19      2       spi_sck, spi_cs_n, spi_mosi, spi_miso, irq (site 1)
South   17      4       tap_tck, tap_tdi, tap_tdo (site 2)
West    17      4       tap_tms, tap_trst_n, scan_en (site 3)
Total   69      14
======  ======  ======  ======================================================

The pads have no pull resistors. Every input, and every DQ pad that the chip
does not drive, must be held at a level by the board or the tester.

2. Power-up and reset
=====================

2.1 Levels at power-up
----------------------

The board must hold the levels in the table below while the supplies come up
and until the sequences of 2.2 to 2.4 start.

===========  ======  ============================================================
Pin          Level   Reason
===========  ======  ============================================================
rst_n        low     holds the core and the SPI logic in reset
tap_trst_n   low     holds the TAP in Test-Logic-Reset with test mode clear
tap_tms      high    keeps the TAP in Test-Logic-Reset when tap_trst_n is released
spi_cs_n     high    holds the SPI frame logic in reset
scan_en      low     scan enable, which acts only in test mode
===========  ======  ============================================================

2.2 Core clock and rst_n
------------------------

``clk`` must run at 100 MHz before ``rst_n`` is released. The core reset is
asserted and released through a two-flop synchronizer, each at the second
``clk`` edge after ``rst_n`` changes, and the release sets the phase of the
site ports. The pin electronics change ``rst_n`` between 2 and 10 ns after
one of their own bus-cycle edges (E0). The synchronizer samples the release
at the next ``clk`` edge (E1), the core reset ends at E2, and the first bus
cycle starts at E4, 40 ns after E0. Port outputs then change only just after
E4, E6 and so on, and port inputs are sampled at those edges. A later fall of
``rst_n`` takes the ports idle and ``irq`` low at once. The core reset
asserts at the second ``clk`` edge after the fall, which stops every engine
and empties the FIFOs. Memory contents are kept. doc/interface.rst section
4.1 gives the shortest low pulse and which memory accesses and SPI writes are
still made.

2.3 SPI clock and spi_cs_n
--------------------------

``spi_sck`` runs at up to 25 MHz in SPI mode 0 and is asynchronous to
``clk``. ``rst_n`` clears the SPI logic directly, and ``spi_cs_n`` high clears
the frame state. The first SCK edge of a frame must follow the end of the
core reset (E2). A reset that falls after the first SCK edge of a frame
discards the rest of it, and no further edge is taken until ``spi_cs_n`` has
been high, so the host must end that frame and start a new one.

2.4 TCK and tap_trst_n
----------------------

``tap_tck`` runs at up to 20 MHz and is asynchronous to both other clocks. The
board must drive it with edges of 0.2 ns or faster, because TDO has half a TCK
period. ``tap_trst_n`` is released while ``tap_tms`` is high, so that the TAP
stays in Test-Logic-Reset whichever TCK edge sees the release first. One TCK
with ``tap_tms`` low then takes it to Run-Test/Idle with IDCODE selected. The
TAP reset leaves the core alone, and an MBIST run in progress continues.

3. Test access
==============

3.1 TAP instructions
--------------------

The instruction register has 4 bits and captures 0001b. The table below gives
the instructions, and every other code selects BYPASS.

===========  ======  ========  ================================================
Instruction  Code    DR bits   Use
===========  ======  ========  ================================================
IDCODE       0001b   32        captures 1464_2001h, selected after TAP reset
TEST_MODE    0100b   1         bit 0 is the test-mode bit, set at Update-DR
MBIST        0101b   32        MBIST request and result (3.2)
BYPASS       1111b   1         captures 0
===========  ======  ========  ================================================

The instruction and the Update-DR targets load on the rising TCK edge that
leaves Update-IR or Update-DR. TDO is driven only in Shift-IR and Shift-DR,
changes on the falling TCK edge, and is sampled by the tester on the next
rising edge.

3.2 MBIST data register
-----------------------

The MBIST register has the fields below. Every scan of it writes bit 0 as the
request, so a status read must shift back the value last written.

======  ========  ===============================================================
Bits    Field     Meaning
======  ========  ===============================================================
0       running   a run is in progress when read, the request when written
1       done      the run has ended
2       refused   the last request was refused
15:3    fail      one bit per memory: program (3), skip maps 0 to 3 (4 to 7),
                  FIFOs 0 to 3 (8 to 11), loggers 0 to 3 (12 to 15)
31:16   cycles    cycles the run took, valid while done reads 1
======  ========  ===============================================================

3.3 Entering each mode
----------------------

The table below gives the sequence into each mode from the power-up levels.
The TAP instructions are loaded in the order given.

==========  =======================================================================
Mode        Sequence
==========  =======================================================================
Function    Reset as in 2.2 with ``tap_trst_n`` held low and ``scan_en`` low.
JTAG        Release ``tap_trst_n`` as in 2.4 and read IDCODE. Function goes on
            unchanged.
MBIST       Reset as in 2.2 and release ``tap_trst_n`` as in 2.4. With the
            sequencer halted, every STATUS.EMPTY bit set and the test-mode
            bit clear, load MBIST and scan the register with bit 0 low, then
            with bit 0 high (section 4).
Scan        ``rst_n`` high and ``tap_trst_n`` released as in 2.4. Load
            TEST_MODE, scan the register with bit 0 high, and hold the TAP in
            Run-Test/Idle. Set ``spi_cs_n`` low and ``scan_en`` high
            (section 5).
==========  =======================================================================

Test mode ends when TEST_MODE is scanned with bit 0 low, when the TAP passes
through Test-Logic-Reset, or when ``tap_trst_n`` falls. Every core flop then
holds scan data, so the core must be reset as in 2.2 before function resumes.

4. Memory BIST
==============

One controller runs March C- on all 13 SRAMs at once. A run is started and
read as follows.

1. Check over SPI that STATUS shows RUNNING 0 and EMPTY Fh, since a request
   is refused while the sequencer runs or any STATUS.EMPTY bit is clear.
2. Load the MBIST instruction and scan the register with bit 0 low.
3. Scan it again with bit 0 high. The run starts at that Update-DR.
4. Poll with scans that shift bit 0 high, until done reads 1.
5. Read the fail bits and the cycle count from the last scan.

A passing run reads 2809_0002h, which is done set, no fail bits and 10,249
cycles. That is 102.5 us at 100 MHz, against the limit of 20,000 cycles. The
gate-level MBIST testbench read it on the final netlist of run R12, polling
every 200 TCK cycles at 20 MHz, and ended with these lines.

::

    MBIST status 00000000h before the request
    MBIST fail bits 0000h
    MBIST cycles 10249
    MBIST PASS

While the run goes on, the cycle field counts up and done reads 0. A fail bit
set to 1 names the memory that failed.

A run leaves March data in every memory. Until the core is reset, STATUS shows
MBIST, and START and every SPI memory access are refused. After a run the host
must reset the core and load the program and skip maps again. A low pulse of
``rst_n`` during a run stops it, and the run does not restart.

5. Scan
=======

5.1 Chains
----------

The design has eight chains of 6,246 flops in all, which share the DQ pads
with the site ports. The table below gives them as traced in run R12's final
database (build/flow/reports/scan_final.txt). The TAP flops and the first
stage of every synchronizer, 70 flops, are not on a chain.

=====  ===========  ===========  =====  ===================================
Chain  Scan in      Scan out     Flops  Clocks
=====  ===========  ===========  =====  ===================================
0      site0_dq[0]  site0_dq[2]  781    clk
1      site0_dq[1]  site0_dq[3]  781    clk
2      site1_dq[0]  site1_dq[2]  781    clk
3      site1_dq[1]  site1_dq[3]  781    clk
4      site2_dq[0]  site2_dq[2]  780    clk
5      site2_dq[1]  site2_dq[3]  780    clk (685 flops), then spi_sck (95)
6      site3_dq[0]  site3_dq[2]  781    clk
7      site3_dq[1]  site3_dq[3]  781    clk
=====  ===========  ===========  =====  ===================================

Chain 5 crosses from ``clk`` to ``spi_sck`` through one lockup latch
(u_scan_lockup_5, sg13g2_dllrq_1) placed beside its last ``clk`` flop, at
x 1,392.5 um, y 1,372.1 um in R12. The latch is gated by ``clk`` and is open
while ``clk`` is low, so the first SCK flop takes the bit launched one edge
earlier whichever clock arrives first.

5.2 Shift and capture
---------------------

In shift, with test mode set and ``scan_en`` high, ``clk`` and ``spi_sck`` are
one tester clock of 25 MHz applied to both pads in phase. Delay cells in front
of the SCK tree bring its latency up to the core clock's. The chip forces the
output enables of ``siteK_dq[0]``, ``siteK_dq[1]`` and ``siteK_dq[4]`` to
``siteK_dq[7]`` off. The tester drives the scan inputs on the first two and
holds the other four at a level. The chip drives ``siteK_dq[2]`` and
``siteK_dq[3]`` with the chain outputs. The other outputs change during shift
and are not compared. A load takes 729
shift cycles, 29.2 us.

Scan inputs are timed like site inputs in one 40 ns cycle. They must be valid
from 10 ns after a rising clock edge until 2 ns after the next. Scan outputs
are valid from 32 ns after a rising edge until the next. The shift testbench
changes the scan inputs at the start of each cycle, raises both clocks at
10 ns and lowers them at 30 ns, compares at 35 ns, and passes with
``spi_sck`` 2 ns early and 2 ns late against ``clk``.

In capture, ``scan_en`` is low and ``clk`` is pulsed at 100 MHz, with
``spi_sck`` timed at 40 ns. ``rst_n`` stays high through shift and capture,
because in test mode it bypasses the synchronizer and clears the core flops
directly. ``spi_cs_n`` stays low, because while it is high the SPI frame flops
are held in reset. The DQ output enables in capture come from the site port
registers, which the pattern loads. The TAP stays in Run-Test/Idle throughout.
The capture test (tests/scan) loads all eight chains with random state,
applies random inputs, pulses ``clk`` and ``spi_sck`` once with ``scan_en``
low and compares the unload with the synthesized netlist loaded with the same
state. It passed 64 patterns on the final netlists of R7, R9 and R12.

6. Board timing budgets
=======================

The constraints hold the board to the budgets below, taken against the clock
at the pad. Setup uncertainty is 0.3 ns, hold uncertainty 50 ps, and timing is
derated by 5% for on-chip variation.

============  ==============================  =======  =======  ==========  ===========  =====
Interface     Pins                            Clock    Window   In max/min  Out max/min  Load
============  ==============================  =======  =======  ==========  ===========  =====
Site inputs   siteK_dq, siteK_rb_n            clk      20 ns    10 / 2 ns
Site outputs  siteK_dq, siteK_ce_n,           clk      20 ns                8 / 0 ns     10 pF
              siteK_cle, siteK_ale,
              siteK_we_n, siteK_re_n
Reset, scan   rst_n, scan_en                  clk      10 ns    10 / 2 ns
Interrupt     irq                             clk      10 ns                0 / 0 ns     10 pF
SPI inputs    spi_cs_n, spi_mosi              spi_sck  40 ns    16 / 0 ns
SPI output    spi_miso                        spi_sck  40 ns                18 / 0 ns    10 pF
TAP inputs    tap_tms, tap_tdi                tap_tck  50 ns    20 / 0 ns
TAP output    tap_tdo                         tap_tck  50 ns                20 / 0 ns    3 pF
============  ==============================  =======  =======  ==========  ===========  =====

The site ports have a window of two core cycles because the pin electronics
sample on every second ``clk`` edge. In shift every path, the site pins
included, has one 40 ns cycle. ``irq`` must be valid at the pad within the
core cycle that sets it, since the host reads it as a level. The enable of
``spi_miso``, which ``spi_cs_n`` drives, has two SCK cycles. ``tap_trst_n``
has no clock and is released while ``tap_tms`` is high (2.4). TDO is launched
on the falling TCK edge, so its path has 5 ns after the 20 ns output delay.
Its margin at the slow corner is 0.10 ns by the derivation in
doc/specification.rst section 9.5, which is why the TCK edge rate matters.

7. Open misses
==============

The sign-off runs on release 1.0's layout (runs R12 and R13,
runs/r13_release_1_0.rst) ended in SIGNOFF OPEN with 28 checks passed: setup,
hold, recovery and removal in every mode at every corner, DRC, LVS, antenna,
density, IR drop (1.04%) and the constraint checks among them. Only SIGNOFF
PASS signs the chip off, so release 1.0 is not signed off. The one open item
is listed below with what it means for integration.

=========================  ===============================================  ===========================================
Miss                       Figure                                           Meaning for integration
=========================  ===============================================  ===========================================
DQ pad load                10.39 pF on the outside pin of each of the 32    the output delay at that load is
                           DQ pads (sg13g2_IOPadInOut30mA), the board's     extrapolated past the end of the pad's
                           10 pF with the pad's own pin, past the 10 pF     characterization; a board load of under
                           end of the pad's delay tables; the 32 DQ ports   9.6 pF a pin keeps it inside
                           read the same load against the 2.4 pF of the
                           board driver's model (sg13g2_buf_8)
MISO pad load              10.25 pF on spi_miso's outside pin               as for DQ, with under 9.75 pF of board
                           (sg13g2_IOPadTriOut16mA), past the 10 pF end of  load
                           its delay tables
=========================  ===============================================  ===========================================

The other board-facing pads are inside their characterization and pass: the
20 site control outputs (sg13g2_IOPadOut30mA, tables to 30 pF), irq
(sg13g2_IOPadOut16mA, tables to 15 pF) and tap_tdo (3.25 pF, tables to
10 pF). A tester board that drives DQ and MISO must note that the kit
characterizes these two pads up to 10 pF of total load, pad pin included. The
pads' Liberty capacitance limits (0.67 to 2.63 pF at the slow corner) lie
below every board load, so sign-off holds the board-facing pins to their
delay tables instead (signoff/frogmouth_chip.toml, [[timing.macro_pin]]).

No internal pin is over its slew or capacitance limit in any mode at any
corner, and the shift, capture and MBIST simulations passed on R12's and
R13's final netlist (runs/scan_capture.log, runs/mbist_gate.log). The SRAM timing and
the power and IR figures rest on the kit's Liberty views and a simulated
workload, and are estimates.
