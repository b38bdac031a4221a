# Frogmouth-PBC

Frogmouth-PBC is the four-site pattern broadcast and adaptive compare chip of a
NAND wafer-sort tester. A microcoded sequencer broadcasts NAND bus operations
to four site engines. Each engine drives its site through 14 pads at half the
100 MHz core clock, regenerates the scrambled expected data, counts bit errors
per 1 KB codeword, tracks failing columns in a CAM, and re-reads a codeword that
exceeds the ECC threshold while its share of the broadcast waits in a catch-up
FIFO. Fail records go to four loggers that the host reads over SPI. A JTAG TAP
selects test mode and runs March C- on all 13 SRAMs at once. The chip is built
flat in IHP SG13G2 with its 83-pad ring: about 33,000 standard cells, 13 SRAM
macros and a 2.77 mm square die.

![Routed chip, release 2.3, run R46 (commit f54621e)](runs/routed.png)

The repository holds the releases below of the same chip. Each is built by
`make signoff` in a checkout of its commit, from an empty build folder.

| Release | Content | Commit | State |
|---|---|---|---|
| 1.0 | the first layout | a21d4cd | released, **not signed off**: SIGNOFF OPEN, 28 checks passed, pad load open (run R13) |
| 1.1 | release 1.0 with ECO 1, the IRQ_ENABLE register (doc/eco1.rst), made by a scripted ECO on release 1.0's database | 51eef25 | released, **not signed off**: SIGNOFF OPEN, 28 checks passed, pad load open (run R15); views and manifest from run R16 |
| 2.0 | release 1.1's function, pinout and outline, implemented anew with clock gating for power (doc/power.rst), with four RTL repairs | 9017217 | **not signed off**: SIGNOFF OPEN, 26 checks passed, pad load and mutants open (run R31), every own check passing; views and manifest from run R31 |
| 2.1 | release 2.0 with the MBIST status capture repaired for a capture that meets the core reset | 8fa87cd (RTL 27a40d6) | **not signed off**: SIGNOFF OPEN, 26 passed, pad load and mutants open (run R41), every timing item and every own check passing; views and manifest from run R41 |
| 2.2 | release 2.1 with the MBIST status capture repaired for a scan soon after the core reset ends (doc/interface.rst 7) | 23c2f12 (RTL 29ee6dd) | **not signed off**: SIGNOFF OPEN, 26 passed, pad load and mutants open (run R43), every timing item and every own check passing; views and manifest from run R43; its core ring breaks TM2.bR (section "Release 2.3") |
| 2.3 | release 2.2's RTL with the core ring's loops 5 um apart for TM2.bR, an own rule deck for TM2.bR in the sign-off, and a testbench run for the instruction after a TAP reset | f54621e | **not signed off**: SIGNOFF OPEN, 26 passed, pad load and mutants open (run R46), every timing item and every own check passing; views and manifest from run R46 |

At HEAD the sources hold release 1.1's function (ECO 1's RTL and testbench
patch is folded in) with six RTL repairs (section "Tests beside the locked
testbench" below), and `make signoff` builds release 2.3 and runs its
sign-off (section "Release 2.3" below).
The open item of releases 1.0 and 1.1 is electrical: the specification's
10 pF board load on the 32 DQ pads and on spi_miso lies past the 10 pF end
of those pads' delay tables, and the kit has no such pad characterized
further. No design change can close it, so both went on without SIGNOFF
PASS.

## Release 2.0 (clock gating)

Release 1.1 clocks every one of its 6,400 flops on every edge, in every
mode. Release 2.0 puts 5,914 of its 6,389 flops (92.6%) behind 271 clock gates of the
RTL (sg13g2_slgcp_1 through rtl/clock_gate.sv): bank gates on the conditions
that were register enables, a functional stop that closes the datapath's
clocks from an accepted MBIST run to the next core reset, and collar gates
that run only during MBIST. The layout clones each gate by position into
groups of at most 8 registers within 100 um, 1,334 gates in all in R31, puts an
sg13g2_buf_2 between each gate and its registers, and balances the gated
and free groups after the tree and again on the global routes. The site 1
and site 3 FIFO SRAMs face south, toward their control logic. doc/power.rst
gives the plan, the power breakdown of release 1.1 and the gates, and
doc/design_review.rst (section 4) its review.

Release 2.0 is built by run R31, `make signoff` of 9017217 (the RTL and
flow of bf0850e) as one command in a clean clone with an empty build
folder. It exited with status 0 after 8,693 s (2 h 25 min):

    SIGNOFF OPEN frogmouth (not signed off): 26 passed; open: mutants,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Both open checks are held by their rows of signoff/pending: the pad load,
as in releases 1.0 and 1.1, and the mutants check (25 of 30, 26 asked).
Every own check of `make signoff` passed. Run D8 built the same commit in a
second clean clone beside it, and both wrote one GDS (sha256
de96bdc8a3ec0dd23ba1d071f8e8a6bea3245b17f3d8e374fbd0dda0433631c3), the same
as run R30's. runs/r31_release_2_0.rst is the record. The runs that led to
this flow are L20 to L28, E20d to E20h, D1 to D6, E29 and R17 to R30
(runs/l20_first_gated_layout.rst, runs/l21_gate_clones.rst,
runs/r17_release_2_0.rst, runs/r18_r20_release_2_0.rst,
runs/r22_r23_release_2_0.rst, runs/r26_r28_reproducible_gds.rst,
runs/r29_rtl_repairs_layout.rst).

Release 2.0 is **not signed off**.

| Item | |
|---|---|
| Commit | 9017217 for the build; later commits up to b4c4ccd change only documents and run records |
| Build | run R31, `make signoff` in a clean clone, 8,693 s; run D8, the same GDS in a second clone |
| Verdict | SIGNOFF OPEN, 26 checks passed; open: mutants and electrical, held by signoff/pending |
| Views | GDS, netlists with and without physical cells, LEF, Liberty and SPEF at three corners, one SDC per mode: `make views views-check views-check-bad` and `make manifest RELEASE=2.0 LAYOUT_RUN=R31` on R31's build; checksums in runs/release_2.0_manifest.txt (the clone's one uncommitted change was the runs/signoff.csv that the sign-off run writes) |

The figures below are R31's unless another source is named: "sign-off" is
its sign-off run, "flow" its final stage's report, "own" the project's
checks run by `make signoff` on its build.

