#!/usr/bin/env bash
# Test command

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# runner size and step limit
TEST_CORES=${TEST_CORES:-15}
TEST_STEP_MINUTES=${TEST_STEP_MINUTES:-60}
TEST_STEPS=${TEST_STEPS:-}

# step table
# Each step gives the cores that it is counted for, the step whose pass it needs (or -), whether it runs
# make in build/, and its command. Steps start in this order as they become ready and fit, so the flow and
# the checks on its layouts come first and the rest follow, longest first. The make steps in build/ run
# one at a time, because every make call rewrites the stage stamps there and two calls at once can leave
# a stamp that rebuilds a stage. A bench or coverage step at -j 4 is counted for 2 cores, because most of
# its time goes to compiling the bench in one compiler process. The mutants step runs at -j 8 and is
# counted for 4, because it spends its first 8 minutes or so building the bench and the proof model in
# about two processes. Its check gives each bench run a fixed CPU-time limit of 10 s, which the longest
# runs (8.6 s on a quiet machine) pass only by chance on a busy one, whether it runs beside the flow alone
# or beside every step; that failure stands open in signoff/pending as a tool row, and the bench_repeat
# step stands in for it.
order=()
declare -A cores needs in_build command state pid_step started
step() {
  local name=$1
  order+=("$name")
  cores[$name]=$2
  needs[$name]=$3
  in_build[$name]=$4
  command[$name]=$5
  state[$name]=pending
}

# Flow at full size through detailed routing, the ECO and the final stage
step flow 8 - yes "make final THREADS=8"

step route_gate 1 flow no "python3 scripts/check_route.py build signoff/pending"

# Equivalence of each level's synthesized and final netlists with the RTL
step equivalence 4 flow yes "make equiv THREADS=8 EQUIV_THREADS=4"

# Floorplan and scan targets, and early sign-off on the placed levels
# The early runs are those of make early, called here to give them their cores and folders.
step floorplan_check 1 flow yes "make check THREADS=8"
step early 4 flow no "signoff run signoff/mud_cluster.toml -j 4 --early build/mud_cluster/3_place.def --out build/ci/signoff_cluster_early && signoff run signoff/mud_top.toml -j 4 --early build/mud_top/3_place.def --out build/ci/signoff_top_early"

# Mutants
step mutants 4 - no "signoff run signoff/mud_top.toml -j 8 --only mutants --out build/ci/signoff_top_mutants"

# Bench of the top at the other lane counts, one sustained run each
step bench_lanes 2 - no "make lanes-bench BUILD=build/ci LANES_COUNTS='8 12 18'"

# Coverage of the RTL by the bench, both levels
step coverage_cluster 2 - no "signoff run signoff/mud_cluster.toml -j 4 --only coverage --out build/ci/signoff_cluster_coverage"
step coverage_top 2 - no "signoff run signoff/mud_top.toml -j 4 --only coverage --out build/ci/signoff_top_coverage"

# Bench on the RTL, both levels
step bench_cluster 2 - no "signoff run signoff/mud_cluster.toml -j 4 --only lock,design,bench --out build/ci/signoff_cluster_bench"
step bench_top 2 - no "signoff run signoff/mud_top.toml -j 4 --only lock,design,bench --out build/ci/signoff_top_bench"
# Each bench run twice more, one at a time, against its sign-off log, with its CPU time
step bench_repeat 1 bench_top no "python3 scripts/bench_repeat.py build/ci/signoff_top_bench"

# Proof of the MBIST status crossing (the unbounded proof and its cover run; the bounded run is left to make)
step status_crossing 2 - no "make status-crossing FORMAL_TASKS='prove cover' FORMAL_JOBS=2"

# Model and cases
step model_cases 1 - no "python3 -m model.detector tests/cases/*"
step model_lanes 1 - no "python3 -m model.detector --lanes 8 tests/cases/*"

# The top's sign-off reads the copy of the bench that carries the project's own tests. It is made once here,
# before any step reads it.
echo "test: make bench-sources"
make bench-sources > build/ci/bench_sources.log 2>&1 || { echo "test: make bench-sources failed"; tail -20 build/ci/bench_sources.log; exit 1; }

