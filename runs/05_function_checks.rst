Function checks
===============

The sign-off command's function checks ran on the RTL with
``make function`` (lock, design, bench, coverage, mutants).

First run
---------

Lock, design, bench and coverage passed. Every bench run passed in about
48 s of simulation in all, and the workload run printed::

    FIGURE round_update_cycles 483
    FIGURE window_cycles 583
    FIGURE window_wait_cycles 607
    FIGURE ancilla_latency_cycles 7

The mutant check stopped before drawing, because with no mutant on the
workload run failed on the RTL as Yosys reads it::

    BENCH FAIL: window 0 beat 2: expected 0x...00010000, got 0x...00000040

Running both readings of the RTL side by side under one testbench showed the
first difference at the loader's write of node word 160, the first word of the
defect list: the Yosys reading kept only the first of its eight entries. The
loader wrote each entry at a variable offset (``defect_buffer[11 * count +:
11]``), which reaches the simulator as a shift past the end of the source
vector, and that reads zero. A small module with the same write gave the same
result for strides of 4, 5, 11, 14 and 16. The loader's two list writes and
the three record writes of the find unit now loop over the eight constant
positions, which is the same logic; afterwards the two readings agreed on every
run.

Second run
----------

===============  ==========================================================
Check            Result
===============  ==========================================================
lock, design     pass
bench            pass, 15 of 15 items
coverage         pass (lines and branches over 90%)
mutants          fail: 21 of 30 caught over all modules (at least 26 needed),
                 control logic passed
===============  ==========================================================

The survivors over all modules were the ancilla flag term of the staging word
(stuck at 0 and at 1), a bit of the erased-data-qubit table, the test-mode
reset bypass, the scheduler's slot select for finished data words, the
ingress's restart with a beat waiting, the member table's valid bits on a
block write, the loader's lost-window detection and one reset value of a
timestamp. No run had a flagged ancilla whose erasure changed a window, or
held ``test_mode`` high.

Third run
---------

A twelfth run, ``erasure``, puts leaked ancilla readings into four patches so
that one window of each passes the 32-edge limit and a later one stays just
under it, flags data qubit 6 under a heavy weight so that its erasure decides
the flips, and ends with a stop and restart while a beat waits at the port.
The ``core_reset`` run now starts with both resets pulsed while ``test_mode``
is high. The bench then took 18.3 s of simulation for its twelve runs.

=========================  ===================  =========
Draw                       Caught               Bar
=========================  ===================  =========
30 over all modules        26 (86.7%)           26
20 in control logic        15 (75%)             14
=========================  ===================  =========

Four survivors remain in the first draw. The reset value of the queue's
closing timestamp (12) cannot be seen at the ports, because the register is
loaded on every cycle after reset and read only once a window has closed. The
member table's valid bit of entry 4 on a block write (26) shows only when a
later window looks up a stale entry 4, and the scheduler's slot select for
finished data words (6) and the loader's lost-window detection (28) were not
reached by the restart or backpressure phases. Five control survivors remain
(the queue's occupancy and the bank's overrun mark at reset, two walks of
entries 72 and 98 of the member table, and an ancilla pair flag of a lane).
The bench's check that the link outputs fall one edge after a test-mode reset
passes with the reset removed too, because the link is idle then; only the
register access that never gets its acknowledge catches that mutant.

Window wrap and full queue
--------------------------

The window queue now opens a patch's windows with a sticky flag after its
eighth round, numbers them with a counter for each patch, and loses a window
that finds all 16 entries taken. The backpressure run gained a phase with
``corr_ready`` low for 16 rounds, in which 6 windows were lost and
``DROP_COUNT`` read 23 (17 marked dropped and 6 lost).

The first mutant run left a new survivor (10). It made every patch use patch
11's flag. Patch 11 closes each round last, so the mutant only differs when a
patch runs ahead of patch 11 before its first window. The ``power_up`` run
now clears ``CTRL.run`` after patch 4 of the third round after its core reset.
That puts patches 0 to 4 a round ahead, and the mutant then loses patch 0's
first window::

    BENCH FAIL: window 35 beat 0: expected 0x...fff9000000, got 0x...fffa000004

=========================  ===================  =========
Draw                       Caught               Bar
=========================  ===================  =========
30 over all modules        27 (90%)             26
20 in control logic        16 (80%)             14
=========================  ===================  =========
