==============================================================================
Runs R32 to R35: release 2.1, the MBIST status capture at a core reset
==============================================================================

Release 2.1 is release 2.0 with one RTL repair: the core reset clears the
TAP's synchronizers of the MBIST running, done and refused flags as it
asserts, and a two-flop TCK reset synchronizer releases them (commit
27a40d6). R32, D9, R33 and D10 are ``make signoff`` or ``make gds`` in
clean clones on the machine of 15 cores and 48 GB, with NUM_CORES=8, two
side by side each time; E34a, E34b and R34 ran on in R33's clone, and R35
in D10's. Power figures rest on the kit's typical SRAM views and are
estimates.

1. The repair and its test
==========================

Before the repair, a status scan whose capture came within two TCK edges
after the core reset's assertion shifted out done 1 beside the cleared
fields: 0000_0002h after a finished run, and 0000_0001h (running beside a
cleared count) in a run. The run ``+test=reset_capture`` of
tests/benches/mbist_status_tb.sv lowers rst_n 2 to 10 ns after a clk edge
and 20.4 to 109.5 ns before the capture edge of a status scan: twice after
a held refusal, twelve times after a finished run and three times in a run.
It requires the capture to show the state before the reset or the cleared
state, and a following scan to read 0000_0000h.

=================  =====================================================
RTL                reset_capture (Verilator, as the sign-off bench runs)
=================  =====================================================
b4c4ccd (before)   BENCH FAIL, 27 checks: 0000_0002h at each of the 12
                   finished-run offsets, 0000_0001h at each of the 3
                   in-run offsets
27a40d6            BENCH PASS, every capture 0000_0000h; also from random
                   starts 1 to 3
=================  =====================================================

``signoff run --only crossings`` on the stitched netlist of 27a40d6 found
one crossing unlisted: in shift, rst_n reaches the TAP's reset synchronizer
through the test-mode bypass. Commit 13554be lists it as a reset crossing,
and the check then passed 24 of 24. ``signoff run --early`` on the placed
database passed the SDC, constraint and exception checks with the new bound
from rst_n to TCK.

A first clean run of 7fb554c, before that entry, was stopped in its tree
stage.

2. R32 and D9 (13554be): a scan chain that starts on an SCK flop
================================================================

Both stopped in the route stage on 131 global-routing overflows, after the
tree stage had read -11.3 ns of setup at the slow corner on
``u_core.u_spi.started`` SCD, from site1_dq[1]. The stitch walks each chain
in two segments and kept the order with the shorter wire: for chain 3 the
SCK flops came first (26,436 um against 26,867 um core first), where
release 2.0's placement had taken the core flops first. The kit's scan
flops check SCD whatever SCE holds, and the chain's input pad is timed
against clk, so in function the pad reached an SCK flop through the 10 ns
clk-to-SCK bound. Commit 4261d83 walks the core flops first in every chain;
on this placement chain 3 then has its one lockup latch from clk to SCK, as
in release 2.0.

3. R33 and D10 (4261d83): the reset synchronizer's window
=========================================================

Both wrote one routed database (sha256 ae5f5f3e3990c9d6802a...). The tree
stage ended at +0.019 ns setup and -0.168 ns hold at the slow corner, as
release 2.0's did (0.000 and -0.137 ns), and the route stage met its
overflow and setup figures. After the four ECO rounds the final stage read
+0.087 ns setup at the slow corner but -0.083 ns at the fast one. R33 was
stopped there, in its GDS steps, and D10 with it.

Both misses are rst_n into the core reset synchronizer's first stages:

============================  ===========  =================================
Pin                           Fast corner  Path after the rounds
============================  ===========  =================================
``stage1`` D, setup           -0.083 ns    pad, buf_16, two buf_2 hold cells
``stage1_port`` RESET_B,      -0.066 ns    pad, buf_16, buf_8, a
recovery                                   dlygate4sd2_1 hold cell
============================  ===========  =================================