# keep the steps that TEST_STEPS names
if [ -n "$TEST_STEPS" ]; then
  for name in $TEST_STEPS; do
    [ -n "${state[$name]:-}" ] || { echo "test: no step is named $name"; exit 2; }
  done
  for name in "${order[@]}"; do
    [[ " $TEST_STEPS " == *" $name "* ]] || state[$name]=left_out
  done
  echo "test: only $TEST_STEPS"
fi

passed=0
failed=0
used=0
build_busy=
start_time=$SECONDS

# stop the running steps when the command is stopped
stop_steps() {
  trap - INT TERM
  for pid in "${!pid_step[@]}"; do
    kill -TERM "$pid" 2>/dev/null
  done
  echo "test: stopped; $passed passed, $failed failed, ${#pid_step[@]} stopped"
  exit 1
}
trap stop_steps INT TERM

# Start one step in the background
# timeout puts the step in its own process group and ends the whole group at the limit.
launch() {
  local name=$1
  local unit=cores
  [ "${cores[$name]}" -eq 1 ] && unit=core
  echo "test: $name: ${command[$name]} (${cores[$name]} $unit)"
  timeout --kill-after=60 "${TEST_STEP_MINUTES}m" bash -c "${command[$name]}" > "build/ci/${name}.log" 2>&1 &
  pid_step[$!]=$name
  started[$name]=$SECONDS
  state[$name]=running
  used=$((used + cores[$name]))
  [ "${in_build[$name]}" = yes ] && build_busy=$name
}

# Count one ended step
finish() {
  local name=$1 status=$2
  local minutes
  minutes=$(awk -v s=$((SECONDS - started[$name])) 'BEGIN { printf "%.1f", s / 60 }')
  used=$((used - cores[$name]))
  [ "$build_busy" = "$name" ] && build_busy=
  if [ "$status" -eq 0 ]; then
    state[$name]=passed
    passed=$((passed + 1))
    echo "test: $name: PASS after $minutes min"
    return
  fi
  state[$name]=failed
  failed=$((failed + 1))
  if { [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; } && awk -v s=$((SECONDS - started[$name])) \
      -v limit="$TEST_STEP_MINUTES" 'BEGIN { exit !(s >= limit * 60) }'; then
    echo "test: $name: FAIL, timed out after $TEST_STEP_MINUTES min (build/ci/${name}.log)"
  elif [ "$status" -gt 128 ]; then
    echo "test: $name: FAIL, ended by signal $((status - 128)) after $minutes min (build/ci/${name}.log)"
  else
    echo "test: $name: FAIL with exit status $status after $minutes min (build/ci/${name}.log)"
  fi
  tail -20 "build/ci/${name}.log"
}

# Start every step that is ready and fits
# A step waits for the step that it needs and for free cores, and a make step in build/ also waits for the
# one that runs. A step whose needed step failed is counted as failed without being run, and one whose
# needed step was left out by TEST_STEPS runs on what build/ holds.
start_ready() {
  local name need
  for name in "${order[@]}"; do
    [ "${state[$name]}" = pending ] || continue
    need=${needs[$name]}
    if [ "$need" != - ]; then
      case ${state[$need]} in
        pending | running) continue ;;
        failed)
          state[$name]=failed
          failed=$((failed + 1))
          echo "test: $name: FAIL, not run because $need did not pass"
          continue ;;
      esac
    fi
    [ "${in_build[$name]}" = yes ] && [ -n "$build_busy" ] && continue
    if [ $((used + cores[$name])) -gt "$TEST_CORES" ] && [ "$used" -gt 0 ]; then
      continue
    fi
    launch "$name"
  done
}

# Run until every step has ended
while :; do
  start_ready
  [ "${#pid_step[@]}" -gt 0 ] || break
  ended_pid=
  wait -n -p ended_pid
  status=$?
  [ -n "$ended_pid" ] || continue
  name=${pid_step[$ended_pid]}
  unset "pid_step[$ended_pid]"
  finish "$name" "$status"
done

# list the failed steps and count them
minutes=$(awk -v s=$((SECONDS - start_time)) 'BEGIN { printf "%.1f", s / 60 }')
failed_names=
for name in "${order[@]}"; do
  [ "${state[$name]}" = failed ] && failed_names+=" $name"
done
echo "test: all steps ended after $minutes min${failed_names:+; failed:$failed_names}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
