Runs
====

Each row is one run of the layout flow. Runs 1 to 8 went through detailed
placement and repair (``make place``), and the RTL changed between most of
them. Their timing is at the SS corner with ideal clocks and placement
parasitics, and their overflow is the global placer's final density overflow.
From run 9 on the flow goes on through the clock trees, routing and extraction
at SS and FF. WNS and TNS are then setup at SS, and hold is the worst at FF, on
the last wires of the stage reached (extracted after routing). Overflow counts
the gcell edges over the adjusted and over the real capacity of global
routing, and DRC the router's violations. Every figure rests on the SRAMs'
typical-only views and 5% OCV, so it is an estimate. Area is the placed
standard-cell and SRAM area.

===  ==========================  ==========  ======  =========  =======  ========  =====  ===============
Run  Change                      Stage       WNS ps  TNS ps     Hold ps  Overflow  DRC    Area um2
===  ==========================  ==========  ======  =========  =======  ========  =====  ===============
1    synthesis at medium effort  placement   -76.6   -3720.7    -6.3     not kept  --     20503 (57%)
2    synthesis at high effort    placement   -4.5    -5.4       9.6      0.0996    --     20506 (58%)
3    ports buffered              placement   -1.7    -3.9       35.6     not kept  --     not kept
4    newer RTL                   placement   -63.3   -3018.3    26.8     not kept  --     not kept
5    newer RTL                   placement   -26.6   -2768.7    13.4     0.0984    --     20583 (57%)
6    newer RTL                   placement   -58.3   -870.8     28.0     not kept  --     not kept
7    repair kept to the          placement   -18.2   -736.9     19.4     0.0987    --     20650 (58%)
     synthesis cells
8    run 7 at medium effort      placement   -42.8   -3096.0    31.6     0.0988    --     20790 (58%)
9    clock trees, SRAMs on a     clock tree  -71.3   -34827.7   10.3     --        --     not kept
     shared leaf net
10   SRAM clock buffers          clock tree  12.4    0.0        11.4     --        --     21565 (60%)
11   routing of run 10           routing     26.9    0.0        15.0     21 / 0    8      not kept
12   core clock pins on track    routing     29.8    0.0        15.0     18 / 0    0      not kept
13   newer RTL                   final       29.9    0.0        11.6     91 / 0    0      not kept
14   newer RTL                   final       31.2    0.0        11.6     76 / 0    0      22069 (61%)
15   reset bypass from a kit     final       17.2    0.0        12.6     26 / 0    0      not kept
     cell (frozen RTL)
16   BUFx12f at the SRAM clock   final       30.1    0.0        13.5     25 / 0    0      not kept
     pins, outline held
17   M9 at a 25 um pitch         final       29.9    0.0        13.5     25 / 0    0      not kept
18   port nets and bypass cells  final       28.3    0.0        10.6     59 / 0    0      21769 (61%)
     kept out of repair
19   3:2 die, chains stitched    final       33.2    0.0        11.7     67 / 0    0      21148 (59%)
     again by clock leaf (not
     equal to the RTL)
20   restitch kept off the       final       34.5    0.0        12.7     57 / 0    0      21125 (59%)
     logic's inverters
21   revised engine              placement   -105.6  -10652.7   12.1     not kept  --     not kept
22   relabel found at the        placement   -137.3  -10336.3   13.9     not kept  --     24476 (68%)
     judgement
23   records by constant         placement   -111.6  -22912.6   19.1     not kept  --     24446 (68%)
     part-selects
24   merged branch               placement   -126.1  -9837.1    28.9     not kept  --     24624 (69%)
25   reads described ahead,      placement   -107.0  -16039.0   14.1     not kept  --     not kept
     priority tree
26   walk reverses from          placement   -106.7  -12421.2   15.4     not kept  --     not kept
     registers
27   relabel compare split       placement   -16.5   -464.1     13.7     not kept  --     25704 (72%)
28   clock trees of run 27       clock tree  10.8    0.0        14.1     --        --     not kept
29   run 23's netlist to GDS     final       -7.4    -30.8      13.7     3886 / 0  0      not kept
30   run 27's netlist, scan      global      10.8    0.0        14.1     2459 /    --     not kept
     enable tree of repair       route                                   103
31   scan_en and test_mode with  placement   -87.4   -16079.3   15.2     not kept  --     not kept
     a setup budget of 0 ps
32   scan enable tree by bin     placement   -102.3  -25081.3   34.3     not kept  --     25084 (70%)
33   both trees by bin, budget   final       -34.6   -5748.3    7.7      415 / 0   0      not kept
     of 0 ps
34   both trees by bin           global      0.6     0.0        13.5     2550 /    --     not kept
                                 route                                   118
36   pins spread, register port  final       21.9    0.0        13.3     172 / 0   0      see run 39
     clear of the node bank
