+apply_core_reset=0
