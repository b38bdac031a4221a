=====================
Frogmouth-PBC runs
=====================

Each run of the flow that decided something is listed below, with the commit
it ran on and the stage it reached. Slack is at the slow corner (1.08 V,
125 C) with 5% derates and 0.3 ns setup uncertainty. Until the clock tree is
built, clocks are ideal, so port paths that rely on the tree's insertion delay
are given apart from register-to-register paths. Cell area excludes macros and
pads.

======  =========  ==========  =============  ============  =========  ========  =====  ===========  ========================================
Run     Commit     Stage       WNS (ns)       TNS (ns)      Hold (ns)  Overflow  DRC    Area (um2)   Record
======  =========  ==========  =============  ============  =========  ========  =====  ===========  ========================================
P1      53dd075    placement   -3.70          -1137.0       n/a        n/a       n/a    634,728      p1_first_placement.rst
P2      529dfe5~   placement   -3.34          -500.8        n/a        n/a       n/a    645,235      p3_site_phase_and_config.rst
P3      529dfe5    placement   -2.38 (ports)  -65.6         n/a        n/a       n/a    661,459      p3_site_phase_and_config.rst
                               +0.06 (reg)
P4      c2b46e1    placement   -2.29 (ports)  -63.8         n/a        n/a       n/a    658,983      p4_placement_and_stitch.rst
                               +0.00 (reg)
P5      b2a3293    placement   -2.42 (ports)  -65.4         n/a        n/a       n/a    657,992      p5_floorplan_for_56_percent.rst
                               +0.16 (reg)
P6      e46ad4a    placement   -2.23 (ports)  -63.9         n/a        0 (GR*)   n/a    658,722      p6_floorplan_routable.rst
                               +0.07 (reg)
C0      529dfe5    CTS probe   -1.12 (TDO)    n/a           n/a        n/a       n/a    n/a          c0_clock_tree_probe.rst
                               -0.07 (reg)
C1      529dfe5    CTS         +0.02 (reg)    n/a           +0.04      n/a       n/a    721,841      c1_clock_tree_stage.rst
                               -11.3 (SCD)
C2      048111f    CTS         +0.018         0.00          +0.044     n/a       n/a    722,316      c2_clock_tree_p6.rst
R1      048111f    route       +0.011 (GR)    0.00 (GR)     -0.276     0         1941*  725,816      r1_route_unadjusted.rst
                                                            (slow GR)
R3      23c38f0+   route       +0.015 (GR)    0.00 (GR)     -0.132     0         151*   n/a          r3_r5_route_hotspot.rst
                                                            (slow GR)
R5      23c38f0+   route       +0.006 (GR)    0.00 (GR)     -0.003     0         388*   n/a          r3_r5_route_hotspot.rst
                                                            (slow GR)
R6      723cb51    route       +0.015 (GR)    0.00 (GR)     +0.040     0         0      726,805      r6_route_first_pass.rst
R7      3b5e25e    GDS         -2.452 (ext)   -117.0 (ext)  -0.134     0         0      726,805      signoff_r7.rst
                               -3.50 (so)                   (slow)
R9      81b3fc9+   GDS         +0.281 (ext)   0.00 (ext)    +0.011     0         0      760,567      r9_r10_closure.rst
                               -0.649 (so)    -4.7 (so)     +0.011 so            5 so
R10     94ac50d    ECO         +0.247 (ext)   0.00 (ext)    -0.013     0         0      760,206      r9_r10_closure.rst
                   (stopped)
R11     d2f3df7    GDS         +0.068 (ext)   0.00 (ext)    +0.037     0         0      767,315      r9_r10_closure.rst
R12     4446b00    GDS         +0.078 (ext)   0.00 (ext)    +0.035     0         0      772,590      r12_release_run.rst
                               +0.078 (so)                  +0.035 so            0 so
R13     a21d4cd    GDS         +0.078 (ext)   0.00 (ext)    +0.035     0         0      772,590      r13_release_1_0.rst
                               +0.078 (so)                  +0.035 so            0 so
E0      e5daa2f    ECO 1       n/a            n/a           n/a        0         2      n/a          eco1_run.rst
                   (stopped)
E1      327592e    ECO 1       -0.463 (ext)   -0.56 (ext)   +0.035     0         0      n/a          eco1_run.rst
                   (stopped)
E2      2a9fff3    GDS         +0.078 (ext)   0.00 (ext)    +0.035     0         0      773,143      eco1_run.rst
E3      c5b7e3f    ECO 1       +0.078 (ext)   0.00 (ext)    +0.035     0         0      n/a          eco1_run.rst
                   (patch)
