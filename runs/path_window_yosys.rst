Path window read differently by Yosys and Verilator
===================================================

The partition's first mutant run stopped before it drew a mutant, because the
workload run with no mutant failed on the RTL as Yosys reads it ("channel 2
codeword 8 flagged uncorrectable") and passed on the source. Swapping one
unit at a time for its Yosys form showed that only ``fec_path_window`` changed
the result, and only at rate 3/4 with noise.

The window landed a path memory fill with a part-select addressed by the slot.
read_slang lowers it into a mask and a data shift, and write_verilog prints
the shift as an indexed part-select whose base is negative for slots 1 to 3:

.. code-block:: text

   assign _0108_ = - $signed({ 1'h0, access_slot[5:4], 4'h0 });
   assign _0109_ = _2122_[$signed(_0108_) +: 64];

The language places the data at bits 16 times the slot, and Icarus agrees.
Verilator 5.046 ignores the negative base and places it at bits 0 to 15, so
a fill into slots 1 to 3 wrote zeros when Verilator simulated the Yosys form.
Fills happen only after the decoder has moved back below the window, which is
why only noisy rate 3/4 streams showed it. A lockstep testbench that ran both
forms of the window on the same inputs found the first difference at the first
fill into slot 2:

.. code-block:: text

   MISMATCH t=11844000 pm_write_data rtl=4e8e yosys=0000 depth=98

The fill is now written slot by slot with fixed part-selects (dec7498), and a
comment in the RTL says why. The function does not change. The other four
channel units have no negative-base part-select in their Yosys forms and ran
without a difference in twelve lockstep streams.

.. csv-table:: Before and after
   :header: "Check", "Before", "After"

   "Workload run on the Yosys form", "fails", "BENCH PASS"
   "Lockstep, 12 unit streams", "differs at the first fill into slot 2", "no difference"
   "tests/unit/run_fano.sh", "22 passed", "22 passed"
   "Path window cells, per-unit synthesis", "4,009", "4,129"
   "Partition mutants", "no mutant drawn", "76.7% and 65% (02:50), 90% and 75% (03:33)"

The mutant run at 02:50 ran every mutant and failed on its scores, and the run
at 03:33 passed. Gate-level simulation was not rerun for this change. The
routed partition still holds the netlist from before it, because it was built
from the placement of 34af2fa. The next placement run will confirm the timing,
which was not rerun either.
