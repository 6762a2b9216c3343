Halley-DEC interface
====================

The block has three links: readout beats enter on the west edge, corrections
leave on the east edge, and a register port on the north edge loads the
configuration and reads status. The readout and correction links run on
``clk_core``; the register port runs on ``clk_cfg``. What the block computes is
in the specification (the *Halley-DEC decoder block specification*); this page gives what you see at the ports
and registers, and the outcome wherever two requests meet.

Ports
-----

=====================  ====  =====  ==========  ===================================
Port                   Dir   Width  Clock       Use
=====================  ====  =====  ==========  ===================================
``clk_core``           in    1                  core clock, 1.0 GHz
``rst_core_n``         in    1      clk_core    core reset, active low
``clk_cfg``            in    1                  register clock, 250 MHz
``rst_cfg_n``          in    1      clk_cfg     register-port reset, active low
``ro_valid``           in    1      clk_core    beat offered
``ro_ready``           out   1      clk_core    beat taken when both are high
``ro_data``            in    64     clk_core    four ancillas, two LLRs each
``ro_patch``           in    4      clk_core    patch tag, 0 to 11
``ro_last``            in    1      clk_core    last beat of the patch
``corr_valid``         out   1      clk_core    beat offered
``corr_ready``         in    1      clk_core    beat taken when both are high
``corr_data``          out   128    clk_core    window header or flips
``corr_last``          out   1      clk_core    last beat of the window
``cfg_req``            in    1      clk_cfg     access requested
``cfg_we``             in    1      clk_cfg     1 for a write
``cfg_addr``           in    16     clk_cfg     word address
``cfg_wdata``          in    32     clk_cfg     write data
``cfg_ack``            out   1      clk_cfg     access done
``cfg_rdata``          out   32     clk_cfg     read data, valid while ``cfg_ack``
``scan_en``            in    1                  scan shift enable, 0 in function
``test_mode``          in    1                  bypasses the reset synchronizers,
                                                0 in function
``scan_in``            in    16                 scan chain inputs
``scan_out``           out   16                 scan chain outputs
=====================  ====  =====  ==========  ===================================

Every output comes from a register in its own clock domain. Inputs are
registered at the pins before any logic, except ``corr_ready``, which goes
straight to the load enables and clock gates of the correction output
registers.

Readout link
------------

A beat is taken on a rising edge of ``clk_core`` when ``ro_valid`` and
``ro_ready`` are both high. The sender holds the beat until it is taken, and
may offer a beat in any cycle. Each patch sends 20 beats per round in ancilla
order, patches 0 to 11 in turn, with ``ro_last`` on the twentieth. The fields
of ``ro_data`` and the framing rules are in the specification's Readout and
rounds section. After a framing error that closes several patches,
``ro_ready`` is low while the ingress closes them in order. That takes at most
138 cycles at four lanes and 94 at six, when the tag closes eleven patches, and
54 and 39 cycles when patch 0's beat 5 arrives with tag 6. ``ro_ready`` then
stays high while the ingress discards beats.

``ro_ready`` is low while the core is in reset, until the initialization after
a core reset has ended (256 cycles), and until ``CTRL.run`` is set. It also
drops while the three staging words are taken. A patch takes a staging word
with its first beat and frees it when its history word is written, after its
last data qubit update, and the lanes update data qubits only in cycles that
beats leave free. A round that you offer back to back (each beat from the
cycle after the one before it is taken, with no framing error) to a block that
has finished the previous round's updates is therefore taken at a fixed pace.
Each patch's 20 beats are taken in 20 consecutive cycles. Patches 0 to 2 follow
one another at once, and every later patch waits for the history word of the
patch three before it. The table gives the cycle in which each patch's first
beat is taken, counted from the cycle in which patch 0's first beat is taken.

=====================  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===
Patch                  0   1   2   3   4    5    6    7    8    9    10   11
First beat taken at    0   20  40  90  130  170  210  251  291  331  371  412
=====================  ==  ==  ==  ==  ===  ===  ===  ===  ===  ===  ===  ===

The pace does not depend on the matching engine or the correction link,
because history writes go ahead of the loader's reads. The round's updates
then span 483 cycles of lane work.

Correction link
---------------

Each window leaves as three beats with ``corr_last`` on the third. The block
holds a beat while ``corr_ready`` is low, and the next window waits behind it.
Windows leave in the order in which they closed, each at most once.

=====  ======================================================================
Beat   Fields
=====  ======================================================================
0      [3:0] patch, [23:8] window sequence number, [39:24] first committed
       round, [40] overrun, [41] dropped
1      [80:0] X flips of data qubits 0 to 80
2      [80:0] Z flips of data qubits 0 to 80
=====  ======================================================================

