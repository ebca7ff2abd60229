Herderite-PIC interface specification
=====================================

Herderite-PIC is the soft parallel interference canceller of one MC-CDMA
return carrier. This document gives everything that can be seen at the ports
of the top level ``herderite_pic`` and of the hardened partition
``pic_partition``, the packet formats, the registers, the arithmetic that
the reference model (``model/pic_model.py``) implements bit for bit, and the
outcome wherever two requests meet on one resource. The plan and its
derivations are in the design specification (``doc/specification.rst``).

All ports are synchronous to ``clk`` (1.2288 GHz, 814 ps). Every stream is
valid/ready: a word moves in a cycle in which both ``valid`` and ``ready``
are high at the rising edge. A sender keeps ``valid`` and its data steady
until the word moves.

Numbers and names
-----------------

=====================  ==========================================================
item                   value
=====================  ==========================================================
subcarriers            1,536 used, numbered k = 0 to 1535
users                  32, numbered u = 0 to 31
spread block b         0 to 47; chip j (0 to 31) of block b is on k = b + 48j
channel group g        k div 32 (0 to 47)
partition p            0 to 3, owns k = 384p to 384p + 383
local subcarrier       kl = k - 384p, so kl = 48i + b for slot i (0 to 7)
local group            gl = kl div 32 (0 to 11)
symbol position q      0 to 7; frame slot s = q div 4
lane l                 0 to 3; in cycle m (0 to 7) of a slot it takes u = 4m + l
=====================  ==========================================================

A chip is +1 or -1 and is stored as one bit, 0 for +1 and 1 for -1.

Top-level ports
---------------

======================  =====  =====  ========================================================
port                    dir    side   use
======================  =====  =====  ========================================================
``clk``                 in     north  the only clock
``rst_n``               in     north  synchronous reset, active low
``smp_data[31:0]``      in     west   one received subcarrier: Q in [31:16], I in [15:0]
``smp_first``           in     west   start marker: the word is subcarrier 0 of a symbol
``smp_position[2:0]``   in     west   symbol position q; read only with ``smp_first``
``smp_valid``           in     west
``smp_ready``           out    west
``coef_data[63:0]``     in     west   packet word
``coef_first``          in     west   start marker: the word is a packet header
``coef_valid``          in     west
``coef_ready``          out    west
``llr_data[63:0]``      in     east   four users' decoder LLRs
``llr_first``           in     east   start marker: the word is word 0 of a position
``llr_position[2:0]``   in     east   symbol position q; read only with ``llr_first``
``llr_valid``           in     east
``llr_ready``           out    east
``ext_data[31:0]``      out    east   one user's extrinsic LLRs and its tag
``ext_first``           out    east   the word is user 0 of a block
``ext_valid``           out    east
``ext_ready``           in     east
``scan_en``             in     south  scan shift enable, also the clock gates' test enable
``scan_in[7:0]``        in     south  scan chain inputs
``scan_out[7:0]``       out    south  scan chain outputs
======================  =====  =====  ========================================================

Every input is registered at the die edge with no logic in front of the
first flop, and every output comes straight from a flop. The one exception
is ``ext_ready``, which selects between holding and loading the east-edge
output register, because valid/ready needs the sender to know in the same
cycle whether its word moved.

Each input port queues up to five words (four on ``llr_*``); a word that
waits is taken into the queue, and ready falls when it is full. A RUN's
start is therefore seen at the ports only as the first word of its
iteration on ``ext_*`` (bit 30).

Sample stream
-------------

A symbol is 1,536 words in subcarrier order, k = 0 first. The first word
carries ``smp_first`` and the symbol position q on ``smp_position``. The
position must be free (see `Positions and conflicts`_); while it is not,
the first word waits. Words 1 to 1535 follow without a marker. A marker
that arrives before word 1535 ends the symbol it interrupts: that position
is free again and its samples are lost. Words after word 1535 without a
marker, and every word after reset before the first marker, are accepted
and dropped.

Coefficient stream
------------------

The coefficient stream carries packets. A packet is a header word with
``coef_first`` high, followed by data words with ``coef_first`` low. A
header's kind is in bits [63:60]:

