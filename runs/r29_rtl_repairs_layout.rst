==============================================================================
Runs D6, E29, R29 and R30: core skew after the ECO rounds, and the RTL repairs
==============================================================================

Run R28's layout failed the own core skew check (0.771 ns against 0.6).
This record gives its cause and fix, and the layout of the RTL repaired for
four faults: a WAIT right after a DELAY, the MBIST status capture after a
request, START and host memory accesses against the MBIST accept, and rst_n
against SRAM writes. R runs are ``make signoff`` in a clean clone of the
named commit with an empty build folder (NUM_CORES=8), on the machine of 15
cores and 48 GB. Power figures rest on the kit's typical SRAM views and are
estimates.

1. The skew of R28 (D6)
=======================

D6 is ``make final`` in a clean clone of ea6bf1c (R28's flow, 8af186b), then
``make clock-skew``. It read R28's figures to the register:

::

    corner    pins    mean   least    most  spread
    slow      6217   2.843   2.597   3.367   0.771
          3.304  u_core.u_crossbar.u_stage3/site_op[27]$_DFF_PN0_/CLK
          3.367  u_core.u_site3.u_fifo_control.head_entry[20]$_DFF_PN0_/CLK
    FAIL clock skew: slow spread 0.771 ns over 0.600

After routing the spread was 0.509 ns (2.624 to 3.132 ns). The late
register's clock path, read on the route and on the fourth ECO round's
extracted wires at the slow corner:

=======================  ===========================  ===========================
Cell on the path         Route: load pF, delay ns     ECO 4: load pF, delay ns
=======================  ===========================  ===========================
clkbuf_5_10_0_clk_in     0.052, 0.139 (buf_8)         0.189, 0.171 (buf_8)
clkbuf_6_20_0_clk_in     0.136, 0.179 (buf_8)         0.205, 0.281 (buf_16)
clkbuf_leaf_63_clk_in    0.030, 0.163                 0.030, 0.273
register clock pin       2.938 ns                     3.185 ns
=======================  ===========================  ===========================

The first ECO round made 12 clock buffers sg13g2_buf_16 because their
output slew at the slow corner was over ECO_CLOCK_SLEW (0.09 ns). The wider
cells were legalized up to 20 um away and their nets routed again round
what was already there: clkbuf_6_20_0's input net went from 0.052 to
0.189 pF and its output net from 0.136 to 0.205 pF, and its registers were
clocked 0.25 ns later. The second round then found clkbuf_5_10_0's output
slew over the limit, made it stronger, and took that back when the
legalizer moved it 88 um. No balancing follows the rounds, so the spread
stayed. The route stage already makes the same buffers stronger on its
global routes, before detailed routing and before the tree is balanced
again, and the registers' own clock pins sit behind the gates' buffers,
whose slew the rounds did not change (at most 0.196 ns at the slow corner
both before and after).

Commit 29aa050 takes the step out of the ECO rounds.

2. The fix on R28's routes (E29)
================================

E29 ran the ECO rounds of 29aa050 and the final stage on D6's routed
database, in the same clone.

======================  ====================  ====================
Figure                  R28 (D6)              E29
======================  ====================  ====================
ECO rounds              5                     2 (the third changed
                                              nothing)
Clock buffers made      12, then 2            none
stronger
Setup, slow             +0.074 ns             +0.074 ns
Hold, fast              +0.030 ns             +0.032 ns
Core skew, slow / fast  0.771 / 0.371 ns      0.507 / 0.181 ns
Internal slew, cap      0 pins                0 pins
Hold buffers            1.63%                 1.56%
Cell area               717,475 um2           716,790 um2
======================  ====================  ====================

Sign-off's clocks check on E29's final database passed 55 of 55 items
(``signoff run --only clocks``), so the registers' clock slew holds without
the rounds' stronger buffers.

3. The RTL repairs and their tests
==================================

Commit cc5e05e repairs the four faults in one change of the RTL. Each has a
test that failed on the previous RTL and passes on the repaired one. The
three benches run as extra benches of the sign-off configuration, and the
structural check runs in CI and with the own checks.

=====================  ======================================  =========================================
Test                   Previous RTL                            Repaired RTL
=====================  ======================================  =========================================
wait_delay_tb          CMD 02h after 4 idle bus cycles with    202; 15 and 31; 11+n both ways
                       rb_n low for 200; 5 and 12 where 15
                       and 31 are due; DELAY n after a WAIT
                       took 10, 7, 3, 2, 1, 1, 1
mbist_status_tb        captures 00070004h, 00070002h,          every capture consistent
                       00080002h after a finished run
mbist_meet_tb          START and run both taken in 13 of 33    one of the two wins in every offset;
                       offsets; PROGRAM and LOG reads return   reads answered or refused with REFUSED
                       0 with REFUSED clear
memory-reset           314 registers that rst_n clears         0 and 34 of 34
                       between clock edges drive SRAM inputs,
                       34 SRAM enables not held by the reset
=====================  ======================================  =========================================

mbist_status_tb also covers the meeting of the second and third repairs.
With the acknowledge taken one cycle after the request's first judgment, an
accept held back by a host read let 23 captures show refused beside a new
run's count (00070004h to 000a0004h); the acknowledge now follows the
accept or refusal. The wait_delay_tb run reset_idle, added for a surviving
control mutant, checks that every site port is idle and DQ released 1 ns
after rst_n falls in mid-write; it failed on copies of the RTL with dq_oe or
ce_n left without their reset.

4. Run R29
==========

R29 is ``make signoff`` of 2f6fed1 (the repaired RTL and 29aa050's ECO
rounds). It exited with status 2 after 7,503 s:

::

    SIGNOFF FAIL frogmouth (not signed off): 25 passed; failed: slack;
    open: mutants, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record
    fail recovery/func/fast_1p32V_m40C: -0.015767 ns (at least 0), rst_n to
    u_core.u_reset.stage1_port$_DFF_PN0_/RESET_B

The same miss appears in the mbist and jtag modes. Every other sign-off
check passed (crossings 22 of 22, equiv 6 of 6, LVS 26 of 26, DRC 3 of 3,
clocks 55 of 55, antenna, routing, IR), and every own check passed.

==========================  ===========================================
Figure                      R29
==========================  ===========================================
Setup, slow / typ           +0.072539 / +0.066888 ns (sign-off)
Setup, fast                 -0.015767 ns, stage1_port recovery
Hold                        +0.039862 ns (sign-off)
Power at MBIST              92.64 mW (estimate)
IR drop                     0.73% (8.7 mV)
Core skew, slow / fast      0.405 / 0.178 ns (own)
Hold buffers                1.61% (own)
Flops behind a gate         5,914 of 6,389 (92.6%), 1,334 gates
Cell area, utilization      721,286 um2, 58.9% (flow, final)
==========================  ===========================================

The route stage's hold repair had put one sg13g2_dlygate4sd3_1 on the rst_n
tree for four pins that missed hold at the slow corner by up to 0.350 ns:
three SPI registers (armed and the acknowledge synchronizer, whose removal
is timed in shift mode) and stage1_port. The cell's delay with its four
loads and wire was 1.40 ns against the 0.584 ns of the table that the
insertion judges setup by, and the route stage read stage1_port's recovery
at -0.693 ns. The first ECO round made the cell sg13g2_buf_2 and rebuffered
the branch, which met the slow corner (+0.233 ns) but left the fast corner,
where the input's 10 ns budget leaves least room, at -0.016 ns.

Commit bf0850e moves such a first stage to the cell's input at the start of
the ECO rounds, when the cell also serves other loads. Its own hold cell
(stage1/D had one, for a 0.505 ns miss at the slow corner) stays.

R30 is that fix on the same routes. R29's and a second build of 2f6fed1
wrote byte-identical routed databases (route.odb), and in that second clone
the ECO rounds, the final stage and the GDS ran at bf0850e, then
``make signoff``. Its first round logged::

    eco: round 1, u_core.u_reset.stage1_port$_DFF_PN0_/RESET_B moved from
    eco_hold_route_1_net10159 to net5433

Its final stage read setup +0.073 ns slow and +0.008 ns fast, hold
+0.043 ns, rst_n setup +0.457 ns, core skew 0.405 ns, 1.61% hold buffers
and 58.9% utilization. ``make signoff`` in that clone reused every stage
and exited with status 0 after 3,015 s::

    SIGNOFF OPEN frogmouth (not signed off): 26 passed; open: mutants,
    electrical

Slack passed 105 of 105 (setup +0.008044 ns, hold +0.04325 ns), power read
92.64 mW (estimate), IR 0.73%, and every own check passed (core skew 0.405
ns, hold buffers 1.61%). Its GDS sha256 begins de96bdc8.

5. Mutants
==========

The sign-off mutants check on the repaired RTL caught 25 of 30 with the
extra benches (83.3%, 26 asked) and 24 of 30 by the locked bench alone;
the control draw passes. On ea6bf1c it had caught 26 of 30. The new
survivor, 19, inverts the BIST clock at site 3's skip-map SRAM, which then
runs March C- on the falling edges. Before the repair it was caught by the
locked bench's stopped MBIST run, where the asynchronous reset cleared the
collar between the SRAM's falling-edge access and the others' rising-edge
one, so that memory stopped one word later. The core reset now asserts on a
clock edge, every SRAM makes the same last access, and the run sees no
difference. March C- never reads two different values in a row, so a read
that comes half a cycle early returns the expected data too. The other four
survivors are as before. The check's row in signoff/pending gives all five.

6. Not run or left open
=======================

* The structural check reads the RTL as Yosys elaborates it. The timing of
  the core reset into the SRAM enables is sign-off's setup check on
  ordinary paths. Paths through the registers' clear pins to the other SRAM
  inputs are not timed, since the enables hold each SRAM idle while they
  settle.
* A rst_n pulse that holds no rising clk edge does not reset the core. The
  SPI logic is reset by it, and doc/interface.rst 4.1 requires a pulse to
  hold a rising edge.
* The views and the manifest of release 2.0 were not made again for R29
  or R30; runs/release_2.0_manifest.txt is still R24's.
* A core reset in the two TCK edges before an MBIST status capture can
  still show the old done beside fields that the reset cleared. The TAP has
  no signal of the core reset, and the crossing's reason in
  signoff/frogmouth_chip.toml states the limit.
