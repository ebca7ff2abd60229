r17: make signoff on run r16's build, the shift port reference, the top's slew ECO
===================================================================================

Run r17 is ``make -j3 signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` on the
build folder of run r16 (a clean checkout of commit 1d586a9, see
``runs/r16_release_build.rst``), with the checkout moved to commit a768f6a
and later 43c73a9. The flow runs a stage again only when the content of its
inputs changes, so the stages whose scripts did not change since 1d586a9
kept r16's results: the partition up to its routed database and the top up
to its routed database. What ran again, and why:

- the partition's ECO stage, final stage and timing views, for the hold
  swaps of commit 11aaa38;
- flat timing's port reference and sessions, for commit a768f6a;
- the ECO design's layout, for the route attempts of commit a768f6a;
- the top's ECO stage and everything after it, for the slew repair of
  commit 43c73a9 (run in the working checkout on a copy of the same
  databases, and copied back into the build folder with its stamps).

The partition
-------------

The ECO stage swapped five registers to a slower threshold voltage, as on
the copy of run r16 (``runs/r16_release_build.rst``)::

    [INFO FLW-0040] SS setup WNS 10.9 TNS 0.0, hold WNS 14.4 TNS 0.0 ps
    [INFO FLW-0040] FF setup WNS 308.4 TNS 0.0, hold WNS 3.8 TNS 0.0 ps
    [INFO FLW-0073] 5 registers swapped to a slower threshold voltage for hold in the placed contexts
    [INFO FLW-0074] left under the margin: u_chan_port.ram_address[3]$_DFF_P_/SI 3.8 ps

The three timing views came out with the same content as r16's, so no
stage of the top ran again for them. Sign-off with ``--record`` passed all
28 checks (``build/signoff/pic_partition``): setup +10.9 ps at SS, hold
+3.8 ps at FF (+1.9 ps in r16), recorded in ``runs/signoff.csv``.

Flat timing and the shift port reference
----------------------------------------

The kit's Liberty gives the ICG cells' clock arcs a ``when`` condition on
ENA and SE, and OpenSTA then passes no rising edge through an ICG whose SE
is held at 1 (``signoff help closing`` says the same; the command's own
sessions time those registers). The shift SDC holds ``scan_en`` at its port,
so when ``flow/top/port_reference.tcl`` resolved it on the top's final
database, the mean clock arrival counted only the registers outside the
clock gates, and shift mode counted its ports from
``u_llr_memory.macro_address[1][1]`` where func mode counts from
``u_soft_store.g_row[29].word[13]``. The two shift hold misses of r16 at
``coef_data[19]`` and ``coef_data[27]`` came from that earlier reference.
Commit a768f6a reads the shift SDC there with the hold on the scan flops'
select pins, as flat timing times shift mode, and puts it back on the port
before writing::

    [INFO FLW-0124] port reference chosen with scan_en held at the select pins of 7623 scan flops
    [INFO FLW-0122] port reference u_soft_store.g_row[29].word[13]$_DFF_P_/CLK, written to build/flat/herderite_pic/shift.sdc

Flat timing on r16's top with this partition then passed::

    PASS  flat-timing  flat timing: no violating endpoint and no untimed data pin (func hold at FF 4.4 ps,
          func setup at SS 0.0 ps, shift hold at FF 4.4 ps, shift setup at SS 4364.7 ps)

The top's sign-off on r16's top
-------------------------------

The top's sign-off with ``--record`` (``build/signoff/herderite_pic``) ran
to the end for the first time on the current scripts. It failed only
``electrical``, 11 of 13 items, on two pins over Liberty's slew limit at SS
in both modes::

    slew/func/SS  2 pins over; worst u_output_queue.g_row[70].u_row_gate.u_icg/ENA 0.3841 ns (at most 0.32),
                  _36024_/Y 0.372 ns (at most 0.32)

All other 27 checks passed, among them ``slack`` (36 items: setup 0.0 ps,
the borrowing lockup latch, hold +5.5 ps at SS and +9.5 ps at FF) and
``clocks``, with the port registers' skew at 26.2 ps at SS, 20.2 ps at TT
and 17.0 ps at FF against the bar of 40.7 ps, all 233 within. The net
is the enable of output queue row 70's clock gate, driven by an OAI21x1
81 um away (23 fF of wire). Its setup slack at SS was 14.2 ps.

Commit 43c73a9 gives the top's ECO stage a slew step: it reads the timer's
slew violators on the extracted routes, puts a BUFx4f beside the driver
of each such net, and routes the changed nets again with the rest of the
ECO. On r16's routed top (a copy in the working checkout, with the same
inputs) the stage ran in 54 minutes::

    [INFO FLW-0097] 12 setup endpoints under 5 ps at SS, 0 hold endpoints under 1 ps at FF, 2 pins over the slew limit at SS
    [INFO FLW-0109] eco_slew_buf_1 buffers net u_output_queue.g_row\[70\].u_row_gate.open beside its driver _36024_/Y
    [INFO FLW-0100] 13 cells new or resized, 26 nets to route again
    [INFO FLW-0103] ECO routed in 1 attempts
    [INFO FLW-0105] after the ECO: 0 setup endpoints under 0 ps at SS, 0 hold endpoints under 0 ps at FF, 0 pins over the slew limit at SS

The design area stayed at 105,149 um2 (79%). The new top went into the
build folder with its stamps, and its sign-off with ``--record`` passed::

    SIGNOFF PASS herderite_pic: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

=====================  ======================  ======================
figure                 r11 (earlier scripts)   r17
=====================  ======================  ======================
setup at SS            0.0 ps                  0.0 ps
hold at SS / FF        - / +8.3 ps             +5.5 / +9.5 ps
port-register skew SS  39.4 ps                 26.5 ps
port-register skew FF  28.3 ps                 17.2 ps
wire length            380,101 um              327,469 um
standard cells         -                       30,047
static IR, VDD / VSS   2.04% / 1.64%           2.04% / 1.64%
=====================  ======================  ======================

Setup reads 0.0 ps because a scan lockup latch borrows time
(``u_coef_input.edge_data[40]`` to ``scan_lockup_0_0``); every flop-to-flop
path meets. Flat timing on this top passed again (func setup 0.0 ps, func
hold +4.4 ps, shift setup +4,364.4 ps, shift hold +4.4 ps; the placed
contexts are in the specification, section Placed contexts), and so did
every own check (``make targets-check``: SLVT 7.97% and 5.49%,
utilization 52.0%, channels 11.83 um, no path between partitions, latency
6 and 7 cycles, the partition's scan flush, four-state, IR split 2.44% and
1.92%).

Hold buffers of the top
-----------------------

``make top-hold-report`` on r16's tree and routed databases, by endpoint
class (the routed database before the slew ECO)::

    class             buffers endpoints per end  w/o < 0 SRAM channel  column    west    east
    SRAM inputs           392       392     1.0       66          384       8       0       0
    partition inputs        0         0       -        0            0       0       0       0
    port registers        323       174     1.9      173            2       0     182     139
    scan links            923       912     1.0      179          117     388      68     350
    other endpoints       911       806     1.1      188          498     103     197     113
    no endpoint             0         0       -        0            0       0       0       0
    total                2549

That is 2,288 after the tree and 2,549 routed, against 4,994 in run r11
and 10,191 in run r10.

The top's scan flush on this top (``make top-scan-check``) passed::

    48395 flops and 40 lockups or ports on 8 chains, 6181 samples, 129 with every link checked
    0 mismatches on 0 links
    scan flush passed on all 8 chains

The ECO design
--------------

The ECO design's layout (``eco/partition_eco.tcl`` on the frozen
partition's final database) now runs each detailed route attempt in a
session of its own (``flow/scripts/eco_route.tcl``). It added 378 cells,
moved and resized none, and routed 461 nets with the SRAMs' nets. Each of
its first three attempts stopped on DRT-1231 at the SE pin of a frozen
scan flop, each time another one, and each attempt routed the nets named
before it afresh::

    attempt 1: g_lane[3].u_lane.we_imag_real_low[3]/SE (net7863), in the first pass
    attempt 2: u_regen_sum.sum_real[16]/SE (net7695), in the second pass
    attempt 3: g_lane[1].u_lane.g_ring[1].ring_real[1][45]/SE (net7764), in the second pass

The three flops lie 31.1, 14.7 and 39.8 um from the nearest new cell, so
the pins are not crowded by the ECO's cells. A likely cause, not yet shown:
the router rips up frozen nets while it repairs the violations of its first
passes (about 2,000 in the first), and the pins of such a net have no
access point, since the incremental route computed access points only for
the pins of the nets it was given (3,853 pins at its start).

The fourth and last attempt that the stage allows routed clean::

    [INFO FLW-0059] ECO routed in 4 attempts

The stage ran from 15:36 to 20:15 UTC, most of it in the four routes.
Its threshold-voltage stage then found nothing to swap, and the final stage
read on the extracted routes::

    [INFO FLW-0040] SS setup WNS 13.7 TNS 0.0, hold WNS 20.7 TNS 0.0 ps
    [INFO FLW-0040] FF setup WNS 309.7 TNS 0.0, hold WNS 2.8 TNS 0.0 ps

`signoff help closing` reports that destroying every wire and keeping the
guides also routed such an ECO; that reroutes the frozen nets too, so it is
not in the flow.

The ECO partition's sign-off with ``--record``
(``build/signoff/pic_partition_eco``) passed 28 checks, ``frozen`` 7 of 7
and the goals 6 of 6 among them: setup +13.7 ps at SS, hold +2.8 ps at FF,
378 cells added, none moved; coverage 100% of lines and branches, mutants
86.7% and 85% in control. Flat timing of the ECO design
(``build/flat/eco``) passed: func setup 0.0 ps, func hold +3.5 ps, shift
setup +4,364.4 ps, shift hold +3.5 ps, no untimed data pin, and so did
its scan flush through the top (``make top-scan-check`` on the ECO
netlists). The ECO top's sign-off and the ECO design's own checks were
still running when this record was written.

Release runs
------------

With both levels recorded, ``signoff run --release`` ran on the same build
(``build/signoff/release_partition``, ``build/signoff/release_top``)::

    SIGNOFF PASS pic_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS herderite_pic: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

In both, ``record`` passed 16 of 16 items against ``runs/signoff.csv``.
These runs are not release 1.0: the ECO design has no sign-off on the
current scripts, and the build is r16's clean build moved on by three
commits rather than one ``make signoff`` from a clean checkout.

Memory
------

A clean build of commit a768f6a started beside r17 at 16:22 UTC at a lower
priority. It was stopped at 16:47 in the partition's route stage, because
r17's ECO design route (17 GB) and the top's ECO route (12 GB) would have
run beside the partition's detailed route (about 20 GB in r16) on 47 GB.
The partition's first ``--release`` run was stopped too, at 17:02, with
7 GB left, and run again later.
