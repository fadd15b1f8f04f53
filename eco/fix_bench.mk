# bench of the fixed revisions (design review row R3-2): the RTL with eco/fix_clear_once.patch and the bench with
# eco/fix_clear_once_bench.patch, each applied to a copy under build/fix/src
FIX_BENCH_SRC := build/fix/src
FIX_BENCH_OUT := build/fix_bench
FIX_BENCH_PROBE := $(FIX_BENCH_SRC)/tb/clear_once_probe.sv
FIX_BENCH_SEEDS ?= 1-8
FIX_BENCH_SIMULATOR_SEEDS ?= 1-2
FIX_BENCH_JOBS := 6
FIX_BENCH_FIXED := --design design_fix.json --design design_1ghz_fix.json
FIX_BENCH_RELEASED := --design design.json --design design_1ghz.json --bench design_fix.json
FIX_BENCH_TEST := --test clear_once --extra $(FIX_BENCH_PROBE)
FIX_BENCH_DOUBLE := cleared [0-9]* times|was applied again at the ring reset
FIX_BENCH_SUMMARY := ^PROBE clears [1-9][0-9]*, .* 0 failures

.PHONY: fix_bench_src fix_bench fix_bench_ports fix_bench_ports_case fix_seeds

fix_bench_src:
	@rm -rf $(FIX_BENCH_SRC) && mkdir -p $(FIX_BENCH_SRC)
	@cp -r rtl tb $(FIX_BENCH_SRC)
	patch -s -p1 --no-backup-if-mismatch -d $(FIX_BENCH_SRC) < eco/fix_clear_once.patch
	patch -s -p1 --no-backup-if-mismatch -d $(FIX_BENCH_SRC) < eco/fix_clear_once_bench.patch

# clear_once on the released RTL, which must fail every run on a clear applied twice and on nothing else
fix_bench_released = \
	if $(1) python3 scripts/run_seeds.py $(2) $(FIX_BENCH_RELEASED) $(5) --seeds $(3) \
	  --jobs $(FIX_BENCH_JOBS) --out $(FIX_BENCH_OUT)/$(4) > $(FIX_BENCH_OUT)/$(4).log 2>&1; then \
	  echo "fix_bench: clear_once passed on the released RTL in $(2)"; exit 1; \
	fi; \
	grep -m 4 '^FAIL' $(FIX_BENCH_OUT)/$(4).log; \
	tail -n 1 $(FIX_BENCH_OUT)/$(4).log; \
	tail -n 1 $(FIX_BENCH_OUT)/$(4).log | grep -qE ': 0 passed, [1-9][0-9]* failed' || \
	  { echo "fix_bench: a run on the released RTL in $(2) passed"; exit 1; }; \
	if grep '^FAIL' $(FIX_BENCH_OUT)/$(4).log | grep -vE '$(6)'; then \
	  echo "fix_bench: a run on the released RTL in $(2) failed on something else"; exit 1; \
	fi

