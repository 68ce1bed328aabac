#!/usr/bin/env bash
# Ray engine testbench runner
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1
shopt -s nullglob

# Pick the cases
cases=()
if [ $# -eq 0 ]; then
  for file in tests/cases/*.case; do
    cases+=("$(basename "$file" .case)")
  done
else
  for name in "$@"; do
    cases+=("$(basename "$name" .case)")
  done
fi
if [ ${#cases[@]} -eq 0 ]; then
  echo "no cases found in tests/cases"
  exit 2
fi

# Collect sources, package first
sources=(rtl/re_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" != rtl/re_pkg.sv ] && sources+=("$file")
done
sources+=(sim/*.sv tb/*.sv)

# Build once
mkdir -p build/bench
echo "building testbench into build/bench"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
     --top-module ray_engine_tb --Mdir build/bench "${sources[@]}" \
     > build/bench/build.log 2>&1; then
  grep -m 20 '%Error' build/bench/build.log
  echo "build failed, see build/bench/build.log"
  exit 2
fi

# Run each case with a wall-clock limit. Verilator prints its own $finish and
# summary lines after the verdict, so the last BENCH line is reported rather
# than the last line of the log.
limit=${BENCH_TIME_LIMIT:-300}
passed=0
failed=0
for name in "${cases[@]}"; do
  log=build/bench/$name.log
  echo "running $name"
  timeout "$limit" build/bench/Vray_engine_tb "+test=$name" > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 124 ]; then
    verdict="BENCH FAIL no verdict within $limit s"
  elif [ -z "$verdict" ]; then
    verdict="BENCH FAIL exit status $status: $(tail -n 1 "$log")"
  fi
  echo "$name: $verdict"
  if [ "$verdict" = "BENCH PASS" ] && [ $status -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
