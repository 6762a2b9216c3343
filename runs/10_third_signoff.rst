Third whole sign-off run
========================

``signoff run signoff/halley_dec.toml -j 8 --record`` ran once on layout run
18, built by ``make final THREADS=8`` from commit 651a92f, the first with
the RTL frozen and the outline held. It took 20 minutes and ended with
SIGNOFF PASS: 29 checks passed, and frozen, antenna, levels, faults and
record had nothing to judge (no ECO start, no antenna rules in the kit, a
flat level, no fault entries, and the record being written). It wrote
``runs/signoff.csv``.

===========  ================================================================
Check        Result
===========  ================================================================
slack        pass. func: setup +33.6 ps at SS, +238.9 ps at TT, +343.3 ps
             at FF; hold +37.2 ps at SS, +22.6 ps at TT, +10.2 ps at FF.
             shift: setup +782.6 ps at SS; hold as in func. No path fails,
             so TNS is 0 at every corner.
clocks       pass, 16 of 16; clk_core port skew 6.5 ps at SS, 8.6 ps at FF;
             clock slew 31.8 ps at TT
ir           pass: 2.36% on VDD, 1.40% on VSS, fed under the bump pads
electrical   pass, 13 of 13; every port meets a buffer
crossings    pass, 7 of 7
drc          pass, 0 violations; on 77 of 384 windows, 83,372 markers in the
             15 rules that stock blocks also break
lvs          pass, SRAMs as LEF black boxes; the kit has no device deck
routing      pass: 0 violations, opens and shorts, no signal above M7;
             560,027 um of wire
placement    pass: die 235.66 x 159.84 um, core 231.34 x 155.52 um, 81,746
             cells, 60.9% of the core in cells, taps and SRAMs
power        62.4 mW on the workload run at TT, 51.6 mW of it in the SRAMs
coverage     pass: lines 98.6%, branches 97.4%
mutants      pass: 28 of 30 (93.3%, all), 17 of 20 (85%, control)
gatesim      pass, 24 of 24
size         pass: 64,289 cells after synthesis
===========  ================================================================

From ``report.json`` of the run::

    pass setup/func/SS : 0.033562 ns (at least 0), gen_lane[3].u_filter_lane.s3_cost[12]$_DFF_P_/QN
         to gen_lane[3].u_filter_lane.gen_first_half[1].stored[24]$_DFFE_PP_/D
    pass hold/func/FF : 0.010159 ns (at least 0), gen_lane[3].u_filter_lane.bank_address[7]$_SDFF_PP0_/QN
         to gen_lane[3].u_post_bank.u_ram/addr_in[7]
    pass drop/VDD : 2.3583 % (at most 3), 16.5 mV at gen_lane[1].u_post_bank.u_ram (10.52, 136.848)
    pass drop/VSS : 1.397 % (at most 3), 9.78 mV at gen_lane[2].u_post_bank.u_ram (70.676, 22.944)
    note: static, with ideal supplies: VDD at the 60 points of power.sources; VSS at the 75 points of power.sources
    pass port_buffers : 0 ports meet logic with no buffer or pad between

Every timing, power and drop figure rests on the SRAMs' typical-only views
and on the power that the specification gives the SRAMs, so it is an
estimate.

Layout runs 15 to 18
--------------------

=====  =============================================  =======  =======  ========
Run    Change                                         WNS ps   Hold ps  Overflow
=====  =============================================  =======  =======  ========
14     before (second whole run)                      31.2     11.6     76 / 0
15     reset bypass from a kit AO22x1 cell            17.2     12.6     26 / 0
16     BUFx12f beside each SRAM clock pin             30.1     13.5     25 / 0
17     M9 straps every 25 um                          29.9     13.5     25 / 0
18     port nets and bypass cells kept out of repair  28.3     10.6     59 / 0
=====  =============================================  =======  =======  ========

The flow's own figures at the final stage are in the table (setup at SS,
hold at FF, after extraction). Every run had 0 router violations and 0
overflow over the real capacity.

Run 15 builds each reset synchronizer's test-mode select from one AO22x1
instance, so that synthesis no longer maps it with a consensus term that
tied ``rst_core_n`` to 4,825 core registers; the crossings check passes.
Three of the five mutants that the changed RTL drew survived the bench at
first. New bench phases (``tests/README.rst``: core_reset, backpressure and
directed) catch three of them; update_scheduler's slot-0 done delayed by one
cycle and node bank 0 read during reset still survive, since neither changes
what is seen at the ports.

Run 16 drives each SRAM clock pin from a BUFx12f in place of a copy of the
nearest leaf buffer (BUFx8). The pin loads 25 fF, and node bank 1's pin
arrived 31.7 ps after the registers' mean at SS. The clock-tree check now
passes at both corners. On run 18 the SRAM pins arrive -0.5 to +22.4 ps from
the mean at SS.

Run 17 sets the M9 pitch to 25 um. With single feed points at bump sites on
a 50 um pitch, and the grid's M9 straps every 21.6 um, the drop on VSS was
3.9% with the bump lattice centred on the die and 6.3% with it moved over
the posterior banks: a bank's current then ran 20 um along an M9 strap of
0.4 ohm a square. At half the bump pitch every 16 um pad stands over a strap
of its own rail and feeds it at five points, and the drop fell to 2.4% on
VDD and 1.4% on VSS. The VDD pads on the east edge have no VDD strap under
them and feed nothing.

Run 18 marks every port net and both bypass cells do-not-touch from the port
buffering on. Before, setup repair at the clock-tree stage rebuffered the
reset ports' nets and remapped the core bypass into an AND2 and an inverter
fed straight from ``rst_core_n``, which the electrical check's
``port_buffers`` item failed on.

Own checks
----------

``make own-checks`` and ``make layout-checks`` on run 18, and
``make own-checks-bad`` on the bad cases:

================  ============================================================
Check             Result
================  ============================================================
scan-sim          pass: 16 chains, 16,371 flops, 320-bit patterns
xprop             pass: power_up, core_reset and cfg_reset from an unknown
                  start
targets           pass: starting utilization 56.01%; 70,785 placed cells,
                  RVT 79.9%, LVT 20.1%, SLVT 0%; on the routed netlist
                  81,746 cells, RVT 87.3%, LVT 12.7%, SLVT 0%, 60.9% of the
                  core
clock-tree        pass: port register skew 7.4 ps at SS, SRAM pins 348.1 to
                  371.0 ps against a register mean of 348.6 ps
node-address      pass: no hold cell between the select and the 16 address
                  pins; setup +61.8 ps at SS, hold +21.0 ps at FF; one hold
                  buffer (hold1564) stands in the find loop ahead of the
                  select
bad cases         every check fails on its own
================  ============================================================

Weaknesses
----------

- The backpressure phase that loads a window just in time judges the
  loader's start from the port side. It assumes that the loader starts
  within a few cycles of a node bank becoming free, which the specification
  does not fix, and it fails if its case stops setting that up.
- The RTL's own assertions are disabled only by the reset, so from a random
  start they fire before the reset synchronizer has acted (for example
  ``match_find.sv`` line 729).
- DRC ran on 77 of the die's 384 windows, and the SRAMs are black boxes to
  DRC and LVS.
- D6 stays open: at the workload's error rates 27 of 48 windows reach the
  step limit (``doc/design_review.rst``).
