# ------------------------------------------------------------------------------
# eco.mk  ECO 1, interrupt sources, on the release database
# ------------------------------------------------------------------------------

ECO_BUILD  := $(CURDIR)/build/eco1
ECO_SOURCE := $(ECO_BUILD)/source
ECO_FLOW   := $(ECO_BUILD)/flow
ECO_LOGS   := $(ECO_FLOW)/logs
ECO_PATCH  := eco/irq_sources.patch
ECO_CONFIG := signoff/frogmouth_eco1.toml

# Layers closed over the program SRAM to the patch's global routes
export ECO1_CLOSED_LAYERS ?= Metal4 Metal5 TopMetal1 TopMetal2

# Distance (um) from a release net's nearest pin beyond which a patch cell
# takes that net through a buffer of its own
export ECO1_TAP_SPAN ?= 50

# Span (um) of a release net that gains a pin above which each of its gates
# gets a diode in the patch
export ECO1_TAP_DIODE_SPAN ?= 300

# Detailed routing of the patch (eco/patch_route.tcl): passes of the first
# call, with every release wire FIXED, and the most calls, each of which
# frees the release nets that the last one's markers name
export ECO1_FIXED_PASSES ?= 6
export ECO1_ROUTE_CALLS ?= 3

# The RTL list of the release, taken from the patched copy
ECO_VERILOG = $(patsubst $(PROJECT_ROOT)/%,$(ECO_SOURCE)/%,$(VERILOG_FILES))

.PHONY: eco1-source eco1-synth eco1-layout eco1-signoff-run eco1-own-checks eco1-ci eco1-picture eco1-wire-type-test

eco1-source: $(ECO_SOURCE)/design.json
eco1-synth:  $(ECO_FLOW)/synth.v
eco1-layout: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v

# ==============================================================================
# Stamps
# ==============================================================================

$(ECO_BUILD)/source.stamp: $(ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv) eco/source_paths.py FORCE
	$(call content_stamp)

