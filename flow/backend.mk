# ------------------------------------------------------------------------------
# backend.mk  Clock tree, routing, fill, seal ring and GDS stages
# ------------------------------------------------------------------------------

# ==============================================================================
# Settings
# ==============================================================================

# The tree starts from the stitched database
export CTS_INPUT ?= stitch

# Each stage after the tree sources the constraints again with the tree built
export TIMING_SDC ?= $(SDC_FILE)

# From the tree on, every stage times and repairs all five modes at the slow
# and fast corners. The first mode names the main scenes (slow, fast).
export TIMING_MODES   ?= func shift capture mbist jtag
export CONSTRAINT_DIR ?= $(CURDIR)/constraints
MODE_SDCS := $(foreach mode,$(TIMING_MODES),constraints/$(mode).sdc) constraints/common.sdc

# Capacitance of the extracted wires and of the layer table at each corner,
# against the kit's nominal rules, as sign-off scales them
export RC_CORNER_SCALES ?= slow 1.12 fast 0.88
export RCX_RULES        := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Scripts that every timed stage reads
TIMING_SCRIPTS := flow/open.tcl flow/figures.tcl flow/electrical.tcl flow/layer_rc.tcl

# Registers behind one clone of a clock gate, at most, the span of their box
# in um, and the buffer through which each clone drives them (cts.tcl gives
# the reasons)
export CTS_GATE_GROUP     ?= 8
export CTS_GATE_SPAN      ?= 100
export CTS_GATE_BUFFER    ?= sg13g2_buf_2

# Repair margins. The estimate on global routes reads setup about 0.3 ns
# better than the extraction of the detailed routes (runs/rc_correlation.rst),
# which sets the route stage's margin, and detailed routing starts only
# once register setup is met on that estimate.
export CTS_SETUP_MARGIN   ?= 0.05
export CTS_HOLD_MARGIN    ?= 0.05
export ROUTE_SETUP_MARGIN ?= 0.3
export ROUTE_SETUP_GATE   ?= 0.0
# Slew and capacitance margins (percent) of the route stage's repair on global
# routes. On R11's extraction the nets out of the SRAMs read up to 37% more
# capacitance than the SRAM outputs' 64 fF limit that this repair had met.
export ROUTE_SLEW_MARGIN  ?= 25
export ROUTE_CAP_MARGIN   ?= 25

# Global routing capacity taken off each layer. With 0.65 on Metal2, 0.5 on
# Metal3 and 0.15 above, the nets that cross the program SRAM in the middle
# of the die overflowed Metal4 and Metal5 (1,091 edges). These values route
# with no overflow and still keep the pin layers sparse.
export ROUTE_LAYER_ADJUSTMENTS ?= Metal1 0.9 Metal2 0.5 Metal3 0.4 Metal4 0.05 \
                                  Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0
export ROUTE_CLOCK_LAYERS      ?= Metal4-Metal5

# Run R1 left 1,941 markers after ten passes of detailed routing, all of
# them over and below the program SRAM in the die's centre (x 1,000 to
# 1,800 um, y 1,000 to 1,400 um), shorts and spacing on Metal4, Metal5 and
# TopMetal1 against the SRAM straps. Global routing saw free tracks there
# that the straps, their via stacks and the SRAM's own Metal4 take. Each
# entry is x0 y0 x1 y1 in um, a layer and the share of its tracks taken off
# in that box, so that global routing sends part of the crossing nets round
# the SRAM's ends.
export ROUTE_REGION_ADJUSTMENTS ?= 960 980 1800 1420 Metal4 0.4 \
                                   960 980 1800 1420 Metal5 0.4 \
                                   960 980 1800 1420 TopMetal1 0.4

