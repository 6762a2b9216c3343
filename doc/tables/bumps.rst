.. Written by make integration-tables from signoff/power_sources.toml, layout run 62L.

=======  =========  ===========  ====================================  ====================
Net      Bump pads  Feed points  Pad columns x (um)                    Pad rows y (um)
=======  =========  ===========  ====================================  ====================
``VDD``  15         75           34.08, 84.08, 134.08, 184.08, 234.08  28.84, 78.84, 128.84
``VSS``  15         75           6.48, 56.48, 106.48, 156.48, 206.48   28.84, 78.84, 128.84
=======  =========  ===========  ====================================  ====================
