#!/usr/bin/env bash
# Four-state reset check of fwu_top in Icarus, on the RTL or on a patched copy: reset_xcheck.sh [PATCH]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/reset
patch=${1:-}

fail() {
  echo "FAIL reset_xcheck: $*"
  exit 1
}

for tool in iverilog vvp timeout patch; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
version=$(iverilog -V 2>&1 | sed -nE '1s/.*version ([0-9]+).*/\1/p')
(( ${version:-0} >= 13 )) || fail "Icarus 13 or later is needed, $(command -v iverilog) is $(iverilog -V 2>&1 | head -1)"
rm -rf "$work"
mkdir -p "$work"
started=$SECONDS

# Sources
# A patch is applied to a copy of rtl/, so that the tree stays as it is.
rtl=$root/rtl
if [[ -n $patch ]]; then
  [[ -f $patch ]] || fail "no patch $patch"
  cp -r "$root/rtl" "$work/rtl"
  patch -s -p1 -d "$work" < "$patch" > "$work/patch.log" 2>&1 || fail "$patch does not apply, see $work/patch.log"
  rtl=$work/rtl
fi
[[ -f $rtl/fwu_pkg.sv ]] || fail "no $rtl/fwu_pkg.sv"
sources=("$rtl/fwu_pkg.sv")
for file in "$rtl"/*.sv; do
  [[ $file == */fwu_pkg.sv ]] || sources+=("$file")
done
sources+=("$root"/models/*.sv "$root/tests/reset_xcheck_tb.sv")

# Compile and run
iverilog -g2012 -s reset_xcheck_tb -o "$work/reset_xcheck.vvp" "${sources[@]}" > "$work/compile.log" 2>&1 \
  || fail "iverilog failed, see $work/compile.log"
timeout 120 vvp -n "$work/reset_xcheck.vvp" > "$work/simulation.log" 2>&1 \
  || fail "vvp failed or timed out, see $work/simulation.log"

grep -E '^unknown' "$work/simulation.log"
verdict=$(grep -E '^(PASS|FAIL) reset_xcheck' "$work/simulation.log" | tail -1)
[[ -n $verdict ]] || fail "no verdict in $work/simulation.log"
echo "$verdict, $((SECONDS - started)) s"
[[ $verdict == PASS* ]]