| Target | Limit | Release 2.0 | Source | State |
|---|---|---|---|---|
| Sign-off checks | pass | 26 passed; mutants and electrical open on signoff/pending; slack 105 of 105, crossings 22 of 22, equiv 6 of 6, LVS 26 of 26, DRC 3 of 3, clocks 55 of 55, gatesim 24 of 24 | sign-off | open (pad load, mutants) |
| Bench on the gated RTL | 17 of 17 | 17 of 17, 200 MB/s, MBIST 10,249 cycles | sign-off bench | met |
| Coverage | 90% lines and branches | 99.3% lines, 97.2% branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (83.3%) with the extra testbenches, 24 of 30 (80%) by the locked testbench alone; control 20 of 20 (19 of 20 by the locked testbench) | sign-off mutants | **missed**, on signoff/pending |
| Clock gates | every gate closed where its unit is idle, open in shift | 271 gates of the RTL, 1,334 after cloning, each with a buffer; functional gates still during MBIST, collars still in function, every gate open in shift | own (clock-gates-sim) on the final netlist | met |
| Flops behind a gate | (report) | 5,914 of 6,389 (92.6%): 5,386 functional, 493 MBIST, 35 TAP | own (gated-flops) | |
| Utilization of the kept outline | 56% | 55.6% starting; 58.9% after the ECO rounds | own (check_floorplan); flow | met (outline kept) |
| Setup, all modes, slow and fast | 0 ns | +0.008044 ns (fast); +0.072539 ns slow (tap_tdo) | sign-off slack | met |
| Hold, all modes | 0 ns | +0.04325 ns | sign-off slack | met |
| Gate enables | 0 ns | setup +0.573 ns, hold +0.214 ns, every mode | flow | met |
| Core skew, gated leaves counted | 0.6 ns | 0.405 ns slow, 0.178 ns fast | own (scripts/clock_skew.tcl) | met |
| Clock slew at the registers | 150 ps at the typical corner | no register clock pin over, in every mode | sign-off clocks | met |
| Hold buffers | 10% of cell area | 1.61% | own (hold-buffers) | met |
| Power at MBIST | at most 113 mW (release 1.1: 126.13) | 92.64 mW (clock 12.15, sequential 3.95), 26.6% below release 1.1 | sign-off power | met (estimate: typical SRAM views) |
| Power, functional | at most 237.6 mW, 10% below release 1.1's 264.0 | 236.02 mW (pads 206.72) on D8's final database, byte-identical to R31's | signoff/frogmouth_power_func.toml | met (estimate) |
| IR drop at MBIST power | 1.6% | 0.73% (8.7 mV) | sign-off ir | met |
| Pinout, outline, SRAM placement, grid | as release 1.1 | the pinout read from R31's final database: every pad row identical to release 1.1's; same outline, SRAM positions and grid, with the site 1 and site 3 FIFO SRAMs turned to face south | make pinout | met |
| Chains, shift, capture, MBIST and reset on the netlist | chains within one flop; as release 1.1 | every check passes on the final netlist: chains, scan shift, 64 capture patterns (404,224 bits, 0 mismatches), MBIST with and without a stuck cell in each kind of SRAM, reset, clock gates, SRAM inputs against the core reset | own (make own-checks) | met |
| Build time | `make signoff` under 6 hours | 8,693 s (2 h 25 min) as one command in a clean clone, beside run D8 | R31's log | met |
| Reproducible GDS | a rebuild's GDS has the first build's sha256 | R31 and D8: byte-identical databases at every stage and one GDS; every view but the three SPEFs, whose header line *DATE differs, is identical too | runs/r31_release_2_0.rst | met |

## Release 2.1 (MBIST status at a core reset)

Release 2.1 changes one thing in release 2.0's RTL: the core reset clears
the TAP's synchronizers of the MBIST running, done and refused flags as it
asserts, and a two-flop synchronizer on TCK releases them (commit 27a40d6).
Release 2.2 replaces that release with a mask in the capture. A status
capture that meets the core reset's assertion shows the state before the
reset or the cleared state, where it could show done 1 beside cleared fail
bits and count. The run reset_capture of tests/benches/mbist_status_tb.sv
failed 27 checks on the RTL before the repair and passes on it. The new
crossing is listed in signoff/frogmouth_chip.toml, and constraints/common.sdc
bounds rst_n into the TAP's reset synchronizer, which it reaches in shift.

Its layout needed flow changes (runs/r33_release_2_1.rst,
runs/r36_release_2_1.rst, runs/r40_release_2_1.rst):

* The scan stitch walks each chain's core flops before its SCK flops
  (4261d83). With the order chosen by wire length, chain 3 began on an SCK
  flop, whose scan input the kit times whatever the scan enable holds, and
  runs R32 and D9 stopped in routing after -11.3 ns on that path.
* The core reset synchronizer's first stages sample rst_n in a window that
  binds hold at the slow corner and setup at the fast one, and the pad's
  receiver falls several times slower than it rises. In R33's layout they
  sat 2.3 mm from the pad, and after its ECO rounds stage1's setup read
  -0.083 ns and stage1_port's recovery -0.066 ns at the fast corner; three
  changes of the ECO rounds (b91b9e9, 16c2a28, 1cdb334) did not close them
  and were taken back (0829273). From fbfa822 the place stage fixes both
  stages beside the pad, and the tree stage feeds them through a tied
  NAND4-NOR4 pair, which delays the rise about three times as much as the
  fall (doc/specification.rst section 4). On the route stage's extraction
  of that layout they read +0.206 ns of fast setup and +0.188 ns of slow
  hold (run R36).
* That layout's first ECO round did not close its routing: buffers that it
  put beside site 1's FIFO collar registers were legalized across the SRAM.
  From f6aeaf6 a new cell that the legalizer moves more than ECO_MAX_MOVE
  comes out again (R38). The rounds still stalled near -0.3 ns of slow
  setup on site 1's FIFO SRAM enable (R39, X5).
* The route stage's repairs had pushed that path's drivers 20 to 120 um
  from the SRAM's pins, and its antenna repair, which puts each diode
  beside its gate over unfixed cells and legalizes after the last timing
  estimate, moved them 15 to 145 um further (run X6, runs/r40_release_2_1.rst section 1). From
  6572a02 the antenna steps run with the placed cells locked, an ECO
  round's setup repair runs again without buffering when it stops on
  RSZ-0074, and from eba048c a soft strip three rows deep along each
  SRAM's pin edge keeps global placement back from the pins. R40's route
  stage then read +0.087 ns of slow setup, and three ECO rounds closed
  slew and capacitance.
* R40's tree stage setup repair put four buffers on the core clock tree,
  which clocked a branch 1.0 ns late (port skew 0.92 ns at sign-off).
  From 8fa87cd every setup repair runs with the clock nets closed.

Release 2.1 is built by run R41, `make signoff` of 8fa87cd as one command
in a clean clone with an empty build folder (runs/r40_release_2_1.rst,
section 4). It exited with status 0 after 8,227 s (2 h 17 min), with every
own check passing:

    SIGNOFF OPEN frogmouth (not signed off): 26 passed; open: mutants,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Both open checks are held by their rows of signoff/pending, as in release
2.0: the pad load and the mutants check (25 of 30, 26 asked). Release 2.1
is therefore **not signed off**. Run D14, `make gds` of the same commit in
a second clean clone beside R41, wrote the same routed database and GDS
byte for byte, and its views equal R41's but for the date in the typical
SPEF's header. The commits after 8fa87cd up to 6f8546b change records and
documents only, no input of the build.

The figures below are R41's unless another source is named: "sign-off" is
its sign-off run, "flow" its final stage's own report, "own" the project's
checks run by `make signoff` on R41's build. Power rests on the kit's
typical SRAM views and is an estimate.