37   run 36, area price 0.5      final       28.5    0.0        13.9     517 / 0   0      not kept
38   run 37, hold margin 10 ps   final       30.9    0.0        10.5     409 / 0   0      not kept
39   run 36 rebuilt by           final       21.9    0.0        13.3     172 / 0   0      24818 (70%)
     ``make signoff``, tree
     nets named apart
40   placement without sizing,   global      10.2    0.0        14.1     5551 /    --     not kept
     hold delay cells, tree      route                                   47
     nets stripped of every
     buffer
41   run 40 without setup        clock tree  1.5     0.0        13.8     --        --     not kept
     repair at placement
42   run 40, placement repair    clock tree  5.5     0.0        13.9     --        --     not kept
     ends at -100 ps
43   run 40 with SLVT cells      clock tree  7.9     0.0        13.7     --        --     not kept
44   run 39's placement, hold    routing     24.0    0.0        15.0     315 / 0   0      see run 47
     delay cells, tree nets
     stripped of every buffer
45   run 40 at a placement       routing     28.8    0.0        15.0     227 / 0   0      not kept
     density of 0.62
46   run 40 with a site of       routing     20.9    0.0        15.0     358 / 0   0      not kept
     padding either side
47   run 44 rebuilt by           final       43.3    0.0        13.5     315 / 0   0      not kept
     ``make signoff`` (sign-off
     figures)
48   run 47, address nets kept   final       39.9    0.0        7.5      318 / 0   0      24617 (70%)
     out of repair up to their
     selects
49   run 48 from a clean         final       39.9    0.0        7.5      318 / 0   0      24617 (70%)
     checkout (first build of
     release 1.0)
50   run 49 from a second clean  final       39.9    0.0        7.5      318 / 0   0      24617 (70%)
     checkout of its commit
51   run 50 from a clean         final       39.9    0.0        7.5      318 / 0   0      24617 (70%)
     checkout of the release
     commit (release 1.0)
52   run 51 with an M8 strap     final       26.9    0.0        12.6     290 / 0   0      24617 (70%)
     pair under every bump row,
     every 10 um
53   run 51 again on four        final       39.9    0.0        7.5      318 / 0   0      24617 (70%)
     threads (control of run
     52)
54   82,707-cell RTL of the      routing     20.1    0.0        15.0     187 / 0   0      24517 (69%)
     area recovery, M8 every
     21.6 um
55   82,869-cell RTL, check      final       29.7    0.0        14.2     835 / 0   0      not kept
     copies removed, M8 every
     10 um
56   run 55, M8 every 21.6 um    routing     30.8    0.0        15.0     744 / 0   0      not kept
57   run 54, M8 every 10 um      routing     14.4    0.0        15.0     174 / 0   0      not kept
58   run 55, M8 every 12.5 um    final       18.3    0.0        13.5     719 / 0   0      not kept
59   run 55, M8 every 25 um      final       32.7    0.0        13.2     794 / 0   0      not kept
60   82,803-cell RTL, check      final       30.7    0.0        9.4      123 / 0   0      24073 (68%)
     copies kept, M8 every
     10 um
61   run 60 from a clean         final       30.7    0.0        9.4      123 / 0   0      24073 (68%)
     checkout (release 1.1)
62   re-rooting walks, lanes'    final       21.1    0.0        12.3     1853 / 0  0      24171 (68%)
     move, monitors and stop
     repaired in the RTL
20L  run 20 after leakage        recovered   0.0     0.0        12.7     57 / 0    0      21125 (59%)
     recovery by Vt swap (ECO)
39L  run 39 after leakage        recovered   10.0    0.0        12.1     172 / 0   0      24818 (70%)
     recovery, 10 ps of setup
     kept at SS
47L  run 47 after leakage        recovered   10.0    0.0        14.7     315 / 0   0      not kept
     recovery
48L  run 48 after leakage        recovered   10.0    0.0        14.0     318 / 0   0      24617 (70%)
     recovery
49L  run 49 after leakage        recovered   10.0    0.0        14.0     318 / 0   0      24617 (70%)
     recovery (first build of
     release 1.0)
50L  run 50 after leakage        recovered   10.0    0.0        14.0     318 / 0   0      24617 (70%)
     recovery
51L  run 51 after leakage        recovered   10.0    0.0        14.0     318 / 0   0      24617 (70%)
     recovery (release 1.0)
60L  run 60 after leakage        recovered   10.0    0.0        10.2     123 / 0   0      24073 (68%)
     recovery
61L  run 61 after leakage        recovered   10.0    0.0        10.2     123 / 0   0      24073 (68%)
     recovery (release 1.1)
62L  run 62 after leakage        recovered   10.0    0.0        10.5     1853 / 0  0      24171 (68%)
     recovery
