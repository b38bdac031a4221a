=================================
Frogmouth-PBC design review
=================================

The plan was reviewed before design work by reviewers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and recomputed its budgets. A second review of the plan against the
requirements followed with five more cases (R-1 to R-5). The plan was fixed for
every case that held, and the specification and interface documents carry the
fixes.

1. Findings
===========

The table below gives each finding, its failing case, severity, the fix, and
the testbench run or flow run that covers it. A run named test=NAME is a run of
the chip testbench.

======  ========  ====================================================  =================================================  ===========================
ID      Severity  Failing case                                          Fix                                                Covered by
======  ========  ====================================================  =================================================  ===========================
DR-1    serious   During a page read every FIFO reaches the             The stall holds the broadcast register and the     test=stalls (per-site
                  watermark at each wait for ready. The site stages     sequencer as well as gating the site input         scoreboard), Murphi
                  refused operation N while the broadcast register      stages.                                            scheduler model
                  reloaded, so N was lost on all four sites.
DR-2    serious   Codeword end took a bus cycle, so a 16 KB page gave   Codeword end is a flag on the last data byte, and  test=workload,
                  199.8 MB/s, and a window over two pages 192.4.        the figure is taken per site over its data phase.  goal bench_throughput_mbps
DR-3    minor     An operation and its skip tag needed 33 bits in a     The operation is 31 bits and bit 31 holds the      test=skip (skip while the
                  32-bit FIFO word.                                     tag.                                               site lags)
DR-4    serious   A returned byte is late, so after a re-read the die   The site saves position, column and scrambler      test=reread
                  column was at the next codeword while the FIFO head   state at each codeword start and rewinds, with a
                  was one or two bytes on.                              column change, after the re-read.
DR-5    minor     The pin map was applied before the FIFO, so re-read   The map is applied at the port output register     test=reread (a different
                  commands went out unmapped (05h reached the die as    for every source.                                  map on every site)
                  84h with DQ0 and DQ7 swapped).
DR-6    serious   LOG3, PROG and LOG1 in one row need 2,353 um on a     East and west columns carry their narrow skip      floorplan check
                  2,030 um core.                                        maps at the program SRAM's level.                  (scripts/check_floorplan.py),
                                                                                                                           first placement run
DR-7    serious   The pads' Liberty capacitance limits (0.7 to 2.6 pF)  The pads' outside pins are listed under            sign-off timing,
                  lie below the 10 pF board load.                       [[timing.macro_pin]] and held to their tables.     electrical check
DR-8    serious   Averaged over a whole MBIST run, the SRAM power is    The power window is the first 512 cycles, in       test=mbist figures, power
                  about 60% of the all-active load.                     which all 13 SRAMs are accessed every cycle.       and ir checks
DR-9    serious   An asynchronous rst_n release left two possible       The release is timed as a synchronous input and    test=resets (first even
                  alignments of the port phase with the board.          the first bus edge follows it by a stated count.   phase)
DR-10   serious   MBIST could start over live traffic and leave March   A request is refused unless the sequencer is idle  test=mbist
                  data in use.                                          and every FIFO is empty; function resumes only
                                                                        after a core reset and reload.
DR-11   serious   rst_n in mid SPI frame restarted the bit counter and  A frame is accepted only after spi_cs_n has been   test=resets
                  decoded the rest of the frame as a command.           high since the reset.
DR-12   serious   TAP-held MBIST and test-mode bits survived the core   The TAP only requests a run; the run flag is in    test=resets, four-state
                  reset and came up unknown with tap_trst_n high.       the clk domain; the board holds tap_trst_n low.    reset simulation
DR-13   serious   A second March pass for the FIFOs' port B gave        Each FIFO runs its own 8-bit sweep, port A then    test=mbist,
                  20,480 cycles, over the limit.                        port B, within the single-port sweep.              goal bench_mbist_cycles
DR-14   serious   The TDO half-cycle path had about 0.1 ns of margin.   TDO flops beside the pad, clocked through one      placed timing report,
                                                                        inverter outside the tree; TCK transition set.     sign-off timing
