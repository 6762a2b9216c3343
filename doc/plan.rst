Halley-DEC decoder block specification
======================================

Halley-DEC is the leakage-tracking syndrome decoder of a superconducting QEC
controller. The controller chip carries four copies. Each copy serves twelve
distance-9 rotated surface-code patches of 161 qubits (81 data qubits and 80
ancillas), 1,932 qubits in all, at a syndrome round of 1 us. For every qubit
and every round it runs a two-state forward filter that tracks whether the
qubit has leaked, flags qubits whose leaked posterior passes a threshold, keeps
a 21-round history of syndromes and flags, and decodes each patch with a
windowed weighted union-find over 16 rounds that commits the oldest 8. The
Pauli-frame corrections leave on a 128-bit link.

The block is built for ASAP7 at 1.0 GHz in the SS corner (0.63 V, 100 C), as
one flat level named ``halley_dec``. Ports, registers and their protocols are
in the interface description (the interface document, *Halley-DEC interface*). This document fixes what the
block computes, bit by bit, and how it is laid out. The Python model under
``model/`` follows it exactly, and the testbench compares the RTL with the
model on every correction beat and register read.

Clocks, resets and modes
------------------------

=================  ==================================  ==============================
Item               Name                                Value
=================  ==================================  ==============================
Core clock         ``clk_core``                        1.000 ns in ``func``
Register clock     ``clk_cfg``                         4.000 ns in ``func``,
                                                       asynchronous to ``clk_core``
Resets             ``rst_core_n``, ``rst_cfg_n``       active low, each in its own
                                                       domain
Modes              ``func``, ``shift``                 both clocks 10.000 ns in
                                                       ``shift``
Lane count         ``LANES``                           4 (4 to 6 allowed)
=================  ==================================  ==============================

Every register has a synchronous reset taken from its domain's reset
synchronizer, whose assertion and deassertion are both synchronized (three
stages in ``clk_core``, two in ``clk_cfg``), because no ASAP7 scan flop has an
asynchronous reset. All registers of a domain therefore enter and leave reset
on the same edge. ``ro_ready``, ``corr_valid`` and ``cfg_ack`` are register
outputs cleared by that synchronized reset, so they change only on a clock edge
of their own domain, and no SRAM is enabled while its domain is in reset.
``test_mode`` bypasses the reset synchronizers so that test can control the
resets. A beat accepted in the last cycles before the synchronized reset
asserts is lost with the rest of the state.

