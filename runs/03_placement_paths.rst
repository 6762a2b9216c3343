Placement paths
===============

The RTL changed between runs, and the worst slack at placement moved between
-63 ps and -2 ps with it. The layout settings stayed the same, but for run 7,
in which repair may no longer use the thin cells that synthesis does not use
either. The paths that set the slack belong to the RTL. The table gives the
worst slack of each group of endpoints in ps, where a dash means that the group
was not among the failing ones listed (those down to -8 ps in run 1, -4 ps in
run 6 and -8 ps in run 7):

=====================================================  ======  ======  =======
Endpoint group                                         Run 1   Run 6   Run 7
=====================================================  ======  ======  =======
``u_history_control.previous_pending_address``         --      -58.5   -9.3
``u_match_engine.u_find.steps``                        -68.4   -10.7   --
``u_match_engine.u_find.u_members.lookup_index``       -57.4   -27.3   -9.1
``u_match_engine.u_find.walk_index``                   -30.1   -23.2   -15.2
``u_history_control.job_word``                         -30.0   --      -17.1
``gen_lane[k].u_filter_lane.s1_*``                     -76.8   -20.4   -9.0
=====================================================  ======  ======  =======

In run 6 the worst path runs from
``u_update_scheduler.slot_previous_wanted[2]`` through an AND-OR tree of about
350 ps, a compare of full adders and the address select into
``u_history_control.previous_pending_address[7]``::

    63.78   slot_previous_wanted[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   466.80   _089030_/Y (OR2x2_ASAP7_75t_L)
   709.65   _094571_/SN (FAx1_ASAP7_75t_R)
   995.74   previous_pending_address[7]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   -58.30   slack (VIOLATED)

The request for the previous round's syndrome is decoded and compared in the
cycle in which the history control registers its address. Registering the
decoded request in the scheduler would give the compare a cycle of its own.
The filter lane's stage 1 chains the entry select of the write buffer, a 12-bit
sum and a 14-bit difference, and the difference could be taken as one
three-operand sum with a transition difference that the configuration
precomputes. The find and walk indexes of the match engine sit on the find loop
that the plan budgets at 500 ps.

Run 5's netlist was proved equal to the RTL by the equivalence check in about
one minute, with ``scan_en`` held low, registers free and the scan outputs
taken off both sides. The early sign-off of run 7's placement passed lock,
placement (taps), constrained and exceptions in five minutes, and failed sdc
on 8 of 21 items: the limits give budgets only to the readout, correction and
register ports in the functional mode, and the check fails every other port
without an entry::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more:
      no [[timing.port]] gives input_ns (the SDC has [0.5, 0.5] ns as written at SS)
    fail driver/func: clk_cfg, clk_core, rst_cfg_n and 17 more:
      driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

With these entries added to a scratch copy of the sign-off configuration, the
early run on run 6's placement passed sdc (21 of 21 items)::

    [[timing.port]]  scan_in*   modes func, shift  input_pct [50, 50]
    [[timing.port]]  scan_out*  modes func, shift  output_pct [0, 50], load 4 fF
    [[timing.port]]  rst_*      mode func          input_ns [0, 0]
    [[timing.port]]  *          mode shift         input_pct [50, 50], output_pct [0, 50]
    [[timing.port]]  *          driver BUFx2_ASAP7_75t_R

Not checked yet: hold after the clock tree, timing at the FF corner, and
congestion, which needs global routing.
