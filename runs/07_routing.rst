Routing
=======

The routing stage (``make route``) routes globally on M2 to M7 (clocks on M4
to M7) with a 25% capacity adjustment on every layer, stops on overflow, times
the global routes at SS and FF and repairs them, checks antennas, fills the
rows and routes in detail. The final stage (``make final``) extracts the routed
wires, times them at both corners and writes the final DEF, netlist, SPEF and
SDC, and the GDS is merged with KLayout.

Run 11: router violations at the core clock pins
------------------------------------------------

Global routing of run 10's trees left 21 gcell edges one track over the
adjusted capacity, all on horizontal layers at the east edge of the history
bank (x = 131 to 135 um), over its M1 to M4 obstruction, where only M6 runs
across::

    violation type: Horizontal congestion
        comment: capacity:6 usage:7 congestion:1
        bbox = (131.1000, 51.8700) - (131.6700, 52.4400)
    [INFO GRT-9010] 21 gcell edges exceed the adjusted capacity by 21 tracks; all have free tracks.

The adjustment is a reserve for detailed routing, and more rounds of global
routing ended at the same 21 edges. The stage now counts an edge as overflow
only where its demand passes the least number of real tracks that the adjusted
capacity implies (capacity / 0.75, rounded up), and it stops on any such edge.

On the global routes the slack was -18.3 ps at SS, and repair there brought it
to +26.9 ps with 1,461 more hold buffers. The first fill failed, because the
LVT rows need LVT fillers (DPL-0050), and both flavors are now listed. Detailed
routing then ended with 8 violations, all on the ``clk_core`` and
``rst_core_n`` pins::

    violation type: Width Table             net:clk_core  (99.1800, -0.2400) - (99.2280, 0.2400) on Layer M5
    violation type: RightWayOnGridOnly      net:clk_core
    violation type: Min Area                net:rst_core_n
    [WARNING DRT-9952] 2 violation(s) show only when the ports are taken away

The floorplan placed both pins by hand at 48 nm wide (M5 is 24 nm), half a
pitch off the M5 tracks and centred on the die edge, so half of each lay
outside the die. The floorplan now forces both onto the nearest track inside
the die at the layer's own width.

Runs 12 to 14
-------------

Run 12 repeated run 11 with the pins moved. Global placement changed with
them, and the placement slack with it (-102.8 ps), but the tree stage closed
setup again. Runs 13 and 14 are the whole flow on two later versions of the
RTL (65,255 and 64,992 cells after synthesis), with the same settings.

==========================================  ==========  ==========  ==========  ==========
Figure                                      Run 11      Run 12      Run 13      Run 14
==========================================  ==========  ==========  ==========  ==========
Setup WNS at placement, SS (ps)             -18.2       -102.8      -96.9       -36.2
Setup WNS after the tree, SS (ps)           +12.4       +8.2        +15.0       +12.0
Edges over the adjusted / real capacity     21 / 0      18 / 0      91 / 0      76 / 0
Setup WNS on global routes, SS (ps)         -18.3       -0.8        -0.7        +2.1
Setup WNS after repair there, SS (ps)       +26.9       +29.8       +21.4       +21.4
Hold WNS after repair there, FF (ps)        15.0        15.0        15.0        15.0
Antenna violations                          0           0           0           0
Router violations                           8           0           0           0
Extracted setup WNS / TNS, SS (ps)          --          --          29.9 / 0    31.2 / 0
Extracted hold WNS, SS / FF (ps)            --          --          36.2/11.6   36.6/11.6
Cells without taps and fillers              81,702      80,473      81,799      84,048
==========================================  ==========  ==========  ==========  ==========

Run 14's detailed routing took 36 s on eight threads and reached zero
violations within six passes. The placed cells take 22,069 um2, 61% of the
core. The clock tree of ``clk_core`` has 311 to 328 ps of latency and 17 ps of
skew, ``clk_cfg`` 196 to 199 ps and 3 ps.

Of run 14's 11,200 hold buffers, 8,030 drive a scan input (``SI``) and no
other pin. A chain stitched by location before the tree joins registers on
different leaves, and a direct ``QN`` to ``SI`` link has no delay to spend
against their skew and the 15 ps margin at FF. Stitching the chains again
after the tree, in the order of the clock leaves, would save most of them.

The kit's technology LEF states no antenna rules and has no diode cell, so the
antenna check counts nothing and cannot be repaired. The SRAM views are typical
only, so every figure here is an estimate.

Sign-off of run 14
------------------

``signoff run --only slack,electrical,clocks`` on run 14's final DEF passed all
three checks: slack 36 of 36 items, electrical 13 of 13 and clocks 16 of 16.
The clock check alone took 22 minutes.

==========================  ============  ============
Mode and corner             Setup (ns)    Hold (ns)
==========================  ============  ============
func, SS                    0.038         0.036
func, TT                    0.235         0.021
func, FF                    0.321         0.012
shift, SS                   0.761         0.036
shift, TT                   0.846         0.022
shift, FF                   0.892         0.012
==========================  ============  ============

The clocks check read 296 ps of mean latency, 21 ps of skew, 11 ps of skew at
the port registers and 24.5 ps of clock slew at typical. Sign-off's slack at
SS (38 ps) is 7 ps better than the flow's extracted figure, and its hold at FF
(12.4 ps) within 1 ps of it.

Not run on this layout: the routing, antenna, placement, grid, power, IR drop,
DRC and LVS checks, and the equivalence of ``6_final.v`` with the RTL. The
route and final stages gained their stops on antenna and router violations
after run 14, and were not run again with them.
