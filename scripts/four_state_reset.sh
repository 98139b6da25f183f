#!/usr/bin/env bash
# ============================================================================
# four_state_reset.sh            unknown control outputs after reset
# ============================================================================

set -u

ROOT=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
BUILD=$ROOT/build/four_state
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
TIME_LIMIT=90

fail() {
  echo "$*"
  echo "FOUR-STATE FAIL"
  exit 1
}

for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "missing tool: $tool"
done

mkdir -p "$BUILD"
cd "$ROOT"

TESTBENCH=tests/cases/four_state_reset_tb.sv
CLOCK_GATE=model/cells/ICGx1_ASAP7_75t_L.v
MACROS=(model/macros/*.v)

# ----------------------------------------------------------------------------
# Simulation of one view
# ----------------------------------------------------------------------------

# compile and run one view, true only on a clean result
simulate() {
  local view=$1
  shift

  # The testbench goes first so that its timescale covers the RTL files.
  if ! iverilog -g2012 -o "$BUILD/$view.vvp" -s four_state_reset_tb \
      "$TESTBENCH" "$CLOCK_GATE" "$@" > "$BUILD/$view.compile.log" 2>&1; then
    grep -v "sorry: constant selects" "$BUILD/$view.compile.log" | tail -20
    echo "$view: compile error, see $BUILD/$view.compile.log"
    return 1
  fi

  timeout "$TIME_LIMIT" vvp -n "$BUILD/$view.vvp" > "$BUILD/$view.log" 2>&1
  local status=$?
  if [ "$status" -eq 124 ]; then
    echo "$view: time-out after $TIME_LIMIT s"
    return 1
  fi

  grep -E "^(unknown|high in reset|time-out|core_ready|checked|ERROR|FATAL)" "$BUILD/$view.log" | sed "s/^/$view: /"
  if [ "$status" -ne 0 ]; then
    echo "$view: vvp exit status $status"
    return 1
  fi
  if grep -qE "^(ERROR|FATAL)" "$BUILD/$view.log"; then
    return 1
  fi
  grep -qx "failures: 0" "$BUILD/$view.log"
}

result=0

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

simulate rtl rtl/*.sv "${MACROS[@]}" || result=1

# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

# The kit has behavioural models for RVT cells only. The netlist uses LVT and
# SLVT cells, so each model file is copied with its cell names renamed. The
# LVT clock gate is left out of the copy because the project's own model
# defines it.
NETLIST=""
for candidate in build/io_home_agent/1_synth.v build/io_home_agent/1_2_yosys.v; do
  if [ -f "$candidate" ]; then
    NETLIST=$candidate
    break
  fi
done

# The check covers both views, so a build without a netlist fails it.
if [ -z "$NETLIST" ]; then
  echo "netlist: none found (build/io_home_agent/1_synth.v or 1_2_yosys.v); run synthesis first"
  result=1
else
  echo "netlist: $NETLIST"
  CELL_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
  mkdir -p "$BUILD/cells"
  cp "$NETLIST" "$BUILD/netlist.v"

  CELLS=()
  for model in "$CELL_MODELS"/asap7sc7p5t_*_RVT_*.v; do
    [ -f "$model" ] || fail "missing cell models in $CELL_MODELS"
    name=$(basename "$model")
    sed -e '/^module ICGx1_ASAP7_75t_R /,/^endmodule/d' \
        -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' \
        "$model" > "$BUILD/cells/${name/_RVT_/_LVT_}"
    sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
        "$model" > "$BUILD/cells/${name/_RVT_/_SLVT_}"
    CELLS+=("$BUILD/cells/${name/_RVT_/_LVT_}" "$BUILD/cells/${name/_RVT_/_SLVT_}")
  done

  simulate netlist "$BUILD/netlist.v" "${MACROS[@]}" "${CELLS[@]}" || result=1
fi

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if [ "$result" -ne 0 ]; then
  echo "FOUR-STATE FAIL"
  exit 1
fi
echo "FOUR-STATE PASS"
