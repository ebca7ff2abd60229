r12: the late change as a physical ECO on the signed-off partition
==================================================================

``make eco-final eco-views eco-top`` (``eco/physical.mk``) on the routed
partition of run r08 and the routed top of run r11, with the ECO stage at
6 threads. The ECO design was then signed off at both levels
(``signoff/pic_partition_eco.toml``, ``signoff/herderite_pic_eco.toml`` with
``-D build=build/top_r15``, the folder of r11), and flat timing, the top's
scan flush and the ECO's latency, four-state and throughput checks ran on
it.

How the stage works
-------------------

The patched partition RTL is synthesized with the frozen flow's script.
``eco/partition_eco.tcl`` reads that netlist, takes the fan-in cones of the
changed registers (``u_residual.scaled``, ``u_residual.factor`` and
``u_config.run_factor``) back to registers, which it matches by name, and
builds them into the frozen routed database. The six new registers hang on
the clock leaf of a register of their own stage. New cells start at the
mean of the cells they connect to and are legalized with every frozen cell
locked. Repair works on the new cells and nets only, the frozen ones being
held with dont_touch. The touched nets, and the SRAMs' nets, are then
routed again. A cone that reaches a port stops the stage, so no port path
of the partition can change.

Cause and fix
-------------

The first full run of the stage (scripts before commit 02ad657) read the
scaling stage at +13.4 ps on global routes, but -44.2 ps at SS once routed
and extracted:

::

    Startpoint: u_residual.factor[2]$_DFFE_PP_
    Endpoint: u_residual.scaled[29]$_DFF_P_
        eco__62106/Y (BUFx2_ASAP7_75t_SL)     52.2
        eco__62107/Y (BUFx2_ASAP7_75t_SL)     53.9
        eco__62108/Y (BUFx3_ASAP7_75t_SL)     44.6
        eco__62109/Y (BUFx2_ASAP7_75t_SL)     49.1
        eco__62110/Y (BUFx2_ASAP7_75t_SL)     55.3

The factor selects came from synthesis with chains of five buffers in
series (about 270 ps at SS), which repair could not take out, since buffer
removal is left off where it would reconnect a held net. Three changes:

* Synthesis buffers are read as wires when the cones are copied (1,473 in
  the netlist), so that repair builds its own trees on the new nets.
* Setup is repaired with a margin of 60 ps, from the 58 ps that the first
  run lost between global and detailed routing.
* A new stage, ``eco/partition_vt.tcl``, times the routed database with
  extracted parasitics and moves the ECO's own cells on any SS path under
  10 ps to the SLVT cell of the same size. The flavours share footprint
  and pins, so no wire changes. It runs in two sessions, because
  extraction drops the router's patches.

Results
-------

========================================  ===============  ===============
figure                                    first run        r12
========================================  ===============  ===============
cells from the cones                      361              342
cells added after repair                  366              365
frozen cells moved, resized or removed    0                0
nets routed again                         451              448
setup at SS, global routes                +13.4 ps         +37.5 ps
setup at SS, routed and extracted         -44.2 ps         +5.5 ps
ECO cells moved to SLVT                   -                2
setup at SS, final                        -                +12.0 ps
hold at FF, final                         +4.6 ps          +4.7 ps
detailed route                            clean            clean
========================================  ===============  ===============

The new cells were legalized at most 23.5 um from their start places, in
the channel between the chip buffers and the code tables
(``runs/pic_partition_eco_routed.png``, ECO gates in black).

Sign-off of the partition (``pic_partition_eco``): SIGNOFF PASS, 29 checks,
with frozen ports, pins, pin order, outline, placement and clock tree (the
six factor registers are the tree's only new sinks, listed as exceptions)
and the ECO goals met: 365 cells added against at most 600, none moved,
resized or removed. Figures are in ``runs/signoff.csv``.

Sign-off of the top (``herderite_pic_eco``, the r11 top with the ECO
partition's views and GDS): SIGNOFF PASS, 30 checks. The top's database is
a byte copy of r11's final database (``make eco-top``), and its frozen
table compares it with r11's final DEF, since the command takes no start
that is the final layout itself. All nine frozen items hold (ports,
netlist, clock tree, logic, placement, base layers, pins, pin order,
outline), with no cell added, removed, resized or moved and no net routed
again. Setup 0.0 ps at SS (the lockup latch that borrows time), hold
+8.3 ps at FF, port-register skew 39.6 ps, IR drop 2.04%, coverage 98.8%
of lines and 97.0% of branches, mutants 28 of 30 and 19 of 20. A first
try with the final database as its own start stopped with "frozen.start
is the final layout itself".

Flat timing on the top's r11 netlist with the ECO partition in its four
places (``make flat-timing`` with ``FLAT_PARTITION_DIR`` set to the ECO
build): func setup at SS 0.0 ps with no violating endpoint (the lockup
latches that borrow time), func hold at FF +3.4 ps, shift hold at FF
+10.0 ps; inside each partition setup +12.0 ps and hold +4.7 ps. Every
placed context meets:

::

    instance   direction  func setup     func hold      shift setup    shift hold
    u_part0    into       208.0 / 0      12.5 / 0       9491.4 / 0     61.5 / 0
    u_part0    out        362.5 / 0      24.9 / 0       4490.2 / 0     32.3 / 0
    u_part1    into       281.5 / 0      31.3 / 0       9535.9 / 0     65.0 / 0
    u_part1    out        391.1 / 0      24.3 / 0       4481.8 / 0     30.7 / 0
    u_part2    into       269.2 / 0      48.0 / 0       9505.2 / 0     77.1 / 0
    u_part2    out        370.9 / 0      26.2 / 0       4468.1 / 0     26.3 / 0
    u_part3    into       209.0 / 0      43.0 / 0       9517.7 / 0     82.1 / 0
    u_part3    out        140.1 / 0      20.8 / 0       5702.2 / 0     41.5 / 0

The top's scan flush passed on all 8 chains (48,395 flops). The scan model
gained the plain flop, which the ECO's factor registers use. The
ECO adds no scan cell: its six registers per partition are not on a chain.
``make eco-targets``: LLR read to soft symbol 6 cycles (at most 6), partial
sum to extrinsic LLR 7 cycles (at most 7), four-state reset simulation
passes, 3,072 cycles per full-load iteration (at most 4,608).

Not done
--------

The ECO design's figures come from these builds, not from one
``make signoff`` on a clean checkout. The six factor registers per
partition are not scan-tested.
