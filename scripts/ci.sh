#!/usr/bin/env bash
# Steps of continuous integration, each judged by its exit status.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -25 "$out/$name.log"
  fi
}

# The sign-off command prints its verdict last; PARTIAL is the best that --only and --early can give.
signoff_step() {
  local log=$1
  shift
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -40 "$log"
  [ $status -eq 0 ] && tail -1 "$log" | grep -q '^SIGNOFF \(PASS\|PARTIAL\|OPEN\)'
}

# SOURCES AND BENCH
for level in track_partition write_formatter; do
  step "function_$level" signoff_step "$out/function_$level.txt" "signoff/$level.toml" \
    --only lock,design,bench,mutants,coverage --out "$out/signoff_$level"
done

# The ECO of release 1.1 on its patched copy of the sources
step eco1_sources make -s eco1-src
step function_write_formatter_eco1 signoff_step "$out/function_write_formatter_eco1.txt" signoff/write_formatter_eco1.toml \
  --only lock,design,bench,mutants,coverage --out "$out/signoff_write_formatter_eco1"

# Release 2.0 on its patched copy of the sources
step low_power_sources make -s low-power-src
for level in track_partition_low_power write_formatter_low_power; do
  step "function_$level" signoff_step "$out/function_$level.txt" "signoff/$level.toml" \
    --only lock,design,bench,mutants,coverage --out "$out/signoff_$level"
done

# DOCUMENTS
step documents bash -c 'for f in doc/*.rst runs/*.rst tools/README.rst; do python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'

# PARTITION THROUGH DETAILED PLACEMENT
step partition_place make -s ci-place
step equivalence make -s equivalence

# CONSTRAINTS BEFORE ROUTING
step early_track_partition signoff_step "$out/early_track_partition.txt" signoff/track_partition.toml \
  --early build/track_partition/detail_place.def --out "$out/early_track_partition"
step top_synthesis make -s write_formatter-synth
step early_write_formatter signoff_step "$out/early_write_formatter.txt" signoff/write_formatter.toml \
  --early build/write_formatter/synth.v --out "$out/early_write_formatter"

# The partition of release 2.0 through detailed placement, its equivalence with
# its own RTL and with release 1.1, and its constraints before routing
step low_power_partition_place make -s track_partition_low_power-detail_place
step low_power_equivalence make -s track_partition_low_power-placed-equivalence
step low_power_release_equivalence make -s track_partition_low_power-equivalence
step early_track_partition_low_power signoff_step "$out/early_track_partition_low_power.txt" \
  signoff/track_partition_low_power.toml --early build/track_partition_low_power/detail_place.def \
  --out "$out/early_track_partition_low_power"

# OWN CHECKS ON THE RTL
step reset_state make -s check-reset

echo "ci: $passed passed, $failed failed"
for name in "${failures[@]}"; do
  echo "failed: $name (log in $out/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
