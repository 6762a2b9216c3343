Release 1.1
===========

Release 1.1 is commit ``a215aa9``. Its design, constraint and flow files are
those of commit ``9ed2bc4``, which holds the area recovery of
``23_area_recovery.rst``, the overrun mark of ``21_step_check.rst`` and the
M8 straps of ``22_ir_drop.rst``. Three commits follow it. ``4e0e421`` adds
the record of the figures that the recovery moved, the hand-off views that
the recovered configuration compares, the integration tables and the
picture of the recovered layout, all from layout run 61 below. ``b41e0d9``
lists the correction link's zero bits as constant outputs in both sign-off
configurations, after the first release run on ``4e0e421`` failed its
structure check on them. ``a215aa9`` gives the closed configuration the
time-outs of the recovered one, after its release run on ``b41e0d9`` timed
out. Release 1.0 is commit ``8045062``
(``19_release.rst``), and its figures below are those of its runs 49 and
49L, which its own build, runs 51 and 51L, repeated.


Build
-----

A clean checkout of ``9ed2bc4`` with an empty build folder was built by
``make final views THREADS=8`` in 9 minutes, as layout run 61 and its
leakage recovery run 61L. Run 61 equals run 60, which the same files built
in another checkout: the synthesized, routed and recovered netlists and
DEFs, the SPEF at SS, the LEF, both Liberty views and the feed points have
the same SHA-256 sums.

The record of ``runs/signoff.csv`` held release 1.0's figures, and the
record check allows 2% (2% of the period for a slack), so a release run
would have failed it on the synthesized cell count alone (82,803 against
89,483). The figures were renewed first by ``signoff run --record`` with
``--only``, which renews the figures of the checks run and leaves the
others:

