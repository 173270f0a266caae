# Reports on the targets that the sign-off command does not judge, under build/reports

REPORTS ?= build/reports
REPORT_THREADS ?= 2
REPORT_CASES = tests/cases/reports

# A report takes its inputs as they are and never rebuilds a stage of the layout
report_require = for input in $(1); do \
  test -f $$input || { echo "$@: FAIL $$input is missing"; exit 1; }; done

# A session's log from its table on, or its failure where it wrote no table
report_show = awk '/^$(1)/ { table = 1 } table || /^$(2): FAIL/' $(3)

# A failing test must fail and print the expected words
report_expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "$@: FAIL, the report passed a bad input"; exit 1; fi; \
  grep -q -- $(3) $(2) || { cat $(2); echo "$@: FAIL, the report did not say $(3)"; exit 1; }; \
  grep -- $(3) $(2); echo "$@: the bad input fails as it should"

.PHONY: reports reports-test

# Flat timing: the top's netlist with every slice copy, one corner a session.
# The inputs are what the sign-off run judged: each level's exported netlist
# and its SPEF of the corner. A level's parasitics are extracted, an estimate
# or none, and the report says which.
FLAT_SIGNOFF ?= build/signoff
FLAT_TOP_NETLIST ?= $(FLAT_SIGNOFF)/frg_top/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SIGNOFF)/frg_slice/layout/final.v
FLAT_TOP_PARASITICS ?= extracted
FLAT_SLICE_PARASITICS ?= extracted
FLAT_PATHS ?= 200
FLAT_FAILING ?= 20000
FLAT_REDUCE ?= 0
FLAT_THREADS ?= $(REPORT_THREADS)

# A session that outgrows this many kB stops. All eight copies took 3.5 GB.
FLAT_MEMORY_KB ?= 24000000

# SPEF of a corner (SS or FF), called with the corner as $(1)
FLAT_TOP_SPEF ?= $(FLAT_SIGNOFF)/frg_top/parasitics/$(1).spef
FLAT_SLICE_SPEF ?= $(FLAT_SIGNOFF)/frg_slice/parasitics/$(1).spef
FLAT_CORNERS ?= SS FF
# The slice's scan inputs, which the top's SDC leaves without setup in func
FLAT_SCAN_INPUTS ?= scan_in*

flat_spef = $(if $(filter none,$(2)),,$(call $(1),$(3)))

# The router's timer takes about a minute a corner for the whole design
# flat. sta took 20 minutes and 16 GB to time it, and then crashed while
# sorting the paths.
FLAT_RUN = $(PNR_RUN) scripts/reports/flat_timing.tcl

FLAT_WORK = $(REPORTS)/flat

# The layout may be rebuilt while a session runs, so each session reads
# copies of its netlists and SPEF taken at the start (dates kept)
FLAT_INPUTS = $(FLAT_WORK)/inputs
flat_input_spef = $(if $(filter none,$(2)),,$(FLAT_INPUTS)/$(1)_$(3).spef)

# One corner's session, its summary and verdict
flat_corner = FLAT_LIBS="$(call slice_libs,$(1))" FLAT_CORNER=$(1) FLAT_TOP=frg_top FLAT_BLOCK=frg_slice FRG_MODE=func \
  FLAT_SCAN_INPUTS='$(FLAT_SCAN_INPUTS)' \
  FLAT_TOP_NETLIST=$(FLAT_INPUTS)/frg_top.v FLAT_BLOCK_NETLIST=$(FLAT_INPUTS)/frg_slice.v \
  FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_TOP_SPEF="$(call flat_input_spef,frg_top,$(FLAT_TOP_PARASITICS),$(1))" \
  FLAT_BLOCK_PARASITICS=$(FLAT_SLICE_PARASITICS) \
  FLAT_BLOCK_SPEF="$(call flat_input_spef,frg_slice,$(FLAT_SLICE_PARASITICS),$(1))" \
  FLAT_SDC=$(TOP_SDC) FLAT_PATHS=$(FLAT_PATHS) FLAT_FAILING=$(FLAT_FAILING) FLAT_REDUCE=$(FLAT_REDUCE) \
  FLAT_SOURCES=$(FLAT_INPUTS)/sources.txt FLAT_REPORT=$(FLAT_WORK)/$(1) \
  /usr/bin/time -f 'flat_timing: $(1) took %e s and %M kB' bash -c 'ulimit -v $(FLAT_MEMORY_KB) && exec $(FLAT_RUN)' \
  > $(FLAT_WORK)/$(1).log 2>&1 || status=1; \
  grep '^flat_timing:' $(FLAT_WORK)/$(1).log; sed -n '/^check /,/^hold/p' $(FLAT_WORK)/$(1).txt 2>/dev/null;

