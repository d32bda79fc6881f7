#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

# TOOLS AND MODELS
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
# Older Icarus releases leave the delayed signals of the kit's timing checks
# undriven, which turns every flop and clock gate of a netlist into X.
version=$(iverilog -V 2>&1 | sed -n '1s/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "iverilog $(command -v iverilog) is not version 13 or later"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
cell_dir=$FLOW_HOME/platforms/asap7/verilog/stdcell
cell_files=(
  "$cell_dir/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$cell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
for file in "${cell_files[@]}" design.json tb/tru_xcheck_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done
macro_files=(macros/*.sv)
[ -f "${macro_files[0]}" ] || fail "no macro models in macros/"

# NETLISTS
# Each file given on the command line stands in for the RTL of every module
# that it defines, so a partition's netlist runs inside the top's RTL.
replaced=()
for netlist in "$@"; do
  [ -f "$netlist" ] || fail "missing $netlist"
  modules=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$netlist")
  [ -n "$modules" ] || fail "$netlist defines no module"
  replaced+=($modules)
done

if [ $# -eq 0 ]; then
  run=rtl
else
  run=with_$(IFS=_; echo "${replaced[*]}")
  if [ ${#run} -gt 80 ]; then
    run=with_${replaced[0]}_$(echo "${replaced[*]}" | md5sum | cut -c1-8)
  fi
fi
out=build/checks/xcheck/$run
rm -rf "$out"
mkdir -p "$out"

# RTL
rtl_files=()
while read -r file; do
  [ -f "$file" ] || fail "missing $file"
  module=$(basename "$file" .sv)
  if [[ " ${replaced[*]} " != *" $module "* ]]; then
    rtl_files+=("$file")
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files listed in design.json"

# CELL MODELS
# The kit models only the RVT cells. A netlist also holds LVT and SLVT cells
# of the same function, so renamed copies are made in the build directory.
library_files=("${cell_files[@]}")
if [ $# -gt 0 ]; then
  for flavor in L SL; do
    for file in "${cell_files[@]}"; do
      copy=$out/cells/$(basename "$file" .v)_$flavor.v
      mkdir -p "$out/cells"
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" > "$copy"
      library_files+=("$copy")
    done
  done
fi

# BUILD AND RUN
# The package comes first, then the bench, so that the RTL takes the bench's
# time unit. Icarus skips the concurrent assertions, which the Verilator bench runs.
library_options=()
for file in "${library_files[@]}"; do
  library_options+=(-l "$file")
done
sources=("${rtl_files[0]}" tb/tru_xcheck_tb.sv "${rtl_files[@]:1}" "${macro_files[@]}" "$@")

if ! iverilog -g2012 -gsupported-assertions -s tru_xcheck_tb -o "$out/xcheck.vvp" "${sources[@]}" "${library_options[@]}" \
     > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | sed -n 1,40p || true
  fail "iverilog could not build the bench (see $out/compile.log)"
fi

status=0
timeout 900 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^XCHECK PASS' "$out/xcheck.log" || fail "no PASS line from the bench"