=====  ======  ==============================================================
kind   name    meaning
=====  ======  ==============================================================
0      TABLE   writes consecutive words of one partition table
1      REG     writes one register
2      RUN     starts one iteration on one symbol position
3-15           reserved: the header is dropped, and so are words that follow
               it without a marker
=====  ======  ==============================================================

A data word that arrives where no data word is expected is dropped, and so
is every word after reset before the first header. A header that arrives
before the last data word of a TABLE packet ends that packet; the words
already written stay written.

TABLE header
~~~~~~~~~~~~

=========  ===================================================================
bits       field
=========  ===================================================================
[63:60]    0
[59:56]    partition select, bit p for partition p
[53:52]    table: 0 channel (``u_chan``), 1 weight (``u_weight``),
           2 code for frame slot 0 (``u_code0``), 3 code for frame slot 1
           (``u_code1``)
[47:40]    first address
[39:32]    number of data words minus one (1 to 256 words)
others     ignored
=========  ===================================================================

Data word n is written at address (first address + n) mod 256 of the
selected table in every selected partition. A TABLE packet waits until no
iteration is in flight, because the channel and weight tables are read in
every cycle of an iteration.

REG header
~~~~~~~~~~

=========  ===================================================================
bits       field
=========  ===================================================================
[63:60]    1
[59:56]    partition select, for partition registers
[47:40]    register address
[31:0]     value
=========  ===================================================================

A REG packet has no data words. Addresses 0x80 to 0xFF are partition
registers: the header goes to every selected partition unchanged, as
configuration kind 5. The frozen partition defines none and ignores them.
The top registers are:

=======  =========  ============  ==============================================
address  name       reset         content
=======  =========  ============  ==============================================
0x00     MASK0      0xFFFFFFFF    active-user mask of frame slot 0, bit u
0x01     MASK1      0xFFFFFFFF    active-user mask of frame slot 1, bit u
=======  =========  ============  ==============================================

Writes to other addresses below 0x80 are dropped. No register can be read
back. A mask write takes effect for every RUN that comes after it in the
stream. An iteration uses the copy of its frame slot's mask taken when its
RUN started, so a mask write never changes an iteration in flight.

RUN header
~~~~~~~~~~

=========  ===================================================================
bits       field
=========  ===================================================================
[63:60]    2
[2:0]      symbol position q (frame slot s = q div 4)
[3]        first iteration: every soft symbol of the iteration is zero
[4]        last iteration: the position's samples are released when the
           iteration ends
[7:5]      cancellation factor field f; n = 8 - min(f, 4)
others     ignored
=========  ===================================================================

A RUN has no data words and goes unchanged to all four partitions as
configuration kind 4. The partitions of the frozen design ignore f and
always subtract the whole regenerated sum (n = 8 in the residual, see
`Arithmetic`_); the top uses n for the own term. f = 0 is full cancellation.
The partitions of the ECO design use f as well, as the next section says.

A RUN without the first-iteration flag on a position that has had no
first-iteration RUN since reset or since its last release is accepted and
dropped, and produces no output. This lets the stream recover after a
reset in mid-run. A RUN on a position with an iteration in flight first
waits for that iteration to end. The drop rule is then checked before the
other conditions below, so a dropped RUN waits for nothing else and changes
no state.

Any other RUN starts when all of these hold, and waits until then:

- the previous iteration has sent all of its soft symbols;
- no iteration on position q is in flight;
- all 1,536 samples of position q have been written;
- for a RUN without the first-iteration flag, 384 decoder words have been
  written into position q since its last RUN started (see `LLR stream`_).

Cancellation factor (ECO design only)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This section holds for the ECO design, the partial-cancellation change made
after sign-off. In the frozen design the partitions ignore f.

The factor n/8 scales the regenerated sum before each partition subtracts
it, and the top scales the own term by the same n. It comes from the factor
field f of the RUN header (bits [7:5]) and nowhere else:

=====  =====  ==============================================
f      n      cancellation
=====  =====  ==============================================
0      8      full, bit for bit the frozen design's output
1      7      7/8
2      6      3/4
3      5      5/8
4-7    4      1/2
=====  =====  ==============================================

