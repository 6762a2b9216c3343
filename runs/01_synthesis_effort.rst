Synthesis effort
================

The first run of the full RTL through placement missed the placement target of
-50 ps. Synthesis ran at its default effort and gave 66,751 cells with 15,845
registers. After detailed placement and repair the worst setup slack was
-76.6 ps over 230 endpoints::

    8  -76.75 gen_lane[3].u_filter_lane.s1_difference
   12  -68.43 u_match_engine.u_find.steps
    7  -57.39 u_match_engine.u_find.u_members.lookup_index
   76  -29.98 u_history_control.job_word

The worst path runs from the filter lane's write-buffer pointer
(``buffer_read``) through the buffer's entry select, the half select, the
12-bit sum with the transition constant and the 14-bit difference into
``s1_difference``. Both carry chains were built as rows of full adders, about
500 ps of the period.

Synthesis at high effort searches the adder forms and cell sizes longer and
keeps the better of two builds. Run 2 used it and reached -4.5 ps, but the RTL
had changed in the few minutes between the two runs. Both efforts were then run
on one copy of the RTL (runs 7 and 8), with everything else alike:

======================  ========  ========
Figure                  Medium    High
======================  ========  ========
Cells after synthesis   66,579    64,133
Setup WNS (ps)          -42.8     -18.2
Setup TNS (ps)          -3096.0   -736.9
Hold WNS (ps)           31.6      19.4
Placed area (um2)       20,790    20,650
======================  ========  ========

High effort gave fewer cells and a quarter of the TNS, and it is now the
default in ``tools/flow.mk``. It takes about two minutes on four threads
against under one for medium. The synthesis estimate rated it only 0.7% better
on run 2's RTL, so the efforts were judged by placement, not by the estimate.
