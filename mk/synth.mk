# Synthesis of the slice and the top

SYNTH_SOURCES := $(wildcard rtl/*.v)
SLICE_SYNTH_DIR := build/frg_slice/synth
TOP_SYNTH_DIR := build/frg_top/synth

# The top takes the slice as a black box, timed by its slow Liberty view once the slice layout has written one.
FRG_SLICE_LIB ?= $(wildcard build/frg_slice/views/frg_slice_slow.lib)
ifeq ($(FRG_SLICE_LIB),)
TOP_SLICE_VIEW := -blackbox frg_slice
else
TOP_SLICE_VIEW := -extra_lib $(FRG_SLICE_LIB)
endif

.PHONY: synth synth-slice synth-top

synth: synth-slice synth-top
synth-slice: $(SLICE_SYNTH_DIR)/frg_slice.v
synth-top: $(TOP_SYNTH_DIR)/frg_top.v

$(SLICE_SYNTH_DIR)/frg_slice.v: $(SYNTH_SOURCES) constraints/frg_slice.sdc $(SYNTH_SCRIPT) $(PLATFORM_STAMP)
	$(call synth_level,frg_slice,$(SLICE_SYNTH_DIR),constraints/frg_slice.sdc,)

$(TOP_SYNTH_DIR)/frg_top.v: $(SYNTH_SOURCES) constraints/frg_top.sdc $(SYNTH_SCRIPT) $(PLATFORM_STAMP) $(FRG_SLICE_LIB)
	$(call synth_level,frg_top,$(TOP_SYNTH_DIR),constraints/frg_top.sdc,$(TOP_SLICE_VIEW))
