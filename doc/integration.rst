Herderite-PIC integration notes
===============================

Herderite-PIC is the soft parallel interference canceller of one 100 MHz
MC-CDMA return carrier in the gateway's turbo detector. It takes received
samples, a coefficient stream and the decoder's LLRs, and returns extrinsic
LLRs to the decoder on every turbo iteration. The block ``herderite_pic``
runs on one clock, ``clk``, at 1.2288 GHz (814 ps) in ASAP7. It holds the
six LLR SRAMs, the soft-symbol mapper, the control and the reduction, and
four copies of the hardened partition ``pic_partition`` with seven SRAMs
each. What is seen at the ports is defined in the interface specification,
and the plan behind the figures below in the design specification.

These notes give what the chip team needs to place the block. Every figure
names the run that made it. Unless a figure names another run, it comes
from run r18 (``runs/r18_release_build.rst``): one ``make signoff`` from a
clean checkout of commit 9b48754, which built both levels of the frozen
design and of the ECO design, signed them off with ``--record`` and then
with ``--release``, and ran flat timing, the scan flushes and the own
target checks on both designs. Its sign-off results are given in the
README. Views for a chip build come from such a build through ``make
handoff``.

The floorplan has not changed since run r10: the outline, pin windows, LLR
SRAM and partition places and keep-out below were read again from run r18's
final DEF.

Outline
-------

The die is a 3:2 landscape rectangle fixed at RTL freeze. A column of top
logic runs north to south through the middle, with three LLR SRAMs at each
end, and the partitions sit in pairs on its two sides. The table gives the
placement of run r18 (the same since run r10), in microns, with the origin
at the die's south-west corner.

==============================  =====================================================
item                            placement (run r18)
==============================  =====================================================
die                             (0, 0) to (448.74, 299.16), 134,245 um2
core                            (1.08, 1.08) to (447.66, 298.08)
top column                      x 163.87 to 248.87
``u_part0``, R0                 (1.438, 155.520) to (163.870, 295.920)
``u_part1``, MY                 (248.870, 155.520) to (411.302, 295.920)
``u_part2``, MX                 (1.438, 3.288) to (163.870, 143.688)
``u_part3``, R180               (284.870, 3.288) to (447.302, 143.688)
LLR SRAMs, north                x 164.870 to 234.030, y 214.056 to 298.056
LLR SRAMs, south                x 164.870 to 234.030, y 1.104 to 85.104
monitor keep-out                (248.870, 67.848) to (278.870, 97.848)
==============================  =====================================================

Signals of the top use M1 to M7 (routing M2 to M7, M1 for pin access only),
and the partitions use M1 to M6. M8 and M9 carry only the power grid. Chip
signals can't cross the block, since M1 to M7 are taken by its own wiring
and M8 and M9 by its grid.

Pins
----

All 229 signal pins sit on the die's edge, in the windows below (run r18,
from the final DEF; the same since run r10). The DEF has no supply pins, since the block is fed on
its M9 straps (see `Power grid`_). Buses are placed in bit order within
their windows.

==================================================  =====  ======  =====  ==============================
ports                                               count  edge    layer  position along the edge (um)
==================================================  =====  ======  =====  ==============================
``smp_data[31:0]``                                  32     west    M6     y 145.296 to 147.280
``coef_data[63:0]``                                 64     west    M6     y 147.344 to 151.376
``smp_first``, ``smp_position[2:0]``,               9      west    M6     y 151.440 to 151.952
``smp_valid``, ``smp_ready``, ``coef_first``,
``coef_valid``, ``coef_ready``
``llr_data[63:0]``                                  64     east    M4     y 155.532 to 158.556
``ext_data[31:0]``                                  32     east    M4     y 158.604 to 160.092
``ext_first``, ``ext_ready``, ``ext_valid``,        9      east    M4     y 160.140 to 160.524
``llr_first``, ``llr_position[2:0]``,
``llr_ready``, ``llr_valid``
``clk``, ``rst_n``                                  2      north   M5     x 198.540 and 198.588
``scan_in[7:0]``, ``scan_en``                       9      south   M5     x 182.604 to 182.988
``scan_out[7:0]``                                   8      south   M7     x 197.968 to 198.416
==================================================  =====  ======  =====  ==============================

