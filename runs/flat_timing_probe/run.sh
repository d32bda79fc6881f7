#!/bin/bash
# Flat timing probe of runs/flat_timing_probe.rst: checks/flat_timing.tcl,
# unchanged, run through probe.tcl, which adds DELAY ps to the clock buffer
# that drives u_bank0's clock pin alone before the SDC is read.
# usage: runs/flat_timing_probe/run.sh BUILD MODE CORNER DELAY SCRATCH
#   BUILD    a build folder with the sign-off runs of all three levels
#   SCRATCH  an empty folder of your own; the check and the wrapper are
#            copied there, and the log goes to SCRATCH/MODE_CORNER_xDELAY.log
set -euo pipefail
repo=$(cd "$(dirname "$0")/../.." && pwd)
build=$(cd "$1" && pwd); mode=$2; corner=$3; delay=$4; scratch=$5
mkdir -p "$scratch/checks"
cp "$repo/checks/flat_timing.tcl" "$scratch/checks/"
cp "$repo/runs/flat_timing_probe/probe.tcl" "$scratch/"
cd "$scratch"
status=0
env FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} PROBE_DELAY=$delay FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_SDC=$repo/flow/tru_top/tru_top.sdc \
  FLAT_NETLISTS="$build/signoff/tru_top/layout/final.v $build/signoff/tru_tx/layout/final.v $build/signoff/tru_bank/layout/final.v" \
  FLAT_SPEF="tru_top=$build/signoff/tru_top/parasitics/$corner.spef tru_tx=$build/signoff/tru_tx/parasitics/$corner.spef tru_bank=$build/signoff/tru_bank/parasitics/$corner.spef" \
  sta -no_splash -threads 4 -exit probe.tcl > ${mode}_${corner}_x${delay}.log 2>&1 || status=$?
echo "flat timing exit status $status" >> ${mode}_${corner}_x${delay}.log
