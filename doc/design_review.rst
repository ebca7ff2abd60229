Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and got only the requirements and the plan. Each worked concrete cases
through it and reported the faults that they could show. A second review of
the plan added cases D1 to D4. The table gives each failing case, the fix
that went into the plan or the interface specification, and the test or run
that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 8 40 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Users 28 to 31 of a slot are regenerated in its last cycle, so the
       residual is complete several cycles after the slot. Despreading one
       slot later would use a residual that does not exist yet.
     - Despreading two slots (16 cycles) after regeneration, channel words
       and chips in 16-deep delay lines, weights read at despreading time,
       a spare stage in the residual loop.
     - Every run bit-exact against the model; RTL assertion that each
       residual is registered before its first despread product.
   * - R2
     - high
     - With n = 4, one user, perfect prior and no noise, a top that adds
       B s back gives 1.5 B x, so half the decoder's prior returns in the
       extrinsic LLR. The top must not change at the late change.
     - The frozen top scales the own term by n/8 with n = 8 - min(f, 4)
       from the RUN's factor field; f = 0 is full cancellation in both
       designs.
     - ``factor`` run against the frozen model; the model's own test of the
       partial-cancellation case in both designs.
   * - R3
     - high
     - One LLR read of 8 users feeds four soft-symbol words, so words 2 to
       4 reach the partitions' stores at cycles 6 to 8, over the budget.
     - One LLR read for each soft-symbol word, 16 reads per block.
     - RTL assertions on the broadcast depth at the top and on the store
       write in the partition (6 cycles from read to store).
   * - R4
     - medium
     - Three lanes with four-user table words would need two reads of a
       single-port SRAM in one cycle.
     - Three lanes would use a two-word window and 11-cycle slots. Four lanes
       are built, since they fit the memory plan exactly.
     - Synthesis at four lanes only (run r01 and RTL freeze). No three-lane
       RTL was written or synthesized, so the three-lane size in the
       specification (section Size) is an estimate.
   * - R5
     - medium
     - The extrinsic path took exactly 7 cycles with a reciprocal multiply
       and saturation in one stage, and with two users per output word the
       first user left at 9 cycles.
     - One user per output word, the multiply over two stages, the output
       register is the head of the queue, and the count starts at the bias
       word.
     - RTL assertion (7 cycles while ``ext_ready`` is high and the queue is
       empty); placed timing of the reduction stages.
   * - R6
     - medium
     - A RUN for a later iteration arrives while the decoder is still
       writing the position, so later blocks use stale priors. With 20
       users, stale words of departed users are regenerated.
     - Decoder words are counted per position, and a non-first RUN waits
       for all 384. An active-user mask per frame slot zeroes inactive
       users' soft symbols.
     - ``conflicts`` (RUN before the position is complete) and ``partial``
       (20 users), bit-exact against the model.
   * - R7
     - high
     - A reset in the middle of a table packet makes the next data word
       read as a header, and samples and LLRs restart in mid-symbol.
     - Start markers on every input stream and tags on the output. After
       reset each input drops words until its next marker.
     - ``reset_coef``, ``reset_smp`` and ``reset_llr``, each with an access
       in the first cycle after reset.
   * - R8
     - medium
     - From a random start with a lane gate's enable low, the synchronous
       reset never clocks the lanes, and stale valid bits put extra words on
       the partial-sum bus.
     - Every clock gate's enable is ORed with its local reset.
     - Four-state simulation of control outputs after reset; gate-level
       simulation from random starts at sign-off.
   * - R9
     - medium
     - A keep-out just south of the centre line faces p3's pin window and
       leaves a 6 um slot for about 205 port nets and their repeaters.
     - The keep-out sits about 40 um south of p3's north edge, below the
       pin window, with p3's repeaters north of it.
     - Floorplan check of keep-out against pin windows; placed timing of
       p3's broadcast branch and partial-sum bus.
   * - R10
     - medium
     - Three upright LLR SRAMs in a 64 um column leave 13.8 um for halos,
       escape channels, read registers and hold buffers.
     - At each end two SRAMs face a shared pin channel and the third faces a
       second one, in a column of about 85 um.
     - Top floorplan and global route of the column ends, recorded in runs/.
   * - R11
     - medium
     - The SRAMs alone draw 190 mW. With single feed points the top's share
       of the IR budget would not close.
     - Supply points spread under each bump at 40 um or less per rail,
       wider M9 straps over the SRAM clusters, 0.6% partition and 2.4% top.
     - Static IR on the first top floorplan, recorded in runs/.
   * - D1
     - high
     - A mask write for the next frame arrives right after a last-iteration
       RUN and would change the running iteration at block 5, so a departed
       user's interference is no longer cancelled.
     - Each RUN takes a copy of its frame slot's mask when it starts, and
       the iteration uses that copy throughout.
     - ``conflicts`` (mask write and TABLE packet right after a RUN).
   * - D2
     - high
     - With ready registered at both ends of a partition port, a refused
       word has already been dropped by the sender, or an accepted one is
       sent twice.
     - The partition accepts one word per cycle on ``smp_*`` and ``cfg_*``
       whenever it is out of reset, so its ready falls only in reset, and
       the top sends no table word while an iteration is in flight.
     - ``stalls`` runs and every other run bit-exact against the model.
   * - D3
     - high
     - After a reset in the middle of a first iteration, the next packet is
       that position's second-iteration RUN, which waits forever for decoder
       words and blocks the stream.
     - A non-first RUN on a position with no first iteration since reset or
       release is dropped.
     - ``recovery``.
   * - D4
     - medium
     - Sample markers do not say which position a symbol belongs to, and
       output markers do not say which block, so both streams stay offset
       after a reset.
     - The sample marker carries the position, and every output word
       carries its user, block and position, with a flag on the first word
       of an iteration.
     - ``reset_smp``, ``markers``.
