Leakage recovery on run 20
==========================

Layout run 20 closed with 13.3% of its standard cells in LVT and none in
SLVT, so it met the Vt shares of the specification already. Its LVT cells came
from repair and from the clock-tree buffers, and recovery as an ECO swaps them
back to RVT wherever timing allows. ``make leakage`` reads the closed layout
(``6_final.def`` with its own parasitics) and runs three sessions of the
layout tool, each with one corner loaded and the flow's constraints
(``constraints/flow.sdc``):

- At SS, every candidate cell is tried at the flavours above its own, RVT
  first, the cells with the most slack first. A swap stands only while setup
  keeps its margin (the clock-tree stage's 0 ps for run 20L, and
  ``recovery_setup_margin``, 10 ps, since run 39L below).
- At FF, the swaps are applied and undone one at a time until every endpoint
  keeps the hold margin (``hold_margin``, 15 ps), or, where repair had left it
  under the margin, the slack it had.
- At SS again, the remaining swaps are applied, setup and hold are read once
  more, and ``7_leakage.def`` and ``7_leakage.v`` are written.

Cells that drive a clock net stay as they are. Before any swap the stage
compares each pair of flavours in the LEF: all 606 pairs have the same
outline, pins, pin shapes and metal obstructions, and differ only in the
implant layers that mark the Vt (``LVTN``/``LVTP`` against
``RVTN``/``RVTP``). A swap therefore needs no legalization and no new
routing, only a new GDS, and the closed parasitics stand. The recovered DEF
differs from the closed one in 6,615 bytes, one letter of each swapped
master.

From the stage's logs::

    vt: 606 master pairs have the same outline, pins and obstructions, 0 differ
    vt: 8355 candidate cells, 63348 already at the highest Vt, 1655 clock-tree cells kept
    vt: 6616 cells swapped, 1739 refusals at 315 endpoints
    vt: _084356_ back to OA222x2_ASAP7_75t_L for hold
    vt: recovered setup WNS 0.0 ps, hold WNS 37.6 ps, 0 limit violations, cells by flavour R 70236 L 3122
    vt: setup endpoints within 5 ps of the margin at SS: 0 closed, 258 recovered

The one swap undone at FF was a side load on the scan link into
``u_match_engine.u_find.u_edges.gen_block[3].stored[48]``. Its RVT input
pin is smaller, so the launching flop drove the link 0.09 ps faster, and hold
there fell from 14.23 to 14.12 ps, under the margin and under what repair had
left. The three stages take about two minutes on four threads.

Before and after
----------------

Timing is the sign-off command's, after its own extraction, from the whole
runs on the closed layout and on the recovered one described below. Cell counts are standard cells without taps,
fillers and decaps. Leakage at TT is summed from the kit's TT Liberty over
the standard cells (``make leakage-report``), and the sign-off figure adds
the SRAMs at the workload's states. All figures rest on the SRAMs'
typical-only views, and the leakage figures are estimates.

=====================================  ===============  ===============
Figure                                 Closed (run 20)  Recovered
=====================================  ===============  ===============
RVT cells                              63,621 (86.7%)   70,236 (95.7%)
LVT cells                              9,737 (13.3%)    3,122 (4.3%)
SLVT cells                             0                0
Standard-cell leakage at TT            30.96 uW         23.12 uW (-25.3%)
Leakage at TT with the SRAMs           1.0586 mW        1.0516 mW
Power on the workload at TT            63.01 mW         62.98 mW
func setup WNS at SS / TT / FF (ps)    +42.5 / +238.4   +2.5 / +211.2
                                       / +331.0         / +318.4
func hold WNS at SS / TT / FF (ps)     +35.4 / +19.9    +35.4 / +19.9
                                       / +12.3          / +12.3
shift setup WNS at SS / TT / FF (ps)   +684.4 / +797.2  +684.4 / +797.2
                                       / +860.4         / +860.4
shift hold WNS at SS / TT / FF (ps)    +39.8 / +23.5    +39.8 / +23.5
                                       / +12.3          / +12.3
TNS at every corner and mode           0                0
Static IR drop, VDD / VSS              2.54% / 1.27%    2.54% / 1.27%
cells_resized / cells_moved            --               6,615 / 0
cells_added / cells_removed            --               0 / 0
nets_rerouted                          --               0
=====================================  ===============  ===============