| Target | Limit | Release 2.1 | Source | State |
|---|---|---|---|---|
| Sign-off checks | pass | 26 passed; mutants and electrical open on signoff/pending; slack 105 of 105, clocks 55 of 55, crossings 24 of 24, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, LVS 26 of 26, DRC 3 of 3 | sign-off | **missed**: pad load, mutants (both on signoff/pending) |
| Bench on the RTL | 17 of 17 | 17 of 17 | sign-off bench | met |
| Coverage | 90% lines and branches | 99.3% lines, 97.2% branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (83.3%) with the extra testbenches, 24 of 30 by the locked testbench alone; control 20 of 20 (19 of 20 by the locked testbench) | sign-off mutants | **missed**, on signoff/pending |
| Setup, all modes, slow and fast | 0 ns | +0.089919 ns (slow, TDO output); registers +0.1634 ns slow; +0.2431 ns fast (rst_n to stage1 D) | sign-off slack | met |
| Recovery and removal | 0 ns | recovery +0.26982 ns (fast, rst_n to stage1_port RESET_B); removal +0.14461 ns (fast, spi_cs_n to the SPI shift register) | sign-off slack | met |
| Hold, all modes | 0 ns | +0.030933 ns (fast) | sign-off slack | met |
| Utilization of the kept outline | 56% | 59.0% after the ECO rounds | flow | met (outline kept) |
| Core skew, gated leaves counted | 0.6 ns | 0.432 ns slow, 0.195 ns fast | own (scripts/clock_skew.tcl) | met |
| Hold buffers | 10% of cell area | 1.65% | own (hold-buffers) | met |
| Power at MBIST | at most 113 mW | 93.19 mW (clock 12.76, sequential 3.94), 26.1% below release 1.1's 126.13 mW | sign-off power | met (estimate) |
| Power, functional | at most 237.6 mW | 236.56 mW (clock 14.68, pads 206.71) on R41's final database | signoff/frogmouth_power_func.toml | met (estimate) |
| IR drop at MBIST power | 1.6% | 0.73% (8.75 mV) | sign-off ir | met |
| Pinout, outline, SRAM placement, grid | as release 1.1 | the pinout read from R41's final database: every pad row as release 2.0's; the chain through the lockup latch was chain 2 | make pinout | met |
| Own checks on the final netlist | pass | every check passes on the final netlist: chains, scan shift and capture (64 patterns, 0 mismatches), MBIST with and without a stuck cell in each kind of SRAM, reset, clock gates, gated flops, SRAM inputs against the core reset | own (make own-checks) | met |
| Build time | `make signoff` under 6 hours | 8,227 s (2 h 17 min) as one command in a clean clone, beside run D14 | R41's log | met |
| Reproducible GDS | a rebuild's GDS has the first build's sha256 | R41 and D14: one routed database and one GDS (sha256 6b569ef7021f8405...); every view but the typical SPEF, whose *DATE line differs, is identical too | runs/r40_release_2_1.rst | met |

## Release 2.2 (MBIST status after a core reset)

Release 2.2 changes one thing in release 2.1's RTL. Release 2.1 held the
TAP's running, done and refused synchronizers in reset until two TCK edges
after the core reset ended, and they needed two more edges to pass a flag,
so a scan within four TCK edges of the core reset's end read the flags as
0 however long TCK had stopped. A request loaded just after the reset was
read back as not running, and a finished run as 2809_0000h. From commit
29ee6dd the synchronizers are reset by `tap_trst_n` alone and follow the
core's cleared levels through the reset, and the capture masks them with
the TAP's copy of the core reset, which lifts at the second TCK edge after
the release (doc/interface.rst section 7, doc/specification.rst section 4).
The run request_after_reset of tests/benches/mbist_status_tb.sv (23c2f12)
failed 12 checks on the RTL before the repair and passes on it. The crossing
reasons in signoff/frogmouth_chip.toml describe the mask.

Release 2.2 is built by run R43, `make signoff` of 23c2f12 as one command
in a clean clone with an empty build folder (runs/r42_release_2_2.rst). It
exited with status 0 after 7,032 s (1 h 57 min), with every own check
passing:

    SIGNOFF OPEN frogmouth (not signed off): 26 passed; open: mutants,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Both open checks are held by their rows of signoff/pending, as in releases
2.0 and 2.1: the pad load and the mutants check (25 of 30, 26 asked, with
the same five survivors). Release 2.2 is therefore **not signed off**. Run
R42, `make signoff` of 29ee6dd in a second clean clone beside R43, built
the same tree, routed and final databases, netlist and GDS byte for byte
and ended with the same verdict. The flow needed no change for this
release, and the commits after 23c2f12 change records and documents only.

The figures below are R43's unless another source is named: "sign-off" is
its sign-off run, "flow" its final stage's own report, "own" the project's
checks run by `make signoff` on R43's build. Power rests on the kit's
typical SRAM views and is an estimate.

| Target | Limit | Release 2.2 | Source | State |
|---|---|---|---|---|
| Sign-off checks | pass | 26 passed; mutants and electrical open on signoff/pending; slack 105 of 105, clocks 55 of 55, crossings 24 of 24, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, LVS 26 of 26, DRC 3 of 3 | sign-off | **missed**: pad load, mutants (both on signoff/pending) |
| Bench on the RTL | 17 of 17 | 17 of 17 | sign-off bench | met |
| Coverage | 90% lines and branches | 99.3% lines, 97.2% branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (83.3%) with the extra testbenches, 24 of 30 by the locked testbench alone; control 20 of 20 (19 of 20 by the locked testbench) | sign-off mutants | **missed**, on signoff/pending |
| Setup, all modes, slow and fast | 0 ns | +0.074952 ns (slow, TDO output); registers +0.089744 ns slow; +0.069351 ns fast (rst_n to stage1 D) | sign-off slack | met |
| Recovery and removal | 0 ns | recovery +0.063015 ns (fast, rst_n to stage1_port RESET_B); removal +0.22073 ns (fast, core reset to the scheduler) | sign-off slack | met |
| Hold, all modes | 0 ns | +0.033915 ns (fast) | sign-off slack | met |
| Utilization of the kept outline | 56% | 58.9% after the ECO rounds | flow | met (outline kept) |
| Core skew, gated leaves counted | 0.6 ns | 0.401 ns slow, 0.209 ns fast | own (scripts/clock_skew.tcl) | met |
| Hold buffers | 10% of cell area | 1.70% | own (hold-buffers) | met |
| Power at MBIST | at most 113 mW | 92.67 mW (clock 12.24, sequential 3.94), 26.5% below release 1.1's 126.13 mW | sign-off power | met (estimate) |
| Power, functional | at most 237.6 mW | 236.01 mW (clock 14.19, pads 206.70) on R43's final database | signoff/frogmouth_power_func.toml | met (estimate) |
| IR drop at MBIST power | 1.6% | 0.73% (8.76 mV) | sign-off ir | met |
| Pinout, outline, SRAM placement, grid | as release 1.1 | doc/pinout.rst written from R43's final database: every pad row as release 2.1's; the chain through the lockup latch is chain 3 | make pinout | met |
| Own checks on the final netlist | pass | every check passes on the final netlist: chains, scan shift and capture (64 patterns, 404,224 bits, 0 mismatches), MBIST with and without a stuck cell in each kind of SRAM, reset, clock gates, gated flops, SRAM inputs against the core reset | own (make own-checks) | met |
| Build time | `make signoff` under 6 hours | 7,032 s (1 h 57 min) as one command in a clean clone, beside run R42 | R43's log | met |
| Reproducible GDS | a rebuild's GDS has the first build's sha256 | R42 and R43: one routed database and one GDS (sha256 db6ec1ba353bd8bb...) | runs/r42_release_2_2.rst | met |

## Release 2.3 (core ring spacing)