The board moves rst_n 2 to 10 ns after a clk edge, so hold and removal bind
at the slow corner, where the stage's clock latency is 3.02 ns, and setup
and recovery at the fast corner, where it is 1.12 ns. On the first round's
database, stage1 fed straight from the pad's buf_16 reads -0.495 ns of hold
at the slow corner and +0.268 ns of setup at the fast one: a delay cell
must give at least 1.85 times as much delay at the slow corner as at the
fast one, and the kit's delay cells give about two. Hold repair judged one
corner at a time, and the rounds' cells covered the slow hold with more
delay than the fast setup allowed. Release 2.0's R31 met the same window by
+0.008 ns.

4. E34a, E34b and R34: the window chosen in the ECO rounds
==========================================================

Each of these ran in R33's clone from R33's routed database, whose stage
inputs the later commits leave unchanged, through the ECO rounds.

E34a (b91b9e9) moved the first stages off their hold cells at the start of
each round. It was stopped after two rounds: each round's hold repair put a
delay cell straight back (stage1 at -0.295 ns fast setup, stage1_port at
-0.195 ns fast recovery).

E34b (16c2a28) runs flow/reset_window.tcl after the round's hold repair:
each first stage goes back to the first net that no hold cell drives, and
every chain of up to two of the ECO delay cells is tried there; the chain
with the best worst slack over setup, hold, recovery and removal in every
scene stays. It was stopped in its fifth round. The choice rests on new wires
read as bare pins, and the next round's extraction did not bear it out:

=====  ===================  =========  ==========================================
Round  stage1 chain chosen  Estimate   Next round's start: design's fast setup
                                       (slow setup)
=====  ===================  =========  ==========================================
1      dlygate4sd3_1        +0.007 ns  -0.233 ns (-0.088 ns)
2      dlygate4sd3_1        +0.010 ns  -0.311 ns (-0.090 ns; stage1 -0.07 ns)
3      dlygate4sd3_1        +0.009 ns  -0.247 ns (+0.035 ns)
4      buf_1                -0.050 ns  -0.029 ns (+0.087 ns); stopped at round 5
=====  ===================  =========  ==========================================

A delay cell is about twice as slow at the slow corner as at the fast one,
and the window that it had to hit was some 20 ps wide. The tree's latency
scales 2.7 times between the corners, so an earlier clock widens the window
more than a delay cell. On R33's routed database, with stage1 fed straight
from the pad's buf_16, its clock taken from each level of its tree path
read (estimates, new clock pin bare):

=====================  ===========  ==========  ==========  =================
Clock net of stage1    Slow hold    Fast setup  Slow setup  Hold out of stage1
=====================  ===========  ==========  ==========  =================
leaf (as routed)       -0.454 ns    +0.265 ns   +1.010 ns   +0.304 ns
one level up           -0.324 ns    +0.220 ns   +0.901 ns   +0.263 ns
two levels up          -0.054 ns    +0.117 ns   +0.652 ns   +0.158 ns
three levels up        +0.107 ns    +0.060 ns   +0.509 ns   +0.101 ns
four levels up         +0.273 ns    -0.003 ns   +0.355 ns   +0.036 ns
=====================  ===========  ==========  ==========  =================

R34 (1cdb334) adds the clock tap to the search: up to four levels above the
register's clock net, each with every delay chain. It ran ``make signoff``
in that clone from R33's routed database. Its first round chose stage1
three levels up with no delay cell (estimate +0.060 ns) and stage1_port
behind a dlygate4sd1_1 at its leaf (+0.183 ns). The second round's
extraction read stage1 at -0.141 ns of fast setup and +0.358 ns of slow
hold: stage1's data now ran straight from the buf_16 over that net's long
wire, 0.14 ns at the fast corner, which the bare-pin estimate had left
out.