# Layer adjustments over every SRAM, as layer and share, in the route stage
# and in the ECO rounds, which may take more off (ECO_SRAM_ADJUSTMENTS). An
# ECO share above the route stage's leaves the routed nets over the SRAMs
# in overflow, and incremental global routing moves them: with Metal4 0.9,
# a trial of R11's fourth round sent nets across the program SRAM onto
# TopMetal1, and 10 of them broke antenna rules. The gated layout's first
# route took 32 passes to clear Metal4 shorts against the VSS and VDD shapes
# of the site 3 FIFO SRAM, and its first ECO round stopped on four such
# shorts over the site 1 FIFO SRAM, so every SRAM loses the share of Metal4
# that the program SRAM's box loses. Run R17's route then closed, but its
# first ECO round stopped after 40 passes with 5 markers over the same SRAM,
# on TopMetal1 and on Metal5 against its top VSS strap. The site 1 and site 3
# FIFO SRAMs face their pins north, to the loggers' channel, while their
# control logic lies south of them, so each of their pin nets crosses the
# SRAM where its pins are; the markers sit there. Run L23 took 0.4 of Metal5
# and TopMetal1 off over every SRAM as well: global routing then sent those
# nets round the site 1 FIFO SRAM's east end and overflowed there (129
# overflows), so the share stays on Metal4 alone.
export ROUTE_SRAM_ADJUSTMENTS ?= Metal4 0.4
# Run E20d, a repeat of R20's first round, left 277 of its 739 markers
# after two passes over the program SRAM, 182 of them against its supply
# shapes, on antenna nets that gained a diode: repair_antennas destroys the
# wires of each net that it repairs (seen on R20's routed database), and
# the round routes the whole net again. With 0.8 of Metal4 off over every
# SRAM for the round's global routing (E20e) those nets go round the SRAMs,
# and the same round's routing closed in 8 passes (E20h). On R21's routed
# database that share stopped incremental global routing at GRT-0232
# (congestion too high, on the kept routes over the SRAMs), so the rounds
# end incremental global routing with -allow_congestion (eco.tcl).
export ECO_SRAM_ADJUSTMENTS   ?= Metal4 0.8

# Decap cells break M1.b next to routed Metal1, so only plain fill is used
export FINAL_FILL_CELLS ?= sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

export IHP_SCRIPTS ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

# The ECO stage gives each pin that misses hold by its margin a delay cell.
# Cell delays, slow and fast, are the kit's into the smallest load.
export ECO_HOLD_MARGIN   ?= 0.03

# Output slew at the slow corner above which a core clock buffer is made
# stronger on the route stage's global routes
export ECO_CLOCK_SLEW    ?= 0.09
export ROUTE_HOLD_MARGIN ?= 0.08
export ECO_SETUP_MARGIN  ?= 0.05

# Each ECO round repairs on the extracted wires of the last and routes the
# changed nets again. The stage ends after a round that changes nothing, or
# one whose routing does not close within its passes. Run L21's first round
# still had four markers after 24 passes, where its route had closed after
# 32, so a round had 40; run R17's first round was down to 5 markers after
# 40, where its route had closed after 47, so a round has 64.
export ECO_ROUNDS        ?= 6
export ECO_ROUTE_PASSES  ?= 64
# Diode passes after each round's detailed routing. None by default: in a
# trial on R11's fourth round, a pass took 5 antenna nets to 7 and the next
# pass's routing did not close.
export ECO_ANTENNA_PASSES ?= 0
# Half perimeter (um) above which each gate of a net that a round routes
# again gets a diode beside it
export ECO_DIODE_SPAN    ?= 100
# Buffer that the ECO stage puts beside a driver with no stronger size
# whose net misses slew or capacitance on the extracted wires
export ECO_BUFFER_CELL   ?= sg13g2_buf_4
# A cell that an ECO round resizes and the legalizer moves further than
# this (um) gets its old size and place back (eco.tcl)
export ECO_MAX_MOVE      ?= 20
export ECO_DELAY_CELLS  ?= sg13g2_buf_1 0.115 0.060 sg13g2_dlygate4sd1_1 0.222 0.103 \
                           sg13g2_dlygate4sd2_1 0.301 0.144 sg13g2_dlygate4sd3_1 0.584 0.273

SKEW_LIMIT     ?= 0.6
HOLD_LIMIT_PCT ?= 10.0

.PHONY: cts route eco final gds routed-picture clock-skew clock-skew-bad \
        gated-flops gated-flops-bad hold-buffers hold-buffers-bad

cts:   $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco:   $(FLOW_BUILD)/eco.odb
final: $(FLOW_BUILD)/final.odb
gds:   $(FLOW_BUILD)/final.gds

