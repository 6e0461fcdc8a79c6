#!/usr/bin/env bash
# Usage: stamp.sh BLOCK RESULTS_DIR [accept]
# Stages restart when the content of their inputs changes, not their dates. ORFS itself
# follows dates, so unchanged inputs have their results touched newer than the sources,
# and changed ones have their results removed from the first stage they feed.
# accept takes the results as they are for the present inputs.
set -euo pipefail
block=$1
results=$2
mode=${3:-check}
project=$(cd "$(dirname "$0")/../.." && pwd)
cd "$project"

digest() {
  local files=()
  for pattern in "$@"; do
    for file in $pattern; do
      [ -f "$file" ] && files+=("$file")
    done
  done
  if [ ${#files[@]} -eq 0 ]; then
    echo "stamp: no input files for $block" >&2
    exit 1
  fi
  # Content only, so that a snapshot of the same files in another folder counts as the same
  sha256sum "${files[@]}" | cut -d' ' -f1 | sha256sum | cut -d' ' -f1
}

# INPUTS BY STAGE
# Synthesis reads the RTL and the config's lines above its floorplan section
# RTL_DIR can name an exported snapshot of the RTL, as in the block's config
source_dir=${RTL_DIR:-rtl}
if [ "$block" = rmp_port ]; then
  rtl="$source_dir/lib/*.sv $source_dir/port/*.sv"
else
  rtl="$source_dir/lib/*.sv $source_dir/top/*.sv"
fi
config="flow/$block/config.mk"

# One section of the config, from its capitalized heading to the next
section() {
  awk -v name="# $1" '/^# [A-Z ,]+$/ { on = ($0 == name) } on' "$config" | sha256sum | cut -d' ' -f1
}

# A synthesis hook of ours counts as well
synth_files=$(grep -o 'flow/lib/synth_[a-z_]*\.tcl\|(FLOW_LIB)/synth_[a-z_]*\.tcl' "$config" | sed 's|^(FLOW_LIB)|flow/lib|' | sort -u || true)

declare -A inputs
inputs[1]=$( (digest $rtl $synth_files; sed -n '1,/^# FLOORPLAN$/p' "$config") | sha256sum | cut -d' ' -f1)
inputs[2]=$( (digest "constraints/$block.*.sdc" flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/rc.tcl \
  "flow/$block/floorplan.tcl" "flow/$block/pdn.tcl"; section FLOORPLAN) | sha256sum | cut -d' ' -f1)
inputs[3]=$( (digest flow/lib/scan_stitch.tcl; section PLACEMENT) | sha256sum | cut -d' ' -f1)
# The scan order after the tree counts only for a block whose clock hook sources it
clock_files="flow/lib/clock_pre.tcl flow/lib/clock_post.tcl flow/lib/clock_edits.tcl flow/lib/clock_shift.tcl"
if grep -q scan_restitch.tcl "flow/$block/clock.tcl"; then
  clock_files="$clock_files flow/lib/scan_restitch.tcl"
fi
inputs[4]=$( (digest $clock_files "flow/$block/clock.tcl" "flow/$block/trunk*.tcl"; section "CLOCK TREE") \
  | sha256sum | cut -d' ' -f1)
if ls flow/$block/groute_*.tcl > /dev/null 2>&1; then
  inputs[5]=$( (digest "flow/$block/groute_*.tcl"; section ROUTING) | sha256sum | cut -d' ' -f1)
else
  inputs[5]=$(section ROUTING)
fi
inputs[6]=$( (digest "flow/$block/eco.tcl" flow/lib/route_edits.tcl flow/lib/clock_edits.tcl flow/lib/route_repair_shift.tcl \
  flow/lib/route_repair.tcl flow/lib/route_eco.tcl flow/lib/route_eco_apply.tcl; section "ROUTE REPAIR") | sha256sum | cut -d' ' -f1)

mkdir -p "$results"
if [ "$mode" = check ]; then
  for stage in 1 2 3 4 5 6; do
    old=$(cat "$results/.inputs_$stage" 2>/dev/null || true)
    if [ "${inputs[$stage]}" != "$old" ]; then
      echo "stamp: $block inputs of stage $stage changed, restarting there"
      find "$results" -maxdepth 1 -type f -name "[$stage-6]_*" -delete
      # ORFS takes the SDC into the synthesis results, and the floorplan reads it from there,
      # so a changed SDC goes in as a new 1_2_yosys.sdc and 1_synth.odb is written again
      # from the same netlist
      if [ "$stage" = 2 ]; then
        cp "constraints/$block.flow.sdc" "$results/1_2_yosys.sdc"
        rm -f "$results/1_synth.odb" "$results/1_synth.sdc"
      fi
      # The repair round on the routed database writes 5_4_eco.odb and 5_route.odb
      if [ "$stage" = 6 ]; then
        rm -f "$results/5_4_shift.odb" "$results/5_4_eco.odb" "$results/5_5_eco.odb" "$results/5_route.odb"
      fi
      break
    fi
  done

  # Touch what is left in stage order, one second apart, none in the future
  now=$(date +%s)
  index=-200
  # ORFS also makes some targets from stage logs, so each log is touched with its stage
  logs=${results/\/results\//\/logs\/}
  for file in $(find "$results" "$logs" -maxdepth 1 -type f -name '[1-6]_*' 2>/dev/null | sort -t/ -k1 | awk -F/ '{print $NF, $0}' | sort | cut -d' ' -f2); do
    touch -d "@$((now + index))" "$file"
    index=$((index + 1))
  done
fi

for stage in 1 2 3 4 5 6; do
  echo "${inputs[$stage]}" > "$results/.inputs_$stage"
done
