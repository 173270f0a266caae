# Scan shift through the stitched netlists, and control outputs known after reset

DFT_DIR = build/dft
DFT_THREADS ?= 1

# Scan shift
SCAN_STDCELL = $(PLATFORM_COPY)/verilog/stdcell
SCAN_CELL_MODELS = $(sort $(wildcard $(SCAN_STDCELL)/asap7sc7p5t_*_RVT_*.v)) $(SCAN_STDCELL)/empty.v
SCAN_MODELS = rtl/models/fakeram7_128x64.v tb/models/ICGx2_ASAP7_75t_L.v
SCAN_TIMEOUT ?= 1800
SCAN_TOP_TIMEOUT ?= 2400

# The routed netlist once it exists, else the one after the clock tree
scan_stage = $(if $(wildcard $(1)/6_final.v),6_final,4_cts)

SCAN_SLICE_WORK ?= $(SLICE_WORK)
SCAN_SLICE_STAGE ?= $(call scan_stage,$(SCAN_SLICE_WORK)/results/asap7/frg_slice/base)
SCAN_SLICE_NETLIST ?= $(SCAN_SLICE_WORK)/results/asap7/frg_slice/base/$(SCAN_SLICE_STAGE).v
SCAN_SLICE_REPORT ?= $(SCAN_SLICE_WORK)/reports/asap7/frg_slice/base/scan_chains.txt
SCAN_SLICE_DIR ?= $(DFT_DIR)/scan_slice

# The top runs with the routed slice that its views were written from
SCAN_TOP_SLICE_WORK ?= $(abspath $(TOP_SLICE_VIEWS)/..)
SCAN_TOP_STAGE ?= $(call scan_stage,$(TOP_RESULTS))
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/$(SCAN_TOP_STAGE).v
SCAN_TOP_REPORT ?= $(TOP_REPORTS)/scan_chains.txt
SCAN_TOP_SLICE_NETLIST ?= $(SCAN_TOP_SLICE_WORK)/results/asap7/frg_slice/base/6_final.v
SCAN_TOP_SLICE_REPORT ?= $(SCAN_TOP_SLICE_WORK)/reports/asap7/frg_slice/base/scan_chains.txt
SCAN_TOP_DIR ?= $(DFT_DIR)/scan_top

# One run: $(call scan_shift,FOLDER,REPORT,NETLIST,MODULE,BLOCK REPORT,BLOCK NETLIST,TIMEOUT)
# A run passes on exit status 0 with a PASS line for every chain of the report.
define scan_shift
@mkdir -p $(1)
@for input in $(2) $(3) $(5) $(6); do \
  test -f $$input || { echo "scan shift: $$input is missing"; exit 1; }; \
done
@echo "scan shift: $(3)"
$(PYTHON) scripts/scan_shift/cell_wrappers.py --models $(SCAN_CELL_MODELS) --netlists $(3) $(6) \
  --skip tb/models/ICGx2_ASAP7_75t_L.v --output $(1)/cells.v
$(PYTHON) scripts/scan_shift/make_bench.py --report $(2) --netlist $(3) --module $(4) \
  $(if $(5),--block-report $(5)) --bench $(1)/scan_shift_tb.sv --summary $(1)/chains.txt > $(1)/bench.log \
  || { cat $(1)/bench.log; exit 1; }
@printf '%s\n' $(SCAN_CELL_MODELS) $(1)/cells.v $(SCAN_MODELS) $(6) $(3) $(1)/scan_shift_tb.sv > $(1)/files.f
@timeout $(7) $(call NETLIST_SIM,$(1)/files.f,scan_shift_tb,$(DFT_THREADS)) > $(1)/sim.log 2>&1; \
  status=$$?; \
  test $$status -ne 124 || echo "scan shift: no result in $(7) s"; \
  grep -E '^(chain [0-9]+:|SCAN SHIFT)' $(1)/sim.log; \
  test $$status -eq 0 && ! grep -q 'FAIL' $(1)/sim.log && grep -q '^SCAN SHIFT PASS' $(1)/sim.log \
    && test "$$(grep -cE '^chain [0-9]+: PASS' $(1)/sim.log)" -eq "$$(cat $(1)/chains.txt)" \
    || { echo "scan shift: FAIL (exit status $$status), see $(1)/sim.log"; exit 1; }
