.. Written by make integration-tables from build/halley_dec/views/clock_latency_SS.txt and build/halley_dec/views/clock_latency_FF.txt, layout run 61L.

============  ======  =============  ===========  =========
Clock         Corner  Earliest (ps)  Latest (ps)  Skew (ps)
============  ======  =============  ===========  =========
``clk_cfg``   FF      112.61         137.58       24.97
``clk_cfg``   SS      188.64         231.21       42.57
``clk_core``  FF      169.84         221.02       51.17
``clk_core``  SS      270.21         350.06       79.85
============  ======  =============  ===========  =========
