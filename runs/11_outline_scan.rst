Outline at 3:2 and chains by clock leaf
=======================================

Layout runs 19 and 20 are the frozen RTL of run 18 (64,289 cells after
synthesis) with two changes to the flow, each built by
``make final THREADS=8`` on eight pinned cores. Synthesis did not run again,
and every stage from the floorplan on did. Run 19 failed its whole sign-off
run on equivalence, and run 20 carries the fix.

Outline
-------

Run 18's die was 235.66 x 159.84 um, an aspect of 1.474. Its core height was
held to whole 2.16 um steps and its width took 56% exactly, so only the core
came near 3:2, and the floorplan check allowed 2% on the core. The
specification's 3:2 is the die's. The floorplan stage now sizes a 3:2 die of
whole 2.16 um steps, nearest 56%, and the settings hold the result: 73 steps,
a die of 236.52 x 157.68 um around a core of 232.2 x 153.36 um, which starts
at 56.6%. The other candidate, a die of 237.6 x 158.4 um around a core of
233.28 x 155.52 um, would start at 55.5%, but its height is not a whole
number of rows and its core would start 1.44 um up, 0.09 um off the row
pattern. The Floorplan section of the specification gives the derivation.

The floorplan check now compares the die's sides in database units and fails
on anything but exactly 3:2. On run 18's outline, kept as a bad case, it
prints::

    FAIL: die aspect: die 235.66 x 159.84 um, 1.4743 against exactly 3:2, 74 steps of 2.16 um tall

and on run 19::

    pass: die aspect: die 236.52 x 157.68 um, 1.5000 against exactly 3:2, 73 steps of 2.16 um tall

The die is 0.86 um wider, so the east-edge VDD bump pads now stand over a VDD
strap, and the bump rows moved 1.08 um down with the die's centre. VDD is fed
at 75 points under 15 pads, where run 18 had 60 under 12.

Scan chains by clock leaf
-------------------------

Run 18's chains were stitched by location after global placement, before the
trees, so neighbours in a chain sat on different leaves. A direct ``QN`` to
``SI`` link has no delay to set against their skew, and hold repair at FF
put 8,172 of the 10,308 hold buffers on such links alone. The clock-tree stage
now cuts every scan link once the trees are built, drops the 18 buffers that
served only the old links, and stitches the chains again: each clock's leaves
are sorted from west to east and cut into strips of equal flop count, and
each strip runs leaf by leaf up its west half and down its east half. Hold
repair follows. Run 20's clock-tree log::

    scan: 18 buffers on the old links removed
    scan: chain 0 holds 1086 flops on clk_core over 64 clock leaves
    scan: chain 15 holds 90 flops on clk_cfg over 7 clock leaves
    timing: cts 1871 hold buffers, 250 of them feed only scan inputs

The 16 chains keep 1,085 or 1,086 flops on ``clk_core`` and 90 on
``clk_cfg``, with both ends at the south scan pins. The floorplan check on
the clock-tree layout (``make check-chains``) finds every scan flop once, one
clock a chain, and no synchronizer's first stage in a chain.

Run 19: a chain's end moved an inverter of the logic
----------------------------------------------------

``make signoff`` on run 19 ended with SIGNOFF FAIL. The scan shift
simulation passed, but the netlist no longer computed what the RTL does::

    FAIL  equiv        5 of 6 items passed, 523 s
        fail registers: 21 of 16380 registers' next states differ from the synthesised netlist:
        gen_lane[0].u_filter_lane.gen_buffer[0].gen_entry[1].word[16], ...
    FAIL  gatesim      12 of 24 items passed, 1136 s
        fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL: register 0x0007 read
        0x3873047c, expected 0x3873b47c under mask 0xffffffff

The rtl check failed on the same 21 registers, and power and ir could not
run, since the workload failed on the final netlist. In the placed netlist
the inverter ``_074988_``, which feeds the next state of ``word[16]``, took
its input from ``gen_entry[2].word[16]``. After the restitch it took it
from ``gen_buffer[1].gen_entry[2].word[22]``, the new last flop of a chain.
Setup repair had fed that chain's output buffer from this inverter of the
logic, and the walk back from ``scan_out`` took every buffer or inverter as
the chain's own, so it moved the inverter's input. The walk now stops at the
first net that has other readers and moves only the pin above it. On run 20
the final netlist is proved equal to the RTL (``make equiv
EQUIV_NETLIST=build/halley_dec/6_final.v``), and the output of a chain may
now be inverted, which the scan shift simulation allows.

