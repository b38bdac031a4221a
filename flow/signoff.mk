# ------------------------------------------------------------------------------
# signoff.mk  Full build to GDS, the sign-off command and the project's checks
# ------------------------------------------------------------------------------

FINAL_SCAN_REPORT := $(CHECK_DIR)/reports/scan_final.txt

.PHONY: signoff signoff-run own-checks own-checks-bad final-scan-report \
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
own-checks: check-floorplan final-scan-report final-scan-sim final-sims clock-skew hold-buffers \
            scan-capture-sim

# Each of the project's checks refused on its kept bad input
own-checks-bad: check-floorplan-bad scan-report-bad scan-sim-bad reset-sim-bad scan-capture-sim-bad \
                mbist-gate-sim-bad clock-skew-bad hold-buffers-bad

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

# Release 1.0 and then ECO 1 are built, with the patched RTL's synthesis made
# here, ahead of the side-by-side runs that both read it. Both sign-off runs and both sets of
# own checks then run side by side, each whatever the others give, and the
# target fails if any of them failed. The logs are shown once they end.
signoff: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.v eco1-layout eco1-synth
	@mkdir -p $(LOGS) $(ECO_LOGS)
	failed=0; \
	$(MAKE) --no-print-directory -k own-checks > $(LOGS)/own-checks.log 2>&1 & release_checks=$$!; \
	$(MAKE) --no-print-directory -k eco1-own-checks > $(ECO_LOGS)/own-checks.log 2>&1 & eco_checks=$$!; \
	$(MAKE) --no-print-directory eco1-signoff-run > $(ECO_LOGS)/signoff.log 2>&1 & eco_signoff=$$!; \
	$(MAKE) --no-print-directory signoff-run || failed=1; \
	wait $$eco_signoff || { failed=1; echo "ECO 1 sign-off run: FAILED"; }; \
	cat $(ECO_LOGS)/signoff.log; \
	wait $$release_checks || { failed=1; echo "own checks: FAILED"; }; \
	wait $$eco_checks || { failed=1; echo "ECO 1 own checks: FAILED"; }; \
	cat $(LOGS)/own-checks.log $(ECO_LOGS)/own-checks.log; \
	exit $$failed
