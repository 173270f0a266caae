# Bench runs on the RTL

SIM_DIR := build/sim
SIM_TOP := frg_tb
SIM_RTL = $(wildcard rtl/*.v)
SIM_MODELS := rtl/models/fakeram7_128x64.v tb/models/ICGx2_ASAP7_75t_L.v
SIM_BENCH := tb/frg_ref_pkg.sv tb/frg_tb_pkg.sv tb/frg_tb.sv
SIM_PERIOD := +period_ns=0.943
SIM_JOBS ?= 4
SIM_TIMEOUT ?= 300
VERILATOR ?= verilator
PYTHON ?= python3

# The build options of the sign-off bench check, so that a run passes here when it passes there
SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-ZERODLY \
	--x-initial unique --x-assign unique --top-module $(SIM_TOP)

# The runs are those of design.json, each with the clock period appended
SIM_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'

# A run passes when its last line of its own is BENCH PASS and no line says BENCH FAIL
SIM_VERDICT = ! grep -q 'BENCH FAIL' $(1) && \
	grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$$' $(1) | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: sim sim-4state

$(SIM_DIR)/obj/$(SIM_TOP): $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) $(SIM_FLAGS) -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir $(SIM_DIR)/obj \
		-o $(SIM_TOP) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(SIM_DIR)/build.log; rm -f $@; exit 1; }

sim: $(SIM_DIR)/obj/$(SIM_TOP)
	@$(SIM_RUNS) > $(SIM_DIR)/runs.txt
	@failed=0; \
	while read -r args; do \
	  log=$(SIM_DIR)/$$(echo "$$args" | sed 's/+//g; s/ /_/g').log; \
	  timeout $(SIM_TIMEOUT) $(SIM_DIR)/obj/$(SIM_TOP) $$args $(SIM_PERIOD) > $$log 2>&1; \
	  if $(call SIM_VERDICT,$$log); then \
	    echo "PASS $$args"; \
	  else \
	    echo "FAIL $$args, see $$log"; grep -m 3 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(SIM_DIR)/runs.txt; \
	grep -h '^FIGURE' $(SIM_DIR)/test=workload*.log; \
	test $$failed -eq 0

# The same runs in four states. The simulator command, FOUR_STATE_SIM(file list, top, seed, plusargs),
# is set in tools/.
sim-4state: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(SIM_DIR)/four_state
	@test -n '$(call FOUR_STATE_SIM,x,x,1,x)' || { echo "sim-4state: no four-state simulator is set"; exit 1; }
	@printf '%s\n' $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_DIR)/four_state/files.f
	@$(SIM_RUNS) > $(SIM_DIR)/four_state/runs.txt
	@failed=0; \
	while read -r args; do \
	  log=$(SIM_DIR)/four_state/$$(echo "$$args" | sed 's/+//g; s/ /_/g').log; \
	  timeout $(SIM_TIMEOUT) $(call FOUR_STATE_SIM,$(SIM_DIR)/four_state/files.f,$(SIM_TOP),1,$$args $(SIM_PERIOD)) \
	    > $$log 2>&1; \
	  if $(call SIM_VERDICT,$$log); then \
	    echo "PASS $$args"; \
	  else \
	    echo "FAIL $$args, see $$log"; grep -m 3 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	  fi; \
	done < $(SIM_DIR)/four_state/runs.txt; \
	test $$failed -eq 0

# Reset tree in four states: rst_n pulses that fall at several points of the clk cycle in
# mid-traffic, with release_n moving only at clock edges and the L2 ports quiet while l2_up is low
RESET_TREE_RTL ?= rtl
RESET_TREE_DIR ?= build/reset_tree
RESET_TREE_TIMEOUT ?= 900

.PHONY: reset-tree

reset-tree:
	@mkdir -p $(RESET_TREE_DIR)
	@test -n '$(call FOUR_STATE_SIM,x,x,1,)' || { echo "reset-tree: no four-state simulator is set"; exit 1; }
	@printf '%s\n' $(RESET_TREE_RTL)/*.v $(SIM_MODELS) tb/frg_reset_tree_tb.sv > $(RESET_TREE_DIR)/files.f
	@timeout $(RESET_TREE_TIMEOUT) $(call FOUR_STATE_SIM,$(RESET_TREE_DIR)/files.f,frg_reset_tree_tb,1,) \
	  > $(RESET_TREE_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  grep -E '^(pulse|RESET TREE)' $(RESET_TREE_DIR)/sim.log; \
	  test $$status -eq 0 && ! grep -q 'RESET TREE FAIL' $(RESET_TREE_DIR)/sim.log \
	    && grep -q '^RESET TREE PASS frg_top,' $(RESET_TREE_DIR)/sim.log \
	    || { echo "reset-tree: FAIL (exit status $$status), see $(RESET_TREE_DIR)/sim.log"; exit 1; }

# The reset tree bench must fail on RTL whose tree source follows the synchronizer's asynchronous fall
.PHONY: reset-tree-test

reset-tree-test:
	@rm -rf build/reset_tree_test && mkdir -p build/reset_tree_test/rtl
	@cp rtl/*.v build/reset_tree_test/rtl/
	@sed -i -f tests/cases/reset_tree/async_release.sed build/reset_tree_test/rtl/frg_top_reset_control.v
	@! cmp -s rtl/frg_top_reset_control.v build/reset_tree_test/rtl/frg_top_reset_control.v \
	  || { echo "reset-tree-test: the bad input changed nothing"; exit 1; }
	@if $(MAKE) --no-print-directory reset-tree RESET_TREE_RTL=build/reset_tree_test/rtl \
	  RESET_TREE_DIR=build/reset_tree_test/run > build/reset_tree_test/run.out 2>&1; then \
	  cat build/reset_tree_test/run.out; echo "reset-tree-test: FAIL, the bench passed the asynchronous tree source"; exit 1; fi
	@grep 'RESET TREE FAIL' build/reset_tree_test/run.out | head -n 3
	@echo "reset-tree-test: the bad input fails as it should"

# Envelope search: generated arrival patterns inside and around the arrival envelope, each run as a
# case in four states and judged by the reference model (tests/cases/envelope_search). It fails while
# any pattern misses the completion bound.
SEARCH_DIR ?= build/envelope_search
SEARCH_RTL ?= rtl
SEARCH_CHAINS ?= 1500
SEARCH_MIXED ?= 1500
SEARCH_SEED ?= 1
SEARCH_JOBS ?= 12
# The patterns of a chunk run one after another, so the figures hold for this
# count of chunks, whatever the count of jobs
SEARCH_CHUNKS := 12
SEARCH_TIMEOUT ?= 1800

.PHONY: envelope-search

envelope-search:
	@rm -rf $(SEARCH_DIR) && mkdir -p $(SEARCH_DIR)
	@test -n '$(call FOUR_STATE_SIM,x,x,1,x)' || { echo "envelope-search: no four-state simulator is set"; exit 1; }
	@$(PYTHON) tests/cases/envelope_search/gen.py $(SEARCH_CHAINS) $(SEARCH_MIXED) $(SEARCH_SEED) > $(SEARCH_DIR)/patterns.txt
	@printf '%s\n' $(abspath $(wildcard $(SEARCH_RTL)/*.v) $(SIM_MODELS) $(SIM_BENCH)) > $(SEARCH_DIR)/files.f
	@split -n l/$(SEARCH_CHUNKS) -d $(SEARCH_DIR)/patterns.txt $(SEARCH_DIR)/chunk
	@cp tests/cases/envelope_search/cases.txt $(SEARCH_DIR)/chunk$(SEARCH_CHUNKS)
	@cat tests/cases/envelope_search/cases.txt >> $(SEARCH_DIR)/patterns.txt
	@ls $(abspath $(SEARCH_DIR))/chunk?? | xargs -P $(SEARCH_JOBS) -I{} sh -c \
	  'timeout $(SEARCH_TIMEOUT) $(call FOUR_STATE_SIM,$(abspath $(SEARCH_DIR))/files.f,$(SIM_TOP),1,+test=envelope_search +envelope_patterns={} $(SIM_PERIOD)) > {}.log 2>&1 || true'
	@$(PYTHON) tests/cases/envelope_search/summary.py $(SEARCH_DIR)/patterns.txt 8 $(SEARCH_DIR)/chunk??.log \
	  | tee $(SEARCH_DIR)/summary.txt

# Listed misses of the completion bound, each an envelope case of the bench that fails while the miss
# stands (signoff/pending). The bench runs leave them out.
ENVELOPE_LISTED ?= e_chain_headers
ENVELOPE_LISTED_DIR ?= build/envelope_listed

.PHONY: envelope-listed

envelope-listed: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)
	@mkdir -p $(ENVELOPE_LISTED_DIR)
	@test -n '$(call FOUR_STATE_SIM,x,x,1,x)' || { echo "envelope-listed: no four-state simulator is set"; exit 1; }
	@printf '%s\n' $(abspath $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH)) > $(ENVELOPE_LISTED_DIR)/files.f
	@failed=0; \
	for name in $(ENVELOPE_LISTED); do \
	  log=$(ENVELOPE_LISTED_DIR)/$$name.log; \
	  timeout $(SIM_TIMEOUT) $(call FOUR_STATE_SIM,$(abspath $(ENVELOPE_LISTED_DIR))/files.f,$(SIM_TOP),1,+test=envelope +envelope_case=$$name $(SIM_PERIOD)) \
	    > $$log 2>&1; \
	  grep -h '^FIGURE envelope_' $$log; \
	  if $(call SIM_VERDICT,$$log); then \
	    echo "PASS $$name"; \
	  else \
	    echo "FAIL $$name, see $$log"; grep -m 3 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
