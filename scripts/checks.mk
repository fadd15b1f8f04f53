include tools/checks.mk
include scripts/eco_checks.mk

CHECK_DIR := build/checks
CHECK_THREADS := 4
CHECK_TIMEOUT := timeout 1800

# the design under check, routed by default; sign-off's own netlist and parasitics can be given instead
FINAL_NETLIST ?= $(FLOW)/5_route.v
FINAL_DEF ?= $(FLOW)/6_final.def
SCAN_RECORD ?= $(FLOW)/scan_chains.txt
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_SDC ?= $(FUNC_SDC)
CLOCK_SPEF ?= $(FLOW)/5_route.spef
CLOCK_SPEF_SS ?= $(CLOCK_SPEF)
CLOCK_SPEF_TT ?= $(CLOCK_SPEF)
CLOCK_SPEF_FF ?= $(CLOCK_SPEF)
CHECK_LEFS := $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM)/lef/fakeregfile_128x64.lef
MACRO_MODEL := sim/fakeregfile_128x64.v

.PHONY: checks check_cases check_scan check_scan_case check_reset check_reset_case check_slvt check_slvt_case \
  check_clocks check_clocks_case check_outline check_outline_case \
  check_pins check_pins_case check_pin_order_case

checks: check_scan check_reset check_slvt check_clocks check_outline check_pins

check_cases: check_scan_case check_reset_case check_slvt_case check_clocks_case check_outline_case eco_check_cases \
  check_pins_case $(if $(filter compact,$(GRADE)),check_pin_order_case)

# cell models: the kit's behavioural cells for four states, and functions read from Liberty for Verilator,
# which takes no table primitives; the clock gate has no function in Liberty and comes from sim/
KIT_CELL_FILES := $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM)/verilog/stdcell/empty.v
REGULAR_LIBS := $(filter %_RVT_SS_nldm_211120.lib %_RVT_SS_nldm_220122.lib %_RVT_SS_nldm_220123.lib,$(SLOW_LIBS))

$(CHECK_DIR)/cells/kit_cells.v: $(KIT_CELL_FILES) scripts/cell_models.py
	@mkdir -p $(@D)
	@python3 scripts/cell_models.py $@ $(KIT_CELL_FILES)

$(CHECK_DIR)/cells/liberty_cells.v: $(REGULAR_LIBS) sim/ICGx1_ASAP7_75t_R.v scripts/cell_models.py
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $(REGULAR_LIBS); \
	  write_verilog -noattr $(@D)/liberty_functions.v"
	@python3 scripts/cell_models.py $@ $(@D)/liberty_functions.v sim/ICGx1_ASAP7_75t_R.v \
	  $(PLATFORM)/verilog/stdcell/empty.v

# scan shift through every chain, scan_en high and both clocks at 10 ns
SCAN_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bpu_scan_tb \
  -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS) -MAKEFLAGS "OPT_FAST=-O1"
scan_shift = mkdir -p $(CHECK_DIR)/scan/$(1) && \
  python3 scripts/cell_models.py $(CHECK_DIR)/scan/$(1)/cells.v $(CHECK_DIR)/cells/liberty_cells.v --require $(2) \
    > $(CHECK_DIR)/scan/$(1)/build.log 2>&1 && \
  $(CHECK_TIMEOUT) $(SCAN_BUILD) -Mdir $(CHECK_DIR)/scan/$(1)/obj -o bpu_scan_tb tb/scan/bpu_scan_tb.sv $(2) \
    $(CHECK_DIR)/scan/$(1)/cells.v $(MACRO_MODEL) >> $(CHECK_DIR)/scan/$(1)/build.log 2>&1 && \
  $(CHECK_TIMEOUT) $(CHECK_DIR)/scan/$(1)/obj/bpu_scan_tb +verilator+seed+1 +verilator+rand+reset+2 \
    > $(CHECK_DIR)/scan/$(1)/run.log 2>&1; \
  python3 scripts/check_scan.py $(SCAN_RECORD) $(CHECK_DIR)/scan/$(1)/run.log --status $$?

check_scan: $(CHECK_DIR)/cells/liberty_cells.v
	@rm -f $(CHECK_DIR)/scan/final/run.log
	@$(call scan_shift,final,$(FINAL_NETLIST))

