# frg_slice layout through placement, its views and checks

FLOW_HOME ?= /opt/orfs/flow

SLICE_CONFIG  = $(CURDIR)/flow/slice/config.mk
SLICE_WORK   ?= $(CURDIR)/build/frg_slice
SLICE_RESULTS = $(SLICE_WORK)/results/asap7/frg_slice/base
SLICE_VIEWS   = $(SLICE_WORK)/views
SLICE_NETLIST = build/frg_slice/synth/frg_slice.v
SLICE_SDC     = constraints/frg_slice.sdc
SLICE_PLATFORM = $(CURDIR)/build/platform/asap7
SLICE_LEFS = $(addprefix $(SLICE_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_128x64.lef)

# The platform's own list plus DFFHQx4, which has no scan twin. SDF* is
# left free so that repair may size the scan flops. The list is given on
# the command line because the platform's config overwrites it.
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Liberty of one corner: SS for setup, FF for hold
slice_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
  $(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*))) \
  $(SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
SLICE_RC = $(SLICE_PLATFORM)/setRC.tcl

# Synthesis is not rerun: the netlist and SDC are copied in and marked old
SLICE_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) $(PNR_FLOW_ARGS) \
  SYNTH_NETLIST_FILES=$(abspath $(SLICE_NETLIST)) \
  DONT_USE_CELLS='$(SLICE_DONT_USE)' \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

# Placement and clock tree inputs that the flow does not track itself
SLICE_PLACE_INPUTS = flow/common/scan_stitch.tcl flow/common/set_rc.tcl
SLICE_CTS_INPUTS = flow/common/cts_pre.tcl flow/common/cts_post.tcl

# Floorplan inputs that the flow does not track itself
SLICE_FLOORPLAN_INPUTS = flow/slice/config.mk flow/slice/macro_place.tcl flow/slice/pdn.tcl flow/slice/pins.tcl flow/common/scan_swap.tcl flow/common/pin_order.tcl \
  flow/slice/pins/north.txt flow/slice/pins/south.txt

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(SLICE_RESULTS)/1_synth.odb

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(SLICE_RESULTS)/1_synth.odb

.PHONY: slice-inputs
slice-inputs: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	@for input in $(SLICE_FLOORPLAN_INPUTS); do \
	  if [ $$input -nt $(SLICE_RESULTS)/2_1_floorplan.odb ]; then \
	    rm -f $(SLICE_RESULTS)/2_1_floorplan.odb; \
	  fi; \
	done
	@for input in $(SLICE_PLACE_INPUTS); do \
	  if [ $$input -nt $(SLICE_RESULTS)/3_3_place_gp.odb ]; then \
	    rm -f $(SLICE_RESULTS)/3_3_place_gp.odb; \
	  fi; \
	done
	@for input in $(SLICE_CTS_INPUTS); do \
	  if [ $$input -nt $(SLICE_RESULTS)/4_1_cts.odb ]; then \
	    rm -f $(SLICE_RESULTS)/4_1_cts.odb; \
	  fi; \
	done

.PHONY: slice-floorplan slice-global-place slice-place
slice-floorplan: slice-inputs
	$(SLICE_FLOW) floorplan

slice-global-place: slice-inputs
	$(SLICE_FLOW) $(SLICE_RESULTS)/3_3_place_gp.odb

slice-place: slice-inputs
	$(SLICE_FLOW) place

# Stages after placement: clock tree, routing, and the final layout with GDS
.PHONY: slice-cts slice-route slice-finish
slice-cts: slice-place
	$(SLICE_FLOW) cts

