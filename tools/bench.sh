#!/bin/bash
# usage: tools/bench.sh [build folder]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/testbench}
seed=${BENCH_SEED:-1}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$build"
build=$(realpath "$build")

design() {
  python3 -c "import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[int(key) if key.isdigit() else key]
print('\n'.join(str(item) for item in value) if isinstance(value, list) else value)" "$root/design.json" "$@"
}

# sources: kit cells for the clock gates, SRAM models, RTL, then the bench
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale $(design bench timescale)"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for model in "$root"/tb/models/*.sv; do echo "$model"; done
  design inc | sed "s|^|+incdir+$root/|"
  design bench inc | sed "s|^|+incdir+$root/|"
  design files | sed "s|^|$root/|"
  design bench files | sed "s|^|$root/|"
} > "$build/files.f"

top=$(design bench top)
period=$(design clocks 0 period_ns)
mapfile -t runs < <(design bench plusargs)

# every run from the project's root, judged by its exit code and its last verdict line
passed=0
failed=0
cd "$root"
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  # shellcheck disable=SC2086
  poppy sim -f "$build/files.f" --top "$top" --seed "$seed" $run "+period_ns=$period" > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^BENCH (PASS|FAIL)$" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (exit $status), log $log"
    grep -m 5 -i "error" "$log"
  fi
done

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