# a chain that bypasses one flop, which must fail
check_scan_case: $(CHECK_DIR)/cells/liberty_cells.v
	@mkdir -p $(CHECK_DIR)/scan/case
	@rm -f $(CHECK_DIR)/scan/case/run.log
	@python3 tests/cases/scan_skip_flop.py $(FINAL_NETLIST) $(SCAN_RECORD) $(CHECK_DIR)/scan/case/netlist.v
	@if ($(call scan_shift,case,$(CHECK_DIR)/scan/case/netlist.v)) > $(CHECK_DIR)/scan/case/result.log; then \
	  cat $(CHECK_DIR)/scan/case/result.log; echo "check_scan_case: the check passed a broken chain"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_DIR)/scan/case/result.log
	@grep -q '^FAIL scan_shift_chain_2 *latency [0-9]*, inverting' $(CHECK_DIR)/scan/case/result.log
	@echo "check_scan_case: failed on the broken chain, as it must"

# control outputs known in every cycle after both resets, on the RTL and on the netlist
RESET_RTL_FILES = $(RTL) sim/ICGx1_ASAP7_75t_R.v $(MACRO_MODEL)
reset_run = mkdir -p $(CHECK_DIR)/reset && \
  $(CHECK_TIMEOUT) $(RESET_SIMULATE) $(3) tb/reset/bpu_reset_tb.sv $(2) > $(CHECK_DIR)/reset/$(1).log 2>&1; \
  python3 scripts/check_reset.py $(1) $(CHECK_DIR)/reset/$(1).log --status $$?

check_reset: $(CHECK_DIR)/cells/kit_cells.v
	@rm -f $(CHECK_DIR)/reset/rtl.log $(CHECK_DIR)/reset/netlist.log
	@$(call reset_run,rtl,$(RESET_RTL_FILES)); rtl=$$?; \
	  $(call reset_run,netlist,$(FINAL_NETLIST) $(CHECK_DIR)/cells/kit_cells.v $(MACRO_MODEL),$(RESET_NETLIST_OPTIONS)); \
	  exit $$(( rtl || $$? ))

# the core reset left unapplied, which must fail
check_reset_case:
	@mkdir -p $(CHECK_DIR)/reset
	@rm -f $(CHECK_DIR)/reset/case.log
	@if ($(call reset_run,case,$(RESET_RTL_FILES),$(RESET_CASE_OPTIONS))) > $(CHECK_DIR)/reset/case.result; then \
	  cat $(CHECK_DIR)/reset/case.result; echo "check_reset_case: the check passed an unapplied reset"; exit 1; \
	fi
	@cat $(CHECK_DIR)/reset/case.result
	@grep -q '^FAIL reset_known_case .*unknown in fetch_ready' $(CHECK_DIR)/reset/case.result
	@echo "check_reset_case: failed on the unapplied reset, as it must"

# SLVT share of the standard cells
check_slvt:
	@python3 scripts/check_threshold.py $(FINAL_NETLIST)

check_slvt_case:
	@if python3 scripts/check_threshold.py tests/cases/slvt_over_limit.v; then \
	  echo "check_slvt_case: the check passed two SLVT cells of three"; exit 1; \
	fi
	@echo "check_slvt_case: failed over the limit, as it must"

# insertion delay, skew and macro balance of both clocks at each corner, one session a corner
clock_run = mkdir -p $(CHECK_DIR)/clocks && \
  env CLOCK_DEF=$(2) CLOCK_SDC=$(CLOCK_SDC) CLOCK_CORNER=$(1) CLOCK_PARASITICS=$(3) CLOCK_CHANGES=$(5) \
  $(CHECK_TIMEOUT) openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clocks.tcl \
    > $(CHECK_DIR)/clocks/$(4).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL) ' $(CHECK_DIR)/clocks/$(4).log; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL ' $(CHECK_DIR)/clocks/$(4).log; then \
    echo "FAIL $(1)_clocks                      the timer stopped with status $$status, see $(CHECK_DIR)/clocks/$(4).log"; \
  fi; \
  [ $$status -eq 0 ]

check_clocks:
	@$(call clock_run,SS,$(CLOCK_DEF),$(CLOCK_SPEF_SS),SS); ss=$$?; \
	  $(call clock_run,TT,$(CLOCK_DEF),$(CLOCK_SPEF_TT),TT); tt=$$?; \
	  $(call clock_run,FF,$(CLOCK_DEF),$(CLOCK_SPEF_FF),FF); ff=$$?; \
	  exit $$(( ss || tt || ff ))

