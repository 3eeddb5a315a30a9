#!/bin/bash
# Four-state reset simulation

set -o pipefail
rtl=${1:-rtl}
build=${2:-build/checks/xprop}
mkdir -p "$build"

# Collect the sources, package first
if [ ! -f "$rtl/rrb_secded_pkg.sv" ]; then
  echo "XPROP FAIL: no $rtl/rrb_secded_pkg.sv"
  exit 1
fi
sources=("$rtl/rrb_secded_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" != "$rtl/rrb_secded_pkg.sv" ] && sources+=("$file")
done
sources+=(tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tests/xprop/ICGx2_ASAP7_75t_R.v tests/xprop/xprop_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "XPROP FAIL: $file is missing"
    exit 1
  fi
done

# Compile
echo "xprop: compiling ${#sources[@]} files from $rtl with Icarus"
if ! iverilog -g2012 -s xprop_tb -o "$build/xprop.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  tail -n 20 "$build/compile.log"
  echo "XPROP FAIL: iverilog could not compile the RTL (log $build/compile.log)"
  exit 1
fi

# Run
vvp -n "$build/xprop.vvp" 2>&1 | tee "$build/run.log"
status=$?
if [ $status -ne 0 ]; then
  echo "XPROP FAIL: vvp exited with $status"
  exit 1
fi
if grep -q '^XPROP PASS' "$build/run.log" && ! grep -q 'FAIL' "$build/run.log"; then
  exit 0
fi
grep -q '^XPROP FAIL' "$build/run.log" || echo "XPROP FAIL: the bench gave no verdict"
exit 1
