#!/usr/bin/env bash
# Usage: scripts/flat_timing.sh [ss] [ff]            flat timing, one session per corner
#        scripts/flat_timing.sh estimates [STAGE]    netlists and placement-estimated SPEF
#                                                     of both levels from STAGE.odb (3_place)
set -uo pipefail
cd "$(dirname "$0")/.."

out="${FLAT_OUT:-build/flat}"
tool="${FLAT_TOOL:-sta}"
mkdir -p "$out/logs"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export FLOW_CACHE="${FLOW_CACHE:-$PWD/build/kit}"

# DEVELOPMENT INPUTS
# Before routing there is no extracted SPEF. The placer's wire estimate is written
# as SPEF instead, so that the SPEF path of the flat run can be exercised.
if [[ "${1:-}" == estimates ]]; then
  stage="${2:-3_place}"
  script=$(mktemp --suffix .tcl)
  trap 'rm -f "$script"' EXIT
  cat > "$script" <<'EOF'
source $::env(FLOW_ROOT)/flow/lib/kit.tcl
set corner $::env(CORNER)
read_db $::env(DATABASE)
define_corners $corner
foreach lib [kit_cell_liberty $corner] { read_liberty -corner $corner $lib }
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty -corner $corner [kit_macro_liberty $macro] }
if {$::env(BOX_LIBERTY) ne ""} { read_liberty -corner $corner $::env(BOX_LIBERTY) }
source $kit_dir/setRC.tcl
source $::env(FLOW_ROOT)/flow/$::env(BLOCK)/clock.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
if {$corner eq "ss"} { write_verilog $::env(NETLIST) }
EOF
  status=0
  for block in ingress_pipe ingress_cluster; do
    box=""
    for corner in ss ff; do
      [[ $block == ingress_cluster ]] && box="build/ingress_pipe/abstract/ingress_pipe.$corner.lib"
      FLOW_ROOT=$PWD BLOCK=$block CORNER=$corner BOX_LIBERTY="$box" DATABASE="build/$block/$stage.odb" \
        SPEF="$out/$block.$stage.$corner.spef" NETLIST="$out/$block.$stage.v" \
        openroad -no_init -no_splash -exit -threads 2 "$script" > "$out/logs/estimates.$block.$corner.log" 2>&1 \
        || { echo "FAIL estimates    $block $corner, see $out/logs/estimates.$block.$corner.log"; status=2; }
    done
  done
  exit $status
fi

# FLAT TIMING
# Each corner runs in a session of its own: with both loaded, generated clocks
# mix the corners' latencies. A session took 11 GB on the placed design, so the
# corners run one after the other unless FLAT_JOBS=2.
corners=("$@")
[[ ${#corners[@]} -eq 0 ]] && corners=(ss ff)
# A partition SPEF read onto the wrong netlist stalled read_spef for over half an
# hour, so each session has a time limit (seconds) and fails when it runs out.
limit=(timeout "${FLAT_TIMEOUT:-7200}")
case "$tool" in
  sta) command=("${limit[@]}" sta -no_init -no_splash -exit scripts/flat_timing.tcl) ;;
  openroad) command=("${limit[@]}" openroad -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl) ;;
  *) echo "FAIL flat          FLAT_TOOL is $tool, not sta or openroad"; exit 2 ;;
esac

run_corner() {
  local corner="$1"
  local log="$out/logs/flat_timing.$corner.log"
  local started=$SECONDS
  rm -f "$out/flat_timing.$corner.txt"
  CORNER=$corner "${command[@]}" > "$log" 2>&1
  local status=$?
  local verdict=$status
  # A session that stops on a Tcl error or a signal leaves no summary: that fails.
  [[ $status -ne 2 && ! -s "$out/flat_timing.$corner.txt" ]] && verdict=2
  echo "corner $corner: exit $verdict (tool $status) after $((SECONDS - started)) s" >> "$log"
  return $verdict
}

declare -A pids
declare -A statuses
for corner in "${corners[@]}"; do
  if [[ "${FLAT_JOBS:-1}" == 2 ]]; then
    run_corner "$corner" &
    pids[$corner]=$!
  else
    run_corner "$corner"
    statuses[$corner]=$?
  fi
done

worst=0
for corner in "${corners[@]}"; do
  if [[ -n "${pids[$corner]:-}" ]]; then
    wait "${pids[$corner]}"
    statuses[$corner]=$?
  fi
  status=${statuses[$corner]}
  log="$out/logs/flat_timing.$corner.log"
  if [[ $status -ne 2 ]]; then
    cat "$out/flat_timing.$corner.txt"
    tail -n 1 "$log"
  else
    grep -v -e '^Warning' -e 'STA-1212' "$log" | tail -n 20
  fi
  echo
  ((status > worst)) && worst=$status
done
exit $worst
