==============================================================================
Runs R44 to R46: release 2.3, the core ring's TopMetal2 spacing
==============================================================================

Release 2.3 is release 2.2 with the core ring's two loops 5 um apart
(commit 6aa8000), a new run of the extra testbench frogmouth_extra_tb
(7cb8d64), and an own rule deck for TM2.bR in the sign-off drc check
(f54621e). The RTL is release 2.2's. R44 is ``make gds`` of 0953c1c, release
2.2's sources, with NUM_CORES=4. R45 is ``make signoff`` of 7cb8d64 and R46
``make signoff`` of f54621e, both with NUM_CORES=8. Each ran in a clean
clone with an empty build folder on the machine of 15 cores and 48 GB.
Power figures rest on the kit's typical SRAM views and are estimates.

1. The ring and TM2.bR
======================

The core ring has a VDD loop outside a VSS loop, each 20 um wide, on
TopMetal1 (east and west sides) and TopMetal2 (north and south). Release 2.2
drew them 2 um apart. The kit's rule TM2.bR asks 5.0 um of space beside a
TopMetal2 line wider than 5.0 um over a parallel run of more than 50 um, so
the north and south sides break it along their whole 2,075 um run.

The sign-off drc check did not report it. The kit's deck writes TM2.bR as a
two-layer separation of TopMetal2 against its own wide part. KLayout 0.30.8
runs that check shielded, and since each loop is on both inputs, every pair
between the two loops is hidden. The kit's run_drc.py with the tables
topmetal1 and topmetal2 and its recommended rules on passed R44's GDS in 48 s.
The same separation run transparent marks exactly the two gaps.

rules/tm2_wide_space.drc now runs TM2.bR transparent, and
signoff/frogmouth_chip.toml lists it under ``[decks] own``, so the drc check
reports it as own/tm2_wide_space/TM2.bR. ``make tm2-space-bad`` (in
own-checks-bad and in CI) draws three pairs of 20 um lines and requires one
marker, on the pair 2 um apart over 100 um. The pair 5 um apart and the
pair 2 um apart over a 40 um run must pass. The deck without the
transparent option marks none of the three.

flow/pdn.tcl now draws the loops 5 um apart. In a trial of the grid stage
alone with the old 4.5 um core offset, the outer loop came within 0.6 um of
the pad row, and pdngen cut it
back to 420 to 2,388 um on every side, leaving the corners open. A 2 um
offset keeps 3.1 um to the pad row, against 3.6 um before, and pdngen draws
the full loops.

The table below gives the ring in each layout (south side, um from the die
origin; the core starts at y = 370.44).

==========  ==================  ==================  =====  ======================
Layout      VDD loop (y)        VSS loop (y)        Gap    Outer edge to pad row
==========  ==================  ==================  =====  ======================
R44         323.94 to 343.94    345.94 to 365.94    2.0    3.94
R45, R46    323.44 to 343.44    348.44 to 368.44    5.0    3.44
==========  ==================  ==================  =====  ======================

The DRC results on each GDS are given below.

==========  ====================  ======================  ==============================
GDS         Kit deck, tables      rules/tm2_wide_space    Sign-off drc
            topmetal1, topmetal2  .drc
==========  ====================  ======================  ==============================
R44         no marker             2 markers               FAIL: own/tm2_wide_space/TM2.bR,
                                                          2 at (1383.12, 344.94) and
                                                          (1383.12, 2422.02)
R45         no marker             no marker               PASS, 3 of 3 (without the deck)
R46         no marker             no marker               PASS, 4 of 4
==========  ====================  ======================  ==============================

The R44 sign-off row is ``signoff run signoff/frogmouth.toml --only drc``
on R44's build with the new deck and configuration copied in (2,068 s).
R44's GDS is release 2.2's: its sha256 equals R43's (db6ec1ba353bd8bb...),
so four threads built what eight did.

2. The instruction after a TAP reset
====================================

Test-Logic-Reset selects IDCODE, and the instruction changes only at
Update-IR. An instruction register that loaded the IR shift register in
every state but Update-IR passed every test. After a reset by TMS, it holds
IDCODE in Test-Logic-Reset and loads the last code shifted at the next TCK
edge, in Run-Test/Idle. tap_trst_n resets the shift register to 0001b,
IDCODE's code, so a reset by tap_trst_n cannot show it.

The run ``+test=tap_reset`` of tests/benches/frogmouth_extra_tb.sv loads
BYPASS, TEST_MODE and MBIST in turn, resets the TAP with tap_tms high for
five TCK, and requires a 32-bit data-register scan with no IR scan between
to read 1464_2001h. It repeats this with a reset by tap_trst_n.