endef

.PHONY: scan-shift-slice scan-shift-top scan-shift-test scan-shift-top-test scan-order-test

scan-shift-slice: $(PLATFORM_STAMP)
	$(call scan_shift,$(SCAN_SLICE_DIR),$(SCAN_SLICE_REPORT),$(SCAN_SLICE_NETLIST),frg_slice,,,$(SCAN_TIMEOUT))

scan-shift-top: $(PLATFORM_STAMP)
	$(call scan_shift,$(SCAN_TOP_DIR),$(SCAN_TOP_REPORT),$(SCAN_TOP_NETLIST),frg_top,$(SCAN_TOP_SLICE_REPORT),$(SCAN_TOP_SLICE_NETLIST),$(SCAN_TOP_TIMEOUT))

# The slice run must fail on a report with two neighbours swapped, on a
# netlist with one flop taken out of a chain, and on a missing netlist
SCAN_TEST_DIR = $(DFT_DIR)/scan_test

scan-shift-test: $(PLATFORM_STAMP)
	@mkdir -p $(SCAN_TEST_DIR)
	@for input in $(SCAN_SLICE_REPORT) $(SCAN_SLICE_NETLIST); do \
	  test -f $$input || { echo "scan-shift-test: $$input is missing"; exit 1; }; \
	done
	sed -f tests/cases/scan/swapped_link.sed $(SCAN_SLICE_REPORT) > $(SCAN_TEST_DIR)/swapped_link.txt
	@! cmp -s $(SCAN_SLICE_REPORT) $(SCAN_TEST_DIR)/swapped_link.txt || { echo "scan-shift-test: the swap changed nothing"; exit 1; }
	$(PYTHON) tests/cases/scan/broken_link.py --netlist $(SCAN_SLICE_NETLIST) --report $(SCAN_SLICE_REPORT) \
	  --chain 5 --position 600 --output $(SCAN_TEST_DIR)/broken_link.v
	@for case in swapped_link:3 broken_link:5 missing_netlist:missing; do \
	  name=$${case%%:*}; expected=$${case##*:}; \
	  report=$(SCAN_SLICE_REPORT); netlist=$(SCAN_SLICE_NETLIST); \
	  case $$name in \
	    swapped_link) report=$(SCAN_TEST_DIR)/swapped_link.txt ;; \
	    broken_link) netlist=$(SCAN_TEST_DIR)/broken_link.v ;; \
	    missing_netlist) netlist=$(SCAN_TEST_DIR)/no_such_netlist.v ;; \
	  esac; \
	  log=$(SCAN_TEST_DIR)/$$name.log; \
	  if $(MAKE) --no-print-directory scan-shift-slice SCAN_SLICE_REPORT=$$report SCAN_SLICE_NETLIST=$$netlist \
	      SCAN_SLICE_DIR=$(SCAN_TEST_DIR)/$$name > $$log 2>&1; then \
	    cat $$log; echo "scan-shift-test: FAIL, $$name passed"; exit 1; \
	  fi; \
	  if [ $$expected = missing ]; then \
	    grep -q 'is missing' $$log || { cat $$log; echo "scan-shift-test: FAIL, $$name did not report the missing file"; exit 1; }; \
	  elif [ "$$(grep -E '^chain [0-9]+: FAIL' $$log | grep -vc "^chain $$expected: ")" -ne 0 ] \
	      || ! grep -q "^chain $$expected: FAIL" $$log; then \
	    cat $$log; echo "scan-shift-test: FAIL, $$name did not fail on chain $$expected alone"; exit 1; \
	  fi; \
	  echo "scan-shift-test: $$name fails as expected"; grep -E '^chain [0-9]+: FAIL|is missing' $$log; \
	done
	@echo "scan-shift-test: PASS"

