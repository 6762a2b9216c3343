.. Written by make integration-tables from build/halley_dec/7_leakage.def, layout run 62L.

=======  =====  ======  ==========  ==================  ==========
Net      Layer  Straps  Width (um)  First strap x (um)  Pitch (um)
=======  =====  ======  ==========  ==================  ==========
``VDD``  M9     10      1.60        9.08                25.00
``VSS``  M9     10      1.60        6.48                25.00
=======  =====  ======  ==========  ==================  ==========