# ==============================================================================
# Stamps
# ==============================================================================

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/$(CTS_INPUT).stamp flow/cts.tcl flow/cts_repair.tcl flow/clock_balance.tcl flow/net_order.tcl \
                         $(TIMING_SCRIPTS) $(MODE_SDCS) FORCE
	$(call content_stamp,$(CTS_INPUT) $(TIMING_SDC) $(TIMING_MODES) $(RC_CORNER_SCALES) \
	  $(CTS_SETUP_MARGIN) $(CTS_HOLD_MARGIN) $(CTS_GATE_GROUP) $(CTS_GATE_SPAN) $(CTS_GATE_BUFFER))

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.stamp flow/route.tcl flow/net_order.tcl flow/routing.tcl flow/hold_cells.tcl flow/clock_balance.tcl \
                           flow/extract.tcl flow/timing.tcl FORCE
	$(call content_stamp,$(ROUTE_LAYER_ADJUSTMENTS) $(ROUTE_CLOCK_LAYERS) $(ROUTE_REGION_ADJUSTMENTS) \
	  $(ROUTE_SRAM_ADJUSTMENTS) $(ROUTE_HOLD_MARGIN) $(ROUTE_SETUP_MARGIN) $(ROUTE_SETUP_GATE) \
	  $(ECO_SETUP_MARGIN) $(ECO_DELAY_CELLS) $(ECO_CLOCK_SLEW) $(RCX_RULES) $(ROUTE_SLEW_MARGIN) $(ROUTE_CAP_MARGIN))

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/route.stamp flow/eco.tcl flow/net_order.tcl flow/hold_cells.tcl flow/electrical.tcl \
                         flow/routing.tcl FORCE
	$(call content_stamp,$(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN) $(ECO_ROUNDS) $(ECO_DELAY_CELLS) \
	  $(ECO_ROUTE_PASSES) $(ECO_BUFFER_CELL) $(ECO_ANTENNA_PASSES) $(ECO_SRAM_ADJUSTMENTS) \
	  $(ECO_DIODE_SPAN) $(ECO_MAX_MOVE))

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.stamp flow/final.tcl FORCE
	$(call content_stamp,$(FINAL_FILL_CELLS))

$(FLOW_BUILD)/gds.stamp: $(FLOW_BUILD)/final.stamp flow/notches.py flow/fill.py FORCE
	$(call content_stamp)

# ==============================================================================
# Stages
# ==============================================================================

# A routed stage saves its database, and its wires are then extracted in a
# session of their own (flow/extract.tcl), one SPEF a corner, from which
# flow/timing.tcl writes the stage's figures.
run_stage = $(call timed,$(1)) $(OPENROAD) flow/$(2).tcl > $(LOGS)/$(1).log 2>&1 \
              || { tail -30 $(LOGS)/$(1).log; exit 1; }
extract   = EXTRACT_DB=$(FLOW_BUILD)/$(1).odb EXTRACT_PREFIX=$(FLOW_BUILD)/$(1) \
              $(call run_stage,extract-$(1),extract)
report    = TIMING_STAGE=$(1) $(call run_stage,timing-$(1),timing)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp | $(FLOW_BUILD)/$(CTS_INPUT).odb
	@mkdir -p $(LOGS)
	$(call run_stage,cts,cts)
	$(call run_stage,cts_repair,cts_repair)

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.stamp | $(FLOW_BUILD)/cts.odb
	@mkdir -p $(LOGS)
	$(call run_stage,route,route)
	$(call extract,route)
	$(call report,route)

# The rounds' databases are eco_1, eco_2 and so on, each extracted for the
# next. eco.odb is the last one that changed something.
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp | $(FLOW_BUILD)/route.odb
	@mkdir -p $(LOGS)
	rm -f $(FLOW_BUILD)/eco_[0-9]*
	input=route; \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  output=eco_$$round; \
	  ECO_ROUND=$$round ECO_INPUT=$$input ECO_OUTPUT=$$output $(call run_stage,$$output,eco); \
	  if [ -e $(FLOW_BUILD)/$$output.done ]; then break; fi; \
	  $(call extract,$$output); \
	  input=$$output; \
	done; \
	for corner in $(CORNERS); do cp $(FLOW_BUILD)/$$input.$$corner.spef $(FLOW_BUILD)/eco.$$corner.spef; done; \
	cp $(FLOW_BUILD)/$$input.odb $@
	$(call report,eco)

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/final.stamp | $(FLOW_BUILD)/eco.odb
	@mkdir -p $(LOGS)
	$(call run_stage,final,final)
	$(call extract,final)
	$(call report,final)

# The final stage writes its DEF and netlist right after the database
$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v: $(FLOW_BUILD)/final.odb ;

# KLayout finds the LEFs from the DEF's folder, so the technology file is
# written there. The DEF and the cell views are merged with the kit's seal
# ring, notches inside nets are closed, then fill is drawn in the top cell.
# The recipe takes the build folder, so that an ECO's layout (eco/eco.mk) is
# streamed the same way.
gds_timed = /usr/bin/time -a -o $(1)/times.txt -f "$(2) %e s %M KB"

