# ------------------------------------------------------------------------------
# frogmouth_chip.toml  Sign-off settings shared by the release and its ECOs
# ------------------------------------------------------------------------------

# In scan shift the core clock and SCK come from one tester clock and are
# timed together. The other modes bound them as asynchronous.
related_clocks = [["clk", "spi_sck"]]

# The flat chip has about 40,000 cells, 13 SRAMs and a 2.8 mm die, so every
# tool is given four times its default time.
patience = 4

# ==============================================================================
# Corners
# ==============================================================================

# The kit's corners, with the pad ring's Liberty at the matching core supply
# and the I/O supply at 3.0, 3.3 and 3.6 V.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ==============================================================================
# Macros
# ==============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"     # program and fail records

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"    # skip maps

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"     # catch-up FIFOs

# ==============================================================================
# Modes
# ==============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

[[mode]]
name = "jtag"
sdc  = ["constraints/jtag.sdc"]

# ==============================================================================
# Timing
# ==============================================================================

# The specification gives irq no board budget. It is held to be valid at the
# pad within the core cycle that sets it.
[[timing.port]]
name      = ["irq"]
output_ns = [0.0, 0.0]

[[timing.macro_pin]]
name = [
  "u_pad_site*_dq_*/pad",
  "u_pad_site*_ce_n/pad",
  "u_pad_site*_cle/pad",
  "u_pad_site*_ale/pad",
  "u_pad_site*_we_n/pad",
  "u_pad_site*_re_n/pad",
  "u_pad_spi_miso/pad",
  "u_pad_irq/pad",
  "u_pad_tap_tdo/pad",
]
reason = "the kit's output pads allow 0.7 to 2.6 pF by their Liberty limits, below the board's 10 pF and the 3 pF TDI of the next device, while their delay tables reach 10 pF or more"

# ==============================================================================
# Crossings
# ==============================================================================

# SPI target
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request_toggle*"]
reason = "the request toggle from the SCK domain, taken by a two-flop synchronizer in the core"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.address_hold*", "u_core.u_spi.wdata_hold*", "u_core.u_spi.write_hold*"]
reason = "held in SCK registers from the request toggle onwards, and sampled by the core only when the synchronized toggle changes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.ack_toggle*"]
reason = "the acknowledge toggle from the core, taken by a two-flop synchronizer on SCK"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.response_hold*"]
reason = "held in the core from the acknowledge toggle onwards, and loaded into the SCK shift register only when the synchronized toggle matches the request"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func", "capture", "mbist", "jtag"]
reason = "rst_n clears the SCK logic directly, because SCK may be stopped. At its release that logic is stopped, or idle until spi_cs_n rises when the reset fell in mid-frame. In shift SCK and the core clock are one tester clock, and the path is timed"

[[crossing]]
scheme = "other"
from   = ["u_core.u_reset.*stage2*"]
to     = ["u_core.u_spi.request_toggle*"]
modes  = ["func", "capture", "mbist", "jtag"]
reason = "the core reset clears the request toggle together with the core synchronizer that reads it. At the release no frame can reach edge 24 or 56 before the core is out of reset, so the toggle holds its value through the release"

# TAP and memory BIST
[[crossing]]
scheme = "static"
from   = ["u_core.u_tap.test_mode*"]
reason = "the test-mode bit is set through the TAP before a test and held through it, and each mode holds it by case analysis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_tap.mbist_request*"]
reason = "the MBIST request level from the TAP, taken by a two-flop synchronizer in the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist.running*", "u_core.u_mbist.done*", "u_core.u_mbist.refused*"]
reason = "MBIST status levels from the core, each taken by a two-flop synchronizer on TCK that follows the levels through the core reset, while the capture masks its output from the reset's assertion until the second TCK edge after the release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_mbist.request_ack*"]
reason = "the request level, acknowledged by the core one clk cycle after the edge that accepts, refuses or ignores the request, and taken by a two-flop synchronizer on TCK"

[[crossing]]
scheme = "other"
from   = ["u_core.u_mbist.fail_held*", "u_core.u_mbist.cycles*"]
reason = "the fail bits and the cycle count are captured into the MBIST data register without synchronizers, and have meaning only while done reads 1. The core loads them with done at the end of a run, clears them with done when it accepts a request, and clears them with done at the core reset. The TAP captures done through its synchronizer, as 0 from the edge that loads a request until the acknowledge has passed its own synchronizer, and as 0 from the core reset's assertion until the second TCK edge after the release, when its synchronizer already holds a level sampled after the reset. The acknowledge follows the clear by one clk cycle, so a capture that shows done 1 takes them held"

[[crossing]]
scheme = "other"
from   = ["u_core.u_reset.*stage2*"]
to     = ["u_core.u_tap.u_core_rst_sync*"]
modes  = ["func", "capture", "mbist", "jtag"]
reason = "the MBIST controller's copy of the core reset clears the TAP's reset synchronizer at its assertion, whose output masks the running, done and refused flags in the capture. The synchronizer's D is tied high, so the mask lifts two TCK flops after the release"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_tap.u_core_rst_sync*"]
modes  = ["shift"]
reason = "in shift rst_n bypasses the core's synchronizer and reaches the TAP's reset synchronizer, which takes its release through two TCK flops"

[[crossing]]
scheme = "other"
from   = ["tap_trst_n"]
reason = "the board releases tap_trst_n with TMS high, so the TAP stays in Test-Logic-Reset whichever TCK edge first sees the release"

# ==============================================================================
# Scan
# ==============================================================================

[[inserted]]
hold   = { scan_en = 0 }
stage  = "layout"
reason = "scan flops and chains are stitched after placement, and compared in function with scan_en low"

# ==============================================================================
# Allowed structures
# ==============================================================================

[[allow]]
what   = "latch"
names  = ["u_scan_lockup_*"]
reason = "lockup latch where a scan chain passes between the SCK and core clock domains"

# ==============================================================================
# Own rule decks
# ==============================================================================

# The kit's deck runs TM2.bR shielded and so finds no pair between a wide line
# and its neighbour on the same layer. This deck runs it transparent.
[decks]
own = ["rules/tm2_wide_space.drc"]
