#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# handoff.sh  Hand-off views of one revision's final layout
# ----------------------------------------------------------------------------
# Usage: scripts/handoff.sh RESULTS_DIR OUTPUT_DIR
# RESULTS_DIR is a flow variant's results folder. SIGNOFF_RUNS names sign-off
# run folders whose extraction may be taken.

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
RESULTS=${1:-}
OUT=${2:-}
THREADS=${HANDOFF_THREADS:-2}
DESIGN=smg_top
CORNERS="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "$RESULTS" ] && [ -n "$OUT" ] || fail "usage: $0 RESULTS_DIR OUTPUT_DIR"
VARIANT=$(basename "$RESULTS")
ODB=$RESULTS/6_final.odb
GDS=$RESULTS/6_final.gds
SPARES=$RESULTS/spare_map.csv
[ -d "$RESULTS" ] || fail "variant $VARIANT has no results folder $RESULTS"
for file in "$ODB" "$GDS" "$SPARES" "$ROOT/constraints/smg_func.sdc" "$ROOT/constraints/smg_shift.sdc"; do
  [ -f "$file" ] || fail "missing $file"
done
command -v openroad > /dev/null || fail "openroad not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

for folder in gds lef lib spef sdc verilog work logs; do
  rm -rf "${OUT:?}/$folder"
done
rm -f "$OUT/pin_order.csv" "$OUT/spare_map.csv" "$OUT/views.txt" "$OUT/crossings.txt"
mkdir -p "$OUT/logs" || fail "cannot create $OUT"
started=$(date +%s)

