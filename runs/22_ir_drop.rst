Static IR drop of the two rails
===============================

Release 1.0 (run 51) drops 2.57% of the 0.70 V supply on VDD but 1.35% on
VSS at the bump sites, although both rails are fed by the same bump pattern.
The block's drop adds to the chip's, so VDD left the chip 0.43% of the
specification's 3%. Run 52 rebuilds the release with an M8 strap pair under
every bump row and drops 1.74% on VDD and 1.03% on VSS. Run 53 rebuilds the
release commit unchanged on four threads, as a control for the timing.

From the release run's ``report.json``::

    pass drop/VDD : 2.5739 % (at most 3), 18 mV at gen_lane[1].u_post_bank.u_ram (10.52, 134.688)
    pass drop/VSS : 1.3474 % (at most 3), 9.43 mV at gen_lane[2].u_post_bank.u_ram (70.892, 22.944)
    note: static, with ideal supplies: VDD at the 75 points of power.sources; VSS at the 75 points of power.sources

Drop map
--------

.. figure:: ../doc/images/ir_drop.png

   Static drop of run 51 (top row) and run 52 (bottom row), VDD left and VSS
   right, on one scale from 0 (dark blue) to 18.0 mV (dark red). White lines
   are the rail's M9 straps, grey lines its M8 straps and black dots its feed
   points. Each SRAM is painted at the drop of its own supply pin. Made by
   ``make drop-map`` from the voltage files of both sign-off runs.

The two rails compared
----------------------

The analysis treats both rails alike. The ir check's two scripts differ only
in the net and its 75 feed points, and they read the same instance powers
(66.3 mW on the workload at TT). The grids are alike layer by layer as well:

===========================  ========================  ==========  ==========
Layer or via                 Strap                     VDD         VSS
===========================  ========================  ==========  ==========
M5                           0.12 um every 2.16 um     178         179
M6                           0.288 um every 4.32 um    36          36
M7                           0.544 um every 10.8 um    22          22
M8                           1.6 um every 21.6 um      7           7
M9                           1.6 um every 25 um        10          10
M4 to M5 vias                                          26,271      26,374
M5 to M6 vias                                          3,653       3,668
M6 to M7 vias                                          792         792
M7 to M8 vias                                          154         154
M8 to M9 vias                                          70          70
===========================  ========================  ==========  ==========

Every SRAM has the same M5 straps and M5 to M6 vias on both rails, and
nearly the same vias to its M4 pins: 440 on either rail of each 256x64, 872
on VDD and 880 on VSS of each 256x128, and 1,635 and 1,650 on the 256x256. At
the east edge 7 of VDD's M8 to M9 arrays are 10 cuts wide instead of 14,
because the M8 straps end at the core while that M9 strap runs past it.

Cause
-----

The feed points differ. The bump lattice is anchored on the first VSS strap on
M9, so the VSS pads stand at x = 6.48, 56.48 to 206.48 um and the VDD pads 25
um east of them, feeding the VDD straps at x = 34.08 to 234.08 um. No VDD pad
covers the west 34 um of the die, which holds the posterior banks of lanes 0
and 1 (3 mW each), while a VSS pad stands right over both banks. Their VDD
current runs 24 um sideways on M8 and M6. The M8 to M9 vias of the VDD column
at x = 34.08 um carry 27.8 mA, against 11.8 to 21.4 mA in the other VDD
columns and 17.7 to 22.1 mA in the VSS columns. The two west banks are VDD's
worst nodes (18.0 and 15.9 mV). On VSS they drop 8.2 mV, and its worst node is
lane 2's bank, 14 um from a pad.

The M8 pitch of 21.6 um also follows no bump row. Under the rows at y = 28.84
and 78.84 um both rails have an M8 strap within the pad, but in the top row,
whose feed points run from y = 122.44 to 135.24 um, the VDD M8 straps lie at
117.08 and 138.68 um, outside the pad (120.84 to 136.84 um), while the VSS
strap at 136.08 um lies under it. The top row's VDD current therefore runs 2
to 5 um down the M9 straps (0.25 ohm per um) before it reaches M8. The two
west banks are mirror images and drop alike on VSS (8.25 and 8.21 mV), but on
VDD the north bank drops 2.1 mV more than the south one.

