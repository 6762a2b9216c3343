Lane count
==========

The requirements set the lane count between 4 and 6, nearest to 50,000 placed
standard cells. The first synthesis of the full RTL, at the SS corner with RVT
and LVT cells, registers kept by name and effort ``high``, counted:

=====  ================  =========  ===============  ==========================
Lanes  Synthesized       Registers  Area um2 (with   Placed standard cells
       cells                        SRAMs)
=====  ================  =========  ===============  ==========================
4      64,133            15,857     18,646           70,230 (run 7)
5      69,436            16,861     20,060           not placed
6      73,443            17,830     21,376           not placed
=====  ================  =========  ===============  ==========================

The rows come from ``make synth BUILD_DIR=build/lanesN SYNTH_LANES=N``. Each
lane adds about 4,600 cells, of which about 3,600 are the lane itself and the
rest the scheduler's and the staging words' share. The block is already over
50,000 cells at four lanes, so ``LANES`` stays at 4, the lowest count allowed.
It is over the plan's estimate because the matching engine alone holds about
34,800 cells: its 128-entry member table with the node-to-index lookup, the
window's cached weight words, the carry bits of twelve patches and the
sixteen-entry window queue are registers.

Five and six lanes would also miss their throughput budgets: the round cannot
start data qubits before patch 0's syndrome is complete, so the span from the
first to the last issue of a round is at least 391 cycles at five lanes (budget
387) and about 329 at six (budget 322), as a run of the testbench at those
counts showed (391 and 337).

Nothing was padded or cut to reach the estimate. The figures rest on the
synthesis tool's own placement-free estimate and on the SRAMs' typical-only
views.
