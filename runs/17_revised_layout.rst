Revised engine to GDS
=====================

Runs 29 to 39 took the revised engine through the clock trees, routing and
extraction in the held outline, and run 39 is the layout of ``make signoff``.
The netlist starts at 67.1% of the core, against 56.6% for the first engine,
and every run that reached routing held more than the 100,000 cells that the
specification allows.

Routing overflow at the first node bank
---------------------------------------

Run 29 took the netlist of run 23 to GDS with 0 router violations. Run 30,
on the netlist of run 27, stopped at global routing:

.. code-block:: text

   route: 2459 gcell edges over the adjusted capacity, 103 over the real capacity
   Error: route.tcl, 31 global routing left overflow

Every gcell edge over the real capacity lay in the strip between the core
and the die edge above the north-west corner of the first node bank
(x from 155 to 158 um). The register port's 83 pins stood there at a pitch
of one track, the last of them 2.7 um from the bank, and their wires ran
east over the bank towards the engine's logic. Run 34, with the SRAM and
scan trees below, overflowed at the same place (118 edges). Global
placement driven by routing (run 35) gave a placement equal to run 34's, so
it was not kept. Run 36 places the pins at least four tracks apart and ends
the north span 21.6 um west of the bank, and it routed with 172 gcell edges
over the adjusted capacity and none over the real one.

Cells and the scan enable tree
------------------------------

At the clock trees run 30 held 107,444 cells against 89,491 after synthesis.
12,780 of the difference were buffers of repair, and tracing each one back to
its source through other repair buffers gave:

==================================  =======
Source                              Buffers
==================================  =======
``scan_en`` (20,940 loads)          4,601
logic outputs                       4,749
core reset bypass (3,564 loads)     903
one-hot selects of the member       about 700
table
other registers                     about 1,800
==================================  =======

The scan enable tree had a median of two loads a buffer, and 6,436 buffers
stood on it already after global placement. The placement stage now takes
the repair buffers off ``scan_en`` and off the core reset behind its bypass,
and hangs their loads on one leaf buffer for each 8 x 8 um bin and one upper
buffer for each 48 x 48 um bin, with the loads that a repair inverter fed on
a tree of their own behind one inverter (run 32 on ``scan_en`` alone, runs 33
and 34 on both). That removed about 3,500 cells at the clock trees (103,967
in run 34), and routing then added the hold buffers and repairs that took
runs 36 to 38 to 104,400 cells.

Run 31 gave ``scan_en`` and ``test_mode`` a setup budget of the whole period
(input delay 0 at ``-max``, 500 ps at ``-min``). The tool reads the lower of
the two as the early arrival, so both pins then arrived at 0 ps for hold, and
the clock-tree stage padded the scan enable paths with 7,491 hold buffers
(run 33: 10,168 after routing, 112,317 cells). The constraint was put back.

Two settings were tried on run 36 and not kept, because neither moved the
count: a lower price of area against period in repair (0.5% of area for 1%
of period, run 37) and a hold margin of 10 ps in
place of 15 ps (run 38).

=====  ============================  =========  ========  ==========  ===========  ============  =====
Run    Change                        Cells      WNS ps    Hold ps FF  Overflow     Hold buffers  DRC
=====  ============================  =========  ========  ==========  ===========  ============  =====
29     run 23's netlist to GDS       103,284    -7.4      13.7        3886 / 0     3,686         0
30     run 27's netlist (trees)      107,444    +10.8     14.1        2459 / 103   2,426         --
33     both trees, budget of 0 ps    112,317    -34.6     7.7         415 / 0      10,168        0
34     both trees (trees)            103,967    +0.6      13.5        2550 / 118   2,394         --
36     pins spread                   104,402    +21.9     13.3        172 / 0      3,915         0
37     run 36, area price 0.5        104,420    +28.5     13.9        517 / 0      4,540         0
38     run 37, hold margin 10 ps     104,423    +30.9     10.5        409 / 0      4,364         0
39     run 36, tree nets named       104,402    +21.9     13.3        172 / 0      3,915         0
=====  ============================  =========  ========  ==========  ===========  ============  =====

