#!/usr/bin/env bash
# Test command

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

# Run one step and count it
step() {
  local name=$1
  shift
  echo "test: $name: $*"
  if "$@" > "build/ci/${name}.log" 2>&1; then
    echo "test: $name: PASS"
    passed=$((passed + 1))
  else
    echo "test: $name: FAIL (build/ci/${name}.log)"
    tail -20 "build/ci/${name}.log"
    failed=$((failed + 1))
  fi
}

# Model and cases
step model_cases python3 -m model.detector tests/cases/*
step model_lanes python3 -m model.detector --lanes 8 tests/cases/*

# Bench on the RTL, both levels
step bench_cluster signoff run signoff/mud_cluster.toml --only lock,design,bench --out build/ci/signoff_cluster_bench
step bench_top signoff run signoff/mud_top.toml --only lock,design,bench --out build/ci/signoff_top_bench

# Bench of the top at the other lane counts, one sustained run each
step bench_lanes make lanes-bench BUILD=build/ci LANES_COUNTS="8 12 18"

# Coverage of the RTL by the bench, both levels
step coverage_cluster signoff run signoff/mud_cluster.toml -j 4 --only coverage --out build/ci/signoff_cluster_coverage
step coverage_top signoff run signoff/mud_top.toml -j 4 --only coverage --out build/ci/signoff_top_coverage

# Mutants
step mutants signoff run signoff/mud_top.toml --only mutants --out build/ci/signoff_top_mutants

# Flow at full size through detailed routing, the ECO and the final stage
step flow make final THREADS=8
step route_gate python3 scripts/check_route.py build signoff/pending

# Equivalence of each level's synthesized and final netlists with the RTL
step equivalence make equiv

# Floorplan and scan targets, and early sign-off on the placed levels
step floorplan_check make check
step early make early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
