Herderite-PIC design specification
==================================

Herderite-PIC is the soft parallel interference canceller in the return-link
turbo detector of a satellite gateway. One instance serves one 100 MHz
MC-CDMA carrier. On every turbo iteration it turns the decoder's LLRs into
soft symbols, regenerates the signal of all 32 users, subtracts it from the
received chips, applies each user's MMSE weight, despreads, adds back each
user's own term and returns extrinsic LLRs to the decoder. The algorithm is
the iterative parallel interference canceller of *Selective Interference
Cancellation and Frame Synchronization for Packet Radio Communications*
(section 3.2.7 for parallel cancellation, section 5.2 for iterative
cancellation and decoding, and section 5.3 for soft bits as the tanh of half
the LLR and for the partial cancellation factor), applied to the
MC-CDMA uplink of *Design and Implementation of MC-CDMA Systems for Future
Wireless Networks* (section 3) and *Implementation of a SIC Based MC-CDMA
Base Station Receiver* (section 5, parallel cancellation).

The block runs on one clock, ``clk``, at 1.2288 GHz (814 ps), ten times the
carrier's sample rate, in ASAP7. The top level ``herderite_pic`` holds the
LLR buffers, the soft-symbol mapper, the control and the reduction. Four
copies of one hardened partition ``pic_partition`` each own a quarter of the
subcarriers and do the cancellation and despreading. Everything seen at the
ports is specified in the interface specification (``doc/interface.rst``),
including the bit-exact arithmetic that the reference model implements.

Carrier and sizes
-----------------

=====================================  ==========================================
item                                   value
=====================================  ==========================================
OFDM symbol                            2,048 points, 1,536 used subcarriers
symbol length with prefix              23,040 cycles
frame                                  4 symbols
modulation                             QPSK
users                                  up to 32, scrambled length-32 Walsh-Hadamard
                                       codes, frequency interleaved
sample                                 16-bit I and Q
LLR, soft symbol, channel, weight      8-bit (I and Q each where complex)
partial sums                           18-bit I and Q, from 22-bit accumulators
=====================================  ==========================================

Each chip j of spread block b sits on subcarrier k = b + 48j, so the 32
chips of a block are spread 48 subcarriers apart across the whole band.
Partition p owns subcarriers 384p to 384p + 383, which is chips 8p to 8p + 7
of every block and channel groups 12p to 12p + 11.

Throughput
~~~~~~~~~~

One iteration over a full-load symbol needs 1,536 x 32 = 49,152
regeneration products and as many despreading products, or 12,288 of each
per partition. With four lanes per partition, each doing one of each per
cycle, an iteration takes 12,288 / 4 = 3,072 cycles. A symbol lasts 23,040
cycles, so six iterations take 18,432 cycles and leave 4,608 spare. The
specification accepts three to five iterations, so the slowest acceptable
iteration is 23,040 / 5 = 4,608 cycles. Iterations on different positions
follow each other with no gap, so 3,072 cycles is also the sustained rate.
The workload run of the testbench measures it.

With three lanes a slot would take 11 cycles and an iteration 4,224, still
five per symbol, but the four-user table words would then need a two-word
read window. Four lanes are built, which is the size the memory plan of the
specification fits exactly.

Size
~~~~

The statement of work estimates 24,000 cells a partition and 14,000 at the
top. Synthesis gives far more, so the planned size is the synthesized size
at RTL freeze: 43,097 standard cells a partition and 23,798 at the top. The
synthesis report also counts the SRAMs and the partition instances as
cells, which gives 43,104 and 23,808. No cell is added to reach these
figures and no function is left out to shrink them.

The partition's cells are in its lanes. The first synthesis (run r01)
counted 47,748 standard cells a partition and 27,791 at the top. The same
RTL, synthesized again with its units kept apart, puts 40,583 of the
partition's cells in the four lanes. Each lane holds 14 multipliers (four
for c h s, eight for the two halves of conj(w) e and two for the bias) and
1,672 flops, most of them in its two accumulator rings and its 16-deep
delay lines. At RTL freeze each lane also keeps its own copies of e(k) and
of the weight word, and the shift chains store alternating complements in
place of 5,334 inverters. A lane then holds about 9,000 cells and 1,845
flops, so the four lanes alone are half again the statement's estimate for
the whole partition. At the top, the reduction (four Booth multipliers and
the carry-save trees of the four-way sums), the 128-word output queue and
the soft-symbol store of the own term take 59% of the cells at RTL freeze.

