Area recovery of release 1.1
============================

Release 1.0 routes to 103,363 standard cells against the specification's
ceiling of 100,000. Release 1.1 takes cells out of the RTL, following the
profile of ``20_area_profile.rst``, and keeps the function, the outline, the
testbench and every target. The rules and the changed registers are in the
specification ("Area recovery"). Runs 54 to 60 took the new RTL to routing
in release 1.0's die, and run 60 is the layout that the committed RTL and
flow build.

Synthesis
---------

Each step was measured by ``make synth`` and ``make profile``. Standard cells,
registers and the inverters behind a register's output:

=============================================  ========  =========  =========
Step                                           Cells     Registers  Inverters
=============================================  ========  =========  =========
Release 1.0                                    89,483    20,050     11,395
Constant and duplicated bits removed           88,738    19,744     10,771
Gated banks load on every gated edge           85,621    19,744     10,343
Copies and pin registers held inverted         84,701    19,744     9,841
Single-condition banks gated on their own      83,357    19,744     8,637
Prefetch entries, flips and reports inverted   82,707    19,744     7,742
Sequencer bits removed (run 60)                82,803    19,730     7,654
=============================================  ========  =========  =========

The largest step did not come from the profile's first two items. A bank
behind a clock gate whose enable is its own load condition still held its
value through an AND-OR select, because the RTL tested the load inside the
clocked block as well. Without that select, and with a gate of its own for
each bank that loads on one condition, 4,400 cells went. Removing the
constant and equal register bits gave 745 cells, about a third of the
probe's estimate, since the probe that found them also joined and split
registers. The seed of synthesis alone moves the total by up to 2%, so each
polarity change was compared at three seeds and kept only where the mean
fell.

The member table's fields were stored inverted one by one, each at two or
three seeds, and every field raised the count at most seeds (``cluster``
by 888 and 2,077, ``tree`` by 557 and 1,556). Synthesis rebuilds a select of
inverted shared buses as a select of the true buses followed by an inverter
at each register, and the candidate finders read both polarities of
``node``. No member-table field is stored inverted.

A member table without the judged member's own read port was also tried:
the judged member's six fields are then held in registers beside the table,
read through the far end's port in the step after a visit starts, and kept
up to date by the relabel and the walk's writes. A prototype passed the
testbench with the same figures, and over six seeds of synthesis it lowered
the area by 119 um2 on average and the count at four seeds (607 cells at the
median), while two seeds gave 435 and 1,868 cells more. The gain lies within
the spread of the seed, and the change would alter the table's structure,
which needs a review of its specification first, so it was not taken.

Layout runs
-----------

Every run starts from synthesis in the die of release 1.0 (236.52 x
157.68 um) with the flow's settings. Timing is the flow's own estimate:
after the repair at global routing for runs 54, 56 and 57, which stopped
after detailed routing, and on the extracted wires for the others. Hold is
the worst at FF.

===  ================================  ======  =======  ========  =======  ==========  =====
Run  RTL and grid                      Placed  Routed   Hold      Setup    Overflow    Hold
                                                        buffers   SS ps    adjusted /  FF ps
                                                                           real
===  ================================  ======  =======  ========  =======  ==========  =====
54   82,707-cell RTL (other units),    93,684  97,846   2,587     +20.1    187 / 0     15.0
     M8 every 21.6 um
55   82,869-cell RTL (all units,       96,850  102,548  3,555     +29.7    835 / 0     14.2
     check copies removed), M8
     every 10 um
56   run 55, M8 every 21.6 um          96,850  99,476   2,431     +30.8    744 / 0     15.0
57   run 54, M8 every 10 um            --      99,288   3,122     +14.4    174 / 0     15.0
58   run 55, M8 every 12.5 um          92,034  96,410   2,211     +18.3    719 / 0     13.5
59   run 55, M8 every 25 um            92,034  98,054   3,129     +32.7    794 / 0     13.2
60   82,803-cell RTL (check copies     91,185  96,199   3,080     +30.7    123 / 0     9.4
     kept), M8 every 10 um
===  ================================  ======  =======  ========  =======  ==========  =====

Run 54 routed under the ceiling, but with the sequencer's and member table's
bits removed as well (run 55) the count rose to 102,548 and global routing
overflowed 835 gcell edges over the adjusted capacity. Among the removed
registers were the four copies of each visit candidate's check, which feed
the sequencer's four edge tables one each, so that no register drives all
four. Run 60 keeps them and routes to 96,199 cells with 123 overflowed
edges, on the same grid. The copies stay in the RTL, and the specification
says why.

The power grid's M8 pitch changes the routing estimate that global placement
reads, so runs 55 and 56 differ after placement, and runs 58 and 59 already
in placement. Between such runs the count moved by up to 3,000 cells with the
same netlist, in both directions. The M8 pitch of 10 um stays: it is the fix
of ``22_ir_drop.rst``, whose drop was measured on it, and with the check
copies it gives the lowest count of these runs.

Run 60 by layout step, against release 1.0 (run 49):

==============================  ========  ========
Cells                           Run 49    Run 60
==============================  ========  ========
from synthesis                  86,421    80,139
setup repair buffers            7,998     7,301
logic rebuilt by repair         3,208     2,699
hold repair                     2,391     3,080
clock trees                     2,510     2,116
scan enable and reset trees     480       526
port and limit buffers          355       337
total                           103,363   96,199
==============================  ========  ========

Placement is 68.1% utilized and the routed design 70.0%, against 69.6% and
71.7% in release 1.0. Hold repair adds 689 cells more than in run 49, most
of them at global routing (1,762 after the clock trees, 3,080 after global
routing), and 837 of the 3,080 feed only scan inputs.

Leakage recovery (run 60L)
--------------------------

``make leakage`` swapped 18,315 cells of run 60 to RVT, keeping 10 ps of
setup at SS, and undid 9 of them for hold at FF (three ``record_select``
flops, three ``s3_cost`` flops of lane 2 and three repair cells):

.. code-block:: text

   vt: recovered setup WNS 10.0 ps, hold WNS 31.9 ps, 0 limit violations, cells by flavour R 88645 L 7554
   vt: after hold setup WNS 253.4 ps, hold WNS 10.2 ps, 0 limit violations, cells by flavour R 88645 L 7554

The project's target check on the recovered netlist then found the ceiling
met, so the ``recovered_cell_count`` row left ``signoff/pending``:

.. code-block:: text

   targets: 96199 standard cells in build/halley_dec/7_leakage.v: RVT 88645 (92.1%), LVT 7554 (7.9%)
   targets: pass: cell count: 96199 standard cells, taps, fillers and SRAMs aside, against the ceiling of 100000
   targets: PASS: 4 targets met

Standard-cell leakage at TT (``make leakage-report``, estimates):

==========  ================  ================
Layout      Closed, uW        Recovered, uW
==========  ================  ================
run 49      63.03             37.77
run 60      59.33             36.93
==========  ================  ================

What was not run
----------------

Runs 54 to 59 were read at the stages named and not recovered or signed
off. The whole sign-off runs and the release runs of release 1.1 have not
run on runs 60 and 60L, so their timing figures are the flow's estimates,
their hold at FF (9.4 ps closed, 10.2 ps recovered) has not been read by the
sign-off command, and neither the views nor ``runs/signoff.csv`` are renewed.
Run 60 was built in a checkout of its own, whose synthesized netlist equals
byte for byte the one that the committed RTL gives.
