==============================================================================
Runs R31 and D8: release 2.0 built from one clean checkout, twice
==============================================================================

R31 is ``make signoff`` of 9017217 as one command in a clean clone with an
empty build folder (NUM_CORES=8), on the machine of 15 cores and 48 GB. Its
RTL and flow are those of bf0850e, which run R30 had built in two parts.
D8 ran ``make gds build/flow/final.v`` of the same commit in a second clean
clone beside it. Power figures rest on the kit's typical SRAM views and are
estimates.

1. Verdict
==========

R31 exited with status 0 after 8,693 s (2 h 25 min), beside D8::

    SIGNOFF OPEN frogmouth (not signed off): 26 passed; open: mutants,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Electrical is open on the pad load (65 pins in each of its 15 mode and
corner items, no internal pin) and mutants on 25 of 30 caught, each on its
row of signoff/pending. Every other check passed, and so did every own
check of ``make signoff``::

    PASS clock skew within 0.6 ns
    PASS gated flops
    PASS hold buffers 1.61% of cell area, limit 10.0%
    scan_capture_sim: 64 patterns, 404224 bits compared, 0 mismatches
    CLOCK_GATES scan shift: 1329 of 1329 core gates passed every one of 32 edges
    PASS memory reset: 34 SRAM enables held low by the core reset, and every
    SRAM input changes only at clock edges when rst_n falls

2. Reproducibility
==================

Both builds wrote byte-identical databases at every stage, from synthesis
to the final one, and the same GDS as R30, whose stages up to routing had
run at 2f6fed1:

===================  ==================================  ===================
File                 sha256 (first 20 hex digits)        Builds
===================  ==================================  ===================
route.odb            d873b805d4cf8b402ef6                R29, R30, R31, D8
final.odb            de11993e8d32817f0b86                R30, R31, D8
final.gds            de96bdc8a3ec0dd2631c                R30, R31, D8
===================  ==================================  ===================

``make views views-check views-check-bad`` passed on both builds, and
``make manifest RELEASE=2.0 LAYOUT_RUN=R31`` wrote
runs/release_2.0_manifest.txt from R31's. Every view of the two builds is
identical but the three SPEFs, which differ only in their ``*DATE`` line.

3. Figures
==========

Figures are sign-off's unless marked flow (the final stage's report) or
own. R31's final database equals R30's byte for byte, so every figure
equals R30's.

==============================  ===========================================
Figure                          R31
==============================  ===========================================
Setup, slow / typ / fast        +0.072539 / +0.136932 / +0.008044 ns
Hold                            +0.04325 ns
Slack items                     105 of 105
Power at MBIST                  92.64 mW (estimate)
Power, functional               236.02 mW on D8's database (estimate)
IR drop                         0.73% (8.7 mV)
Core skew, slow / fast          0.405 / 0.178 ns (own)
Hold buffers                    1.61% (own)
Clock gates after cloning       1,334 (flow)
Cell area, utilization          721,307 um2, 58.9% (flow)
Coverage                        99.3% lines, 97.2% branches
Mutants                         25 of 30 all, 20 of 20 control
==============================  ===========================================

The functional power is ``signoff run signoff/frogmouth_power_func.toml
--only power`` on D8's build, whose final database is R31's.

4. Not run or left open
=======================

* The mutants check catches 25 of 30 with the extra benches, as in R29 and
  R30, and its row in signoff/pending gives the five survivors. Survivors
  19 and 25 change only the BIST pins of one SRAM. A checker bound into the
  kit's SRAM models (each BIST clock pin equal to its clock pin, and each
  BIST access exactly one of a read and a write) was built into
  mbist_status_tb with the check's mutated design of this RTL, and failed
  mutant 19 at time 0 and mutant 25 at 84.24 us, while every extra bench
  run passed without a mutant. A bench may not reach inside the design
  under test, so the checker is not used.
* The pad load stays open on its row of signoff/pending.
* The lock check is not applicable in a clone, which finds no lock beside
  its folder. ``signoff run signoff/frogmouth.toml --only lock`` in the
  working checkout at 46fbb54 passed 3 of 3.