# The top's chain order comes from its report: the top's segment ahead of
# the first slice or behind the last. Both forms must give the order that
# they describe, and a segment said to follow another slice must fail.
SCAN_ORDER_CASES = tests/cases/scan
SCAN_ORDER_DIR = $(DFT_DIR)/scan_order

scan-order-test:
	@mkdir -p $(SCAN_ORDER_DIR)
	@for order in ahead:8:4:u_t behind:8:2:u_slice0; do \
	  IFS=: read -r name flops latches first <<< "$$order"; \
	  $(PYTHON) scripts/scan_shift/make_bench.py --report $(SCAN_ORDER_CASES)/chain_order_$$name.txt \
	    --netlist $(SCAN_ORDER_CASES)/chain_order_top.v --module frg_top \
	    --block-report $(SCAN_ORDER_CASES)/chain_order_slice.txt --bench $(SCAN_ORDER_DIR)/$$name.sv \
	    --summary $(SCAN_ORDER_DIR)/$$name.txt > $(SCAN_ORDER_DIR)/$$name.log 2>&1 \
	    || { cat $(SCAN_ORDER_DIR)/$$name.log; echo "scan-order-test: FAIL, $$name was refused"; exit 1; }; \
	  grep -q "^chain 0: $$flops flops, $$latches lockup latches" $(SCAN_ORDER_DIR)/$$name.log \
	    && grep -q "probe(0, 0, edges, dut\.\\\\\?$$first" $(SCAN_ORDER_DIR)/$$name.sv \
	    || { cat $(SCAN_ORDER_DIR)/$$name.log; echo "scan-order-test: FAIL, $$name did not start chain 0 at $$first"; exit 1; }; \
	  echo "scan-order-test: $$name gives chain 0 from $$first, $$flops flops and $$latches latches"; \
	done
	sed -f $(SCAN_ORDER_CASES)/chain_order_wrong_slice.sed $(SCAN_ORDER_CASES)/chain_order_behind.txt \
	  > $(SCAN_ORDER_DIR)/wrong_slice.txt
	@if $(PYTHON) scripts/scan_shift/make_bench.py --report $(SCAN_ORDER_DIR)/wrong_slice.txt \
	    --netlist $(SCAN_ORDER_CASES)/chain_order_top.v --module frg_top \
	    --block-report $(SCAN_ORDER_CASES)/chain_order_slice.txt --bench $(SCAN_ORDER_DIR)/wrong_slice.sv \
	    --summary $(SCAN_ORDER_DIR)/wrong_slice_chains.txt > $(SCAN_ORDER_DIR)/wrong_slice.log 2>&1; then \
	  cat $(SCAN_ORDER_DIR)/wrong_slice.log; echo "scan-order-test: FAIL, wrong_slice passed"; exit 1; \
	fi
	@grep "expected its segment to start at u_slice1" $(SCAN_ORDER_DIR)/wrong_slice.log \
	  || { cat $(SCAN_ORDER_DIR)/wrong_slice.log; echo "scan-order-test: FAIL, wrong_slice gave another error"; exit 1; }
	@echo "scan-order-test: PASS"

# The same swap in the top's report must fail the top run. It takes as long
# as scan-shift-top (about a quarter of an hour), so it stays out of
# scan-shift-test.
scan-shift-top-test: $(PLATFORM_STAMP)
	@mkdir -p $(SCAN_TEST_DIR)
	@test -f $(SCAN_TOP_REPORT) || { echo "scan-shift-top-test: $(SCAN_TOP_REPORT) is missing"; exit 1; }
	sed -f tests/cases/scan/swapped_link.sed $(SCAN_TOP_REPORT) > $(SCAN_TEST_DIR)/top_swapped_link.txt
	@! cmp -s $(SCAN_TOP_REPORT) $(SCAN_TEST_DIR)/top_swapped_link.txt || { echo "scan-shift-top-test: the swap changed nothing"; exit 1; }
	@log=$(SCAN_TEST_DIR)/top_swapped_link.log; \
	if $(MAKE) --no-print-directory scan-shift-top SCAN_TOP_REPORT=$(SCAN_TEST_DIR)/top_swapped_link.txt \
	    SCAN_TOP_DIR=$(SCAN_TEST_DIR)/top_swapped_link > $$log 2>&1; then \
	  cat $$log; echo "scan-shift-top-test: FAIL, top_swapped_link passed"; exit 1; \
	fi; \
	if [ "$$(grep -E '^chain [0-9]+: FAIL' $$log | grep -vc '^chain 3: ')" -ne 0 ] || ! grep -q '^chain 3: FAIL' $$log; then \
	  cat $$log; echo "scan-shift-top-test: FAIL, chain 3 did not fail alone"; exit 1; \
	fi; \
	grep -E '^chain [0-9]+: FAIL' $$log
	@echo "scan-shift-top-test: PASS"

