#!/usr/bin/env bash
# Four-state reset check

set -u -o pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl_dir=$root/rtl
label=default
out_root=$root/build/reset_xcheck
defines=()
step_limit=60

usage() {
  echo "usage: $0 [--bad-input] [--rtl DIR] [--out DIR]"
  echo "  --bad-input  leave instr_valid unknown while idle; the check must report FAIL"
  echo "  --rtl DIR    check the RTL in DIR instead of rtl/"
  echo "  --out DIR    write the logs under DIR instead of build/reset_xcheck/"
}

fail() {
  echo "reset-xcheck: RESULT: FAIL ($*)"
  exit 1
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --bad-input)
      defines+=(-DXCHECK_BAD_INPUT)
      label=bad-input
      ;;
    --rtl)
      [ $# -ge 2 ] || { usage; fail "--rtl needs a directory"; }
      rtl_dir=$(cd "$2" 2>/dev/null && pwd) || fail "no RTL directory $2"
      shift
      ;;
    --out)
      [ $# -ge 2 ] || { usage; fail "--out needs a directory"; }
      out_root=$2
      shift
      ;;
    -h|--help)
      usage
      exit 0
      ;;
    *)
      usage
      fail "unknown option $1"
      ;;
  esac
  shift
done

if [ "$rtl_dir" != "$root/rtl" ]; then
  label=$label-$(basename "$rtl_dir")
fi
out_dir=$out_root/$label
mkdir -p "$out_dir" || fail "cannot create $out_dir"

# Check the tools and sources
for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
echo "reset-xcheck: $(iverilog -V 2>/dev/null | head -n 1)"

sources=("$rtl_dir/pea_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [ "$file" = "$rtl_dir/pea_pkg.sv" ] || sources+=("$file")
done
sources+=("$root/tests/models/sram_models.v" "$here/cell_models.v" "$here/pea_reset_xcheck_tb.sv")
for file in "${sources[@]}" "$rtl_dir/pea_slice.sv"; do
  [ -f "$file" ] || fail "missing $file"
done
echo "reset-xcheck: RTL from $rtl_dir (${#sources[@]} files with the models and testbench), output in $out_dir"

# Compile
echo "reset-xcheck: compiling${defines[*]:+ with ${defines[*]}}"
timeout $step_limit iverilog -g2012 "${defines[@]}" -s pea_reset_xcheck_tb -o "$out_dir/xcheck.vvp" "${sources[@]}" >"$out_dir/compile.log" 2>&1
status=$?

# Icarus widens the sensitivity of always_comb blocks with constant selects. The note is harmless and repeats for every instance, so it is counted, not printed.
notes=$(grep -c "sorry: constant selects in always_\* processes" "$out_dir/compile.log")
grep -v "sorry: constant selects in always_\* processes" "$out_dir/compile.log" | head -n 40
[ "$notes" -eq 0 ] || echo "reset-xcheck: $notes Icarus notes on constant selects in always_comb (sensitivity widened only), see $out_dir/compile.log"
[ $status -ne 124 ] || fail "compile took longer than $step_limit s"
[ $status -eq 0 ] || fail "compile error, see $out_dir/compile.log"

# Simulate
echo "reset-xcheck: simulating"
timeout $step_limit vvp -n "$out_dir/xcheck.vvp" 2>&1 | tee "$out_dir/run.log"
status=${PIPESTATUS[0]}
[ $status -ne 124 ] || fail "simulation took longer than $step_limit s"
[ $status -eq 0 ] || fail "vvp exited with $status"

# Read the result line
result=$(grep -E "^RESULT: (PASS|FAIL)" "$out_dir/run.log" | tail -n 1)
case $result in
  "RESULT: PASS")
    echo "reset-xcheck: RESULT: PASS"
    exit 0
    ;;
  "RESULT: FAIL"*)
    fail "unknown values or errors above, log in $out_dir/run.log"
    ;;
  *)
    fail "no result line in $out_dir/run.log"
    ;;
esac
