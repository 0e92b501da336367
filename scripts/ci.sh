#!/usr/bin/env bash
# Steps of continuous integration, each judged by its exit status.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

# LANES
# Independent steps run side by side in lanes, each lane on cores of its own
# and at a thread count equal to its share, so that the machine is never
# oversubscribed and each run repeats. A lane's steps run in order.
cores=$(nproc)
if [ "$cores" -ge 15 ]; then
  lane_cores=(0-2 3-5 6-8 9-11 12-14)
  lane_threads=(3 3 3 3 3)
else
  share=$(( cores / 5 > 0 ? cores / 5 : 1 ))
  lane_cores=(0-$((cores - 1)) 0-$((cores - 1)) 0-$((cores - 1)) 0-$((cores - 1)) 0-$((cores - 1)))
  lane_threads=($share $share $share $share $share)
fi

# Each step leaves its log and a verdict file, which later steps of other
# lanes wait for.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "$out/$name.verdict"
    tail -25 "$out/$name.log"
  fi
}

# A step that needs another lane's result fails if that result failed or
# never came.
wait_for() {
  local name=$1
  local waited=0
  until [ -f "$out/$name.verdict" ]; do
    sleep 5
    waited=$((waited + 5))
    [ "$waited" -lt 3600 ] || { echo "no verdict of $name after $waited s"; return 1; }
  done
  grep -q '^PASS' "$out/$name.verdict" || { echo "needs $name, which failed"; return 1; }
}

