Revised matching engine in RTL
==============================

The first engine's find unit was replaced by the revised engine of the
specification ("Revised matching engine"). The model's block now decodes its
windows with the revised engine, and the cases were regenerated from it.
Runs 21 to 23 placed the new netlist.

Agreement with the model
------------------------

Ten of the twelve testbench runs pass on the regenerated cases. The directed
and erasure cases could not be regenerated, because the case generator
refuses them: the directed case requires a window of patch 7 whose step
trace writes one node word on consecutive steps, a first-engine event that
the revised trace does not contain, and the erasure case requires a window
over the 32-edge limit, which it no longer reaches once a doubly flagged time
edge is listed once. Both runs fail on the old cases, as they should. Built
without those two checks outside the repository, both cases pass.

A display of each window's step count, kept out of the repository, was
compared with the model's ``W`` and overrun mark for every window of the
twelve runs and of four heavier workloads (0.3% to 1% errors, up to 0.4%
leakage, random weights from 0 to 6, step limits of 400 and 1,023, tables
filled to 128 members). All 593 windows agreed. While ``corr_ready`` is
high, every window took ``W + 4`` cycles from the take to its last beat.

With the revised engine the workload run's worst window takes 606 cycles,
and 7 of its 48 windows overrun: 5 at the step limit and 2 at the list
limits, as the model predicts.

Synthesis and timing
--------------------

The first netlist of the revised engine missed the period by 422 ps at SS:

.. code-block:: text

   Endpoint u_match_engine.u_sequencer.peel_y[3]$_DFFE_PP_/D, slack -422.5038
   Startpoint u_match_engine.u_sequencer.peel_walking$_SDFF_PP0_/CLK

Both walks followed two table look-ups a cycle by binary index, about
500 ps each with the index decode. Each entry now keeps its grandparent and
its parent's kind, which the walk rewrites for the children of the two
members it turns, so a walk step reads the table once. The walks, the judged
member and the far end are selected by one-hot registers, and the judged
record is decoded before the pin register. The table was also too large by
about 4,700 um2 against the first engine. Its entries are now written from
shared buses into six gated field groups, which removes every hold
multiplexer, and the weights are read from the weight bank beside each node
read instead of from a 1,024-bit copy.

=================================  ========  ========  ==========  ============
Netlist                            Cells     Area um2  Synthesis   Placement
                                                       WNS ps      WNS ps
=================================  ========  ========  ==========  ============
frozen RTL (first engine)          64,289    18,788    see run 18  see run 18
revised engine, binary look-ups    90,702    21,988    -422.5      not placed
one-hot selects, grandparents      100,084   23,391    -305.7 (a)  not placed
shared write buses, no weight      87,045    21,951    +27 (b)     -105.6
copy (run 21)
relabel found at the judgement,    86,969    21,977    --          see run 22
one peel candidate (run 22)
=================================  ========  ========  ==========  ============

(a) on a path from ``test_mode`` through the reset bypass; (b) in the
functional mode, timed with the mode's constraints.

Run 21 placed at 65.4% starting utilization and ended with -105.6 ps WNS and
-10.7 ns TNS. Its worst paths ran from the join's cluster
numbers through the cluster compare of every entry to the candidate
registers. The judgement registers those members and their active flags
since run 22, and the walk ports take a registered select.

Run 22 is the placement of ``make ci`` on the netlist of the relabel
change, at 65.6% starting utilization:

.. code-block:: text

   timing: setup WNS -137.3 ps, TNS -10336.3 ps, hold WNS 13.9 ps
   FAIL: placed utilization: 68.03%, at most 8 points over the start

The mutant check of that run read the RTL through the open synthesis
frontend and failed every run: the loader's defect records, written by a
part-select at a variable position, were lost, so no defect ever met
another and the first window overran. The loader and the append's word
merge now select each slot by a constant part-select. The RTL as that
frontend reads it then passed all twelve runs from a random start state, and the
RTL's own runs and step counts were unchanged.

What failed or was not run
--------------------------

The starting utilization is 65.5% of the fixed outline, above the
specification's estimate of 62% and above the floorplan check's bound of
8 points over the planned 56%, so ``check-floorplan`` fails. The placement
misses the period, and the worst paths are the choice of the next member
after a join, the weight bank's address in the cycle that starts a visit, and
paths of other units that the fuller core lengthens. Clock trees, routing,
the node-address check and the whole sign-off were not run on the revised
engine.

``make -k ci-flow`` on the final RTL (run 23) placed at 65.6% and ended with
-111.6 ps WNS, -22.9 ns TNS and 19.1 ps hold, with 67.95% placed
utilization, so ``check-floorplan`` failed again. The equivalence check
proved the placed netlist equal to the RTL, and the early sign-off passed
its five groups (lock, placement, constrained, exceptions, sdc).
