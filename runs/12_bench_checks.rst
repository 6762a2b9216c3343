Bench checks
============

The third whole sign-off run passed the mutant check with two survivors over
all modules, and its record listed two weaknesses of the testbench. This
record covers the testbench work that followed on the frozen RTL: a figure
for the overrun windows, better tests for the two survivors, the loader's
start latency, and assertions that hold from a random start. The RTL changed
only in its assertion code.

What was run
------------

=============================================  ==============================================
Run                                            Result
=============================================  ==============================================
``signoff run ... --only lock,design,bench``   pass; 12 runs in 14.3 s of simulation
``signoff run ... --only coverage``            pass; lines 98.6%, branches 97.4%
``signoff run ... --only mutants -j 4``        pass; 30 of 30 over all modules, 17 of 20 in
                                               control logic (408 s)
``make model-tests``                           37 passed
``make cases-check``                           12 cases checked
``make xprop``                                 pass; power_up, core_reset and cfg_reset
``make synth``                                 64,297 cells, the netlist byte for byte the
                                               same as before the assertion change
=============================================  ==============================================

The mutant check before the change ran on the frozen RTL as committed
(commit c7e7f33), with the same draw. ``signoff run ... --only gatesim``
passed every run on the synthesized netlist from three random starts and
from all ones (48 of 48), and failed its final-netlist item because this
build holds no layout (``files.def: there is no file``). The scan shift
simulation was not run for the same reason.

Overrun windows
---------------

The workload run counts the windows whose first beat arrives with the
overrun mark, whatever ended them, and prints the count::

    [44454] 27 of 48 windows ended with the overrun mark, OVERRUN_COUNT reads 27
    FIGURE window_overruns 27

The count must equal ``OVERRUN_COUNT``. With ``OVERRUN_COUNT`` made to count
by two, and the program's own read of that register taken out, the run
failed with ``OVERRUN_COUNT reads 54 but 27 windows since the last core reset
arrived marked overrun``. The locked goal for this figure is zero, so it stays
in ``signoff/pending`` until the matching engine is reworked.

Surviving mutants
-----------------

Mutant 6 inverts ``slot == 2'(i)`` for ``i = 0`` in ``update_scheduler``'s
``passed_at``, so staging word 0 reports its patch done one cycle late.
Every patch takes one staging word a round in turn, so word 0 always holds
patches 0, 3, 6 and 9, and patch 11, which ends ``ROUND_UPDATE_MAX``, never
uses it. The late done delays those patches' history writes and the release
of their staging word by one cycle. When the staging words pace the readout
link, the first beat of patches 3, 6 and 9 is then taken a cycle later. The
readout link section of the interface now gives that pace, as the cycle in
which each patch's first beat is taken, and the workload run holds all 9,600
of its beats to it::

    BENCH FAIL: beat 60 was taken 91 cycles after beat 0, not 90

Mutant 21 holds node bank 0's ``enable`` at 1 in the wrapper's
``enable & ~rst``, so the bank reads in every cycle outside reset. The wrapper
still blocks it in reset, so the description "node bank 0 read during reset"
in the third run's record was wrong. The extra reads reach no output. The
specification now says that a macro is enabled only for a read or a write,
never in reset and never while the block is idle. The SRAM models in
``tests/models/`` check both: the testbench sets a package flag while the
core reset must be held and during 100 idle cycles after every drain.
The mutant now fails the cfg_reset run::

    %Error: fakeram_256x128.sv:32: Assertion failed in halley_dec_tb.dut.u_match_engine.u_node_bank0.u_ram:
    ... enabled while the block is idle

