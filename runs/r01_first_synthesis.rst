r01: first synthesis of both levels
===================================

Commit 9c7b19f (RTL of 654d8c1), ``make partition-synth top-synth``,
ASAP7 LVT, RVT and SLVT at SS, Kogge-Stone carry trees, ABC at 814 ps.

=================  ======  ======  =============  ==========
level              cells   flops   cell area um2  estimate
=================  ======  ======  =============  ==========
pic_partition      47,755  9,485   13,552         24,000
herderite_pic      27,801  7,502   12,500         14,000
=================  ======  ======  =============  ==========

The partition area includes its seven SRAMs (6,880 um2), so its standard
cells take about 6,500 um2. Both levels come out at about twice the
estimate of the statement of work, and within the planned sizes of the
sign-off limits (48,000 and 28,000 cells, with synthesis allowed 1.5 times
that).

The partition's size is in its lanes. Each lane holds 14 multipliers (four
for c h s, four for conj(w) e in two halves each, two for the bias) and
about 1,500 flops, mostly the two 8-deep accumulator rings of 22-bit I and
Q and the 16-deep delay lines. The top's size is in the reduction (four
multipliers, about 5,900 cells), the 128-word output queue (4,600) and the
soft-symbol store for the own term (4,300).

Lanes (R4). The RTL is built for four lanes only. Three lanes would need
the two-word table window and 11-cycle slots, which the RTL does not have, so
no synthesis at three lanes was run. Scaling the lane share (about 6,700
cells a lane) gives roughly 41,000 cells at three lanes, further from the
estimate of 24,000 than the ratio suggests, because the tables, buffers
and control do not shrink. This is an estimate, not a run. Four lanes are
built, since they fit the memory plan exactly and give 3,072 cycles per
iteration.