E4      fafb0e0    GDS         +0.078 (ext)   0.00 (ext)    +0.035     0         0      773,143      eco1_run.rst
E5      3d634f7    GDS         +0.078 (ext)   0.00 (ext)    +0.035     0         0      773,170      eco1_run.rst
E6      4209291    GDS         +0.078 (ext)   0.00 (ext)    +0.035     0         0      773,170      eco1_run.rst
                               +0.078 (so)                  +0.035 so            0 so
E7      ef35e45    GDS         +0.078 (ext)   0.00 (ext)    +0.035     0         0      773,170      eco1_run.rst
                               +0.078 (so)                  +0.035 so            18 so
E8      51eef25    GDS         +0.078 (ext)   0.00 (ext)    +0.035     0         0      773,170      eco1_run.rst
R14     d2d334c    GDS, then   +0.078 (ext)   0.00 (ext)    +0.035     0         0      772,590      eco1_run.rst
                   ECO 1
                   (stopped)
R15     51eef25    GDS and     +0.078 (ext)   0.00 (ext)    +0.035     0         0      772,590      eco1_run.rst
                   ECO 1 GDS   +0.078 (so)                  +0.035 so            0 so   773,170
R16     f752663    ECO 1 GDS   +0.078 (ext)   0.00 (ext)    +0.035     0         0      773,170      r16_release_1_1_rebuild.rst
L20     3b45284    route (GR   -0.113 (GR)    -0.11 (GR)    +0.015     0         n/a    744,973      l20_first_gated_layout.rst
                   repair)     +0.403 (reg)
L21     78b7fb7    route       +0.088 (ext)   0.00 (ext)    +0.004     0         0      716,390      l21_gate_clones.rst
L22     06c9181    route (GR   +0.023 (GR)    0.00 (GR)     +0.024     0         n/a    712,798      l21_gate_clones.rst
                   repair)
R17     06c9181,   route; ECO  +0.089 (ext)   0.00 (ext)    +0.013     0         0      712,816      r17_release_2_0.rst
        c631c9e    not closed
L23     3f1b1d6    route (GR)  n/a            n/a           n/a        129       n/a    716,525      r18_r20_release_2_0.rst
R18     6816ac5    route (DR   +0.023 (GR)    0.00 (GR)     +0.048     0         2      734,126      r18_r20_release_2_0.rst
                   stopped)
L24     7a7957a    route (GR   +0.023 (GR)    0.00 (GR)     +0.053     0         n/a    730,086      r18_r20_release_2_0.rst
                   repair)
R19     7a7957a    route; ECO  +0.080 (ext)   0.00 (ext)    +0.015     0         0      730,086      r18_r20_release_2_0.rst
                   stopped
L25     ade2dab~   CTS         n/a            n/a           n/a        n/a       n/a    n/a          r18_r20_release_2_0.rst
L26     ade2dab~   CTS repair  +0.019         0.00          +0.040     n/a       n/a    701,365      r18_r20_release_2_0.rst
R20     ade2dab    route; ECO  +0.068 (ext)   0.00 (ext)    +0.014     0         0      717,392      r18_r20_release_2_0.rst
                   stopped     +0.068 (so)                  +0.014 so
L27     febbbeb~   route (GR   +0.023 (GR)    0.00 (GR)     +0.063     0         n/a    717,038      r18_r20_release_2_0.rst
                   repair)
E20d    ade2dab    ECO (2      n/a            n/a           n/a        0         739    n/a          r18_r20_release_2_0.rst
                   passes)
E20e    425ebae~   ECO (2      n/a            n/a           n/a        0         527    n/a          r18_r20_release_2_0.rst
                   passes)
R21     8b989a2,   route; ECO  +0.076 (ext)   0.00 (ext)    +0.028     0         0      717,024      r18_r20_release_2_0.rst
        425ebae    stopped
L28     b6dda14~   route (GR   +0.023 (GR)    0.00 (GR)     +0.059     0         n/a    718,809      r18_r20_release_2_0.rst
                   repair)
R22     b6dda14    route       n/a            n/a           n/a        n/a       n/a    n/a          r22_r23_release_2_0.rst
                   stopped
E20f    ea7ad64+   ECO (2      n/a            n/a           n/a        0         726    n/a          r22_r23_release_2_0.rst
                   passes)
E20g    ea7ad64+   ECO         n/a            n/a           n/a        0         0      n/a          r22_r23_release_2_0.rst
E20h    94613f9~   ECO         n/a            n/a           n/a        0         0      n/a          r22_r23_release_2_0.rst
R23     ea7ad64,   sign-off    +0.066 (ext)   0.00 (ext)    +0.033     0         0      720,117      r22_r23_release_2_0.rst
        94613f9    (FAIL)      +0.066 (so)                  +0.033 so
