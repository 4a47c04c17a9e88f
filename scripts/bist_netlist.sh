#!/usr/bin/env bash
# Memory BIST and test access port runs on the netlists
set -uo pipefail

fail() {
  echo "FAIL: $*"
  exit 1
}

for name in SIM BIST_MODELS BIST_TOP_RTL BIST_LANE_NETLIST BIST_TOP_NETLIST BIST_BENCH BIST_PERIOD_NS BIST_WORK; do
  [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in $BIST_MODELS $BIST_TOP_RTL $BIST_LANE_NETLIST $BIST_TOP_NETLIST $BIST_BENCH; do
  [ -r "$file" ] || fail "missing input $file"
done

# The lane's netlist stands in the top's RTL, then both levels are netlists.
declare -A designs
designs[lane]="$BIST_TOP_RTL $BIST_LANE_NETLIST"
designs[top]="$BIST_LANE_NETLIST $BIST_TOP_NETLIST"
runs="bist bist_fault tap_reset"

passed=0
failed=0
for design in lane top; do
  folder="$BIST_WORK/$design"
  mkdir -p "$folder"
  printf '%s\n' $BIST_MODELS ${designs[$design]} $BIST_BENCH > "$folder/files.f"
  for run in $runs; do
    log="$folder/$run.log"
    echo "bist: +test=$run on the $design netlist, log in $log"
    $SIM nra_tb "$folder/files.f" "+test=$run" "+period_ns=$BIST_PERIOD_NS" > "$log" 2>&1
    status=$?
    grep -E '^(test|bist|tap|MISS|FIGURE cycles)' "$log" | head -30

    # A run passes on exit 0 with BENCH PASS as its last bench line
    last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
      echo "bist: $design +test=$run passed"
      passed=$((passed + 1))
    else
      tail -10 "$log"
      echo "bist: $design +test=$run failed (exit $status, ${last:-no verdict})"
      failed=$((failed + 1))
    fi
  done
done

verdict=$([ "$failed" -eq 0 ] && echo PASS || echo FAIL)
echo "$verdict: BIST and TAP runs on the netlists, $passed passed, $failed failed"
[ "$verdict" = PASS ]
