==========================================================
Runs R3 and R5: routing with the program SRAM box adjusted
==========================================================

Both start from the clock-tree database of run C2 (rebuilt byte for byte
from an empty folder after the lockup-latch exception was taken out of
constraints/common.sdc, since signoff's early run found that a false path
through the latch left the clk-to-SCK crossing without a bound) and differ
from run R1 only in the global-routing capacity over the program SRAM.
8 threads for detailed routing, 2 for global routing; the two ran side by
side. The working tree over commit 23c38f0 held flow/route.tcl with the box
adjustments (ROUTE_REGION_ADJUSTMENTS) and the antenna repair on the
detailed routes that commit 723cb51 then removed.

=====  ====================================  ==========================================  ========
Run    Box (um)                              Tracks taken off                            Commit
=====  ====================================  ==========================================  ========
R3     960,980 to 1,800,1,420                40% of Metal4, Metal5, TopMetal1            23c38f0+
R5     980,1,165 to 1,786,1,377 (SRAM+10)    80% of Metal4, Metal5, TopMetal1            23c38f0+
=====  ====================================  ==========================================  ========

Markers after each pass of detailed routing, against R1:

==========  =====================================================================
Run         Markers after each pass
==========  =====================================================================
R1          26,361  10,653  10,235  3,468  2,965  2,798  2,529  2,349  ...  1,941 (pass 11, stopped)
R3          25,072  7,577  7,104  340  18  3  3  0
R5          24,693  7,971  7,121  436  53  1  1  0
==========  =====================================================================

Both reached zero markers in eight passes, where R1 had 1,941 after eleven.
On the global routes, after repair, R3 gave setup +0.015 ns and hold
+0.031 ns fast and -0.132 ns slow; R5 +0.006 ns, +0.028 ns and -0.003 ns.

Each then repaired antennas on the detailed routes (R3: 130 nets, 312 diodes
and 19 jumpers in three rounds) and routed again. The second detailed routing
started over from its first pass and stalled in the same box: R3 went 9,507,
3,779, 3,550, 409, 260, 252, 228, 185, 167, 159, 151, and R5 stopped at 388,
each later pass taking about five minutes. Both were stopped.

What the next run (R6) changes, in flow/route.tcl: the antenna repair on the
global routes takes a 50% ratio margin in place of 20%, the detailed routes
are only checked for antennas, and the SRAM inputs that miss hold at the slow
corner get delay cells on the global routes (flow/hold_cells.tcl), so that
no second detailed routing is needed for either. R3's box is kept.
