========================================================================
Runs R26 to R28 and D1 to D5: two builds of one commit
========================================================================

Release 2.0 asks for a GDS without write-time stamps, so that a rebuild's
GDS has the first build's sha256. Until this record that rested on two
fills of one database (flow/fill.py); no two whole builds had been
compared. R runs are ``make signoff`` in a clean clone of the named commit
with an empty build folder (NUM_CORES=8), on the machine of 15 cores and
48 GB. D runs are ``make cts`` or ``make gds`` in a clone of the named
commit whose build folder held R26's databases up to scan stitching, so
that only the stages from the clock tree on ran. Power figures are the
sign-off power check's, on the kit's typical SRAM views, and so are
estimates.

1. Runs R26 and R27
===================

R26 and R27 are ``make signoff`` of 008604e (the flow of d9b98a7), started
27 minutes apart and side by side for most of their time.

======  ===========  ===============  ==========  ==========  =========  =========
Run     Exit, time   Verdict          Setup (ns)  Hold (ns)   MBIST mW   Own skew
======  ===========  ===============  ==========  ==========  =========  =========
R26     0, 8,844 s   SIGNOFF OPEN,    +0.065764   +0.046191   92.56      0.501 ns
                     27 passed
R27     0, 9,058 s   SIGNOFF OPEN,    +0.066407   +0.040791   92.57      0.472 ns
                     27 passed
======  ===========  ===============  ==========  ==========  =========  =========

Both sign-off runs ended ``SIGNOFF OPEN frogmouth (not signed off): 27
passed; open: electrical``, electrical on the pad-load row of
signoff/pending alone, and every own check passed beside them (chains,
scan shift and capture, reset, MBIST with and without stuck cells, clock
gates, gated flops, core skew as above, hold buffers 1.69%). Their times
are longer than R25's 7,091 s because they ran side by side with each
other and with the D runs.

Their GDS files differed (sha256 6ea1fa23... and 6c223c8e...), and so did
their final netlists. Stage by stage, the synthesis netlist and the
floorplan, scan, power grid, placement and stitched databases were
byte-identical, and the first database to differ was the clock tree's
(cts_tree.odb). Written as DEF, the two tree databases differed only in
the order of the pins of one leaf net, clknet_leaf_41_clk_in_regs (five
SPI registers, a lockup latch and the leaf buffer), and from the route
stage on nearly every net's wires and the antenna diodes' places differed.

2. The cause (D1 to D4)
=======================

======  =========  ==========================================================
Run     Commit     Result
======  =========  ==========================================================
D1      008604e    two tree stages from the same stitched database: two more
                   pin orders of the same leaf net, four in four runs
D2      6c80564    the same, with every clock net's pins sorted by name right
                   after the tree builder: the leaf's pins were out of order
                   again at the end of the stage
D3      6c80564+   the leaf's pin order printed after each section of
                   flow/cts.tcl: sorted until the gated and free leaves were
                   balanced, then the five registers reconnected in a new
                   order
D4      f290fba    every unrouted net's pins sorted after the tree and before
                   each routing: the two tree databases wrote identical DEF,
                   but 21,855 bytes of the two database files differed
======  =========  ==========================================================

The balancing of gated and free leaves (flow/clock_balance.tcl) gives each
free register its own delay cell and takes the delay cells of a branch out
again when the branch is late. It took them out in the order of ``lsort
-unique`` over their handles, and a handle's text is its address, which
changes from run to run. Each removal reconnects the register to the leaf
net at the head of its pin list, so the order of the removals became the
order of the leaf's pins; it also set the order of the database's free
slots, which the next new cells take, so D4's databases still differed
after its sort.

Commit 8af186b takes the removals in the order of their names. Commits
6c80564 and f290fba, kept, put every unrouted net's pins in name order
after the tree and before each global and detailed routing
(flow/net_order.tcl), so that any other step that connects in an order of
its own cannot reach the routers.

3. Runs D5 and R28
==================

D5 ran the tree stage of 8af186b twice (clones a and b), and R28 is
``make signoff`` of 8af186b. The three tree databases (cts_tree.odb) and
the three repaired tree databases (cts.odb) were byte-identical.
D5 then took clone a on through routing, the ECO rounds, the final stage
and the GDS, beside R28 (each stage at 8 threads, the two side by side).
Each database that the two wrote was byte-identical to the other's: the
routed database (route.odb), every ECO round's (eco_1 to eco_3, and the
stage's eco.odb), the final database and netlist, and the sealed, filled
GDS:

    349dfc29609440819083bdd5d11e58499063a2ae80a0179fd3d67fb2deae9fa8  final.gds (D5)
    349dfc29609440819083bdd5d11e58499063a2ae80a0179fd3d67fb2deae9fa8  final.gds (R28)

R28's ECO stage took five rounds (76, 38, 11 and 1 cells changed; the
fifth changed nothing), left 0 antenna nets, and its final stage read
setup +0.074 ns (tap_tdo), registers +0.601 ns, hold +0.030 ns at the fast
corner, gate enables +0.271 ns setup and +0.207 ns hold in every mode, no
internal slew or capacitance miss, cell area 717,475 um2 (58.8%) and hold
buffers 1.63%. Its route stage took 3,171 s beside D5, against 33 to 46
minutes alone.

Before 8af186b, the routers were given nets whose pin order no input
fixed, so no two builds had the same layout, even at one thread count:
R24 to R27 were each a different layout of the same netlist, signed off
with the same verdict. The sort before each routing costs a few seconds;
the first, after the tree, reorders 31,679 nets, and later ones reorder
the nets that a step has changed (1,136 before the first global route).

4. R28's sign-off run and own checks
====================================

R28 ended after 9,319 s with make's exit status 2. Its sign-off run ended
``SIGNOFF OPEN frogmouth (not signed off): 27 passed; open: electrical``
(electrical on the pad-load row alone; setup +0.07385 ns, hold +0.030241
ns, 92.29 mW at the MBIST workload, an estimate). Of the own checks, the
gated flops, hold buffers (1.63%) and the others passed, but the core
clock skew check failed: slow spread 0.771 ns over 0.600, from
u_core.u_site3.u_cam.read_entry[12] at 2.597 ns to
u_core.u_site3.u_fifo_control.head_entry[20] at 3.367 ns, with
u_core.u_crossbar.u_stage3/site_op[27] at 3.304 ns next. Its ECO rounds
moved new cells up to 176.6 um (eco_electrical_1_110104, round 1) and
185.6 um (hold10112, round 2) from where they were put. The late
registers' clock paths were not yet read when this was recorded, so the
cause is not known; R23 failed the same check at 0.770 ns on a register
that a resize had moved 181 um. So HEAD's flow gives one layout on every
build, and that layout fails the project's own skew check.
