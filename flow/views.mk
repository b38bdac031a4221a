# ------------------------------------------------------------------------------
# views.mk  Hand-off views of the final build and their check
# ------------------------------------------------------------------------------

VIEWS         := $(FLOW_BUILD)/views
VIEWS_BAD     := $(FLOW_BUILD)/views_bad
VIEWS_MODES   := func shift capture mbist jtag
VIEWS_CORNERS := slow typ fast

VIEWS_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_IO_HOME   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN_NAME),.gds .v _physical.v .lef) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).lib) \
              $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(DESIGN_NAME)_$(corner).spef) \
              $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc)

.PHONY: views views-check views-check-bad views-verify views-verify-files \
        views-verify-netlists views-verify-models views-verify-gds views-verify-sdc

views: $(VIEW_FILES)

# ==============================================================================
# Corners
# ==============================================================================

# Liberty of each corner as the sign-off configuration names it. The SRAMs
# have no -40 C view, so their fast corner is the kit's -55 C one.
VIEWS_LIBS_slow := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                   $(VIEWS_IO_HOME)/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_slow_1p08V_125C.lib)
VIEWS_LIBS_typ  := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                   $(VIEWS_IO_HOME)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_typ_1p20V_25C.lib)
VIEWS_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                   $(VIEWS_IO_HOME)/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                   $(foreach m,$(SRAM_MACROS),$(SRAM_HOME)/lib/$(m)_fast_1p32V_m55C.lib)

# Capacitance unit of each corner's SPEF. One extraction is written, and the
# slow and fast copies scale every capacitance through this header line.
VIEWS_C_UNIT_slow := 1.12
VIEWS_C_UNIT_typ  := 1
VIEWS_C_UNIT_fast := 0.88

# ==============================================================================
# Views
# ==============================================================================

$(VIEWS)/$(DESIGN_NAME).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(@D)
	$(call timed,views-gds) cp $< $@

$(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME)_physical.v $(VIEWS)/$(DESIGN_NAME).lef &: \
    $(FLOW_BUILD)/final.odb flow/views.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEWS_DIR=$(VIEWS) $(call timed,views-netlists-lef) $(OPENROAD) flow/views.tcl \
	  > $(LOGS)/views.log 2>&1 || { tail -20 $(LOGS)/views.log; exit 1; }

$(VIEWS)/$(DESIGN_NAME)_typ.spef: $(FLOW_BUILD)/final.odb flow/views_spef.tcl
	@mkdir -p $(@D) $(LOGS)
	VIEWS_RCX_RULES=$(VIEWS_RCX_RULES) VIEWS_SPEF=$@.new \
	  $(call timed,views-spef) $(OPENROAD) flow/views_spef.tcl \
	  > $(LOGS)/views_spef.log 2>&1 || { tail -20 $(LOGS)/views_spef.log; exit 1; }
	mv -f $@.new $@

# The slow and fast SPEFs are the final stage's own where it writes them,
# and otherwise scaled copies of the nominal extraction. Either way the
# header must carry the corner's unit.
$(VIEWS)/$(DESIGN_NAME)_slow.spef $(VIEWS)/$(DESIGN_NAME)_fast.spef: \
    $(VIEWS)/$(DESIGN_NAME)_%.spef: $(VIEWS)/$(DESIGN_NAME)_typ.spef
	if [ -f $(FLOW_BUILD)/final.$*.spef ]; then \
	  $(call timed,views-spef-$*) cp $(FLOW_BUILD)/final.$*.spef $@.new; \
	else \
	  $(call timed,views-spef-$*) sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(VIEWS_C_UNIT_$*) PF/' $< > $@.new; \
	fi
	grep -qx '\*C_UNIT $(VIEWS_C_UNIT_$*) PF' $@.new
	mv -f $@.new $@

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(VIEWS)/$(DESIGN_NAME)_%.spef $(FLOW_BUILD)/final.odb \
                               flow/views_model.tcl $(SDC_FILE) constraints/common.sdc
	@mkdir -p $(LOGS)
	VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_SDC=$(SDC_FILE) VIEWS_SPEF=$< \
	  VIEWS_LIBRARY=$(DESIGN_NAME)_$* VIEWS_MODEL=$@ \
	  $(call timed,views-model-$*) $(OPENROAD) flow/views_model.tcl \
	  > $(LOGS)/views_model_$*.log 2>&1 || { tail -20 $(LOGS)/views_model_$*.log; exit 1; }

# Each mode is written with common.sdc merged in at its source line, so that
# the file keeps its wildcards, its Tcl and the written reason of every
# exception. write_sdc would list the objects of this netlist instead.
$(VIEWS)/$(DESIGN_NAME)_%.sdc: constraints/%.sdc constraints/common.sdc flow/views_sdc.py
	@mkdir -p $(@D)
	python3 flow/views_sdc.py $< $@

# ==============================================================================
# Check
# ==============================================================================

VIEWS_CHECKED ?= $(VIEWS)

