Release 1.0
===========

Release 1.0 is commit ``8045062``. Its design, constraint
and flow files are those of commit ``49a2581``, whose clean checkout with an
empty build folder was built first, by ``make signoff THREADS=8
SIGNOFF_ARGS=--record``, then ``make views`` and ``signoff run --release``
on both configurations. The layout of that build is run 49 and its leakage
recovery run 49L. They equal runs 48 and 48L cell for cell: the flow repeats
exactly at a fixed thread count, and every flow and sign-off figure below is
the same as there. The recovered configuration's release run on ``49a2581``
failed its record check, because four of its figures were missing from that
commit's ``runs/signoff.csv`` (below). The release commit carries the full
record of the ``--record`` build, and ``make views`` there builds the feed
points as well. Its own build, runs 51 and 51L, and its release runs are
under "Release commit" below.


Build
-----

``make signoff`` ran in 186 minutes on eight threads and ended with exit
status 0 and the line ``signoff: OPEN``, because every miss is listed in
``signoff/pending``.

============================================  ========  =======================
Step                                          Minutes   Result
============================================  ========  =======================
synthesis to GDS, recovery and views          9         run 49, run 49L
closed configuration, ``--record``            69        SIGNOFF OPEN
recovered configuration, ``--record``         102       SIGNOFF OPEN
own-checks, layout-checks, recovered-checks   7         OPEN on one listed miss
``make views`` afterwards                     0         nothing out of date
============================================  ========  =======================

