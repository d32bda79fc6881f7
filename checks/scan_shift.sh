#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
cd "$root"

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: checks/scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST ...], each netlist a .v or an .odb"
level=$1
shift
case $level in
  tru_tx | tru_bank | tru_top) ;;
  *) fail "unknown level $level" ;;
esac

# TOOLS AND MODELS
for tool in iverilog vvp python3 timeout openroad; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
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
  "$cell_dir/empty.v"
)
for file in "${cell_files[@]}" tb/tru_scan_tb.sv checks/scan_chains.py; do
  [ -f "$file" ] || fail "missing $file"
done
macro_files=(macros/*.sv)
[ -f "${macro_files[0]}" ] || fail "no macro models in macros/"

out=build/checks/scan_shift/$level
rm -rf "$out"
mkdir -p "$out/netlists"

# NETLISTS
# A placed or routed database is written out as a netlist first, without the
# cells that have no signal pins (taps, fill and decaps).
cat > "$out/netlists/write.tcl" << 'EOF'
read_db $::env(SCAN_ODB)
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
EOF

netlists=()
for input in "$@"; do
  [ -f "$input" ] || fail "missing $input"
  case $input in
    *.v)
      netlists+=("$input")
      ;;
    *.odb)
      netlist=$out/netlists/${#netlists[@]}_$(basename "$input" .odb).v
      SCAN_ODB=$input SCAN_NETLIST=$netlist \
        openroad -no_splash -exit -threads 4 "$out/netlists/write.tcl" > "$netlist.log" 2>&1 \
        || fail "openroad could not write a netlist from $input (see $netlist.log)"
      [ -s "$netlist" ] || fail "openroad wrote no netlist from $input"
      netlists+=("$netlist")
      ;;
    *)
      fail "$input is neither a .v netlist nor an .odb database"
      ;;
  esac
  echo "netlist $input"
done
first_module=$(sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "${netlists[0]}" | head -1)
[ "$first_module" = "$level" ] || fail "${netlists[0]} defines ${first_module:-no module}, not $level"

# CHAINS
# Lengths and inversions come from tracing each scan_in port to its scan_out,
# through the partitions' own netlists at the top. The trace also writes the
# netlists that are simulated, with plain names on the scan flops, and the SDF
# that delays them.
python3 checks/scan_chains.py "${netlists[@]}" --out "$out" \
  || fail "the chains could not be traced from the netlist"
simulated=("$out"/renamed/*.v)
[ ${#simulated[@]} -eq ${#netlists[@]} ] || fail "the trace wrote ${#simulated[@]} netlists for ${#netlists[@]}"

# CELL MODELS
# The kit models only the RVT cells. The netlists also hold LVT and SLVT cells
# of the same function, so renamed copies are made in the build directory.
# empty.v gives the taps, fill and decaps that a flow's netlist may keep.
library_files=("${cell_files[@]}")
mkdir -p "$out/cells"
for flavor in L SL; do
  for file in "${cell_files[@]}"; do
    copy=$out/cells/$(basename "$file" .v)_$flavor.v
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file" > "$copy"
    library_files+=("$copy")
  done
done
library_options=()
for file in "${library_files[@]}"; do
  library_options+=(-l "$file")
done

# BUILD AND RUN
# Icarus warns that it skips the kit's timing checks, and that it cannot take
# the ifnone paths of the asynchronous flops; neither matters to the shift.
if ! iverilog -g2012 -gspecify -s tru_scan_tb -P "tru_scan_tb.LEVEL=\"$level\"" -o "$out/scan.vvp" \
     tb/tru_scan_tb.sv "${simulated[@]}" "${macro_files[@]}" "${library_options[@]}" \
     > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path\|Timing checks are not supported" "$out/compile.log" \
    | sed -n 1,40p || true
  fail "iverilog could not build the bench (see $out/compile.log)"
fi

status=0
timeout 10800 vvp -n "$out/scan.vvp" +sdf="$out/scan_flops.sdf" $(cat "$out/chains.args") \
  > "$out/scan.log" 2>&1 || status=$?
cat "$out/scan.log"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
if grep -q "^SDF ERROR\|^SDF WARNING" "$out/scan.log"; then
  fail "the SDF did not annotate every scan flop"
fi
grep -q "^SCAN SHIFT PASS $level" "$out/scan.log" || fail "no PASS line from the bench"
