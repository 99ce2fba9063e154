#!/usr/bin/env bash
# Sign-off of every level: the signoff command on the partition and on the top, then the
# project's own checks on the final databases. Every step runs, and the last line counts
# them. A signoff run passes here on PASS or OPEN (its misses all pending).
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${SIGNOFF_THREADS:-8}"
out=build/signoff/own
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name="$1"
  local log="$out/$2.log"
  shift 2
  echo "=== $name"
  local started=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s), see $log"
  fi
  tail -n 3 "$log"
}

# SIGNOFF
signoff_level() {
  local copy="$out/signoff_$1.out"
  signoff run "signoff/$1.toml" -j "$threads" | tee "$copy"
  ((PIPESTATUS[0] == 0)) && tail -n 1 "$copy" | grep -Eq '^SIGNOFF (PASS|OPEN)'
}
step "signoff ingress_pipe" signoff_pipe signoff_level ingress_pipe
step "signoff ingress_cluster" signoff_cluster signoff_level ingress_cluster

# OWN CHECKS
step "floorplan and scan targets, ingress_pipe" floorplan_pipe env ODB=build/ingress_pipe/6_final.odb \
  SETTINGS=flow/ingress_pipe/setup.tcl SCAN_REQUIRED=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step "SLVT share, ingress_pipe" slvt_pipe env DESIGN=build/ingress_pipe/6_final.odb \
  openroad -no_init -no_splash -exit scripts/check_slvt.tcl
step "SLVT share, ingress_cluster" slvt_cluster env DESIGN=build/ingress_cluster/6_final.odb \
  openroad -no_init -no_splash -exit scripts/check_slvt.tcl
step "four-state simulation" four_state scripts/four_state.sh
step "scan shift, ingress_pipe" scan_shift_pipe python3 scripts/scan_shift.py build/ingress_pipe/6_final.v
step "scan shift, ingress_cluster" scan_shift_cluster \
  python3 scripts/scan_shift.py --timeout 12600 build/ingress_cluster/6_final.v build/ingress_pipe/6_final.v

step "flat timing, both corners" flat_timing env FLAT_STRICT=1 scripts/flat_timing.sh ss ff
step "SRAM input hold buffers, ingress_pipe" sram_hold env ODB=build/ingress_pipe/6_final.odb \
  SPEF=build/ingress_pipe/6_final.spef CORNER=ff openroad -no_init -no_splash -exit scripts/sram_hold.tcl

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
((failed == 0))