The tables count standard cells by unit, with the units kept apart. The
flat synthesis of the flow optimizes across units and comes out smaller,
so its total is given below each table.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12

   * - partition unit
     - RTL of run r01
     - RTL freeze
   * - four lanes (``pic_lane``)
     - 40,583
     - 36,143
   * - soft-symbol store
     - 2,543
     - 1,518
   * - residual unit
     - 1,713
     - 1,317
   * - sample writer
     - 1,161
     - 1,159
   * - four table ports and the code register
     - 1,038
     - 1,038
   * - regeneration sum
     - 986
     - 986
   * - sequencer
     - 665
     - 655
   * - partial-sum serializer
     - 486
     - 568
   * - port registers, configuration, reset
     - 345
     - 350
   * - total, units kept apart
     - 49,520
     - 43,734
   * - flat synthesis, as built
     - 47,748
     - 43,097

.. list-table::
   :header-rows: 1
   :widths: 50 12 12

   * - top unit
     - RTL of run r01
     - RTL freeze
   * - reduction
     - 8,009
     - 6,960
   * - output queue
     - 6,582
     - 4,566
   * - soft-symbol store
     - 4,647
     - 4,311
   * - LLR buffers: write, read and address registers, arbitration
     - 2,430
     - 2,450
   * - three stream inputs
     - 2,420
     - 2,602
   * - coefficient decoder, run sequencer, position state, LLR writer, sample distributor
     - 2,682
     - 2,647
   * - soft mapper
     - 1,737
     - 1,803
   * - repeater registers beside the four partitions
     - 1,572
     - 1,572
   * - top level
     - 12
     - 12
   * - total, units kept apart
     - 30,091
     - 26,923
   * - flat synthesis, as built
     - 27,791
     - 23,798

Three lanes would drop one lane, about 8,900 cells of the flat count, and
add the two-word table window, so a partition would still hold about
34,000 cells. This figure is an estimate: the window was never written and
no synthesis at three lanes was run. Four lanes stay, since they carry six
iterations a symbol.

Processing order
----------------

A partition works block by block. For block b it visits its 8 subcarriers
(slots i = 0 to 7, local subcarrier 48i + b), and for each subcarrier the
32 users in 8 cycles, lane l taking user 4m + l in cycle m. A block takes 64
cycles.

1. Regeneration. Each lane forms c(u,k) h(u,g) s(u,b). An adder tree across
   the lanes and an accumulator over the 8 cycles give the regenerated sum
   r(k) of the slot.
2. Residual. The residual unit beside the chip buffers forms
   e(k) = y(k) - r(k) once per slot. It has a spare register stage and at
   least 200 ps of slow-corner slack, so that the late change can scale r(k)
   there without touching the lanes.
3. Despreading. Two slots (16 cycles) after its regeneration, each lane
   adds conj(w) c e into the user's 22-bit accumulator and Re(conj(w) h) into
   the user's bias accumulator. The channel words and chips of a slot wait
   in 16-deep delay lines, and the weights are read at despreading time.
   The lag covers the regeneration tail, the trip through the residual unit
   and the spare stage. A block's accumulators close in cycles 8 to 15 of the
   next block.
4. Output. The 32 pairs of partial sums of a closed block leave on the
   partial-sum bus as 64 words, which keeps the bus busy while the next
   block accumulates.

The top adds the four partials of every word, adds each user's own term
scaled by n/8, scales by the reciprocal of one minus the bias from a
32-entry table and saturates to 8-bit LLRs. The soft symbols are the tanh
of half the LLR, from a table, and zero for a user that the frame slot's
mask leaves out or in a first iteration.

Memories
--------

All 34 memories are single-port ASAP7 fakeram macros behind the wrappers
``pic_sram_256x128`` and ``pic_sram_256x64``. Read data is valid in the
cycle after the read and is registered there with no logic in front. No
read of a word that is being written is ever used.

=========  =================================  ===========================================  ========================
level      instances                          content                                      access
=========  =================================  ===========================================  ========================
partition  ``u_chipbuf0`` to ``u_chipbuf2``   8 positions x 96 words of 4 samples          one read per slot
           (256 x 128)                                                                     sample writes in the
                                                                                           other cycles
partition  ``u_chan``, ``u_weight``           h or w of 4 users and one group per word,    one read per cycle
           (256 x 64)                         96 words per frame slot, 2 frame slots       during an iteration
