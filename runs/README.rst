Runs
====

Each row is one run of the flow through detailed placement and repair
(``make place``). The RTL was still being written, and it changed between most
runs. Timing is at the SS corner with the
flow's constraints, ideal clocks, placement parasitics, 5% OCV, the 10% SRAM
derate and 30 ps of setup uncertainty, so every figure is an estimate that
rests on the SRAMs' typical-only views. Overflow is the global placer's final
density overflow. No run was routed yet, so there is no DRC count. Area is the
placed standard-cell and SRAM area.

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