Every iteration uses the factor of its own RUN from its first subcarrier to
its last, in every partition and at the top. A RUN reaches the partitions
once the previous iteration has sent all of its soft symbols, while that
iteration's last blocks are still being computed, and its factor only takes
effect when slot 0 of its own block 0 reaches the residual unit. An
iteration in flight therefore never changes its factor, whatever RUN
follows it. A REG write to a partition register (addresses 0x80 to 0xFF)
does not change the factor. The factor has no reset value, because an
iteration after a reset takes it from its own RUN like any other. In a
first iteration every soft symbol is zero, so its factor has no effect on
the output.

LLR stream
----------

A position holds 384 decoder words, in the order (block b, user group
g4): word j = 8b + g4 carries users 4 g4 to 4 g4 + 3. User 4 g4 + t has its
I LLR in bits [16t + 7 : 16t] and its Q LLR in bits [16t + 15 : 16t + 8],
both 8-bit two's complement. Word 0 carries ``llr_first`` and the position
on ``llr_position``. A marker before word 383 ends the interrupted position,
whose count stays below 384 until it is written again. Words after word 383
without a marker, and every word after reset before the first marker, are
accepted and dropped.

The top counts the words written into each position. The count returns to
zero at a marker for that position and when a RUN on it starts. Writes to a
position on which an iteration is in flight wait until that iteration has
ended. An iteration ends only when its last word enters the output queue,
so ``ext_ready`` must never wait for ``llr_ready``. The decoder must not
write a position between issuing a RUN on it and that RUN's start, other
than the words that the RUN waits for, because whether such words count
depends on timing.

Extrinsic stream
----------------

Each iteration emits 48 blocks of 32 words, block 0 first and user 0 first
in each block. ``ext_first`` is high on user 0 of every block.

=========  ===================================================================
bits       field
=========  ===================================================================
[7:0]      I LLR, two's complement
[15:8]     Q LLR, two's complement
[20:16]    user u
[26:21]    block b
[29:27]    symbol position q
[30]       high on user 0 of block 0 of an iteration
[31]       0
=========  ===================================================================

The output queue holds 128 words. The top sends a block to the partitions
only when the queue has room for every word of that block and of every
block still in flight, so ``ext_ready`` low never loses a word; it slows
the iterations instead.

Positions and conflicts
-----------------------

A symbol position is free after reset and after its release. A position
holds samples from the first word of a symbol until it is released, which
happens when an iteration with the last-iteration flag on it ends. An
iteration is in flight from the start of its RUN until its last extrinsic
word has entered the output queue, and it ends then.

===========================================  ====================================================
requests that meet                           outcome
===========================================  ====================================================
sample marker for a position not yet free    waits until the position is released
RUN on a position with incomplete samples    waits until the samples are complete
non-first RUN, position not complete         waits for 384 decoder words since the last RUN
non-first RUN, no first iteration since      dropped, no output
reset or release
TABLE packet while an iteration is in        waits until no iteration is in flight
flight
REG mask write while an iteration is in      takes effect at once for later RUNs; the
flight                                       iteration keeps its own copy
decoder words to a position being run        wait until that iteration ends
RUN while the previous iteration sends       waits; the new iteration follows the last
soft symbols                                 block of the previous one with no gap
RUN on a position with an iteration in       waits until that iteration has ended, then
flight                                       the drop rule and the other conditions apply
RUN with another factor while an iteration   ECO design: the iteration in flight keeps its own
is in flight                                 factor, and the new one applies to the whole new
                                             iteration
===========================================  ====================================================

The three streams must admit one serial order in which each word's wait is
over when its turn comes; otherwise the block waits for ever (for example,
a sample marker for a position that a later RUN releases, ahead of the
samples that an earlier RUN waits for).

A RUN that is not the last iteration on its position leaves the samples in
place, so any number of iterations can run on one symbol.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk`` and must stay low for
at least 4 cycles. The top registers it twice and sends a registered copy
to each partition, which registers it again before use. From the fourth
rising edge at which ``rst_n`` is low until the fourth rising edge after it
rises, ``smp_ready``, ``coef_ready``, ``llr_ready`` and ``ext_valid`` are low
and no word moves on any port. ``smp_ready``, ``coef_ready`` and
``llr_ready`` rise for the fifth rising edge after ``rst_n`` rises, so a
word offered in the first cycle after reset moves at that edge. A sender
may withdraw its word when ``rst_n`` falls. An input word that moves before
the window is lost with the rest of the state.