The west pins face the channel between ``u_part0`` and ``u_part2``, and the
east pins the strip east of ``u_part1``, near the die's centre line. The
clock, reset and scan pins sit at the two ends of the column, at the mouth
of the pin channel between its LLR SRAMs. Every input goes to a flop with
no logic in front of it, and every output comes from a flop. The exception
is ``ext_ready``, which selects whether the east-edge output register holds
or loads.

Monitor keep-out
----------------

The chip's thermal and process monitor goes into a 30 x 30 um keep-out at
(248.870, 67.848) to (278.870, 97.848). It touches the column's east edge,
lies 6 um west of ``u_part3`` and 45.84 um below that partition's north
edge, so the partition's port window, further north, faces free top area.
Inside the keep-out the block has a placement blockage and routing
obstructions on M1 to M7, and its rows are cut 2 um around it, so no cell
of the block stands within 2 um of its edge. In the final DEF of run r10 no
signal wire and no supply wire below M8 lies inside it; run r18's final DEF
has the same blockages (that DEF's wires were not searched again). The block's M8 and
M9 straps (VDD and VSS) cross it.

For the chip team this means that the monitor owns the area and M1 to M7
inside it, and must not use M8 or M9 there. The block reserves no path to
the keep-out on any layer, because its own wiring surrounds it on M1 to M7
and its grid covers it on M8 and M9. The monitor's signal and supply
connections must therefore be agreed with this block's design before the
chip's floorplan is fixed.

Power grid
----------

The block has one supply pair, VDD and VSS. Its mesh uses M8 and M9, and
it is fed from above on the M9 straps. The partitions' grids stop at their
M6 supply pins, which the top joins with M7 and M8 straps of its own over
each partition.

=====  ==========  ===============================  ========================================
layer  direction   width                            pitch and position (um)
=====  ==========  ===============================  ========================================
M9     vertical    3.2 um, 3.96 um over the LLR     a VDD and VSS pair every 10.8, VSS centres
                   SRAMs                            at x = 7.98 + 10.8k, VDD 5.4 further east
M8     horizontal  2.0 um                           a pair every 6.0, VSS centres at
                                                    y = 1.08 + 6k, VDD 3.0 further north
=====  ==========  ===============================  ========================================

M8 joins M5 straps (2.7 um pitch) over the top's rows and the M7 straps
over each partition. The M8 straps over the partitions keep the pitch and
phase of the rest of the mesh. A narrower VDD strap on M9 runs along the
west edge of the core.

For static IR analysis, the block is fed at points under the bumps. Each
rail's bumps lie on a 36 um square grid with 16 um pads, and the two grids
are offset by half a pitch in x and y: VDD bumps at (8.37 + 36i,
14.58 + 36j), 104 of them, and VSS bumps at (26.37 + 36i, 32.58 + 36j), 96
of them. There is a feed point wherever an M9 and an M8 strap of the rail
cross under a pad, which gives 391 points on VDD and 436 on VSS. The points
are listed in the ``[power]`` table of the top's sign-off configuration
(``signoff/herderite_pic.toml``), and ``make top-ir`` writes them from the
grid (``flow/top/ir.tcl``). The chip's bumps, or its redistribution layer,
must feed the M9 straps at least this densely, since the top's drop below
holds only for this feed. The drop above the feed points (bumps, package
and board) is the chip's own and is not part of the block's budget.

The static IR limit is 3% of the supply on each rail, from the feed points
to the cells. The drops of the two levels add, so the design specification
gives 0.6% to the partition and 2.4% to the top. The analysis is at 0.70 V.

==============  ===================  ===================  ==============
rail            partition (run r18)  top (run r18)        sum, limit 3%
==============  ===================  ===================  ==============
VDD             0.40% (2.8 mV)       2.04% (14.3 mV)      2.44%
VSS             0.27%                1.64% (11.5 mV)      1.92%
budget          0.6%                 2.4%                 3%
==============  ===================  ===================  ==============

The figures come from the sign-off runs of run r18 on the routed
databases, and the sums from ``make targets-check`` in the same run. The
worst VDD point of the top is at LLR SRAM 3, near (173.2, 43.0), and the
worst VSS point in ``u_part3``, near (366.1, 72.9). Sign-off puts the
block's power at 471.3 mW on the testbench's workload at 814 ps and TT
(run r18), with each partition at 99.3 mW of its own run. The SRAMs count
at the specification's 7 mW for each 256 x 128 and 4 mW for each
256 x 64, so the power and the IR drop are estimates.

Clock
-----

``clk`` enters on the north edge and drives a BUFx12 root. The top's tree
reaches its registers, its 243 clock gates and the six LLR SRAMs, and feeds
each partition's ``clk`` pin through a BUFx12 just outside it. Each
partition has its own tree behind that pin, so its pin is clocked early by
the partition's own insertion delay.

The port budgets count from the mean clock arrival over all the top's
registers, not from the edge at the ``clk`` pin. The SDC takes it with
``at_mean_arrival clk``, which refers every port delay to the register
whose arrival is nearest that mean at each corner. In run r18 the mean is
622.8 ps at SS, 470.2 ps at TT and 384.5 ps at FF, and flat timing's port
reference, taken by the same rule, is ``u_soft_store.g_row[54].word[3]``.
For the chip, this mean is the block's insertion delay. The chip's tree
should treat ``clk`` as a sink with this delay, so that the chip registers
that exchange data with the block are clocked together with its reference
and the budgets below apply to their paths.

The figures are arrivals in ps after the edge at the ``clk`` pin, from run
r18's final database with its extracted parasitics (``make
top-clock-report``, ``reports/6_final_clocks.rpt`` in the top's build
folder). The last column is the mean arrival of each partition's registers
after its own ``clk`` pin, from the partition's sign-off in run r18, which
drives that pin through the SDC's BUFx4.