.PHONY: report-flat-timing
report-flat-timing: PNR_THREADS = $(FLAT_THREADS)
report-flat-timing:
	@$(call report_require,$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,FLAT_TOP_SPEF,$(FLAT_TOP_PARASITICS),$(corner)) \
	  $(call flat_spef,FLAT_SLICE_SPEF,$(FLAT_SLICE_PARASITICS),$(corner))))
	rm -rf $(FLAT_INPUTS)
	mkdir -p $(FLAT_INPUTS)
	ls -l --time-style=+%Y-%m-%d.%H:%M:%S $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) \
	  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,FLAT_TOP_SPEF,$(FLAT_TOP_PARASITICS),$(corner)) \
	  $(call flat_spef,FLAT_SLICE_SPEF,$(FLAT_SLICE_PARASITICS),$(corner))) | sort -u > $(FLAT_INPUTS)/sources.txt
	$(foreach corner,$(FLAT_CORNERS),\
	  $(if $(call flat_input_spef,frg_top,$(FLAT_TOP_PARASITICS),$(corner)),\
	  cp -p $(call flat_spef,FLAT_TOP_SPEF,$(FLAT_TOP_PARASITICS),$(corner)) $(FLAT_INPUTS)/frg_top_$(corner).spef;) \
	  $(if $(call flat_input_spef,frg_slice,$(FLAT_SLICE_PARASITICS),$(corner)),\
	  cp -p $(call flat_spef,FLAT_SLICE_SPEF,$(FLAT_SLICE_PARASITICS),$(corner)) $(FLAT_INPUTS)/frg_slice_$(corner).spef;)) true
	cp -p $(FLAT_TOP_NETLIST) $(FLAT_INPUTS)/frg_top.v
	cp -p $(FLAT_SLICE_NETLIST) $(FLAT_INPUTS)/frg_slice.v
	@test ! $(FLAT_TOP_NETLIST) -ot $(TOP_RESULTS)/6_final.v \
	  || echo "report-flat-timing: NOTE the top's layout is newer than $(FLAT_TOP_NETLIST)"
	@test ! $(FLAT_SLICE_NETLIST) -ot $(SLICE_RESULTS)/6_final.v \
	  || echo "report-flat-timing: NOTE the slice's layout is newer than $(FLAT_SLICE_NETLIST)"
	@status=0; $(foreach corner,$(FLAT_CORNERS),$(call flat_corner,$(corner))) exit $$status

# Placement estimate of a stage's parasitics, for flat timing before routing
$(REPORTS)/estimate/frg_top_%.spef:
	@$(call report_require,$(TOP_RESULTS)/$*.def)
	mkdir -p $(@D)
	ESTIMATE_LEFS="$(TOP_LEFS)" ESTIMATE_LIBS="$(call top_libs,SS)" ESTIMATE_DEF=$(TOP_RESULTS)/$*.def \
	  ESTIMATE_SDC=$(TOP_SDC) ESTIMATE_RC=$(TOP_RC) ESTIMATE_SPEF=$@ FRG_MODE=func \
	  openroad -threads $(REPORT_THREADS) -no_init -exit scripts/reports/estimate_spef.tcl > $(@:.spef=.log) 2>&1 \
	  || { tail -20 $(@:.spef=.log); exit 1; }

