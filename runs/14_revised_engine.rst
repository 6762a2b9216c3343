Revised matching engine in RTL
==============================

The first engine's find unit was replaced by the revised engine of the
specification ("Revised matching engine"). The model's block now decodes its
windows with the revised engine, and the cases were regenerated from it.
Runs 21 to 27 placed the new netlist, and run 28 built its clock trees.

Agreement with the model
------------------------

When the engine was first built, ten of the twelve testbench runs passed on
the regenerated cases, and the case generator refused the directed and
erasure cases, which asked for first-engine events. Both cases were then
generated again for the revised engine (``12_bench_checks.rst``, "Revised
engine cases"), and all twelve runs pass.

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

Timing at placement
-------------------

Runs 24 to 27 took the revised engine from -126.1 ps to -16.5 ps at
placement (SS, ideal clocks, placement parasitics) without a change of
behaviour. Run 24 is ``make -k ci-flow`` on the merged branch before any
change. It placed at 66.2% starting utilization, a little above runs 21
to 23 because the 3:2 die of runs 19 and 20 is slightly smaller, and its
worst paths were:

.. code-block:: text

   -126.09  u_sequencer.correct_record[7] -> u_node_bank0.u_ram/addr_in[4]
   -124.04  u_members.gen_entry[70].settled[1] -> u_members.second_check[3]
   -102.06  (node bank 1 enable)
    -88.40  u_members.count[5] -> u_members.first_row[0]
    -67.16  u_members.next_parent[2] -> u_sequencer.walk_carry_code[0]
    -55.45  u_sequencer.correct_record[7] -> u_weight_bank.u_ram/addr_in

The read that starts a visit waited for the compare of the last judgement
with the first candidate, then chose the candidate, found its lowest
unsettled code, looked up the edge table, summed the word number and passed
four more selects on its way to the pins. It now describes every edge of
both candidates from their registers, with one copy of each candidate's
check for each of the four tables, and that compare picks the finished read
next to the pins. Every other select of the address and the enable comes from
registers: the list word's address is kept as a register, the step limit
checks are flags computed from the next count, and the erased edge's far end
is taken from the description of its first read, which is registered by then.
The full description of a read is made once it is registered, for the
judgement.

The candidates are chosen by a tree of priority selects over registered
inputs: the members present, each entry's all-settled flag, and every
member's active flag as it stands after a relabel in flight. The first
candidate of a new iteration comes from a second tree and stands only in the
decision after a radius step, so the radius step no longer selects the
tree's input. The walk reverses its carried edge in the next step from
registers, and the peel, which never writes the carried edge, leaves it
alone.

A display of every node and weight access and of each window's step count
and overrun mark, kept out of the repository, was the same cycle for cycle
before and after each change in all twelve testbench runs (458 windows).
The twelve runs passed each time, and the equivalence check proved each
placed netlist equal to its RTL.

==========================================  ========  ========  =========  =========  =========  =======  ==========
Run                                         Cells     Area um2  Synthesis  Placement  TNS ns     Hold ps  Placed
                                                                WNS ps     WNS ps                         utilization
==========================================  ========  ========  =========  =========  =========  =======  ==========
24, merged branch                           87,194    21,982    -449.4     -126.1     -9.84      28.9     68.73%
25, reads described ahead, priority tree,   88,959    22,241    -261.3     -107.0     -16.04     14.1     69.70%
flags for the limits and the members
26, walk reverses from registers, active    89,843    22,302    -294.1     -106.7     -12.42     15.4     70.32%
flags after a relabel, copies of the
candidates' checks
27, relabel compare split, both             89,491    22,254    -309.6     -16.5      -0.46      13.7     71.76%
candidates decoded, no reset on the
active flags
==========================================  ========  ========  =========  =========  =========  =======  ==========

Cells and area are those of synthesis with the SRAMs, and the starting
utilization of run 27 is 67.1%. The synthesis WNS is that of its report,
by ideal clocks before any repair, and every one of them is a path from
``test_mode`` through the reset bypass into the reset tree. Synthesis
estimated each netlist to meet the period with 0 to 3 ps to spare.

Run 27 leaves 71 endpoints below zero, and every worst path among the first
400 starts at ``test_mode``, which the layout constraints time with 500 ps of
input delay at the functional clock:

.. code-block:: text

   -16.77  test_mode -> u_readout_ingress.ro_ready
   -16.74  test_mode -> u_loader.request_slot[*]
   -11.69  test_mode -> u_sequencer.v_select[*]
    -4.79  u_config_registers.signature[*] -> u_config_registers.signature[*]
    -4.03  u_members.second_table_check[*] -> u_node_bank1.u_ram/addr_in[*]

The engine's own paths are within 5 ps of the period. The other units lost
time as the core filled: in runs 25 and 26 the filter lanes and the
signature's adders, which synthesis builds as ripple carries, were up to
107 ps short, and in run 27 they are within 13 ps.

What failed or was not run
--------------------------

The goal of +20 ps WNS and zero TNS at placement is not met. The paths from
``test_mode`` through the synchronous reset make up most of what is left.
In the functional mode of sign-off ``test_mode`` is held by case analysis,
so those paths are an artefact of the layout constraints, which leave it free
on purpose. Whether they should count against the placement target is a
question for the constraints, not for the RTL.

The placed utilization check fails at 71.76%, over its bound, as in runs 21
to 23. Equivalence, the early sign-off and the other floorplan items passed
in every run. Placement times setup and hold at SS only. At FF, with ideal clocks, run
27's placement misses hold by up to 13.7 ps at the data pins of the weight
and posterior banks. The clock-tree stage (``make cts``, run 28) was run on it, and
after the trees and the repair at both corners it reports:

.. code-block:: text

   timing: cts slow setup WNS 10.8 ps, TNS 0.0 ps, hold WNS 36.0 ps
   timing: cts fast setup WNS 261.3 ps, TNS 0.0 ps, hold WNS 14.1 ps
   timing: cts 2426 hold buffers, 703 of them feed only scan inputs

Routing, the node-address check and the whole sign-off were not run on
these netlists. No area was recovered, and run 27 is 272 um2 larger than
run 24.