partition  ``u_code0``, ``u_code1``           chips of all users for two subcarriers,      one read per two slots
           (256 x 64)                         192 words, one table per frame slot
top        ``u_llrbuf0`` to ``u_llrbuf5``     8 positions x 48 blocks x 4 words of 8       one read per soft-symbol
           (256 x 128)                        users' I and Q LLRs                          word, 16 per block
=========  =================================  ===========================================  ========================

Capacity: the chip buffers hold 8 x 96 = 768 words in 3 x 256, the LLR
buffers 8 x 192 = 1,536 words in 6 x 256, and each table 192 words in 256.
The layouts are in the interface specification.

Control
-------

Everything but samples and LLRs arrives on the coefficient stream as
packets. TABLE packets write partition tables, REG packets write the two
active-user masks, and RUN packets start an iteration on a symbol position.
The top forwards every word meant for a partition unchanged, so a later
partition feature needs no change at the top. Each input stream carries a
start marker, and after reset each stream drops words until its next
marker, so that a reset in the middle of a packet, symbol or position can't
misframe what follows. The interface specification lists the outcome
wherever two requests meet on one resource.

The top paces an iteration block by block. It sends block b's 32 soft
symbols as 16 words while the partitions compute block b - 1, and only when
the 128-word output queue has room for everything in flight. The partitions
run in lockstep, so the four partial sums of a user arrive together.

Latency budgets
---------------

================================================  ======  =================================================
path                                              budget  stages
================================================  ======  =================================================
LLR read to soft symbol registered in every       6       read, SRAM output register, tanh table, repeater
partition                                                 beside the partition, partition port register,
                                                          soft-symbol store
partial sum leaving a partition to extrinsic LLR  7       repeater, four-way bias sum, reciprocal table and
out, from the user's bias word                            own-term product, despread plus own term, two
                                                          stages of reciprocal multiply and saturation,
                                                          east-edge output register
================================================  ======  =================================================

The decoder's two-frame schedule assumes these depths. Every broadcast
branch and every partial-sum bus has exactly this depth whatever its
length, which is why partition 3, pushed east by the monitor keep-out, has
no extra stage. The output budget holds while ``ext_ready`` is high.

Port budgets
------------

Every partition port meets a repeater flop of the top placed beside the
partition, so the outside share of a port path is one clock-to-output
(about 60 ps at SS), a short wire with its buffer (about 40 ps) and the
skew between the two clock trees. The outside gets 35% of the period,
285 ps, for every input and every output of the partition in ``func``,
which leaves about 180 ps for skew and over 500 ps inside for a pin-to-flop
path with no logic in it. In ``shift`` every port has 4 ns each way. The
top's ports carry the specification's delays: samples 366 ps,
coefficients 407 ps and decoder LLRs 326 ps in, 326 ps out, and 407 ps in
and 326 ps out for reset, scan enable and scan outputs.

Placed contexts
~~~~~~~~~~~~~~~

The four copies of the partition see different wires and clock arrivals at
their pins, so flat timing (``make flat-timing``) also times the boundary of
each copy on its own. A path into a copy starts at a register or input port
of the top and ends at a register of the copy, through one of its input
pins. A path out of a copy starts at one of its registers and leaves through
an output pin to a register or output port of the top. Setup is timed at SS
and hold at FF, in both modes, and each entry below gives the worst slack in
ps and the number of violating endpoints. The run writes the same table to
``contexts.txt`` in its output folder, and it fails when any entry cannot be
produced.

Flat timing reads each mode's SDC as the top's final database resolves it
(``flow/top/port_reference.tcl``), so that the ports count from the same
reference register as in the top's sign-off and timing views, one of the
top's own registers. Resolved in the flat session, the reference would be
taken among the partitions' registers as well, which are four fifths of all
and ran up to 28 ps earlier at FF in run r13. The top's input ports then
showed hold misses of up to 12.6 ps that no view of the top shows. The
30 ps of extra input hold margin that the top's stages once repaired
against, to cover that earlier reference, is gone since run r15.

The top's hold repair after the tree may use the HB delay cells, which the
dont-use list bars elsewhere. With BUFx2 alone, each sample and coefficient
input took about six buffers between pin and port register, about a
thousand in the west channel mouth, and global routing overflowed there
(run r15). With the delay cells it took 334 there and 2,072 in all.

