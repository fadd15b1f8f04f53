# low-power revision bpu_lp: the fixed revisions' RTL (eco/fix_clear_once.patch) with the register files' clocks
# gated (eco/lp_gate_table_clocks.patch), each applied to a copy under build/lp/src, laid out fresh from synthesis
# with GRADE=lp in build/flow_lp
LP_SRC := build/lp/src
LP_PATCH := eco/lp_gate_table_clocks.patch
LP_RTL = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(sort $(wildcard rtl/*.sv)))
LP_FLOW := build/flow_lp

.PHONY: lp_src lp lp_seeds lp_seeds_probe lp_seeds_case lp_floorplan_case idle_power figures

# made once for its inputs, since the layout and the regressions read it side by side
$(LP_SRC)/.patched: $(sort $(wildcard rtl/*.sv)) $(FIX_PATCH) $(LP_PATCH)
	@rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	@cp -r rtl $(LP_SRC)
	@patch -s -p1 --no-backup-if-mismatch -d $(LP_SRC) < $(FIX_PATCH)
	@patch -s -p1 --no-backup-if-mismatch -d $(LP_SRC) < $(LP_PATCH)
	@touch $@

lp_src: $(LP_SRC)/.patched

lp:
	@$(MAKE) --no-print-directory final GRADE=lp

# the regression on the low-power RTL with the fixed bench: every test at seeds 1 to 200 at both core periods in
# Verilator, and at seeds 1 to 40 in the four-state simulator
LP_SEEDS ?= 1-200
LP_SIMULATOR_SEEDS ?= 1-40
LP_SEEDS_DESIGNS := --design design_lp.json --design design_1ghz_fix.json
lp_seeds: fix_bench_src lp_src
	@python3 scripts/run_seeds.py verilator $(LP_SEEDS_DESIGNS) --seeds $(LP_SEEDS) --jobs $(FIX_BENCH_JOBS) \
	  --out build/seeds/lp/verilator
	@SIMULATOR="$(SIMULATOR)" python3 scripts/run_seeds.py simulator $(LP_SEEDS_DESIGNS) --seeds $(LP_SIMULATOR_SEEDS) \
	  --jobs $(FIX_BENCH_JOBS) --out build/seeds/lp/simulator

# the floorplan check on the low-power revision's legal placement with one register-file clock gate moved away from
# its macro, which must fail on that item
lp_floorplan_case:
	@$(MAKE) --no-print-directory detail GRADE=lp
	@if FLOORPLAN_CHANGES=tests/cases/macro_clock_gate_moved.tcl $(MAKE) --no-print-directory check_floorplan GRADE=lp \
	  FLOORPLAN_PLACED=$(LP_FLOW)/3_3_detail.def > $(LP_FLOW)/logs/check_floorplan_gate_case.log 2>&1; then \
	  echo "lp_floorplan_case: the check passed a clock gate moved away from its macro"; exit 1; \
	fi
	@grep '^FAIL' $(LP_FLOW)/logs/check_floorplan_gate_case.log
	@grep -q '^FAIL macro_clock_gates .* 1 faults' $(LP_FLOW)/logs/check_floorplan_gate_case.log
	@echo "lp_floorplan_case: failed on a clock gate moved away from its macro, as it must"

# idle power of a routed layout at the typical corner, both clocks running and every other input held still:
# the low-power revision by default, the ECO revision with IDLE_NAME=bpu_eco IDLE_FROM=build/eco
IDLE_NAME ?= $(DESIGN)_lp
IDLE_FROM ?= $(LP_FLOW)
IDLE_SDC ?= $(if $(filter $(DESIGN)_lp,$(IDLE_NAME)),$(SDC_DIR)/$(DESIGN)_lp_func.sdc,eco/$(DESIGN)_eco_func.sdc)
IDLE_SPEF ?= build/signoff/$(IDLE_NAME)/parasitics/TT.spef
idle_power:
	@mkdir -p build/idle
	@$(STAGE) idle_$(IDLE_NAME) build/idle/logs/$(IDLE_NAME).log \
	  "$(IDLE_FROM)/5_route.odb $(IDLE_SPEF) $(IDLE_SDC) flow/idle_power.tcl flow/setup.tcl" "build/idle/$(IDLE_NAME).rpt" \
	  env DESIGN_CONFIG=$(CONFIG) FLOW_DIR=$(IDLE_FROM) THREADS=$(THREADS) FLOW_LIBS="$(call view_libs,TT)" \
	  FLOW_SDC=$(IDLE_SDC) IDLE_DB=$(IDLE_FROM)/5_route.odb IDLE_SPEF=$(IDLE_SPEF) IDLE_OUT=build/idle/$(IDLE_NAME) \
	  $(PNR) flow/idle_power.tcl
	@cat build/idle/$(IDLE_NAME).rpt

# a short gated regression with the clock probe bound in (every macro clock edge matches its enable, every L2 uses
# a clocked bank), which must report in every run, and the same regression on a planted fault that clocks the
# pattern-table bank of the previous lookup, which must fail
LP_PROBE := tests/cases/table_clock_probe.sv
LP_PROBE_SEEDS ?= 1-4
LP_CASE := tests/cases/pht_gate_stale_select.patch
lp_seeds_probe: fix_bench_src lp_src
	@python3 scripts/run_seeds.py verilator $(LP_SEEDS_DESIGNS) --seeds $(LP_PROBE_SEEDS) --jobs $(FIX_BENCH_JOBS) \
	  --extra $(LP_PROBE) --out build/seeds/lp_probe
	@runs=$$(ls build/seeds/lp_probe/runs/*.log | wc -l); \
	  clean=0; for log in build/seeds/lp_probe/runs/*.log; do \
	    [ $$(grep -c '^PROBE .* missing 0 extra 0$$' $$log) = 20 ] && [ $$(grep -c '^PROBE .* unclocked 0$$' $$log) = 1 ] && \
	      clean=$$((clean + 1)); \
	  done; \
	  echo "lp_seeds_probe: the probe's 21 clean summaries in $$clean of $$runs logs"; \
	  [ $$runs -gt 0 ] && [ $$runs = $$clean ]

lp_seeds_case: fix_bench_src lp_src
	@mkdir -p build/seeds
	@if python3 scripts/run_seeds.py verilator --design design_lp.json --seeds 1-2 --patch $(LP_CASE) \
	  --jobs $(FIX_BENCH_JOBS) --out build/seeds/lp_case > build/seeds/lp_case.log 2>&1; then \
	  echo "lp_seeds_case: the regression passed the low-power RTL with $(LP_CASE) applied"; exit 1; \
	fi
	@grep -m 3 '^FAIL' build/seeds/lp_case.log
	@tail -n 1 build/seeds/lp_case.log | grep -E ' [1-9][0-9]* failed'
	@echo "lp_seeds_case: failed on the planted fault, as it must"

# the figures that an outline is planned from, for a placed layout with its clock tree: standard-cell area by kind
# and by region of the final layout, and global-route usage by layer over the macro rows, channels, band and refill
# path; the low-power revision by default, GRADE=compact for its derivative
FIGURES_DIR = build/figures$(GRADE_SUFFIX)
figures:
	@$(STAGE) figures_route $(FIGURES_DIR)/logs/route.log "$(FLOW)/4_cts.odb flow/route_figures.tcl $(FLOW_SCRIPTS)" \
	  "$(FIGURES_DIR)/guides.txt" env $(FLOW_ENV) FIGURES_DIR=$(FIGURES_DIR) $(PNR) flow/route_figures.tcl
	@grep -A 12 'Final congestion report' $(FIGURES_DIR)/logs/route.log | tee $(FIGURES_DIR)/congestion.rpt
	@grep -E 'GRT-9011|GRT-0018' $(FIGURES_DIR)/logs/route.log | tee -a $(FIGURES_DIR)/congestion.rpt
	@python3 scripts/route_usage.py $(FIGURES_DIR)/guides.txt $(FLOW)/4_cts.def | tee $(FIGURES_DIR)/usage.rpt
	@python3 scripts/cell_figures.py $(FLOW)/$(if $(wildcard $(FLOW)/6_final.def),6_final,3_3_detail).def $(CHECK_LEFS) \
	  | tee $(FIGURES_DIR)/cells.rpt
