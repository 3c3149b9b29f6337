Runs
====

Every flow run and sign-off run of the design is listed below, grouped by
kind and in time order within each group. Times are UTC on 2026-12-22, except
the rows of release run 4 and later, whose times after midnight are on 2026-12-23. The time is
when the run ended. The commit names the source of the run.
Where a run was made on changes that landed in a later commit, the row says so.
The partition is ``fec_channel`` and the chip is ``clarion_fec``. Unless a row
says otherwise, timing is at the slow corner (1.08 V, 125 C) with 5% OCV
derates, 0.3 ns setup uncertainty and a 9.708 ns period. Placement rows use
ideal clocks and placement parasitics, so their hold figures are not final.

Figures marked (est.) are estimates. Every chip figure rests on the
partition's abstract and timing views. The chip's clock tree, routing, ECO and
sign-off rows, from chip full run 1 on, read the views written from the routed
partition after its ECO (``routed_views`` beside the partition's final
layout), which the chip's flow configuration and sign-off configuration name.
The chip's placement in the rebuild and the release runs reads them too. The
chip's synthesis, CI, the earlier placement rows (flow 2 to chip C) and the
chip trials marked (placed partition) read views written from the placed
partition. The SRAMs have their own Liberty views at every corner, so no
figure here rests on a typical-only SRAM model.

A dash means that the run did not measure the figure. WNS and TNS are in ns,
and overflow is that of the global router.
For the chip, the functional figure (scan_en held low) comes first, and the
flow view (scan_en free) follows in parentheses. A record is kept for each run
that decided something:

- ``first_flow_bringup.rst``: synthesis against the plan, outline and first
  placement (flow runs 1 to 5)
- ``channel_placed_timing.rst``: the depth fanout of the channel (runs A to G)
- ``chip_placed_timing.rst``: the RS decoder's load selects (chip runs 0 to C)
- ``channel_first_route.rst``: tree, routing, the first full sign-off run and
  the ECO rounds (full pass runs 1 to 8)
- ``fano_metric.rst``: the rate 3/4 metric and the lowering rule in the model
- ``path_window_yosys.rst``: the part-select that Yosys and Verilator read
  differently
- ``ci_profile.rst``: what each step of CI takes and what runs beside it
- ``release_2_1.rst``: release run 15 of release 2.1 and the trial builds of its spare base and ECO 2 before it
- ``eco3.rst``: ECO 3, its tests on the unpatched and patched sources, the cone rebuild by proved function, and release runs 16 and 17
- ``chip_first_route.rst``: the chip's tree, routing, GDS and first sign-off
  run (chip full runs 1 to 7)
- ``reset_gatesim.rst``: the gate-level faults from random starts and the
  reset change of 2f5d857
- ``channel_rebuild.rst``: the partition rebuilt from the frozen RTL and its
  scripted ECO rounds
- ``channel_density.rst``: the placement density map of the partition
- ``chip_third_pass.rst``: the chip from the frozen RTL, its clock tree's hold
  repair and its ECO rounds
- ``rtl_revision.rst``: the four findings after the RTL freeze and the failing
  tests that led to the RTL revision
- ``resync_erasure.rst``: the model study of the erasure span after a
  resynchronization
- ``idle_power.rst``: idle power per clock tree and the clock tree changes
- ``release_1_0.rst``: the release runs, the chain input trials and the
  partition signed off by release run 6
- ``correlation.rst``: the chip's ECO rounds against sign-off, and the
  partition's timing views against flat timing
- ``bench_time.rst``: the bench's runs shortened after release 1.1, per run
  before and after
- ``mutant_survivors.rst``: the survivors of the mutants check, the tests and
  proofs that answer them
- ``erase_ahead_study.rst``, ``erase_ahead_bench.rst``: the model study and
  the bench run of release 1.1's ECO
- ``release_1_1.rst``: release runs 10 and 11, the ECO's rounds and the chip
  on the ECO'd partition