The figures are from run r18 (release 1.0), produced by ``make
flat-timing`` on the final netlists and SPEF of that run's top and
partition, both built from a clean checkout of commit 9b48754.

========== ========== ============== ============== ============== ==============
instance   direction  func setup     func hold      shift setup    shift hold
========== ========== ============== ============== ============== ==============
u_part0    into       180.3 / 0      42.5 / 0       4904.8 / 0     42.5 / 0
u_part0    out        306.6 / 0      19.4 / 0       4430.0 / 0     19.4 / 0
u_part1    into       200.5 / 0      55.6 / 0       4906.6 / 0     55.6 / 0
u_part1    out        353.3 / 0      27.8 / 0       4427.0 / 0     27.8 / 0
u_part2    into       187.2 / 0      54.7 / 0       4905.6 / 0     54.7 / 0
u_part2    out        327.6 / 0      19.1 / 0       4423.0 / 0     19.1 / 0
u_part3    into       182.8 / 0      52.2 / 0       4906.8 / 0     52.2 / 0
u_part3    out        156.8 / 0      22.4 / 0       5668.8 / 0     22.4 / 0
========== ========== ============== ============== ============== ==============

Hold reads the same in both modes, since both count the ports from the
same reference register and hold does not depend on the period. Inside the
partitions, the worst hold path reads +4.4 ps in every copy, against
+3.7 ps for the partition alone. With the ECO partition in the four places
(same run), flat hold reads +3.5 ps in both modes.

In ``func`` every copy has 156 endpoints in and 39 to 48 out. In run r10
the least setup slack, out of ``u_part3``, was its scan output driving the
top's ``scan_out[6]`` port, and the least hold slack the sample port into
``u_part0`` (``smp_data[12]``). In ``shift`` only four or five endpoints in
each direction had constrained paths across the boundary in run r11, so the
table's shift columns did not cover the scan connections. The cause was
OpenSTA's: it passes no rising edge through an ICG cell whose SE is held at
1, so with ``scan_en`` held at its port every register behind a clock gate
went untimed in shift mode (in the partition alone, 29,486 of its 31,289
register and SRAM data pins). Since commit 5401af1 flat timing holds
``scan_en`` at the scan flops' select pins instead and leaves the clock
gates' SE pins free, so their clocks pass; whatever else ``scan_en`` drives
is then timed both ways, which only adds paths. Each session also lists the
register and SRAM data pins that have no timed path, apart from those held
constant (the select pins and one register whose input is tied), and fails
on any. On the top's tree database with the partitions of run r15, no pin
was left untimed in any session.

The same OpenSTA behaviour moved the shift mode's port reference. The shift
SDC holds ``scan_en`` at its port, so when the top's final database
resolved it, the mean clock arrival counted only the registers outside the
clock gates, and the ports counted from ``u_llr_memory.macro_address[1][1]``
instead of the func mode's soft-store register. In run r16 this gave two
shift-mode hold misses at FF from coefficient inputs (``coef_data[19]``
-1.0 ps, ``coef_data[27]`` -0.1 ps) that the same paths do not have in
func mode, whose minimum input delays are the same 0 ps. The clock tree is
the same in both modes, so since commit a768f6a the reference step reads
the shift SDC with the hold on the scan flops' select pins, as flat timing
times shift mode, and puts it back on the port before it writes the SDC.
On run r16's top both modes then counted from
``u_soft_store.g_row[29].word[13]``, and shift hold at FF read +4.4 ps
(run r17); in run r18 both count from ``u_soft_store.g_row[54].word[3]``. The sign-off command's own sessions time the registers behind
clock gates in shift mode (``signoff help closing``), and in the top's
sign-off of run r17 they took the same reference register in both modes at
each corner.

Alone, the partition takes its clock from the SDC's driving cell, whose
early delay came out 2.5 ps above its late one. In the top, one clock
buffer drives both ends of each internal path, and flat timing on the
tree database of run r15's top read the partition's worst internal hold
path (a scan link in lane 3) at -0.4 ps against +3.0 ps alone. Since
commit 11aaa38 the partition's ECO stage keeps 6 ps of hold at FF on the
extracted routes by swapping the register that launches each path under it
to a slower threshold voltage of the same footprint, where every path
through the register keeps 10 ps of setup at SS. On the routed database of
run r15 it swapped six registers and took hold from +2.7 to +4.9 ps (one
link, at 4.9 ps, could not be swapped), with no wire changed and setup
unchanged.

