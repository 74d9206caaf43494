#!/bin/bash
# Keep a partition's or the top's ORFS results when the content of their
# inputs is unchanged, and drop them when it changed. ORFS judges by file
# dates, and a fresh checkout gives every input a new date.
#   stage_inputs.sh RESULTS_DIR SYNTH_INPUTS... -- LAYOUT_INPUTS... [-- CTS_INPUTS... [-- ROUTE_INPUTS...]]
# Layout inputs are read from the floorplan on, clock tree inputs from the
# clock tree on, route inputs from global route on.
set -euo pipefail
results=$1
shift
groups=(synth layout cts route)
declare -A inputs
group=0
for argument in "$@"; do
  if [ "$argument" = "--" ]; then
    group=$((group + 1))
  else
    inputs[$group]+="$argument "
  fi
done

mkdir -p "$results"

digest() {
  if [ $# -eq 0 ]; then
    echo none
  else
    cat "$@" | sha256sum | cut -d' ' -f1
  fi
}

# STAGE_INPUTS_RECORD=1 records the digests and keeps every result, for
# when the lists were rearranged but no stage's inputs changed.
if [ "${STAGE_INPUTS_RECORD:-0}" = 1 ]; then
  for index in 0 1 2 3; do
    digest ${inputs[$index]:-} > "$results/.${groups[$index]}_inputs"
  done
fi

# changed inputs: drop the stages that read them
first_stage=(1 2 4 5)
for index in 0 1 2 3; do
  now=$(digest ${inputs[$index]:-})
  then_=$(cat "$results/.${groups[$index]}_inputs" 2>/dev/null || true)
  if [ "$now" != "$then_" ]; then
    rm -f "$results"/[${first_stage[$index]}-6]_*
    echo "${groups[$index]} inputs changed: results from stage ${first_stage[$index]} on dropped"
    for later in $(seq $index 3); do
      digest ${inputs[$later]:-} > "$results/.${groups[$later]}_inputs"
    done
    break
  fi
done

# unchanged inputs: date the kept results after the inputs, stage by stage
touch ${inputs[0]:-} ${inputs[1]:-} ${inputs[2]:-} ${inputs[3]:-} -d '2000-01-01'
for stage in 1 2 3 4 5 6; do
  for file in "$results"/${stage}_*; do
    [ -e "$file" ] && touch "$file"
  done
  sleep 0.01
done
