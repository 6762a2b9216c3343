Function repairs
================

Four faults of the RTL broke rules of the specification and the interface,
two of them with corrupted data. Each was traced to its cause, mended there,
and given testbench runs that fail on the RTL of release 1.1 and pass after
the repair. Layout run 62 then took the repaired RTL through the unchanged
flow, and run 62L recovered it; both sign-off configurations, the views and
the project's checks ran on that build.

Faults and repairs
------------------

The member table's grandparent field (``rtl/match_members.sv``). A walk
rewrites the grandparent field of every entry whose stored parent is the
walk's first or second member. A tree root keeps a stale parent index (every
listed defect is written with parent 0), and the second member's child match
came ahead of its own write. Member 0, as the old root of a walk, therefore
matched itself as its own child and took the walk's first member as its
grandparent, with the member kind. Later walks and the peel read a wrong
member from it: Z flips on q21 in place of q13, a boundary edge walked twice
that did not cancel, growth run on to the step limit with the overrun mark,
``WINDOW_CYCLES_MAX`` at W + 6, wrong next carry bits, and under dense
traffic a walk over a cycle of two members that never ended, so the engine
stopped for good. The child matches now require a member parent kind, and
the second member's own write comes first.

The lanes' move after a framing error (``rtl/readout_ingress.sv``). The
ingress moved every lane to the next patch's first ancilla in the cycle
after an erroring beat, while a beat taken before it could still wait in the
skid register for the lanes' prefetch after an earlier move. That beat's
ancillas were then updated from the next patch's words and written into
them. The move now waits in the ingress until no beat waits in the skid
register, so the lanes take that beat's ancillas at the old position first;
without such a beat it is made in the same cycle as before.

The monitors (``rtl/update_scheduler.sv``, ``rtl/match_queue.sv``,
``rtl/match_engine.sv``). ``ROUND_UPDATE_MAX`` and ``WINDOW_WAIT_MAX`` took
differences of free-running 16-bit stamps, so spans over 65,535 cycles
wrapped (4,897 after a pause of 70,000 cycles). Each round's span is now a saturating age
counter, and each queued window and node bank keeps a flag that is set when
the stamp's range has passed, which makes its wait read 65,535.
``WINDOW_CYCLES_MAX`` and ``ANCILLA_LATENCY_MAX`` already saturated.

The stop (``rtl/readout_ingress.sv``). The stop was decided when the last
beat of a patch left the pin register, a cycle after it was taken, while
``ro_ready`` for that cycle had been set from the run bit before the clearing
write arrived. A beat taken in that cycle was then dropped unused, in 8 of
480 placements of the write in a sweep at four lanes. The stop now waits for the next last beat
when ``ro_ready`` is high in that cycle, so the beat is used, and the
one-beat-at-a-time rule then makes the next last beat stop the block.

The reset comment of ``constraints/func.sdc`` now says that both reset pins
are sampled on their own clock by their synchronizers.

Tests
-----

