.. Written by make leakage-report from build/halley_dec/6_final.def and build/halley_dec/7_leakage.def, layout run 49L.

======  =============  ==================  =============  ==================
Vt      Cells, closed  Leakage closed, uW  Cells, after   Leakage after, uW
======  =============  ==================  =============  ==================
RVT     75931          12.07               96093          15.00
LVT     27432          50.96               7270           22.77
All     103363         63.03               103363         37.77
======  =============  ==================  =============  ==================
