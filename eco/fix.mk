# functional ECO of design review row R3-2 (eco/fix_clear_once.patch) in metal alone, on the spare cells of each
# revision's routed database: the base in $(FIX)/bpu, the ECO revision in $(FIX)/bpu_eco, the grade in
# $(FIX)/bpu_1ghz
FIX ?= build/fix
FIX_PATCH := eco/fix_clear_once.patch
FIX_RTL = $(patsubst rtl/%,$(FIX)/rtl/%,$(RTL))
FIX_THREADS ?= 4

# patched copy of the frozen RTL
$(FIX)/rtl/.patched: $(RTL) $(FIX_PATCH)
	@rm -rf $(FIX)/rtl && mkdir -p $(FIX)/rtl
	cp $(RTL) $(FIX)/rtl
	patch -p1 -d $(FIX) --no-backup-if-mismatch < $(FIX_PATCH)
	@touch $@

# synthesis of the patched RTL with the revision's own settings: 1_synth for the 900 MHz revisions, 1_synth_1ghz
# for the grade
FIX_SYNTH = $(FIX)/1_synth$(GRADE_SUFFIX)
fix_synth: libs $(FIX)/rtl/.patched
	@$(STAGE) fix_synth$(GRADE_SUFFIX) $(FIX)/logs/1_synth$(GRADE_SUFFIX).log \
	  "$(FIX_RTL) $(SYNTH_TOOL_FILES) $(SDC_FILES)" "$(FIX_SYNTH)/$(DESIGN).v" \
	  env SYNTH_DIR=$(FIX_SYNTH) SYNTH_TOP=$(DESIGN) CHECKPOINTS=$(CHECKPOINTS) THREADS=$(FIX_THREADS) \
	  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_RTL="$(FIX_RTL)" SYNTH_SDC=$(FUNC_SDC) $(SYNTH)

# spare masters of the floorplan settings, for the cone mapping
FIX_MASTERS = $(shell tclsh <<< 'source $(CONFIG); puts [dict keys $$spare_gates]')

# one revision: FIX_NAME names it, FIX_FROM holds its routed layout with spares, FIX_FROZEN its frozen netlist
# and FIX_SDC its functional constraints
FIX_NAME ?= bpu
FIX_FROM ?= $(FLOW)
FIX_FROZEN ?= $(FLOW)/1_synth/$(DESIGN).v
FIX_SDC ?= $(FUNC_SDC)
FIX_OUT = $(FIX)/$(FIX_NAME)
FIX_ENV = DESIGN_CONFIG=$(CONFIG) FLOW_DIR=$(FIX_OUT) THREADS=$(FIX_THREADS)
FIX_LOGS = $(FIX_OUT)/logs

# registers whose next state differs from the frozen netlist: the points that the equivalence check finds
# different, and its registers without partner, held against the cones' structure and random patterns
fix_difference = env EQ_TOP=$(DESIGN) EQ_GOLDEN=$(1) EQ_CANDIDATE=$(2) EQ_LIBS='$(SLOW_LIBS)' EQ_DIR=$(3) \
  EQ_BUDGET=$(or $(4),900) THREADS=$(FIX_THREADS) $(EQUIVALENCE_DIFF)
fix_compare: fix_synth
	@$(STAGE) fix_compare $(FIX_LOGS)/fix_1_compare.log \
	  "$(FIX_FROZEN) $(FIX_SYNTH)/$(DESIGN).v eco/fix_cones.py $(EQUIVALENCE_DIFF_FILES)" \
	  "$(FIX_OUT)/difference/points.txt $(FIX_OUT)/changed.txt $(FIX_OUT)/registers.txt" sh -c "\
	  $(call fix_difference,$(FIX_FROZEN),$(FIX_SYNTH)/$(DESIGN).v,$(FIX_OUT)/difference) && \
	  python3 eco/fix_cones.py compare $(FIX_FROZEN) $(FIX_SYNTH)/$(DESIGN).v $(FIX_OUT)/changed.txt \
	    $(FIX_OUT)/registers.txt --lib $(SLOW_LIBS) --difference $(FIX_OUT)/difference/points.txt"
	@cat $(FIX_OUT)/changed.txt

