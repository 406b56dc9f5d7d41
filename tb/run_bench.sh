#!/usr/bin/env bash
# Build vce_top_tb with Verilator and run every entry of tb/plusargs.txt.
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${BENCH_OUT:-$root/build/verif}
jobs=${BENCH_JOBS:-2}
cd "$root"

for tool in verilator python3; do
  command -v $tool > /dev/null || { echo "run_bench: $tool not found"; exit 1; }
done

mkdir -p "$out/logs"
python3 model/test_model.py || exit 1
python3 model/gen_cases.py > "$out/gen_cases.log" || { echo "run_bench: gen_cases failed"; exit 1; }
git diff --quiet -- tests/cases 2> /dev/null || echo "run_bench: note, tests/cases differ from the committed files"

sources=(rtl/common/vce_pkg.sv)
for file in rtl/common/*.sv; do
  [ "$file" = rtl/common/vce_pkg.sv ] || sources+=("$file")
done
sources+=(rtl/lane/*.sv rtl/top/*.sv sim/vce_bench_pkg.sv sim/*.v tb/vce_top_tb.sv)

start=$(date +%s.%N)
if ! verilator --binary --timing -j $jobs -Wno-fatal --top-module vce_top_tb \
    -Mdir "$out/obj" -o vce_top_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "run_bench: build failed"
  exit 1
fi
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# Runs marked +probe see inside vce_top through tb/vce_top_probe.sv. signoff's
# bench may not, so they have a build of their own and run on RTL only.
if grep -v '^\s*#' tb/plusargs.txt | grep -q -- '+probe'; then
  start=$(date +%s.%N)
  if ! verilator --binary --timing -j $jobs -Wno-fatal --top-module vce_top_probe \
      -Mdir "$out/obj_probe" -o vce_top_probe "${sources[@]}" tb/vce_top_probe.sv > "$out/build_probe.log" 2>&1; then
    grep -m 20 "%Error" "$out/build_probe.log"
    echo "run_bench: probe build failed"
    exit 1
  fi
  printf "probe build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"
fi

run_one() {
  local index=$1 args=$2 log=$out/logs/run$1.log t0 t1 last binary=$out/obj/vce_top_tb
  [[ " $args " == *" +probe "* ]] && binary=$out/obj_probe/vce_top_probe
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$binary" $args +period_ns=1 > "$log" 2>&1
  local rc=$?
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    printf "PASS %5.2f s  %s\n" "$(echo "$t1 - $t0" | bc)" "$args"
  else
    printf "FAIL %5.2f s  %s (rc %d, last line: %s)\n" "$(echo "$t1 - $t0" | bc)" "$args" $rc "$last"
  fi
}
export -f run_one
export out

total0=$(date +%s.%N)
grep -v '^\s*\(#\|$\)' tb/plusargs.txt | nl -w1 -s$'\t' |
  xargs -P $jobs -d '\n' -I{} bash -c 'run_one "$(cut -f1 <<< "{}")" "$(cut -f2- <<< "{}")"' |
  tee "$out/results.txt"
printf "runs %.1f s wall\n" "$(echo "$(date +%s.%N) - $total0" | bc)"

passed=$(grep -c '^PASS' "$out/results.txt")
failed=$(grep -c '^FAIL' "$out/results.txt")
[ $((passed + failed)) -gt 0 ] || { echo "run_bench: no run executed"; exit 1; }
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
