r19: where two builds of one commit part, and builds that repeat
================================================================

Two builds of release 1.0's commit had given two layouts: the README's
run r18 and a clean build of commit cf72c70 on another machine of the same
kind, whose top missed the ``record`` check (wire length 326,952 um against
334,252 um recorded). Run r13 had already seen the partition's detailed
placement come out 0.2 um of HPWL apart from run r08's, in the line that
``optimize_mirroring`` prints (``DPL-0022``). This run looked for the
first stage at which two builds part, on this machine, by comparing what
each stage writes by its content.

All builds below ran on one machine (15 cores, 47 GB), each from a clone of
its own with an empty ``build/``, with the thread counts that each stage's
script pins (4 up to placement, 8 for the partition's scan, tree and route
stages).

A third build of commit cf72c70 against run r18's
--------------------------------------------------

Run r18's build folder was still at hand. A clone of cf72c70 (``rep1``) ran
``make partition-cts`` from 06:59 UTC on 24 December, and each stage's
output was compared with r18's by ``sha256sum``:

========================  =============================================
output                    rep1 against r18
========================  =============================================
``1_synth.v``             the same
``2_floorplan.odb``       the same
``3_pdn.odb``             the same
``4_1_global_place.odb``  the same
``4_place.odb``, ``.def`` differ: four cells in other orientations
``4_scan.odb``            the same again
``5_cts.odb``             differ
========================  =============================================

The placement stage's DEF differs in four lines, the orientations of
``_48221_``, ``_48222_`` and two ``ring_imag`` flops (``FS`` against
``S``, ``FN`` against ``N``). The scan stage's detailed placement sets
every cell to its row's orientation again, so its database is the same
in both builds. The tree stage ends with ``optimize_mirroring`` after its
last legalization, and there the two builds part for good::

    rep1  [INFO DPL-0020] Mirrored 20957 instances
    r18   [INFO DPL-0020] Mirrored 20956 instances
    rep1  [INFO DPL-0022] HPWL after           222312.2 u
    r18   [INFO DPL-0022] HPWL after           222311.6 u

Every later stage reads that database, so the route, the partition's
views and the whole top follow from it.

Cause
-----

In OpenROAD's detailed placer (``src/dpl/src/OptMirror.cpp`` in the public
source; the binary here reports version 26Q2), ``optimize_mirroring`` puts
a box for every net into an ``std::unordered_map`` keyed by the net's
pointer, copies the map's entries into a list in the map's order, and
sorts that list by HPWL with ``std::ranges::sort``, which is not stable. It
then tries the cells on the nets' edges in that order and keeps each flip
that does not lengthen the nets, so each decision depends on those taken
before. The map's order follows the nets' addresses in memory, which
change from run to run, and so does the order of nets with equal HPWL and,
with it, which cells end up mirrored. The difference is one of the run,
not of the machine: rep1 and r18 ran on this machine.

Fix
---

Commit 003fa6c takes ``optimize_mirroring`` out of the four stages that
called it (the placement and tree stages of both levels). It gave 2.6% of
HPWL at the partition's tree stage (228,156 um to 222,312 um). Each later
legalization sets the cells it places to their row's orientation again
(seen at the scan stage above), and the route stage legalizes after its
repairs, so much of that gain did not reach the routes in any case. No
other stage of the partition was found to depend on the run: the
comparison below covers all of them.

The same commit ends each stage's log with a checksum of each output that
the stage wrote (``flow/scripts/checksums.sh``: the target and the
databases, netlists, parasitics, constraints, views and reports beside it
that share its name), and ``flow/scripts/compare_builds.sh BUILD_A
BUILD_B`` compares two builds by those lines.

Two builds of commit 003fa6c
----------------------------

Two clones of 003fa6c, A and B, ran ``make -j2 partition-final
partition-views`` side by side from 07:05 UTC. Both ended at 08:01. Their
logs' checksums::

    30 outputs the same, 3 differ, 2 in one build only

The 30 are every database, DEF, netlist, view and report of the partition
from synthesis to its three Liberty views; the two found in one build
only are build A's first ECO outputs, which had begun there. The three that
differ are the GDS and the two SPEF files, and only in dates: the SPEF
files differ in their ``*DATE`` line alone, and the GDS files in the dates
of their library and cell headers (724 bytes). Commit 449a8dc writes the GDS
without dates (KLayout's ``gds2_write_timestamps`` off; the stream of one
DEF written twice gave one file), and the SPEF checksum leaves the
``*DATE`` line out.

The partition of A and B against r18's, from their ECO stage (the last
before the final one)::

    A, B  [INFO FLW-0040] SS setup WNS 5.9 TNS 0.0, hold WNS 14.6 TNS 0.0 ps
    A, B  [INFO FLW-0040] FF setup WNS 303.7 TNS 0.0, hold WNS 2.4 TNS 0.0 ps
    r18   [INFO FLW-0040] SS setup WNS 15.2 TNS 0.0, hold WNS 15.1 TNS 0.0 ps
    r18   [INFO FLW-0040] FF setup WNS 310.7 TNS 0.0, hold WNS 3.7 TNS 0.0 ps

What this run does not show
---------------------------

- The top was not built twice here: two partition routes side by side took
  18.9 GB each, and a third session in parallel, the ECO trial on r18's
  partition, was stopped by the kernel for want of memory at 07:28. The
  top's repeat rests on the release build of 1.1 and its second build.
- The other machine's build could not be read from here, so whether the
  machine adds a difference of its own is not shown. The difference found
  here arises between two runs on one machine; a layout that parts at the
  partition's tree stage can give other partition figures (that build had
  setup +10.8 ps and hold +4.9 ps) and, through the partition's clock
  latency in its views, another tree at the top, but that this is what
  happened there is not shown.
