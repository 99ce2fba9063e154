#!/usr/bin/env bash
# Landing checks: lock, design and bench at both levels, the partition's flow
# through global placement, early sign-off of every level, and the floorplan
# and scan targets on the placed partition.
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
  signoff/ingress_cluster.toml --only lock,design,bench,mutants --out build/signoff/ci_function_cluster
step "signoff function, ingress_pipe" verdict build/ci/function_pipe.log \
  signoff/ingress_pipe.toml --only lock,design --out build/signoff/ci_function_pipe

# FLOW THROUGH GLOBAL PLACEMENT
step "flow ingress_pipe to global placement" make ci-flow THREADS="$threads"
step "floorplan and scan targets, ingress_pipe" make check-floorplan-pipe
step "synthesis ingress_cluster" make synth-cluster THREADS="$threads"

# EARLY SIGN-OFF
step "signoff early, ingress_pipe" verdict build/ci/early_pipe.log \
  signoff/ingress_pipe.toml --early build/ingress_pipe/3_1_gpl.odb --out build/signoff/ci_early_pipe
step "signoff early, ingress_cluster" verdict build/ci/early_cluster.log \
  signoff/ingress_cluster.toml --early build/ingress_cluster/1_synth.v --out build/signoff/ci_early_cluster

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
((failed == 0))