The second round chose a buf_1 there (estimate +0.020 ns) and the third
round's extraction read -0.224 ns of fast setup on stage1. In that round
repair_timing stopped the session on signal 11, in
``Resizer::estimateSlewsAfterBufferRemoval`` after ``RSZ-0075
makeBufferedNet failed for driver rebuffer5680/X``, the pad's buf_16 on the
rst_n net, and ``make signoff`` ended with status 2 after 1,127 s.

Commit 0829273 takes the flow back to 4261d83's ECO rounds, which complete
(R33, D10) with -0.083 ns of fast setup on stage1. The three changes of the
ECO rounds are in its history; none is in the build.

5. R35 (0829273): sign-off of R33's layout
==========================================

R35 is ``make signoff`` of 0829273 in D10's clone. Its flow and RTL equal
4261d83's, so its layout is D10's, whose final database equals R33's
(sha256 9da3692074237564...). D11, a ``make gds`` of 1cdb334 in that clone
stopped in its first ECO round, had rewritten the ECO and final stages'
content stamps; once 0829273's stamps were written back, the ECO and final
outputs, which D11 had not reached, were given a later date by hand, so
that only the GDS steps, the sign-off run and the own checks ran.

R35 exited with status 2 after 3,118 s::

    SIGNOFF FAIL frogmouth (not signed off): 25 passed; failed: slack;
    open: mutants, electrical; not applicable: lock, frozen, rebuilt,
    levels, faults, record

==========================  =================================================
Check                       R35
==========================  =================================================
slack                       99 of 105: setup -0.082863 ns (rst_n to stage1
                            D) and recovery -0.065699 ns (rst_n to
                            stage1_port RESET_B) at the fast corner in func,
                            mbist and jtag, one endpoint each; hold +0.047483 ns
electrical                  open on the pad load, 31 of 46, as release 2.0
mutants                     open, 25 of 30 (20 of 20 control), the same survivors 2, 8, 11, 19 and 25
equiv, rtl, gatesim         6 of 6, 6 of 6, 24 of 24
crossings, structure        24 of 24, 7 of 7
lvs, drc, antenna           26 of 26, 3 of 3, 1 of 1
clocks, power, ir           55 of 55; 92.89 mW at MBIST (estimate); 0.73%
                            (8.75 mV)
coverage                    99.3% lines, 97.2% branches
==========================  =================================================

Every own check of ``make signoff`` passed: core skew 0.542 ns slow and
0.264 ns fast, hold buffers 1.63% of cell area, the scan chains, shift and
capture, reset, gate-level MBIST with and without a stuck cell, the
clock-gate simulation and the SRAM inputs against the core reset
(the capture simulation's 64 patterns without a mismatch). signoff/frogmouth_power_func.toml gave 236.32 mW at the
functional workload on R35's final database (clock 14.45, sequential 7.47,
combinational 1.62, macro 6.09, pad 206.69; estimate).

After R35 the two slack misses went on signoff/pending. ``signoff run
--only slack`` on R35's build with those rows then read "SIGNOFF PARTIAL ... open: slack", each miss held by its row.


6. What limits the window
=========================

The board moves rst_n 2 to 10 ns after a clk edge, so rst_n is stable for
2 ns after each edge's 10 ns, and the first stage must sample inside those
2 ns at both corners. doc/specification.rst section 4 gives the clock
latency that allows it as roughly 1.2 to 2.5 ns at both corners; the tree
gives the first stages 3.0 ns at the slow corner in R33 (2.8 ns in
release 2.0's R31, which met the window by +0.008 ns of fast setup and
+0.043 ns of slow hold). The ECO rounds can only trade that latency for
delay on one register, within tens of picoseconds. The next attempt belongs
in the tree stage: the first stages placed by the rst_n pad and clocked from
a branch of their own near the root, within the specification's latency,
and checked there at the binding corners (cts_repair.tcl checks rst_n setup
at the slow corner and hold at the fast one, the two corners that do not
bind).
