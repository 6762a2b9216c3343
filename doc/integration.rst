Halley-DEC integration notes
============================

Halley-DEC is one hardened block, ``halley_dec``, that the controller chip
places four times. It is an ASAP7 block timed at 1.0 GHz in the SS corner
(0.63 V, 100 C), with eight SRAMs inside and signals on M1 to M7. M8 and M9
carry only the power grid, and the M9 straps are the block's power pins. You
place it upright (R0 or MY), because the SRAMs' M4 pins stay on track only
then.

The figures below come from layout run 62 after leakage recovery, run 62L,
and from the sign-off runs on it (``runs/25_function_repairs.rst``). Every table in this document that names a
run is written by a script from the recovered layout, so you regenerate the
tables rather than edit them when the layout changes::

    make integration-tables     # pins, power pins, bump sites, clock latency
    make leakage-report         # leakage table and Vt shares

Both targets build the recovered layout and its views first if they are out
of date.

Outline and pins
----------------

The die is 236.52 x 157.68 um (exactly 3:2) around a core of 232.2 x
153.36 um. Signal pins are 0.084 x 0.024 um rectangles on M4 on the west and
east edges and on M5 on the north and south edges. Positions are pin centres in um from
the die's lower left corner, along the edge (y on the west and east edges, x
on the north and south edges). The LEF abstract gives every pin's exact
shape.

.. include:: tables/pins.rst

Power pins and bump sites
-------------------------

``VDD`` and ``VSS`` are vertical M9 straps over the whole core height, one
each every 25 um. Both rails must be connected from M9 or from above.

.. include:: tables/power_pins.rst

The static IR analysis of the block assumes the bump array that the chip
places over it: 16 um pads on a 50 um pitch for each rail, VSS and VDD
alternating every 25 um along rows 50 um apart, with the rows centred on the
die. Each pad feeds its rail at five points on the M9 strap under it.
``flow/power_sources.py`` writes these points into
``signoff/power_sources.toml``, and the table is read from that file.

.. include:: tables/bumps.rst

If the chip moves the bumps, the block's drop must be analysed again with the
new sites.

Drop budget
-----------

The specification allows 3% of static drop on each rail, and in a hierarchy
that limit is shared between the levels because their drops add. The block's
own drop is measured from the bump sites above, at TT (0.70 V) and at the
power of the sustained workload, with the SRAM powers of the specification
(3 mW for each 256x64, 4 mW for each 256x128 and 6 mW for the 256x256).

========  ======================================  ======================
Rail      Block, from the bumps (run 62L)         Left for the chip
========  ======================================  ======================
``VDD``   1.69% (11.9 mV)                         1.31% (9.1 mV)
``VSS``   0.99% (6.9 mV)                          2.01% (14.1 mV)
========  ======================================  ======================

The chip's package, bumps and any redistribution above M9 must therefore drop
no more than the right-hand column, with the block drawing 67.9 mW on the
workload (run 62L). The block's M8 straps repeat every 10 um, with a pair
under every bump row (``runs/22_ir_drop.rst``). VDD drops more than VSS
because no VDD pad stands over the posterior banks at the west edge.

Clocks
------

``clk_core`` enters at the south edge and ``clk_cfg`` at the north edge. They
are asynchronous to each other. Each has one tree inside the block, and the
chip must balance its own clock to the latency below, measured from the
block's clock pin to the register and SRAM clock pins without a driver on the
pin. The sign-off run of the recovered layout also gives the registers' mean
clock arrival, with the driver of the port budgets on the pin, as
``clock_latency_ns`` (310.4 ps in run 62L).

.. include:: tables/clock_latency.rst

Port budgets
------------

Every port is registered next to its pins except ``corr_ready``, which goes
straight to the load enables and clock gates of the correction output
registers. The timing models of run 62L give it a setup of up to 118 ps at SS
and 35 ps at FF. The budgets count from the mean clock arrival at the block's registers, at
every corner. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see
4 fF, or 10 fF on the correction link.

===========================  ========  ==================  ===================
Ports                        Clock     ``func``            ``shift``
===========================  ========  ==================  ===================
``ro_*`` in and out          clk_core  350 ps outside      5 ns outside
``corr_*`` in and out        clk_core  400 ps outside      5 ns outside
``cfg_*`` in and out         clk_cfg   2.0 ns outside      5 ns outside
``scan_in[14:0]``,           clk_core  half a period in,   half a period in,
``scan_out[14:0]``                     half out            half out
``scan_in[15]``,             clk_cfg   half a period in,   half a period in,
``scan_out[15]``                       half out            half out
``rst_core_n``,              none      asynchronous,       5 ns outside
``rst_cfg_n``                          bounded by 1 ns
                                       inside the block
