Step count check
================

The step monitor (``tb/step_monitor.sv``) is bound into the matching engine
and prints, for every window that the engine finishes, its patch, sequence
number, step count ``W``, overrun mark, dropped mark and the cycles from the
take to the last beat. ``tests/check_steps.py`` replays each run's case files
through the model and holds every printed window to the model's ``W`` and
overrun mark, in order, between core resets. The testbench guide ("Testbench
runs", section "Step count check") gives the rules for dropped, lost and
cut-off windows.

``make step-check`` ran the twelve testbench runs and the four heavier runs
of ``tests/gen_step_cases.py`` on the branch's RTL, which is unchanged. It
fails on one run, ``steps_limits``, where the RTL leaves out an
overrun mark that the model and the specification ("Revised matching
engine", Peeling) give.

Result
------

==============  ========  =======  =======  ====  =======  ======================
Run             Windows   Overrun  Dropped  Lost  Cut off  Result
                compared
==============  ========  =======  =======  ====  =======  ======================
workload        48        7        0        0     0        pass
core_reset      16        0        0        0     6        pass
cfg_reset       9         0        0        0     0        pass
framing_last    12        0        0        0     0        pass
framing_tag     14        0        0        0     0        pass
backpressure    102       4        17       6     0        pass
step_limit      30        14       0        0     0        pass
power_up        56        1        0        0     2        pass
config          45        22       0        0     0        pass
latency         14        1        0        0     0        pass
directed        63        0        0        0     0        pass
erasure         49        8        0        0     0        pass
steps_dense     48        19       0        0     0        pass
steps_leakage   48        34       0        0     0        pass
steps_weights   48        31       0        0     0        pass
steps_limits    46        19       0        0     0        fail at window 46
all             648       160      17       6     8        fail
==============  ========  =======  =======  ====  =======  ======================

All 648 windows that the check compared agree with the model in ``W`` and in
the overrun mark, and the 595 of them whose output was never stalled took
exactly ``W + 4`` cycles from the take to the last beat. The twelve runs hold
the same 458 windows as the run record "Revised matching engine in RTL".
The 14 windows of the model that the table leaves out were lost at a full
queue (6) or cut off by a core reset before they finished (8).

The testbench stops ``steps_limits`` at the header of window 46:

.. code-block:: text

   steps: FAIL: steps_limits: BENCH FAIL: window 46 beat 0: expected 0x00000000000000000000010017000309, got 0x00000000000000000000000017000309
   steps: FAIL: steps_limits: the simulation did not finish with BENCH PASS
   steps: steps_limits: fail: 46 windows compared (19 overrun, 0 dropped), 0 lost, 0 cut off by a core reset, 46 services timed
   steps: FAIL: 1 of 16 runs: steps_limits (18 s)

To see the rest of the run, a copy of the testbench that goes on after a
mismatch, kept out of the repository, ran ``steps_limits`` to its end. All 60
windows agree in ``W``, and two of them lack the overrun mark:

.. code-block:: text

   segment 0, window 46 (patch 9, sequence 3): overrun mark 0 in the simulation, 1 expected
   segment 0, window 59 (patch 11, sequence 4): overrun mark 0 in the simulation, 1 expected

Cause
-----

Both windows are in the run's third phase, at ``STEP_LIMIT`` 250 and
``PEEL_RESERVE`` 0. Window 46 ends its growth without an overrun at
``W = 245`` and peels three steps. At ``W = 248`` the guard
``W + 3 > STEP_LIMIT`` holds while the fourth defect's walk has not started.
The model marks the overrun and ends peeling there, as the specification
says, and the window ends at ``W = 251``. The RTL also ends peeling at 248,
so ``W`` agrees, but it marks the overrun in the peel only while
``step_x_valid`` is high. ``peel_start`` requires ``!peel_over``, so
``step_x_valid`` stays low when the guard stops peeling between two walks,
and the mark is lost. Inside a walk the mark is set as specified. A display of
the sequencer in window 46, kept out of the repository, shows the peel ending
with a defect still found and no mark:

.. code-block:: text

   phase 4 steps 247 peel_over 0 peel_step 1 walking 0 next_found 1 overrun 0
   phase 4 steps 248 peel_over 1 peel_step 0 walking 0 next_found 1 overrun 0
   phase 5 steps 248 peel_over 1 peel_step 0 walking 0 next_found 1 overrun 0

Over the sixteen runs the model's peel guard stops 62 of 676 windows, 41 of
them before a walk's first step. In 39 of those the window was already marked
by its growth or by a list limit, so the missing mark shows only in the two
windows above. At the reset values (600 and 64) a last visit can still end
growth unmarked at up to ``W = 608``, past the peel guard at 597, so the fault
is not confined to a small ``PEEL_RESERVE``. None of the runs reaches that
case.

The RTL, the model and the locked cases are not changed here. The failing run
stays in ``make step-check``, so the check and the ``step-check`` step of
continuous integration fail until the sequencer marks the overrun when the
guard stops peeling with a defect left to walk. The miss is listed in
``signoff/pending`` as ``step_overrun_mark``.

Fix
---

The sequencer now marks the overrun whenever the guard stops the peel while a
walk is under way or a defect with a tree edge still waits
(``peel_cut`` in ``match_sequencer.sv``), which is the specification's rule.
``W`` does not change, since the guard stops the peel at the same step. With
the fix, ``make step-check`` passes on all sixteen runs:

.. code-block:: text

   steps: steps_limits: pass: 60 windows compared (32 overrun, 0 dropped), 0 lost, 0 cut off by a core reset, 60 services timed
   steps: PASS: 662 windows of 16 runs agree with the model in steps and overrun mark (173 overrun, 17 dropped, 6 lost, 8 cut off by a core reset), and 609 windows took W + 4 cycles (17 s)

The twelve testbench runs on their locked cases pass as before, since none of
their windows reaches the case. The row ``step_overrun_mark`` left
``signoff/pending``.

Bad input
---------

``make step-check-bad`` runs the ``latency`` run against
``tests/cases/steps_miscounted/expected.txt``, the model's list for that run
with window 6 raised by one step, and passes only when the check fails on it:

.. code-block:: text

   steps: FAIL: latency: segment 0, window 6 (patch 2, sequence 0): 22 steps in the simulation, 23 expected

Time
----

``make -k step-check step-check-bad``, the new step of continuous
integration, took 21 s on four threads, 18 s of it in the sixteen runs. Each
simulation uses one simulation thread and a second busy thread, and two run
at a time. The step runs' generator adds about 2 s to ``make cases-check``.

What was not run
----------------

Before the fix, windows 47 to 59 of ``steps_limits`` were compared only by
the copy of the testbench named above, because the testbench stops at the
first mismatch. The monitor runs only in the simulator of ``tools/flow.mk``, not in
Verilator, which the sign-off command uses for the testbench. No netlist was
simulated with the monitor, and the whole of ``make ci`` was not run, only its
new step.
