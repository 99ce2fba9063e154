#!/usr/bin/env bash
# Landing checks: lock, design, bench, coverage and mutants, the pin comparison's cases, the
# partition's flow through global placement, early sign-off of every level, and the
# floorplan, scan, supply and SLVT targets on the placed partition.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${CI_THREADS:-8}"
mkdir -p build/ci
results=build/ci/results
: > "$results"
echo "load at start: $(cut -d ' ' -f 1-3 /proc/loadavg)"

# THREAD BUDGET
# The function checks are simulations and C++ builds, one job each. The partition's flow
# keeps about one and a half cores busy on average (a few minutes of global placement use
# all of its threads), so the function checks run beside it with all but two threads.
function_jobs=$((threads > 3 ? threads - 2 : 1))
early_jobs=$((threads > 1 ? threads / 2 : 1))

# Groups of steps run side by side. Each step's output goes to its own log, which is
# printed whole under a lock when the step ends, so that the groups' lines never mix.
step() {
  local name="$1"
  shift
  local log="build/ci/${name//[^A-Za-z0-9]/_}.log"
  local started=$SECONDS
  echo "=== $name: started at $started s"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict=pass
  if ((status)); then
    verdict=FAIL
  fi
  echo "$verdict $name" >> "$results"
  {
    flock 9
    echo "=== $name"
    cat "$log"
    echo "=== $name: $verdict ($((SECONDS - started)) s)"
  } 9> build/ci/print.lock
  return "$status"
}

# A signoff run passes here on PASS, OPEN or PARTIAL; its exit code says so.
verdict() {
  local jobs="$1"
  shift
  local out
  out=$(mktemp)
  signoff run "$@" -j "$jobs" 2>&1 | tee "$out"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$out" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
  local last=$?
  rm -f "$out"
  ((status == 0 && last == 0))
}

# FUNCTION
function_checks() {
  step "signoff function, ingress_cluster" verdict "$function_jobs" \
    signoff/ingress_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_cluster
  step "signoff function, ingress_pipe" verdict "$function_jobs" \
    signoff/ingress_pipe.toml --only lock,design --out build/signoff/ci_function_pipe
}
function_checks &
function_group=$!

step "pin comparison cases" make pins-test

# FLOW THROUGH GLOBAL PLACEMENT
# Every make call names the same THREADS, because the thread count is part of each stage's
# stamp and another one would rebuild the partition.
placed_ok=1
step "flow ingress_pipe through global placement" make pipe-gplace THREADS="$threads" || placed_ok=0

# A step that reads the placed partition fails unrun without it, because its make targets
# would start the partition's flow again.
after_flow() {
  if ((!placed_ok)); then
    echo "not run: the flow through global placement failed"
    return 1
  fi
  "$@"
}

# PLACED PARTITION
# Early sign-off and the floorplan checks need the placed database only, so they run beside
# the abstract and the top. The keep-outs are judged on a legalized copy, since global
# placement leaves cells in the halos that the detailed placer's cut rows clear.
placed=build/ingress_pipe/3_1_gplace.odb
legal=build/ci/3_1_gplace_legal.odb
step "signoff early, ingress_pipe" after_flow verdict "$early_jobs" \
  signoff/ingress_pipe.toml --early "$placed" --out build/signoff/ci_early_pipe &
early_pipe=$!

placed_checks() {
  step "legal placement and supplies, ingress_pipe" after_flow env ODB="$placed" LEGAL_ODB="$legal" \
    openroad -no_init -no_splash -exit scripts/legalize_copy.tcl
  step "floorplan and scan targets, ingress_pipe" after_flow env ODB="$legal" \
    SETTINGS=flow/ingress_pipe/setup.tcl SCAN_REQUIRED=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
  step "SLVT share, ingress_pipe" after_flow env DESIGN="$placed" \
    openroad -no_init -no_splash -exit scripts/check_slvt.tcl
}
placed_checks &
placed_group=$!

# TOP
step "abstract ingress_pipe" after_flow make pipe-abstract pipe-early-abstract PIPE_VIEWS=3_1_gplace PIPE_EARLY=3_1_gplace THREADS="$threads"
step "synthesis ingress_cluster" after_flow make top-synth PIPE_VIEWS=3_1_gplace PIPE_EARLY=3_1_gplace THREADS="$threads"
step "signoff early, ingress_cluster" after_flow verdict "$early_jobs" \
  signoff/ingress_cluster.toml --early build/ingress_cluster/1_synth.v --out build/signoff/ci_early_cluster

wait "$early_pipe" "$placed_group" "$function_group"

# SUMMARY
passed=$(grep -c '^pass ' "$results")
failed=$(grep -c '^FAIL ' "$results")
sed -n 's/^FAIL /failed: /p' "$results"
echo "load at end: $(cut -d ' ' -f 1-3 /proc/loadavg)"
echo "CI took $SECONDS s on $threads threads, $function_jobs of them for the function checks beside the flow"
echo "$passed passed, $failed failed"
((failed == 0 && passed > 0))
