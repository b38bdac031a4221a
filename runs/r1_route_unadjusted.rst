==================================================
Run R1: routing with flat layer adjustments
==================================================

``make route`` at commit 048111f, on the clock-tree database of run C2, 8
threads for detailed routing and 2 for global routing. Global routing used
the flat adjustments of flow/backend.mk at that commit (Metal1 0.9, Metal2
0.5, Metal3 0.4, Metal4 0.05, Metal5 and the top metals 0).

What it gave:

- 3,941 diodes placed at SRAM input pins and beside the gates that SRAM
  outputs drive, legalized with at most 72 um of displacement.
- Global routing with no overflow. On the global routes, before repair,
  setup WNS -3.31 ns (TNS -120 ns) and hold -0.54 ns at the slow corner;
  after repair on the global routes (132 buffers from repair_design, 27
  hold buffers) setup +0.011 ns, hold +0.022 ns fast and -0.276 ns slow.
  The slow-corner hold misses are SRAM inputs, whose library hold time is
  0.8 ns at that corner (for example u_site1.u_fifo.u_ram/B_BIST_ADDR[2]).
- Antenna repair on the global routes: 572 jumpers and 217 diodes in the
  first round, none left after five.
- Detailed routing: 26,361 markers after the first pass, 10,653, 10,235,
  3,468, 2,965, 2,798, 2,529, 2,349, 2,349, 2,228, 2,090 and 1,941 after the
  eleventh, with the last passes taking 5 to 12 minutes each. The run was
  stopped there.

The pass-10 marker report (route_drc.rpt-10) places all 1,941 markers over
the program SRAM (x 990 to 1,775 um, y 1,175 to 1,367 um): 1,019 on Metal4,
700 on Metal5, 125 on TopMetal1 and 93 Via4 cut spacings, shorts and spacing
against VDD and VSS (the Metal5 straps of the SRAM grid and their vias to the
SRAM's Metal4 supply pins) and against the SRAM's own Metal4 obstructions.
Global routing counted Metal4 and Metal5 over the SRAM as free tracks.

Two runs followed from the same clock-tree database: R3 takes 40% of Metal4,
Metal5 and TopMetal1 off in a box round the program SRAM, and R4 takes all of
Metal4 off over every SRAM.
