#!/usr/bin/env bash
# ============================================================================
# run_search.sh
# Runs the motion search unit testbench in the simulator
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_search}
cells=${PDK_ROOT:?PDK_ROOT must point at the process kits}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
read -r -a simulator <<< "${SIMULATOR:?SIMULATOR must hold the simulator command of $build/search.f}"

# Clock gate cell model from the kit
sources=(
  -v "$cells/sg13g2_udp.v"
  -v "$cells/sg13g2_stdcell.v"
  "$root/rtl/oxi_clock_gate.sv"
  "$root/rtl/oxi_lane.sv"
  "$root/rtl/oxi_min_select.sv"
  "$root/rtl/oxi_window.sv"
  "$root/rtl/oxi_block.sv"
  "$root/rtl/oxi_search_control.sv"
  "$root/rtl/oxi_search.sv"
  "$root/tests/unit/search_tb.sv"
)

# Runs by lane count: the frozen default and both ends of the range
declare -A runs=(
  [32]="+test=random|+test=flat|+test=periodic +phase=3|+test=restart +latency=3 +phase=5"
  [24]="+test=random +seed=7 +phase=1|+test=periodic +latency=4"
  [16]="+test=random +seed=11|+test=periodic +phase=6"
)

mkdir -p "$build"
for file in "${sources[@]}"; do
  if [ "$file" != -v ] && [ ! -f "$file" ]; then
    echo "FAIL: missing $file"
    exit 1
  fi
done
printf '%s\n' "${sources[@]}" > "$build/search.f"
failures=0

# Each run compiles the design at its lane count
for lanes in 32 24 16; do
  IFS='|' read -r -a plusargs <<< "${runs[$lanes]}"
  for arguments in "${plusargs[@]}"; do
    name="lanes_${lanes}$(echo "$arguments" | tr -d '+' | tr ' =' '_-')"
    log=$build/$name.log
    messages=$build/$name.messages.log
    # shellcheck disable=SC2086
    if "${simulator[@]}" -GLANES="$lanes" $arguments > "$log" 2> "$messages" \
      && [ "$(tail -n 1 "$log")" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|ERROR\|FATAL' "$log" "$messages"; then
      echo "PASS $name"
    else
      echo "FAIL $name, see $log"
      failures=$((failures + 1))
    fi
  done
done

if [ "$failures" -ne 0 ]; then
  echo "$failures unit runs failed"
  exit 1
fi
echo "all unit runs passed"
