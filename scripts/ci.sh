#!/usr/bin/env bash
# Landing checks: lock, design, bench, coverage and mutants, the partition's flow through
# placement, early sign-off of every level, and the floorplan, scan and SLVT
# targets on the placed partition.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${CI_THREADS:-8}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# A signoff run passes here on PASS, OPEN or PARTIAL; its exit code says so.
verdict() {
  local log="$1"
  shift
  signoff run "$@" -j "$threads" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' && ((status == 0))
}

mkdir -p build/ci

# FUNCTION
step "signoff function, ingress_cluster" verdict build/ci/function_cluster.log \
  signoff/ingress_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_cluster
step "signoff function, ingress_pipe" verdict build/ci/function_pipe.log \
  signoff/ingress_pipe.toml --only lock,design --out build/signoff/ci_function_pipe

# FLOW THROUGH PLACEMENT
# The partition is placed in full (global and detailed), because the floorplan
# check judges halos on legal positions and the top reads its abstract.
step "flow ingress_pipe through placement and abstract" make pipe-place pipe-abstract pipe-early-abstract PIPE_VIEWS=3_place PIPE_EARLY=3_place THREADS="$threads"
step "floorplan and scan targets, ingress_pipe" env ODB=build/ingress_pipe/3_place.odb \
  SETTINGS=flow/ingress_pipe/setup.tcl SCAN_REQUIRED=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step "SLVT share, ingress_pipe" env DESIGN=build/ingress_pipe/3_place.odb \
  openroad -no_init -no_splash -exit scripts/check_slvt.tcl
step "synthesis ingress_cluster" make top-synth PIPE_VIEWS=3_place PIPE_EARLY=3_place THREADS="$threads"

# EARLY SIGN-OFF
step "signoff early, ingress_pipe" verdict build/ci/early_pipe.log \
  signoff/ingress_pipe.toml --early build/ingress_pipe/3_place.odb --out build/signoff/ci_early_pipe
step "signoff early, ingress_cluster" verdict build/ci/early_cluster.log \
  signoff/ingress_cluster.toml --early build/ingress_cluster/1_synth.v --out build/signoff/ci_early_cluster

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
((failed == 0))