Outside Update-IR the instruction is read only in the data-register
states, which an IR scan never enters, and an IR scan leaves Capture-IR
only through Update-IR or a reset. The same fault therefore shows nothing
at the ports during an IR scan, and the run tests only the reset.

The results of ``signoff run signoff/frogmouth.toml --only bench,coverage``,
which runs the extra benches in its coverage check, are below.

================================  ===============================  ================================
RTL                               Bench of 7cb8d64                 Bench of 6aa8000 (before the run)
================================  ===============================  ================================
rtl/jtag_tap.sv                   bench 17 of 17, every extra run  bench 17 of 17, every extra run
                                  passes                           passes
line 122 negated,                 tap_reset fails 3 checks, each   bench 17 of 17, every extra run
``!(state == UPDATE_IR)``         "reads 00000000h, expected       passes
                                  14642001h"; the other runs pass
================================  ===============================  ================================

3. R45 and R46: layout and sign-off
===================================

R45's placed and tree databases hold every cell where R44's hold it
(30,342 and 35,811 instances compared). The layouts part at the route
stage, whose wires meet the moved ring and whose repair then differs
(42,015 instances in R44's routed database, 41,846 in R45's). The route
stage met setup and hold on its own extraction, and the three ECO rounds
closed slew, capacitance and antennas:

============  ================  ================  =================  ========
Stage         Setup slow (ns)   Hold fast (ns)    Slew and cap pins  Antennas
============  ================  ================  =================  ========
cts_repair    +0.019 (TDO)      +0.040            18                 n/a
route         +0.076 (TDO)      +0.006            17                 44 nets
eco round 1   +0.076            +0.006            17                 44
eco round 2   +0.076            +0.034            1                  3
eco round 3   +0.078            +0.034            0                  0
final         +0.078            +0.034            0                  0
============  ================  ================  =================  ========

R46's sign-off run::

    SIGNOFF OPEN frogmouth (not signed off): 26 passed; open: mutants,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

R45's ended with the same line, its drc check at 3 of 3 without the own
deck. The two open checks are the rows of signoff/pending, unchanged from
release 2.2: the pad load on the DQ pads and spi_miso, and the mutants check
at 25 of 30 with the same five survivors (2, 8, 11, 19 and 25). Every own
check passed in both.

The sign-off figures of release 2.2 and release 2.3 are compared below.

========================  ===================  ===================================
Item                      R43 (release 2.2)    R46 (release 2.3)
========================  ===================  ===================================
Setup, slow               +0.074952 ns (TDO)   +0.07817 ns (TDO); registers
                                               +0.27477 ns
Setup, fast               +0.069351 ns         +0.077338 ns (rst_n to stage1 D)
Recovery, fast            +0.063015 ns         +0.072963 ns (rst_n to
                                               stage1_port RESET_B)
Removal, fast             +0.22073 ns          +0.21478 ns
Hold                      +0.033915 ns         +0.034321 ns (fast)
Port skew, clk, slow      0.148 ns             0.152 ns (limit 0.5 ns)
Core skew, slow / fast    0.401 / 0.209 ns     0.479 / 0.190 ns
Hold buffers              1.70%                1.71%
Power, MBIST              92.67 mW             92.63 mW (estimate)
Power, functional         236.01 mW            235.98 mW (estimate)
IR drop                   0.73% (8.76 mV)      0.729% (8.75 mV)
Cell area, flow           721,039 um2          720,823 um2 (58.9%)
Clock gates               1,309                1,309
make signoff              7,032 s              6,352 s (R45: 5,922 s)
========================  ===================  ===================================

Functional power is signoff/frogmouth_power_func.toml on R45's build
(``signoff run signoff/frogmouth_power_func.toml --only power``).

4. Where it leaves release 2.3
==============================

Release 2.3 is not signed off, for the same two rows as releases 2.0 to
2.2. The views, runs/release_2.3_manifest.txt, doc/pinout.rst and the
pictures come from R46's build (``make views views-check views-check-bad``,
``make manifest RELEASE=2.3 LAYOUT_RUN=R46``, ``make pinout``, ``make
routed-picture picture``).

The kit writes M1.e, M1.f, Mn.e and Mn.f as the same shielded separation
against a layer's own wide part, so two wide lines too close on Metal1 to
Metal5 would be hidden in the same way. A one-off KLayout script, not kept
in the repository, ran those ten rules transparent on R45's GDS in deep
mode and found no marker. On a test layout with two 20 um lines 0.5 um
apart on Metal1 and on Metal5 it marked M1.f and M5.f.

Not run: the new run on the netlists (sign-off's gatesim runs the locked
bench only), and the kit's full deck with its recommended rules on R46's
GDS beyond the tables topmetal1 and topmetal2.
