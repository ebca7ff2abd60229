r16: clean make signoff of commit 1d586a9, the top routed and the flat hold miss inside the partition
=====================================================================================================

Commit 1d586a9 was cloned into a folder of its own, with ``build/`` empty,
and ``make -j3 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` started there at
09:15 UTC. At 11:48, while the top was in detailed routing, commit
5401af1 was pulled into that clone, which changes only flat timing and its own
check (``flow/top/flat_timing.tcl``, ``flow/top/flat.mk``,
``tests/targets/flat_verdict.py`` and its cases). Flat timing runs after the
top's final stage as a make of its own, so the build's flat timing is that
of 5401af1 and every stage before it is that of 1d586a9. Commit 11aaa38
(the partition ECO stage's hold swaps, below) was not pulled into it.

A second top build on the partition of run r15 ran beside it at a lower
priority, to see the top's sign-off early. The kernel killed its detailed
route for memory at 11:43, in the third pass, while the release build's
top route and the ECO design's route held 15 GB and 18 GB.

The partition
-------------

The partition rebuilt from the RTL in 1 h 25 min (09:15 to 10:40 UTC).
Its ECO stage moved nothing and passed the routed database on. Its sign-off
with ``--record`` passed::

    SIGNOFF PASS pic_partition: 28 passed (record included)

=====================  ======================  ======================
figure                 r15                     r16
=====================  ======================  ======================
setup at SS            +10.8 ps                +10.9 ps
hold at FF             +2.7 ps                 +1.9 ps
wire length            252,996 um              253,004 um
=====================  ======================  ======================

The two builds of the same scripts differ by a few wires, so the hold
figure moved by 0.8 ps.

The top
-------

The top's tree stage took 2,288 hold buffers (2,041 endpoints). Global
route had no overflow (385,834 um), and the route stage's repairs closed
to -10.9 ps of setup at SS, with hold +15.1 ps at SS and +12.3 ps at FF::

    [INFO FLW-0040] SS setup WNS -10.9 TNS -76.0, hold WNS 15.1 TNS 0.0 ps
    [INFO FLW-0040] FF setup WNS 0.0 TNS 0.0, hold WNS 12.3 TNS 0.0 ps

Detailed routing took 1 h 59 min on 12 threads, from 11,625 violations
after the first pass to one marker for several short passes and none at
the end (328,647 um). The ECO stage then read 12 setup endpoints under
5 ps at SS on the extracted routes (-4.5 ps the worst), resized 12 cells
(two BUFx2 to SLVT, ten HB4xp67 hold cells to BUFx4 in SLVT), routed the
24 nets again in one attempt and ended with::

    [INFO FLW-0094] ECO route: 0 routing violations, 0 nets without wires, 0 antenna violations
    [INFO FLW-0040] SS setup WNS 0.0 TNS 0.0, hold WNS 5.5 TNS 0.0 ps
    [INFO FLW-0040] FF setup WNS 0.0 TNS 0.0, hold WNS 9.5 TNS 0.0 ps

The final stage reported 105,149 um2 of design area (79% utilization).

The ECO design
--------------

The ECO design's layout on the partition of this build stopped on
DRT-1231 in its first detailed route after 42 minutes (pin SE of
``g_lane[3].u_lane.we_imag_real_low[3]``), freed that net and routed again
in the same session. That second route was still running after 3 h 40 min,
so the ECO design has no sign-off in this run. The frozen design's ECO
stage learned in run r14 that a route after DRT-1231 needs a session of its
own; the ECO design's script does not do that yet.

Flat timing in shift mode
-------------------------

OpenSTA passes no rising edge through an ICG cell whose SE is held at 1.
With ``scan_en`` held at its port, shift mode therefore left every register
behind a clock gate untimed: in the r15 partition alone, 1,803 of its
31,289 register and SRAM data pins were timed. Holding ``scan_en`` at the
scan flops' select pins instead (commit 5401af1) timed all of them except
the 10,193 select pins, as in ``func``. On the r15 top's tree database with
the r15 partitions, every flat session then had no untimed data pin apart
from the 48,396 held constant (48,395 select pins and one register whose
input is tied low).

The partition's hold in its placed contexts
-------------------------------------------

The same test showed the partition's worst internal hold path at -0.4 ps
at FF in all four copies, against +3.0 ps in the partition alone::

    -0.4  u_part0/g_lane[3].u_lane.symbol_q[15]$_DFF_P_  u_part0/u_sequencer.chip_row[3]$_DFF_P_/SI

Alone, the SDC's driving cell on ``clk`` gives 15.6 ps early and 13.1 ps
late at the pin, 2.5 ps in favour of hold; in the top, one clock buffer
drives both ends of the path, and clock reconvergence removes only its
common part. So the partition needs a few ps more hold than its own
sign-off asks. Commit 11aaa38 gives the partition's ECO stage a 6 ps hold
margin at FF on the extracted routes: it swaps the register that launches
each path under the margin to a slower threshold voltage of the same
footprint, where every path through it keeps 10 ps of setup at SS. On
this build's routed partition (a copy in the working checkout), it swapped
five registers::

    [INFO FLW-0072] g_lane[3].u_lane.symbol_q[15]$_DFF_P_ to SDFHx1_ASAP7_75t_L: hold at u_sequencer.chip_row[3]$_DFF_P_/SI 1.9 to 7.1 ps, setup through it 45.6 ps
    [INFO FLW-0071] g_lane[3].u_lane.symbol_q[13]$_DFF_P_ stays SDFHx1_ASAP7_75t_L: hold at u_chan_port.ram_address[3]$_DFF_P_/SI 3.8 to 13.3 ps, setup 7.7 ps
    [INFO FLW-0073] 5 registers swapped to a slower threshold voltage for hold in the placed contexts
    [INFO FLW-0074] left under the margin: u_chan_port.ram_address[3]$_DFF_P_/SI 3.8 ps

The partition's three timing views came out identical to the build's, so
the top stands as built. The sign-off run of that partition
(``build/signoff/dev16_partition``) passed 28 checks with hold +3.8 ps and
setup +10.9 ps, and failed only ``routing``, whose tile run the kernel
killed for memory (``openroad exited with -9``) while the release build's
routes ran; it has not been run again.

Flat timing of the build
------------------------

With every register timed in shift mode, the build's flat timing
(``build/flat/herderite_pic``) failed on two input ports::

    mode=func corner=SS check=setup wns_ps=0.0 violations=0 untimed=0
    mode=func corner=FF check=hold wns_ps=2.5 violations=0 untimed=0
    mode=shift corner=SS check=setup wns_ps=4364.7 violations=0 untimed=0
    mode=shift corner=FF check=hold wns_ps=-1.0 tns_ps=-1.1 violations=2 untimed=0
      -1.0  coef_data[19]  u_coef_input.edge_data[19]$_DFF_P_/D
      -0.1  coef_data[27]  u_coef_input.edge_data[27]$_DFF_P_/D

The shift SDC, written on the top's final database, counts the ports from
``u_llr_memory.macro_address[1][1]``, where the func SDC counts them from
a register of the soft mapper. The cause of the difference between the
modes' references is not yet read. Flat timing of the same top with the
partition of commit 11aaa38 (``build/flat/dev16_swapped`` in the working
checkout) gave func hold +4.4 ps in place of +2.5 ps, and the same two
shift hold misses at the inputs (-1.0 ps on 2 endpoints). The top's sign-off and scan flush had not
finished when this record was written.
