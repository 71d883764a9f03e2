#!/usr/bin/env bash
# Testbench build and replay
set -euo pipefail

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: scripts/run_bench.sh [CASE ...]"
  echo "Replays every run of the design description (DESIGN_JSON, default design.json) and of"
  echo "BENCH_MORE_RUNS (one run per line), or the named cases. BENCH_PLUSARGS adds plusargs,"
  echo "BENCH_EXTRA more bench files, and BENCH_OUT sets the output folder (default build/bench)."
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN_JSON:-design.json}
out=${BENCH_OUT:-build/bench}
jobs=${BENCH_JOBS:-4}
mkdir -p "$out"

# Read the design description
if [ ! -f "$design" ]; then
  echo "run_bench: $design not found" >&2
  exit 1
fi
json() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
key = sys.argv[2]
if key == "files":
    print("\n".join(design["files"] + (design.get("verilog") or [])))
elif key == "bench_files":
    print("\n".join(bench["files"]))
elif key == "top":
    print(bench["top"])
elif key == "inc":
    print("\n".join("-I" + d for d in (design.get("inc") or []) + (bench.get("inc") or [])))
elif key == "defines":
    items = (design.get("defines") or []) + (bench.get("defines") or [])
    if isinstance(items, dict):
        items = ["%s=%s" % kv for kv in items.items()]
    print("\n".join("+define+" + d for d in items))
elif key == "timescale":
    print(bench.get("timescale") or "1ns/1ps")
elif key == "period":
    print(design["clocks"][0]["period_ns"])
elif key == "plusargs":
    print("\n".join(bench.get("plusargs") or []))
elif key == "macros":
    print("\n".join(design.get("macros") or []))
EOF
}
mapfile -t rtl_files < <(json files)
mapfile -t bench_files < <(json bench_files)

# Add the project's own bench files, which the sign-off bench does not take
for file in ${BENCH_EXTRA:-}; do
  bench_files+=("$file")
done
mapfile -t includes < <(json inc)
mapfile -t defines < <(json defines)
top=$(json top)
timescale=$(json timescale)
period=$(json period)

# Add simulation models for the macros and cells
# The kit's SRAM models OR each write into the old word, so a corrected copy
# is made of any macro that the project has no model of.
shopt -s nullglob
models=(rtl/macro_models/*.v)
shopt -u nullglob
mapfile -t macros < <(json macros)
for macro in "${macros[@]}"; do
  if grep -qs "module $macro\b" "${rtl_files[@]}" "${models[@]}"; then
    continue
  fi
  kit_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/$macro.v
  sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$kit_model" > "$out/$macro.v"
  if ! grep -q "<= wd_in;" "$out/$macro.v"; then
    echo "run_bench: could not correct the write of $kit_model" >&2
    exit 1
  fi
  models+=("$out/$macro.v")
done
if ! grep -qs "module ICGx1_ASAP7_75t_L" "${rtl_files[@]}" "${models[@]}"; then
  models+=(tb/ICGx1_ASAP7_75t_L.v)
fi

# Build the bench once
echo "building $top"
start=$(date +%s)
if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
    --timescale "$timescale" -j 4 --top-module "$top" -Mdir "$out/obj" -o bench \
    "${includes[@]}" "${defines[@]}" "${models[@]}" "${rtl_files[@]}" "${bench_files[@]}" \
    > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" >&2 || tail -20 "$out/build.log" >&2
  echo "run_bench: build failed, see $out/build.log" >&2
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Choose the runs
runs=()
if [ $# -eq 0 ]; then
  mapfile -t runs < <(json plusargs)
  if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench: $design lists no runs" >&2
    exit 1
  fi
  if [ -n "${BENCH_MORE_RUNS:-}" ]; then
    mapfile -t -O "${#runs[@]}" runs <<< "$BENCH_MORE_RUNS"
  fi
else
  mapfile -t listed < <(json plusargs)
  for name in "$@"; do
    found=""
    for entry in "${listed[@]}"; do
      if [[ " $entry " == *" +case=$name "* ]]; then
        runs+=("$entry")
        found=1
      fi
    done
    [ -n "$found" ] || runs+=("+case=$name")
  done
fi

# Judge one run from its log the way sign-off does
judge() {
  local log=$1 code=$2
  local body
  body=$(sed '/^- .*Verilog \$finish/,$d; /^- S i m u l a t i o n/,$d' "$log")
  if grep -aq "BENCH FAIL" "$log"; then
    grep -a -m 1 -o "BENCH FAIL.*" "$log"
  elif grep -aq "%Error\|%Fatal" "$log"; then
    grep -a -m 1 "%Error\|%Fatal" "$log"
  elif [ "$code" -ne 0 ]; then
    echo "exit code $code"
  elif [ "$(grep -v '^FIGURE \|^ *$' <<< "$body" | tail -n 1)" != "BENCH PASS" ]; then
    echo "last line is not BENCH PASS"
  fi
}

# Replay one run
replay() {
  local plusargs=$1
  local name log code seconds reason start
  name=$(sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.=,-]/_/g' <<< "$plusargs")
  log="$out/run.$name.log"
  start=$(date +%s%3N)
  code=0
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" $plusargs ${BENCH_PLUSARGS:-} "+period_ns=$period" > "$log" 2>&1 || code=$?
  seconds=$(( $(date +%s%3N) - start ))
  seconds="$(( seconds / 1000 )).$(( seconds % 1000 / 100 ))"
  reason=$(judge "$log" "$code")
  if [ -z "$reason" ]; then
    printf 'PASS  %-30s %5s s  %s\n' "$name" "$seconds" "$(grep '^FIGURE' "$log" | sort -u | cut -d' ' -f2,3 | tr '\n' ' ')"
  else
    printf 'FAIL  %-30s %5s s  %s (%s)\n' "$name" "$seconds" "$reason" "$log"
  fi
}
export -f replay judge
export out period

# Replay the runs side by side
echo "replaying ${#runs[@]} runs"
printf '%s\n' "${runs[@]}" | xargs -P "$jobs" -I {} bash -c 'replay "$1"' _ {} | tee "$out/results.txt"
passed=$(grep -c '^PASS' "$out/results.txt" || true)
failed=$(( ${#runs[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