# Model pins that may have no arcs. write_timing_model gives bidirectional
# ports none, so the site DQ buses are untimed in every model, and func.sdc
# holds scan_en at 0. Any other pin without arcs fails the check.
VIEWS_UNTIMED_PINS := VDD VSS IOVDD IOVSS scan_en site*_dq

views-check: $(VIEW_FILES)
	$(MAKE) --no-print-directory views-verify VIEWS_CHECKED=$(VIEWS)

views-verify: views-verify-files views-verify-netlists views-verify-models \
              views-verify-gds views-verify-sdc

views-verify-files:
	VIEWS_UNTIMED_PINS="$(VIEWS_UNTIMED_PINS)" python3 scripts/views_check.py $(VIEWS_CHECKED) $(DESIGN_NAME) \
	  $(notdir $(filter-out %.spef,$(VIEW_FILES))) \
	  $(foreach corner,$(VIEWS_CORNERS),$(DESIGN_NAME)_$(corner).spef=$(VIEWS_C_UNIT_$(corner)))

# The cell Liberty has no supply pins, so the physical netlist is read
# without the port check, and its fill, pad filler and bond pad cells stay
# unknown.
views-verify-netlists:
	yosys -q -p "$(foreach lib,$(VIEWS_LIBS_slow),read_liberty -lib $(lib);) \
	  read_verilog $(VIEWS_CHECKED)/$(DESIGN_NAME).v; hierarchy -check -top $(DESIGN_NAME)"
	yosys -q -p "$(foreach lib,$(VIEWS_LIBS_slow),read_liberty -lib $(lib);) \
	  read_verilog $(VIEWS_CHECKED)/$(DESIGN_NAME)_physical.v; hierarchy -top $(DESIGN_NAME)"
	@echo "$(DESIGN_NAME).v, $(DESIGN_NAME)_physical.v: read into Yosys"

views-verify-models:
	VIEWS_CHECKED=$(VIEWS_CHECKED) VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  $(OPENROAD) scripts/views_check.tcl

views-verify-gds:
	klayout -zz -r scripts/views_check_gds.py \
	  -rd gds=$(VIEWS_CHECKED)/$(DESIGN_NAME).gds -rd top=$(DESIGN_NAME)

# The final database is named without a prerequisite, so that the check can
# never start a stage.
views-verify-sdc:
	for mode in $(VIEWS_MODES); do \
	  VIEWS_LIBS="$(VIEWS_LIBS_slow)" VIEWS_DB=$(FLOW_BUILD)/final.odb VIEWS_SDC=$(VIEWS_CHECKED)/$(DESIGN_NAME)_$$mode.sdc \
	    $(OPENROAD) scripts/views_check_sdc.tcl || exit 1; \
	done

# A copy of the views without the fast timing model must be refused, both by
# the file list and by the model read.
views-check-bad: $(VIEW_FILES)
	@mkdir -p $(LOGS)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp -l $(filter-out %_fast.lib,$(VIEW_FILES)) $(VIEWS_BAD)
	! $(MAKE) --no-print-directory -k views-verify VIEWS_CHECKED=$(VIEWS_BAD) \
	  > $(LOGS)/views_check_bad.log 2>&1
	grep "FAIL views: $(DESIGN_NAME)_fast.lib is missing" $(LOGS)/views_check_bad.log
	grep "cannot read file .*$(DESIGN_NAME)_fast.lib" $(LOGS)/views_check_bad.log
	rm -rf $(VIEWS_BAD)

# ==============================================================================
# Release manifest
# ==============================================================================

RELEASE          ?= 1.0
RELEASE_MANIFEST := runs/release_$(RELEASE)_manifest.txt

.PHONY: manifest manifest-bad

# The views are read where they lie, so that the manifest can never start a
# stage. LAYOUT_RUN names the run that built them.
manifest:
	test -n "$(LAYOUT_RUN)" || { echo "FAIL manifest: LAYOUT_RUN is not given"; exit 1; }
	python3 scripts/release_manifest.py --views $(VIEWS) --release $(RELEASE) --run "$(LAYOUT_RUN)" \
	  --generator "scripts/release_manifest.py (make manifest)" $(notdir $(VIEW_FILES)) \
	  > $(RELEASE_MANIFEST).new || { rm -f $(RELEASE_MANIFEST).new; exit 1; }
	mv -f $(RELEASE_MANIFEST).new $(RELEASE_MANIFEST)
	cat $(RELEASE_MANIFEST)

# A copy of the views without the LEF must be refused.
manifest-bad:
	@mkdir -p $(LOGS)
	rm -rf $(VIEWS_BAD) && mkdir -p $(VIEWS_BAD)
	cp -l $(filter-out %.lef,$(VIEW_FILES)) $(VIEWS_BAD)
	! python3 scripts/release_manifest.py --views $(VIEWS_BAD) --release $(RELEASE) --run check \
	  --generator check $(notdir $(VIEW_FILES)) > $(LOGS)/manifest_bad.log 2>&1
	grep "FAIL manifest: $(DESIGN_NAME).lef is missing" $(LOGS)/manifest_bad.log
	rm -rf $(VIEWS_BAD)
