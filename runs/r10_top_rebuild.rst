r10: the top rebuilt on the signed-off partition
================================================

``make top-final`` in ``build/herderite_pic`` (openroad with 8 threads, 12
in routing and the ECO) on the views and GDS of the partition of run r08.
Every stage ran under make, from synthesis on, with the scripts of commit
d46383e up to routing; the final stage reads the routed database, as in
run r09, since no ECO could be finished (below).

Changes since run r09, each aimed at one of its misses:

* Synthesis of the top keeps every register's RTL name (register arrays
  map to flops word by word, no flop is folded into a ROM read port, equal
  flops are not merged). The partition's netlist is unchanged, byte for
  byte. 23,808 cells and 7,623 flops (24,147 and 7,617 before).
* The top grid's M5 to M8 stacks have at most six cuts, so that no M6 pad
  is taller than 0.64 um, with M5 straps at 2.7 um in place of 5.4 um; the
  M9 straps over the LLR buffers are 3.96 um wide in place of 4.4 um. The
  grid's own estimate of the worst drop went from 2.11% to 2.19%.
* Each scan chain starts at the free flop nearest its ``scan_in`` port,
  and no stage leaves the scan entry out of timing any more.
* A BUFx12 just outside each partition's ``clk`` pin drives the pin and the
  eight lockup latches in front of that partition.
* An ECO stage was to move port registers more than 25 ps from their mean
  clock arrival to another leaf behind the same clock gate, or delay the
  clock of an early one (or of its gate) with a chain of BUFx4, and repair
  the last setup misses. None of its versions gave a clean database
  (below), and it is out of the flow.