The runs are described in the testbench guide ("Runs beside the design
file"). Sign-off takes at most twelve runs in ``design.json``, so the nine
new runs stand beside the twelve: ``make step-check`` runs them on the RTL
with the step count check (continuous integration runs it), ``make
bench-six`` runs the lane, monitor and stop runs at six lanes, ``make
netlist-bench`` runs them on the final netlists, and both sign-off
configurations list them as an extra bench, which the coverage and mutant
checks count. Results in Verilator, one core:

=========================  =========  =================================================
Run                        Seconds    On the RTL of release 1.1
=========================  =========  =================================================
engine_rerooting           3.9        Z flips on q14 and q21 in place of q13 and q14
engine_step_count          3.6        overrun mark on the eight-defect window
engine_carry               2.1        next window's Z flips wrong (false defect at node 1)
engine_member_grandparent  1.4        passes (the run holds a mutant, below)
engine_dense               4.9        hang: 3 of 48 windows arrived
engine_dense_resets        4.6        hang after both resets: 3 of 39 windows arrived
lanes_resync               1.7        ``UPDATE_SIGNATURE`` 0xf2d2b000, expected 0xf2d3d000
monitor_saturation         11.6       ``ROUND_UPDATE_MAX`` 931, expected 65,535
stop_sweep                 1.4        ``FRAMING_COUNT`` 1 after a placement that took an
                                      extra beat
=========================  =========  =================================================

Every run passes on the repaired RTL, and each directed window of the
engine runs also failed alone on the old RTL as described above (W + 6 =
149 against 148 for the window of W = 143). At six lanes
lanes_resync_six, monitor_saturation and stop_sweep failed on the old RTL
(signature, 796, ``FRAMING_COUNT`` 1) and pass on the repaired one. The
twelve runs of the design file and their figures are unchanged (483, 606,
648 and 7 cycles, 7 overrun windows, 44,274 cycles).

Layout
------

``make final views THREADS=8`` built the repaired RTL through the flow of
release 1.1, unchanged, in 11 minutes, as layout run 62 and its leakage
recovery run 62L. Synthesis gives 83,423 cells against 82,803 for release
1.1. Run 62 met setup in the flow at +21.1 ps at SS
and hold at +12.3 ps at FF, with 3,171 hold buffers, 0 router violations
and 1,853 gcell edges over the adjusted capacity of global routing (none
over the real one), against 123 in run 61. Its wire is 15% longer than run
61's (992,871 against 864,341 um); the cause was not investigated, since
every target is still met. The recovery swapped 21,667 cells to RVT with
nothing moved, and kept 10.0 ps of setup at SS as before.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran both configurations on
that build, one after the other, and then the project's checks. The closed
configuration's run took 69 minutes and left only the overrun goal open
(``build/signoff/whole``; the goal's line is shortened)::

    PASS  mutants      2 of 2 items passed, 2530 s
    PASS  exceptions   3 of 3 items passed, 4157 s
    PASS  constrained  19 of 19 items passed, 4157 s
    PASS  clocks       16 of 16 items passed, 4157 s
    PASS  sdc          21 of 21 items passed, 4158 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN halley_dec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The recovered configuration's run took 81 minutes and left the same goal
open alone (``build/signoff/leakage``)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       25 of 25 items passed, 416 s
    PASS  sdc          21 of 21 items passed, 4870 s
    OPEN  goals        4 of 5 items passed, 0 s
    SIGNOFF OPEN halley_dec-leakage (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

The frozen check found no change to logic, placement, clock tree, pins, pin
order, outline, ports or any layer; the recovery swapped 21,667 cells.

``make signoff`` then ran the project's checks, which all passed, and
ended after 170 minutes with ``signoff: OPEN`` on the listed overrun goal.
The netlist check ran the nine runs on ``6_final.v`` in 367 s and on
``7_leakage.v`` in 373 s, and failed, as it must, on its bad case with the
first build::

    netlist-bench: PASS: 9 runs on build/halley_dec/6_final.v (367 s)
    netlist-bench: FAIL: signature_miscounted: BENCH FAIL: register 0x0007 read 0xf2d3d000, expected 0xf2d3d001 under mask 0xffffffff
    layout-checks: PASS: clock-tree node-address check-chains netlist-bench netlist-bench-bad
    recovered-checks: PASS: leakage-report view-arcs node-address scan-sim netlist-bench

The target check passed on the placed design (92,230 cells) and on the
recovered netlist (98,234 cells).

The record is renewed by these runs (``--record``), which is why the record
check reads not applicable in them; ``runs/signoff.csv`` now holds their
figures.

Figures
-------

Timing is the sign-off runs', on extracted wires with 5% OCV. Every timing
figure rests on the SRAMs' typical-only views and is an estimate, and so
are the power and leakage sums. Cell counts leave out taps, fillers and
SRAMs.

========================================  =====================  =====================
Figure                                    Release 1.1            Repaired
                                          (runs 61, 61L)         (runs 62, 62L)
========================================  =====================  =====================
Cells synthesized                         82,803                 83,423
Cells placed                              91,185                 92,230
Cells routed and recovered                96,199                 98,234
Hold buffers                              3,080                  3,171
Utilization at sizing, placed, routed     65.6%, 68.1%, 69.9%    65.7%, 68.3%, 70.9%
Global routing overflow, adjusted / real  123 / 0                1,853 / 0
Router violations                         0                      0
Wire length                               864,341 um             992,871 um
Setup at SS, closed / recovered           +41.3 / +13.8 ps       +30.2 / +6.6 ps
Hold at SS, closed / recovered            +33.4 / +33.4 ps       +37.4 / +37.4 ps
Hold at TT, closed / recovered            +20.7 / +21.9 ps       +22.6 / +22.6 ps
Hold at FF, closed / recovered            +9.0 / +9.7 ps         +13.1 / +13.1 ps
Setup at TT, closed / recovered           +248.5 / +201.1 ps     +267.5 / +210.0 ps
Setup at FF, closed / recovered           +313.4 / +280.8 ps     +319.2 / +285.0 ps
Shift setup at SS, closed / recovered     +778.8 / +757.7 ps     +696.9 / +667.9 ps
Static IR drop, VDD / VSS (recovered)     1.74% / 1.04%          1.69% / 0.99%
Power on the workload at TT, closed       66.16 mW               67.96 mW
Power on the workload at TT, recovered    66.10 mW               67.87 mW
Standard-cell leakage at TT, closed       59.33 uW               70.53 uW
Standard-cell leakage at TT, recovered    36.93 uW (-37.8%)      41.08 uW (-41.7%)
Vt shares, closed                         RVT 73.1%, LVT 26.9%   RVT 69.5%, LVT 30.5%
Vt shares, recovered                      RVT 92.1%, LVT 7.9%    RVT 91.5%, LVT 8.5%
Cells swapped by the recovery             18,306                 21,667
Round update, window service, wait        483, 606, 648 cycles   483, 606, 648 cycles
Ancilla latency                           7 cycles               7 cycles
Windows with the overrun mark             7 of 48                7 of 48
========================================  =====================  =====================

The layout meets every target that release 1.1 met. Setup at SS after the
recovery keeps 6.6 ps, against 13.8 ps in release 1.1: the recovery stops
at 10.0 ps in the flow, and sign-off reads 3.4 ps less. The closed layout
leans more on LVT cells (30.5% against 26.9%), and the recovered one leaks
11% more than release 1.1's. Hold at FF gained 3.4 ps.

Function checks
---------------

The bench passed its 16 items with the figures of release 1.1, and the
gate-level check its 24. Coverage was 98.8% of lines and 97.0% of
branches. The mutant check caught 27 of 30 mutants (18 of 20 control
mutants). A first draw on the repaired RTL, before engine_member_grandparent
existed, left one more alive: member entry 54's child match of a walk's
second member stuck at 0 (survivor 90); that run catches it. The survivors
of release 1.1 stand, renumbered: 8, 21 and 26 as before, 97 (the take
condition of the engine's window registers, 96 before) and 107 (every
defect block written to all groups, 106 before). Survivors 21 and 26 are
weaknesses of the testbench, left as they were: no run flags the edge that
21 names, and none reaches 2,048 windows of one patch (26). The others are
taken to be equivalent from a reading of the RTL, as in
``24_release_1_1.rst``, not from a proof. The extra bench counts for
coverage and mutants in these runs, but not under the release bars, where
only the design file's runs count; the mutant figures above are those of
the runs with it.

Not done or unchecked
---------------------

- The first six-lane input of lanes_resync_six (patch 2's beats 2 and 4
  cycles apart) does not show the lane fault on the RTL before the repair;
  the variants that follow it do.
- The dense runs catch the endless walk through one window of seed 12991;
  the directed runs hold the mechanisms.
- ``make netlist-bench`` runs each case from one random start, where the
  sign-off command's gate-level check runs the design file's runs from
  three and from all ones.
- The nine runs together take about 35 s in Verilator beside the twelve
  (66 s), which the sign-off command asks to keep under 40 s; its mutant
  check ended 42 minutes into the closed run.
- The longer wire and the higher overflow of run 62 were not analysed.
