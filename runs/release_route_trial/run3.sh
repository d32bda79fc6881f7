#!/bin/bash
# Runs eco/held_route.tcl and eco/release_route.tcl as route_signal_nets
# does, on the DEF given (from prep.tcl), into /tmp/np/hr/DIR.
# $1 = held def, $2 = out dir
P=/opt/orfs/flow/platforms/asap7
D=/tmp/np/hr/$2; mkdir -p $D
export PROJECT_DIR=/work/main TECH_LEF=$P/lef/asap7_tech_1x_201209.lef SC_LEF=$P/lef/asap7sc7p5t_28_R_1x_220121a.lef ADDITIONAL_LEFS="" \
  HELD_DEF=$1 HELD_GUIDES=/tmp/np/hr/pre.guide HELD_OUT=$D/out.def RELEASE_DEF=$D/release.def NUM_CORES=2 \
  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M2 REPORTS_DIR=$D LOG_DIR=$D
RUN_LOG_NAME_STEM=held openroad -no_splash -exit -threads 2 /work/main/eco/held_route.tcl > $D/held.log 2>&1; echo "held rc=$?"
cp $D/out.def $D/out_held.def
RUN_LOG_NAME_STEM=release openroad -no_splash -exit -threads 2 /work/main/eco/release_route.tcl > $D/release.log 2>&1; echo "release rc=$?"
grep -h '^ECO' $D/held.log $D/release.log