Every register bank with an enable sits behind a clock-gate wrapper
(``clock_gate``, the kit's integrated clock gate) whose test enable is
``scan_en``. The wrapper's enable is forced on while the domain is in reset,
so that gated banks see the reset edge.

Qubit layout
------------

Data qubit ``q = 9 i + j`` sits at row ``i`` and column ``j`` (0 to 8). A
plaquette ``(a, b)`` touches the data qubits ``(a, b)``, ``(a, b+1)``,
``(a+1, b)`` and ``(a+1, b+1)`` that exist. It is an X check when ``a + b`` is
even and a Z check when it is odd. The checks are the 64 bulk plaquettes
(``a`` and ``b`` in 0 to 7) and 16 weight-2 plaquettes: X checks at ``a = -1``
with ``b`` odd and at ``a = 8`` with ``b`` even, Z checks at ``b = -1`` with
``a`` even and at ``b = 8`` with ``a`` odd (``a`` and ``b`` in -1 to 8 and
within 0 to 7 along the edge).

Checks are numbered X first: check ``c`` in 0 to 39 is the ``c``-th X check and
40 to 79 the Z checks, each group sorted by ``a`` and then ``b``. Ancilla
``c`` measures check ``c``. Each check lists its data qubits in increasing
``q``; the position of a data qubit in that list is the check's *space code*
for it (0 to 3). Every data qubit touches one or two checks of each type.

Readout and rounds
------------------

A readout beat carries ``ro_patch`` and four ancillas. Beat ``k`` (0 to 19) of
a patch carries ancillas ``4k`` to ``4k+3``; ancilla ``4k+m`` occupies
``ro_data[16m+15:16m]``, with the syndrome LLR ``sigma`` in the low byte and
the leakage LLR ``lambda`` in the high byte, both two's complement. The hard
syndrome bit is the sign of ``sigma`` (1 when ``sigma < 0``). ``lambda`` is
ln(P(y | computational) / P(y | leaked)) in units of 1/16 nat. The beat with
``k = 19`` carries ``ro_last``. Patches arrive in the order 0 to 11 and then 0
again.

The ingress keeps the expected patch ``P`` and beat ``k``. A beat is accepted
into the round when its tag equals ``P`` and ``ro_last`` is set exactly when
``k = 19``. Anything else is a framing error, counted once in
``FRAMING_COUNT``, and the erroring beat is discarded:

==============================================  ============================================
Case                                            Action
==============================================  ============================================
Tag ``T = P`` with ``ro_last`` before beat 19   Close ``P`` invalid, expect ``P+1`` beat 0
Tag ``T = P`` at beat 19 without ``ro_last``    Close ``P`` invalid, discard beats up to and
                                                including the next ``ro_last``, then expect
                                                ``P+1`` beat 0
Tag ``T = P-1`` (an extra beat)                 Discard this beat alone; nothing else
                                                changes
Tag 12 to 15                                    Treated as a bad beat of ``P``: close ``P``
                                                invalid, then as for a wrong tag ``T = P``
Any other tag ``T``                             Close ``P``, ``P+1``, ... ``T`` invalid in
                                                patch order; if the beat has ``ro_last``,
                                                expect ``T+1`` beat 0, else discard beats up
                                                to and including the next ``ro_last``, then
                                                expect ``T+1`` beat 0
==============================================  ============================================

Patch numbers wrap modulo 12. While discarding, beats are accepted at the port
and dropped, and their tags are not checked. Updates already issued for a
patch that is then closed invalid stand. An invalid patch-round issues no data
qubit updates, stages no flags, and writes its history word with the previous
round's syndrome, no flags and the valid bit clear. The next round's flip
counts and defects then compare with the last valid syndrome, which is carried
forward.

Each patch keeps a 16-bit round number and a history slot (0 to 20). Both start
at 0 after a core reset and advance by one each time the patch closes, valid
or invalid.

After a core reset ``ro_ready`` stays low until the initialization has ended
and the host sets ``CTRL.run``. The ingress then synchronizes: it discards
beats until it sees a patch 0 beat that is either the first beat since ``run``
was set or follows a beat with ``ro_last``, and accepts that beat as patch 0,
beat 0. That beat then goes through the framing check like any other.

Clearing ``run`` takes effect after the next beat with ``ro_last``, and no beat
after that one is taken until ``run`` is set again. Setting it again before
then cancels the stop, and setting it later synchronizes again. After a stop
that did not follow patch 11, the ingress takes one beat every two cycles until
it has synchronized. The patches of the round that follow the stopped one are
not closed: they write no history and keep their round numbers. The block is
idle only when it stops after patch 11. When the stopped patch shares its last
data word with the next patch (patches 9 and 10, for example), that word, the
stopped patch's history word and any window that its round closes wait until a
beat is taken after the restart, and nothing leaves the block before then.

Filter arithmetic
-----------------

Each qubit holds two costs, ``L0`` (not leaked) and ``L1`` (leaked), as
negative log-probabilities: unsigned 12-bit numbers with 6 fractional bits
(1/64 nat). Every qubit is updated once per valid round of its patch.

Transition. With the four programmed transition costs ``T00``, ``T01``,
``T10`` and ``T11`` (12 bits each)::

    P0 = madd(L0 + T00, L1 + T10)
    P1 = madd(L0 + T01, L1 + T11)

``madd(a, b)`` is max-log addition with an 8-entry correction table, for
13-bit ``a`` and ``b``::

    m = min(a, b);  d = |a - b|;  i = d >> 5
    C = CORR[i] if i < 8 else 0
    x = 4 m - C,  clamped at 0            (8 fractional bits)
    y = (x + 2) >> 2                      (round to nearest, ties up)
    madd = min(y, 4095)

``CORR = [147, 99, 64, 41, 26, 16, 10, 6]`` is
round(256 ln(1 + exp(-(i + 0.5) / 2))), so that each entry covers half a nat
of ``d``.

Evidence. For an ancilla with leakage LLR ``lambda``::

    lambda >= 0:  E0 = P0,              E1 = min(P1 + 4 lambda, 4095)
    lambda <  0:  E0 = min(P0 - 4 lambda, 4095),  E1 = P1

For a data qubit, the flip count ``f`` (0 to 4) is the number of its
neighbouring checks, of both types, whose syndrome bit differs from the
previous round. With the programmed ``DATA_EVIDENCE[f]`` pair ``(A0, A1)``::

    E0 = min(P0 + A0, 4095),  E1 = min(P1 + A1, 4095)

Normalization and flag::

    n = min(E0, E1);  L0' = E0 - n;  L1' = E1 - n
    flag = L1' < THRESHOLD

with ``THRESHOLD_ANCILLA`` for ancillas and ``THRESHOLD_DATA`` for data
qubits. The posterior written back is ``{7'b0, flag, L1', L0'}``. After a core
reset every posterior is ``L0 = 0``, ``L1 = 640`` and ``flag = 0``.

Every update also adds its 25-bit result ``{flag, L1', L0'}`` into the 32-bit
``UPDATE_SIGNATURE`` register, modulo 2^32. The sum does not depend on the
order of updates, so the model predicts it exactly.

Lanes and posterior memory
--------------------------

Ancillas are numbered ``a = 80 p + c`` and data qubits ``d = 81 p + q`` across
the twelve patches. Ancilla ``a`` belongs to lane ``a mod LANES`` at position
``a div LANES``, and data qubit ``d`` to lane ``d mod LANES`` at position
``d div LANES``. Each lane has a 256x64 posterior bank. Position ``i`` of an
ancilla lives in word ``i div 2``, and position ``j`` of a data qubit in word
``128 + j div 2``. Half 0 is bits [31:0], half 1 bits [63:32]. With four lanes
the ancilla words are 0 to 119 and the data words 128 to 249 (the last data
word of every lane has one qubit).

With four lanes the two halves of an ancilla word belong to consecutive beats
of one patch. With six lanes word ``w`` of lane ``l`` holds ancillas
``12 w + l`` and ``12 w + 6 + l``, which can come from beats two apart and
from two patches.
A data word can hold qubits of two patches; it is issued only when both
patches' syndromes are complete, and a half whose patch-round is invalid is
written back unchanged. The update order within a round is otherwise free, so
the model and the testbench see only the posteriors' effect on flags, the
history and ``UPDATE_SIGNATURE``.

History
-------

One 256x256 bank holds a word per patch-round at address ``21 p + slot``:

=========  =====================================================
Bits       Content
=========  =====================================================
[79:0]     syndrome, bit ``c`` for check ``c``
[160:80]   data qubit flags, bit ``80 + q``
[240:161]  ancilla flags, bit ``161 + c``
[241]      valid
[255:242]  zero
=========  =====================================================

A valid word is written once, after the patch's last data qubit update. Up to
three patch-rounds are open at once, each in a staging word, and patch ``p``'s
data words issue before patch ``p + 2``'s beats are accepted. After a core
reset every one of the 256 words is written zero (invalid, zero syndrome), so
round 0 compares with an all-zero syndrome.

Windows
-------

Patch ``p`` closes a window when its round ``R`` closes with
``R mod 8 = offset(p)``, provided that the patch has already closed eight
rounds since the core reset. A sticky flag for each patch records that, so the
rule does not depend on the round number, which wraps from 65,535 to 0:

======  ========
Offset  Patches
======  ========
0       0, 6
1       4
2       1, 7
3       5
4       2, 8
5       10
6       3, 9
7       11
======  ========

Rounds closing two
windows alternate with rounds closing one, and the two windows of a round are
six patches apart.

The window covers rounds ``s = R - 15`` to ``R`` and commits ``s`` to
``s + 7``, all modulo 2^16. Window rows ``r = 0..15`` are rounds ``s + r``.
Each patch numbers its windows with a 16-bit sequence number that starts at 0
after a core reset, rises by one for every window that closes, lost ones
included, and wraps. The first window of a patch after a core reset (sequence
number 0) closes at ``R = offset(p) + 8``, and only this window has rows
before round 0: rows ``r < 7 - offset(p)``. They hold no defects and commit no
data flips. Every later window, including those after the round number wraps,
commits all eight of its rows.

Closed windows wait in a queue of 16 in closing order. The loader reads slots
``R - 16`` to ``R`` into a free node bank, and the engine then takes the bank.
A node bank is freed at the edge at which the engine hands the last beat of
its window to the correction output register, so at least one edge before that
beat can be taken at the port. The loader takes the window at the head of the
queue at the next edge, provided that it is idle and the other bank holds no
window of the same patch, and its first history read is granted at the edge
after that. This loader start latency is two cycles from the edge that frees
the bank. A history write, the read that an invalid round's word needs or a
previous-syndrome read in the same cycle goes first and delays the first read
by one cycle each. A window's loading has started once its first read is
granted.

A queued window whose loading has not started when its patch closes round
``R + 5`` (which overwrites slot ``R - 16``) is dropped: it is counted in
``DROP_COUNT``, sets ``STATUS.dropped``, clears the patch's carry bits, and is
emitted in its turn as a window with the dropped mark and no flips. The
patch's window after a dropped or lost one starts from zero carry bits, also
when the patch's previous window still holds a node bank at the drop and
leaves after it.

Dropped windows keep their queue entries until they are emitted, so with
``corr_ready`` held low for about eleven rounds the queue fills. A window that
closes while all 16 entries are taken is lost. It is counted in
``DROP_COUNT``, sets ``STATUS.dropped`` and clears its patch's carry bits like
a dropped window, and it uses up its sequence number, but it is never emitted
and does not count in ``WINDOW_COUNT``. The frame tracker sees the loss as a
gap in the patch's sequence numbers. The patch's previous window is then
always still queued and dropped, or lost as well, because in the eight rounds
between two windows of a patch the other eleven patches close only 11
windows, fewer than the 16 entries. The patch's carry bits are therefore
already clear when its next window loads.

Decoding graph
--------------

A window has 1,280 nodes, ``n = 80 r + c``, and one boundary node ``B``
(1280). Every node has up to six edges, each named by the node and an edge
code:

==========  =====================================================  ==========
Code        Edge of node (r, c)                                    Weight
==========  =====================================================  ==========
0 to 3      space edge through the check's data qubit of that      ``w[2q+t]``
            space code; the other end is the other check of the
            same type on that qubit, or ``B``
4           time edge to (r - 1, c); none for r = 0                ``w[162+c]``
5           time edge to (r + 1, c); to ``B`` for r = 15           ``w[162+c]``
==========  =====================================================  ==========

``t`` is 0 for X checks and 1 for Z checks, so each patch has 242 weights
(``w[0..161]`` space, ``w[162..241]`` time), 4 bits each, the same in every
round. Weight ``e`` of patch ``p`` is bits ``[4(e mod 16)+3 : 4(e mod 16)]`` of
word ``16 p + e div 16`` of the weight bank. After a core reset every weight is
2.

Defects. With ``S(x)`` the syndrome in the history word of round ``x``::

    defect(r, c) = S(s + r)[c] xor S(s + r - 1)[c]     (r > 0)
    defect(0, c) = S(s)[c] xor S(s - 1)[c] xor carry[p][c]

Erasures. A flagged data qubit ``q`` in row ``r`` gives its two space edges in
that row weight 0; a flagged ancilla ``c`` in row ``r`` gives its time edges
codes 4 (if ``r > 0``) and 5 of node ``(r, c)`` weight 0.

Matching engine
---------------

The engine works on one node bank, a member table and its own registers, one
*step* at a time. A step is one node bank access, one weight bank read, one
member table move or one output beat. The engine is built to take one cycle
per step or less, and the step count ``W`` of a window, which decides the cycle limit,
is defined by the rules below so that the model and the RTL agree on it
exactly.

Node record (16 bits, eight a 128-bit word, node ``n`` in word ``n div 8`` at
bits ``[16(n mod 8)+15 : 16(n mod 8)]``):

=========  ==================================================================
Bits       Field
=========  ==================================================================
[15:5]     ``link``: 0 for a node outside every cluster, else parent + 1; a
           root has ``link = n + 1``, a cluster joined to ``B`` has its root's
           ``link = 1281``
[4:1]      ``radius``, 0 to 15, saturating
[0]        ``odd``: at a root, the parity of the cluster's defects
=========  ==================================================================

Member table (registers, 128 entries, index order is join order): node,
tree parent (a member index, ``NONE`` for a tree root or ``BOUND`` for an edge
to ``B``), tree code (the edge code from this node to its tree parent) and a
defect bit. The tree is a spanning forest of real graph edges; the union-find
links of the node bank are separate from it.

Loading. The loader reads the 17 history words in round order, writes all 160
node words of the idle bank (a defect's record is ``link = n + 1``, radius 0,
``odd = 1``; every other record is 0), and lists the defects in increasing
node order (at most 64) and the erased edges (at most 32) in row order;
within a row, data qubits 0 to 80 (X edge, then Z edge, each named by its
lower-numbered check and that check's space code) and then ancillas 0 to 79
(code 4, then code 5). A defect or edge past the limit is left out, and the
window is marked overrun. An edge programmed to weight 0 is not listed, and
growth judges it with that weight like any other edge. Loading is not counted
in ``W``.

``find(x)``: if ``x = B`` the root is ``B`` at no cost. Otherwise read ``x``
(1 step); while ``link - 1`` is not the node just read, go to ``link - 1``,
stopping without a read at ``B``, and read it (1 step each).

Start. ``W = 0`` when the engine takes the bank. Each listed defect is appended
to the member table as a tree root with its defect bit set (1 step each).

Erasures. Before each listed edge, if ``W + PEEL_RESERVE + 3 > STEP_LIMIT``
the window is marked overrun and the rest of the edges and all growth are
skipped. For edge ``(a, code)``: read ``a`` (1 step). If ``a`` is outside
every cluster, it is opened as a cluster of its own: if the table is full,
mark overrun and skip the edge, else write ``a`` as a root with radius 0 and
``odd = 0`` (1 step) and append it as a tree root without a defect. A node
already in a cluster is not written. Then ``find(a)`` continues from the
record just read, and the edge is checked as in growth with weight 0.

Growth. Repeat iterations until one finds no odd cluster. An iteration takes
the members present at its start in index order. For member ``v``:

1. If ``W + PEEL_RESERVE + 3 > STEP_LIMIT``, mark overrun and end growth.
2. ``rv = find(v)``. If ``rv = B`` or the root's ``odd = 0``, write ``v``
   with ``link = rv + 1`` if its link is neither its own nor ``rv + 1``
   (1 step), and go to the next member.
3. Write ``v`` with ``radius = min(radius + 1, 15)`` and
   ``link = rv + 1`` (1 step).
4. For each of ``v``'s edge codes in increasing order, check the edge with
   its programmed weight (an erased edge was joined in the erasure phase)
   (1 step, a read of the other end ``u`` with the weight; for ``u = B``
   only the weight): the edge is grown when
   ``radius(v) + radius(u) >= w``, with ``radius(B) = 0``. A grown edge is
   joined as below.

Joining a grown edge of member ``v`` (current root ``rv``) to ``u``:

* ``u`` outside every cluster: if the table is full, mark overrun and join
  nothing. Else write ``u`` with ``link = rv + 1``, radius 0, ``odd = 0``
  (1 step) and append ``u`` with tree parent ``v`` and the edge's code seen
  from ``u``.
* Otherwise ``ru = find(u)``, continuing from the record just read. If
  ``ru = rv`` nothing changes.
* Otherwise the tree is re-rooted: if ``ru = B``, ``v``'s tree is re-rooted at
  ``v`` and ``v`` hangs from ``u``; else ``u``'s tree is re-rooted at ``u``
  and ``u`` hangs from ``v`` (``u = B`` hangs ``v`` with ``BOUND``).
  Re-rooting at ``x`` walks from ``x`` to its tree root, reversing each tree
  edge, and costs the number of nodes on that walk, ``x`` included; the new
  hang is made in the walk's first step.
* The union-find joins the roots: if either root is ``B`` (``u = B`` counts),
  the other root is written with ``link = 1281`` (1 step). Otherwise the
  larger root is written with ``link`` = smaller root + 1 (1 step), and the
  smaller root is written with ``odd`` = ``odd(rv) xor odd(ru)`` (1 step).
* ``rv`` becomes the joined cluster's root, and the next edge of ``v`` is
  checked.

Peeling. Each member with its defect bit set, in index order, walks its tree
from itself to the tree root and toggles every edge on the way, the edge to
``B`` included (1 step an edge). Before each toggle, if ``W + 3 >
STEP_LIMIT`` the window is marked overrun and peeling ends. Toggling edge
``(n, code)`` with ``n = 80 r + c``:

* code 0 to 3 in a committed row (``r <= 7``, and not before round 0): flip
  the data qubit ``q`` of that code, in the Z flips for an X check and in the
  X flips for a Z check;
* code 5 in row 7, or code 4 in row 8: toggle the next carry bit of check
  ``c``;
* any other edge: nothing.

Output. The window is emitted as three beats (3 steps), and the patch's carry
bits become the next carry bits. ``STEP_LIMIT`` (600 after reset) and
``PEEL_RESERVE`` (64) are registers, so a window's service stays below 660
cycles with room for the engine's fixed overheads.

Revised matching engine
-----------------------

The engine above keeps each cluster's root, parity and radius in the node
bank, so every growth visit starts with a find that walks the links one read
at a time. At the workload's error rates its windows need 1,140 steps on
average with every limit lifted, and 68% of them end at the step limit. The
step profile (``model/profile_steps.py`` over 10,000 windows, recorded in
``runs/13_step_profile.rst``) puts 36% of the steps in those finds, 35% in
the radius writes and edge reads of odd clusters' members, most of whose
edges were decided before, and 17% in joins. The revised engine below moves
the cluster state into the member table's registers, visits only members
that have an edge left to decide, and takes the steps that touch only the
table two at a time. It decodes the same windows from the same history. The
block's RTL and its model (``model/revised_engine.py``) use this engine, and
the engine above stays as the reference that the revised one is measured
against.

Loading. The loader works as above with two changes. A node record holds
``member + 1`` in bits ``[7:0]``, or 0 for a node outside every cluster,
and zeros above. Defect ``j`` of the list (in node order) gets the record
``j + 1``, and a defect past the list limit gets 0. A time edge whose
ancilla is flagged in both of its rows is listed once, as code 5 of the
lower row, so an ancilla's code-4 edge in row ``r`` is listed only when the
ancilla is not flagged in row ``r - 1``. Both lists stay in the loaded
bank's spare words (160 and up), eight entries a word, where the engine
finds them when it takes the bank.

Member table (registers, 128 entries, index order is join order):

============  ======  =======================================================
Field         Bits    Meaning
============  ======  =======================================================
node          11      the member's node
parent        9       tree parent: a member index and whether it is a
                      member, ``NONE`` or ``BOUND``
code          3       edge code from the member to its tree parent
grandparent   9       the parent's parent and the parent's kind, as above
cluster       7       the cluster's number: the lowest member index in it
active        1       the member's cluster is odd and not joined to ``B``
bound         1       the member's cluster is joined to ``B``
radius        4       0 to 15, saturating
settled       6       one bit per edge code: the edge is decided, or the node
                      has no edge of that code
============  ======  =======================================================

The defects are the first entries, so a member is a listed defect when its
index is below the defect count. Every member keeps its cluster's state, so
that a judgement reads the far end's cluster in the same look-up as its
radius. A cluster's parity is its members' active flag while it is not
joined to ``B``, and it no longer matters once it is. The grandparent lets a
walk read the next pair of members from one entry. When a walk turns a
member, the grandparent fields of that member's children are rewritten in
the same cycle.

Every new entry starts with radius 0 and with the settled bits of the codes
that its node lacks. A join or a boundary join rewrites the cluster, active
and bound fields of every member of both clusters in one cycle. Every step
below costs one cycle, and ``W`` counts them from the engine taking the bank.
The engine takes four cycles besides its steps: the cycle that takes the
bank, the cycle in which growth ends, the cycle in which peeling ends and the
cycle that loads the first beat. A window's service is therefore ``W + 4``
cycles while ``corr_ready`` is high.

Node reads. The node bank's read data is registered at the macro pins and
judged in the following cycle, so a read issued in one step is judged two
steps later. A read's address comes from registers (the member's node, the
edge code and a table of each check's space neighbours), never from read
data, so reads can be issued before earlier ones are judged. The data of
reads in flight is held while a walk or a record write stalls the
judgements. An edge to ``B`` takes its read step like any other, with no
node read. The weight of every judgement is the programmed one (0 in the
erasure phase), read from the weight bank beside the edge's node read, so a
weight write that the bank takes while a window decodes gives the new weight
to the edges read after it and leaves the old one to those read before it.

Record writes. A record write takes the bank's port for a step. In a visit
nothing is judged in that step, and in the erasure phase the record of a new
node ``a`` is written in the step that judges the far end. The bank has no write mask, so the word is built from the
copy that was read, merged with every record written to the same word since
that read (at most the two writes before it), because eight records share a
word and two appends into one word can follow each other.

Start. The engine reads the defect list and then the edge list a word a
step. The defects enter the table at their list positions as the words
arrive, each as its own odd cluster. With ``D`` defects and ``E`` edges the
start costs ``ceil(D / 8) + ceil(E / 8) + 2`` steps, or none when both lists
are empty.

Judging an edge. Member ``v`` judges edge ``(v, code)`` with weight ``w`` from
the record of its far end ``u`` (for ``u = B``, the weight alone). Outcomes,
with ``r`` the radii:

* ``u = B``: if ``v``'s cluster is joined to ``B`` the edge is settled. Else,
  if ``r(v) >= w``, the edge is settled, ``v``'s tree is re-rooted at ``v``
  and hung from ``B``, and the cluster is joined to ``B``.
* ``u`` outside every cluster: if ``r(v) >= w``, ``u`` is appended with tree
  parent ``v``, the edge's code seen from ``u``, ``v``'s cluster and radius 0,
  and both ends of the edge are settled. Its record is written in the next
  step (1 step). If the table is full,
  the window is marked overrun and growth ends.
* ``u`` in ``v``'s cluster: both ends are settled.
* ``u`` in another cluster: if ``r(v) + r(u) >= w``, both ends are settled and
  the clusters are joined.

An edge that does not grow stays unsettled and is judged again at the
member's next visit.

Joining ``v`` to a member ``u`` of another cluster: if ``u``'s cluster is
joined to ``B``, ``v``'s tree is re-rooted at ``v`` and hung from ``u``; else
``u``'s tree is re-rooted at ``u`` and hung from ``v``. Re-rooting walks from
the member to its tree root and reverses each tree edge, two members a step,
so a walk over ``L`` members (the start included) costs ``ceil(L / 2)``
steps, for a join to ``B`` as for any other. The joined cluster takes the lower number, its parity is the
exclusive or of the two, and it is joined to ``B`` if either was. The
relabel is made in the walk's first step, and the next judgement waits for
the walk, so it sees the joined cluster. When two clusters that are both
joined to ``B`` meet (only in the erasure phase), the re-rooted tree loses
its own ``BOUND`` edge, and the joined tree keeps the other one.

Erasures. Before each listed edge ``(a, code)``, if
``W + PEEL_RESERVE + 3 > STEP_LIMIT`` the window is marked overrun and the
rest of the edges and all growth are skipped. Node ``a`` and the far end are
read in two steps and judged in the next two (4 steps), and the reads of the
next edge start only after this edge's last step. If ``a`` is outside
every cluster it is appended as an even cluster of its own before the far
end is judged, and its record is written beside the second judgement; if the
table is full, the window is marked overrun and growth is skipped. The far
end is judged with weight 0. No read of the next edge is issued before the
records of this edge are written, so a node appended here is never read as
free.

Growth. Iterations repeat while any member is active:

1. If ``W + PEEL_RESERVE + 3 > STEP_LIMIT``, mark overrun and end growth.
2. Every active member's radius rises by one, saturating at 15 (1 step).
3. The members present at this point are taken in index order. A member is
   visited when it is still active and has an edge that is not settled; any
   other member costs nothing. Before each visit the check of step 1 is made
   again.
4. A visit reads the member's unsettled edges in increasing code order, one
   a step, and judges each in turn. It ends after the last one, or after the
   judgement that leaves the member inactive (reads already issued are then
   dropped). It costs one step for each edge judged and two steps of read
   latency, besides the steps of its appends and walks.

Peeling. Each member with its defect bit set, in index order, walks its tree
from itself to the tree root and toggles every edge on the way, the edge to
``B`` included. Each walk toggles two edges a step, so a walk of ``T`` edges
costs ``ceil(T / 2)`` steps. A defect that is its own tree root costs none,
and one that hangs from ``B`` has ``T = 1``. Before each step, if ``W + 3 > STEP_LIMIT`` the window is marked
overrun and peeling ends. Toggling is as for the engine above.

Output. Three beats (3 steps), as above.

The step limit stays as a guard, with the same registers and reset values.
Growth is checked against it only between visits, so ``W`` can pass the
guard by one visit: at most six judgements, two steps of latency and the
walks of up to six joins over at most 128 members in all (67 steps), 75
steps together. Growth therefore ends by ``STEP_LIMIT - PEEL_RESERVE + 72``,
and peeling by ``STEP_LIMIT - 2``, and the output adds 3. With the reset
values (600 and 64) that is 611, within 660 cycles when ``corr_ready`` is
high. The bound holds while ``STEP_LIMIT`` is at most 640 and
``STEP_LIMIT - PEEL_RESERVE`` at most 570; other values leave it to the
programmer. A window is marked overrun only when a check of the guard stops
its growth or its peel, or when a list or the member table overflows. ``W``
passes the guard when it grows past ``STEP_LIMIT - PEEL_RESERVE - 3`` within a
visit. If no member is active at the next check, growth has finished, and the
window leaves without the mark and with complete corrections unless the guard
then stops its peel.

Visit order. The next member is chosen in the step after the previous
visit's last judgement, from the table as that judgement left it, and its
first read is issued in the same step. That path (the choice among 128
entries, the node look-up, the neighbour table and the address select) must
fit one period. The RTL may make the choice earlier, as long as the member
chosen and ``W`` stay as defined here.

Cost. Each table entry holds 52 bits, its all-settled flag included, and
the engine keeps no copy of the patch's weights. The member table is the
block's largest unit: 36,572 of the 83,423 synthesized cells and 42,352 of
the 98,234 routed and recovered ones (layout runs 62 and 62L, ``make
profile``), so a smaller table or fewer read ports is the way to fewer
cells.

Third matching engine
~~~~~~~~~~~~~~~~~~~~~

The third engine (``model/third_engine.py``) decodes exactly as the revised
engine and spends fewer steps on it. Two changes remove steps that decide
nothing. An occupancy map tells the engine, before any read, which far ends
are free, so that edges which cannot grow are passed over. The next visit's
first reads are issued behind the current visit's last judgements, and they
are dropped when those judgements change what the choice saw. Every rule of
the revised engine that is not named here stays as it is.

Occupancy map. The engine keeps 1,280 bits, one a node, arranged as 16 rows
of 80. A bit is set when its node's record becomes nonzero, so the map always
equals ``record != 0``. The map is cleared when the engine takes a bank. To
fill it at the start, the loader begins a new list word at every row, so that
a list word holds up to eight defects of one row and loads that row of the
map as it arrives. The start therefore costs ``sum over rows of ceil(D_r / 8)
+ ceil(E / 8) + 2`` steps, with ``D_r`` the listed defects of row ``r``, or
none when both lists are empty. Every later append sets its bit in the step
that writes its record.

Weight floor. Each patch has a 4-bit floor, the smallest weight written to it
since the core reset (2 after reset). A write can lower the floor but never
raise it, so the floor never exceeds a weight in use.

Visits. When a member ``v`` is chosen, each unsettled edge whose far end is
``B``, or a node whose map bit is 0, is passed over if ``r(v)`` is below the
floor, because it cannot grow. The other unsettled edges are read in
increasing code order, one a step, and each is judged two steps after its
read, as before. A visit that has nothing left to read costs one step.

Choice. The next member is chosen in the step after the previous visit's last
read (or after its one step, if it read nothing), from the table as the
judgement of the step before left it, and its first read is issued in the
same step. Up to two judgements are then still in flight. The choice stands
when none of them appends, joins or joins ``B``, and none settles an edge of
the chosen member. Otherwise the reads issued for it are dropped, the
judgements in flight finish with their writes and walks, and the choice is
made again in the next step, which is the revised engine's timing. The
pipeline also drains for two steps after the last visit of an iteration and
when growth ends. A visit therefore costs one step for each read, its appends
and walks, and two more steps unless the next choice stands.

Step limit. The guard ``W + PEEL_RESERVE + 3 > STEP_LIMIT`` is checked at
each iteration and at each choice, a choice made again included. From a
check that passes, ``W`` grows by at most one visit before the next check or
the end of growth: six reads, its two steps of drain and the walks of up to
six joins (67 steps), 75 steps in all, as for the revised engine. Growth
ends by ``STEP_LIMIT - PEEL_RESERVE + 72`` and the window by 611 steps at
the reset values, with the same conditions on the registers.

Result. ``model/profile_third.py`` decodes the 10,000 windows of the step
profile at the workload's rates, and the record is
``runs/15_third_design.rst``. The third engine overruns 11.50% of them
against 17.18% for the revised engine (0.18% against 0.51% without
leakage), and its ``W`` with every limit lifted averages 289 steps against
384. Every window gave the revised engine's corrections, and none overran
on the third engine alone. In the workload run's 48 windows it
overruns 6 times, all at a list or the table: two windows list more than 64
defects and four need more than 128 members. Those six overrun on any engine
with these limits, so ``window_overruns`` cannot reach 0 by speed alone.
Radius steps driven by events, which add the smallest deficit of an
iteration without an event, were modelled as well. Iterations without an
event came 0.1 a window, and nearly always with a deficit of one, so the
figures did not change and the per-entry radius adder they need is left
out.

Cost. The map adds 1,280 registers, a set gate on each bit, the row load and
the look-up of the chosen member's six far ends (about 900 um2 with scan).
The overlap adds about 160 registers for the next visit and the compare that
cancels it (about 85 um2), and the floors 48 registers. In all about
1,000 um2, which takes the utilization at sizing from 65.5% to about 68% of
the fixed outline. The overlapped visits alone cost 85 um2 and overrun
14.05% of the windows.

Decision. The block's RTL keeps the revised engine. The overlapped visits
are the cheapest gain and would remove the workload run's only overrun at the
step limit, but they change ``W`` and every generated case, and as a change
of the architecture they need a review of their own first, so they are not in
the RTL. The occupancy map is not taken either, because the outline already
starts at about 65.5% and the workload run's remaining overruns need a larger
member table and defect list, not a faster engine.

Correction beats
----------------

==========  ===================================================================
Beat        Content
==========  ===================================================================
0           [3:0] patch, [23:8] window sequence number (see Windows),
            [39:24] first committed round ``s`` (16 bits), [40] overrun,
            [41] dropped; other bits zero
1           [80:0] X flips of data qubits 0 to 80; other bits zero
2           [80:0] Z flips; ``corr_last`` set
==========  ===================================================================

Windows leave in closing order, lost windows apart. An overrun window also
sets ``STATUS.overrun`` and counts in ``OVERRUN_COUNT``.

Throughput and latency
----------------------

A round has 1,932 updates, 483 lane cycles with four lanes. With one beat a
cycle the four lanes spend 240 cycles on ancillas and 243 on data qubits, so
the budget is met only when every lane issues every cycle, and the scheduler
fills the cycles that beats leave free with data words of complete patches.
``ROUND_UPDATE_MAX`` records the worst span from the first to the last lane
issue of a round (patch 0's first ancilla to patch 11's last data qubit).

Twelve windows every eight rounds leave 666 cycles each. ``WINDOW_CYCLES_MAX``
records the worst span from the engine taking a node bank to the acceptance of
the window's last beat (limit 660), and ``WINDOW_WAIT_MAX`` the worst span from
the window's closing history write to the engine taking it, which must stay
below about four rounds. A window served with ``corr_ready`` high reads
``W + 5`` in ``WINDOW_CYCLES_MAX``, one cycle more than its service.

The ancilla pipeline counts edges after the beat is accepted: 0 ingress
register, 1 lane register (the pair's word was prefetched), 2 to 5 arithmetic
with the flag compare in the last stage, 6 flag staged, 7 word written with
both halves. The second ancilla of a pair is one beat behind at four lanes,
and one or two at six. When the second
beat of a pair has not reached the lane register within three cycles of the
first, the finished half is written with the other half as read, and the word
is written again when the second half is done, so that the latency stays at
nine cycles or less however the beats are spaced. ``ANCILLA_LATENCY_MAX``
records the worst latency from acceptance to the later of the flag staged and
the word written. The bound holds in every round except the round in which a
framing error closes patches and the first round after a stop that did not
follow patch 11. In those rounds ``ANCILLA_LATENCY_MAX`` can read 10 to about
150 (111 at four lanes and 82 at six after a stop after patch 0, whatever the
stop's length).

The sustained workload of the testbench uses 0.3% X and 0.3% Z data errors a
qubit a round, 0.3% measurement errors and 0.1% leakage a qubit a round.

Memories
--------

==============  =================  =====  =======================================
Memory          Macro              Count  Use
==============  =================  =====  =======================================
Posteriors      fakeram_256x64     LANES  two qubits a word
History         fakeram7_256x256   1      one word a patch-round, 21 slots a patch
Edge weights    fakeram_256x64     1      16 words a patch
Node state      fakeram_256x128    2      160 words a window, ping-ponged
==============  =================  =====  =======================================

Each macro stands behind a wrapper (``sram_256x64``, ``sram_256x128``,
``sram_256x256``). The macros have no write mask, so every write is a whole
word built from the latest copy of that word. After a core reset the
initialization writes all 256 words of every bank in 256 cycles.

A macro is enabled only in a cycle in which it is read or written for an
update, a window or a register access. No macro is enabled while its domain
is in reset, and none while the block is idle, that is once every update of
the last round has been written, every closed window has left and no
register access is in flight. An idle block's SRAMs then draw no access
power.

Units
-----

=====================  =======================================================
Unit                   Job
=====================  =======================================================
``readout_ingress``    Skid buffer, framing check and hard syndrome bits, one
                       register at the west pins
``update_scheduler``   Gives every lane an ancilla of the current beat or a
                       data word of a complete patch every cycle; computes
                       flip counts; its lane register is the bank's address
                       register
``filter_lane``        Prefetched read, four arithmetic stages with the flag
                       compare in the last, write; one per lane with its
                       ``sram_256x64``
``erasure_unit``       Three staging words of syndrome and flags
``history_control``    Owns ``sram_256x256``; writes each staged word once,
                       serves previous-syndrome reads and the loader
``match_engine``       Window queue, loader, growth, find and union, peeling,
                       carry bits and correction builder; owns both
                       ``sram_256x128`` node banks and the ``sram_256x64``
                       weight bank
``correction_egress``  Output registers and beat sequencing at the east pins
``config_port``        ``clk_cfg`` side of the register handshake
``config_registers``   ``clk_core`` register file, weight access, status,
                       counters and the update signature
=====================  =======================================================

The top, ``halley_dec``, holds the reset synchronizers (``reset_sync``, three
stages for ``clk_core`` and two for ``clk_cfg``) and connects the units. The
instance names that the layout scripts look for are ``gen_lane[k].u_post_bank``,
``u_history_control.u_hist_bank``, ``u_match_engine.u_node_bank0``,
``u_match_engine.u_node_bank1`` and ``u_match_engine.u_weight_bank``, each
with the macro ``u_ram`` inside. Every unit has ``clk``, ``rst`` (the
synchronized reset, active high) and ``scan_en`` for its clock gates.

Between ``history_control`` and ``match_engine``:

=====================  ====  ==================================================
Signal                 Dir   Meaning
=====================  ====  ==================================================
``close_valid``        out   One-cycle pulse in the cycle that a patch-round's
                             history word is written (valid or invalid)
``close_patch[3:0]``   out   Its patch
``close_round[15:0]``  out   Its round number ``R``
``close_slot[4:0]``    out   Its slot
``hist_read_request``  in    Held with the address until granted
``hist_read_address``  in    ``[7:0]``, ``21 p + slot``
``hist_read_grant``    out   The request is taken in this cycle
``hist_read_valid``    out   Two cycles after the grant
``hist_read_data``     out   ``[255:0]``, with ``hist_read_valid``
=====================  ====  ==================================================

History writes and previous-syndrome reads go ahead of the loader's reads. A
read granted after the cycle of ``close_valid`` returns the new word.

Between ``config_registers`` and the units:

================================  ==========================================
Signal                            Meaning
================================  ==========================================
``cfg_run``                       ``CTRL.run``
``init_done``                     every bank initialized after reset
``trans_00`` .. ``trans_11``      ``[11:0]`` transition costs
``threshold_ancilla``, ``_data``  ``[11:0]``
``data_evidence[0:4]``            ``[23:0]``, ``{A1, A0}``
``step_limit``, ``peel_reserve``  ``[9:0]``
``weight_request``, ``_write``,   weight word access to ``match_engine``;
``_address[7:0]``,                the request is held until
``_write_data[63:0]``             ``weight_done`` pulses
``weight_done``,                  from ``match_engine``; read data valid
``weight_read_data[63:0]``        with ``weight_done``
``front_init_done``,              from ``history_control`` with the lanes,
``engine_init_done``              and from ``match_engine``
``framing_error``                 pulse from ``readout_ingress``
``window_emitted``,               pulses from ``match_engine``, one per
``window_overrun``,               window (an overrun or dropped window also
``window_dropped``                pulses ``window_emitted``)
``window_lost``                   pulse from ``match_engine`` for a window
                                  lost at a full queue; with
                                  ``window_dropped`` in the same cycle,
                                  ``DROP_COUNT`` rises by two
``update_valid[LANES-1:0]``,      each lane's finished update and its
``update_result[LANES][24:0]``    ``{flag, L1', L0'}``
``round_span_valid``, ``[15:0]``  per round, from ``update_scheduler``
``latency_valid``, ``[7:0]``      per ancilla, from the lanes
``window_cycles_valid``,          per window, from ``match_engine``;
``window_wait_valid``,            each with a ``[15:0]`` figure
================================  ==========================================

Area recovery
-------------

Release 1.1 recovers area in the RTL of every unit. The function, the outline and every target are
those of release 1.0, whose synthesized netlist holds 89,483 standard cells
and routes to 103,363, over the specification's ceiling of 100,000. The
cell profile of that netlist counts 11,395 inverters that stand behind a
register's output, because the kit's flip-flops have only an inverted
output and synthesis keeps each register's polarity so that the equivalence
proof and the sign-off's RTL check can pair registers by name.

Three rules lower the count, and new RTL should keep to them:

* A register bit that is constant or equal to another register is not
  written. A port bit that is always zero is tied low.
* A bank behind a clock gate whose enable is its own load condition loads
  on every gated edge, with no hold select. While the gate is forced open
  in reset such a bank takes its input, so nothing may read it before its
  next load. A bank that loads on only one of the conditions of a shared
  gate gets a gate of its own.
* Where a register copies another register, or drives SRAM or port pins,
  or feeds logic that takes the inversion, it may hold the complement. It is
  then named for what it holds (``word_n``) and read through ``~``. Such a
  change is kept only where synthesis shows fewer cells.

=====================  ==============================  ========================
Unit                   Registers                       Change
=====================  ==============================  ========================
``correction_egress``  ``pin_data_n[80:0]``,           inverted pin register,
                       ``skid_data[80:0]``             ``corr_data[127:81]``
                                                       tied low
``filter_lane``        ``write_halves_n``              50 bits, inverted, bits
                                                       31:25 of each half tied
                                                       low
``filter_lane``        ``flag_valid``, ``flag_value``  read from
                                                       ``update_valid`` and
                                                       ``update_result[24]``
``filter_lane``        ``s2_index_n``, ``s2_slot_n``,  inverted
                       ``s2_address_n``,
                       ``s2_other_n``,
                       ``return_address_n``,
                       ``bank_address_n``,
                       ``flag_index_n``,
                       ``flag_slot_n``
``filter_lane``        prefetch ``word``, ``address``  entries 0 and 2 inverted
                                                       (``word_n``,
                                                       ``address_n``)
``update_scheduler``   ``op_age``, ``s1_age``,         one copy for every lane
                       ``s2_age``, ``result_age``      in place of one a lane
``update_scheduler``   ``flips_n``                     inverted
``erasure_unit``       ``settle``                      two bits a slot
``history_control``    ``job_word_n``                  inverted
``history_control``    ``gen_patch[p].slot``,          a gate a patch
                       ``gen_patch[p].round``
``match_loader``       ``patch_base_high``             low two bits taken from
                                                       ``patch``
``match_loader``       ``buffer_n``,                   inverted
                       ``previous_flags_n``
``match_loader``       ``previous_syndrome``,          a gate of their own
                       ``row_flags``,
                       ``previous_flags_n``
``match_loader``       ``defect_entry``,               a gate an entry
                       ``edge_list_entry``
``match_sequencer``    ``beat_bits[80:0]``             in place of ``beat_data``,
                                                       bits 127:81 zero
``match_sequencer``    ``walk_carry_bound``            in place of
                                                       ``walk_carry_kind``
``match_sequencer``    ``grow_threshold``,             repeated sign bits
                       ``peel_threshold``,             gone, ``defect_words``
                       ``defect_words``,               and ``first_row`` a bit
                       ``first_row``                   narrower
``match_sequencer``    ``visit_reads``                 8 bits that follow from
                                                       the lower time edge gone
=====================  ==============================  ========================

Every gated bank of the lanes, the erasure unit, the history, the
scheduler's flip words and the ingress loads on every gated edge.

The figures below are standard cells of ``make synth`` at each step, with
the flow's own settings, and the inverters that stand behind a register's
output. The seed of synthesis alone moves a total by up to 2%, so each
polarity change was also compared at three seeds.

=============================================  ========  =========  =========
Step                                           Cells     Registers  Inverters
=============================================  ========  =========  =========
Release 1.0 (run 48)                           89,483    20,050     11,395
Constant and duplicated bits removed           88,738    19,744     10,771
Gated banks load on every gated edge           85,621    19,744     10,343
Copies and pin registers held inverted         84,701    19,744     9,841
Single-condition banks gated on their own      83,357    19,744     8,637
Prefetch entries, flips and reports inverted   82,707    19,744     7,742
Sequencer bits removed                         82,803    19,730     7,654
=============================================  ========  =========  =========

The last step removes 14 more register bits, and its count lies within the
spread of the seed. The member table keeps the four copies of each
candidate's check (``first_table_check``, ``second_table_check``), although
they equal the check register. Each copy drives one of the sequencer's four
edge tables, and without them the routed block held 6,349 cells more and
global routing overflowed 835 gcell edges against 123
(``runs/23_area_recovery.rst``).

After the scan swap the release 1.1 netlist fills 65.5% of the fixed
outline at sizing, against 67.1% for release 1.0. The register policy that
keeps registers by name also keeps each register's polarity, so that the
equivalence proof and the sign-off's RTL check pair the registers of the RTL
and the netlist, and every polarity choice above is written in the RTL.
Storing the member table's fields inverted was tried field by field and
raised the count at most seeds, because the per-entry selects and the
candidate finders read both polarities (``runs/23_area_recovery.rst``).

Floorplan
---------

The outline is a rectangle of aspect 3:2, wider than tall, sized for 56%
starting utilization: standard-cell area after synthesis and the scan swap,
plus the SRAM area, over the core. The frozen RTL gives 11,038 um2 of cells
after the scan swap, and the eight SRAMs take 9,113 um2 (five 256x64 at
702 um2, two 256x128 at 1,404 um2 and one 256x256 at 2,793 um2), 20,151 um2
in all.

The die is exactly 3:2. Its height is a whole number of 2.16 um steps (the
least common multiple of the 0.27 um row height and the 0.048 um M4 pitch),
and its width is 1.5 times that, a whole number of 0.054 um sites. The core
sits one step inside the die on every side. Rows then stay on the M2 track
pattern, macros flush with any core edge keep their M4 pins on track, and the
power straps keep their offsets from the core. At 73 steps the die is
236.52 x 157.68 um (37,295 um2) around a core of 232.2 x 153.36 um, and the
netlist starts at 56.6%. The neighbouring sizes start at 58.2% (72 steps)
and 55.0% (74 steps, whose 38,323 um2 exceed the specification's die area of
37,700 um2). A die of 237.6 x 158.4 um around a core of 233.28 x 155.52 um
would start nearer, at 55.5%, but 158.4 um is not a whole number of rows,
and its core would start 1.44 um up, off the row pattern.

This outline replaced the first one of the frozen RTL after the freeze, for
the specification's 3:2 alone. The first had a core 72 steps tall and let
the width take the utilization exactly, which gave a core of
231.34 x 155.52 um in a die of 235.66 x 159.84 um, an aspect of 1.474. The
outline is held in the floorplan settings. The reworked matching engine must
fit into it, so its extra cells raise the starting utilization and the die
is not resized for them. The floorplan check holds the die to exactly 3:2 in
database units, and the target check holds the starting utilization nearer
56% than that of the 3:2 dies one step smaller and larger within the die-area
goal. The floorplan check bounds the growth in placement to 8 points over the
utilization that it measures at the start.

The register port's pins stand on the north edge at least four tracks apart,
and the north span ends 21.6 um west of the first node bank. With a pitch of
one track the pins crowded against that bank, and their wires over it left
global routing over capacity in the strip above its north-west corner.

Data flow west to east. The readout pins are on the west edge, the posterior
banks in the west half beside the lanes, the history bank at the centre of the
south edge with the staging and loader logic at its pins, the node banks in
the north-east with the find loop between them, the weight bank in the
south-east beside the growth logic, and the correction pins on the east edge.

============  ======================================  ==========================
Macro         Place                                   Orientation
============  ======================================  ==========================
L0, L2        flush with the south edge, west half     MY, pins east
L1, L3        flush with the north edge, west half     MY, pins east
H             flush with the south edge, centre        MY, pins east
N0, N1        flush with the north edge, east half,    N0 MY and N1 R0, pins
              21.6 um apart                            facing each other
W             flush with the south edge, east half     R0, pins west
============  ======================================  ==========================

Every macro keeps a 2.16 um halo and a 4.32 um soft keep-out along its pin
edge, and the mouths of the channels of 25.92 um or less beside the history
bank carry soft blockages 8.64 um deep, because the paths at the 256x256 have
the least room. Macros sit flush with the core edges, since short rows beside
a macro get no tap. Taps stand at most 25 um apart along each row (the kit
needs 30 um).

Pins: ``ro_*`` on the west edge, ``corr_*`` on the east, ``cfg_*``,
``clk_cfg`` and ``rst_cfg_n`` on the north, ``clk_core`` and ``rst_core_n`` at
the centre of the south edge, and the scan and test pins in the south spans on
either side of the history bank. Horizontal-edge pins are on M5 and the others
on M4.

Clocking and scan
-----------------

``clk_core`` gets one balanced tree from the centre of the south edge, with
the SRAM clock pins on the register tree; ``clk_cfg`` has its own small tree
in the north. Port budgets count from the mean clock arrival at the registers,
so the constraints are sourced again once the trees are built. Crossings
between the clocks pass through ``sync_bit`` synchronizers (three stages into
``clk_core``, two into ``clk_cfg``) or are held data qualified by one, and are
bounded by a maximum delay of one core period with no hold check.

The find loop sets the core clock. Read data leave a node bank about 240 ps
after the clock (derated), and the bank's address pins need 55 ps of setup, so
the parent compare and the three-way address select get 675 ps with 30 ps of
uncertainty, and the loop logic is budgeted at 500 ps. The address pins need
50 ps of hold, so hold delay goes on the register inputs ahead of the select.

Flops are swapped for scan flops after the floorplan and form sixteen
chains: fifteen on ``clk_core`` of 1,085 or 1,086 flops and one on
``clk_cfg`` of 90. The synchronizers' stages ahead of the last stay out of the
chains, so no chain passes through or ends on a first stage, and ``scan_en``
has its own buffer tree. Both ends of every chain are at the south scan pins.

The chains are stitched twice. A first stitch by location after global
placement gives every scan input a timed path for placement and repair. Once
the clock trees are built, and before hold repair, the chains are cut and
stitched again in the order of the clock leaves: flops on one leaf net follow
each other, so a link sees almost no skew and needs no hold buffer. Each
clock's leaves are sorted from west to east by their mean position and cut
into strips of equal flop count, and the leaf at each cut is split between
two chains. Each strip runs up its west half and down its east half, leaf by
leaf, and only the links between two leaves can need hold delay. Chains
stitched by location alone joined flops on different leaves, and hold repair
at FF put about 8,000 buffers on their links.

Power grid and layers
---------------------

Signals use M2 to M7 and the clocks M4 to M7. M1 and M2 carry the rails, M5
and M6 carry straps that also reach the SRAMs' M4 power pins, M7 carries
0.544 um straps every 10.8 um, and M8 and M9 carry a mesh of 1.6 um straps
whose M9 straps are the block's power pins. The M8 straps repeat every
10 um for each rail, a fifth of the bump pitch, in VSS and VDD pairs of which
one is centred on the die's horizontal centre line, so that a pair runs under
every row of bump pads. The M9 straps repeat every 25 um, half the bump pitch,
so that every bump pad stands over a strap of its own rail. The vias from M6
to M7 and from M8 to M9 use wider cut pitches (0.078 and 0.114 um), because
the default pitch breaks the kit's via spacing there.

The SRAMs draw about 0.8 W/mm2 over the core before any logic (29 mW over
0.036 mm2), and the grid is sized for about 1.5 W/mm2 with the logic. The
static drop is analysed with the bump array that the controller chip places
over the block: 16 um pads on a 50 um pitch for each rail, VSS and VDD
alternating every 25 um along rows 50 um apart. The rows are centred on the
die, so that one row crosses each pair of posterior banks, and the first VSS
column stands over the first VSS strap. Each pad feeds its rail at five
points on the strap under it. A pad with no strap of its rail under it
feeds nothing. ``flow/power_sources.py`` writes these
points from the final layout into ``signoff/power_sources.toml``.
