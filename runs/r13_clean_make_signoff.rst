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

The top and flat timing
-----------------------

The top's sign-off on the rebuilt top passed 27 checks, slack among them
(setup 0.0 ps, hold +3.9 ps), and failed two. Levels failed because the
partition's run had failed. Record failed because the rebuilt top's wire
length differs from r11's:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail pic_partition: build/signoff/pic_partition/report.json says FAIL
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 3.9797e+05, recorded as 3.801e+05 (within 7.6e+03)

Flat timing of the rebuilt levels missed hold at FF in both modes, at
input ports of the top: func -12.6 ps on 14 endpoints (``scan_in[4]``,
``llr_position[0]``, ``ext_ready`` into the output queue's read pointers),
shift -3.9 ps on 3. The make step still printed PASS for it, because flat
timing counts violating endpoints but does not fail on them, as the README
lists. Setup at SS met in both modes.

Where it stands
---------------

The run was still running its scan flushes and own checks when this
record was written, and the session's end stops it. A clean rebuild is
therefore not signed off at either level. The flow's results move with
small placement differences (0.2 um of HPWL at the partition), and three
of its guards proved too weak for that: port registers are not held to
their pins, the top's port-input hold is not repaired against the flat
reference, and flat timing does not fail on a miss. ``make signoff`` now
runs its steps side by side under ``make -j3 signoff``, so that the
partition's sign-off and the ECO layout overlap the top's build.