The two verdicts, from the logs of ``build/signoff/whole`` and
``build/signoff/leakage``::

    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN halley_dec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF OPEN halley_dec-leakage (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The open goal in both is ``bench_window_overruns`` (7, at most 0). The
project's checks, from the same log::

    own-checks: PASS: scan-sim xprop targets
    layout-checks: PASS: clock-tree node-address check-chains
    targets: OPEN: 3 of 4 targets met, listed misses: recovered_cell_count
    recovered-checks: PASS: leakage-report view-arcs node-address scan-sim

Figures
-------

Timing is the sign-off run's, on extracted wires with 5% OCV, the worst of
both modes and of register and output paths. Every timing figure rests on the
SRAMs' typical-only views and is an estimate, and so are the leakage sums.

=================================  ====================  ====================
Figure                             Closed (run 49)       Recovered (run 49L)
=================================  ====================  ====================
Setup WNS at SS, TT, FF            +46.9, +271.7,        +13.5, +231.6,
                                   +322.6 ps             +302.5 ps
Hold WNS at SS, TT, FF             +20.8, +12.7,         +40.3, +24.1,
                                   +8.0 ps               +13.6 ps
Static IR drop, VDD and VSS        2.57%, 1.35%          2.57%, 1.35%
Power on the workload at TT        66.28 mW              66.21 mW
Mean clock latency, ``clk_core``   307.3 ps              307.3 ps
Standard cells                     103,363               103,363 (20,162
                                                         resized, 0 moved)
Vt shares                          RVT 73.5%, LVT 26.5%  RVT 93.0%, LVT 7.0%
Standard-cell leakage at TT        63.03 uW              37.77 uW (-40.1%)
Utilization of the core            71.7%                 71.7%
Router and DRC violations          0, 0                  0, 0
=================================  ====================  ====================

The frozen check of the recovered configuration found no change to logic,
placement, clock tree, pins, pin order, outline, ports or any layer. The
mutant check caught 27 of 30 mutants (18 of 20 control mutants), and
coverage was 98.8% of lines and 96.8% of branches.

Release runs
------------

At a release nothing may stand open, so both ``--release`` runs are
expected to fail on the overrun goal. The cell count is judged by the
project's own check, not by these runs.

``signoff run signoff/halley_dec.toml --release -j 8 --out
build/signoff/release`` ran after ``make signoff`` ended, on the same build,
in 67 minutes. It failed on the overrun goal alone, and its record check
passed all 21 figures against ``runs/signoff.csv`` (the goal's line is
shortened here)::

    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_window_overruns: 7 (at most 0) [open: 7 of the 48 workload windows end with the overrun mark ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL halley_dec (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

``signoff run signoff/halley_dec_leakage.toml --release -j 8 --out
build/signoff/release_leakage`` ran on a second clean checkout of
``49a2581``, since the first build folder was no longer there. ``make
views`` built it in 9 minutes, as run 50 and its recovery run 50L; a first start of the release run stopped in
the rebuilt check with an error, because the feed points that the check
compares are written by ``make final`` and ``make views`` did not build
them. After ``make final views`` the run took 80 minutes. It failed on the
overrun goal and on the record check, whose ``runs/signoff.csv`` at
``49a2581`` lacked four of the recovered configuration's figures (the
``--record`` build wrote them afterwards)::

    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_window_overruns: 7 (at most 0) [open: 7 of the 48 workload windows ...]
    FAIL  record       17 of 18 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL halley_dec-leakage (not signed off): 29 passed; failed: goals, record; not applicable: antenna, levels, faults

Every other group passed, among them frozen (25 of 25) and rebuilt (4 of
4), and the record check passed its other 17 items.


Release commit
--------------

The release commit ``8045062`` changes no design, constraint or flow file
from ``49a2581``: it adds the record of the ``--record`` build and has
``make views`` build the feed points. A clean checkout of it with an empty
build folder was built by ``make final views THREADS=8`` in 6 minutes, as
layout run 51 and its recovery run 51L. Run 51 equals run 50, the second
build of ``49a2581``: the synthesized, routed and recovered netlists and
DEFs, the SPEF at SS, the LEF and both Liberty views and the feed points have the
same SHA-256 sums. The two GDS files differ in their bytes but not in their
geometry: a layout compare of each pair of GDS files found no difference
in any cell or layer.

A first attempt ran ``make signoff`` beside the two ``--release`` runs on
that build. Two sign-off runs side by side used up the 47 GB of the machine
within four minutes, and the kernel killed the closed release run, so all of
it was stopped and run again one configuration at a time: ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` runs ``signoff run --release`` on both
configurations and then the project's checks. Its sign-off runs are the
release runs; ``make signoff`` without the release bars was not run again on
this commit, and its verdicts stand as those of run 49 above. It took 144
minutes and ended with exit status 2 and the line::

    signoff: FAIL: signoff signoff-verdict signoff_leakage signoff_leakage-verdict

==============================================  ========  =========================
Step                                            Minutes   Result
==============================================  ========  =========================
closed configuration, ``--release``             61        SIGNOFF FAIL, goals only
recovered configuration, ``--release``          77        SIGNOFF FAIL, goals only
own-checks, layout-checks, recovered-checks     6         OPEN on one listed miss
==============================================  ========  =========================

From ``build/signoff/release`` and ``build/signoff/release_leakage`` (the
goal's lines shortened)::

    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_window_overruns: 7 (at most 0) [open: 7 of the 48 workload windows ...]
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL halley_dec (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults
    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_window_overruns: 7 (at most 0) [open: 7 of the 48 workload windows ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL halley_dec-leakage (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Every figure of the closed run's report that ``runs/signoff.csv`` records
equals the recorded one to the file's rounding, among them setup +46.9 ps
and hold +8.0 ps, 89,483 synthesized cells and 66.28 mW. The same holds for
the recovered run: setup +13.5 ps, hold +13.6 ps, 66.21 mW and the leakage
sum. The recovered run's frozen check passed 25 of 25 items and its rebuilt
check 4 of 4. The exit status is that of make: the target fails whenever a
verdict is not PASS or OPEN, and at a release the overrun goal, listed for
the plain runs, counts as failed. The project's checks, from the same log::

    own-checks: PASS: scan-sim xprop targets
    layout-checks: PASS: clock-tree node-address check-chains
    targets: OPEN: 3 of 4 targets met, listed misses: recovered_cell_count
    recovered-checks: PASS: leakage-report view-arcs node-address scan-sim

What is open
------------

- ``bench_window_overruns``: 7 of the 48 workload windows end with the
  overrun mark (``15_third_design.rst``). Three engine designs missed the
  goal of none.
- ``recovered_cell_count``: 103,363 standard cells against the
  specification's ceiling of 100,000 (``18_cell_count.rst``). Three attempts
  missed it.
- The DRC deck ran on 77 of the die's 384 windows, as the sign-off command
  draws them, and 88,611 markers in 16 rules that stock blocks break too
  were not judged. The kit has no LVS deck, so LVS traced the GDS's metal to
  the cells' pins and extracted no device.