R24     6976a41,   sign-off    +0.066 (ext)   0.00 (ext)    +0.047     0         0      719,377      r22_r23_release_2_0.rst
        d9b98a7    (OPEN)      +0.066 (so)                  +0.047 so
R25     d9b98a7    sign-off    +0.066 (so)    0.00 (so)     +0.038 so  0         0      n/a          r22_r23_release_2_0.rst
                   (OPEN)
R26     008604e    sign-off    +0.066 (so)    0.00 (so)     +0.046 so  0         0      n/a          r26_r28_reproducible_gds.rst
                   (OPEN)
R27     008604e    sign-off    +0.066 (so)    0.00 (so)     +0.041 so  0         0      n/a          r26_r28_reproducible_gds.rst
                   (OPEN)
D1      008604e    CTS (x2)    n/a            n/a           n/a        n/a       n/a    n/a          r26_r28_reproducible_gds.rst
D2      6c80564    CTS (x2)    n/a            n/a           n/a        n/a       n/a    n/a          r26_r28_reproducible_gds.rst
D3      6c80564+   CTS (x2)    n/a            n/a           n/a        n/a       n/a    n/a          r26_r28_reproducible_gds.rst
D4      f290fba    CTS (x2)    n/a            n/a           n/a        n/a       n/a    n/a          r26_r28_reproducible_gds.rst
D5      8af186b    GDS         +0.074 (ext)   0.00 (ext)    +0.030     0         0      717,475      r26_r28_reproducible_gds.rst
R28     8af186b    sign-off    +0.074 (ext)   0.00 (ext)    +0.030     0         0      717,475      r26_r28_reproducible_gds.rst
D6      ea6bf1c    final       +0.074 (ext)   0.00 (ext)    +0.030     0         n/a    717,475      r29_rtl_repairs_layout.rst
E29     29aa050    final       +0.074 (ext)   0.00 (ext)    +0.032     0         n/a    716,790      r29_rtl_repairs_layout.rst
R29     2f6fed1    sign-off    -0.016 (so,    0.00 (so)     +0.040 so  0         0      721,286      r29_rtl_repairs_layout.rst
                   (FAIL)      fast)
R30     2f6fed1,   sign-off    +0.008 (so)    0.00 (so)     +0.043 so  0         0      721,307      r29_rtl_repairs_layout.rst
        bf0850e    (OPEN)
R31     9017217    sign-off    +0.008 (so)    0.00 (so)     +0.043 so  0         0      721,307      r31_release_2_0.rst
                   (OPEN)
D8      9017217    GDS         +0.008 (ext,   0.00 (ext)    +0.043     0         n/a    721,307      r31_release_2_0.rst
                               fast)
R32     13554be    route       -11.3 (CTS,    n/a           n/a        131       n/a    n/a          r33_release_2_1.rst
                   (stopped)   SCD)
D9      13554be    route       -11.3 (CTS,    n/a           n/a        131       n/a    n/a          r33_release_2_1.rst
                   (stopped)   SCD)
R33     4261d83    final       -0.083 (ext,   n/a           +0.047     0         n/a    726,832      r33_release_2_1.rst
                               fast)
D10     4261d83    final       -0.083 (ext,   n/a           +0.047     0         n/a    726,832      r33_release_2_1.rst
                               fast)
E34a    b91b9e9    ECO         -0.295 (ext,   n/a           +0.047     0         n/a    n/a          r33_release_2_1.rst
                   (stopped)   fast)
E34b    16c2a28    ECO         -0.029 (ext,   n/a           +0.047     0         n/a    n/a          r33_release_2_1.rst
                   (stopped)   fast)
R34     1cdb334    ECO         -0.224 (ext,   n/a           +0.047     0         n/a    n/a          r33_release_2_1.rst
                   (crash)     fast)
R35     0829273    sign-off    -0.083 (so,    n/a           +0.047 so  0         0      726,832      r33_release_2_1.rst
                   (FAIL)      fast)
X1      fbfa822    CTS         +0.019         0.00          +0.044     n/a       n/a    712,000      r36_release_2_1.rst
R36     fbfa822    ECO         -1.445 (ext)   -2.03 (ext)   -0.044     0         0      740,041      r36_release_2_1.rst
                   (stopped)
D11     fbfa822    ECO         -1.445 (ext)   -2.03 (ext)   -0.044     0         0      740,041      r36_release_2_1.rst
                   (stopped)
