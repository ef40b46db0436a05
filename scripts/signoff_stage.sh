#!/usr/bin/env bash
# Runs the sign-off command on a built variant, or repeats the verdict of an earlier run on the same inputs.
#
# The stamp covers the finished layout (the flow's last stage stamp, which covers
# the RTL and constraints), the sign-off configuration, the command's version and
# the other files the command reads: the design description, bench, test cases,
# model and specification. The run's log and exit code
# are kept beside its folder, since every run empties the folder first.
# With SIGNOFF_RECORD=1 in the environment the command runs with --record, which
# writes the run's figures to runs/signoff.csv (a generated file, committed).
#
# Usage: signoff_stage.sh RESULTS OUT JOBS VARIANT
set -uo pipefail

results=${1:?usage: signoff_stage.sh RESULTS OUT JOBS VARIANT}
out=${2:?} jobs=${3:?} variant=${4:?}

[[ -f $results/.stamp_finish ]] || { echo "signoff_stage: $results has no finished layout" >&2; exit 2; }
stamp=$({
  cat "$results/.stamp_finish"
  signoff --version
  echo "record ${SIGNOFF_RECORD:-0}"
  find signoff design.json tb tests/cases model doc -type f ! -name '*.pyc' -print0 | sort -z |
    xargs -0 sha256sum
} | sha256sum | cut -d' ' -f1)

if [[ -f $out.stamp && $(cat "$out.stamp") == "$stamp" && -f $out.status && -f $out.log ]]; then
  echo "signoff_stage: inputs unchanged since the run logged in $out.log"
  tail -n 1 "$out.log"
  exit "$(cat "$out.status")"
fi

rm -f "$out.stamp" "$out.status"
mkdir -p "$(dirname "$out")"
record=()
[[ ${SIGNOFF_RECORD:-0} == 1 ]] && record=(--record)
signoff run signoff/bulbul_atw.toml -D variant="$variant" -j "$jobs" --out "$out" "${record[@]}" 2>&1 | tee "$out.log"
status=${PIPESTATUS[0]}
echo "$status" > "$out.status"
echo "$stamp" > "$out.stamp"
exit "$status"