# the placed design, which has no tree, and one macro clock pin made late; both must fail
check_clocks_case:
	@if ($(call clock_run,SS,$(FLOW)/3_3_detail.def,placement,case_placed)); then \
	  echo "check_clocks_case: the check passed a design without a clock tree"; exit 1; \
	fi
	@grep -q '^FAIL SS_clk_tree .*no clock tree' $(CHECK_DIR)/clocks/case_placed.log
	@if ($(call clock_run,SS,$(CLOCK_DEF),$(CLOCK_SPEF_SS),case_late,tests/cases/late_macro_clock.tcl)); then \
	  echo "check_clocks_case: the check passed a late macro clock pin"; exit 1; \
	fi
	@grep -q '^FAIL SS_clk_macro_spread' $(CHECK_DIR)/clocks/case_late.log
	@python3 tests/cases/spef_drop_net.py $(CLOCK_SPEF_SS) $(CHECK_DIR)/clocks/case_dropped.spef
	@if ($(call clock_run,SS,$(CLOCK_DEF),$(CHECK_DIR)/clocks/case_dropped.spef,case_dropped)); then \
	  echo "check_clocks_case: the check passed parasitics with a loaded net left out"; exit 1; \
	fi
	@grep -q '^FAIL clock_inputs .*loaded drivers have no parasitics' $(CHECK_DIR)/clocks/case_dropped.log
	@echo "check_clocks_case: failed without a tree, on a late macro clock pin and on parasitics with a net left out, as it must"

# die aspect and side of the final layout, starting utilization at the floorplan; a grade keeps release 1.0's die
# (166.05 x 110.70 um) and has its starting utilization reported against the target, except the compact grade,
# whose smaller die is judged at the target that its settings give in COMPACT_UTILIZATION
START_DEF ?= $(FLOW)/2_floorplan.def
RELEASE_1_0_DIE := 166.05 110.70
OUTLINE_OPTIONS = $(if $(filter compact,$(GRADE)),--utilization "$(COMPACT_UTILIZATION)",$(if $(GRADE),--die $(RELEASE_1_0_DIE)))
check_outline:
	@python3 scripts/check_outline.py $(FINAL_DEF) $(START_DEF) $(CHECK_LEFS) $(OUTLINE_OPTIONS)

check_outline_case:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_outline.py tests/cases/outline_1p48.def tests/cases/outline_1p48.def $(CHECK_LEFS) \
	  > $(CHECK_DIR)/outline_case.log; then \
	  echo "check_outline_case: the check passed a 1.48:1 die"; exit 1; \
	fi
	@grep '^FAIL aspect' $(CHECK_DIR)/outline_case.log
	@if [ "$$(grep -c '^FAIL' $(CHECK_DIR)/outline_case.log)" != 1 ]; then \
	  echo "check_outline_case: the 1.48:1 case failed on more than its aspect"; exit 1; \
	fi
	@if python3 scripts/check_outline.py tests/cases/outline_3to2_small.def tests/cases/outline_3to2_small.def $(CHECK_LEFS) \
	  --die $(RELEASE_1_0_DIE) > $(CHECK_DIR)/outline_case_die.log; then \
	  echo "check_outline_case: the check passed a 3:2 die other than release 1.0's"; exit 1; \
	fi
	@grep '^FAIL same_die' $(CHECK_DIR)/outline_case_die.log
	@if python3 scripts/check_outline.py tests/cases/outline_no_rows.def tests/cases/outline_no_rows.def $(CHECK_LEFS); then \
	  echo "check_outline_case: the check passed a layout without rows"; exit 1; \
	fi
	@if python3 scripts/check_outline.py $(CHECK_DIR)/missing.def $(START_DEF) $(CHECK_LEFS); then \
	  echo "check_outline_case: the check passed a missing layout"; exit 1; \
	fi
	@echo "check_outline_case: failed on a 1.48:1 die, on a 3:2 die other than release 1.0's, without rows and without a layout, as it must"

