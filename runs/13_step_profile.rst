Matching engine step profile
============================

The workload run ended 27 of its 48 windows at the step limit (finding D6),
so the engine's step count ``W`` was profiled in the model before any change.
``python3 model/profile_steps.py --windows 10000`` decodes 10,000 windows of
the workload's generator (seed 11, the workload run's weights, 0.3% X and
Z data errors, 0.3% measurement errors, 0.1% leakage with 0.25 return a
round), and 10,000 more without leakage. The first 48 windows of seed 11
are the workload run's own. Each window is decoded once at the real limits
and once with every limit lifted (step limit 20,000, no list or table limit),
which gives the steps and members that it needs. The run took about six
minutes on one core. ``--alternatives`` runs the variants at the end.

First engine
------------

At the workload's rates 68.10% of the windows overrun, and 13.78% without
leakage. With the limits lifted a window needs 1,137 steps on average
(median 769, 99th percentile 5,441). By phase, per window:

=================================  =======  ======
Phase                              Steps    Share
=================================  =======  ======
defects appended                   34.8     3.1%
erased edges                       29.0     2.5%
finds of growth visits             406.5    35.7%
members of even clusters           28.6     2.5%
members of odd clusters (radius    393.8    34.6%
write and edge reads)
joins, their finds and re-rooting  189.1    16.6%
peeling                            52.7     4.6%
output                             3.0      0.3%
=================================  =======  ======

Most steps go to finds, which walk the node bank's links one read at a time
because roots and parity live only there, and to members whose edges have all
been decided and are read again in every iteration. Steps grow with the
largest cluster: a mean of 539 at 9 to 16 members, 1,302 at 33 to 64 and
2,457 at 65 to 128. The lists and the table also end windows: 245 windows
list more than 64 defects, 458 more than 32 erased edges, and 1,205 need
more than 128 members.

Revised engine
--------------

The revised engine (specification, "Revised matching engine";
``model/revised_engine.py``) keeps each member's cluster, radius, active bit
and settled edges in the table, so that no find reads the node bank, and it
visits only active members that have an edge left to decide. Its node reads
are judged two steps after they are issued, as the review required for the
period (design review, E2). At the workload's rates 19.99% of the windows
overrun, and 0.64% without leakage. With the limits lifted a window needs
408 steps on average (median 299, 99th percentile 1,634, maximum 3,510):

=========================  =======  ======
Phase                      Steps    Share
=========================  =======  ======
list words                 8.1      2.0%
erased edges               31.2     7.6%
iterations                 3.1      0.8%
judged edges               182.5    44.7%
read latency of visits     89.0     21.8%
appends                    31.2     7.7%
walks                      26.1     6.4%
peeling                    33.7     8.3%
output                     3.0      0.7%
=========================  =======  ======

Of the 7,352 windows that needed at most 1,300 steps on the first engine, 22
still overrun on the revised engine. In the workload run's 48 windows the
revised engine overruns 7 times (27 on the first engine), and without
leakage 0 times (4). With the limits lifted six of the seven need 132 to
229 members and 815 to 1,596 steps, and two of them also list more than 64
defects; the seventh needs 601 steps. They hold leaked data qubits that stay
unflagged for several rounds, whose columns of random defects grow into
clusters with a large surface. Two steps of read latency on each of
about 45 visits a window are the largest cost that the pipeline adds; a
choice of the next member that overlaps the last judgements would save most
of them.

Variants
--------

``--alternatives`` decodes the same 10,000 windows at the workload's rates
with variants of the revised engine that spend more hardware on the bound
that remains:

=========================================  ==========  ============
Variant                                    Overrun     Workload run
=========================================  ==========  ============
one node read a step, 128 members, lists   19.99%      7 of 48
of 64 defects and 32 edges (specified)
two node reads a step (both banks hold     13.60%      6 of 48
the window), 128 members
two node reads a step, 256 members, lists  12.69%      6 of 48
of 128 defects and 64 edges
=========================================  ==========  ============

None reaches the goal of no overrun in the workload run. The second needs
the loader to stop clearing the idle bank between windows, and the third
also doubles the member table to about 11,000 registers, more than the
fixed outline holds. The specified engine takes the first row. The workload
run is expected to print ``window_overruns 7`` with it, and the miss stays in
``signoff/pending`` with this cause.

What was not run
----------------

These are model figures. No RTL of the revised engine exists yet, so its
cell count, timing and cycle count per step are estimates from the
specification.
