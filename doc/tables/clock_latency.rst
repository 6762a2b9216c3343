.. Written by make integration-tables from build/halley_dec/views/clock_latency_SS.txt and build/halley_dec/views/clock_latency_FF.txt, layout run 62L.

============  ======  =============  ===========  =========
Clock         Corner  Earliest (ps)  Latest (ps)  Skew (ps)
============  ======  =============  ===========  =========
``clk_cfg``   FF      91.00          118.15       27.15
``clk_cfg``   SS      156.85         192.06       35.21
``clk_core``  FF      156.46         209.19       52.73
``clk_core``  SS      258.69         342.49       83.81
============  ======  =============  ===========  =========
