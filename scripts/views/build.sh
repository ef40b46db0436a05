#!/usr/bin/env bash
# Builds the views that chip integration needs from a signed-off routed layout, and checks each (make views).
#
# Every view is written afresh into VIEWS_OUT, whose earlier views are removed
# first, and read back before the next step: a missing input, a session that
# fails, a view not written or empty, or a failed check stops the build with a
# message and a non-zero exit. The last file written is views.txt, the list of
# views with their sizes and checksums, so its presence marks a complete set.
#
# Settings (scripts/views.mk sets them): VIEWS_RESULTS (the layout's results
# folder), VIEWS_SIGNOFF (sign-off's output folder on that layout), VIEWS_VARS
# (the flow's vars.sh of the layout), VIEWS_OUT, VIEWS_LIB_CORNERS,
# VIEWS_LIB_MODE, VIEWS_SPEF_CORNERS, VIEWS_MODES, VIEWS_CPUS, VIEWS_THREADS and
# ORFS (the flow's home).
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
results=${VIEWS_RESULTS:?} signoff=${VIEWS_SIGNOFF:?} vars=${VIEWS_VARS:?} out=${VIEWS_OUT:?}
lib_corners=${VIEWS_LIB_CORNERS:-SS FF} lib_mode=${VIEWS_LIB_MODE:-func}
spef_corners=${VIEWS_SPEF_CORNERS:-SS TT FF} modes=${VIEWS_MODES:-func shift}
cpus=${VIEWS_CPUS:-12-13} threads=${VIEWS_THREADS:-2} orfs=${ORFS:?}
layout=$(basename "$results")
started=$(date +%s)

say() { echo "views: $*"; }
die() { echo "views: FAIL: $*" >&2; exit 1; }

