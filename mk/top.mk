# frg_top layout through placement, its timing and picture

FLOW_HOME ?= /opt/orfs/flow

TOP_CONFIG      = $(CURDIR)/flow/top/config.mk
TOP_WORK       ?= $(CURDIR)/build/frg_top
TOP_RESULTS     = $(TOP_WORK)/results/asap7/frg_top/base
TOP_REPORTS     = $(TOP_WORK)/reports/asap7/frg_top/base
TOP_LOGS        = $(TOP_WORK)/logs/asap7/frg_top/base
TOP_NETLIST     = build/frg_top/synth/frg_top.v
TOP_SDC         = constraints/frg_top.sdc
TOP_PLATFORM    = $(CURDIR)/build/platform/asap7
TOP_SLICE_VIEWS ?= $(CURDIR)/build/frg_slice/views
TOP_LEFS = $(addprefix $(TOP_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef) \
  $(TOP_SLICE_VIEWS)/frg_slice.lef

# As in the slice: the platform's list plus DFFHQx4, which has no scan twin
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# Liberty of one corner, the slices by the view of the same corner
top_libs = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT SLVT, \
  $(wildcard $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*))) \
  $(TOP_SLICE_VIEWS)/frg_slice_$(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast)).lib
TOP_RC = $(CURDIR)/flow/top/set_rc.tcl