# their cones out of the patched netlist, mapped onto the spare masters alone
fix_cone: fix_compare
	@$(STAGE) fix_cone $(FIX_LOGS)/fix_2_cone.log "$(FIX_OUT)/registers.txt $(FIX_SYNTH)/$(DESIGN).v eco/fix_cones.py $(CONFIG) $(CONE_SYNTH_FILES)" \
	  "$(FIX_OUT)/plan.txt" sh -c "\
	  python3 eco/fix_cones.py extract $(FIX_FROZEN) $(FIX_SYNTH)/$(DESIGN).v $(FIX_OUT)/registers.txt \
	    $(FIX_OUT)/cone.v $(FIX_OUT)/leaves.txt --lib $(SLOW_LIBS) && \
	  python3 eco/fix_cones.py library $(FIX_OUT)/spares.lib --lib $(SLOW_LIBS) --masters $(FIX_MASTERS) && \
	  $(CONE_SYNTH) $(FIX_OUT)/spares.lib $(FIX_OUT)/cone.v $(FIX_OUT)/cone_spares.v $(FIX_OUT)/cone_cells.rpt && \
	  python3 eco/fix_cones.py plan $(FIX_OUT)/cone_spares.v $(FIX_OUT)/leaves.txt $(FIX_OUT)/plan.txt \
	    --lib $(SLOW_LIBS) --masters $(FIX_MASTERS)"
	@grep 'spare gates' $(FIX_LOGS)/fix_2_cone.log

# the changed nets' layers, which their start wiring keeps to
FIX_ROUTE_LAYERS ?= M2-M4

# the start copied, the spares wired in by query, then only the changed nets routed with every other net held
fix_edit: fix_cone
	@mkdir -p $(FIX_OUT)
	@$(STAGE) fix_start $(FIX_LOGS)/fix_0_start.log "$(FIX_FROM)/5_route.def" "$(FIX_OUT)/start.def" \
	  cp $(FIX_FROM)/5_route.def $(FIX_OUT)/start.def
	@$(STAGE) fix_edit $(FIX_LOGS)/fix_3_edit.log "$(FIX_OUT)/start.def $(FIX_OUT)/plan.txt eco/fix.tcl $(CONFIG)" \
	  "$(FIX_OUT)/fix_patched.def $(FIX_OUT)/nets.txt $(FIX_OUT)/spares.tsv" \
	  env $(FIX_ENV) FIX_ROUTE_LAYERS=$(FIX_ROUTE_LAYERS) FIX_START=$(FIX_OUT)/start.def FIX_PLAN=$(FIX_OUT)/plan.txt FIX_PATCHED=$(FIX_OUT)/fix_patched.def \
	  FIX_NETS=$(FIX_OUT)/nets.txt FIX_RECORD=$(FIX_OUT)/spares.tsv $(PNR) eco/fix.tcl
	@grep '^fix:' $(FIX_LOGS)/fix_3_edit.log

fix_route: fix_edit
	@$(STAGE) fix_route $(FIX_LOGS)/fix_4_route.log \
	  "$(FIX_OUT)/fix_patched.def $(FIX_OUT)/start.def $(FIX_OUT)/nets.txt eco/fix_route.tcl eco/clock_wires.py $(CONFIG)" \
	  "$(FIX_OUT)/fix_routed.def $(FIX_OUT)/wiring.rpt" sh -c "\
	  python3 eco/clock_wires.py hold $(FIX_OUT)/fix_patched.def $(FIX_OUT)/fix_held.def --route $(FIX_OUT)/nets.txt && \
	  env $(FIX_ENV) FIX_ROUTE_LAYERS=$(FIX_ROUTE_LAYERS) FIX_ROUTE_IN=$(FIX_OUT)/fix_held.def FIX_ROUTE_OUT=$(FIX_OUT)/fix_held_routed.def \
	    $(PNR) eco/fix_route.tcl && \
	  python3 eco/clock_wires.py splice $(FIX_OUT)/fix_held_routed.def $(FIX_OUT)/start.def $(FIX_OUT)/fix_routed.def \
	    --route $(FIX_OUT)/nets.txt && \
	  python3 eco/clock_wires.py compare $(FIX_OUT)/start.def $(FIX_OUT)/fix_routed.def $(FIX_OUT)/wiring.rpt \
	    --route $(FIX_OUT)/nets.txt"
	@grep '^clock_wires:' $(FIX_LOGS)/fix_4_route.log