======  ===============  ===============  ================  ==================  ===================
corner  mean of the top  top registers,   port registers    partition ``clk``   partition registers
        registers        earliest to      against the       pins                after their pin,
        (reference)      latest           reference                             mean
======  ===============  ===============  ================  ==================  ===================
SS      622.8            590.7 to 650.2   -20.1 to +26.7    289.5 to 294.5      327.4
TT      470.2            443.3 to 491.0   -15.7 to +19.8    218.6 to 223.6      241.2
FF      384.5            361.4 to 406.8   -12.3 to +16.2    178.3 to 183.3      193.1
======  ===============  ===============  ================  ==================  ===================

Sign-off holds every port register to within 40.7 ps (5% of the period) of
the reference. Run r18 meets this at every corner, with 26.7 ps at SS,
19.8 ps at TT and 16.2 ps at FF (sign-off's figures). The latest port
registers are the output queue's count and empty flags on the east side,
at +26.7 ps at SS. The west-edge port registers lie between -20.1 and
+16.1 ps of the reference at SS.

The corners are SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold,
and TT (0.70 V, 25 C). The SDC drives ``clk``, like every input, with a
BUFx4_ASAP7_75t_R.

Port timing
-----------

In ``func`` the block has the specification's budgets, arranged by
interface in ``constraints/herderite_pic.func.sdc``. An input budget is the
latest arrival of the data at the pin after the reference edge. An output
budget is the time that the outside needs before the next reference edge.
Every minimum delay is 0.

================  ========================================  =====  ==================  =====
interface         inputs                                    ps     outputs             ps
================  ========================================  =====  ==================  =====
samples           ``smp_data``, ``smp_first``,              366    ``smp_ready``       326
                  ``smp_position``, ``smp_valid``
coefficients      ``coef_data``, ``coef_first``,            407    ``coef_ready``      326
                  ``coef_valid``
decoder LLRs      ``llr_data``, ``llr_first``,              326    ``llr_ready``       326
                  ``llr_position``, ``llr_valid``
extrinsic LLRs    ``ext_ready``                             326    ``ext_data``,       326
                                                                   ``ext_first``,
                                                                   ``ext_valid``
reset and scan    ``rst_n``, ``scan_en``, ``scan_in``       407    ``scan_out``        326
================  ========================================  =====  ==================  =====

For example, a sample word must be at the west pins 366 ps after the
reference edge, which leaves the block 814 - 366 - 25 = 423 ps after the
setup uncertainty. The block must have ``ext_data`` at its pins by
814 - 326 - 25 = 463 ps after the reference edge. The coefficient budget is
the largest because their source, the channel estimator, sits across the
chip.

The SDC also sets 25 ps of setup and 8 ps of hold uncertainty, a derate of
5% early and late on cells and nets (10% on the LLR SRAMs), a
BUFx4_ASAP7_75t_R driving every input and 10 fF on every output. In
``shift`` every port has 4,000 ps outside, in and out, at the 10 ns period.

The minimum input delay of 0 ps from the reference costs hold buffers in
front of the port registers, 343 of the top's 2,623 in run r18 (``make
top-hold-report`` on the routed database after the top's ECO stage, with
the final parasitics).