Reset returns every position to free with no decoder words counted and no
first iteration recorded, clears both masks to all ones, empties the output
queue and the iterations in flight, and makes every stream drop words until
its next start marker. The contents of all 34 SRAMs are kept but are not
trusted: tables must be written again before the next RUN, and samples and
decoder words of an earlier position are never used. There is one clock
and one reset, so a reset always covers the whole block.

Arithmetic
----------

All values are two's complement integers. ``a >>> k`` is an arithmetic
shift right, which rounds towards minus infinity. ``satN(x)`` clamps x to
the range of an N-bit signed number. The reference model is the authority
for every case.

Soft symbols
~~~~~~~~~~~~

For an 8-bit LLR L, the soft value is ``S(L) = sign(L) * T(|L|)``, where
``T(a) = floor(127 tanh(a / 8) + 1/2)`` for a = 0 to 128, which is the
soft bit tanh(L/2) of the reference documents with LLRs in quarters. The
non-saturated entries are:

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
a      0      1      2      3      4      5      6      7      8      9      10     11
T      0      16     31     46     59     70     81     89     97     103    108    112
a      12     13     14     15     16     17     18     19     20     21     22-24  25+
T      115    118    120    121    122    123    124    125    125    126    126    127
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The soft symbol of user u in block b is s = S(L_I) + j S(L_Q). It is zero
in an iteration with the first-iteration flag, and for a user whose bit in
the iteration's captured mask is 0.

Regeneration and residual (partition, per subcarrier k)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With h = h_I + j h_Q the channel word of user u and group g (8-bit parts):

::

    p(u)   = c(u,k) * h(u,g) * s(u,b)         complex, 17-bit parts
    r(k)   = sum over the 32 users of p(u)    exact, 22-bit parts
    rs(k)  = (n * (r(k) >>> 7)) >>> 3         per part; n = 8 in the frozen
                                              partition, so rs = r >>> 7
    e(k)   = sat16(y(k) - rs(k))              per part; y is the sample

In the ECO design n = 8 - min(f, 4) (see `Cancellation factor (ECO design
only)`_). The sum is cut to r >>> 7 before the factor, as in the frozen
design, so rs is floor(n x / 8) with x = r >>> 7. It is never above
floor(n r / 1024) and at most one below it. For example r = 511 and n = 5
give x = 3 and rs = 15 >>> 3 = 1, where (5 r) >>> 10 would be 2.

Despreading and bias (partition, per user u, over the 8 slots of a block)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With w the weight word of user u and group g:

::

    P      = conj(w) * e(k)                   P_I = w_I e_I + w_Q e_Q,
                                              P_Q = w_I e_Q - w_Q e_I
    t      = sat19((c(u,k) * P) >>> 3)        per part
    D(u)   = sum over the 8 slots of t        22-bit accumulator, exact
    tb     = (w_I h_I + w_Q h_Q) >>> 3
    Bp(u)  = sum over the 8 slots of tb       exact, fits 18 bits

The partition emits Bp(u) and sat18(D_I(u)), sat18(D_Q(u)).

Extrinsic LLRs (top, per user u and block b)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    B      = sum over the 4 partitions of Bp(u)
    Z      = sum over the 4 partitions of the despread words, per part
    O      = (n * B * s(u,b)) >>> 10          per part, n = 8 - min(f, 4)
    z      = Z + O
    Bc     = min(max(B, 0), 31744)
    idx    = (32768 - Bc) >>> 10              1 to 32
    R      = floor(65536 / idx + 1/2)         the reciprocal table
    LLR    = sat8((z * R) >>> 22)             per part

The own term O adds back each user's own contribution scaled by the same
n/8 as the residual unit subtracted it in the ECO design, so that the
extrinsic LLR leaves out the decoder's own prior. In the frozen design the
partitions subtract the whole sum whatever f is, and O uses n = 8 - min(f, 4),
so an iteration with f other than 0 gives an output that the model defines
but that does not remove the prior exactly. The reciprocal scaling
1 / (1 - B / 32768) gives the LLR of the unbiased MMSE estimate, with B at
32768 for a bias of one.

Partition ports
---------------