# final database, netlist and parasitics as the ECO revision writes them, then the GDS and the wiring check on
# the final DEF
# The final DEF is the spliced one, since the router's own DEF writer orders group members otherwise, and so
# would leave no section but the changed nets byte for byte as the start has it.
fix_final: fix_route
	@$(STAGE) fix_final $(FIX_LOGS)/fix_5_final.log "$(FIX_OUT)/fix_routed.def eco/final.tcl flow/checks.tcl $(ECO_COMMON) $(FIX_SDC)" \
	  "$(FIX_OUT)/5_route.odb $(FIX_OUT)/5_route.def $(FIX_OUT)/5_route.v $(FIX_OUT)/5_route.spef" \
	  env $(FIX_ENV) FLOW_LIBS="$(SLOW_LIBS)" FLOW_SDC=$(FIX_SDC) $(CORNER_ENV) ECO_FINAL_IN=$(FIX_OUT)/fix_routed.def \
	  $(PNR) eco/final.tcl
	@$(STAGE) fix_gds $(FIX_LOGS)/6_gds.log "$(FIX_OUT)/fix_routed.def $(FIX_OUT)/5_route.def $(FIX_OUT)/start.def \
	  $(FIX_OUT)/nets.txt flow/gds.py eco/clock_wires.py" \
	  "$(FIX_OUT)/6_final.def $(FIX_OUT)/6_final.gds $(FIX_OUT)/final_wiring.rpt" sh -c "\
	  cp $(FIX_OUT)/fix_routed.def $(FIX_OUT)/6_final.def && \
	  python3 eco/clock_wires.py compare $(FIX_OUT)/start.def $(FIX_OUT)/6_final.def $(FIX_OUT)/final_wiring.rpt \
	    --route $(FIX_OUT)/nets.txt && \
	  python3 flow/gds.py $(FIX_OUT)/6_final.def $(FIX_OUT)/6_final.gds $(PLATFORM) 'fakeregfile_.*'"
	@cp $(FIX_FROM)/scan_chains.txt $(FIX_OUT)/scan_chains.txt
	@cat $(FIX_OUT)/final_wiring.rpt | grep -v '^rerouted'

# the fixed netlist against the patched RTL, with each new register under the name of its spare flop
fix_equivalence: fix_final
	@awk -F '\t' '$$1 == "register" { print $$2, $$3 }' $(FIX_OUT)/spares.tsv > $(FIX_OUT)/renamed.txt
	@$(STAGE) fix_equivalence $(FIX_LOGS)/equivalence.log \
	  "$(FIX_OUT)/5_route.v $(FIX_SYNTH)/$(DESIGN).v $(FIX_OUT)/renamed.txt $(FIX_RTL) $(EQUIVALENCE_TOOL_FILES)" \
	  "$(FIX_OUT)/equivalence/report.json" \
	  env EQ_TOP=$(DESIGN) EQ_NETLIST=$(FIX_OUT)/5_route.v EQ_RTL="$(FIX_RTL)" EQ_LIBS="$(SLOW_LIBS)" \
	  EQ_STAGES=$(FIX_SYNTH)/stages EQ_RENAMED=$(FIX_OUT)/renamed.txt EQ_DIR=$(FIX_OUT)/equivalence EQ_BUDGET=900 \
	  CHECKPOINTS=$(CHECKPOINTS) THREADS=$(FIX_THREADS) $(EQUIVALENCE)

fix_one: fix_equivalence
	@grep -E '^(nets rerouted|layers changed)' $(FIX_OUT)/final_wiring.rpt

# the three revisions
fix_base:
	@$(MAKE) --no-print-directory fix_one
fix_eco:
	@$(MAKE) --no-print-directory fix_one FIX_NAME=bpu_eco FIX_FROM=$(ECO) FIX_SDC=eco/$(DESIGN)_eco_func.sdc
fix_grade:
	@$(MAKE) --no-print-directory fix_one GRADE=1ghz FIX_NAME=bpu_1ghz
fix: fix_base fix_eco fix_grade

.PHONY: fix fix_base fix_eco fix_grade fix_one fix_synth fix_compare fix_cone fix_edit fix_route fix_final fix_equivalence

