.. Written by make leakage-report from build/halley_dec/6_final.def and build/halley_dec/7_leakage.def, layout run 20L.

======  =============  ==================  =============  ==================
Vt      Cells, closed  Leakage closed, uW  Cells, after   Leakage after, uW
======  =============  ==================  =============  ==================
RVT     78507          12.80               96173          15.27
LVT     25895          47.86               8229           24.19
All     104402         60.66               104402         39.46
======  =============  ==================  =============  ==================
