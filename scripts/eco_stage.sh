#!/usr/bin/env bash
# Runs the post-route ECO (make eco) from a finished variant into a variant of its own, or keeps an earlier result on the same inputs.
#
# The stamp covers the source variant's last flow stamp, the ECO scripts, the
# Makefile's ECO settings given here and the thread count. On a match the ECO
# variant is kept; otherwise its folders are cleared, the ECO runs, and the ORFS
# final report and GDS follow (do-6_report, do-gds). The ECO variant's stamp is
# written as its .stamp_finish, which the sign-off stage reads.
#
# Usage: eco_stage.sh VARIANT ECO_VARIANT MAKE-ARGUMENTS...
# MAKE-ARGUMENTS reach every make call (CPUS, THREADS, ECO_MODE and the like).
set -euo pipefail

variant=${1:?usage: eco_stage.sh VARIANT ECO_VARIANT MAKE-ARGUMENTS...}
eco_variant=${2:?}
shift 2
work=${WORK:-build/flow}
base=$work/results/asap7/bulbul_atw
source_results=$base/$variant
results=$base/$eco_variant

[[ -f $source_results/.stamp_finish ]] || { echo "eco_stage: $source_results has no finished layout" >&2; exit 2; }
[[ $variant != "$eco_variant" ]] || { echo "eco_stage: the ECO needs a variant of its own" >&2; exit 2; }
stamp=$({
  cat "$source_results/.stamp_finish"
  echo "$*"
  cat flow/eco.tcl flow/eco_clock.tcl flow/eco_load_slew.tcl flow/eco_route.tcl flow/grt_pre.tcl \
    flow/route_schedule.tcl
} | sha256sum | cut -d' ' -f1)

if [[ -f $results/.stamp_finish && $(cat "$results/.stamp_finish") == "$stamp" \
      && -f $results/6_final.odb && -f $results/6_final.gds ]]; then
  echo "eco_stage: $eco_variant kept"
  exit 0
fi

for kind in results objects logs reports; do
  rm -rf "${work:?}/$kind/asap7/bulbul_atw/${eco_variant:?}"
done
echo "eco_stage: running the ECO from $variant into $eco_variant"
make --no-print-directory eco VARIANT="$variant" ECO_VARIANT="$eco_variant" "$@"
make --no-print-directory orfs-do-6_report orfs-do-gds VARIANT="$eco_variant" "$@"
# The ECO keeps the synthesized logic (swaps, buffers and clock-buffer twins change
# no function), so the source variant's synthesis netlist stands for the ECO
# variant's, as sign-off reads it.
cp "$source_results/1_2_yosys.v" "$results/1_2_yosys.v"
for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef 1_2_yosys.v; do
  [[ -f $results/$file ]] || { echo "eco_stage: no $file in $results" >&2; exit 2; }
done
echo "$stamp" > "$results/.stamp_finish"