Of the 16,355 links between two flops on run 20's final layout, 15,423 join
flops on one leaf and 57 of those carry a hold buffer. The other 932 cross
between leaves, and 282 of those carry one.

Figures
-------

Timing is the flow's own, setup at SS and hold at FF after extraction unless
stated. Every figure rests on the SRAMs' typical-only views, so it is an
estimate.

========================================  ===============  ===============  ===============
Figure                                    Run 18           Run 19           Run 20
========================================  ===============  ===============  ===============
Die (um)                                  235.66 x 159.84  236.52 x 157.68  236.52 x 157.68
Core (um)                                 231.34 x 155.52  232.2 x 153.36   232.2 x 153.36
Die area (um2)                            37,667           37,294           37,294
Utilization at sizing                     56.01%           56.59%           56.59%
Utilization placed (cells, taps, SRAMs)   57.98%           58.27%           58.27%
Utilization routed                        60.9%            59.8%            59.8%
Setup WNS at placement, ideal clocks      -21.5            -124.3           -124.3
Setup WNS after the tree                  +8.6             +4.0             +15.9
Hold buffers after the tree (on SI only)  8,701 (6,841)    1,862 (257)      1,871 (250)
Hold buffers routed (on SI only)          10,308 (8,172)   2,513 (355)      2,423 (348)
Cells placed                              70,785           69,384           69,384
Cells routed, without taps and fillers    81,746           73,525           73,358
Cell and SRAM area routed (um2)           21,769           21,148           21,125
Setup WNS / TNS (ps)                      +28.3 / 0        +33.2 / 0        +34.5 / 0
Hold WNS at SS / FF (ps)                  +37.9 / +10.6    +38.0 / +11.7    +37.6 / +12.7
Edges over adjusted / real capacity       59 / 0           67 / 0           57 / 0
Router violations                         0                0                0
Final netlist equal to the RTL            yes              no (21 regs)     yes
========================================  ===============  ===============  ===============

The placement is the same in runs 19 and 20. Its slack is worse than run
18's because the new outline moved global placement, and its two worst paths
run in the find unit, from ``u_find.peel_defect[5]`` to ``walk_index[0]``
(-124.3 ps) and to ``peel_defect[0]`` (-120.3 ps), with ideal clocks. The tree
stage's repair met setup again, and the worst extracted path of run 20 is the
find loop, from node bank 1's read data to node bank 0's address pins
(+34.5 ps). The worst hold path at FF is ``cfg_wdata[24]`` into its port
register (+12.7 ps).

Run 20's 57 gcell edges over the adjusted capacity lie mostly north of the
history bank, at x = 80 to 140 um and y = 90 to 140 um, one or two tracks
over it, and none passes the real capacity. Detailed routing ended with no
violation.

Whole sign-off run on run 20
----------------------------