DR-15   minor     Macro orientations contradicted the LEF pin edge.     An orientation table in the specification.         floorplan check
DR-16   minor     Two 20 um rings 5 um apart need 47 um, not 40.        A 50 um gap, die about 2.79 mm.                    floorplan script, DRC
R-1     serious   1,024-byte codewords in a 256-entry FIFO with         An entry is freed once issued and every earlier    Murphi broadcast model,
                  entries freed only when their own codeword was        codeword is judged; the re-read regenerates its    test=workload, test=reread
                  judged deadlocked all four sites.                     codeword from saved state.
R-2     serious   A two-cycle timing of rst_n let a release near 10 ns  The release is timed as a single-cycle input with  sign-off timing (recovery
                  be sampled one core edge late, putting every port     no exception, on a first synchronizer flop whose   on u_reset), test=resets
                  10 ns out of step while timing signed off clean.      clock latency lands in the stable window.          (release at 2 and 10 ns)
R-3     serious   A site that lagged took the read confirm and the      A DELAY opcode counted at the port, a WAIT that    test=timeout, WAIT and
                  wait for ready back to back from its FIFO, and the    ignores rb_n for TWB bus cycles, and TCCS idle     DELAY testbench
                  wait passed before the die went busy.                 cycles after each re-read column change.           (wait_delay_tb)
R-4     serious   The command after a page's last strobe went out       An operation other than DIN waits until no byte    test=timeout, test=reread
                  while its bytes were still returning and before its   is outstanding and every codeword is judged.
                  codeword was judged.
R-5     minor     Failing columns could not be read out and the CAM     CAM entries are readable over SPI; CAM_CLEAR and   test=cam_logger
                  was never cleared, so overflow results depended on    the core reset clear entries and overflow.
                  the designer.
======  ========  ====================================================  =================================================  ===========================

The reviewers found these sound: the pad count per side (20, 21, 21, 21), the
macro area (1.70 mm2), the SRAM clock-to-output figures against 10 ns, the
16-entry stall margin, and the March C- count for the single-port memories.

2. Findings of the first full pass
==================================

The sign-off run on the first full layout (run R7, runs/signoff_r7.rst) was
read as a block owner would read it, and eight findings followed. The table
below gives each with its fix and the run that shows it closed, or "open"
where no judged run shows that yet. Two of the fixes changed the RTL after its
freeze, and R7's sign-off run is the report that called for them
(specification section 9.7).

======  ========  ====================================================  =================================================  ===========================
ID      Severity  Failing case                                          Fix                                                Covered by
======  ========  ====================================================  =================================================  ===========================
C-1     serious   The flow repaired on a wire estimate that read        Layer RC fitted to the kit's extraction rules      runs/rc_correlation.rst;
                  +0.015 ns on R7 where sign-off read -3.50 ns, so      (flow/layer_rc.tcl) and scaled for each corner as  R9's route read by the flow
                  long nets were left on buf_1 drivers.                 sign-off scales its extraction; every routed       and by sign-off (setup
                                                                        stage extracts the same way, and each mode is      -0.649 both, hold +0.011
                                                                        read after its scenes so that port loads hold.     both). R12 sign-off: slack
                                                                        ECO rounds repair slew and capacitance on the      105 of 105; no internal
                                                                        extracted wires (flow/electrical.tcl); the route   slew or capacitance miss
                                                                        stage's repair keeps 25% margins.                  (runs/r12_release_run.rst)
C-2     serious   Repair and hold fixing used the function mode         Ten scenes (five modes, slow and fast) are timed   R9 sign-off: hold met in
                  alone, so shift mode missed hold by 0.10 ns at the    and repaired from the clock tree on. shift.sdc     every mode and corner; R12
                  fast corner.                                          says why no case analysis removes D-pin paths.     sign-off: +0.035 ns
C-3     serious   One reset tree missed recovery by 0.48 ns, and the    Per-unit second reset stage, and register reads    test=resets, test=test_mode,
                  register read gathered from four sites across the     pipelined at their sources (RTL after freeze).     reset simulation; R9
                  die in one cycle (-3.50 ns).                                                                             sign-off: recovery and
                                                                                                                           register setup met
