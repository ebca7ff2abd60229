r20: release 1.1, make signoff from a clean checkout
====================================================

Commit 7b71455 was cloned into a folder of its own under ``/var/cache``,
with ``build/`` an empty folder beside it and the locked limits where the
sign-off command finds them, and ``make -j3 signoff SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` started there at 14:25 UTC on 24 December. As
each level's ``--record`` run passed, ``signoff run CONFIG -j 8 --release
--out build/signoff/release_LEVEL`` ran on the same build, taking turns
with the recording runs. Every stage of the build is that of commit
7b71455, which has the flow of commit 5ada27f; the later commits of release
1.1 change documents, run records and the build comparison scripts only.

A first try at this release, a clean build of commit 449a8dc (the same
stage scripts), ran on 24 December on a machine of the same kind until that
machine stopped, with the top's final stage under way. Its build and logs
were lost with the machine; the figures of it that are quoted below were
noted while it ran.

The partition
-------------

The partition rebuilt from the RTL in 47 minutes (14:25 to 15:13 UTC, with
its three views), detailed routing taking 27 min 53 s of it on 12 threads
with a peak of 20.1 GB. Its ECO stage swapped eleven registers to a slower
threshold voltage for the hold margin of the placed contexts::

    [INFO FLW-0040] SS setup WNS 5.9 TNS 0.0, hold WNS 14.6 TNS 0.0 ps
    [INFO FLW-0040] FF setup WNS 303.7 TNS 0.0, hold WNS 2.4 TNS 0.0 ps
    [INFO FLW-0073] 11 registers swapped to a slower threshold voltage for hold in the placed contexts
    [INFO FLW-0074] left under the margin: u_chan_port.ram_address[3]$_DFF_P_/SI 2.4 ps

Sign-off with ``--record`` (``build/signoff/pic_partition``)::

    SIGNOFF PASS pic_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and with ``--release`` (``build/signoff/release_partition``)::

    SIGNOFF PASS pic_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +5.9 ps at SS, hold +2.4 ps at FF, 55,651 placed cells,
253,259 um of wire and 0.39% of static IR drop: the figures of the first
try, to the digit.

The ECO design's partition
--------------------------

The ECO design's layout stage began at 15:13 on the partition's routed
database. Its six new registers became scan flops on the clock leaves that
they take, and joined chain 4 where they add least wire::

    [INFO FLW-0134] chain 4 cut between u_code1_port.ram_data\[17\]$_DFF_P_ and g_lane\[0\].u_lane.channel_delay\[0\]\[35\]$_DFF_P_ (positions 963 and 964 of 1274); 6 new registers in, 56.3 um of wire added
    [INFO FLW-0082] 364 cells added, 0 frozen cells resized and 0 moved, 450 nets to route
    [INFO FLW-0138] new scan links: worst hold slack 21.5 ps at FF (6 ps aimed at)
    [INFO FLW-0125] 247 of 318 scan-enable nets cross the 1673 nets to route and are routed afresh
    [INFO FLW-0059] ECO routed in 1 attempts

(the positions count from 0: the new flops are positions 965 to 970 of
1,280, counted from 1, in the chain list). Detailed routing took 59 min 17 s
with a peak of 18.4 GB, beside the top's route. The threshold-voltage stage
moved 11 ECO cells to SLVT, and the final stage read::

    [INFO FLW-0040] SS setup WNS 5.9 TNS 0.0, hold WNS 16.5 TNS 0.0 ps
    [INFO FLW-0040] FF setup WNS 306.6 TNS 0.0, hold WNS 2.3 TNS 0.0 ps

The new links on the extracted routes (``reports/6_final_scan_links.rpt``,
shift mode, worst of SS and FF)::

    scan input (shift mode, worst of SS and FF)                setup (ps)     hold (ps)
    u_residual.factor[2]$_DFFE_PP_                                 9819.4           15.0
    u_residual.factor[1]$_DFFE_PP_                                 9857.0           36.2
    u_residual.factor[0]$_DFFE_PP_                                 9850.1           38.8
    u_config.run_factor[2]$_DFFE_PP_                               9791.1           28.1
    u_config.run_factor[0]$_DFFE_PP_                               9870.3           20.7
    u_config.run_factor[1]$_DFFE_PP_                               9828.9           35.5
    g_lane[0].u_lane.channel_delay[0][35]$_DFF_P_                  9796.5            2.5
    worst: setup 9791.1 ps, hold 2.5 ps, on 7 links

The last link, into the frozen flop after the six, has 2.5 ps of hold at
FF, under the 6 ps aimed at for the placed contexts: the layout stage's
estimate on global routes gave it 24.1 ps (capture clock 9.7 ps before
the launch clock at FF), and where the two figures part was not traced in
this run. It meets
hold in the partition's sign-off and in flat timing (below), and it is
listed as open in the README. Shift setup has nearly the whole 10 ns shift
period, as in the frozen chains.

The bad inputs of the flush (``make eco-scan-bad-inputs``) both failed, each
for its own reason::

    PASS the flush fails on the chain list without the new registers: scan chains: build/pic_partition_eco/scan_bad/without_new.txt lists 10193 flops (10193 distinct), and pic_partition has 10199 scan flops
    PASS the flush fails on the netlist with two new links swapped: 443 mismatches on 1 links

Sign-off with ``--record`` (``build/signoff/pic_partition_eco``) and with
``--release`` (``build/signoff/release_partition_eco``)::

    SIGNOFF PASS pic_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pic_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``frozen`` (the cut link and the six registers are its exceptions),
``equiv`` (the ECO netlist in functional mode) and the ECO's goals among
the passed checks: 364 cells added, none removed, resized or moved; setup
+5.9 ps, hold +2.3 ps, 56,015 placed cells, 260,623 um of wire. The first
try's ECO partition gave the same cut, 364 cells, one route attempt and
+5.9 ps and +2.3 ps. Its first ``--record`` run there had failed
``frozen``, because the [frozen] exceptions named the cut link, which the
command matches against changed cells only
(``frozen.except names that match no change: g_lane[0].u_lane.channel_delay[0][35]$_DFF_P_``);
commit 5ada27f moved the link's name from the exceptions to their reason,
and the run passed.

The top
-------

The top's floorplan began at 15:13, when the partition's views were
written, and its tree stage ended at 15:30::

    [INFO FLW-0061] 11 tree buffers drive registers spread over 30 um, and were split
    [INFO FLW-0074] 41 repeaters on tree wires longer than 60 um
    [INFO FLW-0063] 1 tree nodes drive registers beside other nodes, and gave them a leaf buffer
    [INFO FLW-0062] 876 leaves from 504.0 to 617.3 ps at SS
    [INFO FLW-0065] 876 leaves now from 609.7 to 640.6 ps at SS
    [INFO FLW-0072] scan links between clock leaves: 5479 before, 1093 after
    [INFO FLW-0034] partition pins clocked at 355.2 ps through 5 delay stages, target 344.0 ps (registers at 626.0, partition 282.0)

Detailed routing took 1 h 26 min on 12 threads (peak 20.3 GB), beside the
ECO partition's route, and ended at 17:09. The ECO stage on the extracted
routes changed 22 cells and routed 53 nets again; three of its four route
attempts stopped on DRT-1231 at a scan-enable pin, and the fourth, the
last that the stage allows, routed clean::

    [INFO FLW-0097] 19 setup endpoints under 5 ps at SS, 1 hold endpoints under 1 ps at FF, 0 pins over the slew limit at SS
    [INFO FLW-0100] 22 cells new or resized, 53 nets to route again
    [ERROR DRT-1231] Pin u_output_queue.read_pointer\[2\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin u_coef_input.g_entry\[2\].word\[5\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_port2.part_smp_data\[28\]$_DFF_P_/SE does not have access point
    [INFO FLW-0094] ECO route: 0 routing violations, 0 nets without wires, 0 antenna violations
    [INFO FLW-0105] after the ECO: 1 setup endpoints under 0 ps at SS, 0 hold endpoints under 0 ps at FF, 0 pins over the slew limit at SS
    [INFO FLW-0103] ECO routed in 4 attempts

The first try had stopped on the same three pins, in the same order, routed
in its fourth attempt and printed the same FLW-0105 line. The stage goes on
with a setup miss left, since sign-off judges it.

Sign-off of ``herderite_pic`` with ``--record`` (18:19 to 18:56)::

    SIGNOFF FAIL herderite_pic (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

    FAIL  clocks       8 of 10 items passed, 477 s
        slew/func/TT 94.922 ps (at most 60), rst_n_edge$_DFF_P_/CLK; 1 of 7655 pins over
        slew/shift/TT 94.922 ps (at most 60), rst_n_edge$_DFF_P_/CLK; 1 of 7655 pins over

Every other check passed: setup 0.0 ps at SS, hold +4.8 ps at FF,
port-register skew 35.4 ps at SS (limit 40.7 ps, 0 of 233 over), static IR
2.04%, 471.2 mW, 30,071 placed cells, 326,017 um of wire.

Cause of the clock slew miss, read from the databases of this build: the
reset synchronizer's first flop ``rst_n_edge`` is the only register of a
tree node that also drives other nodes, so the tree stage's
``split_mixed_nodes`` gave it a leaf buffer of its own, ``clkleaf_42``
(BUFx4), and placed that buffer at the node's place, (188.8, 198.2) um,
while the flop stands at (193.4, 282.4) um. The buffer drives 84 um of
wire to one clock pin. The tree, route and ECO databases all have it so;
the flow's own slew checks read the Liberty limit at SS, not sign-off's
60 ps at TT on clock pins, so no stage stopped on it. Run r18's build, whose top passed ``clocks``,
is no longer at hand to compare.

Flat timing (``make flat-timing``) failed for both designs on one path::

    FAIL  flat-timing                  flat timing: func setup at SS -1.1 ps on 1 endpoints
    FAIL  flat-timing-eco              flat timing: func setup at SS -1.1 ps on 1 endpoints

The path runs from the input ``coef_data[13]`` through two hold buffers
(``hold12088``, which the ECO stage added, and ``hold9514``, both
HB4xp67) to ``u_coef_input.edge_data[13]``; it is the endpoint that the ECO
stage left under 0 ps. The sign-off command passed setup at 0.0 ps; why
its figure and flat timing's part on this path was not traced. Func hold in flat
timing was +3.0 ps and shift setup +4,378.7 ps, with no untimed pin.

``signoff run --release`` of the top on the same build
(``build/signoff/release_top``, ended 19:31) passed ``record``, so its
figures repeated those of the ``--record`` run, and failed as it::

    SIGNOFF FAIL herderite_pic (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The ECO top reads the same top database, with the same miss; ``frozen``,
its goals and ``slack`` passed::

    SIGNOFF FAIL herderite_pic_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

and with ``--release`` (``build/signoff/release_top_eco``, ended at about
20:05)::

    SIGNOFF FAIL herderite_pic_eco (not signed off): 30 passed; failed: clocks; not applicable: antenna, rebuilt, faults

Where both flushes found the ECO's new registers (``make signoff``'s last
step)::

    PASS  scan-eco-places-partition    new scan flops: 6 flops at 6 places of the flush
    PASS  scan-eco-places-top          new scan flops: 6 flops at 24 places of the flush

``make signoff`` ended at about 19:45 with ``not signed off: a step
failed`` (``signoff-top``, ``signoff-top-eco``, ``flat-timing`` and
``flat-timing-eco``); every other step of its summary passed.

The own checks all passed but flat timing: the top's scan flush on all 8
chains with either partition, the partition's flush, SLVT shares 7.94% and
4.82%, utilization 52.0%, channels 11.83 um, no path straight between
partitions, latency 6 and 7 cycles, four-state reset and IR split 2.43%
(VDD) and 1.92% (VSS).

Repeat
------

The top was built a second time on this build's partition views, in a
clone of the same commit whose build folder held a copy of the
partition's (``make top-final``, started at 15:42 at a low priority, and
held before its detailed route while the release build's routes ran; its
detailed route was later stopped by the kernel for want of memory, as it
had been set to be the first to go).
``flow/scripts/compare_builds.sh`` on the two top folders, through the tree
stage::

    16 outputs the same, 0 databases with the same DEF and other bytes, 0 differ, 0 in one build only

The tree stage is where the two builds of release 1.0 had parted (881 and
883 leaves). The partition and the ECO partition gave the first try's
figures to the digit, and the top's ECO stage met the same three stops.
The stage checksums of this build, with the DEF checksums of its
databases, are in ``runs/r20_checksums.txt``; ``make compare-release``
compares a build with them. A second clean build of commit 7b71455, the
whole of it, has not run.

After the run
-------------

The tree stage was changed after this build: ``flow/top/cts.tcl`` now calls
``split_mixed_nodes`` before ``repeat_long_wires``, so that a wire to a new
leaf buffer is repeated as any other long tree wire, and the leaf buffer
stands at its registers' middle (``flow/scripts/clock_tree.tcl``). The
changed stage ran once, on this build's ``4_scan.odb`` in a folder of its
own (``make top-cts``), and a probe script of OpenROAD read the slews at
TT on the placement estimate (clock wires on M5, as the stage sets them),
this build's tree against the changed one::

    this build   rst_n_edge CLK slew 69.9 ps; driver clkleaf_42 at (188.8, 198.2) um, flop at (193.4, 282.4) um
    changed      rst_n_edge CLK slew 8.2 ps;  driver clkleaf_1 at (193.5, 282.7) um, fed by the repeater clkpad_41 at (193.5, 238.1) um
    changed      worst clock pins: clkbuf_leaf_65_clk_regs/A 61.8 ps, ... (the same pins and figures as this build's,
                 which passed sign-off's 60 ps once routed)

    [INFO FLW-0074] 42 repeaters on tree wires longer than 60 um
    [INFO FLW-0065] 876 leaves now from 609.7 to 640.6 ps at SS

The placement estimate read 69.9 ps where the routed pin had 94.9 ps, so
the estimate is not the sign-off figure; the changed tree has not been
routed, and the flat timing miss above has not been looked at again.