The difference is therefore in the grid and its feed points, not in the
analysis. Where the pads stand is the chip's choice, but a pad with no M8
strap of its rail under it and a thin sideways path on M8 are faults of the
block's grid.

Fix
---

M8 now repeats every 10 um for each rail, a fifth of the bump pitch, at the
same 1.6 um width. A VSS and VDD pair is centred on the die's horizontal
centre line, so a pair runs under every bump row (VSS at y = 27.54 um and VDD
at 30.14 um under the row at 28.84 um, and likewise 50 and 100 um higher).
Each rail now has 15 M8 straps instead of 7, 330 vias from M7 to M8 instead
of 154 and 150 from M8 to M9 instead of 70. Every other layer and via count
is unchanged, and so are the M9 straps and the feed points: the feed points
built from run 52 equal the committed ones. M8 carries no signals.

From the sign-off run on run 52 (``--only ir,grid``)::

    PASS  grid         7 of 7 items passed, 74 s
    PASS  ir           2 of 2 items passed, 714 s
    pass drop/VDD : 1.736 % (at most 3), 12.2 mV at gen_lane[0].u_post_bank.u_ram (10.52, 23.328)
    pass drop/VSS : 1.034 % (at most 3), 7.24 mV at gen_lane[2].u_post_bank.u_ram (70.892, 22.944)

==================================  ========================  ========================
Figure                              Run 51 (release 1.0)      Run 52
==================================  ========================  ========================
Static drop on VDD                  2.57% (18.0 mV)           1.74% (12.2 mV)
Static drop on VSS                  1.35% (9.4 mV)            1.03% (7.2 mV)
Average drop on VDD and VSS         6.2 and 4.4 mV            3.6 and 2.9 mV
Left for the chip, VDD and VSS      0.43% and 1.65%           1.26% and 1.97%
Power on the workload at TT         66.3 mW                   66.2 mW
Setup WNS at SS (flow)              39.9 ps, TNS 0            26.9 ps, TNS 0
Hold WNS at FF (flow)               7.5 ps                    12.6 ps
Overflow, adjusted and real         318 and 0                 290 and 0
Router violations                   0                         0
Standard cells, hold buffers        103,363 and 2,391         103,444 and 2,747
``make check-floorplan``            pass                      pass
Sign-off grid                       pass                      pass
Sign-off drc, stock markers         pass, 88,611              pass, 99,161
==================================  ========================  ========================

Run 52 ends 13 ps nearer the setup limit at SS, and the straps are not the
cause. With run 51's routed layout and run 52's M8 straps put in place of its
own, extraction and timing give 40.3 ps for 39.9 ps, and run 52's layout with
run 51's M8 straps gives 27.2 ps for 26.9 ps, so the M8 coupling is worth
less than half a picosecond. Run 53 repeats run 51's figures exactly (39.9
and 7.5 ps, 318 and 0, 103,363 cells), so the thread count is not the cause
either. The changed floorplan sends detailed placement another way instead.
After identical global placements, run 52's placement stage puts 40,143 of
the same 103,366 instances, all at the same sizes, on other sites (setup
-93.0 ps at placement, against -90.9 ps), and the later stages follow from
there. Setup is still met with 26.9 ps at SS, more than the 10 ps that
leakage recovery keeps.

The sign-off drc group passes on run 52 (``--only drc``). Its markers in the
rules that stock blocks also break rose by 10,550, and the rise lies in
V7.M8.AUX.2, an M7 to M8 via rule, which has 18,739 markers against 7,360
because there are 2.1 times as many M7 to M8 via arrays.

VDD still drops 0.7% more than VSS, because no VDD pad covers the west banks.
Run 52's worst VDD node is lane 0's bank at 12.2 mV, where VSS drops 6.2 mV
under its own pad. If the chip puts its bumps elsewhere, both rails must be
analysed again.

Not run
-------

Run 52 has no leakage recovery, views or whole sign-off run. The recovered
layout's drop, the committed views, the integration tables and the figures of
the README are still those of release 1.0. Of the sign-off, only the grid, ir
and drc groups ran on run 52, and the timing, routing and LVS checks did not.
The feed-point script does not check that every pad has an M8 strap of its
rail under it, so a later change of the M8 pitch would show only in the drop.