slice-route: slice-cts
	$(SLICE_FLOW) $(SLICE_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory $(SLICE_RESULTS)/5_2_route_eco.log
	$(SLICE_FLOW) route

# Timing ECO on the routed layout (flow/common/eco_hold.tcl)
SLICE_ECO_RUN = ECO_DB=$(SLICE_RESULTS)/5_2_route.odb ECO_SDC=$(SLICE_SDC) ECO_RC=$(SLICE_RC) \
  ECO_SLOW_LIBS="$(call slice_libs,SS)" ECO_FAST_LIBS="$(call slice_libs,FF)" \
  ECO_RCX=$(SLICE_PLATFORM)/rcx_patterns.rules ECO_SPEF=$(SLICE_RESULTS)/5_2_route_eco.spef \
  ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=5 ECO_PORT_BUFFERS=1 ECO_RECOVER_POWER=0 \
  ECO_LATE_CLOCK_PORTS='rx_valid* rx_flit*' ECO_LATE_CLOCK_ALL=1 ECO_LATE_CLOCK_CELL=BUFx4_ASAP7_75t_L ECO_LATE_CLOCK_ROOM=30 \
  ECO_LATE_CLOCK_SMALL_CELL=BUFx2_ASAP7_75t_SL ECO_LATE_CLOCK_SMALL_ROOM=15 ECO_DRC_REPORT=$(SLICE_RESULTS)/5_2_route_eco_drc.rpt \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 MIN_CLK_ROUTING_LAYER=M4 \
  FRG_FREE_TEST_PINS=1 DONT_USE_CELLS='$(SLICE_DONT_USE)' PLATFORM_DIR=$(SLICE_PLATFORM) $(PNR_RUN) flow/common/eco_hold.tcl

$(SLICE_RESULTS)/5_2_route_eco.log: $(SLICE_RESULTS)/5_1_grt.odb flow/common/eco_hold.tcl
	$(SLICE_ECO_RUN) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep -E '^(before|after) ' $@.tmp
	mv $@.tmp $@

# The flow writes the stream step's layer file once, with LEF paths
# relative to the work folder of that day; a moved checkout or work folder
# then streams cells as empty boxes, so it is written afresh each time.
slice-finish: slice-route
	rm -f $(SLICE_WORK)/objects/asap7/frg_slice/base/klayout.lyt
	$(SLICE_FLOW) finish

# Saved stages come from the flow, which decides what to redo
$(SLICE_RESULTS)/3_3_place_gp.odb: slice-global-place
$(SLICE_RESULTS)/3_place.odb: slice-place

# DEF and netlist of a stage, for checks and pictures
$(SLICE_RESULTS)/%.def: $(SLICE_RESULTS)/%.odb
	STAGE_DB=$< STAGE_DEF=$@ STAGE_NETLIST=$(@:.def=.v) \
	  $(PNR_RUN) flow/common/write_stage.tcl

# The placed DEF joins the memory check
MACRO_CHECK_FILES += $(SLICE_RESULTS)/3_place.def

SLICE_CHECK = CHECK_LIMITS=signoff/frg_slice.limits.toml CHECK_PINS=flow/slice/pins \
  CHECK_LEFS="$(SLICE_LEFS)" $(PNR_RUN) scripts/check_floorplan.tcl

.PHONY: check-floorplan-slice
check-floorplan-slice: $(SLICE_RESULTS)/3_place.def
	CHECK_DEF=$< CHECK_CONFIG=flow/slice/config.mk $(SLICE_CHECK)

# The check must find each fault that the test cases put in: damage to the
# placed layout, and flow settings above the specification's top layer
SLICE_CHECK_FAULTS = orientation keep-out pins scan supply taps

.PHONY: check-floorplan-slice-test
check-floorplan-slice-test: $(SLICE_RESULTS)/3_place.def
	@mkdir -p $(SLICE_WORK)/check
	CHECK_DEF=$< CHECK_CONFIG=flow/slice/config.mk CHECK_DAMAGE=tests/cases/check_floorplan_damage.tcl \
	  $(SLICE_CHECK) > $(SLICE_WORK)/check/damaged.log 2>&1; \
	  status=$$?; cat $(SLICE_WORK)/check/damaged.log; \
	  if [ $$status -eq 0 ]; then echo "check_floorplan passed a damaged layout"; exit 1; fi
	@for rule in $(SLICE_CHECK_FAULTS); do \
	  grep -q "^FAIL $$rule:" $(SLICE_WORK)/check/damaged.log \
	    || { echo "check_floorplan missed the $$rule fault"; exit 1; }; \
	done
	CHECK_DEF=$< CHECK_CONFIG=tests/cases/check_floorplan_bad_config.mk \
	  $(SLICE_CHECK) > $(SLICE_WORK)/check/bad_config.log 2>&1; \
	  status=$$?; grep "layers" $(SLICE_WORK)/check/bad_config.log; \
	  if [ $$status -eq 0 ] || ! grep -q "^FAIL layers:" $(SLICE_WORK)/check/bad_config.log; then \
	    echo "check_floorplan missed the routing layer fault"; exit 1; fi
	@echo "check_floorplan found every fault"

# Timing of a saved stage, one corner a session
SLICE_TIMING = $(SLICE_WORK)/timing
SLICE_TIMING_STAGE ?= 3_place

.PHONY: slice-timing
slice-timing: $(SLICE_RESULTS)/$(SLICE_TIMING_STAGE).odb
	mkdir -p $(SLICE_TIMING)
	for corner in SS FF; do \
	  if [ $$corner = SS ]; then libs="$(call slice_libs,SS)"; else libs="$(call slice_libs,FF)"; fi; \
	  TIMING_LIBS="$$libs" TIMING_DB=$< TIMING_SDC=$(SLICE_SDC) TIMING_RC=$(SLICE_RC) \
	    TIMING_REPORT=$(SLICE_TIMING)/$(SLICE_TIMING_STAGE)_$$corner \
	    $(PNR_RUN) flow/common/report_timing.tcl > $(SLICE_TIMING)/$(SLICE_TIMING_STAGE)_$$corner.log 2>&1 \
	    || { tail -20 $(SLICE_TIMING)/$(SLICE_TIMING_STAGE)_$$corner.log; exit 1; }; \
	  echo "$$corner:"; cat $(SLICE_TIMING)/$(SLICE_TIMING_STAGE)_$$corner.summary; \
	  head -8 $(SLICE_TIMING)/$(SLICE_TIMING_STAGE)_$$corner.groups; \
	done

# Abstract and timing views of the slice, one corner a session, from the
# routed layout and its extracted wires (SLICE_VIEW_STAGE=3_place gives the
# placed slice's, with estimated wires, for an early top floorplan)
SLICE_VIEW_STAGE ?= 6_final
SLICE_VIEW_SPEF = $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),$(SLICE_RESULTS)/6_final.spef)
slice_view = VIEW_LIBS="$(call slice_libs,$(1))" VIEW_DB=$(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb \
  VIEW_SDC=$(SLICE_SDC) VIEW_RC=$(SLICE_RC) VIEW_SPEF=$(SLICE_VIEW_SPEF) \
  VIEW_NAME=frg_slice_$(2) VIEW_LIB=$(SLICE_VIEWS)/frg_slice_$(2).lib VIEW_LEF=$(3) VIEW_SUPPLY_PIECE=2.7 \
  FRG_NO_PORT_DRIVERS=1 $(PNR_RUN) flow/common/write_views.tcl > $(SLICE_VIEWS)/$(2).log 2>&1 \
  || { tail -20 $(SLICE_VIEWS)/$(2).log; exit 1; }

.PHONY: slice-views
slice-views: $(SLICE_RESULTS)/$(SLICE_VIEW_STAGE).odb
	mkdir -p $(SLICE_VIEWS)
	$(call slice_view,SS,slow,$(SLICE_VIEWS)/frg_slice.lef)
	$(call slice_view,TT,typical,)
	$(call slice_view,FF,fast,)
	ls -l $(SLICE_VIEWS)

# Picture of a saved stage. The place-and-route tool draws none, so the
# open tool reads the stage's DEF. It leaves out cells of a pixel or two, so
# the picture is drawn 1600 pixels wide and scaled down. Rows are then 4.5
# pixels high, which keeps moire out.
PICTURE_EXE ?= openroad
PICTURE_SCALE ?= convert
SLICE_PICTURE_STAGE ?= 3_place
SLICE_PICTURE ?= runs/img/frg_slice_place.png
SLICE_PICTURE_WIDTH ?= 360

.PHONY: slice-picture
slice-picture: $(SLICE_RESULTS)/$(SLICE_PICTURE_STAGE).def
	mkdir -p $(dir $(SLICE_PICTURE)) $(SLICE_WORK)/picture
	PICTURE_LEFS="$(SLICE_LEFS)" PICTURE_DEF=$< PICTURE_PNG=$(SLICE_WORK)/picture/full.png \
	  PICTURE_WIDTH=1600 QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit -no_init flow/common/picture.tcl
	$(PICTURE_SCALE) $(SLICE_WORK)/picture/full.png -resize $(SLICE_PICTURE_WIDTH)x +dither -colors 32 \
	  $(SLICE_PICTURE)
	ls -l $(SLICE_PICTURE)