# The same script on two copies of a small block with a clock too fast for it
.PHONY: report-flat-timing-test
report-flat-timing-test: PNR_THREADS = 1
report-flat-timing-test:
	mkdir -p $(REPORTS)/tests
	@$(call report_expect_failure,FLAT_LIBS="$(call slice_libs,SS)" FLAT_CORNER=SS FLAT_TOP=flat_top FLAT_BLOCK=flat_block \
	  FLAT_TOP_NETLIST=$(REPORT_CASES)/flat_top.v FLAT_TOP_SPEF= FLAT_TOP_PARASITICS=none \
	  FLAT_BLOCK_NETLIST=$(REPORT_CASES)/flat_block.v FLAT_BLOCK_SPEF= FLAT_BLOCK_PARASITICS=none \
	  FLAT_SDC=$(REPORT_CASES)/flat_tight.sdc FLAT_PATHS=100 FLAT_FAILING=100 FLAT_REPORT=$(REPORTS)/tests/flat_tight $(FLAT_RUN), \
	  $(REPORTS)/tests/flat_tight.log,"flat_timing: FAIL negative slack")
	@grep -A11 "^setup by class" $(REPORTS)/tests/flat_tight.txt
	@$(call report_expect_failure,$(MAKE) --no-print-directory report-flat-timing FLAT_CORNERS=SS REPORTS=$(REPORTS)/tests/missing \
	  FLAT_TOP_NETLIST=$(REPORT_CASES)/no_such_netlist.v,$(REPORTS)/tests/flat_missing.log,"no_such_netlist.v is missing")

# Partition utilization of the slice and the channels between the top's slices.
# Utilization counts logic cells over the core less the macros; taps, fill
# and decap are left out. The 3 points match the floorplan check's room.
UTIL_STAGE ?= 6_final
UTIL_DEF ?= $(SLICE_RESULTS)/$(UTIL_STAGE).def
UTIL_TARGET ?= 54
UTIL_TOLERANCE ?= 3
CHANNEL_STAGE ?= 6_final
CHANNEL_DEF ?= $(TOP_RESULTS)/$(CHANNEL_STAGE).def
CHANNEL_MAX ?= 12

UTIL_RUN = openroad -threads $(REPORT_THREADS) -no_init -exit scripts/reports/utilization.tcl

# The top's floorplan report measures boxes with the router's own database
# calls, which openroad lacks, so it runs in the place-and-route tool on the DEF
CHANNEL_RUN = $(PNR_RUN) scripts/reports/channels.tcl