C-4     serious   ECO routing stopped with DRT-1010, and stages that    Extraction runs only in a session of its own on a  R9: no router marker and no
                  extracted before saving lost the router's patches     saved database, one ECO round a session; a round   minimum-area marker; R12:
                  (about 46,000 minimum-area markers).                  that does not close is set aside; the rounds take  four ECO rounds closed, a
                                                                        the route stage's global-routing adjustments.      fifth changed nothing; DRC
                                                                                                                           and routing pass
C-5     serious   119 nets broke antenna rules and were only checked.   ECO rounds put diodes at the sinks of the nets     R12 sign-off: antenna pass,
                                                                        that break the rule on the detailed routes, and    0 nets (97 after routing,
                                                                        beside each gate of a long net they route again;   then 17, 3, 1, 0 over four
                                                                        they run until one changes nothing.                rounds)
C-6     serious   Fill left Activ, Metal1 and Metal2 below their        flow/fill.py fills every layer to the kit's        R9 sign-off: no density,
                  global minimums and 800 um windows below 25%; 15      minimums; notches inside a net are closed in the   width or notch marker.
                  width and spacing markers had no cause given.         GDS; routed Metal1 keeps 0.1 um more from the      R12 sign-off: DRC clean; M1.e,
                                                                        SRAMs' edge rails.                                 TM2.bR gone in R11 and R12
C-7     minor     Two clock pins had 256 ps of slew at the typical      A register across an SRAM from its clock driver    R9 sign-off: 110 ps. R12:
                  corner against 150 ps.                                gets a buffer beside it in the tree stage, and a   sign-off clocks and slew
                                                                        clock buffer with a slow edge becomes buf_16.      pass; own skew 0.333 ns
C-8     minor     Catch-all rows in signoff/pending would hide a new    Rows whose items pass were removed; the one row    signoff/pending; R13's
                  miss.                                                 left names the 65 pins it covers (the 32 DQ pads,  capacitance reports: 65
                                                                        their ports and spi_miso's pad), the 22 pads       pins over, no internal pin
                                                                        that pass, and states that no internal pin is
                                                                        over.
======  ========  ====================================================  =================================================  ===========================

3. Review of ECO 1
==================

Before the RTL patch of ECO 1 (doc/eco1.rst), its plan was reviewed by a
reviewer who had no part in it and was given the requirements, the change
request and the plan. The cases were worked against the RTL and against
release 1.0's placed and clock-tree databases. The reviewer's brief had the
requirements' style paragraph left out, with a placeholder in its place, so
the findings were rewritten in the project's style before they were entered
below. The table below gives each finding, its fix and the test or run that
covers it.

======  ========  ====================================================  =================================================  ===========================
ID      Severity  Failing case                                          Fix                                                Covered by
======  ========  ====================================================  =================================================  ===========================
E-1     serious   The register file lies on both sides of the program   Two groups, placed below and above the SRAM by     ECO patch stage: global
                  SRAM. Placed at the centre of its pins, an enable     anchor registers, and the SRAM's outline closed    route overflow and
                  flop landed on the SRAM, and 13 release nets that     from Metal4 up to the patch's global routes. The   detailed-route markers,
                  gain a pin and cross it would have been routed        incremental global router routes those 13 nets     sign-off antenna and
                  again in full.                                        again all the same (run E7); the release's other   routing checks
                                                                        wires are FIXED while the patch is routed.
E-2     minor     The plan put diodes beside new gates only, so a       Every gate of a net routed again whose pins span   run E6: no antenna net after
                  release gate on a long net routed again had none.     more than 100 um gets a diode, as in the flow's    the patch; sign-off antenna
                                                                        ECO rounds. A long release net that only gains     passes
                                                                        a pin broke the rule after the patch in runs E2
                                                                        to E5, so each gate of such a net over 300 um
                                                                        gets a diode too.
E-3     serious   Release 1.0's spi run writes 000Bh as an unmapped     The patch moves the unmapped probe to 000Ch and    every release 1.0 run on
                  address and expects 0. With the patch it reads 7h,    adds IRQ_ENABLE to the reset values that the       the patched RTL
                  and irq and STATUS.IRQ rise on DONE and CAM_OVF.      bench checks.
E-4     serious   interface.rst 5.4 refused a write to 0003h to 0013h   The row names 0003h to 000Ah and 0010h to 0013h,   test=irq_sources (write
                  while RUNNING, which covers 000Bh, while the plan     and a row says that an IRQ_ENABLE write acts and   during a program, REFUSED
                  never refuses it.                                     leaves REFUSED as it is.                           stays 0)
E-5     minor     The plan's rule for a write meeting a condition's     The rule is stated against each condition's own    test=irq_sources (edge
                  change read as irq at E + 1 where the RTL gives       register, and the write latency is given at the    counts)
                  E + 2 for DONE, and latencies were given from an      pins: the fifth or sixth clk edge after SCK edge
                  internal net.                                         56.
