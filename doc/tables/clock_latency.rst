.. Written by make integration-tables from build/halley_dec/views/clock_latency_SS.txt and build/halley_dec/views/clock_latency_FF.txt, layout run 49L.

============  ======  =============  ===========  =========
Clock         Corner  Earliest (ps)  Latest (ps)  Skew (ps)
============  ======  =============  ===========  =========
``clk_cfg``   FF      116.13         142.98       26.84
``clk_cfg``   SS      194.75         235.13       40.38
``clk_core``  FF      153.01         201.35       48.34
``clk_core``  SS      251.49         325.58       74.09
============  ======  =============  ===========  =========
