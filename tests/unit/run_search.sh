#!/usr/bin/env bash
# ============================================================================
# run_search.sh
# Builds and runs the motion search unit testbench
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_search}
cells=${PDK_ROOT:?PDK_ROOT must point at the process kits}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

sources=(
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
failures=0

for lanes in 32 24 16; do
  folder=$build/lanes_$lanes

  # Clock gate cell model from the kit
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module search_tb -GLANES="$lanes" \
    --Mdir "$folder" -o search_tb \
    -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
    "${sources[@]}" > "$folder.build.log" 2>&1 || {
      echo "FAIL lanes $lanes: build, see $folder.build.log"
      failures=$((failures + 1))
      continue
    }

  IFS='|' read -r -a plusargs <<< "${runs[$lanes]}"
  for arguments in "${plusargs[@]}"; do
    name="lanes_${lanes}$(echo "$arguments" | tr -d '+' | tr ' =' '_-')"
    log=$build/$name.log
    # shellcheck disable=SC2086
    # The simulator appends its own report after the bench's last line
    if "$folder/search_tb" $arguments > "$log" 2>&1 \
      && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ] \
      && ! grep -q 'BENCH FAIL\|ERROR\|%Error' "$log"; then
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