define write_gds
	@mkdir -p $(1)/gds $(1)/logs
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH_FILE) \
	  --output $(1)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --reference-dir $(1) --map-files $(PLATFORM_DIR)/sg13g2.map
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000.0; exit}' $(1)/final.def); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  $(call gds_timed,$(1),sealring) klayout -n sg13g2 -zz -r $(IHP_SCRIPTS)/sealring.py \
	  -rd width=$$die -rd height=$$die -rd output=$(1)/gds/sealring.gds \
	  > $(1)/logs/sealring.log 2>&1 || { tail -20 $(1)/logs/sealring.log; exit 1; }
	$(call gds_timed,$(1),merge) klayout -zz -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(1)/final.def -rd in_files="$(GDS_FILES)" \
	  -rd seal_file=$(1)/gds/sealring.gds -rd out_file=$(1)/gds/merged.gds \
	  -rd tech_file=$(1)/klayout.lyt -rd layer_map= \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/merge.log 2>&1 \
	  || { tail -20 $(1)/logs/merge.log; exit 1; }
	$(call gds_timed,$(1),notches) klayout -zz -r flow/notches.py -rd source=$(1)/gds/merged.gds \
	  -rd target=$(1)/gds/patched.gds > $(1)/logs/notches.log 2>&1 \
	  || { tail -20 $(1)/logs/notches.log; exit 1; }
	$(call gds_timed,$(1),fill) klayout -zz -r flow/fill.py -rd source=$(1)/gds/patched.gds \
	  -rd target=$(1)/gds/filled.gds -rd top=$(DESIGN_NAME) > $(1)/logs/fill.log 2>&1 \
	  || { tail -20 $(1)/logs/fill.log; exit 1; }
	mv -f $(1)/gds/filled.gds $(1)/final.gds
endef

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/gds.stamp | $(FLOW_BUILD)/final.def
	$(call write_gds,$(FLOW_BUILD))

routed-picture: $(FLOW_BUILD)/final.def
	klayout -zz -r flow/routed_picture.py -rd source=$< -rd target=runs/routed.png \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd layer_map=$(PLATFORM_DIR)/sg13g2.map
	test $$(stat -c %s runs/routed.png) -lt 300000

# ==============================================================================
# Skew and hold-buffer checks
# ==============================================================================

clock-skew: $(CHECK_DIR)/final.odb
	SKEW_DB=$< SKEW_LIMIT=$(SKEW_LIMIT) \
	  $(OPENROAD) scripts/clock_skew.tcl | tee $(CHECK_DIR)/reports/clock_skew.txt

# One register clocked 0.8 ns late by added delay cells must be refused.
clock-skew-bad: $(FLOW_BUILD)/cts.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/skew_late_register.tcl > $(LOGS)/skew_late_register.log 2>&1
	! SKEW_DB=$(FLOW_BUILD)/skew_late_register.odb SKEW_LIMIT=$(SKEW_LIMIT) \
	  $(OPENROAD) scripts/clock_skew.tcl > $(LOGS)/clock_skew_bad.log 2>&1
	grep "FAIL clock skew" $(LOGS)/clock_skew_bad.log

gated-flops: $(CHECK_DIR)/final.odb
	GATED_DB=$< $(OPENROAD) scripts/gated_flops.tcl | tee $(CHECK_DIR)/reports/gated_flops.txt

# The clock tree database with every gate taken out must be refused.
gated-flops-bad: $(FLOW_BUILD)/cts.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/gates_removed.tcl > $(LOGS)/gates_removed.log 2>&1
	! GATED_DB=$(FLOW_BUILD)/gates_removed.odb $(OPENROAD) scripts/gated_flops.tcl > $(LOGS)/gated_flops_bad.log 2>&1
	grep "FAIL gated flops: no clock gate found" $(LOGS)/gated_flops_bad.log

hold-buffers: $(CHECK_DIR)/final.odb
	HOLD_DB=$< HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	  $(OPENROAD) scripts/hold_buffers.tcl | tee $(CHECK_DIR)/reports/hold_buffers.txt

# Delay cells named as hold buffers, worth 12% of the cell area, must be refused.
hold-buffers-bad: $(FLOW_BUILD)/cts.odb
	@mkdir -p $(LOGS)
	$(OPENROAD) tests/cases/hold_excess.tcl > $(LOGS)/hold_excess.log 2>&1
	! HOLD_DB=$(FLOW_BUILD)/hold_excess.odb HOLD_LIMIT_PCT=$(HOLD_LIMIT_PCT) \
	  $(OPENROAD) scripts/hold_buffers.tcl > $(LOGS)/hold_buffers_bad.log 2>&1
	grep "FAIL hold buffers" $(LOGS)/hold_buffers_bad.log
