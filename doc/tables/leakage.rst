.. Written by make leakage-report from build/halley_dec/6_final.def and build/halley_dec/7_leakage.def, layout run 61L.

======  =============  ==================  =============  ==================
Vt      Cells, closed  Leakage closed, uW  Cells, after   Leakage after, uW
======  =============  ==================  =============  ==================
RVT     70339          11.72               88645          14.33
LVT     25860          47.61               7554           22.60
All     96199          59.33               96199          36.93
======  =============  ==================  =============  ==================