Reset
-----

``rst_n`` is synchronous and active low. It is timed as an input with the
407 ps budget, so the chip must assert and release it synchronously to
``clk``, for example from its own reset synchronizer on this clock. It must
stay low for at least 4 cycles. The top samples it in an edge register with
no logic in front and registers it a second time. A third register holds
the logic in reset while either of the two is low. Each partition gets a
copy registered beside it and registers it once more before use. These
registers are timed paths and are not a synchronizer for an asynchronous
source.

From the fourth rising edge at which ``rst_n`` is low until the fourth
rising edge after it rises, ``smp_ready``, ``coef_ready``, ``llr_ready``
and ``ext_valid`` are low and no word moves. Every clock gate is open while
its local reset is active. The SRAM contents survive a reset but are not
used, so the tables must be written again before the next RUN (interface
specification, section Reset).

Scan
----

Full scan uses 8 chains in the ``shift`` mode, whose SDC runs ``clk`` at a
10 ns period with ``scan_en`` high. ``scan_en`` is also the test enable of
every clock gate, and ``func`` holds it low. Chain i starts at
``scan_in[i]``, runs through the top's segment i and then through chain i
of ``u_part0`` to ``u_part3`` in that order, and ends at ``scan_out[i]``. A
lockup latch stands just outside each partition's scan input, clocked with
that partition's clock feed and open while the clock is low, which makes 32
latches. The top's tree stage orders each chain's top segment by clock
leaf, so that most links join flops on the same leaf. It keeps each
segment's flops and its first and last flop, so the lengths are those of
the scan stage. The lengths below come from the tree stage's chain report
of run r18 (``reports/5_cts_scan_chains.txt`` in the top's build folder),
which is also the order that the scan flush reads, with the partition
chains of the same run (``reports/4_scan_chains.txt``).

=====  ==========  ==================  ==============  ============================
chain  top flops   flops in each       flops from      ``scan_out`` against
                   partition           pin to pin      ``scan_in``
=====  ==========  ==================  ==============  ============================
0      953         1,274               6,049           inverted
1      953         1,274               6,049           inverted
2      953         1,274               6,049           inverted
3      953         1,275               6,053           inverted
4      952         1,274               6,048           not inverted
5      953         1,274               6,049           inverted
6      953         1,274               6,049           inverted
7      953         1,274               6,049           inverted
=====  ==========  ==================  ==============  ============================

The chains hold 48,395 flops in all, and a load of the longest chain
takes 6,053 shift cycles, or 60.5 us at 10 ns. Each scan flop passes its
data on inverted and the latches do not invert, so a chain with an odd
number of flops inverts. ``make top-scan-check`` shifted a pattern through
all 8 chains (48,395 flops) of run r18's final netlist, with the
partition's netlist in its four places, and passed.

In the ECO design the six new registers of each partition are scan flops on
partition chain 4, between ``u_code1_port.ram_data[17]`` and
``g_lane[0].u_lane.channel_delay[0][35]``, in this order:
``u_residual.factor[2]``, ``factor[1]``, ``factor[0]``,
``u_config.run_factor[2]``, ``run_factor[0]``, ``run_factor[1]`` (positions
965 to 970 of the partition's chain). Ports, pins and the number of chains
stay as they are, and the top's netlist does not change; only chain 4 grows:

=====  ==========  ==================  ==============  ============================
chain  top flops   flops in each       flops from      ``scan_out`` against
                   partition           pin to pin      ``scan_in``
=====  ==========  ==================  ==============  ============================
4      952         1,280               6,072           not inverted
=====  ==========  ==================  ==============  ============================

The other chains are those of the table above, so the ECO design's chains
hold 48,419 flops and its longest chain, chain 4, takes 6,072 shift cycles
(60.7 us at 10 ns). The chain lists of the ECO design are
``reports/6_eco_scan_chains.txt`` in the ECO partition's build folder and
``reports/5_cts_scan_chains.txt`` in ``build/herderite_pic_eco``, which
``eco/top_chains.py`` writes from the frozen top's list with the ECO
partition's lengths; both flushes and the hand-off read them
(``pic_partition_scan_chains.txt`` and ``herderite_pic_scan_chains.txt`` in
each hand-off folder).

Hand-off views
--------------

``make handoff`` collects the views from the finished builds of both
levels. It does not run the flow, so ``make top-final``,
``make partition-final`` and ``make partition-views`` must have run first.
The top's final stage follows its ECO stage (``make top-eco``,
``flow/top/eco.tcl``), which mends the last setup and hold misses on the
routed database by sizing cells and adding hold buffers, and routes only
the changed nets again. ``TOP_DIR`` selects the top's build folder
(``build/herderite_pic`` by default).

The views of the ECO design come from the ECO partition (``make eco-final
eco-views``) and the frozen top's layout, whose GDS is streamed again with
the ECO partition (``make eco-top``), and go to ``build/handoff/eco``:

::

    make handoff HANDOFF_SET=eco

=====================  ===================================================================
view                   content
=====================  ===================================================================
GDS                    the whole block, with the partitions from their own GDS. The
                       34 SRAMs are empty ``fakeram_256x128`` and ``fakeram_256x64``
                       cells, to be filled with the memory layouts.
LEF                    the block's abstract, with its outline and pins
Liberty, SS, TT, FF    the block's timing model at each corner
netlist                the gate-level netlist of the final database
SPEF, one a corner     the extracted parasitics. ASAP7 has one set of extraction rules,
                       so every corner has the same parasitics.
SDC, one a mode        ``func`` and ``shift``, with the port budgets above
=====================  ===================================================================

The Liberty views are estimates. The SRAM models exist only at the typical
corner, so the SS and FF timing through every SRAM rests on the typical
view under the SDC's wider 10% derate.

ECO design
----------

After sign-off the block takes one late change, partial cancellation. The
partitions then subtract n/8 of the regenerated sum instead of all of it,
with n = 8 - min(f, 4) from the factor field f in bits [7:5] of each RUN
header, so n runs from 8 (f = 0) down to 4. The top already scales each
user's own term by the same n in the frozen design, so the extrinsic LLRs
leave out the decoder's prior exactly in the ECO design. The frozen
partitions ignore f, so with the frozen design the decoder should send
f = 0, which gives the same output in both designs. Any other f there
gives an output that does not remove the prior exactly. The interface
specification defines the field (section Cancellation factor, ECO design only).

The change lies inside the partition's residual unit, beside the chip
buffers. The floorplan leaves room for about 450 cells there. The change adds six
registers (``run_factor[2:0]`` and ``factor[2:0]``) to each partition and
reads a port register that the frozen partition already has. The
partition's outline, pins and pin order and the whole top stay as they
are, with the same targets. For the chip
team, the outline, pins, keep-out, power grid and port budgets of these
notes therefore hold for the ECO design too. The GDS, netlist, SPEF and
Liberty change with the partitions' contents and must be taken again from
the ECO build. The ECO's layout is built on the signed-off partition's
routed database and has its own sign-off configuration at each level.

In run r18 the ECO added 372 cells to each partition, in the channel
between the chip buffers and the code tables, and moved, resized or removed
none of the frozen ones; it routed its own nets, the SRAMs' nets and 249
scan-enable nets again. Both levels of the ECO design pass sign-off there.
The partition's setup at SS is +18.1 ps and its hold at FF +2.8 ps, against
+15.2 and +3.7 ps in the frozen partition of the same run. Flat timing with
the ECO partition in its four places meets setup at SS and hold at FF in
both modes (hold +3.5 ps in both), and the top's scan flush passes on all
8 chains.
