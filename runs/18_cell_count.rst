Cell count: third attempt
=========================

Runs 40 to 48 are the third attempt at the routed cell count, which run 39
left at 104,402 against the specification's ceiling of 100,000 (the first
two were runs 37 and 38 in ``17_revised_layout.rst``). Every run starts from
run 39's synthesized netlist (89,491 cells) in the held outline. Runs 40 to
46 are flow experiments, each read at the stage named; runs 47 and 48 are
the layouts that ``make signoff`` built with the settings of run 44, the
second with the fault that run 47's checks found mended.

Where the cells come from
-------------------------

Run 39's routed netlist, by the name that each step gives its cells:

==============================  =======
Cells                           Count
==============================  =======
from synthesis                  87,026
setup repair (``rebuffer``)     8,398
logic rebuilt by repair         2,434
hold repair                     3,915
clock trees                     1,976
port, scan and limit buffers    653
total                           104,402
==============================  =======

Global placement, driven by timing, sized and buffered the netlist while it
spread it (18,875 buffers, of which the scan enable and core reset trees
replaced about 11,200), and setup repair at placement started from a WNS of
-570.8 ps under ideal clocks. 11,098 of the 15,579 inverters of the
synthesized netlist stand behind a register's inverted output: the kit's
flip-flops have only that output, and the registers keep the polarity of
the RTL so that the equivalence proof and the sign-off's RTL check can pair
them by name.

Layout runs
-----------

Cells are standard cells without taps and fillers; timing is the flow's own
estimate at the stage named (setup at SS, hold the worst at FF), and hold
buffers are those that the stage's count gives.

===  ====================================  ==========  ========  =======  ==========  =======  ============
Run  Change                                Stage       WNS ps    Hold ps  Overflow    Cells    Hold buffers
===  ====================================  ==========  ========  =======  ==========  =======  ============
40   placement sizes and buffers nothing;  global      +10.2     14.1     5551 / 47   101,398  1,382
     hold repair may use the kit's delay   route       (trees)            (stopped)   (trees)  (trees)
     cells; tree nets lose every buffer
41   run 40, no setup repair at placement  clock tree  +1.5      13.8     --          101,456  1,433
42   run 40, placement repair ends at      clock tree  +5.5      13.9     --          101,775  1,554
     -100 ps
43   run 40 with SLVT cells in layout      clock tree  +7.9      13.7     --          101,753  1,948
44   run 39's placement, hold delay        routing     +24.0     15.0     315 / 0     103,319  2,401
     cells, tree nets lose every buffer
45   run 40 at a placement density of      routing     +28.8     15.0     227 / 0     103,332  3,212
     0.62
46   run 40 with one site of padding       routing     +20.9     15.0     358 / 0     104,116  2,768
     either side of each cell
===  ====================================  ==========  ========  =======  ==========  =======  ============

Runs 41 to 43 have run 40's placement and hold settings but were built
before its tree change, and stopped at the clock trees. The WNS and hold of
runs 44 to 46 are after the repair at global routing, and their cells after
detailed routing.

Run 40 took about 1,500 cells off at the clock trees, but its placement had
not seen the 6,900 buffers that repair then put into it, and global routing
stopped with 5,551 gcell edges over the adjusted capacity and 47 over the
real one, in the columns from x = 100 to 180 um over the whole height.
Before its tree change, the core reset tree of that run reached 4 pins,
because synthesis had buffered the net and only buffers named by a repair
were taken off; the trees now replace every buffer and inverter on their
nets. Without setup repair at placement (run 41) the repair at the clock
trees closed setup alone with the same count, and SLVT cells (run 43) left
the count as it was and added 440 hold buffers. Spreading the placement of
run 40 (runs 45 and 46) routed, but hold repair at global routing then
padded more, and both ended with more cells than run 44.

Run 44 keeps run 39's placement and lets hold repair, and nothing else, use
the kit's four delay cells, each of which gives several times a small
buffer's delay. Hold buffers fell from 3,915 to 2,401 and routed cells from
104,402 to 103,319.

Probes of synthesis
-------------------

Each probe synthesized the RTL of run 39 once and was read by its cell
count; none was taken to layout.

===========================================  =======  ===================
Probe                                        Cells    Reading
===========================================  =======  ===================
run 39 (high effort, balanced)               89,491
member-table fields stored inverted          89,229   inverters behind
(node, tree, cluster, radius, settled)                registers fell by
                                                      2,433 but other
                                                      cells took their
                                                      place
synthesis aimed at area                      89,327
registers that are constant or equal to      87,433   drops 500 register
another no longer kept                                bits and splits 128
                                                      others; not taken
===========================================  =======  ===================