# INPUTS
missing=()
need() { [[ -s $1 ]] || missing+=("$1${2:+ ($2)}"); }
need "$results/6_final.odb" "the routed layout"
need "$results/6_final.v" "the flow's final netlist"
need "$results/6_final.gds" "the flow's GDS"
need "$vars" "the flow's settings; make orfs-vars writes them"
need "$signoff/report.json" "sign-off's report on the layout"
for corner in $(printf "%s\n" $spef_corners $lib_corners | sort -u); do need "$signoff/parasitics/$corner.spef" "sign-off's parasitics at $corner"; done
for mode in $(printf "%s\n" $modes $lib_mode | sort -u); do need "$root/constraints/$mode.sdc" "the constraints of mode $mode"; done
need "$root/flow/layer_rc.tcl" "the layer RC of the flow"
for tool in openroad sta klayout python3; do command -v $tool >/dev/null || missing+=("the tool $tool"); done
if ((${#missing[@]})); then
  for input in "${missing[@]}"; do echo "views: missing input: $input" >&2; done
  die "${#missing[@]} inputs missing, no view written"
fi

# The flow's library lists, technology LEF and settings, for the layout's variant.
export FLOW_HOME=$orfs
set +u
# shellcheck disable=SC1090
source "$vars" || die "cannot read $vars"
set -u
unset FLOW_SCAN_FREE
top=${DESIGN_NAME:?$vars sets no DESIGN_NAME}
need "$TECH_LEF" "the technology LEF"
((${#missing[@]})) && die "missing input: ${missing[*]}"

# The layout must be the one that sign-off judged: sign-off's report holds the
# checksums of the database and the GDS it read.
for file in 6_final.odb 6_final.gds; do
  judged=$(python3 - "$signoff/report.json" "$layout/$file" <<'EOF'
import json, sys
inputs = json.load(open(sys.argv[1]))["inputs"]
print(next((v for k, v in inputs.items() if k.endswith("/" + sys.argv[2])), ""))
EOF
)
  [[ -n $judged ]] || die "sign-off in $signoff read no $layout/$file"
  [[ $(sha256sum < "$results/$file" | cut -d' ' -f1) == "$judged" ]] ||
    die "$results/$file is not the $file that sign-off in $signoff judged"
done
verdict=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["verdict"])' "$signoff/report.json")
say "layout $results, judged by sign-off in $signoff (verdict $verdict)"

# OUTPUT
mkdir -p "$out" || die "cannot make $out"
logs=$out/logs
rm -rf "${logs:?}" "$out/views.txt"
rm -f "$out/$top".* "$out/${top}"_*
mkdir -p "$logs"

export VIEWS_SIGNOFF=$signoff VIEWS_OUT=$out VIEWS_TOP=$top VIEWS_DB=$results/6_final.odb VIEWS_LAYOUT_NAME=$layout
export VIEWS_LAYER_RC=$root/flow/layer_rc.tcl VIEWS_CONSTRAINTS=$root/constraints
export VIEWS_PORTS=$logs/ports.tsv VIEWS_FIGURES=$logs/figures.tsv
gds=$out/$top.gds netlist=$out/$top.v pg_netlist=$out/$top.pg.v lef=$out/$top.lef
spef() { echo "$out/${top}_$1.spef"; }
lib() { echo "$out/${top}_${lib_mode}_$1.lib"; }
sdc() { echo "$out/${top}_$1.sdc"; }

# Runs a step with its log in logs/NAME.log, and stops on its failure.
step() {
  local name=$1 begun=$SECONDS
  shift
  if ! "$@" >"$logs/$name.log" 2>&1; then
    grep -h '^FAIL\|^Error\|ERROR\|^\[ERROR' "$logs/$name.log" | head -n 20 >&2
    die "$name failed (logs/$name.log)"
  fi
  # Any warning not allowed for the step (ALLOW, an extended regular expression) fails it.
  local warned
  warned=$(grep -i 'warning' "$logs/$name.log" | grep -Ev "${ALLOW:-^\$}" | head -n 20)
  [[ -z $warned ]] || { echo "$warned" >&2; die "$name gave warnings (logs/$name.log)"; }
  say "$name done in $((SECONDS - begun)) s"
}
openroad_step() { local name=$1; shift; step "$name" taskset -c "$cpus" openroad -no_init -no_splash -exit -threads "$threads" "$@"; }
sta_step() { local name=$1; shift; step "$name" taskset -c "$cpus" sta -no_init -no_splash -exit "$@"; }
written() { for file in "$@"; do [[ -s $file ]] || die "$file was not written or is empty"; done; }

# GDS AND NETLISTS
# The GDS and the netlist without power pins as the flow wrote them; the netlist
# with power pins from the same database, and the one without written again, to
# prove that 6_final.v is the database's.
cp "$results/6_final.gds" "$gds" && cp "$results/6_final.v" "$netlist" || die "cannot copy the GDS and netlist"
written "$gds" "$netlist"
VIEWS_LEF=$lef VIEWS_PG_NETLIST=$pg_netlist VIEWS_REWRITTEN_NETLIST=$logs/rewritten.v \
  MAX_ROUTING_LAYER=$MAX_ROUTING_LAYER openroad_step physical "$here/physical.tcl"
written "$lef" "$pg_netlist" "$VIEWS_PORTS" "$VIEWS_FIGURES"
cmp -s "$netlist" "$logs/rewritten.v" || die "$results/6_final.v is not the netlist of $results/6_final.odb (logs/rewritten.v)"
rm -f "$logs/rewritten.v"
die_um=$(head -1 "$VIEWS_PORTS" | sed -E 's/.*die ([0-9]+) ([0-9]+) ([0-9]+) ([0-9]+).*/\1 \2 \3 \4/' |
  awk '{ printf "%.3f %.3f %.3f %.3f", $1 / 1000, $2 / 1000, $3 / 1000, $4 / 1000 }')
grep -q 'units of 1000 a micron' "$VIEWS_PORTS" || die "the layout's database unit is not 1000 a micron"
step check_gds taskset -c "$cpus" klayout -b -rd gds="$gds" -rd top="$top" -rd die="$die_um" \
  -rd allow_empty="${GDS_ALLOW_EMPTY:-}" -r "$here/check_gds.py"
VIEWS_LEF=$lef openroad_step check_lef "$here/check_lef.tcl"
VIEWS_NETLIST=$netlist VIEWS_WITH_SUPPLIES=0 sta_step check_netlist "$here/check_netlist.tcl"
# The fakeram Liberty has no supply pins, so sta finds no VDD and VSS on the macros.
VIEWS_NETLIST=$pg_netlist VIEWS_WITH_SUPPLIES=1 ALLOW='u_ram +port (VDD|VSS) not found' sta_step check_pg_netlist "$here/check_netlist.tcl"

# PARASITICS
# Sign-off's SPEF at each of its corners, as it timed the layout. The sessions
# below read these copies against the layout.
for corner in $spef_corners; do
  cp "$signoff/parasitics/$corner.spef" "$(spef "$corner")" || die "cannot copy the SPEF at $corner"
  written "$(spef "$corner")"
  [[ $(head -c 4096 "$(spef "$corner")" | grep -m1 '^\*DESIGN ') == "*DESIGN \"$top\"" ]] ||
    die "$(spef "$corner") is not the SPEF of $top"
  export "VIEWS_SPEF_$corner=$(spef "$corner")"
done
say "SPEF copied at $spef_corners"

# LIBERTY
# One session a corner, in mode VIEWS_LIB_MODE.
for corner in $lib_corners; do
  source_spef=$(spef "$corner")
  [[ -s $source_spef ]] || source_spef=$signoff/parasitics/$corner.spef
  VIEWS_CORNER=$corner VIEWS_MODE=$lib_mode VIEWS_SPEF=$source_spef VIEWS_LIB=$(lib "$corner") \
    VIEWS_MODEL_SDC=$logs/${lib_mode}_${corner}_model.sdc openroad_step "liberty_$corner" "$here/timing_model.tcl"
  written "$(lib "$corner")"
  grep -h '^views:' "$logs/liberty_$corner.log"
done
libs=$(for corner in $lib_corners; do lib "$corner"; done | tr '\n' ' ')
first=$(echo $lib_corners | cut -d' ' -f1) last=$(echo $lib_corners | awk '{ print $NF }')
VIEWS_LIBS=$libs VIEWS_SLOW_LIB=$(lib "$first") VIEWS_FAST_LIB=$(lib "$last") sta_step check_liberty "$here/check_liberty.tcl"
grep -h '^views:' "$logs/check_liberty.log"

# SDC
# One session a mode, with every sign-off corner loaded.
for mode in $modes; do
  # With several corners loaded, sta warns that the kit's FF and SS libraries
  # differ in a few XOR, XNOR and half-adder arcs (STA-1111), none in the clock
  # tree, and that each corner reads the fakeram libraries again (STA-1140).
  VIEWS_MODE=$mode VIEWS_CORNERS="$spef_corners" VIEWS_SDC=$(sdc "$mode") ALLOW='STA-1111|STA-1140' \
    openroad_step "sdc_$mode" "$here/constraints.tcl"
  written "$(sdc "$mode")"
  VIEWS_NETLIST=$netlist VIEWS_WITH_SUPPLIES=0 VIEWS_CHECK_SDC=$(sdc "$mode") sta_step "check_sdc_$mode" "$here/check_netlist.tcl"
done

# LIST
views=("$gds" "$netlist" "$pg_netlist" "$lef")
for corner in $lib_corners; do views+=("$(lib "$corner")"); done
for corner in $spef_corners; do views+=("$(spef "$corner")"); done
for mode in $modes; do views+=("$(sdc "$mode")"); done
written "${views[@]}"
{
  echo "# Views of $top from $results"
  echo "# judged by sign-off in $signoff (verdict $verdict), built $(date -u +%FT%TZ) at $(git -C "$root" rev-parse --short HEAD 2>/dev/null || echo unknown)"
  echo "# bytes sha256 file"
  for file in "${views[@]}"; do
    echo "$(stat -c %s "$file") $(sha256sum < "$file" | cut -d' ' -f1) $(basename "$file")"
  done
} > "$out/views.txt.part" && mv "$out/views.txt.part" "$out/views.txt" || die "cannot write views.txt"
say "${#views[@]} views in $out, all checked, in $(( $(date +%s) - started )) s"
