#!/usr/bin/env bash
set -uo pipefail

# An RTL root other than this checkout (its designs/ingress_cluster.json gives
# the files) judges a modified copy. Further arguments go to the simulation.
repo="$(cd "$(dirname "$0")/.." && pwd)"
root="$(cd "${1:-$repo}" && pwd)" || { echo "FOUR_STATE FAIL: no folder ${1:-}"; exit 1; }
shift $(($# > 0))

for tool in iverilog vvp tclsh; do
  if ! command -v "$tool" > /dev/null; then
    echo "FOUR_STATE FAIL: $tool is not installed (Debian package iverilog)"
    exit 1
  fi
done

work="$(mktemp -d)"
trap 'rm -rf "$work"' EXIT
log="$work/four_state.log"

# SOURCES
# The synchronizers and clock gates instantiate kit cells, which get small
# models of our own. Their file comes first, so its timescale covers the RTL.
read -r -a rtl <<< "$(tclsh "$repo/flow/scripts/sources.tcl" "$root" ingress_cluster)"
if ((${#rtl[@]} == 0)); then
  echo "FOUR_STATE FAIL: no RTL found under $root"
  exit 1
fi
sources=("$repo/tb/gate/four_state_cells.v" "${rtl[@]}" "$repo"/tb/models/fakeram_*.sv "$repo/tb/gate/four_state_tb.sv")

# BUILD
# Concurrent assertions are left out because Icarus cannot run them. The
# warnings about sensitivity to whole vectors are Icarus limits, not faults.
if ! iverilog -g2012 -gsupported-assertions -o "$work/four_state.vvp" -s four_state_tb "${sources[@]}" > "$work/build.log" 2>&1; then
  grep -v 'constant selects in always_' "$work/build.log" | head -n 20
  echo "FOUR_STATE FAIL: iverilog could not build the design"
  exit 1
fi

# RUN
started=$SECONDS
timeout 600 vvp -n "$work/four_state.vvp" "$@" > "$log" 2>&1
status=$?
grep '^FOUR_STATE ' "$log" | grep -v '^FOUR_STATE \(PASS\|FAIL\)'
verdict="$(grep -E '^FOUR_STATE (PASS|FAIL)' "$log" | tail -n 1)"
if ((status != 0)) || [[ -z "$verdict" ]]; then
  tail -n 20 "$log"
  echo "FOUR_STATE FAIL: simulation ended without a verdict (exit $status)"
  exit 1
fi
echo "$verdict ($((SECONDS - started)) s, $root)"
[[ "$verdict" == "FOUR_STATE PASS"* ]]