# signal pins, layer and box, against the interface that a top already has: a grade's against the ECO
# revision's layout, the base's against release 1.0's base (its pin plan) and the ECO revision's against
# release 1.0's ECO revision (the plan that the grade takes); the compact grade's pins keep the ECO revision's
# names, sides, layers and order on a smaller die, so they are judged by side and order, not by box
PINS_REFERENCE ?= $(if $(filter compact,$(GRADE)),flow/$(DESIGN)_1ghz/pin_plan.tcl,$(if $(GRADE),build/eco/6_final.def,$(if $(filter $(ECO),$(FLOW)),flow/$(DESIGN)_1ghz/pin_plan.tcl,flow/$(DESIGN)/pin_plan.tcl)))
pin_order = python3 scripts/check_pin_order.py $(PINS_REFERENCE) $(1) \
  $(if $(filter %.tcl,$(PINS_REFERENCE)),--reference-die $(RELEASE_1_0_DIE))
check_pins:
	@$(if $(filter compact,$(GRADE)),$(call pin_order,$(FINAL_DEF)),python3 scripts/check_pins.py $(PINS_REFERENCE) $(FINAL_DEF))

# the base's pins against the ECO revision's, whose refill exits differ, a missing layout and a plan with an
# unread line; each must fail
check_pins_case:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_pins.py build/eco/6_final.def build/flow/6_final.def > $(CHECK_DIR)/pins_case.log; then \
	  cat $(CHECK_DIR)/pins_case.log; echo "check_pins_case: the check passed the base's pins"; exit 1; \
	fi
	@grep -q '^FAIL pins_equal .* 552 on another layer or box' $(CHECK_DIR)/pins_case.log
	@if python3 scripts/check_pins.py flow/$(DESIGN)/pin_plan.tcl $(CHECK_DIR)/missing.def > $(CHECK_DIR)/pins_case_missing.log; then \
	  echo "check_pins_case: the check passed a missing layout"; exit 1; \
	fi
	@if python3 scripts/check_pins.py tests/cases/pin_plan_unread.tcl build/flow/6_final.def > $(CHECK_DIR)/pins_case_plan.log; then \
	  echo "check_pins_case: the check passed a plan with an unread line"; exit 1; \
	fi
	@grep -q '^FAIL pins_equal .*unread line' $(CHECK_DIR)/pins_case_plan.log
	@echo "check_pins_case: failed on the base's refill exit, on a missing layout and on a plan with an unread line, as it must"

# two pins of one layer and side swapped fail on their order alone, and a missing layout fails; the layout must
# pass first, or the swap would show nothing
PIN_ORDER_CASE_DEF ?= $(FINAL_DEF)
check_pin_order_case:
	@mkdir -p $(CHECK_DIR)/pin_order
	@if ! $(call pin_order,$(PIN_ORDER_CASE_DEF)) > $(CHECK_DIR)/pin_order/layout.log; then \
	  cat $(CHECK_DIR)/pin_order/layout.log; echo "check_pin_order_case: $(PIN_ORDER_CASE_DEF) fails before the swap"; \
	  exit 1; \
	fi
	@python3 tests/cases/pin_swap.py $(PIN_ORDER_CASE_DEF) $(CHECK_DIR)/pin_order/swapped.def
	@if $(call pin_order,$(CHECK_DIR)/pin_order/swapped.def) > $(CHECK_DIR)/pin_order/swapped.log; then \
	  cat $(CHECK_DIR)/pin_order/swapped.log; echo "check_pin_order_case: the check passed two swapped pins"; exit 1; \
	fi
	@grep '^FAIL' $(CHECK_DIR)/pin_order/swapped.log
	@if [ "$$(grep -c '^FAIL' $(CHECK_DIR)/pin_order/swapped.log)" != 1 ] || \
	  ! grep -q '^FAIL pin_order ' $(CHECK_DIR)/pin_order/swapped.log; then \
	  echo "check_pin_order_case: two swapped pins did not fail on pin_order alone"; exit 1; \
	fi
	@if $(call pin_order,$(CHECK_DIR)/missing.def) > $(CHECK_DIR)/pin_order/missing.log; then \
	  echo "check_pin_order_case: the check passed a missing layout"; exit 1; \
	fi
	@grep -q '^FAIL inputs ' $(CHECK_DIR)/pin_order/missing.log
	@echo "check_pin_order_case: failed on two swapped pins, on their order alone, and without a layout, as it must"
