#!/usr/bin/env bash
# Runs the flow up to a stage and keeps the results of every earlier stage whose inputs are unchanged.
#
# A fresh checkout gives every source a new date, so the flow's own make would
# rebuild from synthesis. Here each stage has a stamp, a hash of the stamp before
# it and of the contents of its own inputs. A stage whose recorded stamp matches
# is kept: its files get the current time, so make sees them as up to date. The
# first stage whose stamp differs, and every later one, is removed and run again.
#
# Usage: flow_stage.sh STAGE ORFS-MAKE-COMMAND..., with STAGE one of synth
# floorplan place cts grt route finish. RESULTS, LOGS, REPORTS, THREADS and
# SETTINGS (the make variables that reach the flow) come from the Makefile, and
# ROUTER_ALLOCATOR, the heap library that the detailed router runs with.
set -euo pipefail

target=${1:?usage: flow_stage.sh STAGE ORFS-MAKE-COMMAND...}
shift
(($#)) || { echo "flow_stage: no make command" >&2; exit 2; }
: "${RESULTS:?}" "${LOGS:?}" "${REPORTS:?}" "${THREADS:?}" "${SETTINGS:?}"
: "${ROUTER_ALLOCATOR:?}"
ORFS_HOME=${ORFS_HOME:-/opt/orfs/flow}

# STAGES
# Each stage: its name, the file prefixes it writes, the ORFS target that makes
# it and the project files it reads beyond those of the stages before it.
stages=(synth floorplan place cts grt route finish)
declare -A prefixes=(
  [synth]="1_" [floorplan]="2_" [place]="3_" [cts]="4_"
  [grt]="5_1_ route.guide" [route]="5_2_ 5_3_ 5_route maze.log"
  [finish]="6_")
declare -A targets=(
  [synth]="synth" [floorplan]="floorplan" [place]="place" [cts]="cts"
  [grt]="grt" [route]="route" [finish]="finish")
declare -A inputs=(
  [synth]="rtl/*.sv flow/config.mk flow/flow.sdc constraints/*.sdc"
  [floorplan]="flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/layer_rc.tcl"
  [place]="flow/scan_stitch.tcl flow/repair_placed.tcl flow/supplies.tcl"
  [cts]="flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/clock_cleanup.tcl"
  [grt]="flow/route.mk flow/grt_pre.tcl flow/grt_repair.tcl" [route]="flow/route_schedule.tcl"
  [finish]="")

# The detailed router (the route stage) runs with jemalloc preloaded. Its memory
# rises and falls with each batch of its workers; glibc's heap keeps what a batch
# freed, so the process grew to 47.7 GB on 14 threads, and jemalloc gives it back
# (runs/route-6.rst). The library is part of the stage's inputs.
[[ -f $ROUTER_ALLOCATOR ]] || {
  echo "flow_stage: no $ROUTER_ALLOCATOR (Debian package libjemalloc2)" >&2; exit 2; }
declare -A environment=([route]="LD_PRELOAD=$ROUTER_ALLOCATOR")

found=0
for stage in "${stages[@]}"; do [[ $stage == "$target" ]] && found=1; done
((found)) || { echo "flow_stage: unknown stage $target" >&2; exit 2; }

# The tools and the flow's installed scripts count as inputs of synthesis. The
# ORFS tree is listed by name, size and date, since hashing its libraries takes long.
tools_hash() {
  {
    openroad -version 2>&1 | head -1
    yosys -V
    find "$ORFS_HOME/Makefile" "$ORFS_HOME/scripts" "$ORFS_HOME/platforms/asap7" \
      -type f -printf '%p %s %T@\n' | sort
  } | sha256sum | cut -d' ' -f1
}

stage_hash() {
  local previous=$1 stage=$2
  {
    echo "$previous threads=$THREADS $SETTINGS"
    [[ -n ${environment[$stage]:-} ]] && echo "${environment[$stage]}"
    [[ $stage == synth ]] && tools_hash
    for file in ${inputs[$stage]}; do
      [[ -f $file ]] || { echo "flow_stage: missing input $file" >&2; exit 2; }
      echo "$file"
      cat "$file"
    done
  } | sha256sum | cut -d' ' -f1
}

stage_files() {
  local stage=$1 prefix
  for prefix in ${prefixes[$stage]}; do
    find "$RESULTS" "$LOGS" "$REPORTS" -maxdepth 1 -name "$prefix*" 2>/dev/null || true
  done
}

# KEEP OR CLEAR
mkdir -p "$RESULTS"
now=$(date +%s)
stamp=""
stale=0
for stage in "${stages[@]}"; do
  stamp=$(stage_hash "$stamp" "$stage")
  record="$RESULTS/.stamp_$stage"
  if ((!stale)) && [[ -f $record && $(cat "$record") == "$stamp" ]]; then
    echo "flow_stage: $stage kept"
    stage_files "$stage" | xargs -r touch -d "@$now"
  else
    ((stale)) || echo "flow_stage: $stage and later stages are run again"
    stale=1
    rm -f "$record"
    stage_files "$stage" | xargs -r rm -rf
  fi
  [[ $stage == "$target" ]] && break
done

# RUN
stamp=""
for stage in "${stages[@]}"; do
  stamp=$(stage_hash "$stamp" "$stage")
  record="$RESULTS/.stamp_$stage"
  if [[ ! -f $record ]]; then
    echo "flow_stage: running $stage"
    env ${environment[$stage]:-} "$@" "${targets[$stage]}"
    echo "$stamp" > "$record"
  fi
  [[ $stage == "$target" ]] && break
done
