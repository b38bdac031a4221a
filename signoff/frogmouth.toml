# ------------------------------------------------------------------------------
# frogmouth.toml  Sign-off configuration of the chip
# ------------------------------------------------------------------------------

include = ["signoff/frogmouth.limits.toml", "signoff/frogmouth_chip.toml"]
design  = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/final.odb"
gds   = "$flow/final.gds"


# =======================================================================
# ==============================================================================
# Goals
# ==============================================================================

# Release 2.0's clock gating must take MBIST power 10% below release 1.1's
# 126.13 mW (doc/power.rst).
[[goal]]
figure = "power_mw"
max    = 113

# =======================================================================
# ==============================================================================
# MBIST refusal, re-read column gap and TAP reset
# ==============================================================================

[[extra_bench]]
top      = "frogmouth_extra_tb"
files    = ["tb/frogmouth_tb_pkg.sv", "tests/benches/frogmouth_extra_tb.sv"]
plusargs = ["+test=mbist_refused", "+test=tccs", "+test=tap_reset"]

# =======================================================================
# ==============================================================================
# WAIT and DELAY back to back
# ==============================================================================

[[extra_bench]]
top      = "wait_delay_tb"
files    = ["tb/frogmouth_tb_pkg.sv", "tests/benches/wait_delay_site.sv", "tests/benches/wait_delay_tb.sv"]
plusargs = ["+test=busy_die", "+test=ready_die", "+test=delay_sweep", "+test=reset_idle"]

# ==============================================================================
# MBIST status around a request
# ==============================================================================

[[extra_bench]]
top      = "mbist_status_tb"
files    = ["tb/frogmouth_tb_pkg.sv", "tests/benches/mbist_status_tb.sv"]
plusargs = ["+test=status", "+test=reset_capture", "+test=request_after_reset"]

# ==============================================================================
# START and host accesses against the MBIST request
# ==============================================================================

[[extra_bench]]
top      = "mbist_meet_tb"
files    = ["tb/frogmouth_tb_pkg.sv", "tests/benches/mbist_meet_tb.sv"]
plusargs = ["+test=start", "+test=program", "+test=skip_map", "+test=log"]
