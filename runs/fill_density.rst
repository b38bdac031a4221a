==========================================================
Fill to the density minimums, on the R7 layout
==========================================================

1. Cause
========

The sign-off DRC of run R7 (kit deck, density rules) failed on global
density and on 800 um windows. Its density report reads::

  Activ      Density % = 34.06%  [Min = 35.00%,  Max = 55.00%]
  Metal1     Density % = 27.62%  [Min = 35.00%,  Max = 60.00%]
  Metal2     Density % = 25.86%  [Min = 35.00%,  Max = 60.00%]
  TopMetal2  Density % = 24.85%  [Min = 25.00%,  Max = 70.00%]

flow/fill.py skipped every metal whose drawn share was already 5 points over
its minimum. It took that share by adding up each cell's merged area, so
router wires, via cells and cell shapes that overlap were counted more than
once. Metal1 read 40.6% (the deck measures 27.6%), TopMetal2 31.0% (24.9%),
and Metal1, Metal3, TopMetal1 and TopMetal2 got no fill at all. The windows
over the SRAM clusters were short as well, because the SRAMs block fill
below Metal5 and the bars placed elsewhere were kept 1 um from drawn metal,
which leaves little room between routed wires. The Activ and GatPoly
squares gave each only 31% of the area outside the cells, while the cells
themselves hold 30.4% Activ and 13.0% GatPoly.

2. Fill
=======

Every layer is now filled, with no skip rule. Device fill keeps 1.5 um from
every cell outline, as before. Metal fill keeps out of pads, and out of the
SRAMs below Metal5, whose own Metal1 to Metal4 cover 38% to 48% of their
area and leave almost none of it 2 um clear of their shapes. The patterns
are given in the table below.

=========  ==========================================  ===========  =========
Layer      Shapes                                      Clearance    Spacing
=========  ==========================================  ===========  =========
Activ      5 x 5 um rows, then 2 x 2 um                1.5 um cell  1.0 um
GatPoly    4.6 x 2.4 um rows, then 2 x 1 um            1.5 um cell  0.8 um
Metal1     4 x 2 um in the cell rows, then 1 x 2.5 um    0.45 um      0.8 um
Metal2     4.5 um squares, then 1 x 1.5 um bars        0.42 um      0.5 um
Metal3     4 um squares, then 1 x 2.5 um bars          0.45 um      0.8 um
Metal4     3.5 um squares, then 1 x 2.5 um bars        0.45 um      0.8 um
Metal5     3.5 um squares, then 1 x 2.5 um bars        0.45 um      0.8 um
TopMetal1  5 x 10 um                                   3.1 um       3.1 um
TopMetal2  5 x 10 um                                   3.1 um       3.1 um
=========  ==========================================  ===========  =========

Activ rows and GatPoly rows alternate 1.1 um apart. Metal1 bars are centred
between the supply rails of each cell row, so they also go into filler
cells, which cover 1.52 mm2 of the die. Metal2 is filled to the rule's own
clearance (M2Fil.c, 0.42 um), because its window over the program SRAM
(x and y 800 to 1600 um) reached only 24.4% with the other layers' settings.

3. Results
==========

``flow/fill.py`` was run with KLayout on R7's merged GDS with seal ring
(``merged.gds`` of that build) in 2 min 5 s. The R7 fill took 35 s on the
same input. On the filled GDS the kit deck was run twice, ``run_drc.py
--density_only`` and ``run_drc.py`` with the tables activfiller,
gatpolyfiller, metalnfiller, topmetal1filler and topmetal2filler. The
density run gave no marker, and neither did the fill rules (AFil.c, AFil.c1,
AFil.d, AFil.e, AFil.j, GFil.d, GFil.e, GFil.i, MnFil.c, MnFil.a2, TM1Fil.c,
TM1Fil.a1, TM2Fil.c and TM2Fil.a1).

The densities before and after are listed in the following table, in
percent. Global figures come from the deck. The worst 800 um window of each
layer was taken on the deck's window grid (steps of 400 um, with a last row
and column at the die edge) from areas summed over 10 um tiles. The R7
windows come from the same merged GDS filled by R7's fill.py, and they agree
with the deck's markers to 0.01 points.

=========  =========  =========  ==========  ==========
Layer      R7 global  R7 window  Now global  Now window
=========  =========  =========  ==========  ==========
Activ      34.06      31.8       35.93       31.9
GatPoly    16.66      no rule    15.65       no rule
Metal1     27.62      22.0       39.76       37.8
Metal2     25.86      19.1       38.51       26.1
Metal3     36.16      14.2       50.87       26.9
Metal4     44.26      21.2       50.52       29.8
Metal5     43.63      22.7       51.61       31.0
TopMetal1  32.23      no rule    45.08       no rule
TopMetal2  24.85      no rule    39.13       no rule
=========  =========  =========  ==========  ==========

The deck's density markers before and after are counted below.

=============  ======  ===
Rule           R7      Now
=============  ======  ===
AFil.g         1       0
M1.j, M2.j     2       0
MnFil.h        32      0
TM2.c          1       0
=============  ======  ===

The highest window is Metal3 at 58.8% (0 to 800 um in x and y), under the
75% of MnFil.k, and the highest global metal density is Metal5 at 51.61%,
under the 60% of Mn.k. Activ and GatPoly keep less than 1 point over their
minimums, because no device fill can go into the cells, so a floorplan with
less free area will fail them first.

4. Width and spacing markers
============================

The R7 report also held 15 width and spacing markers. TM2.c is the global
TopMetal2 density above, and the fill now clears it. The other 14 lie in
drawn metal (datatype 0), which the fill never draws on, and their causes
are listed in the following table.

=====  =====  ==================  =================================================
Rule   Count  Where (um)          Cause
=====  =====  ==================  =================================================
M1.e   4      y 1708.9, x 884 to  Metal1 signal wires run 190 and 209 um along the
              1074 and 2190 to    north edge of the FIFO SRAMs of sites 3 and 1,
              2399                0.18 um from the SRAM's 0.6 um Metal1 rail. The
                                  router spaces the SRAM's Metal1 obstruction at the
                                  minimum, and M1.e asks for 0.22 um.
M2.a   2      (1179.0, 706.8),    Router wires end at the centre of the Metal2 pins
M2.b   2      (1379.2, 706.8)     on the north edge of the site 2 map SRAM, 0.01 um
                                  off the jog beside them, which leaves a 0.19 um
                                  neck and a 0.04 um notch.
M2.b   5      (1322.3, 727.6),    Same-net notches of 0.175 um between a Via1 and
              (1286.8, 981.3),    Via2 stack and a wire or patch. The Via2 pad is
              (1223.2, 1805.4),   0.21 um wide on a 0.20 um wire, so its edge sits
              (1589.2, 1074.9),   0.005 um out. The tech LEF has no notch rule, so
              (1695.8, 1425.2)    the router does not see them.
TM1.b  1      (793.4, 1376.5)     A signal net turns on TopMetal1 under a TopVia2,
                                  whose 1.9 um pad stands 0.13 um out of the
                                  1.64 um wire and leaves a 1.03 um notch.
=====  =====  ==================  =================================================

These are fixed in the routing, not in the fill.

5. Not checked
==============

The width and spacing rules of drawn metal and the full deck were not
rerun, because fill is drawn on datatype 22, which those rules do not read.
Neither was the GDS stage run through make. The fill adds coupling to
wires next to it, which no extraction has yet included.