after() {
  local needed=$1
  shift
  wait_for "$needed" && "$@"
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

function_check() {
  local level=$1
  signoff_step "$out/function_$level.txt" "signoff/$level.toml" \
    --only lock,design,bench,mutants,coverage --out "$out/signoff_$level"
}

# The patched sources and the extra testbench's top are made once, before
# the lanes, so that no two lanes ever rewrite them at once; the lanes take
# them as they stand.
shared_sources=(-o build/eco1/src/applied -o build/low_power/src/applied -o build/grade_150/src/applied
  -o build/eco32/src/applied -o build/checks/extra/steering_tb.sv -o build/checks/extra_150/steering_tb.sv
  -o build/checks/extra_32/steering_tb.sv -o build/deep_fifo/src/applied)

# PATCHED SOURCES
step eco1_sources make -s eco1-src
step low_power_sources make -s low-power-src
step grade_150_sources make -s grade-150-src
step eco32_sources make -s eco32-src
step deep_fifo_sources make -s deep-fifo-src
step extra_testbench_top make -s build/checks/extra/steering_tb.sv build/checks/extra_150/steering_tb.sv \
  build/checks/extra_32/steering_tb.sv

# LANE 1: BENCH OF RELEASE 1.0, AND THE 4.0 TOP
# The sign-off command's function checks are most of the time, mutants above
# all, so each of the first four lanes holds one top. The 4.0 top's bench runs
# without mutants, which make deep-fifo-signoff draws, as for release 3.2.
lane_1() {
  local run=(make -s THREADS=$1 CHECK_THREADS=$1 "${shared_sources[@]}")
  step function_write_formatter function_check write_formatter
  step function_track_partition function_check track_partition
  step deep_fifo_top_synthesis "${run[@]}" write_formatter_40-synth
  step early_write_formatter_40 signoff_step "$out/early_write_formatter_40.txt" signoff/write_formatter_40.toml \
    --early build/write_formatter_40/synth.v --out "$out/early_write_formatter_40"
  step bench_write_formatter_40 signoff_step "$out/bench_write_formatter_40.txt" signoff/write_formatter_40.toml \
    --only lock,design,bench --out "$out/signoff_write_formatter_40"
}

# LANE 2: BENCH OF RELEASE 1.1, THE EXTRA TESTBENCH ON 2.0, THE 4.0 PARTITION'S BENCH
# The extra testbench on the 2.0 RTL, and on each of its mutants.
lane_2() {
  local run=(make -s THREADS=$1 CHECK_THREADS=$1 "${shared_sources[@]}")
  step function_write_formatter_eco1 function_check write_formatter_eco1
  step extra_rtl "${run[@]}" check-extra-rtl
  step extra_mutants "${run[@]}" check-extra-mutants
  step function_track_partition_40 function_check track_partition_40
}

# LANE 3: BENCH OF THE 2.0 TOP, RELEASES 3.1 AND 3.2
# Release 3.1 keeps the RTL and bench of 3.0, which lane 4 checks. The 3.2
# top's bench runs without mutants, which only make signoff draws, since a
# sixth top's mutants would take CI past 20 minutes. The 3.1 partition is
# placed with its spares and checked against the spare plan, with its bad
# input, once lane 5 has made the 3.0 netlist that it takes.
lane_3() {
  local run=(make -s THREADS=$1 CHECK_THREADS=$1 "${shared_sources[@]}")
  local placed=(SPARE_DEF_track_partition_31=build/track_partition_31/detail_place.def)
  local held=(-o build/track_partition_150/synth.sum -o build/track_partition_150/synth.v)
  step function_write_formatter_low_power function_check write_formatter_low_power
  step eco32_top_synthesis "${run[@]}" eco32-synth
  step early_write_formatter_32 signoff_step "$out/early_write_formatter_32.txt" signoff/write_formatter_32.toml \
    --early build/write_formatter_32/synth.v --out "$out/early_write_formatter_32"
  step bench_write_formatter_32 signoff_step "$out/bench_write_formatter_32.txt" signoff/write_formatter_32.toml \
    --only lock,design,bench --out "$out/signoff_write_formatter_32"
  step extra_rtl_32 "${run[@]}" check-extra-rtl-32
  step extra_mutants_32 "${run[@]}" check-extra-mutants-32
  step spares_partition_place after grade_150_partition_place "${run[@]}" "${held[@]}" track_partition_31-detail_place
  step spares_partition_check "${run[@]}" "${placed[@]}" check-spares-track_partition_31 check-spares-case
  step extra_netlist_32 after grade_150_partition_place "${run[@]}" "${held[@]}" check-extra-netlist-32
  step locked_bench_32 "${run[@]}" check-locked-bench-32
}

# LANE 4: BENCH OF THE 3.0 TOP, THE EXTRA TESTBENCH ON 3.0, THE 4.0 PARTITION PLACED
# The 4.0 partition through detailed placement with its floorplan and scan
# check, its equivalence and its early check.
lane_4() {
  local run=(make -s THREADS=$1 CHECK_THREADS=$1 "${shared_sources[@]}")
  step function_write_formatter_150 function_check write_formatter_150
  step extra_rtl_150 "${run[@]}" check-extra-rtl-150
  step extra_mutants_150 "${run[@]}" check-extra-mutants-150
  step deep_fifo_partition_place "${run[@]}" deep-fifo-ci-place
  step deep_fifo_equivalence "${run[@]}" track_partition_40-placed-equivalence
  step early_track_partition_40 signoff_step "$out/early_track_partition_40.txt" signoff/track_partition_40.toml \
    --early build/track_partition_40/detail_place.def --out "$out/early_track_partition_40"
}

# LANE 5: PARTITIONS, THE TOPS' SYNTHESIS, DOCUMENTS AND RTL CHECKS, THE 5.0 TOP
# The tops' function checks take the other lanes about 800 s on three cores,
# so the benches of the 2.0 and 3.0 partitions come late in this lane, and
# the 5.0 top's synthesis, early check and floorplan check end it. That
# floorplan reads views written from the 4.0 partition's placed database, and
# waits until lane 4 has placed the partition and checked its equivalence, so
# that no two lanes check the partition's stamps at once.
# Each partition through detailed placement, with its netlist against its RTL
# (the 2.0 netlist also against release 1.1's, which is the 1.0 partition's)
# and its constraints before routing, then each top's synthesis and its
# constraints, and the reset paths of releases 1.0, 2.0 and 3.0 on those
# netlists. The netlist runs of the extra and locked testbenches follow the
# netlists of their release.
lane_5() {
  local run=(make -s THREADS=$1 CHECK_THREADS=$1 "${shared_sources[@]}")
  local held=(-o build/track_partition_low_power/synth.sum -o build/track_partition_low_power/synth.v)
  step partition_place "${run[@]}" ci-place
  step equivalence "${run[@]}" equivalence
  step early_track_partition signoff_step "$out/early_track_partition.txt" signoff/track_partition.toml \
    --early build/track_partition/detail_place.def --out "$out/early_track_partition"
  step low_power_partition_place "${run[@]}" track_partition_low_power-detail_place
  step low_power_equivalence "${run[@]}" track_partition_low_power-placed-equivalence
  step low_power_release_equivalence "${run[@]}" track_partition_low_power-equivalence
  step early_track_partition_low_power signoff_step "$out/early_track_partition_low_power.txt" \
    signoff/track_partition_low_power.toml --early build/track_partition_low_power/detail_place.def \
    --out "$out/early_track_partition_low_power"
  step grade_150_partition_place "${run[@]}" track_partition_150-detail_place
  step grade_150_equivalence "${run[@]}" track_partition_150-placed-equivalence
  step early_track_partition_150 signoff_step "$out/early_track_partition_150.txt" \
    signoff/track_partition_150.toml --early build/track_partition_150/detail_place.def \
    --out "$out/early_track_partition_150"
  step top_synthesis "${run[@]}" write_formatter-synth
  step early_write_formatter signoff_step "$out/early_write_formatter.txt" signoff/write_formatter.toml \
    --early build/write_formatter/synth.v --out "$out/early_write_formatter"
  step low_power_top_synthesis "${run[@]}" write_formatter_low_power-synth
  step grade_150_top_synthesis "${run[@]}" write_formatter_150-synth
  step early_write_formatter_150 signoff_step "$out/early_write_formatter_150.txt" signoff/write_formatter_150.toml \
    --early build/write_formatter_150/synth.v --out "$out/early_write_formatter_150"
  step reset_paths "${run[@]}" check-reset-paths-1.0 check-reset-paths-2.0 check-reset-paths-3.0 check-reset-paths-case
  step documents bash -c 'for f in doc/*.rst runs/*.rst tools/README.rst tb/README.rst; do python3 -m docutils --halt=warning "$f" /dev/null || exit 1; done'
  step reset_state "${run[@]}" check-reset
  step extra_netlist "${run[@]}" "${held[@]}" check-extra-netlist
  step extra_netlist_150 "${run[@]}" check-extra-netlist-150
  step locked_bench_150 "${run[@]}" check-locked-bench-150
  step function_track_partition_low_power function_check track_partition_low_power
  step function_track_partition_150 function_check track_partition_150
  step two_rows_top_synthesis "${run[@]}" write_formatter_50-synth
  step early_write_formatter_50 signoff_step "$out/early_write_formatter_50.txt" signoff/write_formatter_50.toml \
    --early build/write_formatter_50/synth.v --out "$out/early_write_formatter_50"
  step two_rows_floorplan after deep_fifo_equivalence "${run[@]}" two-rows-ci-floorplan
}

# RUN
steps=(eco1_sources low_power_sources grade_150_sources eco32_sources deep_fifo_sources extra_testbench_top
  function_track_partition function_write_formatter function_write_formatter_eco1
  function_track_partition_low_power function_write_formatter_low_power
  function_track_partition_150 function_write_formatter_150
  partition_place equivalence early_track_partition
  low_power_partition_place low_power_equivalence low_power_release_equivalence early_track_partition_low_power
  grade_150_partition_place grade_150_equivalence early_track_partition_150
  extra_rtl extra_mutants extra_rtl_150 extra_mutants_150
  top_synthesis early_write_formatter low_power_top_synthesis grade_150_top_synthesis early_write_formatter_150 reset_paths
  extra_netlist extra_netlist_150 locked_bench_150 documents reset_state
  eco32_top_synthesis early_write_formatter_32 bench_write_formatter_32 extra_rtl_32 extra_mutants_32
  spares_partition_place spares_partition_check extra_netlist_32 locked_bench_32
  deep_fifo_top_synthesis early_write_formatter_40 bench_write_formatter_40 function_track_partition_40
  deep_fifo_partition_place deep_fifo_equivalence early_track_partition_40
  two_rows_top_synthesis early_write_formatter_50 two_rows_floorplan)
start=$SECONDS
pids=()
for number in 1 2 3 4 5; do
  set=${lane_cores[$((number - 1))]}
  threads=${lane_threads[$((number - 1))]}
  echo "lane $number on cores $set, $threads threads"
  taskset -c "$set" bash -c "$(declare -f); $(declare -p out shared_sources); lane_$number $threads" \
    > "$out/lane_$number.txt" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

for number in 1 2 3 4 5; do
  echo "lane $number"
  cat "$out/lane_$number.txt"
done
# A step without a verdict did not run, which fails.
for name in "${steps[@]}"; do
  [ -f "$out/$name.verdict" ] || echo "FAIL $name (did not run)" | tee "$out/$name.verdict"
done
passed=$(cat "$out"/*.verdict | grep -c '^PASS')
failed=$(cat "$out"/*.verdict | grep -c '^FAIL')
echo "ci: $passed passed, $failed failed, $((SECONDS - start)) s in the lanes"
grep -l '^FAIL' "$out"/*.verdict | while read -r verdict; do
  name=$(basename "$verdict" .verdict)
  echo "failed: $name (log in $out/$name.log)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq "${#steps[@]}" ]
