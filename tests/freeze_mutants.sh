#!/usr/bin/env bash
# FREEZE mutants against the freeze runs
set -euo pipefail

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: tests/freeze_mutants.sh [MUTANT ...]"
  echo "Applies each tests/cases/freeze_*.sed to a copy of the RTL in rtl/ and requires at least"
  echo "one of the freeze runs to fail, and the unchanged copy to pass them all. Each run's"
  echo "pixel and register mismatches are counted. RUNS sets the cases (default freeze"
  echo "freeze_update freeze_resets), RTL_DIR the RTL (default rtl), DESIGN_JSON the design"
  echo "description (default design.json), WORK the scratch folder (default build/freeze_mutants)."
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
source_rtl=${RTL_DIR:-rtl}
design=${DESIGN_JSON:-design.json}
work=${WORK:-build/freeze_mutants}
read -r -a runs <<< "${RUNS:-freeze freeze_update freeze_resets}"

# Refuse to run without the RTL that has FREEZE
if [ ! -f "$source_rtl/ltm.sv" ] || ! grep -q "freeze" "$source_rtl/ltm_regs.sv"; then
  echo "freeze_mutants: no RTL with FREEZE in $source_rtl" >&2
  exit 1
fi
for run in "${runs[@]}"; do
  if [ ! -f "tests/cases/$run/stim.txt" ]; then
    echo "freeze_mutants: tests/cases/$run is missing, run make cases" >&2
    exit 1
  fi
done
mkdir -p "$work"
work=$(cd "$work" && pwd)
echo "freeze_mutants: $design with the RTL in $source_rtl, runs ${runs[*]}"

# mutant, file it changes
mutants=(
  "control|"
  "freeze_write_never|ltm_regs.sv"
  "freeze_write_always|ltm_regs.sv"
  "freeze_write_while_pending|ltm_regs.sv"
  "freeze_reset_lost|ltm_regs.sv"
  "freeze_ctrl_read_0|ltm_regs.sv"
  "freeze_ctrl_read_1|ltm_regs.sv"
  "freeze_status_frozen_0|ltm_regs.sv"
  "freeze_status_frozen_1|ltm_regs.sv"
  "freeze_status_snapshot_bit|ltm_cfg_cdc.sv"
  "freeze_status_shows_enable|ltm_frame.sv"
  "freeze_copy_step_dropped|ltm_frame.sv"
  "freeze_copy_step_inverted|ltm_frame.sv"
  "freeze_copy_step_closed|ltm_frame.sv"
  "freeze_copy_in_solve|ltm_frame.sv"
  "freeze_derive_dropped|ltm_frame.sv"
  "freeze_derive_inverted|ltm_frame.sv"
  "freeze_core_copy_0|ltm_cfg_cdc.sv"
  "freeze_core_copy_1|ltm_cfg_cdc.sv"
  "freeze_core_reset_kept|ltm_cfg_cdc.sv"
  "freeze_cfg_reset_reaches_core|ltm_cfg_cdc.sv"
  "freeze_id_revision_bit0|ltm_regs.sv"
  "freeze_id_revision_bit1|ltm_regs.sv"
)

# Check that every script in tests/cases has an entry
for script in tests/cases/freeze_*.sed; do
  name=$(basename "$script" .sed)
  if ! printf '%s\n' "${mutants[@]}" | grep -q "^$name|"; then
    echo "freeze_mutants: $script has no entry in this script" >&2
    exit 1
  fi
done

killed=0
missed=0
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file <<< "$entry"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  echo "== $name"

  # Copy the RTL, the bench and a design description that reads the copy
  copy="$work/$name"
  rm -rf "$copy"
  mkdir -p "$copy/scripts" "$copy/tests"
  cp -r "$source_rtl" "$copy/rtl"
  if [ -d rtl/macro_models ] && [ ! -d "$copy/rtl/macro_models" ]; then
    cp -r rtl/macro_models "$copy/rtl/"
  fi
  cp -r tb "$copy/"
  cp scripts/run_bench.sh "$copy/scripts/"
  ln -s "$root/tests/cases" "$copy/tests/cases"
  python3 - "$design" "$copy/design.json" <<'EOF'
import json, os, sys
design = json.load(open(sys.argv[1]))
design["files"] = ["rtl/" + os.path.basename(path) for path in design["files"]]
json.dump(design, open(sys.argv[2], "w"), indent=2)
EOF

  # Apply the change, and make sure that every command took
  verdict=""
  if [ "$name" != control ]; then
    script="tests/cases/$name.sed"
    wanted=$(grep -cv '^#\|^ *$' "$script")
    sed -i -f "$script" "$copy/rtl/$file"
    changed=$(diff "$source_rtl/$file" "$copy/rtl/$file" | grep -c '^>' || true)
    if [ "$changed" -ne "$wanted" ]; then
      verdict="the script changed $changed lines of $file, expected $wanted"
    fi
  fi

  # Replay the freeze runs
  # Each run goes on after a mismatch, so that the log shows whether any
  # pixel differs and not only the first wrong read.
  if [ -z "$verdict" ]; then
    status=0
    (cd "$copy" && DESIGN_JSON=design.json BENCH_OUT=build/bench BENCH_JOBS=3 BENCH_PLUSARGS="+max_errors=1000" \
      scripts/run_bench.sh "${runs[@]}") > "$copy/bench.txt" 2>&1 || status=$?
    failed_runs=0
    for run in "${runs[@]}"; do
      log="$copy/build/bench/run.case=$run.log"
      result=$(grep -E "^(PASS|FAIL) +case=$run " "$copy/bench.txt" | awk '{print $1}' || true)
      if [ -z "$result" ] || [ ! -f "$log" ]; then
        printf '   %-14s no result, see %s\n' "$run" "$copy/bench.txt"
        verdict="the bench did not run"
        continue
      fi
      if [ "$result" = PASS ]; then
        printf '   %-14s PASS\n' "$run"
        continue
      fi
      failed_runs=$(( failed_runs + 1 ))
      pixels=$(grep -ac 'ERROR output pixel' "$log" || true)
      reads=$(grep -ac 'ERROR read of' "$log" || true)
      others=$(( $(grep -ac 'ERROR ' "$log" || true) - pixels - reads ))
      first=$(grep -a -m 1 -E 'ERROR |BENCH FAIL' "$log" | sed 's/^ *[0-9.]* ns  //' | cut -c1-150)
      printf '   %-14s FAIL  %s pixel, %s register, %s other mismatches; first: %s\n' \
        "$run" "$pixels" "$reads" "$others" "$first"
    done
    if [ -n "$verdict" ]; then
      :
    elif [ "$name" = control ]; then
      [ "$status" -eq 0 ] && [ "$failed_runs" -eq 0 ] || verdict="the unchanged RTL failed"
    elif [ "$failed_runs" -eq 0 ]; then
      verdict="the mutant survived every run"
    fi
  fi

  if [ -z "$verdict" ]; then
    echo "   ok"
    killed=$(( killed + 1 ))
  else
    echo "   MISS: $verdict"
    missed=$(( missed + 1 ))
  fi
done

echo "$killed passed, $missed failed"
[ "$missed" -eq 0 ] && [ "$killed" -gt 0 ]