===  ==========================  ==========  ======  =========  =======  ========  =====  ===============

The records:

- ``01_synthesis_effort.rst``: runs 1, 2, 7 and 8, which set the synthesis
  effort.
- ``02_stage_checks.rst``: the faults that stop the flow, each seen once.
- ``03_placement_paths.rst``: runs 4 to 7, the paths that the RTL leaves at
  placement, the equivalence proof and the early sign-off.
- ``04_lane_count.rst``: the cell counts at four, five and six lanes, which
  set ``LANES`` to 4.
- ``05_function_checks.rst``: the sign-off function checks on the RTL, the
  fault that stopped the mutant check, and the surviving mutants.
- ``06_clock_trees.rst``: runs 9 and 10, the SRAM clocks and the first trees.
- ``07_routing.rst``: runs 11 to 14, overflow, the core clock pins, the hold
  buffers on the scan chains and the sign-off checks of the routed block.
- ``08_first_signoff.rst``: the first whole sign-off run, on run 14.
- ``09_second_signoff.rst``: the second whole sign-off run, on run 14 rebuilt
  with the bench and sign-off entries of its own commit, the gate-level
  start state and the core reset crossing.
- ``10_third_signoff.rst``: runs 15 to 18 on the frozen RTL, the static IR
  drop at the bump sites, and the third whole sign-off run, on run 18.
- ``11_outline_scan.rst``: runs 19 and 20, the die at exactly 3:2 and the
  scan chains stitched again by clock leaf after the trees, which took the
  hold buffers on scan links from 8,172 to 348, the inverter that run 19's
  restitch moved, and the whole sign-off run on run 20.
- ``12_bench_checks.rst``: the overrun figure, tests for the two surviving
  mutants, the loader's start latency and the assertions from a random start,
  with the mutant check before and after.
- ``13_step_profile.rst``: the matching engine's step profile over 10,000
  workload windows, for the first and the revised engine, and two variants.
- ``14_revised_engine.rst``: runs 21 to 28, the revised engine's agreement
  with the model, its synthesis and placement, the utilization it needs, and
  the read and candidate paths that runs 24 to 27 brought within the period.
- ``15_third_design.rst``: the third matching engine in the model, its
  overruns by limit, and the overruns that the member table and the defect
  list leave on any engine.
- ``16_leakage_recovery.rst``: run 20L, the Vt swap of run 20's closed layout
  to RVT where setup at SS and hold at FF allow, the paths that stopped it,
  the views of the recovered layout and its sign-off runs.
- ``17_revised_layout.rst``: runs 29 to 39, the revised engine to GDS, the
  overflow at the first node bank, the scan enable and core reset trees, and
  the cell count over the ceiling.
- ``18_cell_count.rst``: runs 40 to 48, the third attempt at the routed cell
  count: where the cells come from, placement without sizing, the kit's delay
  cells for hold, probes of synthesis, the hold cell that run 47 put on a
  node-bank address path, and the count that is left.
- ``19_release.rst``: release 1.0, runs 49 and 49L built from a clean
  checkout by ``make signoff``, the verdicts of both configurations, the
  ``--release`` runs on that commit (runs 49 and 50) and on the release
  commit (run 51), and what stays open.
- ``20_area_profile.rst``: release 1.0's cells by unit and kind, register
  polarity, and the routed cells by the layout step that added them, before
  the area recovery of release 1.1.
- ``21_step_check.rst``: the step count and overrun mark of every window
  that the engine finishes in sixteen testbench runs against the model, and
  the overrun mark that the RTL leaves out when the peel's guard stops
  peeling between two walks.
- ``22_ir_drop.rst``: runs 52 and 53, why release 1.0 dropped 2.57% on VDD
  but 1.35% on VSS at the bump sites, the M8 strap pair under every bump row
  that took the drops to 1.74% and 1.03%, and the timing of the rebuilt
  layout.
- ``23_area_recovery.rst``: release 1.1's area recovery, runs 54 to 60 and
  60L: synthesis at each step of the RTL, the member table's fields that stay
  in their polarity, the check copies that the routed count needs, the M8
  pitch and its effect on placement, and run 60 by layout step.
- ``24_release_1_1.rst``: release 1.1, runs 61 and 61L built from a clean
  checkout, the record renewed, the release runs of both configurations,
  the constraint figures renewed after them and the figures before and
  after against release 1.0.
- ``25_function_repairs.rst``: the repairs of the member table's re-rooting
  walks, the lanes' move after a framing error, the monitors and the stop,
  their tests, runs 62 and 62L and their sign-off runs, and the figures
  before and after.
- ``signoff.csv``: the main figures of the last whole sign-off runs
  (``halley_dec`` and ``halley_dec-leakage``), written by ``signoff run
  --record``; the sign-off's record check compares later runs with it.