===========================  ========  ==================  ===================

In ``func`` the core clock runs at 1.0 ns and the register clock at 4.0 ns. In
``shift`` both run at 10 ns. Setup uncertainty is 30 ps and hold uncertainty
10 ps in both modes. The timing models carry none of it, so the chip adds its
own.

Resets
------

Both resets are active low and sampled on their own clock through
synchronizers, for assertion as for release: three stages on ``clk_core`` and
two on ``clk_cfg``. A pin that is low only between two edges, or while its
clock is stopped, resets nothing. Hold ``rst_core_n`` low for at least two
``clk_core`` periods and ``rst_cfg_n`` for at least three ``clk_cfg`` periods
(12 ns in ``func``). The order in which you release them is free, and each can
be asserted alone while the other domain runs, as the section Resets of the
Halley-DEC interface states. After the core reset ends the block initializes
its memories for 256 core cycles and sets ``STATUS.init_done``. The host then
loads the configuration and sets ``CTRL.run``, after which ``ro_ready`` rises.
A register access started during a core reset is carried out after the
initialization.

Scan and test mode
------------------

========  ===========  =============  ==============================================
Mode      ``scan_en``  ``test_mode``  Use
========  ===========  =============  ==============================================
func      0            0              normal operation
shift     1            1              16 chains shift at up to 100 MHz; resets pass
                                      straight to the registers
========  ===========  =============  ==============================================

Chains 0 to 14 hold the ``clk_core`` registers and chain 15 the ``clk_cfg``
registers. Each chain shifts from ``scan_in[n]`` to ``scan_out[n]``, and its
output can be inverted, because the kit's scan flop has only an inverted
output. The first stages of the synchronizers are not scanned. The layout
flow also times ``scan_en`` and ``test_mode`` as signals at the functional
clocks, arriving 500 ps after the core clock edge.

Views
-----

``make views`` writes every view from the recovered layout into
``build/halley_dec/views/``. The LEF abstract and the two timing models are
also committed in ``signoff/views/``, each headed by the target that wrote
it, and the sign-off run of the recovered layout shows that the committed
copies equal the views just built. The GDS, the netlist and the parasitics
are built, never committed.

========================  ==================================  ====================================
View                      Made by                             Checked by
========================  ==================================  ====================================
GDS                       DEF streamed with the kit's cells   sign-off DRC and LVS
                          (``flow/merge_gds.py``); the SRAMs
                          stay abstracts
LEF abstract              timer session at SS, from the       sign-off rebuilt check
                          recovered layout
Liberty at SS and at FF   one timer session for each corner,  ``make view-arcs``, sign-off rebuilt
                          with only that corner loaded, from  check
                          the functional constraints without
                          driving cells
Netlist                   recovered layout, taps and fill     sign-off equivalence, gate-level
                          left out                            simulation and ``make scan-sim``
SPEF at SS and at FF      extraction in each corner's         same rules as sign-off; the kit has
                          session                             one RC set, so the files agree
SDC of ``func`` and       the mode's constraints read by the  written from the files that
``shift``                 timer and written out, so that      sign-off reads
                          they read no other file
========================  ==================================  ====================================

The timing models carry nominal delays on their clock-to-output arcs, which
your OCV derates as it does your own cells, and setup and hold constraints
that already include the block's 5% OCV. The reset inputs have setup arcs in
the models, but the block bounds them by a maximum delay rather than a clock
check. ``make view-arcs`` measures every port's setup, hold and
clock-to-output on the recovered block at each corner and compares the
committed models with it, within 2 ps or 1% of the arc.

Estimates
---------

The kit's SRAM views are characterized at the typical corner only, so every
path through an SRAM is timed with 10% of derate each way, and every timing
figure that touches one is an estimate. The SRAM power for the IR analysis is
the specification's, not a measurement. The standard-cell leakage below is
summed from the kit's TT Liberty over the cells of each layout and is an
estimate too. Taps, fillers and decaps have no Liberty and are not counted.

.. include:: tables/leakage.rst
