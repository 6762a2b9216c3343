.. Written by make leakage-report from build/halley_dec/6_final.def and build/halley_dec/7_leakage.def, layout run 62L.

======  =============  ==================  =============  ==================
Vt      Cells, closed  Leakage closed, uW  Cells, after   Leakage after, uW
======  =============  ==================  =============  ==================
RVT     68247          11.30               89854          14.71
LVT     29987          59.23               8380           26.37
All     98234          70.53               98234          41.08
======  =============  ==================  =============  ==================
