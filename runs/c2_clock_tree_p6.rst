==================================================
Run C2: clock-tree stage on the P6 placement
==================================================

``make cts`` at commit 048111f, from an empty build folder: synthesis,
floorplan, scan replacement, power grid, placement (run P6's floorplan), the
scan stitch, and the clock-tree stage (flow/cts.tcl) on the stitched database,
8 threads. Synthesis to the tree took 4.9 minutes.

The stitched lockup latch's output, which reaches only an unselected scan
input while scan_en is low, is now false outside shift mode
(constraints/common.sdc), and the -11.3 ns endpoint of run C1 is gone.

Excerpt of build/flow/reports/cts.txt, after setup and hold repair::

  setup WNS, slow              0.018 ns
  hold WNS, fast               0.044 ns
  hold WNS, slow               0.067 ns
  worst setup endpoint         tap_tdo
  register setup, slow         0.052 ns
  DQ input setup, slow         0.453 ns
  DQ input hold, fast          3.097 ns
  site output setup, slow      1.472 ns
  rst_n recovery, slow         0.886 ns
  rst_n removal, fast          1.301 ns
  TDO setup, slow              0.018 ns
  irq setup, slow              0.121 ns
  clk latency, slow            2.793 ns (2.655 to 3.090)
  clk skew, slow               0.435 ns
  SRAM latency, slow           2.775 to 2.997 ns
  clk skew, fast               0.300 ns
  spi_sck latency, slow        2.761 ns (2.750 to 2.896)
  tap_tck latency, slow        0.946 ns (0.936 to 0.961)
  cell area                    722316 um2
  clock buffer area            42740 um2
  hold buffer area             11609 um2 (1.61%)
  utilization                  58.9%

Every figure that the stage checks is met with placement parasitics. The
skew figures are the spread of register clock arrivals that flow/figures.tcl
measures; the project's skew check (scripts/clock_skew.tcl) runs on the final
database.

The own checks' bad cases were run on this database: ``make clock-skew-bad``
(one register delayed by 0.8 ns: "FAIL clock skew: slow spread 1.264 ns over
0.600") and ``make hold-buffers-bad`` (delay cells named as hold buffers:
"FAIL hold buffers 12.15% of cell area, limit 10.0%"). Both were refused.
