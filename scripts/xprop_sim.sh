#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xprop_sim.sh  Four-state reset simulation of smg_top
# ----------------------------------------------------------------------------
# Usage: scripts/xprop_sim.sh [netlist.v]
# Without an argument the RTL is simulated, otherwise the given netlist.

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
NETLIST=${1:-}
BUILD=${XPROP_BUILD:-$ROOT/build/xprop}

fail() {
  echo "xprop: $*" >&2
  echo "0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAMS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
BENCH=$ROOT/tests/xprop/smg_xprop_tb.sv
MACROS="sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8"

for file in "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BENCH"; do
  [ -f "$file" ] || fail "missing $file"
done
for macro in $MACROS; do
  [ -f "$SRAMS/$macro.v" ] || fail "missing $SRAMS/$macro.v"
done

if [ -n "$NETLIST" ]; then
  [ -f "$NETLIST" ] || fail "missing netlist $NETLIST"
  DESIGN=("$NETLIST")
  RUN=netlist
else
  DESIGN=("$ROOT"/rtl/*.sv)
  RUN=rtl
fi

mkdir -p "$BUILD" || fail "cannot create $BUILD"

# ----------------------------------------------------------------------------
# SRAM models
# ----------------------------------------------------------------------------
# The kit's models use the array in a $display before declaring it, which
# Icarus rejects, so a copy with the declaration moved ahead of the first
# process is compiled from the build folder. Their read and write messages
# are turned off in the copy.
MODELS=()
for macro in $MACROS; do
  awk '
    /^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
    { print }
    /^ *parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }
  ' "$SRAMS/$macro.v" | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$BUILD/$macro.v" \
    || fail "cannot copy the $macro model"
  [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$BUILD/$macro.v")" -eq 1 ] \
    && grep -q '^  reg \[DATA_WIDTH-1:0\] mem \[0:RAM_DEPTH-1\];' "$BUILD/$macro.v" \
    || fail "unexpected layout of $SRAMS/$macro.v"
  MODELS+=("$BUILD/$macro.v")
done

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
echo "xprop: compiling the $RUN of smg_top"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s smg_xprop_tb -o "$BUILD/xprop_$RUN.vvp" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "${MODELS[@]}" "${DESIGN[@]}" "$BENCH" \
  > "$BUILD/compile_$RUN.log" 2>&1
status=$?
grep -v 'sorry: constant selects in always_\* processes' "$BUILD/compile_$RUN.log"
[ $status -eq 0 ] || fail "compile failed (log $BUILD/compile_$RUN.log)"

echo "xprop: simulating"
vvp -n "$BUILD/xprop_$RUN.vvp" > "$BUILD/sim_$RUN.log" 2>&1
status=$?
cat "$BUILD/sim_$RUN.log"

# The bench prints the closing line itself, so a run without it has crashed
grep -Eq '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/sim_$RUN.log" || fail "simulation ended without a result"
grep -Eq '^[0-9]+ passed, 0 failed$' "$BUILD/sim_$RUN.log" || exit 1
[ $status -eq 0 ] || exit 1
exit 0