Clocks, reset and modes
-----------------------

There is one clock. The modes are ``func`` (814 ps) and ``shift`` (scan
shift at 100 MHz, 10 ns), with the SDC clock named ``clk`` in both. The
uncertainty is 25 ps for setup and 8 ps for hold, and the timing derates
are 5% early and late on cells and nets, and 10% on the SRAMs, whose views
are typical only.

The reset ``rst_n`` is synchronous and active low. The top registers it
twice and sends a registered copy to each partition, which pipelines its
own. Every clock gate opens while its local reset is active, because a
synchronous reset does nothing to registers whose clock is stopped.

The top's clock tree drives its own registers and the four partition
``clk`` pins, balanced against the insertion delay that the partition's
timing view gives. The SRAM clock pins hang on the register tree.

Full scan uses 8 chains. Chain i starts at ``scan_in[i]``, runs the top's
segment i and then chain i of partitions 0 to 3, and ends at
``scan_out[i]``, with a lockup latch where it crosses between levels. The
scan ports stand in the RTL at both levels. The clock gates are ASAP7 ICG
cells behind ``pic_clock_gate``, whose test enable is ``scan_en``. They gate
the lanes and accumulators between iterations, each table-write stage and
the soft-symbol store banks.

Floorplan
---------

The die is a landscape 3:2 rectangle. A top column runs north to south
through the middle, and the partitions sit in pairs on its two sides with a
channel of at most 12 um between the two of each pair. All four are copies
of one abstract, placed R0 (north-west, p0), MY (north-east, p1), MX
(south-west, p2) and R180 (south-east, p3), so that every copy has its
ports on the edge that faces the column, near the die's centre line.

The chip's thermal and process monitor needs a 30 x 30 um keep-out for
cells and for M1 to M7. It sits just east of the column, about 40 um south
of p3's north edge, below p3's pin window, so p3 is pushed east of the
column. The free area north of the keep-out holds p3's repeaters. Only the
M8 and M9 power grid crosses the keep-out.

Samples and coefficients enter on the west edge at the mouth of the west
channel and are registered there. The decoder ports sit on the east edge,
in the strip east of p1 that the keep-out frees. At each end of the column,
three LLR SRAMs stand upright, two facing a shared pin channel and the
third facing a second one, with room for their read registers and hold
buffers.

The main sizes follow from the partition's area. A placed partition holds
about 7,490 um2 of standard cells, with scan flops, port buffers and repair,
so its rows need 14,400 um2 at the specification's 52%. The seven SRAMs,
their halos, the rows lost beside them and the core margin add about
8,070 um2. The die's width is two partitions, the column, the keep-out and
6 um beside it; its height is two partitions and a channel. Both partition
sides are multiples of 0.432 and 2.16 um, so that mirrored copies keep the
same rows, sites and pin tracks.

==================================  ===================================
item                                size (run r05)
==================================  ===================================
partition                           162.432 x 140.4 um
top column                          85 um wide
channel between paired partitions   11.83 um
monitor keep-out                    30 x 30 um, 45.8 um below p3's north
                                    edge
die                                 448.74 x 299.16 um (3:2)
==================================  ===================================

The column is three upright LLR SRAMs (16.72 um each), an 18 um pin channel
shared by two of them for their read registers and hold buffers, the
14.8 um that the third faces along the column's east edge, and two 1 um
gaps.

Inside a partition the SRAMs line the outer edge along the north side (for
copy p0). The fakerams have all their pins on one side, so they stand
upright in pairs that face a shared pin channel. The chip buffers take the
outer corner with the residual unit in their channel, the code tables come
next, and the channel and weight tables, which the lanes read in every
cycle, face east into the lane area. The ports sit in a window of about
42 um at the south end of the east edge, which faces the column beside the
die's centre line, with the fixed-depth soft-symbol and partial-sum buses
nearest the centre line.

RTL freeze
----------

The RTL, the partition's outline and the die's outline are frozen. The RTL
is that of commit f766cf5, unchanged since. Later RTL changes need a reason
from a report, a review or a failing test, and the late change goes in as an
ECO on the frozen layout.

