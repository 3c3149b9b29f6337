#!/usr/bin/env python3
"""RTL file list of a design file"""

import json
import os
import sys

SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CORES = {"1P": "RM_IHPSG13_1P_core_behavioral_bm_bist.v", "2P": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"}

# Print the RTL files, or with --models the kit's simulation models of the design's SRAMs
with open(sys.argv[1]) as handle:
    design = json.load(handle)
if "--models" in sys.argv[2:]:
    files = []
    for name in design.get("macros") or []:
        if not name.startswith("RM_IHPSG13_"):
            continue
        kind = name.split("_")[2]
        for model in (name + ".v", CORES[kind]):
            path = os.path.join(SRAM_MODELS, model)
            if path not in files:
                files.append(path)
else:
    files = design["files"]
print(" ".join(files))