The frozen check of the recovered configuration found no change in logic,
placement, clock trees, ports, pins, pin order, outline, or in the wires and
vias of any layer from M1 to M9. The setup of the ``shift`` mode and every
hold figure did not move, because the shift paths keep half of a 10 ns period
and a higher Vt only slows the data.

Paths that stopped further swaps
--------------------------------

The flow's timing reads setup at SS at +0.03 ps after recovery, against
+34.5 ps before, and 258 endpoints now lie within 5 ps of the margin, where
none did. The refusals gather in the matching engine's find loop and in the
filter lanes' arithmetic (``build/halley_dec/reports/leakage_refused.txt``,
refusals by the endpoint that the refused swap broke)::

    50  u_match_engine.u_find.u_members.lookup_index[0]$_SDFF_PP0_/D
    46  u_match_engine.u_find.walk_index[1]$_SDFFE_PP0P_/D
    41  u_match_engine.u_find.u_members.lookup_index[4]$_SDFF_PP0_/D
    36  u_match_engine.u_find.kind_find_u$_SDFF_PP0_/D
    33  u_match_engine.u_find.steps[2]$_SDFF_PP0_/D
    33  u_history_control.previous_pending_address[7]$_DFFE_PP_/D
    30  gen_lane[2].u_filter_lane.s2_evidence[23]$_DFF_P_/D
    30  u_match_engine.u_node_bank1.u_ram/wd_in[64]

The worst endpoints after recovery in the flow's timing are
``gen_lane[3].u_filter_lane.s2_subtrahend[7]`` and
``gen_lane[0].u_filter_lane.s2_evidence[10]`` (+0.03 ps), the readout skid
buffer's clock gate enable (+0.05 ps) and node bank 1's write data
(+0.07 ps).

What was not swapped
--------------------

=====================================  ======  ==================================
Cells                                  Count   Reason
=====================================  ======  ==================================
Clock-tree buffers (``BUFx4``,         1,382   kept, so that the trees keep their
``BUFx8``, ``BUFx12f``, ``BUFx16f``,           latency and skew; they leak 8.9 uW
LVT)                                           of the 23.1 uW left
Clock gates (``ICGx1``, RVT)           273     clock-tree cells, already RVT
LVT cells refused at SS                1,739   setup at SS would miss the margin;
                                               they leak 2.8 uW
LVT cell undone at FF                  1       hold at FF, as above
Taps, fillers and decaps               95,299  not in the timing graph and given
                                               no leakage by the kit's Liberty
=====================================  ======  ==================================

The remaining LVT share (4.3%) is mostly the clock trees. Swapping their
buffers would need the trees to be built again, which an ECO on the closed
layout does not do.

Sign-off runs
-------------

