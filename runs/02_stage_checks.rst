Stage checks
============

The flow through placement stops on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro and a supply pin off its net. Each fault
was put into a copy of the build with the real netlist, and each stopped the
stage that it reached:

==========================  =================================  ==============================================
Fault                       How it was made                    What stopped the stage
==========================  =================================  ==============================================
Unconstrained endpoint      ``unset_output_delay`` on          ``check_setup``: 1 unconstrained endpoint,
                            ``corr_last``                      ``corr_last``
Constraint matching         ``set_false_path -hold -to``       the log scan of ``make``: port ``corr_dta*``
nothing                     ``[get_ports corr_dta*]``          not found, the false path does nothing
Illegal macro               weight bank at 0.95 of the core    the macro placer: outside of the core
                            width
Supply pin off its net      placement stage without            ``check_supplies``: 32 supply pins are not on
                            ``global_connect``                 their nets (the 16 scan-out buffers)
==========================  =================================  ==============================================

The last fault happened first by mistake. The scan-out buffers that stitching
adds had no supply, and since then every stage defines the global connections
as it reads the design and connects new cells before its checks. Cells that
global placement leaves off the rows touch no rail, so that stage checks the
grid with ``-floorplanning`` and detailed placement checks it whole.

The floorplan check (``flow/check_floorplan.py``) was seen to fail on
``tests/cases/floorplan_turned_macro``, whose history bank is turned a quarter
and whose ``ro_valid`` pin is on the east edge. ``make check-floorplan-bad``
keeps that run. On the first real placement the check itself failed on 49
registers that it took for synchronizer first stages, such as
``u_config_registers.access_address[0]``. These take data from the other clock
that a synchronized handshake qualifies, and they feed logic. A first stage is
now a register that takes a foreign register or an asynchronous input and feeds
only the next stage, as in the flow's own scan swap, and the check finds six.
