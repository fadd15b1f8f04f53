# the simulator for the reset check, in four states from an unknown start
RESET_SIMULATOR := poppy
RESET_SIMULATE = $(RESET_SIMULATOR) sim --top bpu_reset_tb --seed 1 --threads 1

# netlist cells without their paths and timing checks
RESET_NETLIST_OPTIONS := -nospecify

# the bench's options for the case that leaves the core reset unapplied
RESET_CASE_OPTIONS := -f tests/cases/core_reset_skipped.f