``make signoff SIGNOFF_ARGS=--record`` on run 20 took 23 minutes for the
sign-off command and about five more for the project's own checks. It ended
with::

    SIGNOFF OPEN halley_dec (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record
    signoff: PASS: SIGNOFF OPEN halley_dec (not signed off): ..., own-checks and layout-checks

The one open item is ``halley_dec:goals:bench_window_overruns``, which
``signoff/pending`` lists: the workload run prints no ``window_overruns``
figure yet, and 27 of its 48 windows still end at the step limit. The run
rewrote ``runs/signoff.csv``, because the outline and the restitch moved the
recorded figures on purpose: the cell area fell from 12,656 to 12,012 um2 and
the wire length rose from 560,027 to 578,382 um (3.3%, the scan links now
follow the leaves rather than the shortest path).

===========  ================================================================
Check        Result
===========  ================================================================
slack        pass. func: setup +42.5 ps at SS, +238.4 ps at TT, +331.0 ps
             at FF; hold +35.4 ps at SS, +19.9 ps at TT, +12.3 ps at FF.
             shift: setup +684.4 ps at SS. TNS is 0 at every corner
clocks       pass, 16 of 16; clk_core port skew 6.8 ps at SS and at FF;
             clock slew 33.3 ps at TT
ir           pass: 2.54% on VDD, 1.27% on VSS, fed at 75 points each
equiv, rtl   pass: the final netlist equals the synthesized one and the RTL
gatesim      pass, 24 of 24
drc          pass, 0 violations; on 77 of 384 windows, 82,163 markers in
             the 14 rules that stock blocks also break
lvs          pass, SRAMs as LEF black boxes
routing      pass: 578,382 um of wire, no signal above M7
placement    pass: die 236.52 x 157.68 um, core 232.2 x 153.36 um, 73,358
             cells, 59.7% of the core
power        63.0 mW on the workload run at TT, 51.6 mW of it in the SRAMs
coverage     pass: lines 98.6%, branches 97.4%
mutants      pass: 93.3% (all), 85% (control)
goals        open: ``bench_window_overruns``, as listed
===========  ================================================================

From the report::

    pass setup/func/SS : 0.042525 ns (at least 0), u_match_engine.u_node_bank1.u_ram/rd_out[119]
         to u_match_engine.u_node_bank0.u_ram/wd_in[29]
    pass hold/func/FF : 0.012313 ns (at least 0), cfg_wdata[24] to u_config_port.request_write_data[24]$_DFF_P_/D
    pass drop/VDD : 2.5441 % (at most 3), 17.8 mV at gen_lane[1].u_post_bank.u_ram (10.52, 134.688)

The VDD drop rose from 2.36% to 2.54% with the lower die, whose bump rows
moved 1.08 um south, and it stays at lane 1's posterior bank.

Own checks on run 20
--------------------

=================  ==========================================================
Check              Result
=================  ==========================================================
check-floorplan    pass, 0 failed, on the placed design
check-floorplan-   pass: the turned macro and the die aspect both fail
bad
equiv              pass on ``3_place.v`` and on ``6_final.v``
early              SIGNOFF PARTIAL, 5 of 5 passed (lock, placement,
                   exceptions, constrained, sdc)
scan-sim           pass: 16 chains, 16,371 flops, 320-bit patterns, on
                   ``6_final.v``
xprop              pass: power_up, core_reset and cfg_reset
targets            pass: starting utilization 56.59%, nearer 56% than the
                   dies one step either side; 69,384 placed cells,
                   RVT 79.2%, LVT 20.8%; on the routed netlist 73,358 cells,
                   RVT 86.7%, LVT 13.3%, SLVT 0%
clock-tree         pass: port register skew 13.8 ps at SS, SRAM pins -8.4 to
                   +27.1 ps from the registers' mean of 325.2 ps
node-address       pass: no hold cell between the select and the 16 address
                   pins; setup +52.9 ps at SS, hold +29.7 ps at FF; one hold
                   buffer (hold1602) stands in the find loop ahead of the
                   select
check-chains       pass on the clock-tree layout
bad cases          every check fails on its own
=================  ==========================================================

Sign-off with the merged testbench
----------------------------------

Run 20's layout was signed off again from commit da2df02, whose testbench
prints ``FIGURE window_overruns`` (the RTL change of that commit only holds
assertions until the first reset, and synthesis gave the same netlist).
``make signoff THREADS=8`` ended with SIGNOFF FAIL: 28 checks passed, goals
was open on ``bench_window_overruns`` (27 against 0, listed in
``signoff/pending``), and record failed, because ``runs/signoff.csv`` had no
such figure::

    fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_window_overruns

``signoff run signoff/halley_dec.toml -j 8 --record`` then wrote the file
again from the same layout and ended with SIGNOFF OPEN (28 passed, goals
open), so ``make signoff`` now ends OPEN. Every own check passed in that
``make signoff`` run. The figures are those of the table above.

Weaknesses
----------

- The scan shift simulation passed on run 19, whose final netlist was not
  equal to the RTL. Only the sign-off run's equivalence and gate-level
  checks, or ``make equiv`` on ``6_final.v``, catch a restitch that touches
  the logic, and continuous integration runs neither on the clock-tree
  stage.
- Lane 2's posterior bank clock arrives 27.1 ps after the registers' mean at
  SS, within 3 ps of the tree's skew target.
- The leaves are ordered by their mean position only. Ordering them by the
  tree, so that siblings follow each other, may save some of the 282 hold
  buffers on links between leaves.
- The floorplan check reads placed DEF only, so it judges the new chains on
  the clock-tree layout and not on the routed one, where hold repair and
  routing add buffers but no links.
- DRC ran on 77 of the die's 384 windows, and the SRAMs are black boxes to
  DRC and LVS. Every timing, power and drop figure rests on the SRAMs'
  typical-only views, so it is an estimate.