# ----------------------------------------------------------------------------
# Parasitics source
# ----------------------------------------------------------------------------
# Sign-off's SPEF is taken only from a run whose report lists this very
# database, so that a later layout of the same variant never gets an old
# extraction.
PARASITICS_DIR=
digest=$(sha256sum "$ODB" | cut -d' ' -f1)
for run in ${SIGNOFF_RUNS:-}; do
  [ -f "$run/report.json" ] || continue
  judged=$(python3 -c 'import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
print(" ".join(value for key, value in inputs.items() if key.endswith("/6_final.odb")))' "$run/report.json") \
    || fail "cannot read $run/report.json"
  if [[ " $judged " == *" $digest "* ]]; then
    PARASITICS_DIR=$run/parasitics
    break
  fi
done
if [ -n "$PARASITICS_DIR" ]; then
  echo "handoff: $VARIANT parasitics from sign-off run $(dirname "$PARASITICS_DIR")"
else
  echo "handoff: $VARIANT has no sign-off run of this database among '${SIGNOFF_RUNS:-}', so OpenRCX extracts afresh"
fi

# ----------------------------------------------------------------------------
# Pin order and spare map
# ----------------------------------------------------------------------------
openroad -python -exit "$ROOT/scripts/pin_order.py" "$ODB" "$OUT/pin_order.csv" "$VARIANT" \
  > "$OUT/logs/pin_order.log" 2>&1 || { tail -n 5 "$OUT/logs/pin_order.log" >&2; fail "pin order failed"; }
cp "$SPARES" "$OUT/spare_map.csv" || fail "cannot copy $SPARES"

# ----------------------------------------------------------------------------
# Constraints of the timing views
# ----------------------------------------------------------------------------
# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), which the chip's own timing of its driver then counts again.
# The views are therefore written from the functional SDC without
# set_driving_cell, continuation lines included.
VIEW_SDC=$OUT/sdc/views/smg_func_views.sdc
mkdir -p "$(dirname "$VIEW_SDC")"
{
  echo "# constraints/smg_func.sdc without set_driving_cell, written by scripts/handoff.sh for the Liberty views"
  awk '/^[ \t]*set_driving_cell([ \t]|$)/ { dropping = 1 }
       !dropping { print }
       dropping && !/\\$/ { dropping = 0 }' "$ROOT/constraints/smg_func.sdc"
} > "$VIEW_SDC" || fail "cannot write $VIEW_SDC"
grep -q '^[[:space:]]*set_driving_cell' "$VIEW_SDC" && fail "$VIEW_SDC still sets a driving cell"

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
session() {
  local name=$1
  shift
  local begin=$(date +%s)
  env "$@" ODB="$ODB" GDS="$GDS" HANDOFF="$OUT" PARASITICS_DIR="$PARASITICS_DIR" \
    openroad -threads "$THREADS" -exit "$ROOT/scripts/handoff.tcl" > "$OUT/logs/$name.log" 2>&1
  local status=$?
  echo "handoff: $VARIANT $name session took $(( $(date +%s) - begin )) s, exit $status"
  if [ $status -ne 0 ]; then
    echo "handoff: $name failed (exit $status), see $OUT/logs/$name.log" >&2
    tail -n 5 "$OUT/logs/$name.log" >&2
  fi
  return $status
}

# Runs two sessions side by side; each argument is a quoted session line.
pair() {
  session $1 & local first=$!
  session $2 & local second=$!
  local status=0
  wait $first || status=1
  wait $second || status=1
  return $status
}

# Each Liberty view is written in a session that loads its own corner alone.
# With several corners loaded, the fast view takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
failed=0
set -- $CORNERS
pair "layout STEP=layout" "$1 STEP=corner CORNER=$1 SDC=$VIEW_SDC" || failed=1
pair "$2 STEP=corner CORNER=$2 SDC=$VIEW_SDC" "$3 STEP=corner CORNER=$3 SDC=$VIEW_SDC" || failed=1
pair "func STEP=mode MODE=func SDC=$ROOT/constraints/smg_func.sdc" \
     "shift STEP=mode MODE=shift SDC=$ROOT/constraints/smg_shift.sdc" || failed=1

# ----------------------------------------------------------------------------
# Clock-to-output by corner
# ----------------------------------------------------------------------------
# The views must grow slower from ff to tt to ss. Equal or inverted figures
# mean that a view was timed at another corner's delays.
libs=
for corner in $CORNERS; do
  libs="$libs $OUT/lib/${DESIGN}_$corner.lib"
done
python3 - $libs <<'EOF' || failed=1
import re
import statistics
import sys

medians = []
print(f"{'Liberty view':34} {'arcs':>5} {'min ns':>8} {'median ns':>10} {'max ns':>8}")
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError:
        print(f"handoff: missing {path}")
        sys.exit(1)
    delays = [float(values.split(",")[0])
              for values in re.findall(r"timing_type : rising_edge;\s*cell_rise\(\w+\) \{\s*index_1\([^)]*\);\s*values\(\"([^\"]+)\"\)", text)]
    if not delays:
        print(f"handoff: {path} has no clock-to-output arc")
        sys.exit(1)
    medians.append(statistics.median(delays))
    print(f"{path.split('/')[-1]:34} {len(delays):5d} {min(delays):8.3f} {medians[-1]:10.3f} {max(delays):8.3f}")
if not medians[0] > medians[1] > medians[2]:
    print("handoff: the clock-to-output medians do not fall from ss to tt to ff")
    sys.exit(1)
EOF

# ----------------------------------------------------------------------------
# Crossing slack and the clock-pin skew it allows
# ----------------------------------------------------------------------------
# A lag of axi_clk behind core_clk at the pins uses up the core-to-axi hold
# slack and the axi-to-core setup slack, and a lead the other two.
python3 - "$OUT" $CORNERS > "$OUT/crossings.txt" <<'EOF' || failed=1
import re
import sys

out, corners = sys.argv[1], sys.argv[2:]
pattern = re.compile(r"^(\w+)\s+to\s+(\w+)\s+(setup|hold)\s+slack\s+(-?[0-9.]+) ns\s+(\S+)$")
print(f"{'corner':14} {'core>axi setup':>14} {'core>axi hold':>13} {'axi>core setup':>14} {'axi>core hold':>13} {'axi lag max':>11} {'axi lead max':>12}")
for corner in corners:
    slack = {}
    try:
        lines = open(f"{out}/work/{corner}_crossings.txt").read().splitlines()
    except OSError:
        print(f"handoff: missing {out}/work/{corner}_crossings.txt")
        sys.exit(1)
    for line in lines:
        match = pattern.match(line.strip())
        if not match:
            print(f"handoff: unparsed crossing line at {corner}: {line}")
            sys.exit(1)
        launch, capture, check, value, endpoint = match.groups()
        slack[(launch, capture, check)] = float(value)
    if len(slack) != 4:
        print(f"handoff: {corner} has {len(slack)} crossing checks, not 4")
        sys.exit(1)
    core_axi_setup = slack[("core_clk", "axi_clk", "setup")]
    core_axi_hold = slack[("core_clk", "axi_clk", "hold")]
    axi_core_setup = slack[("axi_clk", "core_clk", "setup")]
    axi_core_hold = slack[("axi_clk", "core_clk", "hold")]
    print(f"{corner:14} {core_axi_setup:14.3f} {core_axi_hold:13.3f} {axi_core_setup:14.3f} {axi_core_hold:13.3f}"
          f" {min(core_axi_hold, axi_core_setup):11.3f} {min(axi_core_hold, core_axi_setup):12.3f}")
EOF
cat "$OUT/crossings.txt"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
views="gds/$DESIGN.gds lef/$DESIGN.lef verilog/$DESIGN.v verilog/${DESIGN}_power.v"
views="$views sdc/${DESIGN}_func.sdc sdc/${DESIGN}_shift.sdc sdc/source/smg_func.sdc sdc/source/smg_shift.sdc"
views="$views sdc/views/smg_func_views.sdc pin_order.csv spare_map.csv crossings.txt"
for corner in $CORNERS; do
  views="$views lib/${DESIGN}_$corner.lib spef/${DESIGN}_$corner.spef"
done
{
  echo "variant   $VARIANT"
  echo "database  $ODB"
  echo "sha256    $digest"
  echo "parasitics ${PARASITICS_DIR:-extracted by OpenRCX in the corner sessions}"
  for view in $views; do
    if [ -s "$OUT/$view" ]; then
      printf '%-40s %12d bytes\n' "$view" "$(stat -c %s "$OUT/$view")"
    else
      printf '%-40s %12s\n' "$view" "missing"
    fi
  done
} > "$OUT/views.txt"
cat "$OUT/views.txt"
grep -q ' missing$' "$OUT/views.txt" && failed=1

echo "handoff: $VARIANT took $(( $(date +%s) - started )) s"
[ $failed -eq 0 ] || fail "$VARIANT: some views are missing or wrong, or a session failed"
echo "handoff: $VARIANT views written to $OUT"