$(ECO_BUILD)/synth.stamp: $(ECO_BUILD)/source.stamp $(wildcard constraints/*.sdc) flow/config.mk FORCE
	$(call content_stamp)

$(ECO_FLOW)/patch.stamp: $(FLOW_BUILD)/final.stamp eco/irq_sources.tcl eco/patch_route.tcl eco/wire_type.tcl \
                         $(TIMING_SCRIPTS) flow/routing.tcl flow/extract.tcl flow/timing.tcl FORCE
	$(call content_stamp,$(ECO_DIODE_SPAN) $(ECO_ROUTE_PASSES) $(ECO1_FIXED_PASSES) $(ECO1_ROUTE_CALLS) $(ECO1_CLOSED_LAYERS) $(ECO1_TAP_SPAN) $(ECO1_TAP_DIODE_SPAN) $(ROUTE_SRAM_ADJUSTMENTS) \
	  $(ECO_SRAM_ADJUSTMENTS) $(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_REGION_ADJUSTMENTS))

$(ECO_FLOW)/rounds.stamp: $(ECO_FLOW)/patch.stamp flow/eco.tcl flow/hold_cells.tcl flow/electrical.tcl FORCE
	$(call content_stamp,$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS) $(ECO_DELAY_CELLS) \
	  $(ECO_CLOCK_SLEW) $(ECO_ROUTE_PASSES) $(ECO_BUFFER_CELL) $(ECO_ANTENNA_PASSES) $(ECO_DIODE_SPAN))

$(ECO_FLOW)/final.stamp: $(ECO_FLOW)/rounds.stamp flow/final.tcl FORCE
	$(call content_stamp,$(FINAL_FILL_CELLS))

$(ECO_FLOW)/gds.stamp: $(ECO_FLOW)/final.stamp flow/notches.py flow/fill.py FORCE
	$(call content_stamp)

# ==============================================================================
# Patched sources and their synthesis
# ==============================================================================

# The release's RTL, testbench and design description are copied and
# patched. The copy's design.json names its own files, and the netlist of
# its synthesis is the reference of the ECO's equivalence check.
$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.stamp
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)
	patch -p1 --no-backup-if-mismatch --forward -d $(ECO_SOURCE) < $(ECO_PATCH)
	python3 eco/source_paths.py $@ $(patsubst $(CURDIR)/%,%,$(ECO_SOURCE))

$(ECO_FLOW)/synth.v: $(ECO_BUILD)/synth.stamp | $(ECO_SOURCE)/design.json
	rm -rf $(ECO_BUILD)/orfs && mkdir -p $(ECO_LOGS)
	TMPDIR=/tmp $(call eco_timed,synth) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_BUILD)/orfs VERILOG_FILES="$(ECO_VERILOG)" synth \
	  > $(ECO_LOGS)/synth.log 2>&1 || { tail -30 $(ECO_LOGS)/synth.log; exit 1; }
	cp $(ECO_BUILD)/orfs/results/$(PLATFORM)/$(DESIGN_NICKNAME)/base/1_2_yosys.v $@

# ==============================================================================
# Layout
# ==============================================================================

# Each stage runs the flow's own scripts with FLOW_BUILD set to the ECO's
# folder, so that the rounds, the fill and the GDS are made as the
# release's were.
eco_timed   = /usr/bin/time -a -o $(ECO_FLOW)/times.txt -f "$(1) %e s %M KB"
eco_stage   = FLOW_BUILD=$(ECO_FLOW) $(call eco_timed,$(1)) $(OPENROAD) $(2) > $(ECO_LOGS)/$(1).log 2>&1 \
                || { tail -30 $(ECO_LOGS)/$(1).log; exit 1; }
eco_extract = EXTRACT_DB=$(ECO_FLOW)/$(1).odb EXTRACT_PREFIX=$(ECO_FLOW)/$(1) \
                $(call eco_stage,extract-$(1),flow/extract.tcl)
eco_report  = TIMING_STAGE=$(1) $(call eco_stage,timing-$(1),flow/timing.tcl)

# The patch starts from the release's final database and its extracted wires
$(ECO_FLOW)/patch.odb: $(ECO_FLOW)/patch.stamp | $(FLOW_BUILD)/final.odb
	@mkdir -p $(ECO_LOGS)
	cp $(FLOW_BUILD)/final.odb $(ECO_FLOW)/start.odb
	for corner in $(CORNERS); do cp $(FLOW_BUILD)/final.$$corner.spef $(ECO_FLOW)/start.$$corner.spef; done
	$(call eco_stage,patch,eco/irq_sources.tcl)
	rm -f $(ECO_FLOW)/patch_route* $(ECO_FLOW)/patch_freed.txt
	for call in $$(seq 1 $(ECO1_ROUTE_CALLS)); do \
	  ECO_ROUTE_CALL=$$call $(call eco_stage,patch_route_$$call,eco/patch_route.tcl); \
	  if [ -e $(ECO_FLOW)/patch_route.done ]; then break; fi; \
	done; \
	test -e $(ECO_FLOW)/patch_route.done
	$(call eco_extract,patch)
	$(call eco_report,patch)

# The flow's ECO rounds repair what the extracted patch still misses
$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/rounds.stamp | $(ECO_FLOW)/patch.odb
	rm -f $(ECO_FLOW)/eco_[0-9]*
	input=patch; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  output=eco_$$round; \
	  ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=$$output $(call eco_stage,$$output,flow/eco.tcl); \
	  if [ -e $(ECO_FLOW)/$$output.done ]; then break; fi; \
	  $(call eco_extract,$$output); \
	  input=$$output; \
	done; \
	for corner in $(CORNERS); do cp $(ECO_FLOW)/$$input.$$corner.spef $(ECO_FLOW)/eco.$$corner.spef; done; \
	cp $(ECO_FLOW)/$$input.odb $@
	$(call eco_report,eco)

$(ECO_FLOW)/final.odb: $(ECO_FLOW)/final.stamp | $(ECO_FLOW)/eco.odb
	$(call eco_stage,final,flow/final.tcl)
	$(call eco_extract,final)
	$(call eco_report,final)

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb ;

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/gds.stamp | $(ECO_FLOW)/final.def
	$(call write_gds,$(ECO_FLOW))

# ==============================================================================
# Checks
# ==============================================================================

# The release's own checks, on the ECO's final database and netlists
eco1-own-checks: $(ECO_FLOW)/final.v $(ECO_FLOW)/synth.v
	$(MAKE) --no-print-directory -k CHECK_DIR=$(ECO_FLOW) LOGS=$(ECO_LOGS) TIMES=$(ECO_FLOW)/times.txt \
	  SIM_BUILD=$(ECO_BUILD)/sims SIM_NETLIST=$(ECO_FLOW)/final.v DESIGN_JSON=$(ECO_SOURCE)/design.json \
	  final-scan-report final-scan-sim final-sims clock-skew hold-buffers scan-capture-sim

# The patch's part of the die round the program SRAM, its cells in green
eco1-picture: $(ECO_FLOW)/final.def
	klayout -zz -r flow/routed_picture.py -rd source=$< -rd target=runs/eco1_routed.png \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd window="1380 1000 1880 1500" -rd highlight=eco1_
	test $$(stat -c %s runs/eco1_routed.png) -lt 300000

eco1-signoff-run: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v $(ECO_FLOW)/synth.v
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --record

# set_wire_type keeps a wire as it is and refuses one that it would change
eco1-wire-type-test:
	@mkdir -p $(ECO_BUILD)
	openroad -no_init -no_splash -exit eco/wire_type_test.tcl > $(ECO_BUILD)/wire_type_test.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/wire_type_test.log; exit 1; }
	grep -v '^\[INFO' $(ECO_BUILD)/wire_type_test.log
	grep -q '^wire_type_test: all cases pass$$' $(ECO_BUILD)/wire_type_test.log

# Landing checks: the patch applies, and the patched design and bench pass
eco1-ci: $(ECO_SOURCE)/design.json eco1-wire-type-test
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff/eco1_ci
