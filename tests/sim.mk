# ------------------------------------------------------------------------------
# sim.mk  Reset, MBIST, clock gate and scan capture simulations
# ------------------------------------------------------------------------------

SIM_BUILD   := $(CURDIR)/build/sims
SIM_NETLIST ?= $(FLOW_BUILD)/stitch.v
STUCK_SRAM  := u_core.u_site2.u_map.u_ram
DESIGN_JSON ?= design.json

.PHONY: reset-sim reset-sim-bad mbist-gate-sim mbist-gate-sim-bad mbist-gate-stuck \
        clock-gates-sim clock-gates-sim-bad scan-order scan-capture-sim scan-capture-sim-bad \
        test-logs

# The layout run that made the netlists, as runs/runs.rst names it, given on
# the command line (make test-logs LAYOUT_RUN=R13)
LAYOUT_RUN ?=

# Layout run, commit and netlist at the head of a kept log, with paths
# relative to the checkout
run_header = echo "Layout run $(or $(LAYOUT_RUN),not named), commit $$(git rev-parse --short HEAD)$$(test -z \
  "$$(git status --porcelain -- tests)" || echo ', tests/ with uncommitted changes')"; \
  echo "Netlist $(patsubst $(CURDIR)/%,%,$(1)), sha256 $$(sha256sum < $(1) | cut -c1-16)"

# ==============================================================================
# Four-state reset simulation
# ==============================================================================

reset-sim: $(SIM_NETLIST)
	@mkdir -p $(LOGS)
	$(call timed,reset-sim-rtl) tests/reset/reset_sim.py --design $(DESIGN_JSON) --work $(SIM_BUILD)/reset_rtl
	$(call timed,reset-sim-netlist) tests/reset/reset_sim.py --netlist $< \
	  --work $(SIM_BUILD)/reset_netlist

# With tap_trst_n high at power-up the TDO enable must be reported unknown.
reset-sim-bad: $(SIM_NETLIST)
	@mkdir -p $(LOGS)
	! tests/reset/reset_sim.py --trst-high --work $(SIM_BUILD)/reset_rtl_bad \
	  > $(LOGS)/reset_sim_rtl_bad.log 2>&1
	grep "RESET unknown: tap_tdo enable" $(LOGS)/reset_sim_rtl_bad.log
	! tests/reset/reset_sim.py --trst-high --netlist $< --work $(SIM_BUILD)/reset_netlist_bad \
	  > $(LOGS)/reset_sim_netlist_bad.log 2>&1
	grep "RESET unknown: tap_tdo enable" $(LOGS)/reset_sim_netlist_bad.log

# ==============================================================================
# MBIST on a netlist
# ==============================================================================

mbist-gate-sim: $(SIM_NETLIST)
	@mkdir -p $(LOGS)
	{ $(call run_header,$<); \
	  $(call timed,mbist-gate-sim) tests/mbist_gate/mbist_gate_sim.py --netlist $< \
	  --work $(SIM_BUILD)/mbist_gate | grep -v "^MBIST poll"; } | tee $(LOGS)/mbist_gate.log

# Bit 0 of skip map 2's BIST write data tied low must set fail bit 3 alone.
mbist-gate-sim-bad: $(SIM_NETLIST)
	@mkdir -p $(LOGS)
	! tests/mbist_gate/mbist_gate_sim.py --netlist $< --work $(SIM_BUILD)/mbist_gate_bad \
	  --stuck-data-bit $(STUCK_SRAM) > $(LOGS)/mbist_gate_sim_bad.log 2>&1
	grep "MBIST fail bits 0008h" $(LOGS)/mbist_gate_sim_bad.log

# One cell of each kind of SRAM stuck in turn, as instance:word:bit:value. Each
# run must set the fail bit of that instance and no other.
STUCK_CELLS := u_core.u_sequencer.u_program.u_ram:300:17:1 \
               u_core.u_site1.u_map.u_ram:900:5:0 \
               u_core.u_site3.u_fifo.u_ram:200:30:1 \
               u_core.u_logger2.u_record.u_ram:77:63:0

