SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIVALENCE_TOOL := eqcheck

SYNTH = env SYNTH_EFFORT=$(SYNTH_EFFORT) $(SYNTH_TOOL) tools/synth.tcl
# synthesis effort: the released revisions at the default, a speed grade at the higher one, which searches
# longer for faster logic on the deep paths
SYNTH_EFFORT = $(if $(filter 1ghz,$(GRADE)),high,medium)
PNR = $(PNR_TOOL) -exit
EQUIVALENCE = tclsh tools/eqcheck.tcl
# the points at which two netlists differ, for a functional ECO
EQUIVALENCE_DIFF = tclsh tools/eqcheck_diff.tcl

SYNTH_TOOL_FILES := tools/synth.tcl
PNR_TOOL_FILES :=
EQUIVALENCE_TOOL_FILES := tools/eqcheck.tcl
EQUIVALENCE_DIFF_FILES := tools/eqcheck_diff.tcl

# log lines that fail a stage: constraints that name no object (synthesis warns with SDC-002, the
# router's timer with these STA messages)
LOG_FAULTS := SDC-002|STA-0366|STA-0471|STA-3486|\] .* not found\.|keeps nothing|matches nothing

# the testbench in the four-state simulator, one run a plusargs entry of design.json
SIMULATOR = poppy sim --seed 1

# a functional ECO's changed cones, mapped onto the spare masters
CONE_SYNTH = $(SYNTH_TOOL) tools/cone.tcl
CONE_SYNTH_FILES := tools/cone.tcl
