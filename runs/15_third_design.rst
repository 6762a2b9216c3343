Third matching engine design
============================

The revised engine still ended 7 of the workload run's 48 windows with the
overrun mark, and its step profile put most steps in judged edges and in the
two steps of read latency of each visit. The third engine (specification,
"Third matching engine"; ``model/third_engine.py``) attacks both. An
occupancy map of the window's nodes lets a visit pass over every edge to a
free node or to ``B`` while the member's radius is below the patch's weight
floor, and the next visit's first reads go out behind the last judgements of
the one before, unless those judgements change the table that the choice saw.
Both changes only remove judgements that would have failed, so the
corrections are exactly those of the revised engine.

Commands
--------

.. code-block:: text

   python3 model/profile_third.py --windows 10000
   python3 model/profile_steps.py
   python3 model/profile_steps.py --alternatives
   make model-tests

``profile_third.py`` takes the windows from ``profile_steps.py`` (seed 11,
the workload run's weights and rates, then 10,000 without leakage) and
decodes each one with both engines and five variants, at the real limits and
with every limit lifted, in four worker processes. Each window set took about
a minute to collect and under a minute to decode. The other two
commands gave the first engine and the revised variants on the same windows.

Note that these windows are not those of run 13. The block model now decodes
with the revised engine, so the carry bits into each window, and with them
its first-row defects, follow the revised engine's corrections. On this set
the revised engine overruns 17.18% (run 13: 19.99%) and the workload run's
first 48 windows are unchanged.

Results
-------

At the workload's rates:

.. code-block:: text

   corrections unlike the revised engine: 0 with the limits lifted, 0 at the real limits where neither overruns; windows that overrun only on the third engine: 0
   third engine: overlapped visits and occupancy map: 1150 (11.50%), 6 of the workload run's 48; W lifted mean 289, p99 1145
   all windows, overruns of the third engine by limit: defect list 244, edge list 45, member table 569, step limit 292
   workload run, overruns of the third engine by limit: defect list 2, edge list 0, member table 4, step limit 0

======================================  =========  =========  ===================  ========
Engine                                  Overrun,   Overrun,   W lifted, workload   Workload
                                        workload   without    rates: mean,         run
                                        rates      leakage    median, p99
======================================  =========  =========  ===================  ========
first engine                            66.93%     13.72%     1,047, 740, 5,087    26 of 48
revised engine                          17.18%     0.51%      384, 289, 1,516      7 of 48
revised, two reads a step               11.36%     0.07%      not run              6 of 48
revised, two reads a step, 256          10.37%     0.07%      not run              6 of 48
members, lists of 128 and 64
third engine                            11.50%     0.18%      289, 215, 1,145      6 of 48
overlapped visits alone                 14.05%     0.18%      353 (mean)           6 of 48
occupancy map alone                     13.96%     0.52%      319 (mean)           6 of 48
revised, event-driven radius steps      17.18%     0.51%      384 (mean)           7 of 48
third, a floor for each check           10.10%     0.07%      277 (mean)           6 of 48
(weight pass not counted)
lists and table, whatever the engine    8.58%      0.00%      --                   6 of 48
======================================  =========  =========  ===================  ========

The third engine's step profile at the workload's rates, with the limits
lifted, is 15.9 steps a window of start, 31.2 of erased edges, 90.8 of reads,
51.0 of drained latency, 6.7 of empty visits, 28.6 of appends, 25.8 of walks
and 33.0 of peeling. A window passes over 92.5 edges without a read, and
15.3 of its 40.8 visits start behind the one before. Without leakage ``W``
averages 117 (median 90, p99 443) against 154.

At the real limits, growth passed its guard by at most 11 steps, and the
largest ``W`` was 601, within the bound of 611.

What still overruns
-------------------

All six overruns of the workload run are at a list or the table. Two windows
list 70 and 79 defects, past the 64-entry list, and four more need 132 to
218 members. The last window that the revised engine ended at the step limit
(601 steps with the limits lifted) finishes on the third engine and on the
overlap alone. Over the 10,000 windows, 858 (8.58%) pass a list or the table
on any engine, and 292 (2.92%) still end at the step limit, which a faster
engine could still remove. A window needs up to 229 members and 79
defect entries in the workload run, so the goal of ``window_overruns 0``
cannot be met with the present member table and defect list, however fast
the engine is.

Radius steps driven by events did not help. Iterations without an event are
rare (0.1 a window), and after nearly all of them the smallest deficit was
one, so a larger radius step almost never applied and the variant's figures
equal those without it. This is because the weight-2 patches leave a deficit
of one after a failed step, and in the patches with weights 1 to 5 some
cluster has an event in nearly every iteration.

Hardware estimate
-----------------

The estimate uses the kit's RVT areas (scan flop 0.3645 um2, AO22x1
0.131 um2) against the 35,978 um2 core.

==================================  =========  ======================  ========
Addition                            Registers  Logic                   Area um2
==================================  =========  ======================  ========
occupancy map, 16 rows of 80        1,280      set and clear gate a    about
                                               bit, row load from a    650
                                               list word, append
                                               decode
map look-up of the chosen member's  none       about 2,900 mux         about
six far ends                                   inputs                  230
next visit held behind the last     about 160  hold muxes, 7-bit       about
judgements                                     cancel compare           85
weight floor for each patch         48         running minimum at the  about
                                               weight writes            25
row-grouped defect list             none       word break in the       under 5
                                               loader
==================================  =========  ======================  ========

In all about 1,000 um2 and 5,600 cells, which moves the utilization at
sizing from 65.5% to about 68%. Radius steps by the smallest deficit would
have added a 4-bit saturating adder to each of the 128 entries in place of
the incrementer (about 60 um2) and a deficit minimum.

What was not run
----------------

These are model figures. No RTL of the third engine was written, so its
cells, timing and cycles per step are estimates. In particular the map
look-up and the skip decision sit on the choice path, which is already
among the worst paths of the revised engine's placement, and they will need the candidate register that the RTL computes a
cycle ahead. The weight floor assumes that each patch's weights are written
once after reset, as in the workload run. The floor for each check was
modelled without the weight pass that it needs at the take.