Release 2.3 keeps release 2.2's RTL and changes its core ring. The ring's
VDD and VSS loops, each 20 um wide, were 2 um apart, and on their north and
south sides, on TopMetal2, they broke the kit's rule TM2.bR (5 um of space
beside a line wider than 5 um over a run of more than 50 um) along 2,075 um:
frogmouth:drc:rule/TM2.bR, 2 markers at (1383.12, 344.94) and
(1383.12, 2422.02) in release 2.2's GDS. From commit 6aa8000 the loops are
5 um apart and start 2 um outside the core (flow/pdn.tcl,
doc/specification.rst section 8). The sign-off drc check did not show the
rule, because the kit's deck runs it as a shielded separation of TopMetal2
against its own wide part, which hides every pair between two wide lines.
rules/tm2_wide_space.drc runs it transparent and is listed under
`[decks] own` in signoff/frogmouth_chip.toml (f54621e), so sign-off reports
a marker as own/tm2_wide_space/TM2.bR. On release 2.2's GDS it reports the
two markers above, and on release 2.3's none. `make tm2-space-bad`
requires the deck to mark a pair 2 um apart and pass the legal pairs beside
it. The new run tap_reset of tests/benches/frogmouth_extra_tb.sv (7cb8d64)
reads IDCODE after a TAP reset (section "Tests beside the locked
testbench").

Release 2.3 is built by run R46, `make signoff` of f54621e as one command
in a clean clone with an empty build folder (runs/r44_release_2_3.rst). It
exited with status 0 after 6,352 s (1 h 46 min), with every own check passing:

    SIGNOFF OPEN frogmouth (not signed off): 26 passed; open: mutants,
    electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

Both open checks are held by their rows of signoff/pending, as in releases
2.0 to 2.2: the pad load and the mutants check (25 of 30, 26 asked, with
the same five survivors). Release 2.3 is therefore **not signed off**. Run
R45, `make signoff` of 7cb8d64 in a second clean clone, built the same
layout byte for byte (GDS sha256 f7fa0cb529454298...) and ended with the
same verdict, its drc check without the own deck.

The figures below are R46's unless another source is named: "sign-off" is
its sign-off run, "flow" its final stage's own report, "own" the project's
checks run by `make signoff` on R46's build. Power rests on the kit's
typical SRAM views and is an estimate.

| Target | Limit | Release 2.3 | Source | State |
|---|---|---|---|---|
| Sign-off checks | pass | 26 passed; mutants and electrical open on signoff/pending; slack 105 of 105, clocks 55 of 55, crossings 24 of 24, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24, LVS 26 of 26, DRC 4 of 4 with the own deck's item own/tm2_wide_space | sign-off | **missed**: pad load, mutants (both on signoff/pending) |
| Kit rule TM2.bR | no marker | no marker (own deck in sign-off drc; the kit's tables topmetal1 and topmetal2 find none either) | sign-off drc | met |
| Bench on the RTL | 17 of 17 | 17 of 17 | sign-off bench | met |
| Coverage | 90% lines and branches | 99.3% lines, 97.2% branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 | 25 of 30 (83.3%) with the extra testbenches, 24 of 30 by the locked testbench alone; control 20 of 20 (19 of 20 by the locked testbench) | sign-off mutants | **missed**, on signoff/pending |
| Setup, all modes, slow and fast | 0 ns | +0.07817 ns (slow, TDO output); registers +0.27477 ns slow; +0.077338 ns fast (rst_n to stage1 D) | sign-off slack | met |
| Recovery and removal | 0 ns | recovery +0.072963 ns (fast, rst_n to stage1_port RESET_B); removal +0.21478 ns (fast, core reset to the scheduler) | sign-off slack | met |
| Hold, all modes | 0 ns | +0.034321 ns (fast) | sign-off slack | met |
| Utilization of the kept outline | 56% | 58.9% after the ECO rounds | flow | met (outline kept) |
| Core skew, gated leaves counted | 0.6 ns | 0.479 ns slow, 0.190 ns fast | own (scripts/clock_skew.tcl) | met |
| Hold buffers | 10% of cell area | 1.71% | own (hold-buffers) | met |
| Power at MBIST | at most 113 mW | 92.63 mW (clock 12.20, sequential 3.94), 26.6% below release 1.1's 126.13 mW | sign-off power | met (estimate) |
| Power, functional | at most 237.6 mW | 235.98 mW (clock 14.15, pads 206.69) on R45's final database, which is R46's | signoff/frogmouth_power_func.toml | met (estimate) |
| IR drop at MBIST power | 1.6% | 0.729% (8.75 mV) | sign-off ir | met |
| Pinout, outline, SRAM placement, grid | as release 1.1 | doc/pinout.rst written from R46's final database: every pad row as release 2.2's | make pinout | met |
| Own checks on the final netlist | pass | every check passes on the final netlist: chains, scan shift and capture (64 patterns, 404,224 bits, 0 mismatches), MBIST with and without a stuck cell in each kind of SRAM, reset, clock gates, gated flops, SRAM inputs against the core reset | own (make own-checks) | met |
| Build time | `make signoff` under 6 hours | 6,352 s (1 h 46 min) as one command in a clean clone, beside run R45 | R46's log | met |
| Reproducible GDS | a rebuild's GDS has the first build's sha256 | R45 and R46: one routed database and one GDS (sha256 f7fa0cb529454298...) | runs/r44_release_2_3.rst | met |

## Tests beside the locked testbench

The rules below of doc/interface.rst have tests of their own, which the
locked testbench does not reach. The four benches run as extra benches of
the sign-off configuration, and `make memory-reset` runs in CI and with the
own checks (`make memory-reset-bad` must refuse its bad input). Each test
failed on the RTL before the repair that it covers: commit cc5e05e made four
(runs/r29_rtl_repairs_layout.rst, section 3), commit 27a40d6 the status
capture as the core reset asserts, whose run reset_capture failed 27 checks
on the RTL before it (runs/r33_release_2_1.rst), and commit 29ee6dd the
status capture soon after the core reset ends, whose run request_after_reset
failed 12 checks on the RTL before it (runs/r42_release_2_2.rst). The run
tap_reset (commit 7cb8d64) covers no repair. It reads IDCODE after a TAP
reset, which no earlier test did, and fails 3 checks on a one-line fault of
rtl/jtag_tap.sv that passed every other test: the instruction loaded from
the IR shift register in every state but Update-IR (runs/r44_release_2_3.rst,
section 2).

| Rule | Test |
|---|---|
| A WAIT lasts until rb_n is high after TWB bus cycles, and a DELAY idles its count, in either order (3.6) | tests/benches/wait_delay_tb.sv, runs busy_die, ready_die and delay_sweep |
| Every field of an MBIST status capture comes from one state of the run, around a request and as the core reset asserts (7) | tests/benches/mbist_status_tb.sv, runs status and reset_capture |
| A request loaded just after the core reset ends, with TCK stopped after it, reads running in the run and 2809_0002h after it (7) | tests/benches/mbist_status_tb.sv, run request_after_reset |
| START, or a PROGRAM, SKIP_MAP or LOG access, that meets the MBIST request has one of the two stated outcomes (5.4) | tests/benches/mbist_meet_tb.sv, runs start, program, skip_map and log |
| rst_n keeps the SRAM contents whatever cycle it falls in (4.1): the core reset asserts on a clk edge, every SRAM enable falls with it, and no SRAM input is driven through logic by a register that rst_n clears between edges | `make memory-reset` (tests/memory_reset/memory_reset.py) |
| The site pins go idle and DQ is released within 1 ns of rst_n falling (4.1) | tests/benches/wait_delay_tb.sv, run reset_idle |
| Test-Logic-Reset selects IDCODE, entered by tap_tms or by tap_trst_n, and the instruction changes only at Update-IR (4.1, 7) | tests/benches/frogmouth_extra_tb.sv, run tap_reset |

## Release 1.0

| Item | |
|---|---|
| Flow | commit a21d4cd (R12's flow of 4446b00, unchanged); this repository's later commits change no input of its build |
| Build | run R13, `make signoff` in a clean clone of a21d4cd with an empty build folder (runs/r13_release_1_0.rst) |
| Verdict | SIGNOFF OPEN, 28 checks passed; open: electrical, held by the one row of signoff/pending |
| Open row | the 10 pF board load on the 32 DQ pads and their ports and on spi_miso, past the 10 pF end of the pads' delay tables (65 pins in each of the 15 mode and corner items) |
| Views | GDS, netlists with and without physical cells, LEF, Liberty at slow, typical and fast, SPEF at slow, typical and fast, one SDC per mode: `make views views-check`, checksums in runs/release_1.0_manifest.txt, written on R13's build from a checkout of c5b7e3f (`make manifest LAYOUT_RUN=R13`) |

Release 1.0 is **not signed off**: the sign-off command counts only SIGNOFF
PASS, and the open row is a limit of the kit's pads under the specification's
board load, which no change of the design can lower. doc/integration.rst
(section 7) tells a tester board what that means for DQ and MISO.

## Targets of release 1.0

Every figure is from run R13 (commit a21d4cd, runs/r13_release_1_0.rst),
and each equals run R12's. "Sign-off" is R13's sign-off run, "own" the
project's own check on R13's build, "flow" the final stage's own report on
its extracted wires, read as sign-off reads them.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Throughput, four sites, no retries | 200 MB/s | 200 MB/s | sign-off goals (test=workload) | met |
| MBIST length, all 13 SRAMs | under 20,000 cycles | 10,249 cycles | sign-off goals (test=mbist); own gate-level MBIST on the final netlist | met |
| Setup, every mode and corner | 0 ns | +0.078 ns (tap_tdo, slow); sign-off slack 105 of 105 items | sign-off slack; flow +0.078 ns | met |
| Hold, every mode and corner | 0 ns | +0.035 ns (fast) | sign-off slack; flow +0.035 ns | met |
| Recovery and removal of rst_n | 0 ns | met; +0.683 / +1.339 ns | sign-off slack; flow | met |
| Die area | 7,700,000 um2 | 7,656,068 um2 (2,766.96 um square) | sign-off goals | met |
| Starting utilization | 56% | 56.9% with the frozen outline | own (scripts/check_floorplan.py), placed database | met |
| Static IR drop at MBIST power | 1.6% | 1.04% (12.5 mV) at 126.1 mW | sign-off power and ir | met (estimate: typical SRAM views) |
| Core-domain skew | 0.6 ns | 0.333 ns slow, 0.166 ns fast | own (scripts/clock_skew.tcl) | met |
| Hold buffers | under 10% of cell area | 2.43% (1,149 cells, 18,781 um2) | own (scripts/hold_buffers.tcl) | met |
| Scan chain lengths | within one flop | 780 to 781 flops in 8 chains, one lockup latch | own (scripts/scan_report.py) | met |
| Scan shift and capture on the final netlist | every chain flushes; 64 capture patterns match | 8 chains flush; 64 patterns, 399,744 bits, 0 mismatches | own (tests/scan), runs/scan_capture.log | met |
| Control outputs known after reset | no X | every control output known | own (tests/reset), RTL and final netlist | met |
| MBIST on the final netlist | every macro passes, and a stuck cell names its macro | 0000h in 10,249 cycles; one stuck cell in each kind of SRAM sets its own bit alone | own (tests/mbist_gate), runs/mbist_gate.log | met |
| Coverage | 90% of lines and branches | 99.2% lines, 96.6% branches | sign-off coverage | met |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | sign-off mutants | met |
| DRC, LVS, antennas | clean | 0 markers; LVS 26 of 26; 0 antenna nets | sign-off drc, lvs, antenna | met |
| Slew and capacitance, internal pins | within Liberty's limits | none over in any mode or corner (flow: 0) | sign-off electrical reports | met |
| Board load on the pads, within their delay tables | 10 pF, or 3 pF on tap_tdo | 10.39 pF on each DQ pad and port and 10.25 pF on spi_miso, past the 10 pF end of their tables; the 20 site control outputs (tables to 30 pF), irq (to 15 pF) and tap_tdo (3.25 pF) within theirs | sign-off electrical | open for DQ and spi_miso: the board load of the specification, signoff/pending |
| Size | about 32,000 cells | 32,069 logic cells, 42,239 synthesized cells, 48,165 placed | sign-off size figures | |

This chip has one level, so flat timing across a hierarchy does not apply.
The SRAM timing rests on the kit's Liberty views, and the power and IR figures
on those views and a simulated workload: they are estimates.

## Release 1.1 (ECO 1)

ECO 1 adds IRQ_ENABLE at 000Bh, which lets irq follow STATUS.DONE and the
CAM overflow flags as well as the fail-record condition (doc/interface.rst
5.5, doc/eco1.rst). Release 1.0's RTL, constraints and flow are unchanged:
eco/irq_sources.patch changes a copy of the RTL and testbench, and
eco/irq_sources.tcl patches release 1.0's final database, after which the
flow's own ECO rounds, final stage and GDS run on the ECO's folder
(build/eco1). Release 1.1 is release 1.0 plus ECO 1. The patch and
scripts in eco/ are kept as they run at 51eef25 and c05bf0e; HEAD's
Makefile does not include eco/eco.mk, so neither `make` nor CI runs them.

| Item | |
|---|---|
| Commit | 51eef25 for the layout and its checks; c05bf0e moves the ECO's kept-wire check into a tested procedure and builds a byte-identical final DEF and netlist (runs/eco1_run.rst, section 9); later commits change only documents and run records |
| Build | run R15, `make signoff SIGNOFF_JOBS=6` in a clean clone of 51eef25 with an empty build folder: release 1.0 as R13, then ECO 1 on its final database (25 minutes from the patch to the GDS on 8 threads), then both sign-off runs side by side, 2:51:12 in all (runs/eco1_run.rst, section 9); the same layout as run E8 by hand (section 8) |
| Verdict | SIGNOFF OPEN, 28 checks passed; open: electrical, held by the frogmouth_eco1 row of signoff/pending at 51eef25 |
| Open row | release 1.0's pad load, the same 65 pins in each of the 15 mode and corner items; ECO 1 changes no pad, port or board load |
| Views | GDS, netlists, LEF, Liberty and SPEF at three corners, one SDC per mode, made from ECO 1's final database by run R16 (a clean clone of f752663, the same final netlist as R15, sha256 beff93a177b8e576): `make views views-check` and `make manifest RELEASE=1.1 LAYOUT_RUN=R16` with FLOW_BUILD set to build/eco1/flow; checksums in runs/release_1.1_manifest.txt |
| Power | 126.13 mW at the MBIST workload and 264.0 mW at the functional one, 206.7 mW of it in the pads (run R16, doc/power.rst section 1) |

Every figure below is from run R15's ECO 1 build, its sign-off run and its
own checks, unless another run is named. "Flow" is the final stage's own
report on its extracted wires.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Every release 1.0 bench run and the interrupt run on the patched RTL | pass | 17 of 17 bench items, 12 runs; CAM_OVF from each site alone and from all four | sign-off bench | met |
| Coverage on the patched RTL | 90% of lines and branches | 99.2% lines, 96.6% branches | sign-off coverage | met |
| Mutants on the patched RTL | 85% of 30, 70% of 20 control | 27 of 30, 18 of 20 | sign-off mutants | met |
| ECO netlist against the patched RTL | proved | equiv 6 of 6 against the patched RTL's synthesis; rtl passed | sign-off equiv, rtl | met |
| Setup and hold, every mode, slow and fast | 0 ns | +0.078188 / +0.035134 ns, as release 1.0; slack 105 of 105 items | sign-off slack; flow | met |
| Internal slew, capacitance and fan-out | within Liberty's limits | no internal pin over | sign-off electrical; flow | met |
| Board load on the pads | as release 1.0 | 65 pins past their tables, as release 1.0 | sign-off electrical | open, signoff/pending |
| Static IR drop at MBIST power | 1.6% | 1.04% (12.5 mV) at 126.1 mW | sign-off power and ir | met (estimate: typical SRAM views) |
| irq at the pad within its core cycle | 0 ns | +0.352 ns setup to the irq pad, slow | flow; sign-off slack | met |
| Core skew, hold buffers | 0.6 ns, 10% | 0.331 / 0.165 ns, 2.43% | own (scripts/clock_skew.tcl, scripts/hold_buffers.tcl) | met |
| Chains within one flop | within one | 7 chains of 781, 1 of 782 | own (scripts/scan_report.py) | met |
| Scan shift and capture on the final netlist | every chain flushes; 64 capture patterns match | 8 chains flush; 64 patterns, 399,936 bits, 0 mismatches | own (tests/scan), runs/eco1_scan_capture.log | met |
| MBIST and reset on the final netlist | pass | 0000h in 10,249 cycles, each stuck cell names its macro; every control output known after reset | own (tests/mbist_gate, tests/reset), runs/eco1_mbist_gate.log | met |
| DRC, LVS, antennas | clean | 0 markers; LVS 26 of 26; 0 antenna nets | sign-off drc, lvs, antenna | met |
| Start cells moved, pins, outline | unchanged | 0 changes | sign-off frozen | met |
| Logic cells added | at most 150 | 40 (21 gates, 3 flops, 16 tap buffers); 87 diodes beside them, which the count leaves out | sign-off goals | met |
| Nets routed again | at most 150, the plan's bound | 128: 40 new, 49 release nets whose pins changed, and 39 release nets that the router was free to move (40 freed, one unchanged) | sign-off goals | met |
| Release wires kept | each release wire that is not freed for the router comes out unchanged | 44,345 wires FIXED while the patch routed, each unchanged after | own, in the ECO's last routing call (check_kept_wires, eco/wire_type.tcl; `make eco1-wire-type-test` sees it refuse a changed or removed wire) | met |

The nets routed again are the 40 new nets, the 49 release nets whose pins
changed, and 39 release nets that detailed routing was allowed to move. The
patch stage sets every other release wire FIXED while it routes the patch
(eco/wire_type.tcl), frees only the release nets whose Metal1 lies across a
new cell (11) and those that the router's remaining markers name (29, in a
second call of its own), and checks after routing that each of the 44,345
kept wires is unchanged (eco/patch_route.tcl; doc/eco1.rst, 3.3). Runs E4 to
E6, which left every release wire free, counted 171 to 202, and E7, which
fixed them all, had 12 shorts across new cells at sign-off.

![ECO 1 round the program SRAM's east end, run E8, new cells in green](runs/eco1_routed.png)

runs/eco1_run.rst records the trials E0 and E1, runs E2 to E8 and R15, and
doc/design_review.rst (section 3) the review of the ECO's plan. The picture
shows x 1,380 to 1,880 um and y 1,000 to 1,500 um of the die (`make
eco1-picture`).

## Closed and open

Closed, each with the run that shows it (runs/r12_release_run.rst unless
another record is named; run R13 repeated every figure):

* Setup and recovery of the register read and the reset release, by RTL
  changes after the freeze (sign-off setup -3.50 ns in R7,
  runs/signoff_r7.rst).
* Setup, hold, recovery and removal in every mode at every corner
  (sign-off slack, 105 of 105 items in R12; the flow's final stage reads
  setup +0.078 ns and hold +0.035 ns).
* The flow's timing against sign-off's (runs/rc_correlation.rst,
  flow/layer_rc.tcl): R9's route read -0.649 ns by both, and R12's final
  stage +0.078 ns setup and +0.035 ns hold, as its sign-off run does
  (+0.078188 and +0.035134 ns).
* The router's patches kept by extracting in a session of its own, and ECO
  rounds whose detailed routing closes: R12's four rounds closed in 12, 8,
  4 and 4 passes.
* Antennas: 0 nets in R12's sign-off run (97 after routing, 17, 3, 1 and 0
  after the ECO rounds). The rounds put diodes on the nets that break the
  rule, and beside each gate of a long net that they route again.
* Internal slew and capacitance: no internal pin over in any mode at any
  corner in R12's sign-off reports. The ECO rounds repair on the extracted
  wires (flow/electrical.tcl), and the route stage's repair keeps 25%
  margins (runs/r11_eco_trials.rst).
* Fill density, the Metal2 and TopMetal1 notches, M1.e beside the SRAMs,
  the clock-pin slew, the TCK root fan-out and the frozen outline (R11's and
  R12's sign-off runs).
* Core skew 0.333 ns slow and 0.166 ns fast, hold buffers 2.43% (own checks
  on R12).
* ECO 1 (release 1.1): every goal of its sign-off configuration, 40 cells
  added, no start cell moved and 128 nets routed again against the plan's
  bound of 150, with DRC, LVS, antennas, routing, equivalence to the patched
  RTL and slack in every mode at every corner passing (run R15's ECO 1
  sign-off run, SIGNOFF OPEN on the pad-load row alone). E6's miss of the
  bound (171) was closed by keeping the release's wires FIXED while the
  patch routes, and E7's shorts across new cells by freeing the release
  nets whose Metal1 lies across them (runs/eco1_run.rst, sections 7 to 9).
* `make signoff` from a clean checkout with ECO 1: run R15, exit status 0
  (see Using it).
* Release 2.0 on R17's routed database (runs/r17_release_2_0.rst): core
  skew 0.501 ns slow and 0.214 ns fast with the gated leaves counted (L20
  had 0.938 ns on its global routes), the TDO path at +0.089 ns (L20:
  -0.113 ns; the TCK pad now drives one buffer for both tree roots), power
  92.58 mW at MBIST and 235.36 mW functional against 113 and 237.6 mW
  (estimates), and a pinout whose every pad row equals release 1.1's.
* TM2.bR at the core ring (runs/r44_release_2_3.rst): release 2.2's two
  loops, 2 um apart, broke it on the north and south sides, 2 markers in
  its GDS by the own deck. Release 2.3 draws them 5 um apart, 2 um outside
  the core, and R46's sign-off drc passes the own deck's item own/tm2_wide_space.
* The own netlist checks on a gated netlist, run on R17's routed netlist:
  reset, gate-level MBIST with and without a stuck cell, scan shift, and
  scan capture (64 patterns, 403,776 bits, 0 mismatches) pass, and so does
  the clock-gate simulation (827 s; 855 s on L21's netlist). The capture
  simulation needed two fixes to run there: a gate's name keeps its "/"
  inside one escaped identifier, and the two mode flops that it holds low
  carry their cell suffix in the netlist, so before the fix it held
  neither. Its bad-input run swapped two CAM column flops behind a gate
  that stays closed in capture, which hid the swap, so the swap now takes
  two neighbouring status registers on the free clock; both bad inputs
  are refused on R17's routed netlist (6 and 3 mismatches).

Open:

* Release 2.3 is not signed off. R46, `make signoff` of f54621e in a
  clean clone, ends SIGNOFF OPEN on the pad load (electrical) and the
  mutants check, both on signoff/pending, as releases 2.0 to 2.2; every
  timing item passes. The power figures rest on the kit's typical SRAM
  views and are estimates.
* The kit's deck writes TM2.bR, M1.e, M1.f, Mn.e and Mn.f as a separation
  of a layer against its own wide part, which KLayout runs shielded, so a
  pair of wide lines too close is not reported. Sign-off covers TM2.bR by
  the own deck rules/tm2_wide_space.drc. The other ten (Metal1 to Metal5)
  were run transparent once, on R45's GDS, by a script not kept in the
  repository, and found nothing; sign-off does not cover them
  (runs/r44_release_2_3.rst, section 4).
* Release 2.2 is not signed off. R43, `make signoff` of 23c2f12 in a
  clean clone, ends SIGNOFF OPEN on the pad load (electrical) and the
  mutants check, both on signoff/pending, as releases 2.0 and 2.1; every
  timing item passes. The power figures rest on the kit's typical SRAM
  views and are estimates.
* The MBIST status capture, as far as the testbench reaches: the run
  request_after_reset captures from the fourth TCK edge after the core
  reset ends. At the third edge, the first at which doc/interface.rst 7
  gives the flags, they are those sampled at the first edge after the
  reset, which no request can yet have changed, so a capture there reads
  the same with or without the mask and no run tests it. The extra benches
  run on the RTL and in the mutants check only, not on the netlists. The
  fail bits and the cycle count reach the capture without synchronizers,
  and the core reset clears them and lowers the flags' mask through two
  different paths. A capture edge that falls between the two could in
  silicon read 0000_0002h or 2809_0000h where a finished run stood. Each
  path is bounded to 10 ns (constraints/common.sdc), but their difference
  is not checked, and a zero-delay simulation cannot show it. Release 2.1
  had the same window.
* Release 2.1 is not signed off. R41, `make signoff` of 8fa87cd in a
  clean clone, ends SIGNOFF OPEN on the pad load (electrical) and the
  mutants check, both on signoff/pending, as release 2.0; every timing item
  passes. The power figures rest on the kit's typical SRAM views and are
  estimates.
* The ECO round's fallback for RSZ-0074 (setup repair run again without
  buffering) has run only in trial X5, on an earlier layout; R40 to R43
  never met that error. Its cause inside OpenROAD is not found.
* Release 2.0 is not signed off. R31, `make signoff` of 9017217 in a
  clean clone, ends SIGNOFF OPEN on the pad load (electrical) and the
  mutants check, both on signoff/pending. The power figures rest on the
  kit's typical SRAM views and are estimates.
* The mutants check catches 25 of 30 with the extra testbenches (83.3%,
  26 asked) and 24 of 30 (80%) with the locked testbench alone, which is
  the figure that binds at a release; signoff/pending lists it. Survivors
  19 and 25 change only the BIST pins of one SRAM. Survivor 19, the BIST
  clock inverted at site 3's skip-map SRAM, was caught before the rst_n
  repair only because the asynchronous reset stopped that SRAM one access
  later in a stopped MBIST run; with the core reset on a clock edge every
  SRAM stops at the same access, and March C- never reads two different
  values in a row, so no testbench run shows it
  (runs/r29_rtl_repairs_layout.rst, section 5). A checker bound into the
  kit's SRAM models, holding each BIST clock pin to its functional clock
  pin and each BIST access to exactly one of its write and read enables,
  failed both 19 and 25 on the check's mutated design of the repaired RTL,
  and passed every extra bench run without a mutant; it reaches inside the
  design under test, which a testbench may not do, so it is not used.
  Survivors 2, 8 and 11 are below.
* ECO rounds, as seen in runs R20 to R24 (runs/r22_r23_release_2_0.rst):
  - `repair_antennas` destroys the wires of each net that it gives a
    diode, and the round routes those nets again whole. Over the program
    SRAM that stalled R19's and R20's rounds; the rounds now take 0.8 of
    Metal4 off over the SRAMs and end incremental global routing with
    `-allow_congestion` (E20h, R23, R24 closed in 5 to 8 passes a round).
  - A net that keeps its wires keeps them as they were: in trial E20g
    detailed routing left 233 new diodes unjoined without a marker.
  - The legalizer, with every unchanged cell locked, takes a resized cell
    that finds no gap beside it up to 181 um away (R23: a register, whose
    clock pin then failed sign-off's clocks check at 282.54 ps). Such
    cells now get their old size and place back. New buffers are still
    placed where the legalizer finds room: in R24 one slew buffer landed
    171 um from its driver, where the next round's extraction judged it.
  - A trial round at 4 threads stopped once with the Tcl error `invalid
    command name "sere"` inside `detailed_route`'s post-processing; it
    did not recur, and its cause is not known.
  - The route stage's antenna repair now puts diodes only (1,479 in R23):
    jumpers live in the guides alone, and R20's detailed routes broke the
    rule on 116 nets against R23's 25 and R24's 34.
* Survivors 2, 8 and 11 of the mutants check (a FIFO level and a strobe
  column without their reset, and a CAM gate enable's reset term stuck)
  change no output as far as can be reasoned: the clock gates are open in
  reset, so each register is loaded again from reset values, or it is
  read only behind a valid bit, before any output uses it. The check's
  proof stops undecided within its time, so they count as survivors.
* The extra testbench's tccs run failed from some random starts because
  the testbench lowered spi_cs_n and rst_n together at power-up, so the SPI
  frame reset (rst_n high and spi_cs_n low) was low from time zero and a
  two-state simulation never cleared the frame's edge count. spi_cs_n now
  falls first, and the run passes from random starts 1 to 20 where the
  collar assertion below does not stop it first. The locked testbench has
  the same power-up sequence, so its first SPI frame is exposed in the same
  way from a random start in a two-state simulator.
* A run of the locked testbench from random initial values fails a collar
  assertion at the first clock edge, before the reset has acted, because
  the bench holds the reset low from time zero. It was tried as an extra
  bench to reach the reset survivors and taken out again.
* The specification's 10 pF board load on the 32 DQ pads and ports and on
  spi_miso lies past the 10 pF end of those pads' delay tables (10.39 and
  10.25 pF with the pads' own pins). This is the one row in
  signoff/pending, and the kit has no such pad characterized further. The
  site control outputs, irq and tap_tdo are within their tables and pass.
  Release 1.0 was made with it open and is not signed off.
* Two causes behind the antenna work are not removed, only handled: the
  router's markers against the supply shapes along the program SRAM, which
  make a large ECO change unroutable (trial T5, runs/r11_eco_trials.rst),
  and long signal nets on TopMetal1 across the die's centre, which each
  detailed routing can move into breaking the rule. R12's and R13's rounds
  ended at zero antenna nets; that is a result of few changes, not a
  guarantee. ECO 1 closes the SRAM's outline to its own global routes
  (runs/eco1_run.rst, trial E0), and gives the gates of long release nets
  that gain a pin their diodes before routing, so that E6 to E8 and R15
  needed no antenna round.
* The lock check compares the checkout's locked files with a lock kept
  beside the project's working folder. R15's clean clone lay in another
  folder, so there the check reported itself not applicable in both runs,
  and R15's release 1.0 run counts 27 checks passed where R13's, whose
  clone found the lock, counted 28. Run in the working checkout at
  51eef25, `signoff run --only lock` passes for both configurations.

Seen and left alone, each stated in doc/interface.rst:

* A rst_n pulse that holds no rising clk edge does not reset the core,
  while it does reset the SPI logic; section 4.1 asks for a pulse that
  holds a rising edge.
* A set-block, set-page or DELAY 0 issued at the edge where a WAIT or DELAY
  ends costs one idle bus cycle (sections 3.2 and 3.6); deciding the
  timer's end a cycle earlier would lengthen a path that its compare
  registers keep short.

## RTL freeze

The RTL was frozen at commit c2b46e1, with the outline of run P6: core
2,026.08 um square, die 2,766.96 um, 56.2% starting utilization. It changed
once after the freeze, at commit fdca46f, because the sign-off run on R7
(runs/signoff_r7.rst) showed two structures that layout could not close: the
reset release now comes from a flop in each unit, and register reads are
pipelined at their sources (doc/specification.rst section 9.7). Sign-off's
count of synthesized cells went from 41,406 (R7) to 42,239 (R9), and the flops
from 5,898 to 6,316. The outline stays as frozen (CORE_SIDE in
flow/config.mk).

## Using it

Tools: the `signoff` command (the project's sign-off, required), Yosys with
read_slang, OpenROAD and OpenROAD-flow-scripts, Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` needs the Debian
package rumur.

| Command | Does |
|---|---|
| `make ci` | the landing checks: `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement, `signoff run --early` on the placed database, the floorplan check, the SRAM inputs against the core reset (`make memory-reset memory-reset-bad`) and the own TM2.bR deck on its bad layout (`make tm2-space-bad`) |
| `make signoff` | release 2.3 from an empty build folder to the filled GDS, then the full sign-off run (`signoff/frogmouth.toml`, with `--record`) and the own checks side by side; in a checkout of 51eef25 it builds release 1.0 and ECO 1 and signs off both |
| `make report` | synthesis, floorplan, scan replacement, power grid and placement, with the placed figures in build/flow/reports/place.txt |
| `make stitch scan-report scan-sim` | scan chains stitched by placement, the chain balance report, and the shift simulation on the stitched netlist |
| `make cts route eco final gds` | clock tree and its repair, routing, the ECO rounds on the extracted wires, fill cells and final views, and the sealed, filled GDS; each routed stage is extracted in a session of its own |
| `make own-checks` | utilization and outline, chain balance, shift and capture simulations, four-state reset simulation, gate-level MBIST with and without a stuck cell in each kind of SRAM, the clock-gate simulation on the RTL and the final netlist (`make clock-gates-sim`), the share of flops behind a gate (`make gated-flops`), core-domain skew, hold-buffer area and the SRAM inputs against the core reset (`make memory-reset`) |
| `make own-checks-bad` | each of those checks run on its kept bad input, which it must refuse, and the own TM2.bR deck (rules/tm2_wide_space.drc, run by sign-off's drc check) on a drawn layout with one broken pair (`make tm2-space-bad`) |
| `make views views-check` | the hand-off views (GDS, netlists with and without physical cells, LEF, Liberty at slow, typical and fast, SPEF at slow, typical and fast, one SDC per mode) in build/flow/views, each read back; `make views-check-bad` must refuse a missing Liberty |
| `make manifest LAYOUT_RUN=NAME` | runs/release_1.0_manifest.txt, the sha256 of every view with the commit and the run (scripts/release_manifest.py); `make manifest-bad` must refuse a missing LEF |
| `make pinout` | doc/pinout.rst from the final database |
| `make test-logs` | runs/scan_capture.log and runs/mbist_gate.log from the last simulations, whose headers name LAYOUT_RUN and the commit |
| `make picture routed-picture` | runs/placed.png and runs/routed.png |
| `make model` | the Murphi protocol models (not in CI) |
| `signoff run signoff/frogmouth_power_func.toml --only power` | power at the functional workload (test=workload, 130 to 450 us, inside its data phase); `-D flow=FOLDER` measures another build |
| `scripts/power_breakdown.py RUN` | power by group and by unit from a sign-off run's power check |

The rest of this section describes releases 1.0 and 1.1, whose commits
carry the ECO 1 targets. `make signoff` for release 1.0 alone completed as one command from an empty
build folder in runs R12 (a clean clone of 4446b00, 10,549 s on 8 threads)
and R13 (a clean clone of a21d4cd). `make views views-check`, `make manifest`,
`make test-logs` and `make routed-picture` were run on R13's build
afterwards: the views' checksums and the scan and MBIST logs in this
repository are R13's. runs/routed.png and runs/placed.png are run R46's (release 2.3, written
by `make routed-picture picture` on R46's build; the site 1 and site 3
FIFO SRAMs, left and right in the third row from the top, face south),
doc/pinout.rst was written from R46's final database (`make pinout
PINOUT_SOURCE=...`), runs/release_2.3_manifest.txt holds the checksums of
release 2.3's views (`make views views-check views-check-bad` and `make
manifest RELEASE=2.3 LAYOUT_RUN=R46` on R46's build after its sign-off run;
the clone's only change then was the runs/signoff.csv that the run had
recorded), runs/release_2.2_manifest.txt those of
release 2.2's views (`make views views-check views-check-bad` and `make
manifest RELEASE=2.2 LAYOUT_RUN=R43` on R43's build after its sign-off run;
the clone's only change then was the runs/signoff.csv that the run had
recorded), runs/release_2.1_manifest.txt those of release 2.1's views
(the same commands with RELEASE=2.1 LAYOUT_RUN=R41 on R41's build), and
runs/release_2.0_manifest.txt holds the checksums of release
2.0's views, made by `make views views-check` and `make manifest
RELEASE=2.0 LAYOUT_RUN=R31` on R31's build after its sign-off run (the
clone's only change then was the runs/signoff.csv that the run had
recorded). The present `make signoff` of release 1.1, which adds
ECO 1, completed as one command from an empty build folder in run R15 (a
clean clone of 51eef25, `make signoff SIGNOFF_JOBS=6`, exit status 0 after
10,272 s on a machine of the same kind, 15 cores and 48 GB): release 1.0 to
its GDS in 1 h 36 min, with R13's netlist and figures, ECO 1 to its GDS in
25 minutes, with E8's netlist and figures, and the two sign-off runs and
both sets of own checks side by side in about an hour
(runs/eco1_run.rst, section 9). The release 1.1 logs
runs/eco1_scan_capture.log and runs/eco1_mbist_gate.log are run E8's, on the
same final netlist (sha256 beff93a177b8e576). The GDS and
the SPEFs of releases 1.0 and 1.1 record the time they were written, so
their checksums differ between two builds of the same layout; those of the
netlists, the LEF, the Liberty views and the SDCs do not. From release 2.0
the GDS is written without timestamps (flow/fill.py), and from 8af186b the
routers get every net's pins in name order, so two builds of one commit
give one GDS (runs R28 and D5, runs/r26_r28_reproducible_gds.rst; R31 and
D8, runs/r31_release_2_0.rst). The SPEFs still record the time they were
written. Builds of earlier commits of release 2.0 (R24 to R27) each gave a
layout of its own.

The test command is `make ci`. `build/` holds every result and is not
committed; each stage is redone only when the content of its inputs changes.

## Documents

| File | Content |
|---|---|
| doc/specification.rst | architecture, cycle budgets, clocks, resets, modes, floorplan, clock tree and routing, power and the derivation of sizes and margins |
| doc/interface.rst | pins, bus operations, instructions, registers, records and what happens where requests meet |
| doc/power.rst | release 2.0's clock gating: release 1.1's power breakdown, the gates, test, clock tree, enable timing, mode changes and targets |
| doc/design_review.rst | the review findings, their fixes and the runs that cover them |
| doc/integration.rst | supplies, reset sequences, test access, MBIST and scan protocols, board budgets and the open misses, for chip integration and the test floor |
| doc/pinout.rst | every pad with its side, position, cell and use in each mode (generated by scripts/pinout.tcl) |
| doc/protocol_model.rst | the Murphi models of the broadcast and catch-up protocol |
| runs/runs.rst | the table of flow runs, with a record of each |
