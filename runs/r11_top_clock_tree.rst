r11: the top's clock tree balanced, its hold buffers cut
=========================================================

``make top-route`` and ``make top-final`` with ``top_dir`` set to a build
folder of its own for each try, from the placed and scan-stitched database
of run r10 (the stages before the tree are unchanged since then), on the
views and GDS of the partition of run r08. Openroad ran with 8 threads, 12
in routing. The clock report is ``make top-clock-report``
(``flow/scripts/clock_report.tcl``), the hold-buffer count
``make top-hold-report`` (``flow/scripts/hold_buffers.tcl``).

Cause
-----

Run r10 missed two things at sign-off, both from the tree builder's tree.
Its registers spread over 128 ps at SS, and the port registers at the
die's edges sat about 40 ps after the mean over all registers, the
reference of the port budgets, with the output queue's read pointers 73 ps
after it:

::

    group        cor  count      min     mean      max   spread   min-ref   max-ref
    reference    SS       -        -    462.5        -        -         -         -
    ports_west   SS     114    408.3    499.1    507.6     99.4     -54.2     +45.1
    ports_east   SS     119    492.0    505.7    535.6     43.6     +29.5     +73.1
    registers    SS    7390    407.3    462.5    535.5    128.2     -55.2     +73.0

The same spread gave the four setup misses of r10: the fetch slice was
clocked 67 ps after the mean and the soft mapper's code registers, behind
their clock gate, 66 ps before it. It also cost hold buffers. By endpoint
class (``top-hold-report`` on r10's routed database, 10,191 cells named
``hold*``; the repairer's own message counted 6,758):

==================  =======  =========  =====================================
class               buffers  endpoints  cause
==================  =======  =========  =====================================
LLR SRAM inputs     2,615    413        each SRAM's clock 14 to 67 ps after
                                        the registers that launch its inputs,
                                        with 50 ps of hold time in its view
port registers      1,276    178        the port budgets' minimum input delay
                                        of 0 ps from the mean, with the port
                                        registers 37 ps after it at FF
scan links          6,061    4,369      chains stitched by place, so that
                                        most links join two leaves of the
                                        tree and take the derate on the
                                        clock paths they don't share
others              239      182
==================  =======  =========  =====================================

Changes
-------

All in the tree stage (``flow/top/cts.tcl``, procedures in
``flow/scripts/clock_tree.tcl``):

* Every tree wire longer than 60 um gets BUFx8 repeaters spaced along it.
* Every leaf is brought to the latest leaf at SS by BUFx4 stages of about
  26 ps, put as high in the tree as all the leaves below allow. The
  placement estimate with the clock on M5 predicts the routed offsets of
  r10's leaves as 1.06 times the estimate, with 9.5 ps of scatter, so the
  balance works on that estimate.
* Each LLR SRAM's clock buffer climbs the tree until the SRAM is clocked at
  least 100 ps ahead of its nearest leaf at SS, and stands beside the
  buffer whose input it shares.
* The scan chains are reordered by clock leaf: each keeps its flops, head
  and last flop, and takes the rest leaf by leaf. Links between leaves
  went from 5,536 to 1,122. The stage writes the new order to
  ``reports/5_cts_scan_chains.txt``, which the scan flush now reads.

Tries
-----

=====  ===========================================  ==========================================
try    change                                       outcome
=====  ===========================================  ==========================================
a      balance only                                 port registers -9.5 to +17.3 ps at SS
                                                    (estimate); global route -1.8 ps setup
                                                    after repair; stopped for b
b      SRAMs 180 ps ahead, then 100 ps, and the     read paths took 1,614 hold buffers at
       scan chains reordered                        180 ps; at 100 ps the SRAM buffers, beside
                                                    the leaves, loaded the upper nets with long
                                                    wires and put the read pointers 56 ps late;
                                                    stopped before detailed routing
c      SRAM buffer beside the buffer whose input    routed clean; sign-off failed only on the
       it shares                                    output queue's read pointers (below)
d      repeaters on tree wires over 60 um           the deciding build (below)
=====  ===========================================  ==========================================

Try c passed every check of a whole sign-off run but slack and clocks, and
those only at the output queue. Its read pointers sit on a leaf at the end
of a 136 um wire from the column through the channel east of the keep-out;
routed, that stage took 103.7 ps at FF against about 30 ps for a leaf
buffer, and the placement estimate had put the leaf within 21 ps of the
mean:

::

    fail setup/func/SS: -0.019675 ns (at least 0), u_output_queue.read_pointer[0]$_SDFFE_PP0P_/QN to u_output_queue.ext_data[12]$_DFF_P_/D; 10 of 16972 endpoints miss, by 0.1144 ns in all
    fail hold/func/FF: -0.01306 ns (at least 0), ext_ready to u_output_queue.read_pointer[2]$_SDFFE_PP0P_/D; 9 of 16972 endpoints miss, by 0.07949 ns in all
    fail port_skew/func/SS/clk: 0.060606 ns (at most 0.0407), u_output_queue.queue_empty$_SDFF_PP1_/CLK at 0.5836, mean 0.523; 8 of 233 port registers over

Every other port register lay within 21 ps of the mean at SS. Hold
buffers after routing, by class: SRAM inputs 572, port registers 1,198,
scan links 1,285, others 1,428, in all 4,483 against 10,191 in r10.

The deciding build (try d)
--------------------------

Scripts of commit 96eae95 up to routing and b004393 for the ECO and the
final stage, in ``build/top_r15``. The tree stage put 39 repeaters on
long wires, brought the 895 leaves from 469.3 to 597.4 ps at SS to 568.1
to 597.4 ps, clocked the six LLR SRAMs 104 to 154 ps ahead of their
nearest leaves, and reordered the scan chains (5,536 links between leaves
before, 1,122 after). The partition pins were clocked at 303.3 ps through
three delay stages, against a target of 292.9 ps. Global route had no
overflow (M2 21.7%, M3 21.0%). Detailed routing took about 60 minutes on
a loaded machine: 12,138 markers after the first pass, then 1,757, 1,112,
28, 7, one marker (M5 spacing between the ``clk`` and ``rst_n`` wires at
their pins) for some 50 passes, and none at the end.

Routed, before the ECO, sign-off failed only on setup, at the output
queue:

::

    fail setup/func/SS: -0.003 ns (at least 0), u_output_queue.read_pointer[2]$_SDFFE_PP0P_/QN to u_output_queue.ext_data[11]$_DFF_P_/D; 2 of 16972 endpoints miss, by 0.005996 ns in all
    PASS  clocks       10 of 10 items passed
        port_skew/func/SS/clk: 0.039376 ns (at most 0.0407), u_output_queue.read_pointer[4]$_SDFFE_PP0P_/CLK at 0.6123, mean 0.573; 0 of 233 port registers over

and flat timing showed one hold miss of 1.6 ps at FF from ``ext_ready`` to
the queue's count. The ECO stage (``flow/top/eco.tcl``) then sized 34
cells and added one hold buffer on the routed database, and routed the 94
changed nets again in one attempt (25 minutes, no marker left).

Clock arrival on the final extraction (``make top-clock-report``):

::

    group        cor  count      min     mean      max   spread   min-ref   max-ref
    reference    SS       -        -    573.0        -        -         -         -
    ports_west   SS     114    556.7    574.6    579.6     22.9     -16.3      +6.6
    ports_east   SS     119    580.3    587.3    612.3     32.1      +7.3     +39.4
    registers    SS    7390    547.5    574.0    611.0     63.4     -25.4     +38.0
    ports_east   TT     119    438.0    445.5    464.8     26.8      +5.7     +32.5
    ports_east   FF     119    357.6    365.8    381.6     24.0      +4.3     +28.3

Every port register now lies within the bar, but the output queue's read
pointers take 39.4 ps of the 40.7 ps at SS (39.6 ps after the ECO). The aim of 30 ps is not met
there: their leaf still comes out about 20 ps later routed than the
placement estimate says.

Hold buffers on the routed database (``make top-hold-report``):

==================  ======  ======  ================================================
class               r10     r11     what is left, and why
==================  ======  ======  ================================================
LLR SRAM inputs     2,615   759     the SRAMs' 50 ps hold time where a SRAM came out
                                    less far ahead than planned
port registers      1,276   1,045   the port budgets' minimum input delay of 0 ps
                                    from the mean, with the derate
scan links          6,061   1,319   the 1,122 links between leaves
others              239     1,871   mostly the SRAMs' read paths, now that the SRAMs
                                    are clocked ahead (861 in the SRAM channels)
total               10,191  4,994   after the ECO, which added one
==================  ======  ======  ================================================

Whole sign-off run on the final database (``signoff run
signoff/herderite_pic.toml -D build=build/top_r15 -j 8 --record``, 32
minutes, drc most of it), after the partition's own whole run had passed
again on its re-streamed GDS:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed, 1624 s
    PASS  levels       1 of 1 items passed
    figures: ... cell_area_um2=5501.7 wire_length_um=3.801e+05 power_mw=472.01 setup_slack_ns=0 hold_slack_ns=0.008319 ...
    SIGNOFF PASS herderite_pic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The worst setup slack, 0 ps, is a lockup latch that borrows time; every
flop-to-flop path meets. Port-register skew on the final database is 39.6
ps at SS, 32.7 ps at TT and 28.4 ps at FF (``make top-clock-report``).
Flat timing (``make flat-timing``) passes in both modes: func setup with
no violation, hold +2.0 ps at FF, shift hold +10.0 ps, and no violation
in any of the four placed contexts. The top's scan flush passed on all 8
chains (48,395 flops), and every own target check passed (SLVT 5.09%,
channels 11.83 um, IR split 2.29% and 1.89%).

Not run: a whole ``make signoff`` from a clean checkout; the figures come
from ``build/top_r15``, built stage by stage under make from the placed
database of run r10. The partition's GDS was streamed anew when a new
checkout gave its scripts new dates; the GDS rules now hash their inputs'
content.
