Reset of ECO 3's new registers on release 2.2's partition
=========================================================

``removal.tcl`` times the removal checks from the partition pin ``rst_n``
(at 0 ns, without derates) with the parasitics of a sign-off run, and can
reconnect the input of the tap buffer ``eco_restart_tap_rst_n``, which feeds
the reset of ECO 3's 37 new registers, to other nets in the session only.
``run.sh`` runs it at the fast and slow corners from the project's root
(``runs/eco3_reset/run.sh net2132``). The net names hold for release 2.2's
partition (ECO 2's database with ECO 3).

Results of 2026-12-27 in release run 17's build (worst removal slack in ns;
``net2132`` is the output of the reset tree's buffer ``fanout2133``):

.. csv-table::
   :header: "Layout", "Tap reads", "Fast: old / new registers", "Slow: old / new registers"

   "round 3 (6_2_round4_input, parasitics of round 4's sign-off reading)", "rst_n (as laid out)", "-0.2286 / -0.4352", "-0.0728 / -0.7246"
   "round 3", "net2132 (in the session)", "-0.2286 / -0.2034", "-0.0728 / +0.0300"
   "round 4 (6_final, parasitics of make eco3q-channel-views)", "net2132 (as laid out)", "-0.2281 / -0.1998", "-0.0895 / +0.0300"

The old registers' worst is ``u_window/sym_low[9]``, the new registers'
``eco_restart_u_fano_restart_bits_17_``. With the derates and slews of the
partition's views, the new registers still set ``rst_n``'s hold after round
4: the fast view asks 0.192 ns (round 3: 0.400 ns, ECO 2: 0.100 ns).
