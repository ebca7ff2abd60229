r13: make signoff on a clean checkout
=====================================

A fresh clone of commit f0a5d24 in a folder of its own, with ``build/``
empty, and ``make -j2 signoff SIGNOFF_JOBS=8``.

First stop: make -j2
--------------------

The run stopped within a minute: the top's floorplan stamp hashed the
partition's Liberty view before the partition had written it::

    sha256sum: build/pic_partition/views/pic_partition_ss.lib: No such file or directory
    make: *** [flow/top/top.mk:35: build/herderite_pic/2_floorplan.stamp] Error 1

The top's stamp rules hashed the partition's views, chain list and GDS
without naming them as prerequisites, which only a serial make hid.
Commit 572611e names them, and the run started again from an empty
``build/`` on that commit.

Second stop: DRT-1231 in the partition's ECO stage
--------------------------------------------------

The partition's stages up to placement gave the same logs as run r08, but
detailed placement came out 0.2 um of HPWL apart, so every later stage
differed in detail::

    r13  [INFO DPL-0022] HPWL after           183969.7 u
    r08  [INFO DPL-0022] HPWL after           183969.9 u

The partition's ECO stage (input buffers moved to their pins) then stopped
in detailed routing on a pin that it had not touched::

    [ERROR DRT-1231] Pin g_lane\[2\].u_lane.g_ring\[1\].ring_bias\[0\]\[41\]$_DFF_P_/SE does not have access point
    Error: eco.tcl, 115 DRT-1231

Commit e037231 gives the stage what the top's ECO stage already had: the
repaired database is written before the route, each route attempt runs in
a session of its own from it, and the nets of the pins that an attempt
names lose their wires and are routed afresh in the next, up to four
attempts. The run resumed in the same build folder on that commit, where
make found every earlier stage up to date, and the stage routed clean in
two attempts::

    [WARNING FLW-0067] no access point on pins of nets net7726
    [INFO FLW-0064] 1 nets freed for pins without access point
    [INFO FLW-0059] ECO routed in 2 attempts

The rebuilt partition's final stage reads setup +23.4 ps at SS and hold
+4.8 ps at FF (r08: +23.0 and +5.0 ps at sign-off).

Third finding: a port register far from its pin
-----------------------------------------------

The partition reached GDS and its views, and the top then went through
placement, scan, the tree, routing, its ECO stage and its final stage. The
partition's sign-off on the rebuilt database failed on one pin's slew:

::

    FAIL  electrical   7 of 13 items passed, 96 s
            fail slew/func/SS: 1 pins over; worst u_port_registers.smp_data_q[10]$_DFF_P_/D 0.4532 ns (at most 0.32)
    SIGNOFF FAIL pic_partition (not signed off): 27 passed; failed: electrical

Slack, hold and every other check passed, and so did the record check
against r08's figures. The placer put the port register of
``smp_data[10]`` at (66.6, 121.6) um, about 195 um from its pin at
(162.3, 22.5) um. The ECO stage moved the pin's input buffer to the pin as
designed, so its BUFx2 stage now drives the whole distance alone. In r08
the same register lay near its pin. The flow holds the port registers to
their pins by nothing more than the placer's wire length. The fix, not
made in this run, is to keep the port registers at their pins, or to
repeat the wire after the buffer's move, and then to rebuild from
placement.

Where it stands
---------------

The run was still in the top's sign-off when this record was written.
The session's end stops it, so the top's sign-off, flat timing, the scan
flushes and the own checks of this run are not known. ``make signoff``
now runs its steps side by side under ``make -j3 signoff``, so that the
partition's sign-off and the ECO layout overlap the top's build.
