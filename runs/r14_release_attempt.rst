r14: the second clean-checkout make signoff, and a partition build beside it
============================================================================

Two builds ran side by side in this session:

* the release attempt: a fresh clone of commit a114bba in a folder of its
  own, with ``build/`` empty, and
  ``make -j3 signoff SIGNOFF_JOBS=10 SIGNOFF_ARGS="--record --release"``;
* a partition build in the working checkout on the scripts of the commit
  that follows this record (port buffers moved with their registers, the
  ECO stage passing a database with nothing to move), from global
  placement through sign-off.

Commit a114bba added three guards against the misses of run r13: port
registers are moved to their pins after global placement, the top's input
ports are repaired with 30 ps of hold margin beyond the specification's,
and flat timing fails on any violating endpoint (``tests/targets/flat_verdict.py``,
which ``make targets-test`` shows failing on r13's figures). It also made
the sign-off runs of ``make signoff`` take turns, so that runs that record
write ``runs/signoff.csv`` one at a time.

Release attempt: what happened
------------------------------

The partition's stages up to routing ran on a114bba as committed. After
the partition's route, make was stopped and started again with
``OPENROAD_BACKEND="openroad -exit -no_init -threads 12"``, so that the
remaining stages ran on 12 threads; make found every earlier stage up to
date.

Global placement moved 114 of the 128 port registers to their pins::

    [INFO FLW-0111] 128 port registers, 114 moved to their pins; the farthest lay 195.3 um from its pin: u_port_registers.smp_data_q\[13\]$_DFF_P_ (smp_data[13])

Placement met setup at SS (+9.0 ps, no electrical violation), with an
HPWL of 196,333.5 um against r13's 183,969.7 um. The port registers' input
buffers stayed where the placer had drawn them, between the pin and the
register's old place. At the routed database 25 input buffers lay 43 to
94 um from their pins, each driving a wire back to its register at the
pin, for example::

    smp_data[2] 94 um buf input101 loads 1: {u_port_registers.smp_data_q\[2\]$_DFF_P_/D(SDFHx1_ASAP7_75t_L)}

The partition's route took 88 minutes (detailed route 60 minutes on 8
threads, 13,205 violations after the first pass, none at the end), with
setup +9.2 ps at SS and hold +15.0 ps at FF on global routes after repair.

The partition's ECO stage then moved those 25 buffers to their pins and
routed again. Three of its four attempts stopped on DRT-1231 at the scan
enable pin of a flop that the stage had not touched, each on another net::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane.g_ring\[1\].ring_bias\[1\]\[28\]$_DFF_P_/SE does not have access point
    [WARNING FLW-0067] no access point on pins of nets net7582
    [WARNING FLW-0067] no access point on pins of nets net7863
    [WARNING FLW-0067] no access point on pins of nets net7695 net9797

The fourth and last attempt went past the point where the others stopped,
and then stopped in its third pass on the scan input of a sequencer
register::

    [ERROR DRT-1231] Pin u_sequencer.d2_bank$_DFF_P_/SI does not have access point
    [WARNING FLW-0067] no access point on pins of nets net15327
    [ERROR FLW-0058] the ECO route still finds pins without access point after 4 attempts

The stage ran from 23:08 to about 01:30 UTC, longer than the partition's
whole flow up to routing, and failed. make stopped there: the partition
has no final database, so neither the top nor any sign-off run of this
attempt took place. Only the ECO design's own target checks ran (they
need no layout) and passed: latency 6 and 7 cycles against 6 and 7, the
four-state check, and 3,072 cycles an iteration.

Freeing the named nets one at a time did not converge here: each attempt
re-routes most of the partition (1,200 violations after its first pass)
and finds another scan pin without access. The stage is not the place to
repair a placement that left buffers behind.

Cause and fix: port buffers with their registers
------------------------------------------------

The ECO stage exists only because the placer drew input buffers away from
their pins (run r08). Once the port registers are at their pins, a buffer
between pin and register that stays behind adds a wire out and back. The
port-register placement now moves each port register's buffer with it
(``flow/scripts/port_registers.tcl``), and the ECO stage writes the routed
database on unchanged when no input buffer lies more than 40 um from its
pin (FLW-0069), as the top's ECO stage does. The backend stages now run on
12 threads (``OPENROAD_BACKEND``).

Partition build on commit 3e5c498
---------------------------------

From global placement in the working checkout (12 threads)::

    [INFO FLW-0111] 128 port registers; 194 cells, registers and port buffers, moved to their pins; the farthest lay 195.3 um from its pin: u_port_registers.smp_data_q\[13\]$_DFF_P_ (smp_data[13])
    [INFO FLW-0060] 0 input buffers lie more than 40 um from their pins
    [INFO FLW-0069] no input buffer to move: the routed database passes on unchanged

Placement HPWL was 188,966.7 um. Detailed route again had 13,206
violations after its first pass and none at the end. ``signoff run
signoff/pic_partition.toml -j 10`` on this build (not recorded)::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 2.5302e+05, recorded as 2.4417e+05 (within 4.88e+03)
    SIGNOFF FAIL pic_partition (not signed off): 28 passed; failed: record

Setup +13.0 ps at SS, hold +2.2 ps at FF, port skew 25.8 ps, clock skew
89.4 ps, electrical 13 of 13. The record miss is the design change's:
the figures move and are recorded by the next passing release run.

Where it stands
---------------

No clean-checkout make signoff has finished. The partition on commit
3e5c498 passes every check but record. The top's guard (30 ps of input
hold margin) and the ECO design have not run on it. The next run is a
clean ``make -j3 signoff SIGNOFF_ARGS="--record --release"`` on the latest
commit. Budget from this run: partition about 1 h 50 min (route 60 to 90
min), top about 2 h, sign-off runs about 1 h.
