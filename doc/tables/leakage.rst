.. Written by make leakage-report from build/halley_dec/6_final.def and build/halley_dec/7_leakage.def, layout run 20L.

======  =============  ==================  =============  ==================
Vt      Cells, closed  Leakage closed, uW  Cells, after   Leakage after, uW
======  =============  ==================  =============  ==================
RVT     63621          10.58               70236          11.49
LVT     9737           20.38               3122           11.63
All     73358          30.96               73358          23.12
======  =============  ==================  =============  ==================
