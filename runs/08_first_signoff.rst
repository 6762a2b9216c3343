First whole sign-off run
========================

``signoff run signoff/halley_dec.toml -j 6`` ran once on layout run 14 (the
RTL of commit 5fe603d) and took about 55 minutes. Its verdict was SIGNOFF
FAIL: 25 checks passed and four failed.

===========  ================================================================
Check        Result
===========  ================================================================
slack        pass: setup +38.2 ps (func, SS), hold +12.4 ps (func, FF)
clocks       pass, 16 of 16
ir, drc      pass; drc on 77 of 384 windows, 81,411 markers in the 14 rules
             that stock blocks also break
lvs          pass, SRAMs as LEF black boxes
power        62.7 mW on the workload run
mutants      pass
gatesim      fail, 0 of 24: for example ``test=erasure`` from seeds 2 and 3
             and from all ones, "unexpected window after the 0 expected ones"
structure    fail: 28 unread inputs, the low bits of the syndrome LLRs
crossings    fail: 4,912 crossings without a ``[[crossing]]`` entry
record       error: no ``runs/signoff.csv`` yet
===========  ================================================================

The open items stand in ``signoff/pending``. The gate-level failure is the
next work: every run fails on both netlists, so the cause is most likely a
start-up or simulation-model matter rather than a logic fault, since the
equivalence and RTL checks passed.