# clear_once on the fixed RTL, which must pass every run with the given summary line in each log
fix_bench_fixed = \
	$(1) python3 scripts/run_seeds.py $(2) $(FIX_BENCH_FIXED) $(5) --seeds $(3) --jobs $(FIX_BENCH_JOBS) \
	  --out $(FIX_BENCH_OUT)/$(4) > $(FIX_BENCH_OUT)/$(4).log 2>&1; status=$$?; \
	cat $(FIX_BENCH_OUT)/$(4).log; \
	[ $$status = 0 ] || exit 1; \
	runs=$$(ls $(FIX_BENCH_OUT)/$(4)/runs/*.log | wc -l); \
	summaries=$$(grep -lE '$(6)' $(FIX_BENCH_OUT)/$(4)/runs/*.log | wc -l); \
	[ $$runs -gt 0 ] && [ $$runs = $$summaries ] || \
	  { echo "fix_bench: the summary line is in $$summaries of $$runs logs in $(2)"; exit 1; }

# clears lost, applied once and applied twice by delay from the accepting edge to the second reset's first edge
fix_bench_window = \
	cat $(FIX_BENCH_OUT)/$(1)/runs/*.log | awk \
	  '/^PROBE delay/ { delay = $$3 + 0; lost[delay] += $$5; once[delay] += $$8; twice[delay] += $$11 } \
	   /^PROBE clears/ { if ($$6 + 0 > latest) latest = $$6 + 0 } \
	   END { for (delay = 0; delay <= 8; delay++) \
	           printf "fix_bench: delay %d ring cycles: %d lost, %d applied once, %d applied twice\n", \
	                  delay, lost[delay], once[delay], twice[delay]; \
	         printf "fix_bench: latest application %.3f ns after the accepting edge\n", latest }' \
	  | tee $(FIX_BENCH_OUT)/$(1)_window.txt

fix_bench: fix_bench_src
	@mkdir -p $(FIX_BENCH_OUT)
	@$(call fix_bench_released,,verilator,$(FIX_BENCH_SEEDS),released,$(FIX_BENCH_TEST),$(FIX_BENCH_DOUBLE))
	@$(call fix_bench_fixed,,verilator,$(FIX_BENCH_SEEDS),fixed,$(FIX_BENCH_TEST),$(FIX_BENCH_SUMMARY))
	@$(call fix_bench_window,fixed)
	@$(call fix_bench_released,SIMULATOR="$(SIMULATOR)",simulator,$(FIX_BENCH_SIMULATOR_SEEDS),released_simulator,$(FIX_BENCH_TEST),$(FIX_BENCH_DOUBLE))
	@$(call fix_bench_fixed,SIMULATOR="$(SIMULATOR)",simulator,$(FIX_BENCH_SIMULATOR_SEEDS),fixed_simulator,$(FIX_BENCH_TEST),$(FIX_BENCH_SUMMARY))
	@echo "fix_bench: clear_once failed on the released RTL and passed on the fixed RTL, as it must"

# clear_once without its probe, as the fixed configurations' extra bench holds it. On the released RTL every run
# must fail on a read that a second application of a clear left short: a port trial's read, or in the random trials
# a count read below the model's range, since a second application at a ring reset 5 ring cycles after the clear
# takes events that the range counts. A dropped event reads as short, so each run of the second kind is run again
# with the probe and every error kept, and the clear of that counter still open at the read must be one that the
# probe saw applied twice. On the fixed RTL every run must pass with its port trials done (seeds 1 to 4 of the
# extra bench among them).
FIX_BENCH_PORTS_SEEDS ?= 1-200
FIX_BENCH_PORTS_PORT_READ := was applied again at the ring reset
FIX_BENCH_PORTS_SHORT := ERROR: ring cycle [0-9]+: counter [0-2] read [0-9]+, range [0-9]+\.\.[0-9]+, [0-9]+ events since the last core reset$$
FIX_BENCH_PORTS_DOUBLE := $(FIX_BENCH_PORTS_PORT_READ)|$(FIX_BENCH_PORTS_SHORT)
FIX_BENCH_PORTS_SUMMARY := ^FIGURE clear_once_port_trials [1-9]
FIX_BENCH_PORTS_PROBE := $(FIX_BENCH_OUT)/ports_released_probe

# the error fields are the counter (6), the value read (8) and the range (10)
fix_bench_ports_short = \
	grep -E '^FAIL .*$(FIX_BENCH_PORTS_PORT_READ)' $(FIX_BENCH_OUT)/ports_released.log > $(FIX_BENCH_OUT)/ports_port_read.txt; \
	grep -E '^FAIL .*: $(FIX_BENCH_PORTS_SHORT)' $(FIX_BENCH_OUT)/ports_released.log > $(FIX_BENCH_OUT)/ports_short.txt; \
	echo "fix_bench_ports: released runs failed first on a port trial's read in $$(wc -l < $(FIX_BENCH_OUT)/ports_port_read.txt), on a short count read in $$(wc -l < $(FIX_BENCH_OUT)/ports_short.txt)"; \
	if [ -s $(FIX_BENCH_OUT)/ports_short.txt ]; then \
	  rm -rf $(FIX_BENCH_PORTS_PROBE); \
	  seed=$$(sed -n '1s/^FAIL clear_once seed \([0-9]*\) .*/\1/p' $(FIX_BENCH_OUT)/ports_short.txt); \
	  python3 scripts/run_seeds.py verilator $(FIX_BENCH_RELEASED) $(FIX_BENCH_TEST) --seeds $$seed --jobs 2 \
	    --out $(FIX_BENCH_PORTS_PROBE) > $(FIX_BENCH_PORTS_PROBE).log 2>&1; \
	  tail -n 1 $(FIX_BENCH_PORTS_PROBE).log | grep -q '^verilator: 1 tests' || \
	    { echo "fix_bench_ports: the bench with the probe did not run, see $(FIX_BENCH_PORTS_PROBE).log"; exit 1; }; \
	  mkdir -p $(FIX_BENCH_PORTS_PROBE)/all; \
	  while read -r _ _ _ seed _ period _ error; do \
	    log=$(FIX_BENCH_PORTS_PROBE)/all/clear_once.seed$$seed.$$period.log; \
	    $(FIX_BENCH_PORTS_PROBE)/obj/bench +test=clear_once +seed=$$seed +period_ns=$$period +max_errors=1000000 \
	      > $$log 2>&1; \
	    awk -v error="$$error" \
	      'BEGIN { split(error, field, " "); counter = field[6]; value = field[8] + 0; low = field[10] + 0 } \
	       $$0 == error { found = 1; next } \
	       found && probe == "" && $$1 == "PROBE" && $$2 == "clear" && $$4 == counter { probe = $$0 } \
	       END { if (!found) print "the run with the probe did not repeat the read"; \
	             else if (value >= low) print "the read is not below its range"; \
	             else if (probe !~ / applied twice/) print "the probe saw no second application of the open clear: " probe; \
	             else { print probe; exit 0 } \
	             exit 1 }' $$log > $$log.verdict; \
	    status=$$?; \
	    echo "fix_bench_ports: seed $$seed period $$period ns: $$(cat $$log.verdict)"; \
	    [ $$status = 0 ] || { echo "fix_bench_ports: a short count read on the released RTL is not a clear applied twice"; exit 1; }; \
	  done < $(FIX_BENCH_OUT)/ports_short.txt; \
	fi

fix_bench_ports: fix_bench_src
	@mkdir -p $(FIX_BENCH_OUT)
	@$(call fix_bench_released,,verilator,$(FIX_BENCH_PORTS_SEEDS),ports_released,--test clear_once,$(FIX_BENCH_PORTS_DOUBLE))
	@$(fix_bench_ports_short)
	@$(call fix_bench_fixed,,verilator,$(FIX_BENCH_PORTS_SEEDS),ports_fixed,--test clear_once,$(FIX_BENCH_PORTS_SUMMARY))
	@echo "fix_bench_ports: clear_once without its probe failed on the released RTL and passed on the fixed RTL, as it must"

# the seed regression on the fixed RTL with the fixed bench: every test at seeds 1 to 40 at both core periods in
# Verilator, clear_once with its probe at the same seeds, and every test at a sample of seeds in the four-state
# simulator
FIX_SEEDS_SEEDS ?= 1-40
FIX_SEEDS_SIMULATOR_SEEDS ?= 1-10
fix_seeds: fix_bench_src
	@mkdir -p $(FIX_BENCH_OUT)
	@python3 scripts/run_seeds.py verilator $(FIX_BENCH_FIXED) --seeds $(FIX_SEEDS_SEEDS) --jobs $(FIX_BENCH_JOBS) \
	  --out $(FIX_BENCH_OUT)/seeds
	@python3 scripts/run_seeds.py verilator $(FIX_BENCH_FIXED) $(FIX_BENCH_TEST) --seeds $(FIX_SEEDS_SEEDS) \
	  --jobs $(FIX_BENCH_JOBS) --out $(FIX_BENCH_OUT)/seeds_clear_once
	@SIMULATOR="$(SIMULATOR)" python3 scripts/run_seeds.py simulator $(FIX_BENCH_FIXED) --seeds $(FIX_SEEDS_SIMULATOR_SEEDS) \
	  --jobs $(FIX_BENCH_JOBS) --out $(FIX_BENCH_OUT)/seeds_simulator

# the released runs on RTL whose THRESHOLD read has bit 0 inverted, which fail on packet data: the target must stop
# on them as failing on something other than a clear applied twice
FIX_BENCH_PORTS_CASE := tests/cases/threshold_read_flipped.patch
fix_bench_ports_case: fix_bench_src
	@mkdir -p $(FIX_BENCH_OUT)
	@if ($(call fix_bench_released,,verilator,1-2,ports_case,--test clear_once --patch $(FIX_BENCH_PORTS_CASE),$(FIX_BENCH_PORTS_DOUBLE))) \
	  > $(FIX_BENCH_OUT)/ports_case.txt 2>&1; then \
	  cat $(FIX_BENCH_OUT)/ports_case.txt; echo "fix_bench_ports_case: the released runs with $(FIX_BENCH_PORTS_CASE) passed"; exit 1; \
	fi
	@grep -m 2 '^FAIL' $(FIX_BENCH_OUT)/ports_case.txt
	@grep -q 'failed on something else' $(FIX_BENCH_OUT)/ports_case.txt
	@echo "fix_bench_ports_case: stopped on a failure other than a clear applied twice, as it must"