# the fix's own checks on bad inputs, each of which must fail: the comparison on two equal netlists and on a
# list of differing points with those points dropped, the difference search with one second to answer, the ECO
# script on a plan that needs forty times the gates, the wiring check on a final DEF with one other net moved, and
# the equivalence of the fixed netlist with the unpatched RTL
# The last ends without an answer (exit 2) rather than with a difference, since the two differ only after a ring
# handshake that follows a reset, deeper than the search reaches; either is a failure.
FIX_CASE = $(FIX_OUT)/case
fix_case: fix_final
	@rm -rf $(FIX_CASE) && mkdir -p $(FIX_CASE)
	@$(call fix_difference,$(FIX_FROZEN),$(FIX_FROZEN),$(FIX_CASE)/difference) > $(FIX_CASE)/difference.log 2>&1 \
	  || { tail -5 $(FIX_CASE)/difference.log; exit 1; }
	@if python3 eco/fix_cones.py compare $(FIX_FROZEN) $(FIX_FROZEN) $(FIX_CASE)/changed.txt $(FIX_CASE)/registers.txt \
	  --lib $(SLOW_LIBS) --difference $(FIX_CASE)/difference/points.txt > $(FIX_CASE)/compare.log 2>&1; then \
	  echo "fix_case: the comparison found a change between a netlist and itself"; exit 1; fi
	@grep 'nothing changed' $(FIX_CASE)/compare.log
	@python3 tests/cases/difference_points_dropped.py $(FIX_OUT)/difference/points.txt $(FIX_CASE)/dropped.txt
	@if python3 eco/fix_cones.py compare $(FIX_FROZEN) $(FIX_SYNTH)/$(DESIGN).v $(FIX_CASE)/changed.txt \
	  $(FIX_CASE)/registers.txt --lib $(SLOW_LIBS) --difference $(FIX_CASE)/dropped.txt > $(FIX_CASE)/dropped.log 2>&1; then \
	  echo "fix_case: the comparison took a difference report without its differing points"; exit 1; fi
	@grep 'missed' $(FIX_CASE)/dropped.log
	@if $(call fix_difference,$(FIX_FROZEN),$(FIX_SYNTH)/$(DESIGN).v,$(FIX_CASE)/no_answer,1) \
	  > $(FIX_CASE)/no_answer.log 2>&1; then \
	  echo "fix_case: the difference search passed without an answer in one second"; exit 1; fi
	@grep '^equivalence difference: exit' $(FIX_CASE)/no_answer.log
	@awk '$$1 == "gate" { for (copy = 0; copy < 40; copy++) print; next } { print }' $(FIX_OUT)/plan.txt > $(FIX_CASE)/plan.txt
	@if env $(FIX_ENV) FIX_ROUTE_LAYERS=$(FIX_ROUTE_LAYERS) FIX_START=$(FIX_OUT)/start.def FIX_PLAN=$(FIX_CASE)/plan.txt \
	  FIX_PATCHED=$(FIX_CASE)/patched.def FIX_NETS=$(FIX_CASE)/nets.txt FIX_RECORD=$(FIX_CASE)/spares.tsv \
	  $(PNR) eco/fix.tcl > $(FIX_CASE)/edit.log 2>&1; then \
	  echo "fix_case: the ECO script took a plan that the spares cannot make"; exit 1; fi
	@grep 'missing:' $(FIX_CASE)/edit.log
	@test ! -e $(FIX_CASE)/patched.def
	@awk '!moved && /^    - / { name = $$2 } !moved && name == "$(FIX_CASE_NET)" && /\+ ROUTED M/ { sub(/\( [0-9]+ /, "( 1 "); moved = 1 } { print }' \
	  $(FIX_OUT)/6_final.def > $(FIX_CASE)/moved.def
	@if python3 eco/clock_wires.py compare $(FIX_OUT)/start.def $(FIX_CASE)/moved.def $(FIX_CASE)/wiring.rpt \
	  --route $(FIX_OUT)/nets.txt > $(FIX_CASE)/wiring.log 2>&1; then \
	  echo "fix_case: the wiring check passed a DEF with $(FIX_CASE_NET) moved"; exit 1; fi
	@cat $(FIX_CASE)/wiring.log
	@if env EQ_TOP=$(DESIGN) EQ_NETLIST=$(FIX_OUT)/5_route.v EQ_RTL="$(RTL)" EQ_LIBS="$(SLOW_LIBS)" \
	  EQ_STAGES=$(dir $(FIX_FROZEN))stages EQ_DIR=$(FIX_CASE)/equivalence EQ_BUDGET=900 \
	  CHECKPOINTS=$(CHECKPOINTS) THREADS=$(FIX_THREADS) $(EQUIVALENCE) > $(FIX_CASE)/equivalence.log 2>&1; then \
	  echo "fix_case: the fixed netlist passed as equal to the unpatched RTL"; exit 1; fi
	@grep '^equivalence: exit' $(FIX_CASE)/equivalence.log
	@echo "fix_case: the comparison (twice), the difference search, the ECO script, the wiring check and the equivalence failed, as they must"
# an unchanged net with wires
FIX_CASE_NET ?= _08740_
.PHONY: fix_case
