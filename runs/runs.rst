Runs
====

One row per run that decided something. WNS and TNS are setup at SS; hold
is at FF. A dash means the stage that gives the figure was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS ps
     - TNS ps
     - hold ps
     - overflow
     - DRC
     - area
   * - r01
     - 9c7b19f
     - both
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 47,755 and 27,801 cells
   * - r02
     - 9c7b19f
     - pic_partition
     - placement, ideal clock
     - -13.4
     - -237
     - -
     - -
     - -
     - 8,231 um2 cells, 52.0%
   * - r03
     - f07225d
     - pic_partition
     - placement, ideal clock
     - +9.4
     - 0
     - -
     - -
     - -
     - 47.3% in the old outline
   * - r04
     - f07225d
     - herderite_pic
     - placement and global route
     - -80
     - -1,275
     - +12 (SS)
     - 0
     - -
     - die 470.61 x 313.74 um
   * - r05
     - d6ac0ce
     - herderite_pic
     - placement and global route
     - -29.9
     - -414
     - +12.3 (SS)
     - 0
     - -
     - die 448.74 x 299.16 um
   * - r06
     - f81beca
     - pic_partition
     - detailed route, GDS and views
     - +10.2
     - 0
     - +6.6
     - 0
     - 2 router markers
     - 162.432 x 140.4 um
   * - r07
     - c625779
     - pic_partition
     - GDS, views and a whole sign-off run
     - +20.9
     - 0
     - +8.1
     - 0
     - 2 router markers
     - 8,533 um2 cells
   * - r08
     - 7bf0c6c, 8e64b22
     - pic_partition
     - GDS, ECO, views, whole sign-off: PASS
     - +23.0
     - 0
     - +5.0
     - 0
     - 0
     - 8,523 um2 cells
   * - r09
     - c840d8f
     - herderite_pic
     - GDS, whole sign-off: FAIL
     - -12.3 (sign-off)
     - -23.0 (sign-off)
     - -8.0 (sign-off)
     - 0
     - 0 router markers
     - 5,785 um2 cells, die 448.74 x 299.16 um
   * - r10
     - d46383e, 3f3e294
     - herderite_pic
     - rebuilt on r08's partition, GDS, whole sign-off: FAIL (stale pending rows), slack and clocks open
     - -11.8 (sign-off)
     - -23.4 (sign-off)
     - +1.2 (sign-off)
     - 0
     - 0 in 270 windows
     - 5,849 um2 cells, die 448.74 x 299.16 um
   * - r11
     - 96eae95, b004393
     - herderite_pic
     - tree balanced, ECO stage, GDS, whole sign-off: PASS
     - 0.0 (sign-off)
     - 0 (sign-off)
     - +8.3 (sign-off)
     - 0
     - 0 in 270 windows
     - 5,502 um2 cells, die 448.74 x 299.16 um
   * - r12
     - 02ad657 and the next
     - pic_partition ECO, herderite_pic ECO
     - physical ECO of the late change on r08's routed partition, whole sign-off of both levels: PASS
     - +12.0 (partition, sign-off)
     - 0 (sign-off)
     - +4.7 (partition, sign-off)
     - 0
     - 0
     - 365 cells added, 8,562 um2 partition cells
   * - r13
     - 572611e, e037231
     - both
     - clean-checkout make signoff: DRT-1231 in the partition's ECO stage (fixed, resumed), partition sign-off FAIL on one port register's slew (453 ps), top sign-off FAIL on levels and record, flat hold -12.6 ps at input ports
     - +23.4 (partition, final stage)
     - -
     - +4.8 (partition, final stage)
     - -
     - -
     - -
   * - r14
     - a114bba; then the next commit for the partition build
     - both
     - release attempt: partition ECO stage failed (DRT-1231, 4 attempts), no top; partition build on 3e5c498: sign-off FAIL on record only
     - +13.0 (partition, sign-off)
     - -
     - +2.2 (partition, sign-off)
     - -
     - -
     - -
   * - r15
     - 3d0b84e (partition), 7e7c42a to 558f59c (top)
     - both
     - release build: partition SIGNOFF PASS recorded and released (28 checks); top CTS rebuilt with HB hold cells after the west mouth overflowed global routing
     - +10.8 (partition, sign-off)
     - 0
     - +2.7 (partition, sign-off)
     - 17 (top, with the region adjustment)
     - 0 (partition)
     - 8,534.7 um2 partition cells
   * - r16
     - 1d586a9 (stages), 5401af1 (flat timing)
     - both
     - clean make signoff --record: partition SIGNOFF PASS recorded (28 checks); flat timing FAIL (shift hold -1.0 ps at 2 input ports); top routed clean, ECO stage to setup 0.0 and hold +5.5 / +9.5 ps; ECO design layout still routing after DRT-1231; hold swaps of 11aaa38 tried on a copy of the routed partition (+3.8 ps)
     - +10.9 (partition, sign-off)
     - 0
     - +1.9 (partition, sign-off)
     - 0
     - 0
     - 8,534.7 um2 partition cells; 105,149 um2 top design area
   * - r17
     - a768f6a and 43c73a9 on r16's build of 1d586a9
     - both
     - make signoff --record: partition SIGNOFF PASS recorded (28 checks, hold swaps of 11aaa38); top SIGNOFF FAIL on 2 slew pins, then with the slew ECO of 43c73a9 SIGNOFF PASS recorded (28 checks); --release PASS at both levels (28 and 29 checks); flat timing PASS in both modes with the shift port reference of a768f6a; ECO design layout routed clean in its fourth route attempt after three DRT-1231 stops (setup +13.7, hold +2.8 ps on its extracted routes)
     - +10.9 (partition), 0.0 (top), sign-off
     - 0
     - +3.8 (partition), +9.5 (top), sign-off
     - 0
     - 0
     - 8,534.7 um2 partition cells; 105,149 um2 top design area
   * - r18
     - 9b48754, clean checkout
     - both designs, all four levels
     - release 1.0: make signoff --record from an empty build/ (3 h 48 min), SIGNOFF PASS at pic_partition (27 checks, lock not applicable), herderite_pic (29), pic_partition_eco (29) and herderite_pic_eco (30), then --release at each; flat timing, both scan flushes and every own check PASS for both designs; ECO design layout routed in one attempt with the crossing scan-enable nets freed (57 min for the stage)
     - +15.2 (partition), +18.1 (ECO partition), 0.0 (top), sign-off
     - 0
     - +3.7 (partition), +2.8 (ECO partition), +5.3 (top), sign-off
     - 0
     - 0
     - 8,534.7 um2 partition cells; 105,180 um2 top design area
   * - r19
     - cf72c70 against r18; 003fa6c twice
     - partition
     - where two builds of one commit part: the tree stage's optimize_mirroring (DPL-0020 20,957 against 20,956 mirrored); removed in 003fa6c, after which two partition builds side by side gave the same checksums at every stage to the views (GDS and SPEF dates aside)
     - +5.9 (partition, ECO stage)
     - 0
     - +2.4 (partition, ECO stage)
     - 0
     - 0
     - -
   * - r20
     - 7b71455, clean checkout
     - both designs, all four levels
     - release 1.1 build: make signoff --record, then --release; pic_partition SIGNOFF PASS (28, then 29 with --release), pic_partition_eco PASS (29, then 30; 364 cells added, new registers on chain 4); herderite_pic SIGNOFF FAIL on clocks (slew 94.9 ps at TT at rst_n_edge/CLK, limit 60); flat timing FAIL (func setup -1.1 ps on one input path); scan flushes and own target checks PASS; top rebuilt on the same partition views the same through its tree stage
     - +5.9 (partition), +5.9 (ECO partition), 0.0 (top), sign-off
     - 0
     - +2.4 (partition), +2.3 (ECO partition), +4.8 (top), sign-off
     - 0
     - 0
     - 8,536.0 um2 partition cells; 30,071 top cells placed