.. csv-table:: Runs
   :header: "Run", "Time and commit", "Level", "Stage reached", "WNS", "TNS", "Hold", "Overflow", "DRC", "Area or cells", "Verdict or decision"
   :widths: 8, 10, 6, 8, 8, 8, 7, 6, 5, 12, 22

   "flow 1", "01:00, before 64f3a8b", "partition", "placement", "-7.888", "-1583.862", "-0.505", "0 (trial route)", "-", "10,287 synthesized, 11,601 placed", "Rows moved inside the outline. The depth path went back to the RTL."
   "flow 2", "01:05, before 64f3a8b", "chip", "placement", "-0.906 (-5.710) (est.)", "-16.762 (-100.647)", "+0.118", "-", "-", "12,268 synthesized", "Scan chains ordered by clock with lockup latches. Worst path in the RS locator."
   "flow 3", "01:25, before 64f3a8b", "partition", "clock tree (trial)", "0.00", "-", "+0.03", "-", "-", "158 hold buffers", "Clock scripts proven. SRAM clock pins moved to the register tree."
   "flow 4", "01:35, before 64f3a8b", "both", "placement", "partition -2.143, chip -2.271 (-3.315) (est.)", "-253.5, -99.4 (-744.1)", "-0.549, +0.125", "-", "-", "11,932 and 12,221 synthesized", "Early sign-off PARTIAL on both levels after the port entries were added."
   "flow 5", "01:50, 64f3a8b", "both", "placement", "partition -1.578, chip -1.947 (est.)", "-27.985, -156.232", "-0.558, +0.119", "-", "-", "13,538 partition cells", "Starting point of the timing runs. Floorplan script 39 passed."
   "timing A", "02:03, on 64f3a8b", "partition", "placement", "-5.140", "-231.980", "-0.554", "-", "-", "-", "Rejected. The window's jump reset was combinational."
   "timing B", "02:08, on 64f3a8b", "partition", "placement", "-1.507", "-28.477", "-0.549", "-", "-", "-", "Jump done taken from a register, kept."
   "timing C", "02:13, on 64f3a8b", "partition", "placement", "-2.048", "-41.781", "-0.544", "-", "-", "-", "Rejected. Depth copies as a shift still hang on the late step."
   "timing D", "02:13, on 64f3a8b", "partition", "placement", "+0.229", "0.000", "-0.543", "-", "-", "-", "Scratch. Showed that a setup repair at placement closes the rest."
   "timing E", "02:18, on 64f3a8b", "partition", "placement", "-0.610", "-8.591", "-0.540", "-", "-", "-", "Decided the RTL: last depth and last move in the window."
   "timing F", "02:18, on 64f3a8b", "partition", "placement", "+0.247", "0.000", "-0.540", "-", "-", "-", "Scratch. Run E with the repair pass."
   "timing G", "02:22, 34af2fa", "partition", "placement", "+0.247", "0.000", "-0.540", "-", "-", "13,613 placed, 65% of the outline", "Final. Repair pass in the flow."
   "chip 0", "02:30, bad244c", "chip", "placement", "-0.746 (-2.946) (est.)", "-12.883 (-152.594)", "+0.125", "-", "-", "2,979,838 um2 all levels", "Cause found in the RS decoder's load selects."
   "chip A", "02:56, on d6fc4e6", "chip", "placement", "+1.454 (-3.000) (est.)", "0.000 (-42.854)", "+0.120", "-", "-", "2,979,491 um2 all levels", "Decided the RTL: selects registered one cycle ahead."
   "chip B", "03:01, on d6fc4e6", "chip", "placement", "+1.184 (-0.628) (est.)", "0.000 (-1.786)", "+0.124", "-", "-", "13,149 cells", "Setup repair pass kept for the chip."
   "chip C", "03:14, b6c940d", "chip", "placement", "+1.572 (-0.472) (est.)", "0.000 (-1.048)", "+0.119", "-", "-", "13,322 cells, 2,981,197 um2", "Final. Left: scan_en to the partitions in shift mode."
   "chip full 1", "03:37, on b6c940d", "chip", "clock tree", "-2.768", "-", "-0.425", "-", "-", "1,334 hold buffers", "Rejected. Partition clock pins at the leaves, up to 2.7 ns late."
   "chip full 2", "03:42, on b6c940d", "chip", "clock tree", "-", "-", "-3.8 before repair", "-", "-", "-", "Partition clock pins fed from the root. Divider still late."
   "chip full 3", "03:45, on b6c940d", "chip", "clock tree", "-0.713 (-1.585)", "-2.5 (-612)", "-0.746", "-", "-", "16 hold buffers", "Kept. Divider also on the root."
   "chip full 4", "03:54, on b6c940d", "chip", "global route", "-0.654 (-1.525)", "-16.6 (-577)", "+0.041 (-0.434)", "0", "-", "422 diodes", "No overflow, detailed routing started."
   "chip full 5", "04:17, on b6c940d", "chip", "detailed route and fill", "-", "-", "-", "-", "0", "53,535 fillers", "Routed clean after eight iterations."
   "chip full 6", "04:26, on b6c940d", "chip", "GDS", "-", "-", "-", "-", "-", "die 2,698.92 um square", "GDS with pad ring, seal ring and fill, layout picture."
   "clarion_fec.full", "04:47, layout of b6c940d RTL", "chip", "sign-off", "-1.180", "-", "-0.225", "-", "density", "12,301 synthesized, 288,130 um2", "SIGNOFF FAIL, 19 passed, 11 failed, mutants open (chip_first_route.rst)."
   "full 1", "02:25, 34af2fa", "partition", "clock tree", "+0.10", "0.000", "+0.05", "-", "-", "163 hold buffers", "Tree at 2.17 to 2.38 ns, 0.21 ns spread."
   "full 2", "02:27, 34af2fa", "partition", "global route", "+0.03", "0.000", "+0.07", "0", "-", "598,928 um2, 67%", "No overflow, timing met, detailed routing started."
   "full 3", "02:44, 34af2fa", "partition", "detailed route and fill", "-", "-", "-", "-", "0", "598,961 um2, 15,324 fillers", "Routed clean after seven iterations."
   "full 4", "02:45, 34af2fa", "partition", "GDS", "-", "-", "-", "-", "-", "-", "GDS and the layout picture written."
   "full 5", "02:46, 34af2fa", "partition", "routed views", "+0.48", "-", "-", "-", "-", "-", "Routed timing views for the chip."
   "full 6", "02:59, 34af2fa", "partition", "sign-off (fec_channel.full)", "-0.0008", "-0.0008", "-0.0398 (fast)", "-", "0", "14,158 placed, 210,400 um2, 66.5%", "SIGNOFF FAIL, 21 passed and 8 failed."
   "full 7", "03:23, on b6c940d", "partition", "ECO round 1", "+0.096", "0.000", "+0.054", "-", "0", "5 hold buffers", "Capacitance on two SRAM outputs left, so a second round followed."
   "full 8", "03:27, on b6c940d", "partition", "ECO round 2", "+0.096", "0.000", "+0.054", "-", "0", "2 buffers, 5 hold buffers", "Kept. Sign-off now reads this database (fec_channel.full, second run)."
   "clarion_fec", "02:09, 79f86fe", "chip", "bench", "-", "-", "-", "-", "-", "-", "PARTIAL. Bench open, 10 of 11 runs pass, ring fails."
   "fec_channel.bench", "02:26, 34af2fa", "partition", "bench", "-", "-", "-", "-", "-", "-", "PARTIAL. Lock, design and bench pass, 11 of 11 runs."
   "clarion_fec.coverage", "02:28, 847b682", "chip", "coverage", "-", "-", "-", "-", "-", "-", "PARTIAL. Lines 99.41%, branches 98.33%, all pass."
   "fec_channel.coverage", "02:28, 847b682", "partition", "coverage", "-", "-", "-", "-", "-", "-", "PARTIAL. Lines 99.62%, branches 99.34%, all pass."
   "mutants, both levels", "before 02:35, 34af2fa", "both", "mutants", "-", "-", "-", "-", "-", "-", "Stopped. The workload run failed on the Yosys form with no mutant on (path_window_yosys.rst)."
   "fec_channel.early", "02:42, 66e77cd", "partition", "early checks", "-", "-", "-", "-", "-", "8,244 timed endpoints", "PARTIAL. sdc, constrained and exceptions pass."
   "clarion_fec.early", "02:42, 66e77cd", "chip", "early checks", "-", "-", "-", "-", "-", "9,030 timed endpoints", "PARTIAL. sdc, constrained and exceptions pass."
   "fec_channel.mutants", "02:50, 66e77cd", "partition", "mutants", "-", "-", "-", "-", "-", "-", "FAIL. 76.7% (23 of 30), control 65% (13 of 20)."
   "clarion_fec.bench", "02:57, d6fc4e6", "chip", "bench", "-", "-", "-", "-", "-", "-", "PARTIAL. Bench passes, 11 of 11 runs, 25.645 Mbit/s."
   "clarion_fec.bench2", "03:15, on d6fc4e6 (RS RTL of b6c940d)", "chip", "bench", "-", "-", "-", "-", "-", "-", "PARTIAL. Bench passes, 11 of 11 runs, 25.645 Mbit/s."
   "fec_channel.mutants", "03:33, b6c940d", "partition", "mutants", "-", "-", "-", "-", "-", "-", "PARTIAL, mutants pass. 90% (27 of 30), control 75% (15 of 20)."
   "clarion_fec.mutants", "03:37, b6c940d", "chip", "mutants", "-", "-", "-", "-", "-", "-", "FAIL. 80% (24 of 30, at least 85), control 70% (14 of 20) passes."
   "clarion_fec.coverage", "03:37, b6c940d", "chip", "coverage", "-", "-", "-", "-", "-", "-", "PARTIAL. Lines 99.48%, branches 98.20%, all pass."
   "fec_channel.full (second)", "03:38, ECO round 2 database", "partition", "sign-off", "+0.078", "0.000", "+0.045", "-", "0", "210,510 um2 of cells", "SIGNOFF FAIL, 27 passed. Failed gatesim and record."
   "clarion_fec.bench", "03:40, b6c940d", "chip", "bench", "-", "-", "-", "-", "-", "-", "PARTIAL. Bench passes, 11 of 11 runs, 25.645 Mbit/s."
   "fec_channel.full (third)", "03:52, ECO round 2 database", "partition", "sign-off", "+0.078", "0.000", "+0.045", "-", "0", "14,165 placed, 66.6% of the core", "SIGNOFF OPEN, 27 passed. Gate-level simulation and record open."
   "fec_channel.gatesim", "04:09, before 2f5d857", "partition", "gate-level simulation", "-", "-", "-", "-", "-", "-", "0 of 22 (reset_gatesim.rst)."
   "fec_channel.gatesim", "04:31, with the change of 2f5d857", "partition", "gate-level simulation", "-", "-", "-", "-", "-", "-", "22 of 22."
   "clarion_fec.gatesim", "04:41, layout of b6c940d RTL", "chip", "gate-level simulation", "-", "-", "-", "-", "-", "-", "21 of 22. Routed netlist, run idle, seed 1 keeps out_clk running."
   "clarion_fec.mutants", "04:52, 2f5d857", "chip", "mutants", "-", "-", "-", "-", "-", "-", "PARTIAL. 80% (24 of 30, at least 26), control 14 of 20 passes. Survivors listed as open."
   "fec_channel.final", "04:57, 2f5d857, ECO database", "partition", "sign-off with record", "+0.078", "0.000", "+0.045", "-", "0", "12,129 synthesized, 210,512 um2", "28 passed, mutants 27 of 30 and 15 of 20. Figures recorded in signoff.csv. Record failed only on its stale open row, removed in a900718."
   "clarion_fec.full2", "05:47, layout of 2f5d857", "chip", "sign-off", "-0.414 (output)", "-", "-0.188", "0", "0 (density after the Metal2 fill, clarion_fec.drc2)", "806,701 um of wire", "SIGNOFF FAIL, 18 passed; misses in tb/pending. Crossings, levels and register setup pass."
   "fec_channel", "05:26, a900718, ECO database", "partition", "sign-off", "+0.078", "0.000", "+0.045", "-", "0", "12,129 synthesized, 210,512 um2", "SIGNOFF PASS, 29 passed, recorded figures within 2%."
   "fec_channel.full (rebuild)", "13:15, 0c8cc88", "partition", "sign-off before the ECO", "-0.526", "-", "+0.025", "0", "0", "12,247 synthesized, 211,830 um2", "FAIL, 20 passed. scan_out driven twice before the ECO's edits (channel_rebuild.rst)."
   "fec_channel.eco (rebuild)", "14:32, a9f44b5 with the edits of 2f263cd", "partition", "sign-off of ECO round 1", "+0.173", "0.000", "+0.024", "-", "-", "-", "Slack passes, B_DOUT[16] 64.71 fF left for round 2."
   "fec_channel (rebuild)", "14:52, 2f263cd", "partition", "sign-off of ECO round 2", "+0.173", "0.000", "+0.065", "-", "0", "212,070 um2, 649,670 um of wire", "FAIL on the record only (power 13.128 mW against 12.781 recorded), 28 passed."
   "fec_channel.record", "15:15, 18c50f8", "partition", "sign-off with record", "+0.173", "0.000", "+0.065", "-", "0", "12,247 synthesized, 212,070 um2", "SIGNOFF PASS, 28 passed. Figures recorded in signoff.csv."
   "chip 3, first tree", "from 13:23, 0c8cc88", "chip", "clock tree", "-", "-", "-3.37 after repair", "-", "-", "1,309 hold cells", "Rejected. Clock wires timed as a lower metal, divided clocks ideal (chip_third_pass.rst)."
   "chip 3, second tree", "13:59 to 14:28, 59ea09c", "chip", "clock tree to detailed route", "+0.06 (flow)", "-", "+0.05 (flow)", "0", "0", "313 hold cells, 868,484 um of wire", "Kept. Routed clean."
   "clarion_fec.full (third pass)", "14:36, 59ea09c", "chip", "sign-off before the ECO", "-0.669", "-", "-2.738 (shift)", "-", "-", "-", "Slack and electrical fail. Shift round of the ECO had ideal clocks."
   "clarion_fec.round1", "15:50, a9d06d2", "chip", "sign-off of ECO round 1", "-0.116", "-", "-1.092", "-", "0", "46.10 mW", "FAIL, 26 passed. LVS, DRC, gatesim 24 of 24, mutants pass."
   "clarion_fec.round2", "16:23, a9d06d2", "chip", "sign-off of ECO round 2", "+0.104", "0.000", "-0.265 (shift)", "-", "0", "46.12 mW", "OPEN, 27 passed."
   "clarion_fec.record", "17:04, 31d60e2", "chip", "sign-off of ECO round 3 with record", "+0.049", "0.000", "+0.124", "-", "0", "12,254 synthesized, 311,494 um2, 910,309 um of wire", "FAIL on its stale record row only, 29 passed, routing open. Figures recorded."
   "clarion_fec", "17:33, layout of 31d60e2", "chip", "sign-off", "+0.049", "0.000", "+0.124", "-", "0", "the same layout", "SIGNOFF OPEN, 30 passed, routing open on the kit's bond pads. Record within its limits."
   "CI", "21:30 (2026-12-22), 5da5737", "both", "CI", "-", "-", "-", "-", "-", "-", "Passed in 21.4 minutes with an empty HOME, mutants and coverage pass on both levels."
   "chip trial 5879aa6", "22:52, 5879aa6", "chip", "clock tree (placed partition)", "0.00", "-3.9", "-1.51", "-", "-", "1,646 hold endpoints before repair", "Rejected. Input latch stretched the gated trees (release_1_0.rst)."
   "chip trial 721940c", "23:03, 721940c", "chip", "clock tree (placed partition)", "+0.05", "-", "+0.05", "-", "-", "23 hold buffers", "Kept for release run 4, which then failed port skew."
   "release run 3", "22:24 to 23:05, 5879aa6", "partition", "ECO round 1", "-0.465 before the ECO", "-", "-0.005", "-", "-", "-", "Stopped after the chip trial failed."
   "release run 4", "23:08 to 02:05, e5941a3", "both", "partition sign-off, chip sign-off before the ECO", "+0.221 (partition)", "0.000", "+0.054", "-", "-", "11.952 mW partition", "Partition FAIL on clocks (port skew 1.694 ns), chip clocks fail too."
   "release run 5", "00:18 to 01:30, 2700154", "partition", "sign-off", "+0.252", "0.000", "+0.059", "-", "-", "11.984 mW", "Partition FAIL on clocks (port skew 0.665 ns)."
   "chip trial e5bf66c", "01:45, e5bf66c", "chip", "clock tree (placed partition)", "+0.13", "-", "+0.05", "-", "-", "45 registers behind 17 leaf buffers", "Kept."
   "fec_channel (release run 6)", "02:53, e5bf66c", "partition", "sign-off with record", "+0.202", "0.000", "+0.061", "-", "0", "12,224 synthesized, 205,321 um2, 12.018 mW", "SIGNOFF PASS, 28 passed. Figures recorded in signoff.csv."
   "clarion_fec (release run 6)", "03:30, e5bf66c", "chip", "global route", "+0.102 (flow)", "-", "-0.932 (flow, scan_en paths)", "1 to 2 tracks after antenna repair", "-", "17,071 cells", "Stopped, GRT-0232 routing congestion in the east strip."
   "fec_channel (release run 7)", "06:46, c58e543", "partition", "sign-off with record", "+0.202", "0.000", "+0.061", "-", "0", "12,224 synthesized, 205,321 um2, 12.018 mW", "SIGNOFF PASS, 28 passed, the figures of release run 6."
   "clarion_fec.full (release run 7)", "07:40, c58e543", "chip", "sign-off before the ECO", "-1.361", "-", "-1.784 (shift)", "0", "-", "-", "Slack and electrical fail. Placement density 0.65 packed the east strip."
   "clarion_fec (release run 7)", "10:38, c58e543", "chip", "sign-off of ECO round 3 with record", "-0.274", "-2.242", "+0.061", "-", "0", "12,245 synthesized, 320,579 um2, 43.037 mW", "SIGNOFF FAIL, 26 passed; gatesim, slack, goals failed, routing open (release_1_0.rst)."
   "chip trial at density 0.5", "12:10, c58e543 with PLACE_DENSITY=0.5", "chip", "sign-off after ECO round 1 to 3", "+0.093", "0.000", "+0.150", "0", "0", "323 hold cells at global route", "Kept as the chip's placement density (7d946ee)."
   "gatesim idle seed 2 probe", "14:50, netlist of release run 7", "chip", "gate-level simulation", "-", "-", "-", "-", "-", "-", "Bench fault: out_clk rise at time 0 before reset. Fixed at 71df06c, seeds 1 to 5 pass."
   "CI", "15:42, 71df06c", "both", "CI", "-", "-", "-", "-", "-", "-", "Passed in 39 minutes with an empty HOME while release run 8 shared the machine."
   "fec_channel (release run 8)", "15:47, 71df06c", "partition", "sign-off with record", "+0.202", "0.000", "+0.061", "-", "0", "12,224 synthesized, 205,321 um2, 12.018 mW", "SIGNOFF PASS, 28 passed, the figures of release run 7."
   "clarion_fec.full (release run 8)", "16:25, 71df06c", "chip", "sign-off before the ECO", "-0.104", "-0.104", "-1.838", "0", "-", "die 2,698.92 um square", "Slack and electrical fail, as expected before the ECO."
   "clarion_fec (release run 8)", "17:30, 71df06c", "chip", "sign-off of ECO round 3 with record", "+0.053", "0.000", "+0.095", "-", "0", "12,245 synthesized, 310,482 um2, 43.263 mW", "SIGNOFF FAIL, 25 passed; electrical (one reset net, 509 fF) and three stale pending rows (release_1_0.rst)."
   "own checks (release run 8)", "18:12, 71df06c", "both", "project checks", "+0.053 (flat)", "0.000", "+0.061 (flat)", "-", "-", "idle 12.94%, IR 0.419% / 0.392%", "All pass: xcheck, scan, flat timing, buses, IR, idle power, floorplan, bonding, top layer, views."
   "ECO trial on release run 8", "18:00, 15aefea", "chip", "ECO round with repair_design, sign-off of slack and electrical", "+0.058", "0.000", "+0.095", "-", "-", "2 buffers, 3 nets rerouted", "Electrical passes. Not streamed or signed off in full."
   "fec_channel (release run 9)", "18:57, 7bcbc96", "partition", "sign-off with record", "+0.202", "0.000", "+0.061", "-", "0", "12,224 synthesized, 205,321 um2, 12.018 mW", "SIGNOFF PASS, 28 passed."
   "clarion_fec (release run 9)", "20:57, 7bcbc96", "chip", "sign-off of ECO round 3 with record", "+0.055", "0.000", "+0.095", "-", "0", "12,245 synthesized, 310,498 um2, 43.262 mW", "SIGNOFF OPEN, 29 passed, only the tool: row routing:top_layer open. Release 1.0."
   "own checks (release run 9)", "21:23, 7bcbc96", "both", "project checks", "+0.055 (flat)", "0.000", "+0.061 (flat)", "-", "-", "idle 12.94%, IR 0.419% / 0.392%", "All pass, make exit 0."
   "mutants on the new bench", "18:20, fe590e4", "both", "mutants and gatesim", "-", "-", "-", "-", "-", "-", "Partition 29/30 and 18/20, chip 28/30 and 17/20; gatesim passes on release run 8's netlists (mutant_survivors.rst)."
   "antenna areas trial", "01:55 (2026-12-24), 772025f on the layouts of a rebuild of deccc94", "both", "chip antenna check with the partition's pin areas", "-", "-", "-", "-", "-", "153 partition inputs judged", "PASS, note names only the two pad cells. Worst channel 1 scan_in, ratio 2,044 against 96,852 with the chip's diode (200 without)."
   "ir-levels on the voltage files", "02:00 (2026-12-24), 772025f on the same rebuild", "both", "project check", "-", "-", "-", "-", "-", "VDD 0.4187%, VSS 0.3921% over both levels", "PASS without the report's figures. IR_BREAK=1 fails 6 density items."
   "ECO trial on copies of release run 10's databases", "05:51 (2026-12-24), a77fd06 with stand-in pin slews, 4 threads", "partition", "functional ECO, two timing rounds, sign-off", "+0.2055", "0.000", "+0.0609", "-", "0", "387 added, 127 removed, 1 resized, 844 nets rerouted", "FAIL on record alone (no row yet for fec_channel_eco), 30 passed. Rounds within 1 ps of sign-off."
   "chip ECO trial on the same copies", "07:02 (2026-12-24), a77fd06, 4 jobs", "chip", "stream and sign-off without drc, gatesim and mutants, own checks", "+0.055", "0.000", "+0.095", "-", "-", "0 cells changed", "PARTIAL, 10 passed, routing open. Own checks pass but top-layer (DEF older than its database, fixed at d2894ab)."
   "fec_channel_eco.round1 (release run 10)", "05:58 (2026-12-24), a77fd06", "partition", "sign-off of the functional ECO", "+0.084", "0.000", "+0.0609", "-", "-", "15 fanout misses (10 against 8) on new cells", "Read by timing round 1: 15 cells added, input867 resized. Flow within 1.0 ps."
   "fec_channel_eco.round2 (release run 10)", "06:11 (2026-12-24), a77fd06", "partition", "sign-off of timing round 1", "+0.2055", "0.000", "+0.0609", "-", "-", "-", "Round 2 repaired nothing. Flow within 0.9 ps."
   "fec_channel_eco (release run 10)", "06:34 (2026-12-24), a77fd06", "partition", "sign-off with record", "+0.2055", "0.000", "+0.0609", "-", "0", "12,445 synthesized, 207,567 um2, 12.018 mW", "SIGNOFF PASS, 30 passed. Figures recorded."
   "clarion_fec_eco (release run 10)", "07:35 (2026-12-24), a77fd06", "chip", "sign-off with record on the ECO'd partition", "+0.055", "0.000", "+0.095", "-", "1 (M4Fil.h 24.957%)", "0 cells changed, 43.265 mW", "SIGNOFF FAIL, 29 passed; drc failed, routing open (release_1_1.rst)."
   "own checks (release run 10)", "08:04 (2026-12-24), a77fd06", "both", "project checks on the ECO's layouts", "+0.055 (flat)", "0.000", "+0.061 (flat)", "-", "-", "idle 12.95%, IR 0.429% / 0.392%", "All pass but top-layer (DEF date). make exit 2."
   "chip re-streamed (release run 10's databases)", "08:41 (2026-12-24), c73b865", "chip", "stream with the Metal4 fill, own checks", "-", "-", "-", "-", "-", "Metal4 29.6% in the window before the kit's fill, 50.95% global", "Own checks all pass, top-layer included (make exit 0)."
   "fec_channel_eco (on the shortened bench)", "09:50 (2026-12-24), da55780", "partition", "sign-off with record", "+0.2055", "0.000", "+0.0609", "-", "0", "same layout", "SIGNOFF FAIL, 29 passed; gatesim fails the pin reset-level check at seed 2 (pending)."
   "clarion_fec_eco (re-streamed)", "10:18 (2026-12-24), da55780", "chip", "sign-off with record", "+0.055", "0.000", "+0.095", "-", "0", "43.284 mW", "SIGNOFF FAIL, 29 passed; levels failed on the partition's report, routing open. DRC passes."
   "CI", "08:41 (2026-12-24), d4a14e2", "both", "CI", "-", "-", "-", "-", "-", "-", "Passed in 41 minutes with an empty HOME while sign-off runs shared the machine."
   "CI", "2026-12-24, 71c5ef8", "both", "CI", "-", "-", "-", "-", "-", "-", "Passed in 1,744 s (29 minutes) with an empty HOME on a clean checkout, no other run on the machine."
   "fec_channel_eco (release run 11)", "16:54 (2026-12-24), b91c7a6", "partition", "sign-off with record", "+0.2055", "0.000", "+0.0609", "-", "0", "12,445 synthesized, 387 added, 127 removed, 844 nets rerouted, 12.015 mW", "SIGNOFF PASS, 30 passed. Figures recorded."
   "clarion_fec_eco (release run 11)", "18:06 (2026-12-24), b91c7a6", "chip", "sign-off with record on the ECO'd partition", "+0.055", "0.000", "+0.095", "-", "0", "0 cells changed, 43.284 mW", "SIGNOFF OPEN, 30 passed; routing open on the tool: row alone. Not signed off."
   "quad partition, first floorplan", "20:52 (2026-12-24), e24d202, 8 threads", "fec_channel_quad", "synthesis to placement", "+0.166", "0.000", "-0.547 (ideal)", "-", "-", "12,448 cells synthesized, outline 1,043.04 x 876.96 um", "Path memory halo 0.26 um outside the outline (review Q7): floorplan redone at 1c27329."
   "quad partition", "21:59 (2026-12-24), 1c27329, 8 threads", "fec_channel_quad", "floorplan to GDS", "+0.008 (global route)", "-", "-", "0", "0 (router)", "13,611 cells placed, one chain of 1,395", "Routed clean in 30 minutes (quad_derivative.rst)."
   "fec_channel_quad.full", "22:00 (2026-12-24), 1c27329", "fec_channel_quad", "sign-off, routed", "-0.828", "-0.828", "-0.010", "-", "-", "slew 3.14 ns, SRAM outputs 71.9 fF", "FAIL: channel gate enable on weak drivers. Read by ECO round 1."
   "fec_channel_quad.eco", "22:53 (2026-12-24), bc4a034", "fec_channel_quad", "sign-off of ECO round 1", "+0.097", "0.000", "+0.084", "-", "-", "47 nets rerouted, 19 of 306 clock nets routed again", "FAIL on one SRAM output at 64.12 fF. Read by round 2."
   "fec_channel_quad.eco2", "23:00 (2026-12-24), bc4a034", "fec_channel_quad", "sign-off of ECO round 2", "+0.097", "0.000", "+0.084", "-", "-", "1 net rerouted, 9 clock nets routed again", "parasitics, slack and electrical pass."
   "fec_channel_quad", "00:24 (2026-12-25), 02d6ab9", "fec_channel_quad", "sign-off with record", "+0.097", "0.000", "+0.084", "-", "0", "12,445 synthesized, 11.752 mW, 34.193 Mbit/s", "SIGNOFF PASS, 28 passed. Figures recorded. Not release 2.0's run."
   "quad chip", "22:40 (2026-12-24), bc4a034, 8 threads", "clarion_fec_quad", "synthesis to global route", "+0.370 (global route)", "-", "+0.050", "0", "-", "13,337 chip cells, die 2,971.08 um, 51.3% over all levels", "Die derived from the first placement and fixed."
   "clarion_fec_quad.full1", "23:30 (2026-12-24), bc4a034", "clarion_fec_quad", "sign-off, routed, on the base partition", "+0.892", "0.000", "-1.768", "-", "-", "16 slew misses in the RS decoder, one clock pin at 167.5 ps", "FAIL: hold into out_frame and from the symbol pins in shift. Read by ECO round 1."
   "clarion_fec_quad.eco1", "00:01 (2026-12-25), 02d6ab9", "clarion_fec_quad", "sign-off of ECO round 1", "+0.882", "0.000", "-0.497", "-", "-", "594 nets rerouted", "FAIL: hold into the out_clk gate, 2 slews, one clock pin. Read by round 2."
   "CI", "01:18 (2026-12-25), fa1921f", "all six", "CI", "-", "-", "-", "-", "-", "-", "Passed in 3,649 s (61 minutes) with an empty HOME, beside the quad chip's stream and sign-off runs (load about 20 on 15 cores)."
   "fec_channel_eco (release 1.1 rebuild)", "04:42 (2026-12-25), c9088b5", "partition", "sign-off", "+0.2055", "0.000", "+0.0609", "-", "0", "12.015 mW", "SIGNOFF PASS, 31 passed, record included: run 11's figures (release_1_1.rst)."
   "clarion_fec_eco (release 1.1 rebuild)", "05:15 (2026-12-25), c9088b5", "chip", "sign-off", "+0.055", "0.000", "+0.095", "-", "0", "43.284 mW", "SIGNOFF OPEN, 31 passed, routing open on the tool: row alone; record passes."
   "own checks (release 1.1 rebuild)", "05:29 (2026-12-25), c9088b5", "both", "project checks", "+0.055 (flat)", "0.000", "+0.061 (flat)", "-", "-", "idle 12.95%, IR 0.4286% / 0.3922%", "All pass, make exit 0 after 2 h 17 min beside release run 12."
   "CI", "06:47 (2026-12-25), 6f040be", "all six", "CI", "-", "-", "-", "-", "-", "-", "Passed in 2,179 s (36 minutes) with an empty HOME, beside release run 14 (load average up to about 27 on 15 cores)."
   "fec_channel_quad (release run 12)", "03:48 (2026-12-25), c9088b5", "fec_channel_quad", "sign-off with record", "+0.097", "0.000", "+0.084", "-", "0", "12,445 synthesized, 11.752 mW", "SIGNOFF PASS, 28 passed (release_2_0.rst)."
   "clarion_fec_quad (release run 12)", "05:40 (2026-12-25), c9088b5", "clarion_fec_quad", "sign-off of ECO round 2 with record", "+1.089", "0.000", "+0.149", "-", "2 (M5Fil.h)", "13,313 synthesized, 54.950 mW", "SIGNOFF FAIL, 27 passed: drc (Metal5 density 23.4% and 24.9%) and clocks (155.89 ps at a station)."
   "own checks (release run 12)", "06:00 (2026-12-25), c9088b5", "both quad levels", "project checks", "+0.097 (flat)", "0.000", "+0.084 (flat)", "-", "-", "idle and IR pass", "flat-timing FAIL: in_valid views 20 ps optimistic; every other check passes. make exit 2."
   "chip round 2 trial on run 12", "05:22 (2026-12-25), 70eddcb", "clarion_fec_quad", "round 2 again and its sign-off of slack, clocks, electrical", "+1.040", "0.000", "+0.149", "-", "-", "4 slow clock leaf buffers", "All four pass, worst clock slew 68.09 ps. Metal5 refill of run 12's GDS: the kit's density deck passes."
   "release run 13", "05:56 (2026-12-25), 70eddcb", "both quad levels", "stopped in the chip's placement", "-", "-", "-", "-", "-", "-", "Stopped: its fill and views would fail as run 12's."
   "fec_channel_quad (release run 14)", "06:39 (2026-12-25), d4beb18", "fec_channel_quad", "sign-off with record", "+0.097", "0.000", "+0.084", "-", "0", "12,445 synthesized, 11.752 mW", "SIGNOFF PASS, 28 passed. Release 2.0."
   "clarion_fec_quad (release run 14)", "08:20 (2026-12-25), d4beb18", "clarion_fec_quad", "sign-off of ECO round 2 with record", "+1.040", "0.000", "+0.149", "-", "0", "13,313 synthesized, 54.957 mW, die 8.827 mm2", "SIGNOFF OPEN, 29 passed; routing open on the tool: row alone. Not signed off. Release 2.0."
   "own checks (release run 14)", "08:39 (2026-12-25), d4beb18", "both quad levels", "project checks", "+0.097 (flat)", "0.000", "+0.084 (flat)", "-", "-", "idle 8.59%, IR 0.501% / 0.418%", "All pass, make exit 0 after 2 h 41 min."
   "CI", "09:59 (2026-12-25), 75a497c", "all six", "CI", "-", "-", "-", "-", "-", "-", "Passed in 1,875 s (31 minutes) with an empty HOME, first in the session; other work held stopped from about its fourth minute. Profile in ci_profile.rst."
   "CI", "14:23 (2026-12-25), 1b90a9c", "all eight", "CI", "-", "-", "-", "-", "-", "-", "Passed in 1,770 s (29.5 minutes) with an empty HOME and ECO 2's two configurations added, at priority 10 beside the project checks of ECO 2's layouts; not timed idle."
   "mutants of ECO 2", "11:16 (2026-12-25), bf7aa8c", "fec_channel_quad_eco, clarion_fec_quad_eco", "bench, coverage, mutants", "-", "-", "-", "-", "-", "-", "Both pass (bench 15 and 17 runs, coverage, mutants) on two cores each at the lowest priority."
   "fec_channel_quad_spare (trial)", "11:02 (2026-12-25), 2d0a175", "fec_channel_quad_spare", "sign-off", "+0.0786", "0.000", "+0.0869", "-", "0", "380 cells added", "First run failed only record (no rows yet); run again with record: SIGNOFF PASS, 30 passed (release_2_1.rst)."
   "clarion_fec_quad_spare (trial)", "11:50 (2026-12-25), 2d0a175", "clarion_fec_quad_spare", "sign-off with record", "+1.0385", "0.000", "+0.1475", "-", "0", "931 cells added, 54.963 mW", "SIGNOFF OPEN, 30 passed; routing open on the tool: row alone."
   "fec_channel_quad_eco (trial 1)", "before 12:03 (2026-12-25), 95aad75", "fec_channel_quad_eco", "sign-off of the first ECO 2 layout", "+0.078", "0.000", "+0.0869", "-", "0", "4 spares", "electrical failed: the new pin met logic with no buffer between; the pin now passes a spare buffer."
   "fec_channel_quad_eco (trial 2)", "12:03 (2026-12-25), 95aad75", "fec_channel_quad_eco", "sign-off with record", "+0.0780", "0.000", "+0.0869", "-", "0", "5 spares, 17 nets rerouted", "SIGNOFF PASS, 31 passed; equivalence with the patched RTL's synthesis passes."
   "clarion_fec_quad_eco (trial 1)", "before 13:22 (2026-12-25), 07ceb16", "clarion_fec_quad_eco", "sign-off", "+1.0385", "0.000", "+0.1379", "-", "0", "20 spares, 103 nets rerouted, 55.004 mW", "FAIL only on record (no rows yet); every other check passes but the tool: row."
   "clarion_fec_quad_eco (trial 2)", "13:22 (2026-12-25), 07ceb16", "clarion_fec_quad_eco", "sign-off with record", "+1.0385", "0.000", "+0.1379", "-", "0", "55.004 mW", "SIGNOFF OPEN, routing open on the tool: row alone; its views had release 2.0's pin slews. Its slews then wrote the partition's views again for trial 3."
   "clarion_fec_quad_eco (trial 3)", "14:02 (2026-12-25), 07ceb16", "clarion_fec_quad_eco", "sign-off with record", "+1.0385", "0.000", "+0.1379", "-", "0", "55.004 mW, 58,061 cells over all levels", "SIGNOFF OPEN, 30 passed; routing open on the tool: row alone, on views with the ECO 2 chip's pin slews."
   "spare-checks, eco2-checks (trial)", "14:33 (2026-12-25), 1bddf71", "both steps", "project checks", "+0.100 (flat)", "0.000", "+0.087 (flat)", "-", "-", "idle 8.59%, IR 0.499% / 0.418%", "All pass but ir-levels: routed utilization 54.92% against 52% within 2.5 points (placed 52.03%)."
   "release run 15, part 1", "15:48 to 18:01 (2026-12-25), 714c902, fresh clone, empty build, make signoff-2.1 RECORD=1", "all four", "release 2.0's layouts, spare base of both levels, spare partition verdict, ECO 2 partition to its stream", "+0.0786 (spare partition)", "0.000", "+0.0869", "-", "0", "release 2.0's final DEFs equal to run 14's", "Stopped at ECO 2's partition stream: ORFS took the parent make's job slots and ran do-6_report and do-gds side by side, and the stream found no 6_final.def (make exit 2). Spare partition: SIGNOFF PASS, 30 passed. Fixed by 04afe34 (every ORFS run -j1)."
   "release run 15, part 2", "18:40 to 20:03 (2026-12-25), 04afe34, same clone and build", "all four", "ECO 2 of both levels, spare chip verdict, ECO 2 verdicts with record, eco2-checks, eco2-reports", "+1.0385 (ECO chip), +0.0780 (ECO partition), +0.100 (flat)", "0.000", "+0.1379 / +0.0869, +0.087 (flat)", "-", "0", "0 cells added, removed, resized or moved by ECO 2; 17 and 103 nets rerouted", "fec_channel_quad_eco SIGNOFF PASS (30 passed); clarion_fec_quad_spare and clarion_fec_quad_eco SIGNOFF OPEN on the tool: row routing:top_layer alone. Every figure and final DEF equal to the trial builds'. eco2-checks all pass but routed utilization 54.92% (release_2_1.rst)."
   "fec_channel_eco3 round 1 (release run 16)", "11:55 (2026-12-26), a036b75", "fec_channel_eco3", "functional ECO 3 on release 1.1's partition, sign-off of parasitics, slack, electrical", "-6.040", "-", "+0.057", "-", "-", "1,035 cells added, 291 removed", "Setup fails on the read of the reloaded bit at here_depth - 35 into back_metric; the timing round stopped on ODB-0373 (a move connected to a frozen net). Fixed in f208ce9 (eco3.rst)."
   "fec_channel_eco3 round 1 (release run 16)", "13:03 (2026-12-26), f208ce9", "fec_channel_eco3", "functional ECO 3 again, sign-off of parasitics, slack, electrical", "-1.594", "-", "+0.0575", "-", "-", "1,232 cells added, 287 removed", "Setup fails on the reloaded bit's path into back_metric; timing round 1 resizes the added cells (flow +0.044 ns against these parasitics); stopped at 14:28 in its detailed routing to give a CI run the machine."
   "fec_channel_quad_eco3 round 1 (release run 17)", "14:07 (2026-12-26), f208ce9", "fec_channel_quad_eco3", "functional ECO 3 on ECO 2's partition, sign-off of parasitics, slack, electrical", "-5.150", "-", "-", "-", "-", "1,201 cells added, 269 removed", "The functional ECO ended at 14:06; its timing round stopped on ODB-0373 after 200 sizing iterations at -1.19 ns (flow). Records of the day before this row said the run was stopped in the ECO's routing, which was wrong."
   "CI", "15:05 (2026-12-26), f208ce9", "all twelve", "CI", "-", "-", "-", "-", "-", "-", "Exit 2 in 6,529 s beside release runs 16 and 17 for its first hour: all benches, coverage and twelve mutant checks pass; the ob_ready mutant proof undecided at its 2,400 s limit with six mutant configurations per level side by side. ECO 3's configurations moved after the others (6f3e6e0)."
   "CI", "16:28 (2026-12-26), 6f3e6e0", "all twelve", "CI", "-", "-", "-", "-", "-", "-", "Passed in 4,723 s (79 minutes) on an otherwise idle machine; ob_ready proved in 2,295 of its 2,400 s. Mutant runs now yield to the proofs (994ab01)."
   "fec_channel_eco3 round 1 (release run 16)", "18:43 (2026-12-26), ebc4c1c", "fec_channel_eco3", "functional ECO 3, sign-off of parasitics, slack, electrical", "-0.819", "-", "+0.0556", "-", "-", "1,368 cells added, 296 removed", "Reloaded bit selected last as AND-OR. Worst path from u_fano/history through the parity and metric adders. Timing rounds on this layout were stopped for the changes below (eco3.rst)."
   "fec_channel_quad_eco3 round 1 (release run 17)", "18:46 (2026-12-26), ebc4c1c", "fec_channel_quad_eco3", "functional ECO 3, sign-off of parasitics, slack, electrical", "-2.361", "-", "+0.0831", "-", "-", "1,359 cells added, 298 removed", "Sizing reached -0.50 ns (flow) on a path through the window's hard decision into the reloaded metric's select; fixed in ad6c9d9."
   "fec_channel_eco3 round 1 (release run 16)", "20:37 (2026-12-26), ad6c9d9", "fec_channel_eco3", "functional ECO 3, sign-off of parasitics, slack, electrical", "-1.999", "-", "+0.0488", "-", "-", "1,392 cells added, 314 removed", "Timing round 1 follows (f36ae43's make)."
   "fec_channel_quad_eco3 round 1 (release run 17)", "20:42 (2026-12-26), ad6c9d9", "fec_channel_quad_eco3", "functional ECO 3, sign-off of parasitics, slack, electrical", "-2.838", "-", "+0.0970", "-", "-", "1,308 cells added, 275 removed", "Timing round 1 repaired to +0.067 ns (flow); its third detailed route stayed at 32 violations for four iterations and was stopped at 22:16."
   "fec_channel_eco3 round 2 (release run 16)", "22:08 (2026-12-26), f36ae43", "fec_channel_eco3", "after timing round 1, sign-off of parasitics, slack, electrical", "+0.0635", "-", "+0.0517", "-", "-", "+45 cells, 21 resized, 63 taps moved", "Below the goal of +0.1855 ns. Parasitics fail on 36 nets at bracketed tap buffers (pass with the names changed), fanout 9 on 8 register outputs; fixed in 19de4a8 (eco3.rst)."
   "fec_channel_eco3 round 1 (release run 16)", "23:30 (2026-12-26), 7776080", "fec_channel_eco3", "functional ECO 3 (RTL of ad6c9d9) with plain names and scan hand-off, sign-off of parasitics, slack, electrical", "-1.780", "-", "+0.0529", "-", "-", "1,392 cells added, 314 removed", "Parasitics pass. Timing round 1 started and was ended unfinished by the session's stop."
   "fec_channel_eco3 round 1 (release run 16)", "03:41 (2026-12-27), 3dbc233", "fec_channel_eco3", "functional ECO 3 (RTL of 53c6e46, 37 new registers on five new clock leaves), sign-off of parasitics, slack, electrical", "-1.091", "-", "+0.0582", "-", "-", "993 cells added, 265 removed", "Worst path u_depuncture/arrival[2] into restart_live; 27 pins over the fanout limit. A first try at 02:52 hung the leaves on the macros' branch and read hold +0.0321 ns (codeword buffer clocked 37 ps later)."
   "fec_channel_eco3 round 2 (release run 16)", "04:13 (2026-12-27), 3dbc233", "fec_channel_eco3", "after timing round 1, sign-off of parasitics, slack, electrical", "+0.1817", "-", "+0.0586", "-", "-", "+22 cells, 27 resized, 67 taps moved", "Seven frozen drivers at 9 or 10 loads (taps and round diodes)."
   "fec_channel_eco3 round 3 (release run 16)", "04:38 (2026-12-27), dcf6812", "fec_channel_eco3", "after timing round 2, sign-off of parasitics, slack, electrical", "+0.2089", "-", "+0.0578", "-", "-", "+7 fanout taps, 3 resized", "All three checks pass."
   "fec_channel_eco3 (release run 16)", "05:20 (2026-12-27), e079bcc", "fec_channel_eco3", "verdict, --record", "+0.2089", "-", "+0.0578", "0", "0", "1,022 added, 265 removed, 2 resized, 2,235 nets", "SIGNOFF PASS fec_channel_eco3: 30 passed. Release 1.2's partition."
   "fec_channel_quad_eco3 round 1 (release run 17)", "04:46 (2026-12-27), 7edc4e2", "fec_channel_quad_eco3", "functional ECO 3 (RTL of 53c6e46), sign-off of parasitics, slack, electrical", "-5.357", "-", "+0.0893", "-", "-", "935 cells added, 237 removed", "Worst path u_fano/depth[0] through the new write_keep logic into u_window/path_high; recovery -0.061 ns on the reset tree. Three earlier tries crashed in repair_antennas (a gap in the diode names)."
   "fec_channel_quad_eco3 round 2 (release run 17)", "05:26 (2026-12-27), e2494e3", "fec_channel_quad_eco3", "after timing round 1 (buffering repair with free nets), sign-off of parasitics, slack, electrical", "-1.678", "-", "+0.0885", "-", "-", "+30 cells, 50 resized", "Sizing alone stopped at -1.01 ns (flow), buffering at -0.96 ns (flow); 73 endpoints miss."
   "fec_channel_quad_eco3 round 1 (release run 17)", "09:59 (2026-12-27), 1e700f9", "fec_channel_quad_eco3", "functional ECO 3 with the new cells placed globally (density 0.7), sign-off of parasitics, slack, electrical", "-1.096", "-", "+0.0874", "-", "-", "935 cells added, 237 removed, 1,378 nets routed", "Worst path u_window/last_down through the new a21oi_1 that drives 126 fF into u_fano/history[0]; recovery -0.074 ns on the reset tree (frozen fanout2133, 189 fF); 28 pins over the fanout limit. The placement change took the chain from u_fano/depth from -5.357 to better than -1.1 ns."
   "fec_channel_quad_eco3 round 2 (release run 17)", "10:16 (2026-12-27), 1e700f9", "fec_channel_quad_eco3", "after timing round 1 (buffering repair with free nets), sign-off of parasitics, slack, electrical", "+0.0117", "-", "+0.0876", "-", "-", "+28 cells, 15 resized (fanout2133 among them), 53 taps moved", "All three checks pass; the flow had estimated +0.073 ns."
   "fec_channel_quad_eco3 round 3 (release run 17)", "11:00 (2026-12-27), uncommitted, landed in 1e6b0f6", "fec_channel_quad_eco3", "after timing round 2 (long new nets buffered in the design repair, then sizing), sign-off of parasitics, slack, electrical", "+0.0236", "-", "+0.0883", "-", "-", "+27 buffers in 19 nets, 9 resized", "Two earlier tries of round 2 with a buffering repair stopped on RSZ-0074 (u_window/net1916); the flow had estimated +0.135 ns. Worst path from u_clock/flush."
   "fec_channel_quad_eco3 round 4 (release run 17)", "11:13 (2026-12-27), uncommitted, landed in 1e6b0f6", "fec_channel_quad_eco3", "after timing round 3 (sizing, target 0.2 ns), sign-off of parasitics, slack, electrical", "+0.0961", "-", "+0.0879", "-", "-", "+3 cells, 4 resized (fanout1932 among them)", "All three checks pass, above the goals."
   "fec_channel_quad_eco3 (release run 17)", "11:28 (2026-12-27), 1e6b0f6", "fec_channel_quad_eco3", "verdict, --record", "+0.0961", "-", "+0.0879", "-", "-", "-", "Stopped by hand after it had failed on the missing restart_back cases (the build's ECO 3 sources predated 4ee2228's bench) and on the frozen exception ANTENNA_6; not recorded."
   "fec_channel_quad_eco3 (release run 17)", "11:58 (2026-12-27), 289435e", "fec_channel_quad_eco3", "verdict, --record", "+0.0961", "-", "+0.0879", "0", "0", "993 added, 236 removed, 9 resized, 2,205 nets", "SIGNOFF PASS fec_channel_quad_eco3: 30 passed. Mutants 96.7% and 95% (survivors 2 and 110, as listed); power 12.106 mW."
   "clarion_fec_quad_eco3 (release run 17)", "14:01 (2026-12-27), 289435e", "clarion_fec_quad_eco3", "verdict, --record", "+1.0385", "-", "+0.0748", "0", "0", "ECO 2's database byte for byte", "SIGNOFF FAIL clarion_fec_quad_eco3: 28 passed; failed: frozen (start is the final layout itself), goals (hold 0.0748 against 0.1179 ns at the partition pin rst_n; five change counts without a figure); open: routing. A second verdict run of 3e195b6 with the frozen row pending, started at 12:59, was stopped at 14:03 in its DRC, since the goals would fail it too."
   "fec_channel_quad_eco3 round 4 (release run 17)", "16:33 (2026-12-27), 494e222", "fec_channel_quad_eco3", "timing round 4: the new registers' reset tap fed from fanout2133 instead of the port net rst_n, then sizing as round 3", "+0.0960 (flow)", "-", "+0.0879 (flow)", "-", "-", "0 cells added, 1 resized, 60 taps moved, 104 nets routed", "Flow within 0.2 ps of round 4's sign-off reading. Views after the round: hold at rst_n 0.192 ns fast, 0.050 ns slow (round 3: 0.400 and 0.683 ns; ECO 2: 0.100 and -0.271 ns)."
   "fec_channel_quad_eco3 (release run 17)", "16:59 (2026-12-27), 5b93838", "fec_channel_quad_eco3", "verdict, --record", "+0.0994", "-", "+0.0877", "0", "0", "993 added, 236 removed, 9 resized, 2,215 nets", "SIGNOFF PASS fec_channel_quad_eco3: 30 passed. Mutants 96.7% and 95% (survivors 2 and 110, as listed); power 12.107 mW. Release 2.2's partition."
   "clarion_fec_quad_eco3 (release run 17)", "18:02 (2026-12-27), 2b4bbac", "clarion_fec_quad_eco3", "verdict, --record, after the chip was streamed with round 4's partition", "+1.0385", "-", "+0.1379", "0", "0", "ECO 2's database byte for byte", "SIGNOFF OPEN clarion_fec_quad_eco3: 28 passed; open: frozen, routing, goals, all on tool: rows (frozen start is the final layout; five change counts without a figure; 44 bond-pad nets). Hold goal met. Release 2.2's chip."
   "own checks (release run 17)", "18:39 (2026-12-27), 2b4bbac", "both quad levels", "make eco3q-checks on release 2.2's layouts after round 4", "+0.099 (flat)", "0.000", "+0.088 (flat)", "-", "-", "idle 8.40%, IR 0.511% / 0.427%, routed utilization 55.62%", "All pass but ir-levels on routed utilization (eco3q-routed-utilization); make exit 2."
   "clarion_fec_eco3 (release run 16)", "06:04 (2026-12-27), e079bcc", "clarion_fec_eco3", "verdict, --record", "+0.0549", "-", "+0.0954", "0", "-", "0 cells or nets changed", "SIGNOFF FAIL on goals alone: bench_wrong_codewords not measured, since the chip's bench has no burst run; the goal moved to the partition's configuration (98a9c02)."
   "clarion_fec_eco3 (release run 16)", "06:55 (2026-12-27), 98a9c02", "clarion_fec_eco3", "verdict, --record", "+0.0549", "-", "+0.0954", "0", "-", "0 cells or nets changed", "SIGNOFF OPEN clarion_fec_eco3: 30 passed; open: routing (the top_layer tool: row, 44 bond-pad nets). Release 1.2's chip."

The routed partition (full runs 1 to 8) was built from the placement of timing
run G, so its netlist comes from the RTL of 34af2fa. It does not contain the
path window change of dec7498 or the ring change of d6fc4e6, which changed no
function of the partition.

The sign-off tool's ``record`` check failed in the first partition sign-off
runs, because this folder had no row of recorded sign-off results for the
partition. Run ``fec_channel.final`` wrote that row with ``--record``.

The chip's first routed layout (chip full runs 1 to 6 and ``clarion_fec.full``)
was synthesized at 03:11 from the RTL of b6c940d, before the reset change of
2f5d857. The rows from 12:54 on are a rebuild of both levels from the frozen
RTL of 6b739e4 on a new machine, with the ``make signoff`` of 0c8cc88 and the
flow changes that the records name.