Every partition port is registered inside the partition with no logic
between the pin and the flop, and every output comes from a flop. The top
registers each port again beside the partition.

======================  =====  ============================================================
port                    dir    use
======================  =====  ============================================================
``clk``                 in     clock
``rst_n``               in     registered reset from the top, active low
``smp_data[31:0]``      in     one sample of the partition's 384
``smp_first``           in     the word is local subcarrier 0 of a symbol
``smp_position[2:0]``   in     symbol position q, with ``smp_first``
``smp_valid``           in
``smp_ready``           out    low only in reset
``cfg_data[63:0]``      in     table word, or a RUN or REG header unchanged
``cfg_addr[7:0]``       in     table address, or the register address
``cfg_kind[2:0]``       in     0 to 3 tables as in the TABLE header, 4 RUN, 5 REG
``cfg_valid``           in
``cfg_ready``           out    low only in reset
``ss_data[31:0]``       in     soft symbols of users 2j (bits [15:0]) and 2j+1 ([31:16]),
                               each Q in the upper and I in the lower byte
``ss_valid``            in
``ss_start``            in     word j = 0 of a block
``ps_data[35:0]``       out    partial-sum word
``ps_valid``            out
``ps_start``            out    the bias word of user 0 of a block
``scan_en``             in     scan shift enable
``scan_in[7:0]``        in     scan chain inputs
``scan_out[7:0]``       out    scan chain outputs
======================  =====  ============================================================

The partition accepts one word per cycle on ``smp_*`` and on ``cfg_*``
whenever it is out of reset, so its ready outputs fall only in reset. The
top sends a word only when its registered copy of ready is high, and sends
no TABLE word while an iteration is in flight, so no word is ever refused
in the middle of a stream.

A block's soft symbols are 16 words on consecutive cycles, ``ss_start`` on
the first. The top sends the RUN (kind 4) before the first soft-symbol word
of the iteration, and every iteration has 48 blocks, so the partition knows
the position, frame slot and block index of every block it receives. The
partial sums of a block leave as 64 words on consecutive cycles: for each
user u in order, the bias word (Bp in bits [17:0], zero above) and then the
despread word (sat18(D_I) in [17:0], sat18(D_Q) in [35:18]). All four
partitions run in lockstep, so the four words of one user arrive at the
top in the same cycle.

Tables
~~~~~~

==============  ===============================  ===================================================
table           address                          word
==============  ===============================  ===================================================
channel         96 s + 8 gl + m                  users 4m to 4m + 3: user 4m + t has h_I in bits
                                                 [16t + 7 : 16t] and h_Q in [16t + 15 : 16t + 8]
weight          96 s + 8 gl + m                  the same layout with w
code, slot s    4 b + (i div 2)                  bit u of [31:0] is c(u, k) of slot i = 2(i div 2),
                                                 bit u of [63:32] that of slot i + 1
==============  ===============================  ===================================================

Addresses 192 to 255 of the channel and weight tables and 192 to 255 of
the code tables are unused.

Chip buffers
~~~~~~~~~~~~

The partition stores its 384 samples of a symbol as 96 words of four
samples (local subcarriers 4w to 4w + 3, the lowest in bits [31:0]). Word w
of position q is at linear address 96q + w of the three 256 x 128 buffers:
buffer (96q + w) div 256, row (96q + w) mod 256.

Latency and throughput
----------------------

======================================================  ==========  ==========================
path                                                    cycles      checked by
======================================================  ==========  ==========================
LLR read issued to soft symbol written in the           6 at most   assertions in the RTL and
partition's store                                                   the latency run
partition's bias word on ``ps_data`` to the user's      7 at most   the same
word on ``ext_data``, while ``ext_ready`` is high
a full-load iteration, sustained                        3,072       workload run
======================================================  ==========  ==========================

Iterations that follow each other with no table write between them run
back to back, one block every 64 cycles.

When no wait holds, every input port takes one word per cycle, except that
``smp_*`` and ``coef_*`` pause for one cycle at the tenth rising edge after
``rst_n`` rises (while the partitions leave reset), a sample marker that
ends a symbol early takes one cycle more, and a decoder word can wait up to
16 cycles while an iteration reads the LLR buffer that it goes to.
