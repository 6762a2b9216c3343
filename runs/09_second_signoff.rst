Second whole sign-off run
=========================

``signoff run signoff/halley_dec.toml -j 8 --record`` ran once on layout run
14, rebuilt from commit 6b62709 (the RTL of commit 5fe603d, the bench that
takes no correction beat before the first reset is released, and the new
``[[allow]]`` and ``[[crossing]]`` entries). It took 22 minutes. Its verdict
was SIGNOFF FAIL: 25 checks passed, one was open and three failed only on
their stale pending rows (gatesim, structure and record now pass, and their
rows are removed). It wrote ``runs/signoff.csv``.

===========  ================================================================
Check        Result
===========  ================================================================
slack        pass: setup +38.2 ps (func, SS), hold +12.4 ps (func, FF);
             shift setup +760.8 ps (SS), hold +12.4 ps (FF)
clocks       pass, 16 of 16; clk_core port skew 6.6 ps at SS
ir           pass: 0.82% on VDD, 0.73% on VSS, fed at the 11 M9 pin shapes
             of each rail (not at the bump sites)
drc          pass; on 77 of 384 windows, 81,411 markers in the 14 rules that
             stock blocks also break
lvs          pass, SRAMs as LEF black boxes
power        62.7 mW on the workload run, TT
coverage     pass: lines 98.6%, branches 97.3%
mutants      pass: 27 of 30 (all), 16 of 20 (control)
gatesim      pass, 24 of 24
structure    pass, with the 28 unread LLR bits listed
crossings    open: rst_core_n reaches 4,825 clk_core registers past its
             reset synchronizer
===========  ================================================================

Gate-level runs
---------------

The first run's gate-level failures ("unexpected window after the 0 expected
ones") came from the bench: at the first clock edge the correction outputs
hold whatever state the netlist starts from, and the bench took that as a
beat. It now takes no beat before the power-up reset is released. The RTL
also fails from a random start, in its own assertions (for example
``match_find.sv`` line 729 at the first edge), since the reset synchronizer
has not yet acted there; the assertions are disabled only by the reset, so
they fire before it. This is listed as a weakness of the assertions, not of
the design.

Core reset crossing
-------------------

Synthesis maps the test-mode bypass of the core reset synchronizer,
``rst = test_mode ? ~rst_n : ~stages[2]``, to OA222 cells that carry the
consensus term ``rst_n | stages[2]``. With ``test_mode`` held low the term is
logically redundant but keeps the raw reset structurally connected to every
register that the reset clears, so the crossing check finds 4,825 crossings
of ``rst_core_n``. A trial layout with the select built from a kit AND-OR
cell (AO22x1) passed the crossings check (7 of 8 items, the eighth being the
then-stale pending row; ``signoff run --only crossings`` on a scratch build).
The same change drew a different mutant set, of which 25 of 30 were caught
(83.3%, against 85%): the survivors include the new cell's inverted select,
which only scan mode can show. The change lands with tests for those
survivors.

Own checks
----------

``make own-checks`` on run 14's placement: scan-sim, xprop and targets
passed (70,740 placed cells; RVT 76.3%, LVT 23.7%, SLVT 0%; utilization
56.0% at sizing, 57.8% placed). The clock-tree check was not rerun; its miss
on run 14's clock-tree stage stands in ``signoff/pending``.
