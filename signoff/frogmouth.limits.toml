# ------------------------------------------------------------------
# frogmouth.limits.toml  Sign-off limits from the specification
# ------------------------------------------------------------------

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # a ceiling: twice the planned 32,000 cells

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times MBIST power; static drop is linear in current

[routing]
top_layer = "TopMetal2"            # Metal1 to TopMetal2
top_supply_layer = "TopMetal2"

[decks]
density = true                     # the chip is filled

[power]
workload = "test=mbist"            # concurrent MBIST on all 13 SRAMs, the heaviest workload
mode = "mbist"
from_ns = "mbist_window_start_ns"    # a window in which all 13 SRAMs are accessed every cycle
to_ns = "mbist_window_end_ns"

# Clocks. A clock's own entries come first, since the first match binds.

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist", "jtag"]
period_ns = 10.0                   # core clock, 100 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 40.0                   # SPI SCK, 25 MHz
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["tap_tck"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
period_ns = 50.0                   # TCK, 20 MHz
uncertainty_ns = [0.05, 0.3]

# Ports. Budgets are against the clock at the pad pin.

[[timing.port]]
name = ["site*"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [2.0, 10.0]             # 10 ns input delay, 2 ns input hold
output_ns = [0.0, 8.0]             # 8 ns output delay
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 10000.0                  # 10 pF

[[timing.port]]
name = ["rst_n", "scan_en"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [2.0, 10.0]             # driven by the same pin electronics as the site pins
against = "pin"
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["spi_cs_n", "spi_mosi", "spi_miso"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 18.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 10000.0

[[timing.port]]
name = ["tap_tms", "tap_tdi"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
input_ns = [0.0, 20.0]
against = "pin"
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["tap_tdo"]
modes = ["func", "shift", "capture", "mbist", "jtag"]
output_ns = [0.0, 20.0]
against = "pin"
load_ff = 3000.0                   # the next device's TDI in the board's JTAG chain

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_8"            # clock, reset and other board inputs
load_ff = 10000.0                  # other board outputs

# Goals

[[goal]]
figure = "bench_throughput_mbps"   # four sites, one byte every two cycles each, no retries
min = 200.0

[[goal]]
figure = "bench_mbist_cycles"      # March C- on all 13 SRAMs at once
max = 19999

[[goal]]
figure = "die_area_um2"            # the outline that 56% starting utilization gives at RTL freeze:
max = 7700000                      # core 2,026 um, die 2,767 um square (7.656 mm2), plus half a percent for grid rounding
