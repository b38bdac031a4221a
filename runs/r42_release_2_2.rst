==============================================================================
Runs R42 and R43: release 2.2, the MBIST status after a core reset
==============================================================================

Release 2.2 is release 2.1 with one RTL repair in the TAP's MBIST status
capture (commit 29ee6dd) and one new testbench run (23c2f12). R42 is
``make signoff`` of 29ee6dd and R43 ``make signoff`` of 23c2f12, each in a
clean clone with an empty build folder, side by side on the machine of 15
cores and 48 GB with NUM_CORES=8. The second commit changes only the
testbench and its entry in signoff/frogmouth.toml, none of the layout's
inputs. Power figures rest on the kit's typical SRAM views and are
estimates.

1. The repair and its test
==========================

Release 2.1 held the running, done and refused synchronizers in reset
until the TAP's copy of the core reset released them, at the second TCK
edge after the core reset ended, and they needed two more TCK edges to pass
a flag. TCK may stop between scans, so a capture at any of the first four
TCK edges after the core reset read the flags as 0 however long TCK had
stopped. A request loaded just after the reset, with TCK stopped after its
Update-DR edge, was read back by the next scan as a running count with
running and done clear, or as 2809_0000h once the run had ended.

The three synchronizers are now reset by ``tap_trst_n`` alone and follow
the core's cleared levels through the reset. The capture ANDs them with
``core_rst_tck_n``, which falls as the core reset asserts and rises at the
second TCK edge after it ends, when each synchronizer holds a level sampled
after the release.

The run ``+test=request_after_reset`` of tests/benches/mbist_status_tb.sv
releases rst_n 2 to 9.5 ns after E0, loads a request whose Update-DR edge
comes 11 to 45 ns after E2, stops TCK in Run-Test/Idle and then makes two
status scans at 20 MHz. Eight cases wait 0.6 to 17 us and require running 1,
done 0 and refused 0. Four wait 114 to 121 us and require 2809_0002h.

================  ==========================================================
RTL               request_after_reset (Verilator, as the sign-off bench runs)
================  ==========================================================
6f8546b (before)  BENCH FAIL, 12 checks, each at the first scan: 0042_0000h
                  to 06AA_0000h in the run, 2809_0000h after it
29ee6dd           BENCH PASS, 0042_0001h to 06AA_0001h in the run, 2809_0002h
                  after it; the runs status and reset_capture still pass
================  ==========================================================

2. R42 and R43: layout and sign-off
===================================

Both runs built the same layout. The tree stage's database, the routed and
final databases, the final netlist and the GDS are byte-identical between
the two clones (GDS sha256 db6ec1ba353bd8bb...), so R42 is R43's rebuild.
R43 is release 2.2's run: its stage times, the stage reports below and the
views are R43's.

The route stage met setup and hold on its own extraction, and the three ECO
rounds closed slew, capacitance and antennas:

============  ================  ================  =================  ========
Stage         Setup slow (ns)   Hold fast (ns)    Slew and cap pins  Antennas
============  ================  ================  =================  ========
cts_repair    +0.019 (TDO)      +0.040            18                 n/a
route         +0.076 (TDO)      +0.022            13                 36 nets
eco round 1   +0.076            +0.022            13                 36
eco round 2   +0.075            +0.034            0                  2
eco round 3   +0.075            +0.034            0                  0
final         +0.075            +0.034            0                  0
============  ================  ================  =================  ========

R43's sign-off run::

    SIGNOFF OPEN frogmouth (not signed off): 26 passed; open: mutants,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

R42's ended with the same line, with the same figures. The two open checks
are the rows of signoff/pending, unchanged from release 2.1: the pad load
on the DQ pads and spi_miso, and the mutants check at 25 of 30 with the
same five survivors (2, 8, 11, 19 and 25). Every own check passed in both.

========================  ===================  ===================================
Item                      R41 (release 2.1)    R43 (release 2.2)
========================  ===================  ===================================
Setup, slow               +0.089919 ns (TDO)   +0.074952 ns (TDO); registers
                                               +0.089744 ns
Setup, fast               +0.2431 ns (rst_n)   +0.069351 ns (rst_n to stage1 D)
Recovery, fast            +0.26982 ns          +0.063015 ns (rst_n to
                                               stage1_port RESET_B)
Hold                      +0.030933 ns         +0.033915 ns (fast, shift)
Port skew, clk, slow      0.150 ns             0.148 ns (limit 0.5 ns)
Sign-off clock_skew       0.90 ns              0.668 ns
Core skew, slow / fast    0.432 / 0.195 ns     0.401 / 0.209 ns
Hold buffers              1.65%                1.70%
Power, MBIST              93.19 mW             92.67 mW (estimate)
Power, functional         236.56 mW            236.01 mW (estimate)
IR drop                   0.73%                0.73% (8.76 mV)
Cell area, flow           727,489 um2          721,039 um2 (58.9%)
Clock gates               1,340                1,309
make signoff              8,227 s              7,032 s (R42: 7,001 s)
========================  ===================  ===================================

Functional power is signoff/frogmouth_power_func.toml
on R43's build (``signoff run signoff/frogmouth_power_func.toml --only
power``). The rst_n window (doc/specification.rst section 4) reads less
fast-corner margin than in R41, +0.063 ns of recovery and +0.069 ns of
setup, from the same fixed first stages beside the pad. Its slow-corner
hold and removal have +0.43 and +0.58 ns.

3. Where it leaves release 2.2
==============================

Release 2.2 is not signed off, for the same two rows as releases 2.0 and
2.1. The views, runs/release_2.2_manifest.txt, doc/pinout.rst and the
pictures come from R43's build (``make views views-check views-check-bad``,
``make manifest RELEASE=2.2 LAYOUT_RUN=R43``, ``make pinout``, ``make
routed-picture picture``). The chain through the lockup latch is chain 3
in this layout, where it was chain 2 in R41's.

Not run: the new bench run on the netlists (sign-off's gatesim runs the
locked bench only), and a capture at exactly the third TCK edge after the
core reset. There the flags are those sampled at the first edge after the
reset, which no request can yet have changed, so such a capture reads the
same with or without the mask.