WNS is setup at SS and hold the worst at FF, on extracted wires after
routing, or after the clock-tree stage where the row says "(trees)", since
runs 30 and 34 stopped at global routing.

Names of the tree nets
----------------------

The first whole sign-off run on run 36 stopped in seven groups (``rtl``,
``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and ``gatesim``)
on one fault of the netlist, and ``parasitics`` failed on 431 nets:

.. code-block:: text

   ERROR: Cannot add cell `\core_reset_inverse_leaf_0' because a signal with
   the same name was already created
   fail SS: 431 of 105861 loaded nets have no or partial parasitics (unrouted or
   open?): core_reset_inverse_leaf_0, core_reset_inverse_leaf_1, ...

Each tree buffer and the net that it drove had been given one name. The
nets now take a ``_net`` suffix, and run 39 is run 36 rebuilt with that
change by ``make signoff``. Its layout figures equal run 36's.

Sign-off of run 39
------------------

The whole sign-off run on run 39 (``signoff run signoff/halley_dec.toml -j 8
--out build/signoff/whole --record``, 58 minutes) ended:

.. code-block:: text

   OPEN  goals        4 of 5 items passed, 0 s
   SIGNOFF OPEN halley_dec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

==============================  ===================  ===================
Figure                          Run 20 (first        Run 39 (revised
                                engine)              engine)
==============================  ===================  ===================
setup at SS                     +42.5 ps             +37.5 ps
hold at SS, TT and FF           +35.4, +19.9,        +32.7, +22.2,
                                +12.3 ps             +13.2 ps
IR drop on VDD and VSS          2.54%, 1.27%         2.59%, 1.35%
power on the workload at TT     63.0 mW              66.8 mW
cells synthesized, routed       64,289, 73,358       89,483, 104,402
wire length                     578,382 um           887,793 um
window service, wait            583, 607 cycles      606, 648 cycles
windows with the overrun mark   27 of 48             7 of 48
==============================  ===================  ===================

The run's record rewrote the closed configuration's rows of
``runs/signoff.csv``. The project's checks on the same build were run one
by one after it, in the order of ``make signoff``. ``make layout-checks``
passed. ``make own-checks`` passed the scan shift simulation (16 chains,
20,041 flops) and the target check (98,763 placed cells), and failed the
four-state check on all three runs, because the simulator's summary of ten
warnings (signals of the sequencer read ahead of their declarations) came
after ``BENCH PASS``. The declarations were moved ahead of their first use,
which left the synthesized netlist byte for byte the same, and the
four-state check then passed its three runs. The whole sign-off run was not
repeated on that text.

What failed or was not run
--------------------------

The routed cell count misses the ceiling of 100,000 by about 4,400 in every
run. Synthesis alone gives 89,483 cells, of which the member table holds
about 38,700, and repair, hold padding and the clock trees add about 15,000.
None of the flow settings above moved the count, so it needs a smaller
member table or fewer of its read ports. The project's target check
therefore fails on run 39, and with it ``make own-checks`` and
``make signoff``.

The mutant check passes its bars on the revised engine, with five
survivors that no run of the testbench kills:

=========  ==================================================  =============================
Survivor   Mutation                                            Reading
=========  ==================================================  =============================
8          a member entry's clock gate held open               equivalent: a gated bank
                                                               loads its own value when
                                                               not written
21         bit 6 of one entry of the loader's qubit table      the edge that it names is
           inverted                                            never flagged in the runs
26         bit 11 of the taken window's sequence number        the runs end before any
           stuck at 0                                          patch reaches 2,048 windows
96         the take condition of the engine's window           the same values are loaded
           registers inverted                                  one cycle later, before use
105        every defect block written to all groups            the entries above the count
                                                               are rewritten when appended
=========  ==================================================  =============================

Survivors 21 and 26 are weaknesses of the testbench, and the others are
taken to be equivalent from a reading of the RTL, not from a proof.
