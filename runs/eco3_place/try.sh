#!/bin/bash
# Place the new cells of release 2.2's ECO 3 plan by one method and judge the placement
# Usage, from the project's root after make eco3q-channel has written the plan:
#   bash runs/eco3_place/try.sh runs/eco3_place/method_mean.tcl mean
#   GPL_DENSITY=0.7 bash runs/eco3_place/try.sh runs/eco3_place/method_global.tcl global70
# The judgement (JUDGE lines) goes to NAME.log in the current folder. Nothing is written to the build.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$PWD
results=$root/build/flow/fec_channel_quad/results/ihp-sg13g2/fec_channel/eco3
make -j1 -C "$FLOW_HOME" DESIGN_CONFIG=$root/flow/fec_channel_quad/config.mk WORK_HOME=$root/build/flow/fec_channel_quad \
  NUM_CORES=4 FLOW_VARIANT=eco3 run RUN_SCRIPT=$here/judge.tcl RUN_LOG_NAME_STEM=try_$2 FEC_ECO_INPUT=6_0_frozen \
  FEC_ECO_PLAN=$results/6_0_functional.plan FEC_ECO_CLOCK_PREFIX=eco_restart_ FEC_ECO_TAP_PREFIX=eco_restart_tap_ \
  PLACE_METHOD=$root/$1 GPL_DENSITY=${GPL_DENSITY:-0.8} > $2.log 2>&1
grep JUDGE $2.log