R37     155aacd    ECO         -1.445 (ext)   -2.03 (ext)   -0.044     0         344    n/a          r36_release_2_1.rst
                   (stopped)
R38     31571be    ECO         -0.517 (ext)   n/a           -0.011     0         0      740,422      r36_release_2_1.rst
                   (stopped)
R39     633383a    ECO         -0.272 (ext)   -0.27 (ext)   +0.001     0         0      740,462      r36_release_2_1.rst
                   (crash)
D12     633383a    ECO         -0.272 (ext)   -0.27 (ext)   +0.001     0         0      740,462      r36_release_2_1.rst
                   (crash)
X5      6572a02    ECO         -0.302 (ext)   n/a           +0.020     0         0      n/a          r40_release_2_1.rst
                   (stopped)
X6      64f68a1    route       -0.83 (GR,     n/a           n/a        0         n/a    n/a          r40_release_2_1.rst
                   (stopped)   B_MEN)
X7      8fa87cd    CTS         +0.019         0.00          n/a        n/a       n/a    n/a          r40_release_2_1.rst
R40     eba048c    sign-off    +0.0888 (so)   0.00          +0.031 so  0         0      727,068      r40_release_2_1.rst
                   (FAIL)
D13     eba048c    GDS         +0.089 (ext)   0.00          +0.031     0         0      727,068      r40_release_2_1.rst
X8      8fa87cd    ECO 1       n/a            n/a           n/a        0         0      n/a          r40_release_2_1.rst
R41     8fa87cd    sign-off    +0.0899 (so)   0.00          +0.031 so  0         0      727,489      r40_release_2_1.rst
                   (OPEN)
D14     8fa87cd    GDS         +0.090 (ext)   0.00          +0.031     0         0      727,489      r40_release_2_1.rst
R42     29ee6dd    sign-off    +0.0750 (so)   0.00          +0.034 so  0         0      721,039      r42_release_2_2.rst
                   (OPEN)
R43     23c2f12    sign-off    +0.0750 (so)   0.00          +0.034 so  0         0      721,039      r42_release_2_2.rst
                   (OPEN)
R44     0953c1c    GDS         +0.075 (ext)   0.00          +0.034     0         2      721,039      r44_release_2_3.rst
R45     7cb8d64    sign-off    +0.0782 (so)   0.00          +0.034 so  0         0      720,823      r44_release_2_3.rst
                   (OPEN)
R46     f54621e    sign-off    +0.0782 (so)   0.00          +0.034 so  0         0      720,823      r44_release_2_3.rst
                   (OPEN)
======  =========  ==========  =============  ============  =========  ========  =====  ===========  ========================================

