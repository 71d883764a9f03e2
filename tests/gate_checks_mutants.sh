#!/usr/bin/env bash
# Clock gate checks against broken gates
set -euo pipefail

if [ "${1:-}" = "-h" ] || [ "${1:-}" = "--help" ]; then
  echo "usage: tests/gate_checks_mutants.sh [CASE ...]"
  echo "Applies each tests/cases/gate_*.sed to a copy of the RTL that the design description lists"
  echo "(DESIGN_JSON, default design.json), and requires one bench run to fail with the message of"
  echo "the broken gate. WORK sets the scratch folder (default build/gate_checks)."
  exit 0
fi

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN_JSON:-design.json}
work=${WORK:-build/gate_checks}
if [ ! -f "$design" ]; then
  echo "gate_checks_mutants: $design not found" >&2
  exit 1
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)

# Find the folder of the RTL that the design description lists
# The cases name their files as rtl/NAME.sv, which stand for NAME.sv there.
rtl_dir=$(python3 -c 'import json, os, sys; print(os.path.dirname(json.load(open(sys.argv[1]))["files"][0]))' "$design")
if [ ! -d "$rtl_dir" ]; then
  echo "gate_checks_mutants: $rtl_dir not found" >&2
  exit 1
fi

# Find where the design keeps its block means and variances
statistics=$(python3 -c 'import json, sys; print("one" if "LTM_WIDE_STATS" in (json.load(open(sys.argv[1])).get("defines") or []) else "two")' "$design")
if [ "$statistics" = one ]; then
  echo "gate_checks_mutants: $design, block means and variances in one SRAM"
else
  echo "gate_checks_mutants: $design, block means and variances in two SRAMs"
fi

# case, files it changes, run, text of the expected failure, and the number
# of statistics SRAMs of the designs that it applies to
cases=(
  "control||errors||any"
  "control_workload||workload||any"
  "gate_multiplier_partial_open|rtl/ltm_stats_multiplier.sv|errors|clock gate u_stats.u_multiplier.u_partial_gate|any"
  "gate_staging_reset_closed|rtl/ltm_solver.sv|errors|clock gate u_solver.u_staging_gate|any"
  "gate_row_word0_open|rtl/ltm_solver_rows.sv|errors|clock gate u_solver.u_rows.g_word[0].u_gate|any"
  "gate_mean_open|rtl/ltm_sram_256x128.sv rtl/ltm.sv|errors|memory u_mean.u_ram: clk rose with ce_in|two"
  "gate_var_open|rtl/ltm_sram_256x128.sv rtl/ltm.sv|errors|memory u_var.u_ram: clk rose with ce_in|two"
  "gate_mv_open|rtl/ltm_sram_256x256.sv|errors|memory u_mv.u_ram: clk rose with ce_in|one"
  "gate_grid0_open|rtl/ltm_sram_256x128.sv rtl/ltm.sv|errors|memory u_grid0.u_ram: clk rose with ce_in|any"
  "gate_grid1_open|rtl/ltm_sram_256x128.sv rtl/ltm.sv|errors|memory u_grid1.u_ram: clk rose with ce_in|any"
  "gate_front_ce_open|rtl/ltm.sv|errors|memory u_grid0.u_ram: clk rose for no grid access|any"
  "gate_front_re_open|rtl/ltm_solver.sv|errors|memory u_grid0.u_ram: clk rose for no grid access|any"
  "gate_front_re_closed|rtl/ltm_solver.sv|workload|grid pair:|any"
  "gate_sums_read_open|rtl/ltm_rf_64x64.sv|errors|memory u_sums.u_rf: rclk|any"
  "gate_sums_write_open|rtl/ltm_rf_64x64.sv|errors|memory u_sums.u_rf: wclk|any"
  "gate_lbuf_read_open|rtl/ltm_rf_128x64.sv|errors|memory u_lbuf.u_rf: rclk|any"
  "gate_lbuf_write_open|rtl/ltm_rf_128x64.sv|errors|memory u_lbuf.u_rf: wclk|any"
  "gate_mac_result_closed|rtl/ltm_solver_mac.sv|errors|clock gate u_solver.u_mac.u_result_gate closed|any"
  "gate_row_word0_closed|rtl/ltm_solver_rows.sv|errors|clock gate u_solver.u_rows.g_word[1].u_gate opened|any"
  "gate_row_shift_closed|rtl/ltm_solver_rows.sv|errors|clock gate u_solver.u_rows.g_word[0].u_gate closed|any"
  "gate_regs_margin_reset_closed|rtl/ltm_regs.sv|errors|clock gate u_regs.u_margin_gate closed at cfg_clk edge|any"
)

# Check that every script in tests/cases has an entry
for script in tests/cases/gate_*.sed; do
  name=$(basename "$script" .sed)
  if ! printf '%s\n' "${cases[@]}" | grep -q "^$name|"; then
    echo "gate_checks_mutants: $script has no entry in this script" >&2
    exit 1
  fi
done

passed=0
failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r name files run expected applies <<< "$entry"
  if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
    continue
  fi
  if [ "$applies" != any ] && [ "$applies" != "$statistics" ]; then
    if [ "$applies" = one ]; then
      echo "== $name: skipped, it applies to designs with one statistics SRAM"
    else
      echo "== $name: skipped, it applies to designs with two statistics SRAMs"
    fi
    continue
  fi
  echo "== $name"

  # Copy the design and its bench
  copy="$work/$name"
  rm -rf "$copy"
  mkdir -p "$copy/scripts" "$copy/tests" "$copy/$rtl_dir"
  cp -r rtl tb "$copy/"
  cp "$design" "$copy/design.json"
  cp -r "$rtl_dir/." "$copy/$rtl_dir/"
  cp scripts/run_bench.sh "$copy/scripts/"
  ln -s "$root/tests/cases" "$copy/tests/cases"

  # Break the gate, and make sure that every substitution took
  verdict=""
  if [ -n "$files" ]; then
    script="tests/cases/$name.sed"
    wanted=$(grep -c '^s' "$script")
    changed=0
    for file in $files; do
      file="$rtl_dir/${file#rtl/}"
      sed -i -f "$script" "$copy/$file"
      changed=$(( changed + $(diff "$file" "$copy/$file" | grep -c '^<' || true) ))
    done
    if [ "$changed" -ne "$wanted" ]; then
      verdict="the script changed $changed lines of $files, expected $wanted"
    fi
  fi

  # Replay one run
  if [ -z "$verdict" ]; then
    status=0
    (cd "$copy" && DESIGN_JSON=design.json BENCH_OUT=build/bench BENCH_JOBS=1 BENCH_EXTRA=tb/ltm_gate_checks.sv \
      scripts/run_bench.sh "$run") > "$copy/bench.txt" 2>&1 || status=$?
    result=$(grep -E '^(PASS|FAIL) ' "$copy/bench.txt" || true)
    echo "   ${result:-no run result, see $copy/bench.txt}"
    if [ -z "$result" ]; then
      verdict="the bench did not run"
    elif [ -z "$files" ]; then
      [ "$status" -eq 0 ] || verdict="the unchanged design failed"
    elif [ "$status" -eq 0 ]; then
      verdict="the broken gate passed"
    elif ! grep -qF "BENCH FAIL $expected" <<< "$result"; then
      verdict="the run failed, but not with '$expected'"
    fi
  fi

  if [ -z "$verdict" ]; then
    echo "   ok"
    passed=$(( passed + 1 ))
  else
    echo "   MISS: $verdict"
    failed=$(( failed + 1 ))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
