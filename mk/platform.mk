# Platform copy without the 256-word memories, and the check on every view

PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)

PLATFORM_COPY := build/platform/asap7
PLATFORM_STAMP := build/platform/asap7.stamp
export PLATFORM_DIR := $(CURDIR)/$(PLATFORM_COPY)

.PHONY: platform test-platform check-macros test-check-macros

# The stamp keeps later steps from rebuilding each time, and the comparison runs on every call.
$(PLATFORM_STAMP): scripts/platform/make_platform.py
	$(PYTHON) scripts/platform/make_platform.py --target $(PLATFORM_COPY)
	touch $@

platform: $(PLATFORM_STAMP)
	$(PYTHON) scripts/platform/make_platform.py --target $(PLATFORM_COPY) --check-only

# A copy with one edited file must fail the comparison.
PLATFORM_TEST_COPY := build/tests/platform/asap7

test-platform:
	$(PYTHON) scripts/platform/make_platform.py --target $(PLATFORM_TEST_COPY)
	echo "# edited" >> $(PLATFORM_TEST_COPY)/setRC.tcl
	@if $(PYTHON) scripts/platform/make_platform.py --target $(PLATFORM_TEST_COPY) --check-only; then \
	  echo "test-platform: FAIL, an edited copy passed"; exit 1; \
	fi
	rm -rf $(PLATFORM_TEST_COPY)
	@echo "test-platform: PASS"

CHECK_MACROS = $(PYTHON_EXE) scripts/check_macro_depth.py

# Layout makefiles add their abstracts, DEFs and GDS files here.
MACRO_CHECK_FILES += '$(PLATFORM_COPY)/lef/*.lef' '$(PLATFORM_COPY)/lib/NLDM/*.lib' \
	'$(PLATFORM_COPY)/gds/*.gds' '$(PLATFORM_COPY)/verilog/*.v' '$(PLATFORM_COPY)/verilog/*.sv' \
	build/frg_slice/synth/frg_slice.v build/frg_top/synth/frg_top.v

check-macros: platform
	$(CHECK_MACROS) $(MACRO_CHECK_FILES)

# Each bad input must fail and name its memory, and a missing file must fail too.
MACRO_TEST_DIR := build/tests/check_macros
MACRO_TEST_CASES := \
	tests/cases/withdrawn_macro.v:fakeram7_256x32 \
	tests/cases/withdrawn_macro.lef:fakeram_256x64 \
	$(MACRO_TEST_DIR)/withdrawn_macro.gds:fakeram_256x128 \
	$(MACRO_TEST_DIR)/no_such_netlist.v:missing

test-check-macros: $(PLATFORM_STAMP)
	@mkdir -p $(MACRO_TEST_DIR)
	$(PYTHON_EXE) tests/cases/withdrawn_macro_gds.py $(MACRO_TEST_DIR)/withdrawn_macro.gds
	@for case in $(MACRO_TEST_CASES); do \
	  input=$${case%%:*}; expected=$${case##*:}; \
	  if $(CHECK_MACROS) $$input > $(MACRO_TEST_DIR)/last.log 2>&1; then \
	    cat $(MACRO_TEST_DIR)/last.log; echo "test-check-macros: FAIL, $$input passed"; exit 1; \
	  fi; \
	  if ! grep -q "FAIL $$input: .*$$expected" $(MACRO_TEST_DIR)/last.log; then \
	    cat $(MACRO_TEST_DIR)/last.log; echo "test-check-macros: FAIL, $$input did not report $$expected"; exit 1; \
	  fi; \
	  echo "test-check-macros: $$input fails as expected ($$expected)"; \
	done
	$(CHECK_MACROS) '$(PLATFORM_COPY)/lef/fakeram7_128x64.lef' '$(PLATFORM_COPY)/lib/NLDM/fakeram7_128x64.lib'
	@echo "test-check-macros: PASS"