A commit with ``+`` is that commit with the working-tree changes that the
run's record lists. E0 to E8 are ECO 1 on R13's routed (E0) and final (E1 to E8)
databases; their DRC figure is the patch stage's router markers, and "so"
the sign-off run's (E7: 18 Metal1 spacing markers between release wires and
new cells). R14 and R15 are ``make signoff`` in clean clones: R14 built
release 1.0 and stopped in ECO 1 (an older recipe, then the machine's
shutdown); R15 built release 1.0 as R13 and ECO 1 as E8, and ran both
sign-off runs (runs/eco1_run.rst, section 9). R3's and R5's DRC figures are the markers
left when the second detailed routing, after antenna repair, was stopped. R17
ran on 06c9181 up to its route stage and on c631c9e from its ECO stage;
its figures are the route stage's on the extracted wires. L25 and L26 ran
the tree stage on ade2dab's recipe in the working build before it was
committed (L25 with only the loaded gates buffered). R18 and R19 stopped in
detailed routing: R18's route stage after 59 passes, R19's first ECO round
when one routing worker had run alone for 50 minutes. R20's "so" figures
are sign-off's slack check on its routed database, and L27 ran
febbbeb's flow (the same as 8b989a2's) in the working build before it was
committed. E20f and E20g ran on ea7ad64 with an ECO round of their own
(r22_r23_release_2_0.rst, section 3), E20h on 94613f9's round before it was
committed; E20g's routing closed but left its diodes unjoined. R23 ran on
ea7ad64 up to its route stage and on 94613f9 from its ECO stage, and R24 on
6976a41 up to its first ECO round and on d9b98a7 from the ECO stage.
D runs repeat the stages from the clock tree on in clones whose build
folder held R26's databases up to scan stitching (r26_r28_reproducible_gds.rst);
"x2" marks two runs side by side, and D3 ran with a print of one net's pin
order after each section of the tree stage. D5 and R28 wrote one GDS; R28's
figures here are its final stage's; its sign-off run ended OPEN on the pad
load, and its own core skew check failed (0.771 ns).
D6 is ``make final`` of ea6bf1c in a clean clone, which gave R28's final
figures and skew to the register; E29 is 29aa050's ECO rounds and final stage
on D6's routed database. R29's slow-corner setup is +0.073 ns and its fast
miss is stage1_port's recovery. R30 is a second clean clone of 2f6fed1, whose
routed database equals R29's byte for byte, with the ECO rounds, final stage
and GDS at bf0850e, then ``make signoff`` on that build (OPEN on the pad
load and the mutants check).
R31 is ``make signoff`` of 9017217 (bf0850e's RTL and flow) in a clean
clone, and D8 the same commit's GDS in a second clone beside it; both wrote
R30's final database and GDS byte for byte.
R32 and D9 (``make signoff`` and ``make gds`` of 13554be in clean clones)
stopped in their route stage on 131 global-routing overflows, behind a
scan chain that began on an SCK flop; R33 and D10 (4261d83) wrote one routed
database and were stopped at their final stage, which missed setup at the
fast corner on the reset synchronizer's first stages.
E34a, E34b and R34 ran R33's routed database through changes of the ECO
rounds that were taken back at 0829273; their figures are the last round
start's. R35 is ``make signoff`` of 0829273 on D10's databases, equal to
R33's, in D10's clone.
X1 ran the stages from placement to the tree at fbfa822 in a scratch build
folder from D9's synthesized database; R36 and D11 are ``make signoff`` and
``make gds`` of fbfa822 in clean clones, stopped in their first ECO round,
whose routing did not close; their figures are the route stage's. R37 and
R38 ran on in R36's clone from its routed database; R38's figures are its
third ECO round's start, R39's and D12's (633383a, D12 in D11's clone) their
fourth's, where repair_timing stopped both.
X5 ran R39's fourth to seventh ECO rounds in a scratch build folder with
6572a02's round; its figures are the seventh round's start. X6 ran the
route stage of 64f68a1 on R36's tree database up to detailed routing, and
X7 the tree stage's repair of 8fa87cd on R40's tree database. R40 and D13
are ``make signoff`` and ``make gds`` of eba048c in clean clones, side by
side, with equal routed databases and GDS files. X8 ran one ECO round of
8fa87cd on R40's routed database. R41 and D14 are ``make signoff`` and
``make gds`` of 8fa87cd in clean clones, side by side, with equal routed
databases, GDS files and views (but one SPEF header's date); R41 is release
2.1's layout run.
R42 and R43 are ``make signoff`` of 29ee6dd and of 23c2f12, which adds
only a testbench run, in clean clones side by side. They built one layout
byte for byte; R43 is release 2.2's layout run.
R44 is ``make gds`` of 0953c1c with NUM_CORES=4 in a clean clone, whose
GDS equals R43's byte for byte. Its DRC figure is sign-off's drc with the
own TM2.bR deck, which marks the core ring twice there; R43's sign-off run,
without the deck, counted none on the same GDS (r44_release_2_3.rst,
section 1).
R45 and R46 are ``make signoff`` of 7cb8d64 and of f54621e, which adds only
the own deck, in clean clones side by side. They built one layout byte for
byte; R46 is release 2.3's layout run.
R7 is R6's routed database taken through the ECO stage with no rounds
(``ECO_ROUNDS=0``), the final stage and the GDS. R9 ran synthesis to routing
at 81b3fc9 with the tree stage's buffers for registers across an SRAM (then
committed as 2a6398e), and its final stage and GDS at 8df789a from the routed
database, its ECO round having stopped. From R9 on, "ext" figures are the
stage's own extraction scaled as sign-off scales it; R9's and R10's were read
without the port loads (r9_r10_closure.rst, section 3), and with them R9's
route reads -0.649 ns. R9's and R12's DRC figures are sign-off's marker counts, and "so" marks
a sign-off figure. R12 is ``make signoff`` in a clean clone with an empty
build folder; the ECO trials on R11's database between R11 and R12 are in
r11_eco_trials.rst. "GR" figures are on
global-route parasitics, "ext" on the stage's own
extraction, "signoff" from the sign-off run's extraction at maximum RC.
Run P2 ran on the working tree between the two commits, with the per-site
phase flops and unkept configuration copies. The overflow marked GR* is from a
global route of the same floorplan on an earlier synthesis, without the clock
tree (p6_floorplan_routable.rst); P5's floorplan overflowed 204 edges there.
