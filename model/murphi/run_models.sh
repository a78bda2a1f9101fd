#!/usr/bin/env bash
# Usage: run_models.sh [build folder] [--faults]
set -euo pipefail

build=build/murphi
faults=0
for argument in "$@"; do
  case $argument in
    --faults) faults=1 ;;
    *) build=$argument ;;
  esac
done
if ! command -v rumur > /dev/null; then
  echo "rumur is not installed" >&2
  exit 1
fi

threads=2
limit=300
source_dir=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$build"

# RUNS
# The port model takes one absence scenario per run: a port reset, a
# PORT_ENABLE change or a watchdog expiry. Fault runs only take the last two,
# because the broken rule only acts on an absence without a reset.
if [[ $faults -eq 1 ]]; then
  runs="port_core:2 port_core:3 lookup_pipeline:0"
else
  runs="port_core:1 port_core:2 port_core:3 lookup_pipeline:0"
fi

status=0
for run in $runs; do
  model=${run%%:*}
  scenario=${run##*:}
  name=$model
  if [[ $scenario -ne 0 ]]; then
    name=${model}_scenario$scenario
  fi
  if [[ $faults -eq 1 ]]; then
    name=${name}_fault
  fi

  source_file=$source_dir/$model.m
  if [[ ! -f $source_file ]]; then
    echo "MODEL $name: FAIL (no source)"
    status=1
    continue
  fi
  sed -e "s/^  Fault: 0;/  Fault: $faults;/" \
      -e "s/^  Scenario: 1;/  Scenario: $scenario;/" "$source_file" > "$build/$name.m"

  if ! rumur --threads "$threads" --deadlock-detection stuck \
         --output "$build/$name.c" "$build/$name.m" > "$build/$name.rumur.log" 2>&1 ||
     ! cc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.cc.log" 2>&1; then
    echo "MODEL $name: FAIL (build, see $build/$name.rumur.log and $build/$name.cc.log)"
    status=1
    continue
  fi

  start=$(date +%s)
  set +e
  timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
  result=$?
  set -e
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states' "$build/$name.log" | tail -1 | tr -dc 0-9 || true)
  finding=$(grep -A2 'error trace for the error' "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//' || true)

  if [[ $result -eq 124 ]]; then
    echo "MODEL $name: FAIL (did not finish in $limit s)"
    status=1
  elif [[ $faults -eq 1 ]]; then
    # A fault run passes when the model finds the broken rule
    if [[ $result -ne 0 ]] && [[ -n $finding ]]; then
      echo "MODEL $name: PASS (fault found: $finding, ${states:-?} states, $seconds s)"
    else
      echo "MODEL $name: FAIL (fault not found, see $build/$name.log, $seconds s)"
      status=1
    fi
  elif [[ $result -ne 0 ]] || ! grep -q "No error found" "$build/$name.log"; then
    echo "MODEL $name: FAIL (${finding:-no result}, see $build/$name.log, $seconds s)"
    status=1
  else
    echo "MODEL $name: PASS (${states:-?} states, $seconds s)"
  fi
done

exit $status
