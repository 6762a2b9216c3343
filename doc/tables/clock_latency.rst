.. Written by make integration-tables from build/halley_dec/views/clock_latency_SS.txt and build/halley_dec/views/clock_latency_FF.txt, layout run 20L.

============  ======  =============  ===========  =========
Clock         Corner  Earliest (ps)  Latest (ps)  Skew (ps)
============  ======  =============  ===========  =========
``clk_cfg``   FF      94.70          113.98       19.27
``clk_cfg``   SS      158.75         190.31       31.56
``clk_core``  FF      140.84         190.13       49.29
``clk_core``  SS      237.92         317.09       79.17
============  ======  =============  ===========  =========