=====================================  ==========================================  ================
item                                   value                                       source
=====================================  ==========================================  ================
partition outline                      162.432 x 140.4 um, 22,805 um2               die_area_um2, r08
partition core (0.54 um margin)        161.352 x 139.32 um, 22,480 um2              core_area_um2, r08
seven SRAMs with their 2 um halos      8,071 um2                                   own check, r08
rows for standard cells                14,409 um2                                  own check, r08
standard cells at placement            7,489 um2, 52.0% of the rows                 own check, r08
die outline (3:2)                      448.74 x 299.16 um, 134,245 um2              die_area_um2, r09
top core                               132,630 um2                                 core_area_um2, r09
four partitions                        91,222 um2, 68% of the die
=====================================  ==========================================  ================

The partition's size follows from its cells. Placed with scan flops, port
buffers and timing repair, they take about 7,500 um2, and at the
specification's 52% the rows must hold 14,400 um2. The seven SRAMs and
their halos take 8,071 um2, and the 0.54 um core margin the rest of the
22,805 um2. The sides are then chosen as multiples of 0.432 and 2.16 um, as
the floorplan section says. Clock tree, hold buffers and fill raise the
routed partition to about 59% of its rows, which the 52% target does not
count.

The die's height is two partitions, the 11.83 um channel between them and
the core margins (299.16 um), and its width is 1.5 times that. The width
holds two partitions (324.86 um), the 85 um column, the keep-out and the
room beside it.

Power
-----

The partition's grid uses M1 to M6 and exposes its supplies as M6 pins. The
top routes signals on M1 to M7 and carries power on M8 and M9, joined to
the partition pins by stacked vias. The static IR budget of 3% per rail is
shared as 0.6% inside a partition and 2.4% at the top, since the drops of
the two levels add.

For IR analysis each 256 x 64 memory counts as 4 mW and each 256 x 128 as
7 mW. The 34 memories then draw 6 x 7 + 4 x (3 x 7 + 4 x 4) = 190 mW. The
top's grid is fed at supply points under each bump, on a 36 um grid per
rail with the two rails offset by half a pitch, and has wider M9 straps
over the SRAM clusters. Each partition gets its own M7 and M8 straps from
the top, because the core mesh keeps out of a macro grid that stacks
straight from M6 to M9. With 640 mW in all (the SRAMs, 100 mW of cells per
partition and 50 mW at the top), static IR at TT reads 2.11% on VDD and
2.13% on VSS against the top's 2.4% (run r05).

Late change
-----------

After sign-off the algorithm team will ask for partial cancellation: a
factor n/8 (n = 4 to 8) scales the regenerated sum before subtraction, set
per iteration by the RUN's factor field f, with n = 8 - min(f, 4). The
change goes into the partition's residual unit as an ECO. The partition's
outline and pins and the whole top stay unchanged. The frozen design is
ready for it:

- the RUN reaches the partition unchanged, so f is already in the
  partition's configuration port register, listed as an unread input;
- the top already scales the own term by n/8, so that the extrinsic LLR
  leaves out the decoder's own prior once the partition subtracts n/8 of
  the sum (f = 0 gives full cancellation in both designs);
- the residual loop has a spare register stage, at least 200 ps of slack at
  the slow corner and free placement room beside the chip buffers.

Partial cancellation in the ECO design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

What follows describes the ECO design only. The frozen RTL, the model's
frozen behaviour, the frozen cases and the testbench stay exactly as they
are. The RTL change is a patch in ``eco/`` that make applies to a copy of the
frozen sources, and the interface specification gives what it changes at
the ports (section Cancellation factor, ECO design only).

The residual unit scales the regenerated sum in its spare stage. It takes
x = r >>> 7, the value that the frozen design subtracts, and forms
rs = (n x) >>> 3 from two shifted copies of x:

=====  ========  =============
n      f         n x
=====  ========  =============
8      0         8x
7      1         8x - x
6      2         4x + 2x
5      3         4x + x
4      4 to 7    4x
=====  ========  =============

That is one 18-bit adder per part, with a two-way select in front of one
input and a four-way select in front of the other, and -x taken as the
inverse of x with a carry in. Both shifts round towards minus infinity, so
n = 8 gives the frozen rs = r >>> 7 bit for bit, and for smaller n the
result is at most one below floor(n r / 1024). The design cuts r to x before the
multiply because the frozen partition keeps only bits 21 to 7 of the sum at
the residual unit, so the ECO needs no new wires from the lanes. The
reference model uses the same rule.

A RUN reaches the partitions once the previous iteration has sent its last
soft symbols, while that iteration's last block is still in the lanes, so
the factor needs two registers per partition:

