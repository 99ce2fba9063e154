#!/usr/bin/env bash
# Sign-off of every level: the signoff command on the partition and on the top, then the
# project's own checks on the final databases. Every step runs, and the last line counts
# them. A signoff run passes here on PASS or OPEN (its misses all pending).
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${SIGNOFF_THREADS:-8}"
# SIGNOFF_REVISION=reduced judges the reduced outline's build folders and configurations
revision="${SIGNOFF_REVISION:-base}"
case "$revision" in
  base) suffix="" ;;
  reduced) suffix="_reduced" ;;
  *) echo "SIGNOFF_REVISION is $revision, not base or reduced"; exit 2 ;;
esac
pipe=ingress_pipe$suffix
cluster=ingress_cluster$suffix
out=build/signoff/own$suffix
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
step "signoff $pipe" signoff_pipe signoff_level $pipe
step "signoff $cluster" signoff_cluster signoff_level $cluster

# OWN CHECKS
step "floorplan and scan targets, $pipe" floorplan_pipe env ODB=build/$pipe/6_final.odb OUTLINE=$revision \
  SETTINGS=flow/$pipe/setup.tcl SCAN_REQUIRED=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
step "SLVT share, $pipe" slvt_pipe env DESIGN=build/$pipe/6_final.odb \
  openroad -no_init -no_splash -exit scripts/check_slvt.tcl
step "SLVT share, $cluster" slvt_cluster env DESIGN=build/$cluster/6_final.odb \
  openroad -no_init -no_splash -exit scripts/check_slvt.tcl
step "four-state simulation" four_state scripts/four_state.sh
step "scan shift, $pipe" scan_shift_pipe python3 scripts/scan_shift.py build/$pipe/6_final.v
step "scan shift, $cluster" scan_shift_cluster \
  python3 scripts/scan_shift.py --timeout 12600 build/$cluster/6_final.v build/$pipe/6_final.v

flat_inputs=()
if [[ $revision != base ]]; then
  flat_inputs=(FLAT_OUT="$PWD/build/flat$suffix" TOP_NETLIST="build/$cluster/6_final.v" PIPE_NETLIST="build/$pipe/6_final.v"
    TOP_SPEF="build/$cluster/6_final.spef" PIPE_SPEF="build/$pipe/6_final.spef")
fi
step "flat timing, both corners" flat_timing env FLAT_STRICT=1 "${flat_inputs[@]}" scripts/flat_timing.sh ss ff
step "SRAM input hold buffers, $pipe" sram_hold env ODB=build/$pipe/6_final.odb \
  SPEF=build/$pipe/6_final.spef CORNER=ff openroad -no_init -no_splash -exit scripts/sram_hold.tcl

# PIN COMPARISON
# Only north pins may move, and they keep the base's order
if [[ $revision != base ]]; then
  step "pins against the base, ingress_pipe" pins_pipe \
    python3 scripts/compare_pins.py build/ingress_pipe/6_final.def build/$pipe/6_final.def
  step "pins against the base, ingress_cluster" pins_cluster \
    python3 scripts/compare_pins.py build/ingress_cluster/6_final.def build/$cluster/6_final.def
fi

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
((failed == 0))