mbist-gate-stuck: $(SIM_NETLIST)
	@mkdir -p $(LOGS)
	{ $(call run_header,$<); failed=0; \
	  for cell in $(STUCK_CELLS); do \
	    $(call timed,mbist-gate-stuck) tests/mbist_gate/mbist_gate_sim.py --netlist $< \
	      --stuck-cell $$cell --work $(SIM_BUILD)/mbist_stuck_$${cell%%:*} \
	      | grep -v "^MBIST poll" || failed=1; \
	  done; exit $$failed; } | tee $(LOGS)/mbist_gate_stuck.log

# ==============================================================================
# Clock gates on the RTL and the final netlist
# ==============================================================================

# The netlist is read where it lies. Its run leaves out the second MBIST run
# and the sweeps across the accept, because Icarus simulates the netlist at
# about 1 us a second.
GATES_NETLIST ?= $(CHECK_DIR)/final.v

clock_gates_sim = tests/clock_gates/clock_gates_sim.py

clock-gates-sim:
	@mkdir -p $(LOGS)
	{ failed=0; \
	  $(call timed,clock-gates-sim-rtl) $(clock_gates_sim) --design $(DESIGN_JSON) \
	    --work $(SIM_BUILD)/clock_gates_rtl || failed=1; \
	  $(call run_header,$(GATES_NETLIST)) || failed=1; \
	  $(call timed,clock-gates-sim-netlist) $(clock_gates_sim) --netlist $(GATES_NETLIST) --short \
	    --work $(SIM_BUILD)/clock_gates_netlist || failed=1; \
	  exit $$failed; } | tee $(LOGS)/clock_gates.log

# The first functional gate with its enable forced to 1 must be reported
# clocked while MBIST is set, on the RTL and on the netlist.
clock-gates-sim-bad:
	@mkdir -p $(LOGS)
	! $(clock_gates_sim) --design $(DESIGN_JSON) --stuck-open --work $(SIM_BUILD)/clock_gates_rtl_bad \
	  > $(LOGS)/clock_gates_rtl_bad.log 2>&1
	gate=$$(sed -n 's/^CLOCK_GATES enable of \(\S*\) forced to 1$$/\1/p' $(LOGS)/clock_gates_rtl_bad.log); \
	  test -n "$$gate" && grep -F "functional gate $$gate passed edge" $(LOGS)/clock_gates_rtl_bad.log
	! $(clock_gates_sim) --netlist $(GATES_NETLIST) --short --stuck-open \
	  --work $(SIM_BUILD)/clock_gates_netlist_bad > $(LOGS)/clock_gates_netlist_bad.log 2>&1
	gate=$$(sed -n 's/^CLOCK_GATES enable of \(\S*\) forced to 1$$/\1/p' $(LOGS)/clock_gates_netlist_bad.log); \
	  test -n "$$gate" && grep -F "functional gate $$gate passed edge" $(LOGS)/clock_gates_netlist_bad.log

# ==============================================================================
# Scan capture on the final netlist
# ==============================================================================

# The netlists and the chain report are read where they lie, not made, so
# that no flow stage is rebuilt for a simulation.
CAPTURE_NETLIST   ?= $(CHECK_DIR)/final.v
CAPTURE_DATABASE  ?= $(CHECK_DIR)/final.odb
CAPTURE_REFERENCE ?= $(CHECK_DIR)/synth.v
CAPTURE_REPORT    ?= $(CHECK_DIR)/reports/scan_final.txt
CAPTURE_ORDER     := $(CHECK_DIR)/reports/scan_order_final.txt
CAPTURE_PATTERNS  ?= 64

capture_sim = tests/scan/scan_capture_sim.py --netlist $(CAPTURE_NETLIST) \
  --reference $(CAPTURE_REFERENCE) --chain-report $(CAPTURE_REPORT)

