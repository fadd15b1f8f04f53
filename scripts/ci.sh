#!/usr/bin/env bash
# every check of a landing; prints one line a step and the totals
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/  /'
  fi
}

# testbench, coverage and mutants beside the layout steps
signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants -j 6 --out "$out/function" \
  > "$out/function.log" 2>&1 &
function_job=$!

step bench_simulator make --no-print-directory bench_simulator
step seeds make --no-print-directory seeds
step seeds_case make --no-print-directory seeds_case
step place make --no-print-directory place
step equivalence make --no-print-directory equivalence
step check_floorplan make --no-print-directory check_floorplan
step check_floorplan_case make --no-print-directory check_floorplan_case
step check_floorplan_spare_case make --no-print-directory check_floorplan_spare_case
step early_def make --no-print-directory early_def
step signoff_early signoff run signoff/bpu.toml --early build/flow/bpu_placed.def -j 4 --out "$out/early"

# the ECO revision's configuration, which needs no layout for these
step eco_validate signoff validate signoff/bpu_eco.toml
step eco_signoff_design signoff run signoff/bpu_eco.toml --only lock,design -j 2 --out "$out/eco_design"

# the 1.0 GHz grade: its configuration, lock and design checks, and its placed floorplan with the eastern exit
step grade_validate signoff validate signoff/bpu_1ghz.toml
step grade_signoff_design signoff run signoff/bpu_1ghz.toml --only lock,design -j 2 --out "$out/grade_design"
step grade_check_floorplan make --no-print-directory check_floorplan GRADE=1ghz
step grade_check_floorplan_case make --no-print-directory check_floorplan_case GRADE=1ghz

# the fixed revisions: clear_once fails on the released RTL and passes on the fixed one, with its probe and at the
# ports alone, then each configuration, its lock and design checks on the patched copies
step fix_bench make --no-print-directory fix_bench
step fix_bench_ports make --no-print-directory fix_bench_ports
step fix_bench_ports_case make --no-print-directory fix_bench_ports_case
for config in bpu_fix bpu_eco_fix bpu_1ghz_fix; do
  step ${config}_validate signoff validate signoff/$config.toml
  step ${config}_signoff_design signoff run signoff/$config.toml --only lock,design -j 2 --out "$out/${config}_design"
done

# the low-power revision: a short regression of the gated RTL with its clock probe and its planted fault, its placed
# floorplan with the register-file clock gates beside their macros and the gate check's failing case, then its
# configuration with its lock and design checks on the patched copy
step lp_seeds_probe make --no-print-directory lp_seeds_probe
step lp_seeds_case make --no-print-directory lp_seeds_case
step lp_check_floorplan make --no-print-directory check_floorplan GRADE=lp
step lp_floorplan_case make --no-print-directory lp_floorplan_case
step lp_validate signoff validate signoff/bpu_lp.toml
step lp_signoff_design signoff run signoff/bpu_lp.toml --only lock,design -j 2 --out "$out/lp_design"

# the compact derivative: its configuration with its lock and design checks, its placed floorplan on the smaller
# outline, and the pin-order check on that placement with two pins swapped, which must fail
step compact_validate signoff validate signoff/bpu_compact.toml
step compact_signoff_design signoff run signoff/bpu_compact.toml --only lock,design -j 2 --out "$out/compact_design"
step compact_check_floorplan make --no-print-directory check_floorplan GRADE=compact
step compact_pin_order_case make --no-print-directory check_pin_order_case GRADE=compact \
  FINAL_DEF=build/flow_compact/3_1_global.def

start=$SECONDS
if wait "$function_job"; then
  passed=$((passed + 1))
  echo "PASS signoff_function (waited $((SECONDS - start)) s)"
else
  failed=$((failed + 1))
  failures="$failures signoff_function"
  echo "FAIL signoff_function, last lines of $out/function.log:"
  tail -n 15 "$out/function.log" | sed 's/^/  /'
fi
grep -E '^(PASS|FAIL|SIGNOFF)' "$out/function.log" "$out/signoff_early.log" 2>/dev/null | sed 's/^/  /'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
