# ------------------------------------------------------------------------------
# pinout.mk  Pinout document from the final database
# ------------------------------------------------------------------------------

PINOUT_DB     ?= $(FLOW_BUILD)/final.odb
PINOUT_SOURCE ?= the final database of the current build
PINOUT_BAD_DB ?= $(FLOW_BUILD)/synth.odb

.PHONY: pinout pinout-bad

# The generator reads one corner's Liberty views for the case analysis, and
# writes the document only when every pad has been placed on a side.
pinout: $(PINOUT_DB) scripts/pinout.tcl
	@mkdir -p $(LOGS)
	PINOUT_DB=$< PINOUT_OUT=doc/pinout.rst.new PINOUT_SOURCE="$(PINOUT_SOURCE)" \
	  openroad -no_init -no_splash -exit scripts/pinout.tcl > $(LOGS)/pinout.log 2>&1 \
	  || { grep "pinout:" $(LOGS)/pinout.log || tail -20 $(LOGS)/pinout.log; rm -f doc/pinout.rst.new; exit 1; }
	mv -f doc/pinout.rst.new doc/pinout.rst
	grep "pinout:" $(LOGS)/pinout.log

# The synthesized database holds all 83 pads with none placed, so every pad
# must be refused for having no side.
pinout-bad: $(PINOUT_BAD_DB) scripts/pinout.tcl
	@mkdir -p $(LOGS)
	! PINOUT_DB=$< PINOUT_OUT=$(FLOW_BUILD)/pinout_bad.rst \
	  openroad -no_init -no_splash -exit scripts/pinout.tcl > $(LOGS)/pinout_bad.log 2>&1
	grep "pinout: FAIL pad u_pad_clk has no side" $(LOGS)/pinout_bad.log
	test ! -e $(FLOW_BUILD)/pinout_bad.rst
