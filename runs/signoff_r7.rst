====================================================
Sign-off run on the R7 layout (first full pass)
====================================================

``signoff run signoff/frogmouth.toml --record`` (signoff 1.6d), with the flow
folder of run R7: commit 3b5e25e, ``make gds ECO_ROUNDS=0``, that is R6's
routed database through the ECO stage with no rounds, the final stage and the
sealed, filled GDS. Every check ran, in 49 minutes (the kit's DRC deck took 2,926 s of it).
The verdict was SIGNOFF FAIL: 23 passed; routing, antenna, drc, slack, clocks
and electrical failed. Figures: power 123.6 mW on test=mbist over 332,070 to
336,395 ns, static drop VDD 1.04% (12.5 mV) and VSS 0.79%, setup slack
-3.50 ns, hold slack -0.104 ns, cell area 750,320 um2, wire 3.89 m, 95,857
timed endpoints. The project's own checks ran on the same
build (``make own-checks``, whose clock-skew script was then corrected to read
the extracted wires; see below).

Results by check
================

==============  ======  =====================================================================
Check           Result  What it found
==============  ======  =====================================================================
lock            PASS
design          PASS
bench           PASS    16 of 16
coverage        PASS
mutants         PASS
gatesim         PASS    22 of 22, synthesized and final netlists
size            PASS    31,336 of the 64,000 cells planned
equiv           PASS    compared with scan_en = 0
rtl             PASS
structure       PASS    one listed latch (the lockup latch)
crossings       PASS    20 of 20
frozen          N/A     nothing frozen
placement       PASS
macros          PASS
grid            PASS
routing         FAIL    9,783 minimum-area markers (Metal2 7,522, Metal3 1,487, Metal4 774)
                        and 14 spacing markers; "no wire has a patch"
antenna         FAIL    119 nets over the ratio (worst 496.5 against 200)
power           PASS    test=mbist, 332,070 to 336,395 ns
ir              PASS    VDD and VSS fed at their pads
corners         PASS    21 of 21
parasitics      PASS
slack           FAIL    setup -3.50 ns (433 endpoints, slow, every mode but shift), recovery
                        -0.48 ns (40), hold -0.10 ns worst (shift, fast) and one SRAM
                        input at every corner
clocks          FAIL    2 clock pins of u_crossbar.u_stage1 at 256 ps against 150 ps (typical)
electrical      FAIL    slew: 359 pins at the slow corner (worst 4.60 ns); capacitance: the DQ
                        and MISO pads (listed) and 267 internal pins
sdc             PASS    49 of 49
constrained     PASS    40 of 40
exceptions      PASS
lvs             PASS    26 of 26 (SRAMs and pads as black boxes)
drc             FAIL    3 of 19 items; minimum area M2.d 35,998, M3.d 6,984, M4.d 2,983; global
                        density of Activ, Metal1 and Metal2 below 35%; 800 um windows below
                        25% on Metal1 to Metal5; M1.e 4, M2.a 2, M2.b 7, TM1.b, TM2.c
goals           PASS    throughput 200 MB/s, MBIST 10,249 cycles
levels          N/A     no hardened block
faults          N/A     no [[fault]] listed
record          N/A     18 figures written to runs/signoff.csv
==============  ======  =====================================================================

Causes
======

- Setup, slew, capacitance and recovery: the route stage repaired on
  global-route parasitics (setup +0.015 ns there), and the extracted wires are
  far heavier on the long nets, which buf_1 fan-out buffers drive. The ECO
  stage's first round, on the extracted wires inside an incremental global
  route, cleared 61 slew, 154 capacitance and 27 fan-out misses and brought
  the estimated setup to -0.20 ns, but its detailed routing stopped at once
  with DRT-1010 (non-orthogonal wires on two nets near the east pads). That
  stage is the next work.
- Routing: the route stage saved its database after extract_parasitics,
  which drops the router's patches. flow/route.tcl now saves first.
- Antennas: repairing them on the detailed routes forced a second detailed
  routing, which stalled over the program SRAM (runs R3 and R5), so the
  route stage only checks them.
- Hold: the SPI write-data path into the program SRAM misses at every corner
  by up to 0.09 ns; in shift mode the SCK-to-core crossings, which the flow
  does not time (it uses the function-mode constraints), miss by up to 0.10 ns.

The project's own checks on the same build
==========================================

==================================  ==========================================================
Check                               Result
==================================  ==========================================================
utilization and outline             core 2,026.08 um, die 2,766.96 um, 56.2%, PASS
chain balance (final.odb)           8 chains of 728 to 729 flops, 1 lockup latch, PASS
shift simulation (final.v)          8 chains flush, PASS
reset simulation (RTL, final.v)     55 control outputs known, PASS
gate-level MBIST (final.v)          fail bits 0000h, 10,249 cycles, PASS
core skew (final.odb)               0.458 ns slow, 0.274 ns fast, PASS
hold-buffer area (final.odb)        1.82% of cell area (844 cells), PASS
==================================  ==========================================================

The skew script first read 0.115 ns at the slow corner: it extracted the
routed database without giving the timer the wires. It now writes the
extraction to a SPEF and reads it for each corner, and reads 0.458 ns,
which agrees with the ECO stage's own figure.
