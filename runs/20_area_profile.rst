Cell profile of release 1.0
===========================

Release 1.1 is area recovery on the design of release 1.0 (commit
``8045062``), whose recovered netlist holds 103,363 standard cells against
the specification's ceiling of 100,000. Before any change, the netlists of
that commit's clean build (runs 51 and 51L, which equal runs 49 and 49L) were
profiled with ``make profile`` (``flow/cell_profile.py``).

The synthesized netlist is flat, and only registers, clock gates and SRAMs
keep a name from the RTL. The profile gives each of them the unit of its
name, and every other cell the unit of the nearest registers, SRAMs and
output ports that it feeds (a vote among those at the least depth). Logic
that a unit computes for another therefore counts with the unit that stores
the result. A synthesis of the same RTL grouped by module
(``SYNTH_BY_MODULE=1``) serves as a cross-check for the combinational tables.

Synthesized netlist by unit and kind
-------------------------------------

Register inverters are the inverters whose input is a register's output. The
kit's flip-flops have only an inverted output, so a register whose value is
read as it is needs one.

==========================  ======  =========  =========  =========  =======  ======  =======
Unit                        Cells   Registers  Register   Other      AND-OR   Clock   Other
                                               inverters  inverters  gates    gates   logic
                                                          and
                                                          buffers
==========================  ======  =========  =========  =========  =======  ======  =======
member table                36,706  7,428      4,487      1,591      15,251   769     7,180
filter lanes                15,013  3,564      2,695      1,293      5,061    36      2,364
sequencer                   13,809  1,727      1,015      758        6,918    5       3,386
loader and qubit table      4,381   1,069      550        419        1,580    3       760
update scheduler            3,700   706        303        228        823      3       1,637
erasure unit                3,298   785        504        62         1,377    3       567
history                     3,046   790        726        196        1,164    4       166
window queue                2,663   1,276      196        93         482      28      588
configuration and resets    2,034   645        246        134        440      28      541
engine control and banks    1,873   257        104        91         936      0       485
carried rounds              1,072   960        0          0          12       12      88
egress                      782     261        380        2          133      2       4
edge list and table         577     448        115        0          4        4       6
ingress                     529     134        74         50         180      2       89
total                       89,483  20,050     11,395     4,917      34,361   899     17,861
==========================  ======  =========  =========  =========  =======  ======  =======

"Other logic" holds adders, XOR gates and tie cells (2,634 cells in all)
beside the plain gates. The member table alone holds 41% of the cells. Its
7,428 register bits (51 in each of 128 entries, and flags beside them)
are read through one-hot read
ports and two finders, which make most of its 15,251 AND-OR gates. The
synthesis grouped by module gives 95,976 cells in all, of which 30,547 in the
member table, 15,928 in the sequencer, 331 in the edge table and none in a
module of the qubit table, whose logic joins the loader's.

Register polarity
-----------------

Of the 20,050 registers, 11,395 have an inverter behind their output. For
each, the profile looked at the gate that drives its input and at what else
reads its output:

======================================================  =========
Registers with an inverter behind the output            Count
======================================================  =========
input gate that could take the inversion, output read   1,728
only by the inverter
input gate that could take the inversion, output also   2,605
read directly
input gate that the allowed cells cannot invert         7,062
======================================================  =========

The kit's inverting complex gates are mostly thin ``xp`` cells, which the
flow does not use, so an AND-OR gate of three or more terms (``AO32``,
``AO332``) has no inverting twin. 4,628 registers take their input from an
``AO32``, among them the member table's ``tree`` (1,275 bits) and
``cluster`` (1,117). Storing such a register inverted moves the inverter to
its input, unless the inversion can go onto the buses that the gate selects
from, which 128 entries share. Synthesis with the polarity left free gave the
same 89,483 cells: under the register policy that keeps registers by name,
it does not store a complement, so the choice has to be made in the RTL.

Routed cells by the step that added them
----------------------------------------

Each layout step names the cells that it adds. The counts below follow the
netlist from placement to the recovered layout; synthesis cells fall as the
scan enable, reset and clock trees take the buffers of synthesis off their
nets.

==============================  ======  ==========  =======  =========
Cells                           Placed  Clock tree  Routed   Recovered
==============================  ======  ==========  =======  =========
from synthesis                  87,615  86,448      86,421   86,421
setup repair buffers            8,164   7,994       7,998    7,998
logic rebuilt by repair         1,537   3,209       3,208    3,208
hold repair                     --      1,595       2,391    2,391
clock trees                     --      2,510       2,510    2,510
scan enable and reset trees     513     482         480      480
port and limit buffers          372     355         355      355
total                           98,201  102,593     103,363  103,363
==============================  ======  ==========  =======  =========

Of the 7,998 setup repair cells, 4,779 are inverters and 3,210 buffers.
From synthesis to the recovered netlist the block grows by 13,880 cells, and
profiled by unit the member table grows by 5,495 and the sequencer by 2,895
(a unit's count includes the repair, clock and hold cells in front of its
registers).

What follows
------------

The ceiling needs 3,363 cells fewer than release 1.0 routes. The profile
points at three changes to the RTL, in this order of certainty:

- Register bits that the RTL holds constant or equal to another, which the
  probe of ``18_cell_count.rst`` put at about 2,000 cells.
- Registers stored inverted where the inversion can go onto shared buses
  (the member table's fields) or into an input gate that can take it (1,728
  registers at most, from the table above).
- Read ports, finders and compares of the member table that the engine does
  not need for the step count that the specification defines, as far as
  review allows.

Fewer cells in the member table and sequencer should also take fewer repair
buffers with them, since those two units carry more than half of the cells
that layout adds.

What was not run
----------------

The profile reads names and connections only; it times nothing. The unit of
a shared gate is decided by a vote, so the unit figures of logic between
units are approximate, and the profile by module is a different netlist
(95,976 cells) that serves only as a cross-check.
