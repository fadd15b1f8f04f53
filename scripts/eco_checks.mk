BASE_DEF ?= build/flow/6_final.def
ECO_DEF ?= build/eco/6_final.def
ECO_CASE_DIR = $(CHECK_DIR)/eco

.PHONY: eco_checks eco_check_cases check_eco_touched check_eco_touched_case check_eco_clock check_eco_clock_case

eco_checks: check_eco_touched check_eco_clock

eco_check_cases: check_eco_touched_case check_eco_clock_case

# cells that the ECO added, removed, resized or moved against the base
check_eco_touched:
	@python3 scripts/check_eco_touched.py $(BASE_DEF) $(ECO_DEF)

# the base against itself passes; 5% of its cells moved by one site and a missing layout must fail
check_eco_touched_case:
	@mkdir -p $(ECO_CASE_DIR)
	@if ! python3 scripts/check_eco_touched.py $(BASE_DEF) $(BASE_DEF) > $(ECO_CASE_DIR)/touched_base.log; then \
	  cat $(ECO_CASE_DIR)/touched_base.log; echo "check_eco_touched_case: the check failed the base against itself"; \
	  exit 1; \
	fi
	@python3 tests/cases/eco_touched_over_limit.py $(BASE_DEF) $(ECO_CASE_DIR)/touched_over_limit.def
	@if python3 scripts/check_eco_touched.py $(BASE_DEF) $(ECO_CASE_DIR)/touched_over_limit.def \
	  > $(ECO_CASE_DIR)/touched_over_limit.log; then \
	  cat $(ECO_CASE_DIR)/touched_over_limit.log; echo "check_eco_touched_case: the check passed 5% of the cells moved"; \
	  exit 1; \
	fi
	@grep '^FAIL' $(ECO_CASE_DIR)/touched_over_limit.log
	@grep -q '^FAIL eco_touched .*added 0, removed 0, resized 0, moved [1-9]' $(ECO_CASE_DIR)/touched_over_limit.log
	@if python3 scripts/check_eco_touched.py $(BASE_DEF) $(ECO_CASE_DIR)/missing.def; then \
	  echo "check_eco_touched_case: the check passed a missing layout"; exit 1; \
	fi
	@echo "check_eco_touched_case: failed with 5% of the cells moved and without a layout, as it must"

# clock cells, clock nets and the clock pins of flops, gates and macros against the base
check_eco_clock:
	@python3 scripts/check_eco_clock.py $(BASE_DEF) $(ECO_DEF)

# the base against itself passes; a clock buffer moved by one site fails on the clock cells alone, and a flop
# moved to another clock leaf on the clock nets and clock pins alone
eco_clock_case = python3 tests/cases/eco_clock_$(1).py $(BASE_DEF) $(ECO_CASE_DIR)/clock_$(1).def && \
  if python3 scripts/check_eco_clock.py $(BASE_DEF) $(ECO_CASE_DIR)/clock_$(1).def \
    > $(ECO_CASE_DIR)/clock_$(1).log; then \
    cat $(ECO_CASE_DIR)/clock_$(1).log; echo "check_eco_clock_case: the check passed $(2)"; exit 1; \
  fi && \
  grep '^FAIL' $(ECO_CASE_DIR)/clock_$(1).log && \
  { [ "$$(grep -c '^FAIL' $(ECO_CASE_DIR)/clock_$(1).log)" = $(words $(3)) ] \
    $(foreach item,$(3),&& grep -q '^FAIL $(item) ' $(ECO_CASE_DIR)/clock_$(1).log); } || \
  { echo "check_eco_clock_case: $(2) did not fail on $(3) alone"; exit 1; }

check_eco_clock_case:
	@mkdir -p $(ECO_CASE_DIR)
	@if ! python3 scripts/check_eco_clock.py $(BASE_DEF) $(BASE_DEF) > $(ECO_CASE_DIR)/clock_base.log; then \
	  cat $(ECO_CASE_DIR)/clock_base.log; echo "check_eco_clock_case: the check failed the base against itself"; \
	  exit 1; \
	fi
	@$(call eco_clock_case,buffer_moved,a moved clock buffer,eco_clock_cells)
	@$(call eco_clock_case,leaf_changed,a flop on another clock leaf,eco_clock_nets eco_clock_pins)
	@echo "check_eco_clock_case: failed on a moved clock buffer and on a flop on another clock leaf, as it must"