==========================  ===========================================  ========
Configuration               Checks run with ``--record``                 Minutes
==========================  ===========================================  ========
closed                      size, placement, routing, power, slack       15
recovered                   size, placement, routing, slack (power       20
                            killed, goals without the bench's figures)
recovered                   bench, power, goals                          12
==========================  ===========================================  ========

A first start ran the closed and the recovered configuration side by side.
The two routing checks and power checks ran the 47 GB machine out of
memory: the kernel killed a routing tile of the closed run, which was
stopped and run again alone, and the recovered run's power check, which ran
again with the bench. The constraint figures (``timed_endpoints``,
``exceptions``, ``excepted_endpoints``, ``max_delays_ns``) were not
renewed, since the constraint audit takes about an hour on its own; the
placed design's early run counts 82,642 timed endpoints against the
recorded 83,980, 1.6% fewer; they were renewed after the release runs
(below). The release commit carries this record, the views copied by ``make
views-update``, and the tables and picture. A checkout of it on the same
build folder rebuilt nothing (``make final views`` took 2 seconds).

First release run
-----------------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` on ``4e0e421`` was stopped
after 31 minutes of the closed configuration's run, because its structure
check had failed::

    FAIL  structure    6 of 7 items passed, 66 s
            fail constant_output: 47 constant outputs not listed under [[allow]] what = "constant_output": corr_data[100], corr_data[101], corr_data[102], corr_data[103], corr_data[104] and 42 more

Release 1.1 ties bits 81 to 127 of ``corr_data`` to zero in place of the
registers that held them at zero. The interface defines those bits as zero
in every beat ("Correction link"), so ``b41e0d9`` lists them under
``[[allow]]`` in both configurations, with that reason, as the unread bits
of the syndrome LLRs are listed. A structure run of the closed
configuration on the same build then passed 7 of 7 items with 47 constant
outputs listed. The checks of the stopped run that had ended by then had
passed, DRC, IR, routing, gate-level simulation, equivalence and the RTL
check among them; they are not counted below, since the run did not end.

Release runs
------------

On a checkout of ``b41e0d9`` on the same build folder ``make signoff
THREADS=8 SIGNOFF_ARGS=--release`` ran ``signoff run --release`` on the
closed and then on the recovered configuration, one at a time, and then the
project's checks. Its sign-off runs are release runs; ``make signoff``
without the release bars was not run on its own, since the two would take
about five hours, and a run without the bars differs only in counting the
listed overrun goal as open.

The closed configuration's run took 74 minutes and failed four groups on a
time-out, beside the overrun goal (``build/signoff/whole``)::

    ERROR clocks       0 of 1 items passed, 4451 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
    FAIL  record       16 of 17 items passed, 0 s
            fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL halley_dec (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions, goals, record; not applicable: frozen, antenna, levels, faults

The four groups share the single-threaded audit of the constraints, which
had written about three quarters of its table after 60 minutes; in release
1.0 it took 48 minutes. The recovered configuration has run with twice the
default time-outs (``patience = 6``) since release 1.0 for the same audit,
and ``a215aa9`` gives the closed configuration the same. Every other group
of the run passed, the 24 above and the record's other 16 items among
them.

The recovered configuration's run took 95 minutes and failed the overrun
goal alone (``build/signoff/leakage``; the goal's line is shortened)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       25 of 25 items passed, 458 s
    FAIL  goals        4 of 5 items passed, 0 s
            fail bench_window_overruns: 7 (at most 0) [open: 7 of the 48 workload windows end with the overrun mark ...]
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF FAIL halley_dec-leakage (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Its constraint audit ran for about 80 minutes, against a time-out of 120.
``a215aa9`` changes only ``signoff/halley_dec.toml``, which the recovered
configuration does not include, so this run is its release run on the
release commit too; it was not run again there. The record check compared
all 22 figures, the four constraint figures of release 1.0 among them
(82,642 timed endpoints measured against 83,980 recorded). The frozen check
found no change to logic, placement, clock tree, pins, pin order, outline,
ports or any layer, with 18,306 cells resized. ``make signoff`` then ran
the project's checks, 177 minutes after it started, and ended with exit
status 2, as it must when a sign-off verdict is FAIL::

    own-checks: PASS: scan-sim xprop targets
    layout-checks: PASS: clock-tree node-address check-chains
    targets: PASS: 4 targets met
    recovered-checks: PASS: leakage-report view-arcs node-address scan-sim
    signoff: FAIL: signoff signoff-verdict signoff_leakage signoff_leakage-verdict

The target check passed on the placed design (91,185 cells) and on the
recovered netlist (96,199 cells), with no listed miss.

``signoff run signoff/halley_dec.toml --release -j 8 --out
build/signoff/release`` then ran on ``a215aa9`` on the same build in 104
minutes; for its last 53 minutes the constraint audit of the ``--record``
run below ran beside it, in another checkout of an equal build (15 cores,
at most 25 GB of memory in use). Two earlier starts did not complete: one with
``-j 4``, begun as the recovered run's audit ended, was stopped after 31
minutes, since with four slots the constraint audit, the longest of its
tools, had not begun; one with ``-j 8`` had passed every group but the
constraint audit when the machine stopped and ended it. The run failed the
overrun goal alone (``build/signoff/release``)::

    PASS  exceptions   3 of 3 items passed, 6244 s
    PASS  constrained  19 of 19 items passed, 6245 s
    PASS  clocks       16 of 16 items passed, 6246 s
    PASS  sdc          21 of 21 items passed, 6246 s
    FAIL  goals        4 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL halley_dec (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The record check compared all 21 figures, among them release 1.0's
four constraint figures (82,642 timed endpoints measured against 83,980
recorded). Every other figure in the run's report equals that of the run
on ``b41e0d9`` but the simulator's run time, and so equals the record.

Constraint figures renewed
--------------------------

After the closed configuration's release run, ``signoff run
signoff/halley_dec.toml --only constrained,exceptions --record -j 2`` and
the same with ``signoff/halley_dec_leakage.toml`` and ``-j 4`` ran in a
checkout of ``4b08393`` on an equal build of run 61: its netlists, DEFs,
databases, SPEF, constraints and Liberty views have the same MD5 sums as
run 61's; its GDS files, which the audit does not read, differ in their
bytes and were not compared further. Each ended SIGNOFF PARTIAL with both
groups passed (19 of 19 and 3 of 3 items), the closed one in 179 minutes,
since with two cores its two constraint audits ran one after the other, and
the recovered one in 102 minutes, its audits side by side. A first start of
the recovered one with ``-j 2`` was stopped after 25 minutes for the same
reason. They rewrote ``timed_endpoints`` in both configurations from
release 1.0's 83,980 to 82,642, the count that both release runs measured;
``exceptions`` (14), ``excepted_endpoints`` (348) and ``max_delays_ns`` (1)
were measured unchanged. The record in ``runs/signoff.csv`` now holds
release 1.1's figures throughout. The release commit carries the earlier
record, which both release runs compared within 2% and passed.

Figures
-------

Timing is the sign-off runs', on extracted wires with 5% OCV, the worst of
register and output paths. Every timing figure rests on the SRAMs'
typical-only views and is an estimate, and so are the power and leakage
sums. Cell counts leave out taps, fillers and SRAMs.

========================================  =====================  =====================
Figure                                    Release 1.0            Release 1.1
                                          (runs 49, 49L)         (runs 61, 61L)
========================================  =====================  =====================
Cells synthesized                         89,483                 82,803
Cells placed                              98,201                 91,185
Cells routed and recovered                103,363                96,199
Hold buffers                              2,391                  3,080
Utilization at sizing, placed, routed     67.1%, 69.6%, 71.7%    65.6%, 68.1%, 69.9%
Global routing overflow, adjusted / real  318 / 0                123 / 0
Router violations                         0                      0
Wire length                               881,908 um             864,341 um
========================================  =====================  =====================

Setup and hold WNS, functional mode (``func``), in ps:

=======  ============================  ============================
Corner   Closed, 1.0 / 1.1             Recovered, 1.0 / 1.1
=======  ============================  ============================
SS       setup +46.9 / +41.3,          setup +13.5 / +13.8,
         hold +20.8 / +33.4            hold +40.3 / +33.4
TT       setup +271.7 / +248.5,        setup +231.6 / +201.1,
         hold +12.7 / +20.7            hold +24.1 / +21.9
FF       setup +322.6 / +313.4,        setup +302.5 / +280.8,
         hold +8.0 / +9.0              hold +13.6 / +9.7
=======  ============================  ============================

Scan shift mode (``shift``), in ps:

=======  ============================  ============================
Corner   Closed, 1.0 / 1.1             Recovered, 1.0 / 1.1
=======  ============================  ============================
SS       setup +712.9 / +778.8,        setup +712.9 / +757.7,
         hold +20.8 / +37.6            hold +40.3 / +37.8
TT       setup +810.6 / +854.6,        setup +810.6 / +841.0,
         hold +12.7 / +20.7            hold +24.1 / +21.9
FF       setup +863.3 / +892.0,        setup +863.3 / +884.3,
         hold +8.0 / +9.0              hold +13.6 / +9.7
=======  ============================  ============================

========================================  =====================  =====================
Figure                                    Release 1.0            Release 1.1
========================================  =====================  =====================
Static IR drop, VDD / VSS                 2.57% / 1.35%          1.74% / 1.04%
Power on the workload at TT, closed       66.28 mW               66.16 mW
Power on the workload at TT, recovered    66.21 mW               66.10 mW
Standard-cell leakage at TT, closed       63.03 uW               59.33 uW
Standard-cell leakage at TT, recovered    37.77 uW (-40.1%)      36.93 uW (-37.8%)
Vt shares, closed                         RVT 73.5%, LVT 26.5%   RVT 73.1%, LVT 26.9%
Vt shares, recovered                      RVT 93.0%, LVT 7.0%    RVT 92.1%, LVT 7.9%
Cells swapped by the recovery             20,162                 18,306
Round update, window service, wait        483, 606, 648 cycles   483, 606, 648 cycles
Ancilla latency                           7 cycles               7 cycles
Windows with the overrun mark             7 of 48                7 of 48
Workload run                              44,274 cycles          44,274 cycles
========================================  =====================  =====================

The leakage sums are those of ``make leakage-report`` (TT Liberty, standard
cells alone). Hold at FF is the smallest margin of the release: recovery
keeps the clock-tree stage's hold margin of 15 ps at FF for every endpoint
that had it and lets no endpoint below it lose any, and the routed layout
of run 61 ends at +9.0 ps closed and +9.7 ps recovered, against +8.0 and
+13.6 ps in release 1.0. Hold repair adds 689 buffers more than in run 49
(``23_area_recovery.rst``).

Function checks
---------------

The bench passed its 16 runs with the figures of release 1.0. The
testbench's files, the twelve case folders that it reads and the model are
those of release 1.0 byte for byte, and the lock check passed; the step
check of ``21_step_check.rst`` adds its monitor and its cases as new files.
Coverage was 98.8% of lines and 96.9% of branches, and the mutant check
caught 27 of 30 mutants (18 of 20 control mutants), as in release 1.0. The mutant check passed its bars with the
five survivors of release 1.0, renumbered by the new RTL:

=========  ==================================================  =============================
Survivor   Mutation                                            Reading
=========  ==================================================  =============================
8          member entry 97's clock gate of ``settled`` held    equivalent: the bank's next
           open                                                value is its own when no fill
                                                               or visit hits it
21         bit 6 of one entry of the loader's qubit table      the edge that it names is
           inverted                                            never flagged in the runs
26         bit 11 of the taken window's sequence number        the runs end before any
           stuck at 0                                          patch reaches 2,048 windows
96         the take condition of the engine's window           the taken bank holds its
           registers inverted                                  values from before the take
                                                               until the carry write
106        every defect block written to all groups            the entries above the count
                                                               are rewritten when appended
=========  ==================================================  =============================

Survivors 21 and 26 are weaknesses of the testbench, which this release
keeps unchanged. The others are taken to be equivalent from a reading of
the RTL, not from a proof; for 96 the reading covers the cycles from the
take to the carry write, and nothing in the runs reads the registers after
it. A mutant draw on an intermediate RTL of the area recovery also left
``!entry_half`` stuck at 1 in a lane's ``s1_pair_pending`` alive; the flag
is read only together with ``!s3_half`` (the lane's early write), which
masks it, so it is taken to be equivalent as well. That mutant is not in
the draw of the release RTL.

What is open
------------

- ``bench_window_overruns``: 7 of the 48 workload windows end with the
  overrun mark (``15_third_design.rst``). Three engine designs missed the
  goal of none, and ``signoff/pending`` lists it in both configurations.
- Survivors 21 and 26 of the mutant check are weaknesses of the testbench
  (above).
- The DRC deck ran on 77 of the die's 384 windows, as the sign-off command
  draws them, and the markers in 16 rules that stock blocks break too were
  not judged (92,948 in the closed run). The kit has no LVS deck, so LVS
  traced the GDS's metal to the cells' pins and extracted no device.
- Hold at FF is +9.0 ps closed and +9.7 ps recovered, against +13.6 ps
  recovered in release 1.0: met, with less margin.
