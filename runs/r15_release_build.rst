r15: the release build, signed off at the partition and stopped at the top's global route
==========================================================================================

Commit 3d0b84e was cloned into a folder of its own, with ``build/`` empty,
and ``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS="--record --release"`` started there.
Beside it, a top build in the working checkout on the partition of run
r14 (commit 3e5c498, whose partition scripts are those of 3d0b84e) went
ahead of the release build to try the top's 30 ps input hold margin,
which had not yet run in a top build.

The partition
-------------

The partition rebuilt from the RTL in 1 h 54 min (03:22 to 05:16 UTC),
with routing taking 1 h 38 min of it. Global placement moved the port
registers and their buffers to the pins, and the ECO stage passed the
routed database on::

    [INFO FLW-0111] 128 port registers; 194 cells, registers and port buffers, moved to their pins; the farthest lay 195.3 um from its pin: u_port_registers.smp_data_q\[13\]$_DFF_P_ (smp_data[13])
    [INFO FLW-0069] no input buffer to move: the routed database passes on unchanged

Its sign-off run in ``make signoff`` stopped at once, because the sign-off
command takes ``--record`` and ``--release`` only in runs of their own::

    FAIL  signoff-partition            SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

After the restart described below, ``make signoff`` ran it with
``--record`` (``build/signoff/pic_partition``), and then
``signoff run signoff/pic_partition.toml -j 6 --release --out build/signoff/release_partition``
ran on the same build from the shell. Both passed::

    SIGNOFF PASS pic_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pic_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The release run's report says ``"release": true``. Its lock check is not
applicable because the build folder has no copy of the locked limits
beside it. The working checkout's copy is what CI compares.

=====================  =========================  =============================
figure                 r08 (recorded before)      r15 (recorded, then released)
=====================  =========================  =============================
setup at SS            +23.0 ps                   +10.8 ps
hold at FF             +5.0 ps                    +2.7 ps
cell area              8,522.8 um2                8,534.7 um2
wire length            244,168 um                 252,996 um
power                  99.21 mW                   99.25 mW
=====================  =========================  =============================

The top's input hold margin
---------------------------

The top build beside the release reached global routing with setup
-34.8 ps at SS and hold -21.1 ps at FF, which the route stage's repairs
normally close. After its first hold repair the estimate fell apart::

    [INFO FLW-0040] SS setup WNS -4507.8 TNS -71858.0, hold WNS -571.2 TNS -13621.5 ps

The worst paths ran through the west channel mouth, where the sample and
coefficient pins, their port registers and the registers' hold buffers
sit between ``u_part0`` and ``u_part2``. One link of 20 um there carried
104 fF in the estimate, and a global route of that database from scratch
needed over 30 rip-up passes. The CTS database held 4,186 hold cells, 986
of them within 40 um of the west edge at the mouth's height, about six
BUFx2 on each west input.

Commit 7e7c42a first took the 30 ps margin out of the top's stages,
because it only served flat timing, and gave flat timing the top's own
port reference instead (below). The release build, restarted on that
commit, still placed 4,250 hold cells, 1,010 of them in the mouth. Its
first global route overflowed in twelve gcells there (x 9 to 15 um, y 147
to 154 um, horizontal), needed 47 rip-up passes and came out at -2.0 ns
setup. So the margin was not the cause. The six BUFx2 a west input are.

Commit 0da4cb4 lets the top's hold repair at CTS use the HB delay cells,
which the project's dont-use list otherwise bars with the other small xp
drives. The same CTS database then held 2,072 hold cells, 334 of them in
the mouth, with setup -7.2 ps at SS and hold +14.3 ps and +13.0 ps. The
region adjustment that the same commit gave the mouth was read by global
routing as ten times the die's tracks (resource reduction -650% to -800%
on every layer) and it still ended with 17 overflows in the mouth, so
commit 558f59c took it out again.

======================  ===============  ===============  ===============
top, at CTS             r15 working      r15 release      r15 release,
                        (margin 30)      (no margin)      HB cells
======================  ===============  ===============  ===============
hold cells              4,186            4,250            2,072
of them in the mouth    986              1,010            334
setup at SS             0.0 ps           0.0 ps           -7.2 ps
first global route      2 passes         47 passes        (see below)
======================  ===============  ===============  ===============

The rebuilt top's route on commit 558f59c
-----------------------------------------

With the HB delay cells the first global route had no overflow and needed
no rip-up pass (385,330 um), and the route stage's repairs stayed sane::

    [INFO FLW-0040] SS setup WNS -48.6 TNS -708.3, hold WNS -13.9 TNS -866.4 ps
    [INFO FLW-0040] FF setup WNS 0.0 TNS 0.0, hold WNS 7.7 TNS 0.0 ps
    ...
    [INFO FLW-0040] SS setup WNS -16.7 TNS -19.3, hold WNS 15.1 TNS 0.0 ps
    [INFO FLW-0040] FF setup WNS 0.0 TNS 0.0, hold WNS 11.6 TNS 0.0 ps

Detailed routing (12 threads) then took 27 minutes for its first pass
(10,710 violations) and 45 for the second (1,600), and was still converging
in its third pass when the run had to stop::

    [INFO DRT-0199]   Number of violations = 10710.
    [INFO DRT-0199]   Number of violations = 1600.
        Completing 80% with 897 violations.    (third pass, 08:56 UTC)

So the rebuilt top has no routed database, no ECO stage, GDS or sign-off
run, and flat timing, the top's scan flush and the top's own checks did not
run on it. The partition's detailed route, by comparison, took 60 minutes
in all on 8 threads.

Flat timing's port reference
----------------------------

Flat timing now reads each mode's SDC as the top's final database resolves
it (``flow/top/port_reference.tcl``, run by ``make flat-timing``), so the
ports count from the register that the top's own registers give, as in the
top's sign-off and views, and no longer from one among the partitions'
registers too. The written SDC was checked in OpenROAD and read back in
OpenSTA without a warning, on the top's CTS database. It has not yet run on
a final database.

Partition-to-partition paths
----------------------------

The new own check (``tests/targets/partition_paths.tcl``) passed on the
release top's CTS netlist, written from ``5_cts.odb`` with the lockup
latches in place::

    PASS partition paths: no path runs straight between partitions (4 instances, 640 input pins traced)

Surviving mutants
-----------------

Each partition survivor was applied by hand to a copy of the RTL and run on
all 12 bench runs with the RTL's assertions on. Only mutant 101 fails
there. The sign-off command's own runs of bench, coverage and mutants on
the unchanged bench gave the same figures as before: partition 26 of 30
(17 of 20 in control), top 29 of 30 (19 of 20).

Where it stands
---------------

The partition of commit 3d0b84e, rebuilt from a clean checkout, is signed
off and released, and every later commit of this run leaves the partition's
sources and scripts as they were, so it is the partition of this commit too.
The top is not signed off: its route on commit 558f59c did not finish, and
no top sign-off, flat timing, top scan flush or ECO sign-off ran on this
build. The ECO design's layout on the rebuilt partition met DRT-1231 in its
first route attempt, went on to the next attempt, and was stopped after 1 h
40 min at a low priority to give the top's route the cores. ``make signoff`` as one
command did not run to the end, since it was stopped and the top's stages
were run again by ``make top-final`` on each fix.