===================  =====================  ==============================================
register             unit                   loaded
===================  =====================  ==============================================
``run_factor[2:0]``  configuration decoder  with every RUN (kind 4), from f in
                                            ``cfg_data[7:5]``
``factor[2:0]``      residual unit          from ``run_factor`` when slot 0 of block 0 of
                                            an iteration ends, with its regenerated sum
===================  =====================  ==============================================

Both hold the adder's selects (8x or 4x, and 0, x, 2x or -x) rather than
f. Slot 0 of a block ends in the cycle in which the sequencer starts its
despreading counter, 28 cycles after the block is accepted. Blocks are
accepted at least 64 cycles apart, so the previous iteration's last slot
has left the scaling stage by then, and the next RUN can't arrive before 47
more blocks have been accepted. Neither register has a reset, because every iteration
loads its own factor before its first slot is scaled.

The ECO reads the port register of ``cfg_data[7:5]``, which the frozen
partition already holds for table words, so no pin, port register or top
signal changes. Synthesis of the whole partition with the flow's script
gives the following (estimates before placement, on the frozen sources and
on the patched copy):

=====================================  ============  ============
item                                   frozen        ECO
=====================================  ============  ============
cells                                  43,104        43,426
flops                                  10,193        10,199
standard-cell area                     13,512.8 um2  13,552.1 um2
scaling stage, worst arrival at SS     no logic      489 ps
=====================================  ============  ============

The added cells are the two adders with their selects, mapped with the
flow's Kogge-Stone carry trees, and the two factor registers. The residual
unit synthesized alone grows by 446 cells and 48 um2, so the floorplan
leaves room for about 450 cells beside the chip buffers. The arrival comes from OpenSTA on
that netlist with ideal clocks and no wires, from the ``factor`` register
through the selects and the adder to ``scaled``. It leaves 309 ps of the
period before uncertainty, derates and wires, so the stage is expected to
keep the 200 ps that the frozen plan set aside.

On the routed partition (run r12) the stage kept less than that. The
frozen tree clocks ``sum_real_q`` and ``sum_imag_q`` about 56 ps after
``scaled`` at SS, since the frozen stage had no logic to time, and the
wires of the 365 added cells cost about 30 ps more than the global routes
showed. The stage met timing with +12.0 ps at SS after two of its cells
moved to SLVT, and it is the partition's worst path.
In run r18 (release 1.0) the ECO added 372 cells, the ECO partition read
+18.1 ps of setup at SS, and the threshold-voltage stage swapped none.

The ECO has its own make targets in ``eco/eco.mk``. They build the copy
under ``build/eco`` with the case folder of the frozen design, in which the
ECO cases of ``tests/cases_eco`` take the place of those of the same name.
The ECO runs are the frozen runs followed by those of ``eco/runs.txt``.

=====================  ==================================================================
target                 result
=====================  ==================================================================
``eco-rtl``            the patched copy; fails when a patch does not apply exactly
``eco-bench``          every ECO run, bit-exact against the model, ``N passed, M failed``
``eco-cases``          ``tests/cases_eco`` from the model with ``--eco``
``eco-cases-check``    the ECO cases are what the model writes, and every other frozen
                       case gives the same words on the ECO design
``eco-targets``        both latency budgets over every ECO run, the four-state reset
                       simulation and the sustained iteration of the workload run
=====================  ==================================================================

The ECO cases are these. ``factor`` is the frozen case with the ECO's
expected outputs (n = 4, 6 and 4 after a first iteration, with a few
samples clipped so that the residual reaches both limits). ``factor_sweep``
runs twelve iterations back to back on four positions in both frame slots,
with n = 7, 4, 6, 8, 5, 4, 6 and 4 after the first iterations, so that n
changes at every boundary and every RUN but the first reaches the
partitions while the previous iteration is still in flight, behind a partition register write
whose bits 7 to 5 look like another factor. ``factor_reset`` resets the
block early in an iteration with n = 5, then offers the remaining decoder
words of a cut position in the first cycle after reset and runs two
positions with n = 4 and 6. Both run a second time with stalls, and so does
``factor``.

Verification
------------

The reference model (``model/pic_model.py``) came before the RTL and
writes the testbench's stimulus and expected outputs into
``tests/cases/``. The self-checking testbench (``tb/herderite_pic_tb.sv``)
was written from the interface specification and compares every extrinsic
word bit for bit with the model. Its runs are listed in the README.
Assertions in the RTL time the two latency budgets and the residual
ahead of its first despread product.
