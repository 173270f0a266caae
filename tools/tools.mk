# Tool choice for each step

SYNTH_TOOL ?= gatesyn
SYNTH_SCRIPT ?= tools/synth.tcl
SYNTH_THREADS ?= 8
SYNTH_EFFORT ?= high

# One synthesis run: $(call synth_level,TOP,FOLDER,SDC,OPTIONS)
# A constraint that gatesyn could not apply is only a warning there (SDC-002), so it fails the run here.
# The script's own query of the clock gates gives one such warning, which is harmless.
define synth_level
rm -rf $(2)
mkdir -p $(2)
$(SYNTH_TOOL) $(SYNTH_SCRIPT) -platform $(PLATFORM_COPY) -threads $(SYNTH_THREADS) -effort $(SYNTH_EFFORT) \
	-top $(1) -out $(2) -sdc $(3) $(4) -- $(SYNTH_SOURCES) > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; rm -f $(2)/$(1).v; exit 1; }
! grep 'SDC-002' $(2)/synth.log | grep -v 'tools/synth.tcl' || { rm -f $(2)/$(1).v; exit 1; }
grep -E 'FLOW-04[0-2]|synth.tcl:' $(2)/synth.log
endef

-include tools/poppy.mk
-include tools/pnr.mk
-include tools/eqcheck.mk