The closed layout's whole run (``make signoff``, whose sign-off threads
defaulted to eight) ended as before::

    SIGNOFF OPEN halley_dec (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The first whole run of ``signoff/halley_dec_leakage.toml`` (four threads,
``--record``, 46 minutes) passed every check but goals, because the pending
row on the workload's overrun windows names ``halley_dec`` and the recovered
configuration is named ``halley_dec-leakage``::

    fail bench_window_overruns: 27 (at most 0)
    SIGNOFF FAIL halley_dec-leakage (not signed off): 29 passed; failed: goals; not applicable: antenna, levels, faults, record
    pass setup/func/SS : 0.002483 ns (at least 0)

It wrote the recovered configuration's rows into ``runs/signoff.csv``.
``signoff/pending`` now lists the same goal under the recovered
configuration's name, with the same cause.

A second whole run, started to show the verdict with that row, was stopped
by the kernel's out-of-memory killer six minutes in, after equiv had passed,
while another whole sign-off run at eight threads shared the machine. In its
place ``signoff run signoff/halley_dec_leakage.toml --only bench,goals,record``
showed the row taking effect and the recorded figures holding::

    fail bench_window_overruns: 27 (at most 0) [open: 27 of the 48 workload windows end ...]
    PASS  record       7 of 7 items passed, 0 s

Its goals check also fails on the die area and leakage goals, whose figures
come from checks that the partial run left out. A whole run that ends with
SIGNOFF OPEN on the recovered layout has therefore not been seen yet.

Project checks
--------------

=====================  ============================================================
Check                  Result
=====================  ============================================================
leakage-report         pass: 30.957 uW closed, 23.121 uW recovered at TT
targets (recovered)    pass: 73,358 cells, RVT 95.7%, LVT 4.3%, SLVT 0%
view-arcs              pass: 578 arcs at SS and at FF within 2 ps or 1%; largest
                       differences +0.91 ps (SS) and +0.52 ps (FF), both on the
                       clock-to-output of ``ro_ready``
node-address           pass on the recovered layout: setup +0.4 ps at SS, hold
(recovered)            +30.1 ps at FF, no hold cell between select and pins
scan-sim (recovered)   pass: 16 chains, 16,371 flops on ``7_leakage.v``
own-checks,            pass on the closed layout
layout-checks
own-checks-bad         pass: every check, the two new ones too, fails on its bad
                       case
=====================  ============================================================

Run 39L
-------

The same stage ran on run 39, the revised engine's closed layout, whose
repair had left a quarter of its cells in LVT. With the clock-tree stage's
setup margin of 0 ps the recovered layout missed setup at sign-off on one
path, and the node-bank address check found a negative slack:

.. code-block:: text

   fail setup/func/SS: -0.000354 ns (at least 0), u_match_engine.u_sequencer.pending_request[9]$_DFF_P_/QN to u_match_engine.u_sequencer.head_weight[2]$_DFF_P_/D; 1 of 41811 endpoints miss, by 0.000354 ns in all
   node-address: FAIL: setup slack below zero on a node-bank address pin

Recovery now keeps 10 ps of setup at SS (``recovery_setup_margin``). From
the stage's logs of run 39L::

    vt: 23919 candidate cells, 77608 already at the highest Vt, 2875 clock-tree cells kept
    vt: 17675 cells swapped, 6244 refusals at 1165 endpoints
    vt: 9 swaps undone for hold at FF
    vt: recovered setup WNS 10.0 ps, hold WNS 35.4 ps, 0 limit violations, cells by flavour R 96173 L 8229

======================================  ===============  ==================
Figure                                  Closed (run 39)  Recovered (39L)
======================================  ===============  ==================
RVT cells                               78,507 (75.2%)   96,173 (92.1%)
LVT cells                               25,895 (24.8%)   8,229 (7.9%)
SLVT cells                              0                0
Standard-cell leakage at TT (estimate)  60.66 uW         39.46 uW (-35.0%)
setup at SS, flow estimate              +21.9 ps         +10.0 ps
hold at FF, flow estimate               +13.3 ps         +12.1 ps
setup at SS, sign-off                   +37.5 ps         slack group passed
hold at FF, sign-off                    +13.2 ps         slack group passed
======================================  ===============  ==================

The recovered configuration's whole run (``signoff run
signoff/halley_dec_leakage.toml -j 8 --out build/signoff/leakage --record``)
passed every group that it had finished when this record was written: lock,
rebuilt (the committed views reproduce), placement, size, grid, structure,
design, crossings, coverage, frozen (25 of 25 items), lvs, equiv, bench,
macros, parasitics, electrical, slack (36 of 36), corners, gatesim, power,
drc, routing, ir, rtl and mutants. Its audit of the constraints (exceptions,
clocks, constrained, sdc), the goals and the record had not finished, so
there is no verdict for run 39L yet, its frozen figures are not read out,
and the recovered configuration's rows of ``runs/signoff.csv`` are still
those of run 20L. Of the project's checks on the recovered layout, the Vt
shares, the leakage, the views' port arcs, the node-bank address paths and
the scan shift simulation pass, and the target check fails on the
104,402 cells of the final netlist, over the ceiling of 100,000.

Not checked
-----------

- Recovery judges setup at SS with the flow's constraints, which time the
  scan enable and the shift paths at the functional clocks. Setup at TT and
  FF and the sign-off modes were read only afterwards, by the sign-off run.
- Leakage is reported at TT only, as the specification asks, and not at SS.
- The SRAMs are black boxes to DRC and LVS, as on the closed layout.