Bits not listed are zero. The window sequence number counts the patch's
windows from 0 after a core reset, lost ones included, and wraps from 65,535
to 0. The first committed round also wraps, with the round number. A flip bit
set means that the frame tracker applies that Pauli to that data qubit.

Holding ``corr_ready`` low stalls the matching engine, and closed windows wait
in a queue of 16. If ``corr_ready`` stays low long enough that a queued
window's history would be overwritten (five rounds of its patch), that window
is dropped and later emitted with the dropped mark and no flips. If it stays
low for about eleven rounds, the queue fills, and a window that closes then is
lost: it never leaves the block. A dropped and a lost window both count in
``DROP_COUNT``, set ``STATUS.dropped`` and clear the patch's carry bits, and
both use up a sequence number. You find a lost window as a gap in its patch's
sequence numbers, and ``DROP_COUNT`` equals the windows that arrived marked
dropped plus the gaps.

Register port
-------------

The register port is a four-phase handshake on ``clk_cfg``:

1. The host sets ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises
   ``cfg_req``, and holds all four until ``cfg_ack`` rises.
2. The block carries out the access once and raises ``cfg_ack``. For a read,
   ``cfg_rdata`` holds the data from the cycle ``cfg_ack`` rises until it
   falls.
3. The host drops ``cfg_req``, and the block then drops ``cfg_ack``.
4. The host may raise ``cfg_req`` again once ``cfg_ack`` is low.

The request crosses into ``clk_core`` through a three-stage synchronizer and
the acknowledge returns through two stages, so an access takes about eight
``clk_cfg`` cycles. Address and data are held by the handshake and cross
without synchronizers. You may stop ``clk_cfg`` while no access is in flight.
The readout and correction links run on, and the next access works once the
clock runs again.

Registers
---------

Addresses are word addresses. Unmapped addresses ignore writes and read 0.
Bits outside a field read 0, and writes to them are ignored.

=============  =========================  ======  ==========  ======================
Address        Name                       Access  Reset       Fields
=============  =========================  ======  ==========  ======================
0x0000         ``ID``                     RO      0x48440001
0x0001         ``CTRL``                   RW      0           [0] run
0x0002         ``STATUS``                 RO,     0           [0] overrun, [1]
                                          W1C                 dropped, [2] framing
                                          [2:0]               (sticky), [8]
                                                              init_done, [9] running
0x0003         ``FRAMING_COUNT``          RO      0           [15:0], saturating
0x0004         ``DROP_COUNT``             RO      0           [15:0], saturating
0x0005         ``OVERRUN_COUNT``          RO      0           [15:0], saturating
0x0006         ``WINDOW_COUNT``           RO      0           [15:0], saturating
0x0007         ``UPDATE_SIGNATURE``       RO      0           [31:0]
0x0008         ``ROUND_UPDATE_MAX``       RO      0           [15:0] cycles,
                                                              saturating
0x0009         ``WINDOW_CYCLES_MAX``      RO      0           [15:0] cycles,
                                                              saturating
0x000A         ``WINDOW_WAIT_MAX``        RO      0           [15:0] cycles,
                                                              saturating
0x000B         ``ANCILLA_LATENCY_MAX``    RO      0           [7:0] cycles,
                                                              saturating
0x0010         ``TRANS_00``               RW      0           [11:0]
0x0011         ``TRANS_01``               RW      442         [11:0]
0x0012         ``TRANS_10``               RW      147         [11:0]
0x0013         ``TRANS_11``               RW      7           [11:0]
0x0014         ``THRESHOLD_ANCILLA``      RW      64          [11:0]
0x0015         ``THRESHOLD_DATA``         RW      64          [11:0]
0x0016         ``STEP_LIMIT``             RW      600         [9:0]
0x0017         ``PEEL_RESERVE``           RW      64          [9:0]
0x0018 + f     ``DATA_EVIDENCE_f``        RW      see below   [11:0] A0, [27:16] A1
0x1000 + 2i    ``WEIGHT_i``               RW      0x22222222  weight word ``i``,
+ h                                                           half ``h``
=============  =========================  ======  ==========  ======================

``DATA_EVIDENCE_f`` for flip counts 0 to 4 resets to (A0, A1) = (0, 192),
(0, 64), (64, 0), (192, 0) and (320, 0).

``STATUS.running`` is 1 from the write that sets ``CTRL.run`` until the stop
takes effect. ``WINDOW_COUNT`` counts every emitted window, dropped and overrun
ones included, and not the lost ones. ``DROP_COUNT`` counts both dropped and
lost windows. ``UPDATE_SIGNATURE`` is the sum, modulo 2^32, of every filter
update's ``{flag, L1', L0'}`` since the core reset. The four maxima are
performance monitors; they depend on timing, and the model does not predict
them.

