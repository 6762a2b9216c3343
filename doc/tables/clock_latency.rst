.. Written by make integration-tables from build/halley_dec/views/clock_latency_SS.txt and build/halley_dec/views/clock_latency_FF.txt, layout run 39L.

============  ======  =============  ===========  =========
Clock         Corner  Earliest (ps)  Latest (ps)  Skew (ps)
============  ======  =============  ===========  =========
``clk_cfg``   FF      127.32         155.44       28.12
``clk_cfg``   SS      206.57         250.72       44.15
``clk_core``  FF      159.74         207.15       47.42
``clk_core``  SS      261.60         330.07       68.46
============  ======  =============  ===========  =========
