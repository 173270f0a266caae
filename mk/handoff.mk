# Hand-off views of the slice and the top for chip integration

HANDOFF ?= build/handoff
HANDOFF_THREADS ?= 3
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift

# Liberty view of each corner
view_of = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))

# Extracted wires of the sign-off runs, one file a corner
handoff_spef = build/signoff/$(1)/parasitics/$(2).spef

# Every view of a level: $(call handoff_files,LEVEL,PIN_FILES)
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v $(1).def \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(call view_of,$(corner)).lib $(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc) $(addprefix pins/,$(notdir $(2))))

HANDOFF_SLICE_PINS = $(wildcard flow/slice/pins/*.txt)
HANDOFF_TOP_PINS = $(wildcard flow/top/pins/*.txt)
HANDOFF_FILES = $(call handoff_files,frg_slice,$(HANDOFF_SLICE_PINS)) \
  $(call handoff_files,frg_top,$(HANDOFF_TOP_PINS))

$(HANDOFF)/%: PNR_THREADS = $(HANDOFF_THREADS)

define handoff_copy
mkdir -p $(@D)
cp $< $@.tmp
mv $@.tmp $@
endef

# Copies of the closed layouts. The DEF is taken from the database's
# folder without a rule on it, so that no hand-off step can write the DEF
# there again.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(2)/6_final.gds
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).v: $(2)/6_final.v
	$$(handoff_copy)

$(HANDOFF)/$(1)/$(1).def: $(2)/6_final.odb
	@test -f $(2)/6_final.def -a ! $(2)/6_final.odb -nt $(2)/6_final.def \
	  || { echo "$(2)/6_final.def is older than its database"; exit 1; }
	mkdir -p $$(@D)
	cp $(2)/6_final.def $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/$(1)_%.spef: build/signoff/$(1)/parasitics/%.spef
	$$(handoff_copy)

$(HANDOFF)/$(1)/pins/%.txt: flow/$(3)/pins/%.txt
	$$(handoff_copy)

# Each mode's SDC as read on the routed layout, with the port budgets'
# reference register resolved
$(HANDOFF)/$(1)/$(1)_%.sdc: constraints/$(1).sdc $(2)/6_final.odb $(call handoff_spef,$(1),SS)
	mkdir -p $$(@D) $(HANDOFF)/logs
	FRG_MODE=$$* SDC_LIBS="$$(call $(4),SS)" SDC_DB=$(2)/6_final.odb SDC_SPEF=$(call handoff_spef,$(1),SS) \
	  SDC_FILE=constraints/$(1).sdc SDC_OUT=$$@.tmp \
	  $$(PNR_RUN) scripts/handoff/write_sdc.tcl > $(HANDOFF)/logs/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)_$$*_sdc.log; exit 1; }
	mv $$@.tmp $$@
endef

$(eval $(call handoff_level,frg_slice,$(SLICE_RESULTS),slice,slice_libs))
$(eval $(call handoff_level,frg_top,$(TOP_RESULTS),top,top_libs))

# The slice's abstract as the top used it
$(HANDOFF)/frg_slice/frg_slice.lef: $(SLICE_VIEWS)/frg_slice.lef
	$(handoff_copy)

# The slice's timing views, one corner a session, from the sign-off run's
# extracted wires. The views that the top was built with came from the
# flow's own extraction and timed scan_in[0] 16 ps away from the sign-off
# wires at the slow corner.
define handoff_slice_view
$(HANDOFF)/frg_slice/frg_slice_$(call view_of,$(1)).lib: $(SLICE_RESULTS)/6_final.odb \
    $(call handoff_spef,frg_slice,$(1)) $(SLICE_SDC) flow/common/write_views.tcl
	mkdir -p $(HANDOFF)/frg_slice $(HANDOFF)/logs
	VIEW_LIBS="$$(call slice_libs,$(1))" VIEW_DB=$(SLICE_RESULTS)/6_final.odb VIEW_SDC=$(SLICE_SDC) VIEW_RC=$(SLICE_RC) \
	  VIEW_SPEF=$(call handoff_spef,frg_slice,$(1)) VIEW_NAME=frg_slice_$(call view_of,$(1)) VIEW_LIB=$$@.tmp \
	  FRG_MODE=func FRG_NO_PORT_DRIVERS=1 $$(PNR_RUN) flow/common/write_views.tcl \
	  > $(HANDOFF)/logs/frg_slice_$(call view_of,$(1)).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/frg_slice_$(call view_of,$(1)).log; exit 1; }
	mv $$@.tmp $$@
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slice_view,$(corner))))

# The top's timing views, one corner a session, and its abstract with the
# slow one. The SDC is read in func without port drivers, as for the slice.
define handoff_top_view
$(HANDOFF)/frg_top/frg_top_$(call view_of,$(1)).lib $(if $(2),$(2)) &: $(TOP_RESULTS)/6_final.odb \
    $(call handoff_spef,frg_top,$(1)) $(TOP_SDC) flow/common/write_views.tcl $(TOP_SLICE_VIEWS)/frg_slice_$(call view_of,$(1)).lib
	mkdir -p $(HANDOFF)/frg_top $(HANDOFF)/logs
	VIEW_LIBS="$$(call top_libs,$(1))" VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SDC=$(TOP_SDC) VIEW_RC=$(TOP_RC) \
	  VIEW_SPEF=$(call handoff_spef,frg_top,$(1)) VIEW_NAME=frg_top_$(call view_of,$(1)) \
	  VIEW_LIB=$(HANDOFF)/frg_top/frg_top_$(call view_of,$(1)).lib VIEW_LEF=$(2) \
	  FRG_MODE=func FRG_NO_PORT_DRIVERS=1 $$(PNR_RUN) flow/common/write_views.tcl \
	  > $(HANDOFF)/logs/frg_top_$(call view_of,$(1)).log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/frg_top_$(call view_of,$(1)).log; exit 1; }
endef

$(eval $(call handoff_top_view,SS,$(HANDOFF)/frg_top/frg_top.lef))
$(eval $(call handoff_top_view,TT,))
$(eval $(call handoff_top_view,FF,))

.PHONY: handoff handoff-views
handoff-views: $(HANDOFF_FILES)

# Sign-off run and layout commit of each level, for the manifest
HANDOFF_SOURCES = frg_slice=slice_signoff_15:fedecaa frg_top=top_signoff_12:6771e1e

handoff: handoff-views
	$(PYTHON_EXE) scripts/handoff/manifest.py --out $(HANDOFF)/MANIFEST.txt --root $(HANDOFF) \
	  $(addprefix --source ,$(HANDOFF_SOURCES)) $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

# Checks
# Each view is present and listed with its hash, each abstract has its
# layout's size and the netlist's ports, the GDS and DEF are those of the
# sign-off runs, and each timing view gives every port's worst setup, hold
# and clock to output of the routed layout, at its corner and with the same
# extracted wires, within HANDOFF_TOLERANCE ps.
HANDOFF_TOLERANCE ?= 15
HANDOFF_CHECK = $(HANDOFF)/check
# Sign-off report of each level whose GDS and DEF the views must be, as
# LEVEL=PATH; by default build/signoff/LEVEL/report.json
HANDOFF_REPORTS ?=
HANDOFF_VIEWS_CHECK = $(PYTHON_EXE) scripts/handoff/check_views.py views --root $(HANDOFF) \
  --manifest $(HANDOFF)/MANIFEST.txt --level frg_slice --level frg_top $(addprefix --report ,$(HANDOFF_REPORTS))

# Timing view against the layout: $(call handoff_timing,LEVEL,RESULTS,LIBS,RC,CORNER)
define handoff_timing
.PHONY: handoff-timing-$(1)-$(5)
handoff-timing-$(1)-$(5): PNR_THREADS = $(HANDOFF_THREADS)
handoff-timing-$(1)-$(5):
	mkdir -p $(HANDOFF_CHECK)
	$(PYTHON_EXE) scripts/handoff/check_views.py wrapper --netlist $(HANDOFF)/$(1)/$(1).v --top $(1) \
	  --out $(HANDOFF_CHECK)/$(1)_$(5)_wrapper.v
	FRG_MODE=func FRG_NO_PORT_DRIVERS=1 CHECK_SIDE=layout CHECK_LIBS="$$(call $(3),$(5))" CHECK_DB=$(2)/6_final.odb \
	  CHECK_SDC=constraints/$(1).sdc CHECK_RC=$(4) CHECK_SPEF=$(HANDOFF)/$(1)/$(1)_$(5).spef \
	  CHECK_TABLE=$(HANDOFF_CHECK)/$(1)_$(5).tsv CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	  $$(PNR_RUN) scripts/handoff/check_timing.tcl > $(HANDOFF_CHECK)/$(1)_$(5)_layout.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/$(1)_$(5)_layout.log; exit 1; }
	CHECK_SIDE=model CHECK_LIBS=$(HANDOFF)/$(1)/$(1)_$(call view_of,$(5)).lib CHECK_WRAPPER=$(HANDOFF_CHECK)/$(1)_$(5)_wrapper.v \
	  CHECK_TOP=$(1)_wrapper CHECK_TABLE=$(HANDOFF_CHECK)/$(1)_$(5).tsv CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
	  CHECK_LOAD=10 CHECK_EARLY_DERATE=0.95 CHECK_LATE_DERATE=1.05 \
	  $$(PNR_RUN) scripts/handoff/check_timing.tcl > $(HANDOFF_CHECK)/$(1)_$(5)_view.log 2>&1; \
	  status=$$$$?; grep '^FAIL' $(HANDOFF_CHECK)/$(1)_$(5)_view.log | head -5; \
	  tail -1 $(HANDOFF_CHECK)/$(1)_$(5)_view.log; exit $$$$status
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,frg_slice,$(SLICE_RESULTS),slice_libs,$(SLICE_RC),$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,frg_top,$(TOP_RESULTS),top_libs,$(TOP_RC),$(corner))))

.PHONY: handoff-check handoff-check-test handoff-check-views
handoff-check-views:
	$(HANDOFF_VIEWS_CHECK) $(patsubst $(HANDOFF)/%,%,$(HANDOFF_FILES))

handoff-check: handoff-check-views $(foreach level,frg_slice frg_top,$(addprefix handoff-timing-$(level)-,$(HANDOFF_CORNERS)))

# The check must refuse an abstract whose size is not its layout's
handoff-check-test:
	mkdir -p $(HANDOFF_CHECK)
	sed -f tests/cases/handoff/lef_size.sed $(HANDOFF)/frg_top/frg_top.lef > $(HANDOFF_CHECK)/frg_top_wide.lef
	$(HANDOFF_VIEWS_CHECK) --no-hashes --lef frg_top=$(HANDOFF_CHECK)/frg_top_wide.lef \
	  > $(HANDOFF_CHECK)/wide.log 2>&1; \
	  status=$$?; grep '^FAIL' $(HANDOFF_CHECK)/wide.log; \
	  if [ $$status -eq 0 ] || ! grep -q '^FAIL size: .*frg_top_wide.lef' $(HANDOFF_CHECK)/wide.log; then \
	    echo "handoff-check passed an abstract wider than its layout"; exit 1; fi
	@echo "handoff-check refused the wide abstract"
