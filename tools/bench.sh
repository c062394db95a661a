#!/bin/bash
# usage: tools/bench.sh [--plant] [build folder]
set -uo pipefail

plant_mode=0
if [ "${1:-}" = "--plant" ]; then
  plant_mode=1
  shift
fi
root=$(cd "$(dirname "$0")/.." && pwd)
# a patched copy of rtl/, model/, tb/ and tests/ with its own design.json, where SOURCE_ROOT names one
sources=$(realpath "${SOURCE_ROOT:-$root}")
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
print('\n'.join(str(item) for item in value) if isinstance(value, list) else value)" "$sources/design.json" "$@"
}

# sources: kit cells for the clock gates, SRAM models, RTL, the bench, then its internal assertions
{
  echo "-DFUNCTIONAL"
  echo "-DUNIT_DELAY="
  echo "--timescale $(design bench timescale)"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
  for model in "$sources"/tb/models/*.sv; do echo "$model"; done
  design inc | sed "s|^|+incdir+$sources/|"
  design bench inc | sed "s|^|+incdir+$sources/|"
  design files | sed "s|^|$sources/|"
  design bench files | sed "s|^|$sources/|"
  echo "$sources/tb/tracking_engine_assertions.sv"
} > "$build/files.f"

top=$(design bench top)
period=$(design clocks 0 period_ns)
mapfile -t runs < <(design bench plusargs)

passed=0
failed=0
cd "$root"

# planted violations: each run must fail, and its first error must be the planted assertion's
if [ "$plant_mode" -eq 1 ]; then
  while IFS=";" read -r plant run message; do
    run=$(echo "$run" | xargs)
    message=$(echo "$message" | xargs)
    log="$build/plant_$plant.log"
    # shellcheck disable=SC2086
    poppy sim -f "$build/files.f" +define+PLANT --top "$top" --seed "$seed" $run "+plant=$plant" "+period_ns=$period" \
      < /dev/null > "$log" 2>&1
    status=$?
    first=$(grep -m 1 "ERROR" "$log")
    if [ "$status" -ne 0 ] && [[ "$first" == *"$message"* ]]; then
      passed=$((passed + 1))
      echo "caught $plant ($run, exit $status): $first"
    else
      failed=$((failed + 1))
      echo "MISSED $plant ($run, exit $status), log $log"
      [ -n "$first" ] && echo "$first"
    fi
  done < "$sources/tests/cases/assertion_plants.txt"
  echo "plants: $passed caught, $failed missed"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
  exit
fi

# every run from the project's root, judged by its exit code and its last verdict line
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