Flow figures (the flow's own timing, SS setup and FF hold):

=========================================  ==========  =========  ==========
point                                      SS setup    FF hold    TNS SS ps
                                           WNS ps      WNS ps
=========================================  ==========  =========  ==========
placement, ideal clock                     -170.6      +12.3 SS   -11,338
tree built, before repair                  -262.1      -83.8      -33,536
after setup and hold repair (6,758 hold    -24.9       +13.4      -233.9
buffers)
global route, before repair                -58.7       +6.3       -1,106
after repair on the global routes          -25.8       +15.0      -154.4
routed, the route's own extraction         -11.8       +1.2       -23.4
=========================================  ==========  =========  ==========

Scan. 7,623 top flops on 8 chains of 952 or 953, 18,020 um of links, 32
lockup latches. The partition pins were clocked at 227.7 ps at SS with no
delay stage, against a target of 211.9 ps (the registers' mean of 504.0
ps less the partition's 292.0 ps).

Global route had no overflow (M2 21.6%, M3 21.1%, M4 18.5%, M5 6.4%).
Detailed routing took 51 minutes: 12,026 markers after the first pass,
then 1,758, 1,201, 87 and 10, and none at the end.

ECO. With the route's own extraction, 17 of the 233 port registers lay more
than 25 ps from their mean clock arrival at SS (534.1 ps): 14 output-queue
registers 31 to 36 ps late, the fetch registers behind LLR buffer 3's clock
gate 96 to 99 ps early, and the reset edge register 63 ps early. The tree
builder had hung that gate on an early branch (its clock pin at 325 ps,
its registers at 436 ps). The first ECO script moved 16 registers to other
leaves behind the same gate, put four BUFx4 ahead of the gate's clock pin
and three ahead of the reset edge register, and repaired setup and hold
(10 Vt swaps, 24 hold buffers): every port register then lay within 20 ps
of the mean, on the old extraction. Its detailed route of the changed nets
stopped in the first pass with DRT-1231 (no access point) on
``u_output_queue.g_row[7].word[0]`` pin D, a net that it had not touched;
so it did again with the nets of the 1,078 cells within 2 um of a change
routed again too. Routing every net again from new guides then stalled at
3,588 markers for 30 passes and was stopped. A third version swapped Vt
alone (four cells, setup 0.0 ps on the route's extraction), which should
need no new wire; but repair_timing crashed in the global router's
callback unless the router's incremental mode was started, and with it
started the four cells' 13 nets came out open in sign-off's routing, LVS
and parasitics checks (a whole run, stopped once these showed). The ECO is
left out of the flow, and the final stage reads the routed database.

Flat timing (``make flat-timing``, both final netlists, the partition's
SPEF with ``-path`` in each of the four copies, propagated clocks):

==========  ==========  =========  =========  ==================  ================
mode        check       WNS ps     TNS ps     across the edge     inside p0 to p3
==========  ==========  =========  =========  ==================  ================
func        setup SS    -11.8      -23.4      +132.7              +23.0 each
func        hold FF     +1.2       0          +8.4                +5.0 each
shift       setup SS    +4,462.6   0          +4,462.6            +9,230.7 each
shift       hold FF     +1.6       0          +31.0               +11.0 each
==========  ==========  =========  =========  ==================  ================

The four setup misses are the top's own, as in its sign-off run. Across
the edge, setup and hold pass in both modes, and the hold misses of run r09
at p3's port registers do not recur in this build.

Whole sign-off run (``signoff run signoff/herderite_pic.toml -j 8``, 24
minutes, drc most of it), on the pending list as it stood from run r09:

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.011846 ns (at least 0), u_llr_memory.fetch_slice[2]$_SDFF_PN0_/QN to u_soft_mapper.g_group[1].code[6]$_SDFF_PP0_/D; 4 of 16972 endpoints miss, by 0.02339 ns in all
    OPEN  clocks       7 of 10 items passed
            fail port_skew/func/SS/clk: 0.073106 ns (at most 0.0407), u_output_queue.queue_empty$_SDFF_PP1_/CLK at 0.5356, mean 0.4625; 192 of 233 port registers over
            fail port_skew/func/TT/clk: 0.057502 ns (at most 0.0407), u_output_queue.queue_empty$_SDFF_PP1_/CLK at 0.4084, mean 0.3509; 8 of 233 port registers over
            fail port_skew/func/FF/clk: 0.047955 ns (at most 0.0407), u_output_queue.queue_empty$_SDFF_PP1_/CLK at 0.338, mean 0.2901; 8 of 233 port registers over
    FAIL  rtl          6 of 7 items passed
            fail pending/*: nothing fails under the pending row herderite_pic:rtl: remove the row
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD: 2.0386 % (at most 2.4), 14.3 mV at u_llr_memory.u_llrbuf3.u_ram (173.23, 43.008)
            drop/VSS: 1.6416 % (at most 2.4), 11.5 mV at u_part3 (366.086, 72.948)
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed, 1336 s
            fail pending/*: nothing fails under the pending row herderite_pic:drc: remove the row
            note: the deck ran on 270 of the die's 1350 windows; --seed draws others
    FAIL  levels       1 of 2 items passed
            fail pending/*: nothing fails under the pending row herderite_pic:levels: remove the row
    OPEN  record       0 of 1 items passed
    figures: ... synth_cells=23798 die_area_um2=1.3425e+05 core_area_um2=1.3263e+05 cell_area_um2=5849 wire_length_um=3.7544e+05 power_mw=471.03 setup_slack_ns=-0.011846 hold_slack_ns=0.001161 ...
    SIGNOFF FAIL herderite_pic (not signed off): 24 passed; failed: rtl, drc, levels; open: slack, clocks, record

rtl, drc and levels failed only on the rows of run r09 that they made
stale. With those rows removed, ``--only rtl,drc,levels,slack,clocks,record``
on the same build gives:

::

    OPEN  slack        35 of 36 items passed
    PASS  rtl          6 of 6 items passed
    OPEN  clocks       7 of 10 items passed
    PASS  drc          3 of 3 items passed, 1046 s
    PASS  levels       1 of 1 items passed
    OPEN  record       0 of 1 items passed
    SIGNOFF PARTIAL herderite_pic (not signed off): 3 passed; open: slack, clocks, record

The comparison with the RTL pairs every
register, the grid breaks no width rule in the windows drawn, and the
partition's GDS is the one that its own run r08 passed. Hold passes at
every corner (+1.2 ps at FF). The misses are the four setup paths and the
port-register skew. Sign-off holds the port registers to the mean clock
arrival over all registers (462.5 ps at SS, the port budgets' reference
register ``u_port3.part_cfg_data[8]``), not to their own mean: at the die's
edges they sit about 72 ps later (534.1 ps in the flow's reading of the
same routes, 216 of 233 within 25 ps of that). The ECO drafts above
balanced them against their own mean, the wrong reference; the tree stage
has to bring them to the mean of all registers.

The scan flush (``make top-scan-check``, Icarus) shifted a pattern through
all 8 chains of the final netlist with the partition's netlist in its four
places (48,395 flops and 32 lockup latches) and found no mismatch.

Own checks (``make targets-check`` on this build): SLVT 5.08% of the top's
cells, channels 11.83 um, static IR split 2.29% (VDD) and 1.89% (VSS)
against 3%, both latency budgets met over the 12 bench runs.