scan-order:
	@mkdir -p $(dir $(CAPTURE_ORDER))
	openroad -python -no_init -no_splash -exit tests/scan/chain_order.py $(CAPTURE_DATABASE) \
	  > $(CAPTURE_ORDER).new || { tail -5 $(CAPTURE_ORDER).new; rm -f $(CAPTURE_ORDER).new; exit 1; }
	mv -f $(CAPTURE_ORDER).new $(CAPTURE_ORDER)

scan-capture-sim: scan-order
	@mkdir -p $(LOGS)
	{ $(call run_header,$(CAPTURE_NETLIST)); \
	  $(call timed,scan-capture-sim) $(capture_sim) --order $(CAPTURE_ORDER) \
	  --patterns $(CAPTURE_PATTERNS) --work $(SIM_BUILD)/scan_capture; } \
	  | tee $(LOGS)/scan_capture.log

# Two neighbours of chain 0 swapped in a copy of the order, and the D pin of
# chain 3's flop 300 inverted in a copy of the netlist. A swap shows only where
# the two loaded bits differ, so it gets more patterns. The swapped flops are
# status registers on the free clock, since a pair behind a closed gate just
# holds what it was loaded with (chain 5's CAM columns 200 and 201 in run
# R17). The inverted flop must miss in every pattern and no other flop may.
SWAP_FLOPS ?= u_core\.u_config\.(site_)?status_held

scan-capture-sim-bad: scan-order
	@mkdir -p $(LOGS)
	tests/cases/scan_order_swap.py $(CAPTURE_ORDER) $(SIM_BUILD)/scan_order_swapped.txt 0 '$(SWAP_FLOPS)'
	! $(capture_sim) --order $(SIM_BUILD)/scan_order_swapped.txt --patterns 9 \
	  --work $(SIM_BUILD)/scan_capture_swapped > $(LOGS)/scan_capture_swapped.log 2>&1
	grep "FAIL [0-9]* mismatches" $(LOGS)/scan_capture_swapped.log
	! $(capture_sim) --order $(CAPTURE_ORDER) --invert-capture 3:300 --patterns 3 \
	  --work $(SIM_BUILD)/scan_capture_inverted > $(LOGS)/scan_capture_inverted.log 2>&1
	grep "FAIL 3 mismatches" $(LOGS)/scan_capture_inverted.log
	! grep "^CAPTURE mismatch" $(LOGS)/scan_capture_inverted.log | grep -v "chain 3 position 300 "

# ==============================================================================
# Kept logs
# ==============================================================================

test-logs:
	cp $(LOGS)/scan_capture.log runs/scan_capture.log
	cat $(LOGS)/mbist_gate.log $(LOGS)/mbist_gate_stuck.log > runs/mbist_gate.log

# ==============================================================================
# SRAM inputs against the core reset
# ==============================================================================

.PHONY: memory-reset memory-reset-bad

# The memories keep their contents over rst_n. Every register whose output
# reaches an SRAM input through logic must therefore clear only after a clock
# edge, and every SRAM enable must be held low by the core reset through
# logic alone, so that it is low at the next edge.
memory-reset:
	tests/memory_reset/memory_reset.py --design $(DESIGN_JSON) --work $(SIM_BUILD)/memory_reset

# An SRAM address register cleared by rst_n itself, and an enable register
# whose reset asserts on a clock edge but that reaches the pin ungated, must
# both be refused.
memory-reset-bad:
	@mkdir -p $(LOGS)
	! tests/memory_reset/memory_reset.py --files tests/memory_reset/memory_reset_bad.sv \
	  --top memory_reset_bad --macros 1 --test-mode test_mode --work $(SIM_BUILD)/memory_reset_bad \
	  > $(LOGS)/memory_reset_bad.log 2>&1
	grep "address_q -> u_ram.A_ADDR" $(LOGS)/memory_reset_bad.log
	grep "u_ram.A_MEN is not held low by the core reset alone" $(LOGS)/memory_reset_bad.log
	grep "FAIL memory reset: 1 SRAM enables not held low by the core reset, and 1 state" $(LOGS)/memory_reset_bad.log
