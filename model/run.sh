#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=$(cd "$here/.." && pwd)/build/model
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$build"

for tool in rumur cc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "model: $tool not found (apt-get install rumur)" >&2
    exit 1
  fi
done

# BUILD AND RUN ONE VARIANT
# A setting such as "FAULT : 2" replaces that constant, and -covers drops the
# reached cases. The exit code is left in $status.
verify() {
  local name=$1 model=$2
  shift 2
  cp "$here/$model" "$build/$name.m"
  for setting in "$@"; do
    if [ "$setting" = -covers ]; then
      sed -i '/^-- REACHED CASES/,$d' "$build/$name.m"
      continue
    fi
    local constant=${setting%% :*}
    sed -i "s/^  $constant : [a-z0-9]*;/  $setting;/" "$build/$name.m"
    if ! grep -q "^  $setting;" "$build/$name.m"; then
      echo "model: $model has no constant $constant" >&2
      status=99
      return
    fi
  done

  if ! rumur --threads "$threads" --max-errors 4 "$build/$name.m" \
       -o "$build/$name.c" > "$build/$name.rumur.log" 2>&1 ||
     ! cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.cc.log" 2>&1; then
    echo "model: $name does not build, see $build/$name.rumur.log" >&2
    status=98
    return
  fi

  timeout $limit "$build/$name" > "$build/$name.log" 2>&1
  status=$?
}

states() {
  sed -n 's/^\t\([0-9]*\) states, .* in \([0-9]*\)s\./\1 states in \2 s/p' "$build/$1.log"
}

failed=0

# CLEAN RUNS
# check LABEL NAME MODEL SETTING... must finish with no error.
check() {
  local label=$1
  shift
  verify "$@"
  if [ $status -eq 0 ] && grep -q 'No error found' "$build/$1.log"; then
    summary="$summary, $label$(states $1)"
  else
    [ $status -eq 124 ] && echo "model: $1 did not finish in $limit s" >&2
    echo "model: $1 failed, see $build/$1.log" >&2
    summary="$summary, $label$1 FAILED"
    result=FAIL
    failed=1
  fi
}

# SEEDED FAULTS
# expect NAME MODEL MESSAGE SETTING... must stop on MESSAGE.
expect() {
  local name=$1 model=$2 message=$3
  shift 3
  verify "$name" "$model" "$@"
  faults=$((faults + 1))
  if [ $status -ne 0 ] && [ $status -ne 124 ] && [ $status -lt 98 ] &&
     grep -qF "$message" "$build/$name.log"; then
    caught=$((caught + 1))
  else
    echo "model: seeded fault $name was not caught by '$message'" >&2
    result=FAIL
    failed=1
  fi
}

# MESSAGES
result=pass
summary=""
faults=0
caught=0
check "PFC run " messages_pfc messages.m "MARKED : false"
check "marked run " messages_marked messages.m "MARKED : true"
expect messages_fault1 messages.m "XON for a class that is not paused" \
  "FAULT : 1" -covers
expect messages_fault2 messages.m 'liveness property "drains once the port is quiet" violated' \
  "FAULT : 2" -covers
echo "messages:        $result, ${summary#, }, seeded faults caught $caught/$faults"

# BUFFER PIPELINE
result=pass
summary=""
faults=0
caught=0
check "" buffer_pipeline buffer_pipeline.m
expect buffer_pipeline_fault1 buffer_pipeline.m 'invariant "cell ownership" failed' \
  "FAULT : 1"
expect buffer_pipeline_fault2 buffer_pipeline.m 'invariant "cell ownership" failed' \
  "FAULT : 2"
expect buffer_pipeline_fault3 buffer_pipeline.m "queue needs a second pending word" \
  "FAULT : 3"
expect buffer_pipeline_fault4 buffer_pipeline.m "queue needs a second pending word" \
  "FAULT : 4"
echo "buffer_pipeline: $result, ${summary#, }, seeded faults caught $caught/$faults"

if [ $failed -ne 0 ]; then
  echo "model: FAIL" >&2
  exit 1
fi