E-6     minor     Only two chains have 780 flops, so the third new      Each new flop joins one of the shortest chains     ECO chain report (7 of 781,
                  flop cannot join a chain of 780.                      where it adds the least wire.                      1 of 782), shift and
                                                                                                                           capture simulations
E-7     minor     The register file's reset copy is on a chain. A       The specification says the TAP reset leaves        documented; no test
                  shift can leave it at 0, and leaving test mode        IRQ_ENABLE alone outside test mode, and the        (release 1.0 behaves the
                  through the TAP reset then resets IRQ_ENABLE.         tester gives a capture clock or rst_n first.       same for every register)
E-8     minor     The nets_rerouted bound of 150 rests on an estimate:  The planned count is 75 to 80 with the extra       sign-off goals: E4 202, E5
                  clock, reset and scan enable may be three nets        tree nets. The bound stays at 150. The release's   190 and E6 171, missed; E7
                  each, and the rounds and the router add nets.         wires are FIXED during the patch's detailed        123 and R15 128, met
                                                                        routing, and only the release nets that its        (doc/eco1.rst, 3.3 and
                                                                        markers name, or whose Metal1 crosses a new        3.4)
                                                                        cell, are freed (eco/patch_route.tcl).
======  ========  ====================================================  =================================================  ===========================

The reviewer found these sound: the irq timing (6.78 ns of setup slack on the
irq D input with ideal clocks, and the pad path unchanged), each reset alone,
the first frame after each reset, the logic patch against the patched RTL,
the inverted bit 0, the clock leaves with room (734 of 1,058) and the room in
the rows beside the patch.

4. Review of release 2.0 clock gating
=====================================

Before the RTL of release 2.0, its clock-gating plan (doc/power.rst) was
reviewed in two independent passes, each by a reviewer who had no part in
the plan and was given the requirements, the change request and the plan.
The cases were worked cycle by cycle against release 1.1's RTL and against
the clock tree of a release 1.1 build, and one gate driving one flop was
timed in OpenSTA. The table below merges the findings of both passes, with
the fix made in the plan and the test or run that covers each.

======  ========  ====================================================  =================================================  ===========================
ID      Severity  Failing case                                          Fix                                                Covered by
======  ========  ====================================================  =================================================  ===========================
G-1     high      Each SRAM clock buffer hangs from the parent net of   SRAM buffers take only leaves that reach the       cts.tcl trace of every SRAM
                  the nearest leaf buffer. In release 1.1 every one of  ``clk`` pad through buffers alone, and the stage   clock pin to the pad;
                  the 13 chosen leaves drives registers that release    stops if an SRAM clock pin traces through a gate   tests/mbist_gate and
                  2.0 gates (four drive only collar flops), so a skip   (section 4).                                       sign-off gatesim on the
                  map would lose its clock outside MBIST.                                                                  final netlist
