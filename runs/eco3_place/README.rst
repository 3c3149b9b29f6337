Placement of ECO 3's new cells, judged at placement
===================================================

The scripts that judged how release 2.2's functional ECO places its new cells
(``runs/eco3.rst``): ``judge.tcl`` loads ECO 2's partition, applies the ECO's
plan as ``flow/lib/eco_plan.tcl`` does, places the new cells by a method file,
legalizes them with every other cell locked and reports, with placement
parasitics, each new cell's farthest connected pin, the changed nets' length,
the worst setup slack and the path through ``eco_restart_u_fano_4158``.
``method_mean.tcl`` is the mean of the pins (the functional round's method
before 1e700f9), ``method_global.tcl`` global placement of the new cells with
every frozen cell and the taps fixed (the method of ``functional_eco.tcl``
since then). The cell names hold for the plan of 53c6e46's RTL.

Results of 2026-12-27 (``try.sh``, 4 threads):

.. csv-table::
   :header: "Method", "Cells with a pin over 50 / 100 um", "Changed nets' length (um)", "Path through the chain (ns)", "Worst setup (ns)"

   "mean of the pins", "724 / 431", "106,250", "-0.43", "-0.644"
   "global, density 0.7", "555 / 330", "75,721", "+1.88", "-0.364"
   "global, density 0.8", "554 / 303", "75,990", "+1.93", "-0.397"
   "global, density 0.85", "545 / 309", "76,204", "+2.07", "-0.398"
   "global, density 0.7, taps fixed", "569 / 338", "79,044", "+1.82", "-0.368"

Densities 0.9 and 0.95 stopped the placer (GPL-0305). A timing-driven try
stopped in the script ("invalid command name NULL") and was not pursued.
