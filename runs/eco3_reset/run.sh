#!/bin/bash
# Run removal.tcl on release 2.2's partition at the fast and slow corners, from the project's root
# Usage: runs/eco3_reset/run.sh [net ...]   (nets to try as the tap's source, e.g. net2132)
# REMOVAL_SOURCE names the database in the partition's eco3 results (6_final, or 6_2_round4_input for
# round 3's layout) and REMOVAL_SIGNOFF the sign-off run whose parasitics go with it.
set -euo pipefail
root=$(pwd)
for corner in fast slow; do
    make -s -j1 -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG=$root/flow/fec_channel_quad/config.mk \
      WORK_HOME=$root/build/flow/fec_channel_quad NUM_CORES=2 FLOW_VARIANT=eco3 run \
      RUN_SCRIPT=$root/runs/eco3_reset/removal.tcl RUN_LOG_NAME_STEM=removal_${REMOVAL_SOURCE:-6_final}_$corner FEC_VIEW_SOURCE=${REMOVAL_SOURCE:-6_final} \
      FEC_VIEW_SPEF_DIR=$root/${REMOVAL_SIGNOFF:-build/signoff/fec_channel_quad_eco3.parasitics}/parasitics CORNERS=$corner \
      REMOVAL_TRIES="$*" | grep "^removal"
done
