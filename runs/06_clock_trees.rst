Clock trees
===========

The clock tree stage (``make cts``) reads the placement with the slow and the
fast Liberty, builds the trees of ``clk_core`` and ``clk_cfg``, reads the
constraints again with the trees built, and repairs setup and hold at both
corners with a hold margin of 15 ps. Runs 9 and 10 started from run 7's
placement (-18.2 ps at SS).

Run 9
-----

The SRAM clock pins were taken off ``clk_core`` before the tree and each was
joined to the leaf net of the nearest register afterwards. The tree itself was
good (latency 300 to 318 ps, 17 ps of skew), but the first timing after it was
far off::

    timing: cts_built slow setup WNS -244.3 ps, TNS -65711.3 ps, hold WNS -46.5 ps
    timing: cts_built fast setup WNS 51.8 ps, TNS 0.0 ps, hold WNS -111.6 ps

Two faults caused it. Both node banks had landed on one leaf net
(``clknet_leaf_199_clk_core``) 45 um from its buffer, and with two 25 fF clock
pins on it the banks' clock arrived 118 ps after the registers', with 275 ps of
slew::

    clkbuf_leaf_199_clk_core/Y (BUFx8_ASAP7_75t_L)        321.98
    u_match_engine.u_node_bank0.u_ram/clk                  440.79
    ...
    slack (VIOLATED)                                       -152.71

The late banks also failed hold from every register that writes them (-111 ps
at FF). The worst setup paths ran from ``scan_en`` into the ``clk_cfg``
registers. Read again after the tree, the port's 500 ps input delay counted
from a reference register 332 ps into the tree, and the crossing bound of
1,000 ps ignores clock latency but not that of a reference pin.

Repair then spent 13,882 hold buffers and still ended at -71.3 ps, and the
stage stopped on 28 unconstrained endpoints (``ro_data[0]`` and others).

Fixes:

- Each SRAM now gets a clock buffer of its own beside its clock pin, of the
  same cell as the nearest register's leaf buffer and fed from that buffer's
  input net, so it arrives with the registers.
- ``scan_en`` and ``test_mode`` take their delays from the clock edge at the
  port in ``constraints/flow.sdc``. The mode files hold both by case analysis,
  so sign-off is unchanged.
- The 28 endpoints are inputs that drive nothing. Only the sign of each
  ancilla's syndrome LLR is read, so bits 0 to 6 of each 16-bit ancilla field
  (``ro_data[6:0]``, ``[22:16]``, ``[38:32]`` and ``[54:48]``) have no load
  after synthesis. The timer lists such a port as an unconstrained endpoint
  once its delay has a reference pin, so the stages behind the trees name
  these ports and pass over them, and stop on any other.

Run 10
------

=====================================  ===========  ===========
Figure                                 Run 9        Run 10
=====================================  ===========  ===========
Setup WNS at SS after the tree (ps)    -244.3       -64.2
Hold WNS at FF after the tree (ps)     -111.6       -36.2
Setup WNS at SS after repair (ps)      -71.3        +12.4
Setup TNS at SS after repair (ps)      -34,827.7    0.0
Hold WNS at SS / FF after repair (ps)  32.1 / 10.3  30.8 / 11.4
Hold buffers                           13,961       8,770
Cells                                  87,257       80,208
=====================================  ===========  ===========

After the tree the worst setup paths were the node banks' read data into the
find loop's registers (``u_find.u_edges.node_codes``, -64 ps, and
``u_find.steps``, -53 ps), which repair closed. The hold repair could not reach
the 15 ps margin everywhere (RSZ-0064), and ended at 11.4 ps at FF.

The sixteen nets into the node banks' address pins are kept out of repair, and
in the saved design each is still driven by the address select itself (an
``AO222x2`` or ``AO21x2``), or by the setup buffer that placement put on
``addr_in[7]``, with no hold buffer between the select and the pins.

Not checked in these runs: timing with extracted wires, and the sign-off's own
clock checks.
