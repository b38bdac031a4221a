=========================================================
ECO trials on R11's database: slew, capacitance, antennas
=========================================================

R11's sign-off run (r9_r10_closure.rst, section 5) failed on two classes
only: antenna (15 nets) and electrical (39 slow-corner slew pins and about
80 internal capacitance pins, besides the pads' outside pins that
signoff/pending lists). Each trial below is one further ECO round (round 4)
on R11's third round (eco_3.odb with its own slow and fast SPEFs, in R11's
build/flow), run with the working copy of flow/ that
the row names, in a trial folder of its own. The flow's count of internal
slew and capacitance misses is the stage report's "slew and cap misses"
figure; on R11's eco_3 and final databases it reads 85 pins, the same pins as
the sign-off report's.

1. Why the rounds left the misses
=================================

* With the SPEFs read, repair_design has no estimate and takes wire-load
  models (EST-0027). On eco_3 it found 10 slew and 52 capacitance misses,
  resized 3 cells and inserted 4 buffers, and 60 report lines stayed over.
* Nets made in the session have no extracted wires: each new net read
  0.0000 pF of wire capacitance there. A buffer that a round made on a long
  net therefore looked free (fanout9795, a buf_1, reached 0.48 pF and 3.77 ns
  of slew once extracted).
* The leftover antenna nets were nets that the round had routed again:
  R11's rounds routed 105, 31 and 20 nets again and left 26, 19 and 15
  antenna nets.

2. Trials
=========

=====  =========================================================  =========================================================
Trial  Working copy                                               Result
=====  =========================================================  =========================================================
T1     electrical repair on the extracted wires                   27 drivers resized, 30 buffers beside drivers with no
       (flow/electrical.tcl); rounds without the route stage's    stronger size (21 on SRAM outputs); 80 cells changed, 60
       region adjustments                                         nets routed again. Detailed routing left 2 shorts of net
                                                                  _19804_ against VSS on Metal4 at x 1,483.6 um along the
                                                                  program SRAM's top edge through 24 passes; round set
                                                                  aside.
T2     T1 with the route stage's adjustments, Metal4 0.9 over     Routing closed; 5 antenna nets. A diode pass after
       every SRAM, and two diode passes after detailed routing    routing took them to 7 (13 diodes), and the second
       (commit 8c5640f)                                           pass's routing still had 16 markers after about 20
                                                                  passes; stopped.
T3     T2 without the diode passes, with a diode beside each      Routing closed; 10 antenna nets. After extraction:
       gate of a net routed again whose pins span over 100 um     internal slew and capacitance misses 85 to 4, setup
       (68 diodes; commit 92279ab)                                +0.079 ns (from +0.068), hold +0.037 ns (flow, every
                                                                  mode).
T4     T3 without Metal4 0.9 (commit 4446b00)                     Routing closed; the same 10 antenna nets.
T5     T4 with a diode beside each gate of a routed net with      1,941 diodes; placement moved one new cell 440 um
       more than 100 um on TopMetal1 and TopMetal2 or 1,000 um    (average 0.5 um). Routing did not close: 18,904 markers
       in all (flow/diodes.tcl; commit 92ca9ca)                   in the first pass, 30 after 24; round set aside.
                                                                  Reverted (df0a45c).
=====  =========================================================  =========================================================

The ten antenna nets of T3 and T4 (_00044_, _12345_, _19519_, net3324,
net5915, net6019, net9026, u_core.map_wdata[12], u_core.reg_req,
u_core.u_site3.u_map.addr[9]) had not been routed again by the round. Six
cross the program SRAM with 200 to 460 um of TopMetal1. In eco_3 they
passed; in T4's database the same nets had gained TopMetal2 pieces (for
example u_core.reg_req: 251.8 um of TopMetal1 before, 234.1 um of TopMetal1
and 36.5 um of TopMetal2 after), so that a TopMetal1 segment hung on the
gate alone. Detailed routing round the round's changes had moved them.
Metal4 0.9 over the SRAMs was not their cause (T4), and it leaves the routed
nets over the SRAMs in overflow for the incremental global router, so the
rounds take the route stage's adjustments only.

3. T5 and what stays open
=========================

T5's 30 markers were shorts and cut spacing against VDD and VSS on Metal4 and
Metal5 (net _21562_ 12, u_core.cam_entries[16] 5, VDD's own Via4 cuts 4, and
single markers on u_core.map_rdata[6], net9254, net9195 and net9719): the
kind that R9's and R10's rounds kept along the program SRAM and at the core
grid's Metal5 vias, on nets that detailed routing had to move. Connecting
1,941 diodes moved too many. The flow keeps T4's form (commit 4446b00),
which run R12 runs from a clean clone.

What stays open: each round's detailed routing moves a few long nets over
the program SRAM that no change touched, and some of them then break an
antenna rule. The next round's diodes mend those, and its own routing moves
others. A round with few changes moves few nets, so the count is expected
to fall over the rounds, not to reach zero by construction. Two causes are
not yet fixed: the router's markers against the supply shapes along that
SRAM, which make a large change unroutable, and long signal nets on
TopMetal1 across the die's centre, which make any move there an antenna
risk. Keeping signals across the program SRAM below TopMetal1 in the route
stage, with diodes at their gates from the start, is the next step to judge
at global route.