.PHONY: report-utilization report-utilization-test
report-utilization: PNR_THREADS = $(REPORT_THREADS)
report-utilization:
	mkdir -p $(REPORTS)/floorplan
	UTIL_LEFS="$(SLICE_LEFS)" UTIL_DEF=$(UTIL_DEF) UTIL_REPORT=$(REPORTS)/floorplan/utilization.txt \
	  UTIL_TARGET=$(UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
	  $(UTIL_RUN) > $(REPORTS)/floorplan/utilization.log 2>&1; \
	  status=$$?; $(call report_show,Utilization of,utilization,$(REPORTS)/floorplan/utilization.log); \
	  CHANNEL_LEFS="$(TOP_LEFS)" CHANNEL_DEF=$(CHANNEL_DEF) CHANNEL_REPORT=$(REPORTS)/floorplan/channels.txt \
	  CHANNEL_FLOORPLAN_SCRIPT=flow/top/report_floorplan.tcl CHANNEL_MAX=$(CHANNEL_MAX) \
	  $(CHANNEL_RUN) > $(REPORTS)/floorplan/channels.log 2>&1 || status=1; \
	  $(call report_show,Channels of,channels,$(REPORTS)/floorplan/channels.log); exit $$status

report-utilization-test: PNR_THREADS = $(REPORT_THREADS)
report-utilization-test:
	mkdir -p $(REPORTS)/tests
	@$(call report_expect_failure,UTIL_LEFS="$(SLICE_LEFS)" UTIL_DEF=$(REPORT_CASES)/sparse_slice.def \
	  UTIL_REPORT=$(REPORTS)/tests/sparse_utilization.txt UTIL_TARGET=$(UTIL_TARGET) UTIL_TOLERANCE=$(UTIL_TOLERANCE) \
	  $(UTIL_RUN),$(REPORTS)/tests/sparse_utilization.log,"utilization: FAIL 2.6%")
	@$(call report_expect_failure,CHANNEL_LEFS="$(SLICE_LEFS)" CHANNEL_DEF=$(REPORT_CASES)/wide_channel.def \
	  CHANNEL_REPORT=$(REPORTS)/tests/wide_channel.txt CHANNEL_FLOORPLAN_SCRIPT=flow/top/report_floorplan.tcl \
	  CHANNEL_MAX=$(CHANNEL_MAX) $(CHANNEL_RUN),$(REPORTS)/tests/wide_channel.log,"channels: FAIL channels wider than")
	@$(call report_expect_failure,$(MAKE) --no-print-directory report-utilization REPORTS=$(REPORTS)/tests/missing \
	  UTIL_DEF=$(REPORT_CASES)/no_such_slice.def,$(REPORTS)/tests/utilization_missing.log,"no_such_slice.def is missing")

# SLVT share of the cells of each level
SLVT_STAGE ?= 6_final
SLVT_LEVELS ?= frg_slice=$(SLICE_RESULTS)/$(SLVT_STAGE).def frg_top=$(TOP_RESULTS)/$(SLVT_STAGE).def
SLVT_LIMIT ?= 32

.PHONY: report-slvt report-slvt-test
report-slvt:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/reports/slvt_share.py --limit $(SLVT_LIMIT) --report $(REPORTS)/slvt.txt $(SLVT_LEVELS)

report-slvt-test:
	mkdir -p $(REPORTS)/tests
	@$(call report_expect_failure,$(PYTHON) scripts/reports/slvt_share.py --limit $(SLVT_LIMIT) \
	  sparse_slice=$(REPORT_CASES)/sparse_slice.def,$(REPORTS)/tests/slvt_heavy.log,"slvt_share: FAIL sparse_slice: SLVT on 60.0%")
	@$(call report_expect_failure,$(PYTHON) scripts/reports/slvt_share.py --limit $(SLVT_LIMIT) \
	  frg_top=$(REPORT_CASES)/no_such_top.def,$(REPORTS)/tests/slvt_missing.log,"no_such_top.def is missing")

# Clock arrival at the registers behind the ports, after the clock tree.
# The top is timed with the slices' Liberty views of the same corner.
SKEW_SLICE_STAGE ?= 6_final
SKEW_TOP_STAGE ?= 6_final
SKEW_SLICE_PARASITICS ?= extracted
SKEW_TOP_PARASITICS ?= extracted
SKEW_CORNER ?= SS
SKEW_SKIP_PORTS ?= rst_n presetn scan_en test_mode scan_in* scan_out*
SKEW_SKIP_CELLS ?= fakeram7_128x64 frg_slice

SKEW_RUN = sta -threads $(REPORT_THREADS) -no_init -no_splash -exit scripts/reports/port_clocks.tcl

skew_spef = $(if $(filter none,$(1)),,$(2))

# One level's session: design, Liberty, stage, parasitics kind, SDC
skew_level = SKEW_DESIGN=$(1) SKEW_LIBS="$(2)" SKEW_NETLISTS=$(3).v SKEW_PARASITICS=$(4) \
  SKEW_SPEF="$(call skew_spef,$(4),$(3).spef)" SKEW_SDC=$(5) SKEW_CORNER=$(SKEW_CORNER) \
  SKEW_SKIP_PORTS="$(SKEW_SKIP_PORTS)" SKEW_SKIP_CELLS="$(SKEW_SKIP_CELLS)" FRG_MODE=func \
  SKEW_REPORT=$(REPORTS)/skew/$(1)_$(SKEW_CORNER).txt \
  $(SKEW_RUN) > $(REPORTS)/skew/$(1)_$(SKEW_CORNER).log 2>&1 || status=1; \
  $(call report_show,Clock arrival,port_clocks,$(REPORTS)/skew/$(1)_$(SKEW_CORNER).log);

.PHONY: report-skew report-skew-test
report-skew:
	mkdir -p $(REPORTS)/skew
	@status=0; \
	  $(call skew_level,frg_slice,$(call slice_libs,$(SKEW_CORNER)),$(SLICE_RESULTS)/$(SKEW_SLICE_STAGE),$(SKEW_SLICE_PARASITICS),$(SLICE_SDC)) \
	  $(call skew_level,frg_top,$(call top_libs,$(SKEW_CORNER)),$(TOP_RESULTS)/$(SKEW_TOP_STAGE),$(SKEW_TOP_PARASITICS),$(TOP_SDC)) \
	  exit $$status

# A block with no clock tree must fail
report-skew-test:
	mkdir -p $(REPORTS)/tests
	@$(call report_expect_failure,SKEW_DESIGN=flat_block SKEW_LIBS="$(call slice_libs,SS)" \
	  SKEW_NETLISTS=$(REPORT_CASES)/flat_block.v SKEW_PARASITICS=none SKEW_SPEF= SKEW_SDC=$(REPORT_CASES)/flat_tight.sdc \
	  SKEW_CORNER=SS SKEW_SKIP_PORTS="$(SKEW_SKIP_PORTS)" SKEW_SKIP_CELLS="$(SKEW_SKIP_CELLS)" SKEW_REPORT=$(REPORTS)/tests/no_tree.txt $(SKEW_RUN), \
	  $(REPORTS)/tests/no_tree.log,"port_clocks: FAIL clock clk has no tree")

# No 256-word memory in the GDS of any level, by name or by the outline of a
# withdrawn shape. The outlines come from the stock platform's abstracts.
GDS_CHECK_FILES ?= $(SLICE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds
WITHDRAWN_LEFS ?= $(FLOW_HOME)/platforms/asap7/lef/*256x*.lef

.PHONY: report-macros-gds report-macros-gds-test
report-macros-gds:
	mkdir -p $(REPORTS)
	$(CHECK_MACROS) --withdrawn-lef '$(WITHDRAWN_LEFS)' $(GDS_CHECK_FILES) 2>&1 | tee $(REPORTS)/macros_gds.txt; \
	  exit $${PIPESTATUS[0]}

report-macros-gds-test:
	mkdir -p $(REPORTS)/tests/gds
	$(PYTHON_EXE) $(REPORT_CASES)/renamed_memory_gds.py $(REPORTS)/tests/gds
	@$(call report_expect_failure,$(CHECK_MACROS) --withdrawn-lef '$(WITHDRAWN_LEFS)' $(REPORTS)/tests/gds/renamed_outline.gds, \
	  $(REPORTS)/tests/gds/renamed_outline.log,"tag_bank_memory .the outline of fakeram_256x64")
	@$(call report_expect_failure,$(CHECK_MACROS) --withdrawn-lef '$(WITHDRAWN_LEFS)' $(REPORTS)/tests/gds/capital_depth.gds, \
	  $(REPORTS)/tests/gds/capital_depth.log,"GDS holds SRAM256X64")

# Static IR drop: each level within its share, and the two together within
# the specification's 3% on every rail
IR_SLICE_REPORT ?= build/signoff/frg_slice/report.json
IR_TOP_REPORT ?= build/signoff/frg_top/report.json
IR_TOTAL ?= 3

.PHONY: report-ir report-ir-test
report-ir:
	mkdir -p $(REPORTS)
	$(PYTHON) scripts/reports/ir_split.py --total $(IR_TOTAL) --report $(REPORTS)/ir.txt \
	  frg_slice=$(IR_SLICE_REPORT)=signoff/frg_slice.limits.toml frg_top=$(IR_TOP_REPORT)=signoff/frg_top.limits.toml

report-ir-test:
	mkdir -p $(REPORTS)/tests
	@$(call report_expect_failure,$(PYTHON) scripts/reports/ir_split.py --total $(IR_TOTAL) \
	  frg_slice=$(REPORT_CASES)/ir_slice_ok.json=signoff/frg_slice.limits.toml \
	  frg_top=$(REPORT_CASES)/ir_top_over.json=signoff/frg_top.limits.toml,$(REPORTS)/tests/ir_top_over.log, \
	  "ir_split: FAIL frg_top: VDD drops 2.400%")
	@$(call report_expect_failure,$(PYTHON) scripts/reports/ir_split.py --total $(IR_TOTAL) \
	  frg_slice=$(REPORT_CASES)/ir_not_run.json=signoff/frg_slice.limits.toml \
	  frg_top=$(REPORT_CASES)/ir_top_over.json=signoff/frg_top.limits.toml,$(REPORTS)/tests/ir_not_run.log, \
	  "ir_split: FAIL frg_slice: .*has no figure")

# Every report on the layouts as they are, and every report's failing test
reports:
	@status=0; for report in report-flat-timing report-utilization report-slvt report-skew \
	  report-macros-gds report-ir; do \
	  echo "=== $$report"; $(MAKE) --no-print-directory $$report || { status=1; echo "=== $$report FAILED"; }; \
	done; exit $$status

reports-test: report-flat-timing-test report-utilization-test report-slvt-test report-skew-test \
  report-macros-gds-test report-ir-test
	@echo "reports-test: every report fails on its bad inputs"

# Known risks of the requirements on the routed layouts: the allocator and
# the link masks, the reorder-buffer read, the band's tracks, IR drop against
# the 3%, and the macros as placed. The slice runs first, because the top
# moves the slice's list of macros to each slice's place.
KNOWN_RISKS_STAGE ?= 6_final
KNOWN_RISKS_SPEF_STAGE ?= 5_2_route_eco
KNOWN_RISKS_PATHS ?= 10
KNOWN_RISKS_SIGNOFF ?= build/signoff
KNOWN_RISKS_WORK = $(REPORTS)/known_risks

KNOWN_RISKS_RUN = $(PNR_RUN) scripts/reports/known_risks.tcl

# One level's session: design, Liberty, results folder, SDC
known_risks_level = KNOWN_RISKS_LEVEL=$(1) KNOWN_RISKS_LIBS="$(2)" KNOWN_RISKS_DB=$(3)/$(KNOWN_RISKS_STAGE).odb \
  KNOWN_RISKS_SPEF=$(3)/$(KNOWN_RISKS_SPEF_STAGE).spef KNOWN_RISKS_SDC=$(4) KNOWN_RISKS_PATHS=$(KNOWN_RISKS_PATHS) \
  KNOWN_RISKS_SIGNOFF=$(KNOWN_RISKS_SIGNOFF)/$(1) KNOWN_RISKS_SLICE_SIGNOFF=$(KNOWN_RISKS_SIGNOFF)/frg_slice \
  KNOWN_RISKS_REPORT=$(KNOWN_RISKS_WORK) FRG_MODE=func \
  $(KNOWN_RISKS_RUN) > $(KNOWN_RISKS_WORK)/$(1).log 2>&1 || status=1; \
  $(call report_show,Known risks on,known_risks,$(KNOWN_RISKS_WORK)/$(1).log);

.PHONY: report-known-risks
report-known-risks: PNR_THREADS = $(REPORT_THREADS)
report-known-risks:
	@$(call report_require,$(foreach level,$(SLICE_RESULTS) $(TOP_RESULTS),\
	  $(level)/$(KNOWN_RISKS_STAGE).odb $(level)/$(KNOWN_RISKS_SPEF_STAGE).spef))
	mkdir -p $(KNOWN_RISKS_WORK)
	rm -f $(KNOWN_RISKS_WORK)/frg_slice_macros.txt $(KNOWN_RISKS_WORK)/macros.txt
	@status=0; \
	  $(call known_risks_level,frg_slice,$(call slice_libs,SS),$(SLICE_RESULTS),$(SLICE_SDC)) \
	  $(call known_risks_level,frg_top,$(call top_libs,SS),$(TOP_RESULTS),$(TOP_SDC)) \
	  exit $$status