The third probe drops register bits that the RTL holds constant (such as the
upper 47 bits of ``corr_data`` and ``beat_data``, 56 bits of each lane's
``bank_write_data``, and bit 10 of each member's ``tree``) and joins equal
ones (the four copies of ``first_table_check``), so the sign-off's RTL check
could no longer pair those registers by name. The same saving, about 2,000
cells, would come from taking those bits out of the RTL, which is a change of
the frozen RTL with its own bench and mutant runs and was not made.

A probe on run 40's clock trees took the buffer off each of the 712 clock
gates that drove one buffer, hanging the registers on the gate itself. The
clock skew that the timer reported rose from 227.6 to 400.3 ps and setup
fell to -213.6 ps before repair, so it was not kept.

Run 47: the build of ``make signoff``
--------------------------------------

Run 47 is run 44 rebuilt by ``make signoff`` (``--record``, eight threads),
with the same figures at every stage. Its leakage recovery first stopped in
the hold step:

.. code-block:: text

   Error: leakage_hold.tcl, 91 1 endpoints lose hold slack at FF, such as
   u_update_scheduler.gen_data[1].third_qubit[4]$_SDFFE_PP0P_/SI, and no swapped
   cell is left near them

The step had tried the endpoint's own cell, the flops on its clock leaf and
the loads along the path. It now also tries the flops on the launching
flop's clock leaf, after those of the endpoint's, and it then passed with 8
swaps undone, three of them flops of ``gen_lane[2].u_filter_lane.s1_index``.

The whole sign-off run of the closed layout ended with SIGNOFF OPEN, 28
groups passed and only the overrun goal open: setup at SS +43.3 ps, hold at
SS, TT and FF +39.2, +23.2 and +13.5 ps, IR drop 2.57% on VDD, 66.2 mW on
the workload at TT, 0 router and DRC violations. The project's node-address
check then failed at both corners:

.. code-block:: text

   node-address: FAIL: hold8697 (HB1xp67_ASAP7_75t_R) is a hold cell between the
   address select and u_match_engine.u_node_bank0.u_ram/addr_in[5]

Hold repair at global routing had put a delay cell between the select
(an OA222) and the inverter in front of the pin: only the net into the pin
was kept out of repair, and with the buffers of runs 36 to 39 repair had not
used that net. The nets from each address pin back through single-input
cells to its select are now kept out of repair as well, which is run 48.
The recovered configuration's whole run (run 47L) passed 25 groups, but its
four constraint-audit groups stopped at the 60-minute time-out with three
quarters of the audit table written, where the closed layout's audit took
39 minutes; its time-outs are now doubled.

Run 48
------

Run 48 is run 47 with the address nets kept out of repair, built by
``make signoff``. At global routing it held 318 gcell edges over the
adjusted capacity and none over the real one, setup at SS +34.5 ps after
repair, and 2,391 hold buffers (983 on scan links alone); detailed routing
left 0 violations and 103,363 cells. On the extracted wires the flow read
setup at SS +39.9 ps and hold at FF +7.5 ps. The node-address check passed
(setup at the pins +67.1 ps at SS, hold +26.2 ps at FF, 26 hold cells ahead
of the selects). Leakage recovery (run 48L) swapped 20,163 cells to RVT
and undid one for hold, leaving RVT 96,093 and LVT 7,270 cells.

The whole sign-off run on run 48 (``make signoff``, ``--record``) ended with
SIGNOFF OPEN, 28 groups passed and only the overrun goal open: setup at SS
+46.9 ps, hold at SS, TT and FF +20.8, +12.7 and +8.0 ps (both modes; the
worst at FF from ``record_select[22]`` to a member's ``radius[1]``, against
+13.5 ps in run 47), IR drop 2.57% on VDD and 1.35% on VSS, 66.3 mW on the
workload and a mean clock latency of 307.3 ps. ``runs/signoff.csv`` holds its
rows for the closed configuration. The recovered configuration had not yet
run on run 48L, and its rows there are still those of run 47L (with the
audit groups stopped at their time-out).

What failed or was not run
--------------------------

The third attempt leaves the routed count at 103,363 (run 48), over the
ceiling of 100,000, so the target
check on the recovered netlist still misses. The miss is listed in
``signoff/pending`` (``recovered_cell_count``), so ``make signoff`` ends
with OPEN.
Three attempts have missed: a lower price of area in repair (run 37), a
lower hold margin (run 38), and the placement, hold and tree changes of
runs 40 to 46. Taking the constant and equal register bits out of the RTL
(about 2,000 cells by the probe above) and a member table with fewer read
ports are the changes left; neither alone reaches the ceiling from run 44's
count with certainty.