# Synthesis is not rerun: the netlist and SDC are copied in and marked old
TOP_FLOW = $(PNR_TOP_ENV) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile CTS_ARGS='$(PNR_TOP_CTS_ARGS)' \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FRG_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
  $(PNR_FLOW_ARGS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

# Floorplan inputs that the flow does not track itself
TOP_FLOORPLAN_INPUTS = flow/top/config.mk flow/top/scan_swap.tcl flow/top/slice_place.tcl flow/top/pins.tcl \
  flow/top/pdn.tcl flow/common/pin_order.tcl $(wildcard flow/top/pins/*.txt) \
  $(TOP_SLICE_VIEWS)/frg_slice.lef
TOP_PLACE_INPUTS = flow/top/post_global_place.tcl flow/top/place_port_buffers.tcl flow/common/scan_stitch.tcl flow/top/set_rc.tcl flow/top/place_guides.tcl flow/top/place_guides_release.tcl \
  flow/top/place_channels.tcl flow/top/place_repair.tcl

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(TOP_RESULTS)/1_synth.odb

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	cp $< $@
	rm -f $(TOP_RESULTS)/1_synth.odb

.PHONY: top-inputs
top-inputs: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc
	@for input in $(TOP_SLICE_VIEWS)/frg_slice.lef $(TOP_SLICE_VIEWS)/frg_slice_slow.lib; do \
	  test -f $$input || { echo "top-inputs: $$input is missing, run the slice views first"; exit 1; }; \
	done
	@for input in $(TOP_FLOORPLAN_INPUTS); do \
	  if [ $$input -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then \
	    rm -f $(TOP_RESULTS)/2_1_floorplan.odb; \
	  fi; \
	done
	@for input in $(TOP_PLACE_INPUTS); do \
	  if [ $$input -nt $(TOP_RESULTS)/3_3_place_gp.odb ]; then \
	    rm -f $(TOP_RESULTS)/3_3_place_gp.odb; \
	  fi; \
	done
	@for input in flow/common/cts_post.tcl $(TOP_SLICE_VIEWS)/frg_slice_slow.lib $(TOP_SLICE_VIEWS)/frg_slice_fast.lib; do \
	  if [ $$input -nt $(TOP_RESULTS)/4_1_cts.odb ]; then \
	    rm -f $(TOP_RESULTS)/4_1_cts.odb; \
	  fi; \
	done

# The layout repeats exactly only at the thread counts that it was made
# with: the stages and the first ECO pass at six, the closing passes at
# eight
TOP_THREADS ?= 6
TOP_ECO_CLOSE_THREADS ?= 8
top-floorplan top-global-place top-place top-cts top-route top-finish \
  $(TOP_RESULTS)/5_2_route_eco.log: PNR_THREADS = $(TOP_THREADS)

.PHONY: top-floorplan top-global-place top-place
top-floorplan: top-inputs
	$(TOP_FLOW) floorplan

top-global-place: top-inputs
	$(TOP_FLOW) $(TOP_RESULTS)/3_3_place_gp.odb

top-place: top-inputs
	$(TOP_FLOW) place

# Stages after placement: clock tree, routing, and the final layout with GDS
.PHONY: top-cts top-route top-finish
top-cts: top-place
	$(TOP_FLOW) cts

top-route: top-cts
	$(TOP_FLOW) $(TOP_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory $(TOP_RESULTS)/5_2_route_eco.log
	$(TOP_FLOW) route

# Timing ECO on the routed layout (flow/common/eco_hold.tcl)
TOP_ECO_RUN = ECO_DB=$(TOP_RESULTS)/5_2_route.odb ECO_SDC=$(TOP_SDC) ECO_RC=$(TOP_RC) \
  ECO_SLOW_LIBS="$(call top_libs,SS)" ECO_FAST_LIBS="$(call top_libs,FF)" \
  ECO_RCX=$(TOP_PLATFORM)/rcx_patterns.rules ECO_SPEF=$(TOP_RESULTS)/5_2_route_eco.spef \
  ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5 ECO_TRIM_HOLD_MARGIN=10 ECO_RECOVER_POWER=60 ECO_PORT_BUFFERS=1 ECO_DRC_REPORT=$(TOP_RESULTS)/5_2_route_eco_drc.rpt \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 \
  FRG_FREE_TEST_PINS=1 DONT_USE_CELLS='$(TOP_DONT_USE)' PLATFORM_DIR=$(TOP_PLATFORM) $(PNR_RUN) flow/common/eco_hold.tcl

# Closing passes after it: setup only, aiming 30 ps over, since the ECO's
# own extraction read the receive broadcast up to 10 ps slower than
# sign-off (top_route_2), and with no power recovery, which spends slack
TOP_ECO_CLOSE_PASSES ?= 2

# A last pass puts one delay buffer on the clock pin of the west slice. Its
# receive inputs, at the far end of the broadcast from the band centre,
# still missed after the closing passes while its own outputs kept 12.9 ps
# at SS and its inputs 39 ps of hold at FF (top_route_2).
TOP_ECO_CLOCK_DELAY_PINS ?= u_slice0/clk
TOP_ECO_CLOSE_RUN = $(subst -threads $(PNR_THREADS),-threads $(TOP_ECO_CLOSE_THREADS),\
  $(subst ECO_SETUP_MARGIN=20 ECO_HOLD_MARGIN=5 ECO_TRIM_HOLD_MARGIN=10 ECO_RECOVER_POWER=60 ECO_PORT_BUFFERS=1,\
  ECO_SETUP_MARGIN=30 ECO_HOLD_MARGIN=5 ECO_TRIM_HOLD_MARGIN=10 ECO_RECOVER_POWER=0 ECO_PORT_BUFFERS=0,$(TOP_ECO_RUN)))

$(TOP_RESULTS)/5_2_route_eco.log: $(TOP_RESULTS)/5_1_grt.odb flow/common/eco_hold.tcl
	$(TOP_ECO_RUN) > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	for pass in $$(seq $(TOP_ECO_CLOSE_PASSES)); do \
	  $(PNR_ECO_ENV) $(TOP_ECO_CLOSE_RUN) >> $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }; \
	done
	$(PNR_ECO_ENV) ECO_CLOCK_DELAY_PINS='$(TOP_ECO_CLOCK_DELAY_PINS)' ECO_CLOCK_DELAY_CELL=BUFx2_ASAP7_75t_SL \
	  $(TOP_ECO_CLOSE_RUN) >> $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	grep -E '^(before|after) ' $@.tmp
	mv $@.tmp $@

# The flow writes the stream step's layer file once, with LEF paths
# relative to the work folder of that day; a moved checkout or work folder
# then streams cells as empty boxes, so it is written afresh each time.
top-finish: top-route
	rm -f $(TOP_WORK)/objects/asap7/frg_top/base/klayout.lyt
	$(TOP_FLOW) finish

# DEF and netlist of a stage, for checks and pictures
$(TOP_RESULTS)/%.def: $(TOP_RESULTS)/%.odb
	STAGE_DB=$< STAGE_DEF=$@ STAGE_NETLIST=$(@:.def=.v) \
	  $(PNR_RUN) flow/common/write_stage.tcl

# Timing of the placed top at the slow corner, with the worst path of each kind
TOP_TIMING = $(TOP_WORK)/timing
TOP_TIMING_STAGE ?= 3_place

.PHONY: top-timing
top-timing: $(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb
	mkdir -p $(TOP_TIMING)
	PLATFORM_DIR=$(TOP_PLATFORM) TIMING_LIBS="$(call top_libs,SS)" TIMING_DB=$< TIMING_SDC=$(TOP_SDC) TIMING_RC=$(TOP_RC) \
	  TIMING_REPORT=$(TOP_TIMING)/$(TOP_TIMING_STAGE)_SS \
	  $(PNR_RUN) flow/top/report_paths.tcl > $(TOP_TIMING)/$(TOP_TIMING_STAGE)_SS.log 2>&1 \
	  || { tail -20 $(TOP_TIMING)/$(TOP_TIMING_STAGE)_SS.log; exit 1; }
	cat $(TOP_TIMING)/$(TOP_TIMING_STAGE)_SS.summary

# Picture of a stage for the run records, taken wide and scaled to stay small
PICTURE_TOOL ?= openroad
IMAGE_SCALE ?= convert
TOP_PICTURE_STAGE ?= 3_place
TOP_PICTURE ?= runs/img/frg_top_place.png

.PHONY: top-picture
top-picture: $(TOP_RESULTS)/$(TOP_PICTURE_STAGE).def
	mkdir -p $(dir $(TOP_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$< PICTURE_WIDTH=4000 \
	  PICTURE_PNG=$(TOP_WORK)/frg_top_$(TOP_PICTURE_STAGE)_wide.png \
	  $(PICTURE_TOOL) -no_init -no_splash -exit flow/top/picture.tcl > $(TOP_WORK)/picture.log 2>&1 \
	  || { tail -20 $(TOP_WORK)/picture.log; exit 1; }
	$(IMAGE_SCALE) $(TOP_WORK)/frg_top_$(TOP_PICTURE_STAGE)_wide.png -resize 1400x -colors 128 $(TOP_PICTURE)
	ls -l $(TOP_PICTURE)

# Outline, channels, band utilization, cells below the band and pins by edge
.PHONY: top-floorplan-report
top-floorplan-report: $(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb
	mkdir -p $(TOP_TIMING)
	FLOORPLAN_DB=$< FLOORPLAN_REPORT=$(TOP_TIMING)/$(TOP_TIMING_STAGE)_floorplan.txt \
	  $(PNR_RUN) flow/top/report_floorplan.tcl > $(TOP_TIMING)/$(TOP_TIMING_STAGE)_floorplan.log 2>&1 \
	  || { tail -20 $(TOP_TIMING)/$(TOP_TIMING_STAGE)_floorplan.log; exit 1; }
	cat $(TOP_TIMING)/$(TOP_TIMING_STAGE)_floorplan.txt

# Static drop on the top's grid, an estimate: each slice draws its logic at
# 20% input activity (23 mW) and ten SRAMs at the specification's 1.5 mW
GRID_SLICE_POWER ?= 0.038
GRID_ACTIVITY    ?= 0.2

.PHONY: top-grid
top-grid: $(TOP_RESULTS)/$(TOP_TIMING_STAGE).odb
	mkdir -p $(TOP_TIMING)
	PLATFORM_DIR=$(TOP_PLATFORM) GRID_LIBS="$(call top_libs,SS)" GRID_DB=$< GRID_SDC=$(TOP_SDC) GRID_RC=$(TOP_RC) \
	  GRID_ACTIVITY=$(GRID_ACTIVITY) GRID_SLICE_POWER=$(GRID_SLICE_POWER) GRID_BUMP_PITCH=50 \
	  GRID_VOLTAGE=0.63 GRID_REPORT=$(TOP_TIMING)/$(TOP_TIMING_STAGE)_grid \
	  $(PNR_RUN) flow/top/report_grid.tcl > $(TOP_TIMING)/$(TOP_TIMING_STAGE)_grid.log 2>&1 \
	  || { tail -20 $(TOP_TIMING)/$(TOP_TIMING_STAGE)_grid.log; exit 1; }
	grep -E 'Net  |Total power|Worstcase IR|Percentage' $(TOP_TIMING)/$(TOP_TIMING_STAGE)_grid.log

# Bump feed points for the sign-off drop analysis, from the routed top's M9
# straps (a generated file that is committed with the layout it fits)
.PHONY: top-sources
top-sources: $(TOP_RESULTS)/6_final.def
	python3 scripts/power_sources.py $< signoff/frg_top.sources.toml
