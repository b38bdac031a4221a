# ------------------------------------------------------------------------------
# signoff.mk  Full build to GDS, the sign-off command and the project's checks
# ------------------------------------------------------------------------------

FINAL_SCAN_REPORT := $(CHECK_DIR)/reports/scan_final.txt

.PHONY: signoff signoff-run own-checks own-checks-bad tm2-space-bad final-scan-report \
        final-scan-sim final-sims

# ==============================================================================
# Checks on the final database and netlist
# ==============================================================================

# The chains are traced again in the routed database, so that hold buffers
# and any re-ordering by the later stages are seen.
$(FINAL_SCAN_REPORT): $(CHECK_DIR)/final.odb scripts/scan_report.py
	@mkdir -p $(@D)
	openroad -python -no_init -no_splash -exit scripts/scan_report.py $< > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv -f $@.new $@

final-scan-report: $(FINAL_SCAN_REPORT)
	@cat $<

final-scan-sim: $(CHECK_DIR)/final.v $(FINAL_SCAN_REPORT)
	@mkdir -p $(LOGS)
	$(call timed,final-scan-sim) tests/scan/scan_sim.py $^ $(CHECK_DIR)/scan_sim_final

final-sims: $(CHECK_DIR)/final.v
	$(MAKE) --no-print-directory reset-sim mbist-gate-sim mbist-gate-stuck SIM_NETLIST=$<

# Utilization and outline on the placed database, chain balance, shift and
# capture, reset, and MBIST simulations (plain and with one stuck cell in
# each kind of SRAM) on the final netlist, core skew and hold buffer area on
# the final database.
own-checks: check-floorplan final-scan-report final-scan-sim final-sims clock-gates-sim clock-skew gated-flops hold-buffers \
            scan-capture-sim memory-reset

# Each of the project's checks refused on its kept bad input
own-checks-bad: check-floorplan-bad scan-report-bad scan-sim-bad reset-sim-bad scan-capture-sim-bad \
                mbist-gate-sim-bad clock-gates-sim-bad clock-skew-bad gated-flops-bad hold-buffers-bad \
                memory-reset-bad tm2-space-bad

# The own TM2.bR deck must mark the one broken pair of three.
tm2-space-bad:
	@mkdir -p $(LOGS) $(FLOW_BUILD)/tm2_space_bad
	klayout -zz -r tests/cases/tm2_space_bad.py -rd target=$(FLOW_BUILD)/tm2_space_bad/lines.gds
	klayout -b -r rules/tm2_wide_space.drc -rd input=$(FLOW_BUILD)/tm2_space_bad/lines.gds \
	  -rd top_cell=tm2_space_bad -rd report=$(FLOW_BUILD)/tm2_space_bad/report.lyrdb \
	  > $(LOGS)/tm2_space_bad.log 2>&1
	test "$$(grep -c '<item>' $(FLOW_BUILD)/tm2_space_bad/report.lyrdb)" = 1
	grep -q 'polygon: (0,20;0,22;100,22;100,20)' $(FLOW_BUILD)/tm2_space_bad/report.lyrdb

# ==============================================================================
# Sign-off
# ==============================================================================

# The command reads the synthesized netlist, the final database and the GDS
# from build/flow, as signoff/frogmouth.toml names them, and a full run
# records its figures in runs/signoff.csv. Its thread count is pinned so that
# runs repeat.
SIGNOFF_JOBS ?= 7

signoff-run: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record

# The sign-off run and the own checks run side by side, each whatever the
# other gives, and the target fails if either failed. The checks' log is
# shown once both end.
signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v
	@mkdir -p $(LOGS)
	failed=0; \
	$(MAKE) --no-print-directory -k own-checks > $(LOGS)/own-checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory signoff-run || failed=1; \
	wait $$checks || { failed=1; echo "own checks: FAILED"; }; \
	cat $(LOGS)/own-checks.log; \
	exit $$failed