The same check catches mutant 14 (the history bank's enable held at 1),
which the earlier run had set aside without proof. A node bank wrapper
without ``& ~rst``, made by hand, failed in Verilator with ``enabled during
the core reset`` and in the four-state simulator with ``BENCH FAIL: an SRAM
was enabled at 2 edges while the core reset was held or the block was idle``.
The synthesized netlist with node bank 0's ``ce_in`` tied high failed the
cfg_reset run at gate level with ``enabled during the core reset``.

=========================  ==============================  ==============================
Draw                       Before                          After
=========================  ==============================  ==============================
30 over all modules        28 caught (93.3%), 1 set        30 caught (100%)
                           aside; 6 and 21 survive
20 in control logic        17 caught (85%); 101, 108       17 caught (85%); 101, 108 and
                           and 109 survive                 109 survive
=========================  ==============================  ==============================

Loader start latency
--------------------

The loader's start was measured in a copy of the testbench with a monitor of
the engine's signals, which is not kept. The backpressure run freed a node
bank 57 times while a window waited. In the 29 cases with the loader idle,
the first history read was granted two edges after the edge that freed the
bank 26 times, and three edges after it 3 times, each after one refused
request. In the other 28 cases the loader was still loading the other bank,
and the window started once that had finished. The specification's Windows
section now gives the latency as two cycles, plus one for each history write,
invalid-round read or previous-syndrome read that meets the request.

The backpressure run's last phase takes its slack from that number: the bank
is freed at least an edge before the last beat of the window ahead is taken,
the read follows within two cycles plus at most two of contention, and the
patch closes round R + 5 at least an edge after its last beat, so the window
two ahead must leave three cycles before that beat. The run printed::

    [50405] window 95 loads in time: window 93 left at 50211, its patch's last beat of round R + 5 at 50251 (slack 3)

With the loader held for 100 cycles after the bank was free, the phase
failed with ``window 95 arrived marked dropped, but a node bank was free for
it before its patch closed round R + 5``. Held for 60 cycles it passed,
because the patch's close comes about 20 cycles after its last beat.

Assertions from a random start
------------------------------

Each module with assertions now arms them at the first edge at which its
domain's synchronized reset is seen high, in an initial block that synthesis
leaves out (warning SV-246, ten times). A first version that armed them when
the reset's value was high at time 0 still fired, because a random start can
hold the synchronizer's output high before any edge.

======================================  ===============  ===============
Runs from a random start in Verilator   Before           After
======================================  ===============  ===============
cfg_reset, seeds 13 to 40               13 of 28 fire    none of 28 fire
cfg_reset, power_up and core_reset,     not run          none of 84 fire
seeds 13 to 40
======================================  ===============  ===============

An assertion added by hand that fails whenever the engine initializes fired
at 44 ns, in the first cycle after the power-up reset ended, so the gate
opens where it should.

Weaknesses
----------

- Three control mutants survive, and no run shows a difference at the
  ports for any of them. Mutant 101 inverts the member table's compare of
  ``walk_index`` with entry 72 (``match_members.sv`` line 134). Mutant 108
  holds entry 98's walk term at 0 in the enable of its clock gate (line
  159). Mutant 109 holds ``!entry_half`` at 1 in lane 2's
  ``s1_pair_pending`` (``filter_lane.sv`` line 344).
- The last phase of the backpressure run still assumes that the window one
  ahead finished loading while ``corr_ready`` was low. Its check is
  sufficient, not tight: a loader 60 cycles late passes it.
- The ingress pace is checked only in the workload run, whose rounds reach an
  idle block.
- The idle check covers 100 cycles after each drain, not every idle cycle.
- The scan shift simulation now reads the SRAM models with their package
  through an include from the project root. It was not run here.
- DRC ran on 77 of the die's 384 windows, and the SRAMs are black boxes to
  DRC and LVS.
- D6 stays open: 27 of the 48 workload windows end with the overrun mark.

Revised engine cases
--------------------

With the revised engine in the model, the directed and erasure cases no
longer generated. The directed case asked for consecutive writes to one node
word, which only the first engine made, and the erasure case stayed at 21
edges once a time edge flagged at both ends is listed once. The directed case
now needs two appends into one node word within three steps (a lone defect at
check 16 of patch 7), and a visit that joins a cluster and then judges an
edge into it (patch 11, weights set around check 21). The erasure case flags
five ancillas for six rounds (35 edges), and its later window (31 edges)
flags ancilla 4 alone in the row before data qubit 10, so that the next
listed edge reads the node that the time edge appended. The step_limit case
must hold a window past the defect list limit in which the model appends an
unlisted defect as a free node.

``signoff run ... --only lock,design,bench -j 4`` passed all 12 runs in
35.4 s of simulation (sum of the runs' wall times), against the limit of 40 s::

    PASS  bench        16 of 16 items passed, 32 s

Each new check was made to fail once on a bad input, in a copy of the
project outside the repository:

=======================================================  ====================================================
Bad input                                                Result
=======================================================  ====================================================
Patch 7 errors on data qubits 37 and 39                  ``no window of patch 7 writes two records of one
                                                         node word on nearby steps``
Patch 11 weights left at 2                               ``no visit in patch 11 judges an edge into the
                                                         cluster that it has just joined``
Data qubit 9 not toggled with 10 (check 4 flips)         ``no erased edge of patch 0 at round 24 reads the
                                                         node that ancilla 4's edge appended``
Three ancillas in the first erasure window               ``the window of patch 0 at round 8 is not over the
                                                         edge limit``
Model lists every defect                                 ``no window appends a defect past the list limit``
Same model, step_limit case generated without the check  ``BENCH FAIL: window 1 beat 1``
Z flips of patch 7 at round 18 and patch 0 at round 24   ``BENCH FAIL: window 16 beat 2`` in directed and in
changed in the expected files                            erasure
Z flips of patch 11 at round 31 changed                  ``BENCH FAIL: window 35 beat 2`` in directed
=======================================================  ====================================================

A model whose judgements after a join saw the clusters from before it did not
finish generating the directed case, because the second join made a cycle in
the tree and the re-rooting walk never ended. The patch 11 window was
therefore shown to fail only with a wrong expected value. An erased edge
inside one node word (the second case of row E9) has no directed window.
