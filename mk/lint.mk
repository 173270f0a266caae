# Strict parse of the RTL, and the slice's L2 budget in its two files

LINT_DIR = build/lint
LINT_CASES = tests/cases/lint
LINT_TOPS = frg_top frg_slice
LINT_SOURCES = $(sort $(wildcard rtl/*.v rtl/models/*.v) $(SIM_MODELS))
LINT_RUN = bash scripts/lint_strict.sh
BUDGET_RUN = $(PYTHON) scripts/check_l2_budget.py

# A test passes when the check fails on its bad input and says why
lint_expect_failure = if $(1) > $(2) 2>&1; then cat $(2); echo "$@: FAIL, the check passed a bad input"; exit 1; fi; \
  cat $(2); grep -q -- $(3) $(2) || { echo "$@: FAIL, the check did not say $(3)"; exit 1; }; \
  echo "$@: the bad input fails as it should"

.PHONY: lint-strict lint-strict-test budget-check budget-check-test

# Verilator, which builds the bench, accepts a name used above its
# declaration, which the standard does not allow. Icarus Verilog 13 rejects
# it, so each top is elaborated there too.
lint-strict:
	@$(LINT_RUN) $(LINT_DIR) $(LINT_TOPS) -- $(LINT_SOURCES)

lint-strict-test:
	@mkdir -p $(LINT_DIR)/tests
	@$(call lint_expect_failure,$(LINT_RUN) $(LINT_DIR)/tests declaration_after_use -- \
	  $(LINT_CASES)/declaration_after_use.v,$(LINT_DIR)/tests/declaration_after_use.out,"Check for declaration after use")

budget-check:
	@$(BUDGET_RUN) --sdc constraints/frg_slice.sdc --toml signoff/frg_slice.toml

budget-check-test:
	@mkdir -p $(LINT_DIR)/tests
	@$(call lint_expect_failure,$(BUDGET_RUN) --sdc constraints/frg_slice.sdc --toml $(LINT_CASES)/frg_slice_l2_375.toml, \
	  $(LINT_DIR)/tests/l2_375.out,"FAIL $(LINT_CASES)/frg_slice_l2_375.toml input 375 ps against 400 ps")
	@$(call lint_expect_failure,$(BUDGET_RUN) --sdc $(LINT_CASES)/frg_slice_no_buffer.sdc --toml signoff/frg_slice.toml, \
	  $(LINT_DIR)/tests/no_buffer.out,"l2_outside uses .frg_l2_top_buffer")