Weight words ``i = 16 p + k`` (0 to 191) hold patch ``p``'s weights. Writing
half 0 loads a holding register and leaves the bank alone; writing half 1
writes the bank word ``{cfg_wdata, holding}``. Reading either half reads the
bank. The holding register belongs to the core domain. A core reset sets it to
0x22222222 and every bank word to 0x2222222222222222, and a register-port reset
leaves it as it is.

Resets
------

Each reset acts on its own domain, and the other domain keeps running.

Both reset pins are sampled on their own clock through the reset synchronizers,
for assertion as for release. A pin that is low only between two rising edges,
or while its clock is stopped, resets nothing. The core reset acts three
``clk_core`` edges after ``rst_core_n`` is first sampled low, and the
register-port reset two ``clk_cfg`` edges after ``rst_cfg_n`` is. Hold
``rst_core_n`` low for at least two ``clk_core`` periods and ``rst_cfg_n`` for
at least three ``clk_cfg`` periods (12 ns in ``func``), so that the first is
sampled low at one edge at least and the second at two. After a register-port reset sampled at one
edge alone, the acknowledge of an access that the reset cut can still rise
after the release, and a read raised in the first cycle after it would take
that access's data.

A core reset alone (``rst_core_n`` low) returns every register of the core to
its reset value, clears ``CTRL.run``, drops ``ro_ready`` and ``corr_valid``
on a ``clk_core`` edge, and abandons every beat, update, window and correction
in flight. A correction window cut off by the reset never finishes. When the
reset ends, the initialization writes every posterior to the prior, every
history slot invalid, both node banks zero and every weight 2, in 256 cycles,
and sets ``STATUS.init_done``. ``ro_ready`` then waits for ``CTRL.run``, and the
ingress starts at the first patch 0 beat that is either the first beat it sees
or follows a beat with ``ro_last``. Round numbers, history slots, window
sequence numbers and carry bits all start again from 0. A register access that
was in flight is carried out once the core has left reset and initialized, on
the reset registers, and acknowledged.

A register-port reset alone (``rst_cfg_n`` low) drops ``cfg_ack`` on a
``clk_cfg`` edge and returns both sides of the handshake to idle. An access in
flight is then done once or not at all: a write either has taken effect or has
not, and the host cannot tell which, so it repeats the write after the reset.
When the reset ends the port waits for ``cfg_req`` to be low before it takes
a new request. The readout and correction links are not affected.

``test_mode`` high passes both reset pins straight to the registers. It must be
low in function.

Collisions and ordering
-----------------------

========================================  =====================================
Case                                      Outcome
========================================  =====================================
Register write and read of the same       The port takes one access at a time,
register                                  so they are ordered by the handshake
Write to a configuration register while   Updates and windows after the
readout flows                             acknowledge use the new value;
                                          updates in flight may use either,
                                          so change it only with ``run``
                                          clear and the block idle
Weight write while the engine decodes     The engine's reads go first and the
                                          write waits. The engine keeps no
                                          copy: it reads each edge's weight
                                          from the bank beside the edge's node
                                          read, so a window in progress uses
                                          the new word for the reads after the
                                          bank takes the write and the old word
                                          for those before it
Weight read while the engine decodes      The read waits for a free cycle and
                                          returns the word in the bank then
W1C write to ``STATUS`` in the cycle of   The event wins and the bit stays set
a new event
Window load against a history write       The history write goes first; the
                                          loader reads after it, and the
                                          window's rows were all written before
                                          it closed
Previous-syndrome read against the        The read goes first; a window's
loader                                    loading is not counted in its steps
Beat offered in the cycle a core reset    The beat is either taken before the
asserts                                   synchronized reset and lost with the
                                          state, or not taken; ``ro_ready`` is
                                          low from the reset edge on
Register access in the first cycle after  Taken; the core side carries it out
either reset ends                         after its initialization
``corr_ready`` low for many rounds        Windows queue, and those whose
                                          history would be overwritten are
                                          dropped and emitted marked; once
                                          the 16 entries are taken (about
                                          eleven rounds), a closing window
                                          is lost, counted in
                                          ``DROP_COUNT`` and seen as a gap
                                          in its patch's sequence numbers
Window lost while a dropped window is     Both count, and ``DROP_COUNT``
emitted in the same cycle                 rises by two
========================================  =====================================

Test and scan
-------------

In function ``scan_en`` and ``test_mode`` are low. With ``scan_en`` high the
sixteen scan chains shift from ``scan_in[n]`` to ``scan_out[n]`` on both
clocks at up to 100 MHz (the ``shift`` mode's 10 ns period). Each chain lies in
one clock domain. The first stages of the synchronizers are not scanned.