# Reset in four states: the RTL from X, idle inputs, reset for its minimum
# pulse, then every control output read in 512 cycles
RESET_X_RTL ?= rtl
RESET_X_TIMEOUT ?= 600
RESET_X_SLICE_DIR ?= $(DFT_DIR)/reset_x_slice
RESET_X_TOP_DIR ?= $(DFT_DIR)/reset_x_top

# One run: $(call reset_x,MODULE,FOLDER)
define reset_x
@mkdir -p $(2)
@test -n '$(call FOUR_STATE_SIM,x,x,1,)' || { echo "reset-x: no four-state simulator is set"; exit 1; }
@printf '%s\n' $(RESET_X_RTL)/*.v $(SIM_MODELS) tb/$(1)_reset_x_tb.sv > $(2)/files.f
@timeout $(RESET_X_TIMEOUT) $(call FOUR_STATE_SIM,$(2)/files.f,$(1)_reset_x_tb,1,) > $(2)/sim.log 2>&1; \
  status=$$?; \
  grep -E '^(known|RESET X)' $(2)/sim.log; \
  test $$status -eq 0 && ! grep -q 'RESET X FAIL' $(2)/sim.log && grep -q '^RESET X PASS $(1),' $(2)/sim.log \
    || { echo "reset-x: $(1) FAIL (exit status $$status), see $(2)/sim.log"; exit 1; }
endef

.PHONY: reset-x-slice reset-x-top reset-x-test

reset-x-slice:
	$(call reset_x,frg_slice,$(RESET_X_SLICE_DIR))

reset-x-top:
	$(call reset_x,frg_top,$(RESET_X_TOP_DIR))

# A scratch copy of the RTL with one control register out of reset must fail
# at its level, and name the output that it leaves unknown
RESET_X_TEST_DIR = $(DFT_DIR)/reset_x_test
RESET_X_CASES = frg_slice:packetizer_occupied:frg_packetizer.v:tx_valid \
  frg_top:apb_bridge_pslverr:frg_top_apb_bridge.v:apb_pslverr

reset-x-test:
	@for case in $(RESET_X_CASES); do \
	  IFS=: read -r level name file output <<< "$$case"; \
	  copy=$(RESET_X_TEST_DIR)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/rtl; \
	  sed -i -f tests/cases/reset_x/$$name.sed $$copy/rtl/$$file; \
	  if cmp -s rtl/$$file $$copy/rtl/$$file; then echo "reset-x-test: $$name changed nothing"; exit 1; fi; \
	  target=$${level#frg_}; \
	  if $(MAKE) --no-print-directory reset-x-$$target RESET_X_RTL=$$copy/rtl \
	      RESET_X_$$(echo $$target | tr a-z A-Z)_DIR=$$copy/run > $$copy/run.log 2>&1; then \
	    cat $$copy/run.log; echo "reset-x-test: FAIL, $$name passed"; exit 1; \
	  fi; \
	  grep -q "^RESET X FAIL $$output unknown" $$copy/run.log \
	    || { cat $$copy/run.log; echo "reset-x-test: FAIL, $$name did not name $$output"; exit 1; }; \
	  echo "reset-x-test: $$name fails as expected"; grep '^RESET X FAIL' $$copy/run.log; \
	done
	@echo "reset-x-test: PASS"