G-2     high      The CAM read copy, entry valid bits, fill count and   These registers take the free clock or gates of    tests/clock_gates (host
                  overflow flag and the logger's lost flag would stop   their own events, never ``function_clock_on``      accesses during a run)
                  at the accept. A CAM_CLEAR during a run would leave   (section 2.4).
                  CAM_OVF and irq high until rst_n, and a CAM read
                  would return the entry read before the run.
G-3     high      A SKIP_MAP, PROGRAM or LOG access taken just before   ``function_clock_on`` falls only once no memory    tests/clock_gates (access
                  the accept stops half way: map_ack never rises, the   access is pending in the register file (section    across the accept)
                  register file waits, and the SPI target takes no      2.2).
                  further request until rst_n.
G-4     medium    A CMD emitted just before HALT can still be in the    ``function_clock_on`` falls only when the          tests/clock_gates (EMIT and
                  broadcast register when the run is accepted, since    broadcast register, the input stages and every     HALT before the accept)
                  a site's EMPTY watches only its input stage. Release  site are empty (section 2.2).
                  1.1 drives it on the pins during the run; the plan
                  froze it.
G-5     medium    The cycle counter behind ``running`` misses its       The counter and result bank are gated by the       tests/clock_gates (two runs
                  clear at the accept, so a second run without a        accept, the refusal and the run's end (section     and a refusal, no reset)
                  reset reports 20,498 cycles for 10,249.               2.4).
G-6     medium    Case analysis on ``mbist_active`` in MBIST mode       No mode closes a gate by case analysis; the        sign-off constrained and
                  would close the unit gates and leave the registers    insertion delay is reported with every gate open   slack in mode mbist
                  behind them unclocked, so the constrained check       (section 4).
                  fails.
G-7     medium    Moving the scrambler state's enable a cycle earlier   Same-cycle enables stay, and a bank with a deep    locked bench (scrambled
                  loads the new seed one edge late, so every byte of    enable keeps its multiplexer unless the gate's     reads) on RTL and netlists;
                  the codeword after a SETPAGE compares wrong.          slack allows (section 5).                          stage reports (gate enable)
G-8     medium    One gate for a unit's every-cycle registers spans     A gate sits in the module of its registers, one    stage reports (gate enable)
                  its 2 mm channel and takes its clock about 1 ns       per module (section 2.1), and each gate's early    and clk skew after the tree;
                  before them, which a flat 0.3 ns screen misses.       arrival is read from the built tree.               sign-off gating slack
                                                                        The layout clones each gate by position
                                                                        (power section 4.2).
G-9     medium    The locked bench cannot see a unit enable stuck at    An own check probes the gated clocks (section 8),  tests/clock_gates on RTL and
                  1 or the site copy's gate stuck open, and an extra    and such mutants rest on the sign-off proof or     final netlist; sign-off
                  bench may not look inside the design.                 are listed as survivors.                           mutants
G-10    medium    Random capture loads set ``mbist_active`` in half     The capture simulation loads ``mbist_active`` as   make scan-capture-sim and
                  the patterns, closing most gates, so the bad-input    0, picks the inverted flop among clocked ones and  scan-capture-sim-bad
                  run's inverted flop is rarely clocked.                reports the gated flops clocked.
G-11    medium    The steps after the tree find buffers by name and     A gate is a tree stage: it stays beside its        clock skew at the tree and
                  pins A and X, so a gated branch that is late as a     registers, the buffers below it are split and      on the final database;
                  whole is never moved and a gate with more than 8      moved, and a late walk moves the buffer that       sign-off electrical
                  direct loads stays over the fan-out limit.            feeds it (section 4).
G-12    low       With the collar clock stopped at the end of a run,    The collar clock runs two edges past the fall of   tests/clock_gates (collar
                  each collar holds its functional enables low until    ``running`` (section 2.2).                         state after done)
                  rst_n.
G-13    medium    ``test_mode`` and the MBIST request load in           These stay on the free TCK clock; the TAP gate     locked bench (test=jtag);
                  Update-DR and clear in Test-Logic-Reset, where a      covers Capture-DR and Shift-DR and has its test    sign-off crossings in shift
                  TAP gate would be closed; its test pin would tie      pin tied low (section 2.4).
                  ``scan_en`` into the TCK domain.
G-14    low       A gate costs about one idle flop's clock power, not   Banks of four flops or more get a gate (section    power check: clock and
                  eight, so the threshold of eight wastes power.        2.1).                                              sequential groups
G-15    low       The site configuration copy has 86 flops, not 78.     Bank counts come from the synthesized netlist.     share script on the final
                                                                                                                           netlist
======  ========  ====================================================  =================================================  ===========================

The reviewers found these sound: the site configuration copy loaded one edge
after a write (its one miss, a write at the accept edge, cannot be seen at
the pins), enable hold at the fast corner, the SRAM clock pins left ungated
(a disabled SRAM draws no clock power in the kit's models), and the power
targets, which both passes judged reachable.
