#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift_sim.sh  Scan shift simulation through every chain
# ----------------------------------------------------------------------------
# Usage: scripts/scan_shift_sim.sh DATABASE.odb
#        scripts/scan_shift_sim.sh NETLIST.v
# A database is written out as a netlist by OpenROAD first.

set -u -o pipefail

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
INPUT=${1:-}
BUILD=${SCAN_BUILD:-$ROOT/build/scan}

fail() {
  echo "scan: $*" >&2
  echo "0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------
[ -n "$INPUT" ] || fail "usage: $0 DATABASE.odb | NETLIST.v"
[ -f "$INPUT" ] || fail "missing $INPUT"
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"

CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
BENCH=$ROOT/tests/scan/smg_scan_tb.sv
TRACER=$ROOT/tests/scan/scan_chains.py
SHELLS=$ROOT/tests/scan/smg_sram_shells.v
for file in "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$BENCH" "$TRACER" "$SHELLS"; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p "$BUILD" || fail "cannot create $BUILD"
NAME=$(basename "$INPUT")
NAME=${NAME%.*}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
case "$INPUT" in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    NETLIST=$BUILD/$NAME.v
    rm -f "$NETLIST"
    printf 'read_db %s\nwrite_verilog %s\n' "$INPUT" "$NETLIST" > "$BUILD/write_$NAME.tcl"
    echo "scan: writing the netlist of $INPUT"
    openroad -no_init -no_splash -threads 4 -exit "$BUILD/write_$NAME.tcl" > "$BUILD/write_$NAME.log" 2>&1 \
      || fail "openroad could not write the netlist (log $BUILD/write_$NAME.log)"
    [ -s "$NETLIST" ] || fail "openroad wrote no netlist (log $BUILD/write_$NAME.log)"
    ;;
  *.v)
    NETLIST=$INPUT
    ;;
  *)
    fail "$INPUT is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
INCLUDE=$BUILD/$NAME.chains
mkdir -p "$INCLUDE" || fail "cannot create $INCLUDE"
echo "scan: tracing the chains of $NETLIST"
python3 "$TRACER" "$NETLIST" "$INCLUDE/scan_chains.svh" || fail "chain tracing failed"

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
echo "scan: compiling"
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s smg_scan_tb -I "$INCLUDE" -o "$BUILD/scan_$NAME.vvp" \
  "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" "$SHELLS" "$NETLIST" "$BENCH" \
  > "$BUILD/compile_$NAME.log" 2>&1
status=$?
[ $status -eq 0 ] || { tail -n 20 "$BUILD/compile_$NAME.log"; fail "compile failed (log $BUILD/compile_$NAME.log)"; }

echo "scan: shifting"
vvp -n "$BUILD/scan_$NAME.vvp" > "$BUILD/sim_$NAME.log" 2>&1
status=$?
grep -E '^chain [0-9]+:' "$BUILD/sim_$NAME.log"

# The bench prints the closing line itself, so a run without it has crashed
result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/sim_$NAME.log" | tail -n 1)
[ -n "$result" ] || fail "simulation ended without a result (log $BUILD/sim_$NAME.log)"
if [ $status -ne 0 ]; then
  echo "scan: the simulator exited with status $status" >&2
  echo "0 passed, 1 failed"
  exit 1
fi
echo "$result"
[[ $result =~ ^[0-9]+\ passed,\ 0\ failed$ ]] || exit 1
exit 0
