SHELL := /bin/bash
DESIGN := bpu
CHECKPOINTS ?= 48
THREADS := 8
RTL ?= $(if $(filter lp compact,$(GRADE)),$(LP_RTL),$(sort $(wildcard rtl/*.sv)))

PLATFORM := $(FLOW_HOME)/platforms/asap7

# speed grade: empty for the 900 MHz base, 1ghz for the 1.0 GHz grade, lp for the low-power revision, or compact
# for the low-power revision on a smaller outline, each of which has its own settings, constraints by mode and
# build folder
GRADE ?=
GRADE_SUFFIX := $(if $(GRADE),_$(GRADE))
FLOW ?= build/flow$(GRADE_SUFFIX)
LIB_DIR := build/flow/lib
STAGE = env LOG_FAULTS='$(LOG_FAULTS)' tclsh flow/stage.tcl

include tools/tools.mk

# slow and fast libraries, register files last
VTS := RVT LVT SLVT
lib_names = $(foreach vt,$(VTS),asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  $(foreach group,SIMPLE AO OA,$(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib))
SLOW_LIBS := $(patsubst asap7sc7p5t_SEQ%,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ%,$(call lib_names,SS)) \
  $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
FAST_LIBS := $(patsubst asap7sc7p5t_SEQ%,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ%,$(call lib_names,FF)) \
  $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

CONFIG ?= flow/$(DESIGN)$(GRADE_SUFFIX)/config.tcl
SDC_DIR ?= sdc
FUNC_SDC := $(SDC_DIR)/$(DESIGN)$(GRADE_SUFFIX)_func.sdc
SHIFT_SDC := $(SDC_DIR)/$(DESIGN)$(GRADE_SUFFIX)_shift.sdc
SDC_FILES := $(SDC_DIR)/$(DESIGN).sdc $(SDC_DIR)/$(DESIGN)_period.sdc $(SDC_DIR)/$(DESIGN)_func.sdc \
  $(if $(filter compact,$(GRADE)),$(SDC_DIR)/$(DESIGN)_lp_func.sdc) $(if $(GRADE),$(FUNC_SDC))
FLOW_ENV = DESIGN_CONFIG=$(CONFIG) FLOW_DIR=$(FLOW) THREADS=$(THREADS) \
  FLOW_LIBS="$(SLOW_LIBS)" FLOW_NETLIST=$(FLOW)/1_synth/$(DESIGN).v FLOW_SDC=$(FUNC_SDC)
FLOW_SCRIPTS := flow/setup.tcl $(CONFIG) $(if $(GRADE),flow/$(DESIGN)/config.tcl) $(wildcard $(dir $(CONFIG))pin_plan.tcl) flow/checks.tcl \
  $(if $(filter lp compact,$(GRADE)),flow/$(DESIGN)_1ghz/config.tcl flow/$(DESIGN)_1ghz/pin_plan.tcl) \
  $(if $(filter compact,$(GRADE)),flow/$(DESIGN)_lp/config.tcl flow/pins_moved.tcl) $(SDC_FILES)

.PHONY: release seeds seeds_release seeds_case estimate eco eco_pins eco_route eco_repair eco_reroute eco_final ci signoff bench bench_simulator libs synth floorplan place resize detail images equivalence early_def check_floorplan check_floorplan_case check_floorplan_spare_case flow \
  cts route gds final views views_one views_case views_gds views_sdc views_layout views_standalone \
  views_routed_func views_routed_shift views_SS views_TT views_FF

$(LIB_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

libs: $(filter $(LIB_DIR)/%,$(SLOW_LIBS) $(FAST_LIBS))

synth: libs $(if $(filter lp compact,$(GRADE)),lp_src)
	@$(STAGE) synth $(FLOW)/logs/1_synth.log "$(RTL) $(SYNTH_TOOL_FILES) $(SDC_FILES)" \
	  "$(FLOW)/1_synth/$(DESIGN).v" \
	  env SYNTH_DIR=$(FLOW)/1_synth SYNTH_TOP=$(DESIGN) CHECKPOINTS=$(CHECKPOINTS) THREADS=$(THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) $(SYNTH)

floorplan: synth
	@$(STAGE) floorplan $(FLOW)/logs/2_floorplan.log \
	  "$(FLOW)/1_synth/$(DESIGN).v $(FLOW_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl" \
	  "$(FLOW)/2_floorplan.odb" env $(FLOW_ENV) $(PNR) flow/floorplan.tcl

place: floorplan
	@$(STAGE) place $(FLOW)/logs/3_1_global.log "$(FLOW)/2_floorplan.odb $(FLOW_SCRIPTS) flow/place.tcl flow/scan.tcl flow/spares.tcl flow/gates.tcl" \
	  "$(FLOW)/3_1_global.odb" env $(FLOW_ENV) $(PNR) flow/place.tcl

resize: place
	@$(STAGE) resize $(FLOW)/logs/3_2_resize.log "$(FLOW)/3_1_global.odb $(FLOW_SCRIPTS) flow/resize.tcl" \
	  "$(FLOW)/3_2_resize.odb" env $(FLOW_ENV) $(PNR) flow/resize.tcl

detail: resize
	@$(STAGE) detail $(FLOW)/logs/3_3_detail.log "$(FLOW)/3_2_resize.odb $(FLOW_SCRIPTS) flow/detail.tcl flow/spares.tcl" \
	  "$(FLOW)/3_3_detail.odb" env $(FLOW_ENV) $(PNR) flow/detail.tcl

# both corners from the clock tree on
CORNER_ENV = FLOW_FAST_LIBS="$(FAST_LIBS)"

cts: detail
	@$(STAGE) cts $(FLOW)/logs/4_cts.log "$(FLOW)/3_3_detail.odb $(FLOW_SCRIPTS) flow/cts.tcl flow/reports.tcl flow/spares.tcl" \
	  "$(FLOW)/4_cts.odb" env $(FLOW_ENV) $(CORNER_ENV) $(PNR) flow/cts.tcl

route: cts
	@$(STAGE) route $(FLOW)/logs/5_route.log "$(FLOW)/4_cts.odb $(FLOW_SCRIPTS) flow/route.tcl flow/reports.tcl flow/spares.tcl" \
	  "$(FLOW)/5_route.odb $(FLOW)/5_route.def" env $(FLOW_ENV) $(CORNER_ENV) $(PNR) flow/route.tcl

# cells from the platform's GDS, the register files as empty black boxes
gds: route
	@$(STAGE) gds $(FLOW)/logs/6_gds.log "$(FLOW)/5_route.def flow/gds.py" "$(FLOW)/6_final.def $(FLOW)/6_final.gds" \
	  sh -c "cp $(FLOW)/5_route.def $(FLOW)/6_final.def && python3 flow/gds.py $(FLOW)/6_final.def $(FLOW)/6_final.gds $(PLATFORM) 'fakeregfile_.*'"

final: gds
	@$(STAGE) image_6_final $(FLOW)/logs/image_6_final.log "$(FLOW)/6_final.def flow/image.tcl" \
	  "$(FLOW)/6_final.png" \
	  env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/6_final.def IMAGE_NAME=$(FLOW)/6_final IMAGE_WIDTH=800 IMAGE_CLOCK_ONLY=1 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	@$(STAGE) image_exit $(FLOW)/logs/image_exit.log "$(FLOW)/6_final.def eco/exit_image.py" "$(FLOW)/6_final_exit.png" \
	  python3 eco/exit_image.py $(PLATFORM)/lef $(FLOW)/6_final.def $(FLOW)/6_final_exit.png
	@$(STAGE) image_spares $(FLOW)/logs/image_spares.log "$(FLOW)/6_final.def flow/units.py" "$(FLOW)/6_final_spares.png" \
	  python3 flow/units.py $(PLATFORM)/lef $(FLOW)/6_final.def $(FLOW)/6_final_spares.png
	@cat $(FLOW)/logs/times.log

# ECO revision on the base's routed database: refill exit to the eastern third, redirect and prediction
# budgets at their final shares
ECO ?= build/eco
ECO_ENV = DESIGN_CONFIG=$(CONFIG) FLOW_DIR=$(ECO) THREADS=$(THREADS) FLOW_LIBS="$(SLOW_LIBS)" \
  FLOW_SDC=eco/$(DESIGN)_eco_func.sdc ECO_BASE_DIR=$(FLOW)
ECO_COMMON := eco/reports.tcl flow/setup.tcl flow/reports.tcl $(CONFIG) $(SDC_FILES) eco/$(DESIGN)_eco_func.sdc
# a round of routing with the clock nets held as special wiring, their base wiring put back after it
eco_round = python3 eco/clock_wires.py hold $(1) $(ECO)/$(3)_held.def $(4) && \
  env DESIGN_CONFIG=$(CONFIG) FLOW_DIR=$(ECO) THREADS=$(THREADS) ECO_ROUTE_IN=$(ECO)/$(3)_held.def \
  ECO_ROUTE_OUT=$(ECO)/$(3)_held_routed.def ECO_ROUTE_NAME=$(3) $(PNR) eco/route.tcl && \
  python3 eco/clock_wires.py restore $(ECO)/$(3)_held_routed.def $(FLOW)/5_route.def $(2)

eco_pins: route
	@$(STAGE) eco_pins $(ECO)/logs/eco_1_pins.log "$(FLOW)/5_route.odb eco/pins.tcl $(ECO_COMMON)" \
	  "$(ECO)/eco_1_pins.def" env $(ECO_ENV) $(CORNER_ENV) $(PNR) eco/pins.tcl

eco_route: eco_pins
	@$(STAGE) eco_route $(ECO)/logs/eco_2_route.log \
	  "$(ECO)/eco_1_pins.def $(FLOW)/5_route.def eco/route.tcl eco/clock_wires.py $(CONFIG)" "$(ECO)/eco_2_routed.def" \
	  sh -c "$(call eco_round,$(ECO)/eco_1_pins.def,$(ECO)/eco_2_routed.def,eco_2_route,--strip-signals)"

eco_repair: eco_route
	@$(STAGE) eco_repair $(ECO)/logs/eco_3_repair.log "$(ECO)/eco_2_routed.def eco/repair.tcl $(ECO_COMMON)" \
	  "$(ECO)/eco_3_repaired.def" \
	  env $(ECO_ENV) $(CORNER_ENV) ECO_REPAIR_IN=$(ECO)/eco_2_routed.def ECO_REPAIR_OUT=$(ECO)/eco_3_repaired.def \
	  $(PNR) eco/repair.tcl

eco_reroute: eco_repair
	@$(STAGE) eco_reroute $(ECO)/logs/eco_4_route.log \
	  "$(ECO)/eco_3_repaired.def $(FLOW)/5_route.def eco/route.tcl eco/clock_wires.py $(CONFIG)" "$(ECO)/eco_4_routed.def" \
	  sh -c "$(call eco_round,$(ECO)/eco_3_repaired.def,$(ECO)/eco_4_routed.def,eco_4_route,)"

eco_final: eco_reroute
	@$(STAGE) eco_final $(ECO)/logs/eco_5_final.log "$(ECO)/eco_4_routed.def eco/final.tcl flow/checks.tcl $(ECO_COMMON)" \
	  "$(ECO)/5_route.odb $(ECO)/5_route.def $(ECO)/5_route.v $(ECO)/5_route.spef" \
	  env $(ECO_ENV) $(CORNER_ENV) ECO_FINAL_IN=$(ECO)/eco_4_routed.def $(PNR) eco/final.tcl
	@cp $(FLOW)/scan_chains.txt $(ECO)/scan_chains.txt
	@cp $(FLOW)/2_floorplan.def $(ECO)/2_floorplan.def

eco: eco_final gds
	@$(STAGE) eco_gds $(ECO)/logs/6_gds.log "$(ECO)/5_route.def flow/gds.py" "$(ECO)/6_final.def $(ECO)/6_final.gds" \
	  sh -c "cp $(ECO)/5_route.def $(ECO)/6_final.def && python3 flow/gds.py $(ECO)/6_final.def $(ECO)/6_final.gds $(PLATFORM) 'fakeregfile_.*'"
	@$(STAGE) image_eco $(ECO)/logs/image_eco.log "$(ECO)/6_final.def eco/exit_image.py" "$(ECO)/6_final_exit.png" \
	  python3 eco/exit_image.py $(PLATFORM)/lef $(ECO)/6_final.def $(ECO)/6_final_exit.png

# hand-off views of one routed layout in $(FLOW), which make final or make eco builds first
VIEWS ?= build/views
VIEW_CORNERS := SS TT FF
VIEW_FUNC_SDC ?= $(FUNC_SDC)
VIEW_SHIFT_SDC ?= $(SHIFT_SDC)
VIEW_SDC_FILES ?= $(SDC_FILES) $(if $(GRADE),$(SDC_DIR)/$(DESIGN)_shift.sdc) \
  $(if $(filter compact,$(GRADE)),$(SDC_DIR)/$(DESIGN)_lp_shift.sdc) $(VIEW_SHIFT_SDC)
view_libs = $(patsubst $(LIB_DIR)/%,$(PLATFORM)/lib/NLDM/%.gz,$(patsubst asap7sc7p5t_SEQ%,$(PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ%, \
  $(call lib_names,$(1)))) $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib
VIEW_ENV = DESIGN_CONFIG=$(CONFIG) FLOW_DIR=$(FLOW) THREADS=$(THREADS) VIEWS_DIR=$(VIEWS)
VIEW_MODES := func shift
VIEW_SDC_NAMES = $(notdir $(VIEW_SDC_FILES)) $(DESIGN)_func_routed.sdc $(DESIGN)_shift_routed.sdc
# files that only the mode constraints source, and that are not read alone
VIEW_SDC_PARTS := $(DESIGN).sdc $(DESIGN)_period.sdc
VIEW_STANDALONE = $(addprefix $(VIEWS)/standalone/,$(addsuffix .rpt,$(filter-out $(VIEW_SDC_PARTS),$(VIEW_SDC_NAMES))))
VIEW_FILES = $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v \
  $(addprefix $(VIEWS)/sdc/,$(VIEW_SDC_NAMES)) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/lib/$(DESIGN)_$(corner).lib $(VIEWS)/spef/$(DESIGN)_$(corner).spef)

views_gds:
	@$(STAGE) views_gds $(VIEWS)/logs/gds.log "$(FLOW)/6_final.gds" "$(VIEWS)/$(DESIGN).gds" \
	  cp $(FLOW)/6_final.gds $(VIEWS)/$(DESIGN).gds

# the constraints as written, and for the timing models the same without port drivers, since a driving cell
# on the clock port would be counted into every arc of the model
views_sdc:
	@$(STAGE) views_sdc $(VIEWS)/logs/sdc.log "$(VIEW_SDC_FILES)" \
	  "$(addprefix $(VIEWS)/sdc/,$(notdir $(VIEW_SDC_FILES))) $(VIEWS)/model/sdc/$(DESIGN).sdc" \
	  sh -c "mkdir -p $(VIEWS)/sdc $(VIEWS)/model/sdc && cp $(VIEW_SDC_FILES) $(VIEWS)/sdc && \
	  cp $(VIEW_SDC_FILES) $(VIEWS)/model/sdc && \
	  sed '/^set_driving_cell/d' $(SDC_DIR)/$(DESIGN).sdc > $(VIEWS)/model/sdc/$(DESIGN).sdc && \
	  ! grep -q set_driving_cell $(VIEWS)/model/sdc/$(DESIGN).sdc"

views_layout:
	@$(STAGE) views_layout $(VIEWS)/logs/layout.log "$(FLOW)/5_route.odb flow/views.tcl flow/setup.tcl $(CONFIG)" \
	  "$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v" \
	  env $(VIEW_ENV) FLOW_LIBS="$(call view_libs,SS)" FLOW_SDC=$(VIEW_FUNC_SDC) $(PNR) flow/views.tcl

# each mode's constraints as they resolve on the routed tree, one session a mode
view_mode_sdc = $(if $(filter func,$(1)),$(VIEWS)/sdc/$(notdir $(VIEW_FUNC_SDC)),$(VIEWS)/sdc/$(notdir $(VIEW_SHIFT_SDC)))
$(addprefix views_routed_,$(VIEW_MODES)): views_routed_%: views_sdc
	@$(STAGE) views_routed_$* $(VIEWS)/logs/routed_$*.log \
	  "$(FLOW)/5_route.odb flow/views_sdc.tcl flow/setup.tcl $(CONFIG) $(VIEW_SDC_FILES)" \
	  "$(VIEWS)/sdc/$(DESIGN)_$*_routed.sdc" \
	  env $(VIEW_ENV) FLOW_LIBS="$(call view_libs,SS)" FLOW_SDC=$(call view_mode_sdc,$*) \
	  VIEW_ROUTED_SDC=$(VIEWS)/sdc/$(DESIGN)_$*_routed.sdc $(PNR) flow/views_sdc.tcl

# parasitics and timing model, one corner a session, then the model's minimum periods from OpenROAD's timer on
# the routed netlist and those parasitics, in a session of their own
view_corner_env = env $(VIEW_ENV) FLOW_LIBS="$(call view_libs,$(1))" VIEW_CORNER=$(1) \
  VIEW_SDC=$(VIEWS)/model/sdc/$(notdir $(VIEW_FUNC_SDC))
$(addprefix views_,$(VIEW_CORNERS)): views_%: views_sdc views_layout
	@mkdir -p $(VIEWS)/lib $(VIEWS)/spef
	@$(STAGE) views_$* $(VIEWS)/logs/$*.log \
	  "$(FLOW)/5_route.odb flow/views_corner.tcl flow/views_period.tcl flow/setup.tcl $(CONFIG) \
	  $(VIEWS)/model/sdc/$(DESIGN).sdc $(VIEWS)/$(DESIGN).v" \
	  "$(VIEWS)/lib/$(DESIGN)_$*.lib $(VIEWS)/spef/$(DESIGN)_$*.spef" \
	  sh -c '$(call view_corner_env,$*) $(PNR) flow/views_corner.tcl && \
	  $(call view_corner_env,$*) openroad -no_init -no_splash -threads $(THREADS) -exit flow/views_period.tcl'

# Every handed-over constraint file is read onto the netlist in a session that cannot see the sign-off
# command's installation: a private mount namespace lays an empty file system over it.
view_standalone = unshare -m --propagation private sh -c "mount -t tmpfs none /opt/signoff && \
  env $(VIEW_ENV) FLOW_LIBS='$(call view_libs,SS)' VIEW_SDC=$(1) VIEW_RESULT=$(2) \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/views_standalone.tcl"
views_standalone: views_layout $(addprefix views_routed_,$(VIEW_MODES))
	@mkdir -p $(VIEWS)/standalone
	@for sdc in $(filter-out $(VIEW_SDC_PARTS),$(VIEW_SDC_NAMES)); do \
	  rm -f $(VIEWS)/standalone/$$sdc.rpt; \
	  $(call view_standalone,$(VIEWS)/sdc/$$sdc,$(VIEWS)/standalone/$$sdc.rpt) \
	  > $(VIEWS)/logs/standalone_$$sdc.log 2>&1 || { tail -5 $(VIEWS)/logs/standalone_$$sdc.log; exit 1; }; \
	 done

# every view read back once: the abstract, models, netlist and parasitics together, the GDS by KLayout
view_check = env $(VIEW_ENV) VIEWS_DIR=$(1) VIEW_CORNERS="$(VIEW_CORNERS)" FLOW_LIBS="$(call view_libs,SS)" \
  VIEW_SDC_NAMES="$(filter-out $(VIEW_SDC_PARTS),$(VIEW_SDC_NAMES))" \
  openroad -no_init -no_splash -threads $(THREADS) -exit flow/views_check.tcl
views_one: views_gds views_sdc views_layout $(addprefix views_routed_,$(VIEW_MODES)) $(addprefix views_,$(VIEW_CORNERS)) \
  views_standalone
	@for view in $(VIEW_FILES); do \
	  if [ ! -s $$view ]; then echo "views: $$view is missing or empty"; exit 1; fi; \
	 done
	@$(STAGE) views_check $(VIEWS)/logs/check.log "$(VIEW_FILES) $(VIEW_STANDALONE) flow/views_check.tcl" \
	  "$(VIEWS)/check.rpt" $(call view_check,$(VIEWS))
	@cat $(VIEWS)/check.rpt

# all eight: the base from $(FLOW), the ECO from $(ECO), the 1.0 GHz grade from its own build folder, the fixed
# revisions from $(FIX), whose abstracts and pins must equal those of the revision that each was fixed on, the
# low-power revision from its own build folder, whose abstract and pins must equal the ECO revision's, and the
# compact derivative from its own, whose pins keep the ECO revision's names, sides, layers and order on its own die
views:
	@$(MAKE) --no-print-directory views_one
	@$(MAKE) --no-print-directory views_one FLOW=$(ECO) VIEWS=build/views_eco \
	  VIEW_FUNC_SDC=eco/$(DESIGN)_eco_func.sdc VIEW_SDC_FILES="eco/$(DESIGN)_eco_func.sdc $(SDC_FILES) $(VIEW_SHIFT_SDC)"
	@$(MAKE) --no-print-directory views_one GRADE=1ghz VIEWS=build/views_1ghz
	@$(MAKE) --no-print-directory views_one FLOW=$(FIX)/$(DESIGN) VIEWS=build/views_fix
	@$(MAKE) --no-print-directory views_one FLOW=$(FIX)/$(DESIGN)_eco VIEWS=build/views_eco_fix \
	  VIEW_FUNC_SDC=eco/$(DESIGN)_eco_func.sdc VIEW_SDC_FILES="eco/$(DESIGN)_eco_func.sdc $(SDC_FILES) $(VIEW_SHIFT_SDC)"
	@$(MAKE) --no-print-directory views_one GRADE=1ghz FLOW=$(FIX)/$(DESIGN)_1ghz VIEWS=build/views_1ghz_fix
	@$(MAKE) --no-print-directory views_one GRADE=lp VIEWS=build/views_lp
	@$(MAKE) --no-print-directory views_one GRADE=compact VIEWS=build/views_compact
	@for pair in views:views_fix views_eco:views_eco_fix views_1ghz:views_1ghz_fix views_eco:views_lp; do \
	  python3 scripts/compare_lef.py build/$${pair%%:*}/$(DESIGN).lef build/$${pair##*:}/$(DESIGN).lef || exit 1; \
	 done
	@if python3 scripts/compare_lef.py build/views/$(DESIGN).lef build/views_eco/$(DESIGN).lef > build/views_fix/lef_case.log; then \
	  echo "views: the abstract comparison passed the ECO revision's moved exit"; exit 1; \
	fi
	@cat build/views_fix/lef_case.log

# the check on views whose fast model holds the slow corner's delays, which must fail
views_case: views_one
	@rm -rf $(VIEWS)/case && mkdir -p $(VIEWS)/case/lib
	@cd $(VIEWS)/case && ln -s ../$(DESIGN).gds ../$(DESIGN).lef ../$(DESIGN).v ../$(DESIGN)_power.v ../spef ../sdc \
	  ../standalone . && ln -s ../../lib/$(DESIGN)_SS.lib ../../lib/$(DESIGN)_TT.lib lib
	@sed 's/^library ($(DESIGN)_SS)/library ($(DESIGN)_FF)/' $(VIEWS)/lib/$(DESIGN)_SS.lib > $(VIEWS)/case/lib/$(DESIGN)_FF.lib
	@if $(call view_check,$(VIEWS)/case) > $(VIEWS)/case/check.log 2>&1; then \
	  echo "views_case: the check passed a fast model with the slow delays"; exit 1; \
	fi
	@grep '^FAIL' $(VIEWS)/case/check.rpt.new
	@grep -q '^FAIL liberty_order' $(VIEWS)/case/check.rpt.new
	@rm -rf $(VIEWS)/case_period && mkdir -p $(VIEWS)/case_period/lib
	@cd $(VIEWS)/case_period && ln -s ../$(DESIGN).gds ../$(DESIGN).lef ../$(DESIGN).v ../$(DESIGN)_power.v ../spef \
	  ../sdc ../standalone . && ln -s ../../lib/$(DESIGN)_TT.lib ../../lib/$(DESIGN)_FF.lib lib
	@period=$$(sed -n 's/^create_clock -name clk -period \([0-9.]*\) .*/\1/p' $(VIEWS)/sdc/$(DESIGN)_func_routed.sdc); \
	  python3 scripts/model_with_period.py $(VIEWS)/lib/$(DESIGN)_SS.lib clk "$$period" $(DESIGN)_SS \
	  $(VIEWS)/case_period/lib/$(DESIGN)_SS.lib
	@if $(call view_check,$(VIEWS)/case_period) > $(VIEWS)/case_period/check.log 2>&1; then \
	  echo "views_case: the check passed a slow model whose minimum period is the constraint's period"; exit 1; \
	fi
	@grep '^FAIL' $(VIEWS)/case_period/check.rpt.new
	@grep -q '^FAIL liberty_period' $(VIEWS)/case_period/check.rpt.new
	@rm -rf $(VIEWS)/case_spef && mkdir -p $(VIEWS)/case_spef/spef
	@cd $(VIEWS)/case_spef && ln -s ../$(DESIGN).gds ../$(DESIGN).lef ../$(DESIGN).v ../$(DESIGN)_power.v ../sdc \
	  ../standalone ../lib . && ln -s ../../spef/$(DESIGN)_TT.spef ../../spef/$(DESIGN)_FF.spef spef
	@python3 tests/cases/spef_drop_net.py $(VIEWS)/spef/$(DESIGN)_SS.spef $(VIEWS)/case_spef/spef/$(DESIGN)_SS.spef
	@if $(call view_check,$(VIEWS)/case_spef) > $(VIEWS)/case_spef/check.log 2>&1; then \
	  echo "views_case: the check passed parasitics with a loaded net left out"; exit 1; \
	fi
	@grep '^FAIL' $(VIEWS)/case_spef/check.rpt.new
	@grep -q '^FAIL spef_SS' $(VIEWS)/case_spef/check.rpt.new
	@if $(call view_standalone,tests/cases/sdc_needs_signoff.sdc,$(VIEWS)/case/standalone.rpt) \
	  > $(VIEWS)/case/standalone.log 2>&1 || [ -e $(VIEWS)/case/standalone.rpt ]; then \
	  echo "views_case: constraints that need the sign-off installation were read without it"; exit 1; \
	fi
	@grep -m1 -i 'error' $(VIEWS)/case/standalone.log
	@echo "views_case: failed on the corner order, on a minimum period that is the constraint's, on parasitics with a net left out and on constraints that need the sign-off installation, as it must"

images: detail
	@$(STAGE) image_2_floorplan $(FLOW)/logs/image_2_floorplan.log "$(FLOW)/2_floorplan.def flow/image.tcl" \
	  "$(FLOW)/2_floorplan.png" \
	  env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/2_floorplan.def IMAGE_NAME=$(FLOW)/2_floorplan \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	@$(STAGE) image_3_3_detail $(FLOW)/logs/image_3_3_detail.log "$(FLOW)/3_3_detail.def flow/image.tcl" \
	  "$(FLOW)/3_3_detail.png $(FLOW)/3_3_detail_density.png $(FLOW)/3_3_detail_congestion.png" \
	  env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW)/3_3_detail.def IMAGE_NAME=$(FLOW)/3_3_detail IMAGE_ROUTE=1 \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/image.tcl
	@$(STAGE) image_units $(FLOW)/logs/image_units.log "$(FLOW)/3_3_detail.def flow/units.py" "$(FLOW)/3_3_detail_units.png" \
	  python3 flow/units.py $(PLATFORM)/lef $(FLOW)/3_3_detail.def $(FLOW)/3_3_detail_units.png

# the floorplan check again once the cells are legal, so that the keep-outs are judged on cells too
flow: detail images
	@$(MAKE) --no-print-directory check_floorplan FLOORPLAN_PLACED=$(FLOW)/3_3_detail.def

# equivalence of the last placed netlist, scan stitched and repair buffers in, with the RTL
EQUIVALENCE_NETLIST ?= $(FLOW)/3_1_global.v
equivalence: place
	@$(STAGE) equivalence $(FLOW)/logs/equivalence.log \
	  "$(EQUIVALENCE_NETLIST) $(FLOW)/1_synth/$(DESIGN).v $(RTL) $(EQUIVALENCE_TOOL_FILES)" "$(FLOW)/equivalence/report.json" \
	  env EQ_TOP=$(DESIGN) EQ_NETLIST=$(EQUIVALENCE_NETLIST) EQ_RTL="$(RTL)" EQ_LIBS="$(SLOW_LIBS)" \
	  EQ_STAGES=$(FLOW)/1_synth/stages EQ_DIR=$(FLOW)/equivalence EQ_BUDGET=900 CHECKPOINTS=$(CHECKPOINTS) THREADS=$(THREADS) \
	  $(EQUIVALENCE)

# a routed layout, the base's by default, timed at this grade's functional constraints with its extracted
# parasitics, to plan a grade before its own layout exists
ESTIMATE_FROM ?= build/flow
ESTIMATE_DIR := build/estimate$(GRADE_SUFFIX)
estimate: libs
	@$(STAGE) estimate $(ESTIMATE_DIR)/logs/estimate.log \
	  "$(ESTIMATE_FROM)/5_route.odb $(ESTIMATE_FROM)/5_route.spef flow/estimate.tcl flow/reports.tcl eco/reports.tcl $(FLOW_SCRIPTS)" \
	  "$(ESTIMATE_DIR)/groups.rpt" env $(FLOW_ENV) $(CORNER_ENV) ESTIMATE_DB=$(ESTIMATE_FROM)/5_route.odb \
	  ESTIMATE_SPEF=$(ESTIMATE_FROM)/5_route.spef ESTIMATE_DIR=$(ESTIMATE_DIR) $(PNR) flow/estimate.tcl
	@cat $(ESTIMATE_DIR)/groups.rpt $(ESTIMATE_DIR)/ports.rpt $(ESTIMATE_DIR)/histogram.rpt

# placed design for the early sign-off run
early_def: place
	@$(STAGE) early_def $(FLOW)/logs/early_def.log "$(FLOW)/3_1_global.def" "$(FLOW)/$(DESIGN)_placed.def" \
	  cp $(FLOW)/3_1_global.def $(FLOW)/$(DESIGN)_placed.def
	@echo "early_def: $(FLOW)/$(DESIGN)_placed.def"

# floorplan and scan targets on the placed design
FLOORPLAN_PLACED ?= $(FLOW)/3_1_global.def
# the refill exit's third: western in the base, eastern in the 1.0 GHz grade, as the interface has it
FLOORPLAN_EXIT := $(if $(GRADE),east,west)
FLOORPLAN_CASE := $(if $(GRADE),tests/cases/refill_out_west.tcl,tests/cases/refill_out_east.tcl)
FLOORPLAN_START ?= $(FLOW)/2_floorplan.def
FLOORPLAN_CHECK = env FLOORPLAN_SETTINGS=$(CONFIG) FLOORPLAN_DEF=$(FLOORPLAN_START) FLOORPLAN_EXIT=$(FLOORPLAN_EXIT) \
  PLACED_DEF=$(FLOORPLAN_PLACED) SCAN_CHAINS=$(FLOW)/scan_chains.txt FLOORPLAN_SPARES_USED=$(FLOORPLAN_SPARES_USED) \
  $(if $(filter compact,$(GRADE)),FLOORPLAN_UTILIZATION=$(COMPACT_UTILIZATION) FLOORPLAN_PLACED_LIMIT=$(COMPACT_PLACED_LIMIT)) \
  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl
check_floorplan: place
	@$(FLOORPLAN_CHECK) 2>&1 | grep -v '^\[INFO ODB\|^OpenROAD\|^Features\|license'; exit $${PIPESTATUS[0]}

# the check on a metal-only fixed revision's final layout: FLOW is the fixed revision's folder, its floorplan that of
# the layout that it was fixed on, and the spares that the fix wired in are those of its record; then the same with
# the record's last spare left out, which must fail on that spare's ties
FIXED_FLOORPLAN = $(MAKE) --no-print-directory check_floorplan_fixed FLOW=$(FIX)/$(1) FLOORPLAN_START=$(2)/2_floorplan.def $(3)
FLOORPLAN_SPARES_USED ?=
FLOORPLAN_RECORD_CASE = $(FLOW)/logs/spares_one_left_out.tsv
check_floorplan_fixed: FLOORPLAN_PLACED = $(FLOW)/6_final.def
check_floorplan_fixed: FLOORPLAN_SPARES_USED = $(FLOW)/spares.tsv
check_floorplan_fixed:
	@test -e $(FLOW)/spares.tsv || { echo "check_floorplan_fixed: $(FLOW)/spares.tsv is missing"; exit 1; }
	@$(FLOORPLAN_CHECK) 2>&1 \
	  | grep -v '^\[INFO ODB\|^OpenROAD\|^Features\|license'; status=$${PIPESTATUS[0]}; \
	  head -n -1 $(FLOW)/spares.tsv > $(FLOORPLAN_RECORD_CASE); \
	  if $(subst $(FLOW)/spares.tsv,$(FLOORPLAN_RECORD_CASE),$(FLOORPLAN_CHECK)) \
	    > $(FLOW)/logs/check_floorplan_record_case.log 2>&1; then \
	    echo "check_floorplan_fixed: the check passed a fix's spare left out of its record"; exit 1; \
	  fi; \
	  grep '^FAIL spare_cells .* not tied' $(FLOW)/logs/check_floorplan_record_case.log || { \
	    echo "check_floorplan_fixed: the record with a spare left out did not fail spare_cells"; exit 1; }; \
	  echo "check_floorplan_fixed: failed on the record with its last spare left out, as it must"; exit $$status

# the same check on a refill exit moved to the other third, which must fail
check_floorplan_case: place
	@if FLOORPLAN_CHANGES=$(FLOORPLAN_CASE) $(FLOORPLAN_CHECK) > $(FLOW)/logs/check_floorplan_case.log 2>&1; then \
	  echo "check_floorplan_case: the check passed a refill exit outside the $(FLOORPLAN_EXIT)ern third"; exit 1; \
	fi
	@grep '^FAIL' $(FLOW)/logs/check_floorplan_case.log
	@grep -q '^FAIL refill_out_order' $(FLOW)/logs/check_floorplan_case.log
	@echo "check_floorplan_case: failed on the refill exit outside the $(FLOORPLAN_EXIT)ern third, as it must"

# the same check on legal cells with a spare input left floating, a spare in a refill fence and a cell in a macro's
# keep-out, each of which must fail on its own item
FLOORPLAN_SPARE_CASES := spare_input_floating:spare_cells spare_output_loaded:spare_cells spare_flop_gated:spare_cells \
  spare_in_refill_fence:spare_places spare_band_row_removed:spare_places cell_in_macro_halo:macro_keepout
check_floorplan_spare_case: FLOORPLAN_PLACED = $(FLOW)/3_3_detail.def
check_floorplan_spare_case: detail
	@for case in $(FLOORPLAN_SPARE_CASES); do \
	  name=$${case%%:*}; item=$${case##*:}; log=$(FLOW)/logs/check_floorplan_$$name.log; \
	  if FLOORPLAN_CHANGES=tests/cases/$$name.tcl $(FLOORPLAN_CHECK) > $$log 2>&1; then \
	    echo "check_floorplan_spare_case: the check passed tests/cases/$$name.tcl"; exit 1; \
	  fi; \
	  grep '^FAIL' $$log; \
	  grep -q "^FAIL $$item " $$log || { echo "check_floorplan_spare_case: $$name did not fail $$item"; exit 1; }; \
	 done
	@echo "check_floorplan_spare_case: failed on a floating spare input, a loaded spare output, a gated spare flop, a spare in a refill fence, a gap in the spread and a cell in a macro keep-out, as it must"

# testbench runs of design.json, in Verilator and in the four-state simulator
bench:
	@python3 scripts/run_bench.py verilator

bench_simulator:
	@SIMULATOR="$(SIMULATOR)" python3 scripts/run_bench.py simulator

# seed regression: every test at seeds 1 to 40 at both shipped core periods in Verilator, and at a sample of
# seeds in the four-state simulator
SEEDS ?= 1-40
SIMULATOR_SEEDS ?= 1-10
seeds:
	@python3 scripts/run_seeds.py verilator --seeds $(SEEDS) --jobs $(THREADS)
	@SIMULATOR="$(SIMULATOR)" python3 scripts/run_seeds.py simulator --seeds $(SIMULATOR_SEEDS) --jobs $(THREADS)

# the wider regression that a release rests on: every test at seeds 1 to 200 at both shipped core periods in
# Verilator, and at seeds 1 to 40 in the four-state simulator
RELEASE_SEEDS ?= 1-200
RELEASE_SIMULATOR_SEEDS ?= 1-40
RELEASE_SEEDS_OUT ?= build/seeds/release
seeds_release:
	@python3 scripts/run_seeds.py verilator --seeds $(RELEASE_SEEDS) --jobs $(THREADS) --out $(RELEASE_SEEDS_OUT)/verilator
	@SIMULATOR="$(SIMULATOR)" python3 scripts/run_seeds.py simulator --seeds $(RELEASE_SIMULATOR_SEEDS) --jobs $(THREADS) \
	  --out $(RELEASE_SEEDS_OUT)/simulator

# the regression on RTL with a planted fault, which must fail in its runs rather than in the build
SEEDS_CASE ?= tests/cases/update_enable_ignored.patch
seeds_case:
	@mkdir -p build/seeds
	@if python3 scripts/run_seeds.py verilator --seeds 1-2 --patch $(SEEDS_CASE) --jobs $(THREADS) \
	  --out build/seeds/case > build/seeds/case.log 2>&1; then \
	  echo "seeds_case: the regression passed the RTL with $(SEEDS_CASE) applied"; exit 1; \
	fi
	@grep -m 3 '^FAIL' build/seeds/case.log
	@tail -n 1 build/seeds/case.log | grep -E ' [1-9][0-9]* failed'
	@echo "seeds_case: failed on the planted fault, as it must"

# everything a landing is held to
ci:
	@bash scripts/ci.sh
include scripts/checks.mk

# all eight from a clean checkout: the three released layouts to GDS (the base, the ECO revision and the 1.0 GHz
# grade), the metal-only fix of each, the low-power revision and its compact derivative, then the whole sign-off run
# and the project's own checks on each. The regressions of the released, the fixed and the low-power RTL run beside
# the layouts, and the eight sign-off runs share the machine's cores, four at a time.
SIGNOFF_GRADE := 1ghz
SIGNOFF_GRADE_FLOW := build/flow_$(SIGNOFF_GRADE)
SIGNOFF_CONFIGS := $(DESIGN)_lp $(DESIGN)_compact $(DESIGN) $(DESIGN)_eco $(DESIGN)_$(SIGNOFF_GRADE) $(DESIGN)_fix $(DESIGN)_eco_fix \
  $(DESIGN)_$(SIGNOFF_GRADE)_fix
# Seven runs side by side at two jobs each ran the machine's 47 GB out of memory in three routing checks, so four
# run at a time at three jobs each, the same twelve jobs at most that six runs of two had passed with.
SIGNOFF_PARALLEL := 4
SIGNOFF_JOBS := 3
SIGNOFF_BENCH_JOBS := 6
signoff_checks = $(MAKE) --no-print-directory -k checks FLOW=$(1) CHECK_DIR=$(3) FINAL_NETLIST=$(2)/layout/final.v \
  CLOCK_SPEF_SS=$(2)/parasitics/SS.spef CLOCK_SPEF_TT=$(2)/parasitics/TT.spef CLOCK_SPEF_FF=$(2)/parasitics/FF.spef $(4)
# the floorplan and scan check on the legal placement and on the final layout, with the exit's third of the revision;
# each runs whatever the other gives
floorplan_checks = { $(MAKE) --no-print-directory check_floorplan FLOW=$(1) FLOORPLAN_PLACED=$(1)/3_3_detail.def $(2); \
  placed=$$?; $(MAKE) --no-print-directory check_floorplan FLOW=$(1) FLOORPLAN_PLACED=$(1)/6_final.def $(2); \
  final=$$?; [ $$placed = 0 ] && [ $$final = 0 ]; }
# a layout's own checks, then its floorplan checks whatever the first gave
checks_and_floorplan = { $(1); own=$$?; $(2); floor=$$?; [ $$own = 0 ] && [ $$floor = 0 ]; }
# a fixed revision's checks: its start's floorplan and pins, and the patched RTL for the reset check
fix_checks = $(call signoff_checks,$(FIX)/$(1),build/signoff/$(1)_fix,build/checks_$(1)_fix,START_DEF=$(2)/2_floorplan.def \
  RTL="$(FIX_RTL)" $(3))
signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out build/signoff/$(1) $(SIGNOFF_FLAGS) > build/signoff/$(1).log 2>&1
signoff_all = printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_PARALLEL) -I{} sh -c '$(call signoff_run,{})'
signoff:
	rm -rf $(FLOW) $(ECO) $(SIGNOFF_GRADE_FLOW) $(FIX) $(LP_FLOW) $(COMPACT_FLOW) build/lp build/fix_bench build/seeds/release build/seeds/lp \
	  build/signoff build/checks*
	@mkdir -p build/signoff
	@$(MAKE) --no-print-directory lp_src
	status=0; \
	($(MAKE) --no-print-directory seeds_release THREADS=$(SIGNOFF_BENCH_JOBS) && \
	 $(MAKE) --no-print-directory fix_bench && $(MAKE) --no-print-directory fix_bench_ports && \
	 $(MAKE) --no-print-directory fix_seeds && $(MAKE) --no-print-directory lp_seeds && \
	 $(MAKE) --no-print-directory lp_seeds_probe) > build/signoff/regressions.log 2>&1 & \
	regressions=$$!; \
	$(MAKE) --no-print-directory final && $(MAKE) --no-print-directory eco && \
	  $(MAKE) --no-print-directory final GRADE=$(SIGNOFF_GRADE) && $(MAKE) --no-print-directory fix && \
	  $(MAKE) --no-print-directory lp && $(MAKE) --no-print-directory compact || status=1; \
	wait $$regressions || status=1; \
	grep -E '(passed|failed)|^(fix_bench|fix_bench_ports|lp_seeds_probe):' build/signoff/regressions.log; \
	[ $$status = 0 ] || exit 1; \
	$(MAKE) --no-print-directory fix_bench_src; \
	$(signoff_all) || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	  echo "== build/signoff/$$config"; grep -E '^ *(PASS|FAIL|N/A|SIGNOFF)' build/signoff/$$config.log; \
	done; \
	($(call checks_and_floorplan,$(call signoff_checks,$(FLOW),build/signoff/$(DESIGN),build/checks),$(call floorplan_checks,$(FLOW)))) \
	  > build/checks.log 2>&1 & base=$$!; \
	($(call signoff_checks,$(ECO),build/signoff/$(DESIGN)_eco,build/checks_eco) > build/checks_eco.log 2>&1) & eco=$$!; \
	($(call checks_and_floorplan,$(call signoff_checks,$(SIGNOFF_GRADE_FLOW),build/signoff/$(DESIGN)_$(SIGNOFF_GRADE),build/checks_$(SIGNOFF_GRADE),GRADE=$(SIGNOFF_GRADE)),$(call floorplan_checks,$(SIGNOFF_GRADE_FLOW),GRADE=$(SIGNOFF_GRADE)))) \
	  > build/checks_$(SIGNOFF_GRADE).log 2>&1 & grade=$$!; \
	wait $$base || status=1; wait $$eco || status=1; wait $$grade || status=1; \
	($(call checks_and_floorplan,$(call fix_checks,$(DESIGN),$(FLOW)),$(call FIXED_FLOORPLAN,$(DESIGN),$(FLOW))) \
	  > build/checks_$(DESIGN)_fix.log 2>&1) & base=$$!; \
	($(call fix_checks,$(DESIGN)_eco,$(ECO),PINS_REFERENCE=flow/$(DESIGN)_$(SIGNOFF_GRADE)/pin_plan.tcl) \
	  > build/checks_$(DESIGN)_eco_fix.log 2>&1) & eco=$$!; \
	($(call checks_and_floorplan,$(call fix_checks,$(DESIGN)_$(SIGNOFF_GRADE),$(SIGNOFF_GRADE_FLOW),GRADE=$(SIGNOFF_GRADE)),$(call FIXED_FLOORPLAN,$(DESIGN)_$(SIGNOFF_GRADE),$(SIGNOFF_GRADE_FLOW),GRADE=$(SIGNOFF_GRADE))) \
	  > build/checks_$(DESIGN)_$(SIGNOFF_GRADE)_fix.log 2>&1) & grade=$$!; \
	($(call checks_and_floorplan,$(call signoff_checks,$(LP_FLOW),build/signoff/$(DESIGN)_lp,build/checks_lp,GRADE=lp),$(call floorplan_checks,$(LP_FLOW),GRADE=lp)) \
	  > build/checks_lp.log 2>&1) & low_power=$$!; \
	($(call checks_and_floorplan,$(call signoff_checks,$(COMPACT_FLOW),build/signoff/$(DESIGN)_compact,build/checks_compact,GRADE=compact),$(call floorplan_checks,$(COMPACT_FLOW),GRADE=compact)) \
	  > build/checks_compact.log 2>&1) & compact=$$!; \
	wait $$base || status=1; wait $$eco || status=1; wait $$grade || status=1; wait $$low_power || status=1; \
	wait $$compact || status=1; \
	for log in build/checks.log build/checks_eco.log build/checks_$(SIGNOFF_GRADE).log build/checks_$(DESIGN)_fix.log \
	  build/checks_$(DESIGN)_eco_fix.log build/checks_$(DESIGN)_$(SIGNOFF_GRADE)_fix.log build/checks_lp.log \
	  build/checks_compact.log; do \
	  echo "== $$log"; grep -E '^(PASS|FAIL|ok|info) ' $$log; \
	done; \
	$(MAKE) --no-print-directory eco_checks BASE_DEF=$(FLOW)/6_final.def ECO_DEF=$(ECO)/6_final.def || status=1; \
	for name in $(DESIGN) $(DESIGN)_eco $(DESIGN)_$(SIGNOFF_GRADE); do \
	  echo "== $(FIX)/$$name"; grep -E '^(nets rerouted|layers changed|unchanged)' $(FIX)/$$name/final_wiring.rpt || status=1; \
	done; \
	exit $$status

# the release runs of all eight on the layouts that 'make signoff' built, four at a time at three jobs each as
# there. The sign-off command refuses --release and --record in one run, since a release compares its figures
# with the record, so the record is written by 'make signoff' and compared here.
RELEASE_OUT := build/release
release_run = signoff run signoff/$(1).toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE_OUT)/$(1) > $(RELEASE_OUT)/$(1).log 2>&1
release:
	@mkdir -p $(RELEASE_OUT)
	@status=0; printf '%s\n' $(SIGNOFF_CONFIGS) | xargs -P $(SIGNOFF_PARALLEL) -I{} sh -c '$(call release_run,{})' || status=1; \
	for config in $(SIGNOFF_CONFIGS); do echo "== $(RELEASE_OUT)/$$config"; tail -n 1 $(RELEASE_OUT)/$$config.log; done; \
	exit $$status

include eco/fix.mk
include eco/fix_bench.mk
include eco/lp.mk
include eco/compact.mk
