#!/usr/bin/env bash
# Installs the Debian packages that the build and the checks use, and stops
# when a tool that comes with the machine is missing.
set -euo pipefail

packages=()
command -v make >/dev/null || packages+=(make)
command -v tclsh >/dev/null || packages+=(tcl)
command -v python3 >/dev/null || packages+=(python3)
command -v xvfb-run >/dev/null || packages+=(xvfb)
if ((${#packages[@]})); then
  apt-get update -qq
  apt-get install -y -qq "${packages[@]}"
fi

missing=0
for tool in signoff yosys openroad sta verilator iverilog klayout; do
  if ! command -v "$tool" >/dev/null; then
    echo "install: $tool is not on PATH; it comes with the machine and cannot be installed here"
    missing=1
  fi
done
if [[ -z "${FLOW_HOME:-}" || ! -d "$FLOW_HOME/platforms/asap7" ]]; then
  echo "install: FLOW_HOME does not point at a flow with the asap7 platform"
  missing=1
fi
exit "$missing"
