# Herderite-PIC

Herderite-PIC is the soft parallel interference canceller of one MC-CDMA
return carrier in a satellite gateway's turbo detector. On every turbo
iteration it maps the decoder's LLRs to soft symbols, regenerates and
subtracts the signal of up to 32 users, applies each user's MMSE weight,
despreads, and returns extrinsic LLRs. It is built in ASAP7 at 1.2288 GHz
(814 ps) as a top level, `herderite_pic`, with six LLR SRAMs and four
copies of one hardened partition, `pic_partition`, with seven SRAMs each.

![herderite_pic routed](runs/herderite_pic_routed.png)

The picture shows the routed top (run r18): the four partition copies in
grey, the six LLR SRAMs in blue at the ends of the column, the monitor
keep-out hatched in red east of the column, and the top's registers
coloured by unit, with the sample and coefficient inputs on the west edge
and the decoder ports on the east edge. The routed partition of the same
run is in `runs/pic_partition_routed.png`, and the ECO partition, with the
late change's cells in black, in `runs/pic_partition_eco_routed.png`.

## Status

The RTL is frozen (commit f766cf5), with the partition and die outlines
(see the specification, section RTL freeze).

**Release 1.0 (run r18, commit 9b48754) is the last build signed off at all
four levels**, and the tables of this README give its figures unless a row
names another run. **Release 1.1 is not signed off**: its build, run r20
(`runs/r20_release_build.rst`), signed off both partition levels and
failed at both top levels on one clock pin.

Release 1.1 changes against 1.0:

- The flow repeats (run r19, `runs/r19_repeatable_build.rst`):
  `optimize_mirroring`, whose result followed the objects' addresses in
  memory, is out of the placement and tree stages of both levels. Each
  stage's log ends with a checksum of each output, the GDS is written
  without dates, and `flow/scripts/compare_builds.sh` with
  `flow/scripts/odb_contents.sh` compares two builds stage by stage
  (`make compare-release` against `runs/r20_checksums.txt`).
- The ECO design's 24 new registers are scan flops: the six of each
  partition join chain 4 between two frozen flops, so every register of
  both designs is on a chain, and both scan flushes and the hand-off read
  the ECO's chain lists (`doc/integration.rst`, section Scan).
- The unused procedure `add_input_hold_margin` is gone from the flow.
- After run r20: the top's tree stage gives a node's own registers their
  leaf buffer before it repeats long tree wires, and places that buffer at
  its registers' middle, not at the node (`flow/top/cts.tcl`,
  `flow/scripts/clock_tree.tcl`). On r20's scan database the tree stage
  then gave the failing pin 8.2 ps of slew at TT on the placement
  estimate, against 69.9 ps before. No build of that change has been
  routed or signed off yet.

Run r20 was one `make -j3 signoff SIGNOFF_ARGS=--record` from a clean
checkout of commit 7b71455 (the stage scripts of release 1.1 before the
tree fix), then `signoff run --release` at each level:

- `pic_partition`: SIGNOFF PASS with `--record` (28 checks) and
  `--release` (29); setup +5.9 ps at SS, hold +2.4 ps at FF, 55,651
  placed cells, 253,259 um of wire, IR 0.39%.
- `pic_partition_eco`: SIGNOFF PASS with `--record` (29) and `--release`
  (30); 364 cells added, none moved, resized or removed, `frozen` passed
  with the six registers and the cut scan link; setup +5.9 ps, hold
  +2.3 ps. The new scan links have 2.5 ps of hold at FF at worst and at
  least 9,791 ps of shift setup.
- `herderite_pic`: **SIGNOFF FAIL**, `clocks`: the clock pin of the reset
  synchronizer's first flop, `rst_n_edge`, has 94.9 ps of slew at TT
  against 60 ps, because the tree stage put its leaf buffer 84 um away, at
  the tree node's place. All 28 other checks passed: setup 0.0 ps, hold
  +4.8 ps, port-register skew 35.4 ps at SS (limit 40.7 ps, above the
  30 ps aimed at), IR 2.04%.
- `herderite_pic_eco`: the same top database, the same miss.
- Flat timing: **FAIL** for both designs, func setup -1.1 ps at SS on one
  path (`coef_data[13]` through two hold buffers to
  `u_coef_input.edge_data[13]`), which the top's ECO stage had left under
  0 ps; hold +3.0 ps, shift setup +4,378.7 ps.
- Both scan flushes passed on all 8 chains (the ECO design's with its
  six new flops in each partition, found at positions 965 to 970 of
  chain 4), and both bad inputs of the ECO flush failed it as they should.
  Every own target check passed.
- Repeat: the partition and the ECO partition gave the figures of an
  earlier try of the same stage scripts to the digit, and a second build
  of the top on r20's partition views gave the same checksums as r20's
  through the tree stage (`runs/r20_release_build.rst`, section Repeat).
  A second clean build of the whole of commit 7b71455 has not run.

`signoff/pending` holds no row. `runs/signoff.csv` is as r20's
`--record` runs wrote it: the two partition levels' figures, which r20's
`--release` runs passed, and those of r20's failing top build.

The clone that ran r18 lay outside the project's usual place, so the first
sign-off run (`pic_partition` with `--record`) found no locked limits to
compare and its `lock` check was not applicable. Every later run compared
them and passed `lock`, the `--release` run of `pic_partition` among them.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained cycles per full-load iteration | at most 4,608 | 3,072; ECO design 3,072 | bench workload, sign-off r18 (all four levels) |
| testbench, bit-exact against the model | all runs | 12 of 12 pass; ECO design 17 of 17 | `make test` (CI on 9b48754) |
| RTL coverage, lines and branches | 90% | top 98.9% and 97.1%, partition 100% and 100% (ECO partition 100% and 100%) | sign-off r18 |
| mutants caught | 85%, 70% in control | partition 86.7% and 85% (ECO partition the same), top 96.7% and 95% | sign-off r18 |
| LLR read to soft symbol in every partition | at most 6 cycles | 6; ECO design 6 | `make targets-check` in r18, all 12 bench runs (ECO design 17) |
| partial sum to extrinsic LLR | at most 7 cycles | 7; ECO design 7 | `make targets-check` in r18 |
| setup at SS, 814 ps with OCV and uncertainty | 0 ps | partition +15.2 ps, ECO partition +18.1 ps; top 0.0 ps (a lockup latch that borrows time; every flop-to-flop path meets) | sign-off r18 |
| hold at FF | 0 ps | partition +3.7 ps, ECO partition +2.8 ps; top +5.3 ps (+20.4 ps at SS) | sign-off r18 |
| port-register skew | sign-off limit (40.7 ps); aim 30 ps at the top | partition 25.2 ps; top 26.7 ps at SS, 19.8 ps at TT, 16.2 ps at FF, all 233 within | sign-off r18 |
| SLVT share | at most 25% of cells | partition 7.97%, top 4.51% | `make targets-check` in r18 |
| partition standard-cell utilization | 52% | 52.0% at placement | `make targets-check` in r18 |
| channels between partitions | at most 12 um | 11.83 um | `make targets-check` in r18 |
| static IR drop | 0.6% partition, 2.4% top, 3% in all | partition 0.40% (VDD) and 0.27% (VSS); top 2.04% and 1.64%; sum 2.44% and 1.92% | sign-off r18; `make targets-check` in r18 |
| scan shift through every chain | all chains | partition 8 of 8; top 8 of 8 (48,395 flops, 40 lockup latches or ports; 6,181 samples, 129 with every link checked), also with the ECO partition | `make targets-check` and `make top-scan-check` in r18 |
| control outputs known after reset (four-state) | none unknown | passes; ECO design passes | `make targets-check` in r18 |
| flat timing across both levels | setup and hold met | func setup 0.0 ps (no violation), func hold +4.4 ps, shift setup +4,362.8 ps, shift hold +4.4 ps, no untimed data pin, all four placed contexts met; ECO design hold +3.5 ps in both modes | `make flat-timing` in r18 |
| paths straight from one partition into another | none (every partition port registered at the top) | none, 640 partition input pins traced | `make targets-check` in r18 |
| hold buffers at the top | none planned | 2,623 routed (SRAM inputs 358, port registers 343, scan links 909, others 1,013), 2,301 after the tree; 10,191 in r10 | `make top-hold-report` on r18's databases |
| standard cells at synthesis | planned 43,097 a partition and 23,798 at the top (specification, section Size; the statement of work estimated 24,000 and 14,000) | 43,097 and 23,798; ECO partition 43,419 | sign-off r18 |

## Sign-off

`signoff run` is the project's sign-off; only SIGNOFF PASS signs a level
off. The runs of release 1.0 (r18, build of commit 9b48754):

| level | run | verdict | failed checks |
|---|---|---|---|
| `pic_partition` | `--record` (`build/signoff/pic_partition`) | SIGNOFF PASS, 27 checks passed (`lock` not applicable, see Status), figures in `runs/signoff.csv` | none |
| `pic_partition` | `--release` (`build/signoff/release_partition`) | SIGNOFF PASS, 29 checks passed, `lock` and `record` among them | none |
| `herderite_pic` | `--record` (`build/signoff/herderite_pic`) | SIGNOFF PASS, 29 checks passed, figures in `runs/signoff.csv` | none |
| `herderite_pic` | `--release` (`build/signoff/release_top`) | SIGNOFF PASS, 30 checks passed, `lock` and `record` among them | none |
| `pic_partition_eco` | `--record` (`build/signoff/pic_partition_eco`) | SIGNOFF PASS, 29 checks passed, `frozen` among them, figures in `runs/signoff.csv` | none |
| `pic_partition_eco` | `--release` (`build/signoff/release_partition_eco`) | SIGNOFF PASS, 30 checks passed, `lock`, `frozen` and `record` among them | none |
| `herderite_pic_eco` | `--record` (`build/signoff/herderite_pic_eco`) | SIGNOFF PASS, 30 checks passed, `frozen` among them, figures in `runs/signoff.csv` | none |
| `herderite_pic_eco` | `--release` (`build/signoff/release_top_eco`) | SIGNOFF PASS, 31 checks passed, `lock`, `frozen` and `record` among them | none |

The runs of run r20 (build of commit 7b71455), in `build/signoff/` of
that build:

| level | run | verdict | failed checks |
|---|---|---|---|
| `pic_partition` | `--record` | SIGNOFF PASS, 28 checks passed | none |
| `pic_partition` | `--release` (`release_partition`) | SIGNOFF PASS, 29 checks passed, `lock` and `record` among them | none |
| `pic_partition_eco` | `--record` | SIGNOFF PASS, 29 checks passed, `frozen` among them | none |
| `pic_partition_eco` | `--release` (`release_partition_eco`) | SIGNOFF PASS, 30 checks passed, `lock`, `frozen` and `record` among them | none |
| `herderite_pic` | `--record` | SIGNOFF FAIL, 28 checks passed | `clocks`: slew 94.9 ps at TT at `rst_n_edge$_DFF_P_/CLK`, limit 60 ps |
| `herderite_pic` | `--release` (`release_top`) | SIGNOFF FAIL, 29 checks passed, `lock` and `record` among them | `clocks`, the same pin |
| `herderite_pic_eco` | `--record` | SIGNOFF FAIL, 29 checks passed, `frozen` and the goals among them | `clocks`, the same pin |
| `herderite_pic_eco` | `--release` (`release_top_eco`) | SIGNOFF FAIL, 30 checks passed, `lock`, `frozen` and `record` among them | `clocks`, the same pin |

The ECO top is the frozen top's database with the ECO partition's views
and GDS; its `frozen` check compares it with the frozen top's final
database. Run records in `runs/` give the tool's own lines, and
`runs/runs.rst` has a row for each deciding run. No row of
`signoff/pending` blames the command itself, and no locked limit was found
to misstate the statement of work.

## Closed and open

Closed: the specification, the interface specification and the review
table; the bit-exact reference model and its cases; the full RTL of both
levels with all 34 SRAMs, frozen; the self-checking testbench with
coverage and mutants in CI; the constraints of both levels and modes;
synthesis, floorplans, power grids, placement, scan chains with lockup
latches across the levels, clock trees, routing, an ECO stage on the
routed database at both levels, GDS and the timing views, all scripted and
run by make; the top's tree, balanced from its leaves, with its port
registers within the port budgets' bar at SS, TT and FF (26.7 ps at SS in
run r18) and its hold buffers cut from 10,191 (run r10) to 2,623 routed
(run r18); flat timing across both levels, with each partition's boundary
timed on its own in all four placed contexts; the project's own checks for
the targets that the sign-off command does not measure, each shown to fail
on a bad input (`make targets-test`); the late change as an ECO patch with
its model, cases and bench runs (`make eco-bench`, 17 of 17), built as a
physical ECO on the partition's routed database; the hand-off views of
both designs (`make handoff`, `make handoff HANDOFF_SET=eco`); the
integration notes (`doc/integration.rst`, figures of run r18).

Closed in run r18: release 1.0, one `make signoff` from a clean checkout
with SIGNOFF PASS at all four levels, `--release` passing at each, flat
timing, both scan flushes and every own check of both designs; the ECO
design's layout in one route attempt (57 minutes for the stage against
4 h 39 min in run r17), by routing the scan-enable nets that cross the
ECO's nets afresh before the first attempt.

Closed in runs r19 and r20 (release 1.1, not yet signed off at the top):
the cause of two builds of one commit parting (`optimize_mirroring`),
removed, with stage checksums and a build comparison; every register of
the ECO design on a scan chain, with both flushes and their bad inputs;
`add_input_hold_margin` removed; both partition levels signed off with
`--record` and `--release` from a clean checkout (r20).

Open:

- **the top of release 1.1 fails sign-off** (`clocks`, one clock pin at
  94.9 ps of slew at TT against 60 ps) at the top in run r20. The tree
  stage's fix (Status above) was run on r20's scan database only
  (`runs/r20_release_build.rst`, section After the run); no build of it
  has been routed or signed off. The flow's own slew checks read the
  Liberty limits at SS and did not stop on the pin, although the placement
  estimate at TT already gave it 69.9 ps;
- **flat timing fails** in r20 for both designs: func setup -1.1 ps at SS
  on `coef_data[13]` to `u_coef_input.edge_data[13]`, the endpoint that
  the top's ECO stage left under 0 ps (it reports such a miss and goes
  on); why the sign-off command passed setup on the same database was not
  traced;
- a second clean build of release 1.1's commit, compared stage by stage
  with `make compare-release`, has not run; r20 shows the repeat of the
  partition levels against an earlier try and of the top through its tree
  stage only. Whether the other machine's build of release 1.0 differed
  by the machine as well as by `optimize_mirroring` is not shown;
- the top's sensitivity to the partition's timing (its tree and hold
  repair moved by hundreds of cells on a few picoseconds of partition
  latency between the two builds of release 1.0) has not been reduced;
- the top's ECO stage: three of its four route attempts stopped on
  DRT-1231 at scan-enable pins in r20 (and in the earlier try), and the
  fourth is its last; the partition's ECO stages free the crossing
  scan-enable nets before the first attempt, the top's does not;
- the ECO design's route: freeing the crossing scan-enable nets removed
  the DRT-1231 stops there (one attempt in r18 and in r20); that it does
  so on any other database is not shown, and the cause inside the router
  is not shown either;
- hold margin for the placed contexts, 6 ps aimed at: the partition keeps
  +2.4 ps on one scan link (`u_chan_port.ram_address[3]`) and the ECO
  partition +2.3 ps, and the ECO's new scan link into
  `g_lane[0].u_lane.channel_delay[0][35]` has +2.5 ps (24.1 ps on the
  layout stage's estimate);
- the top's port-register skew was 35.4 ps at SS in r20, within the
  40.7 ps limit but above the 30 ps aimed at (26.7 ps in r18);
- hold buffers at the top: 2,623 routed in r18 (SRAM inputs 358, port
  registers 343, scan links 909, others 1,013); those of the port
  registers follow from the port budgets' minimum input delay of 0 ps and
  the port registers' place in the tree's bar, those of the scan links from
  the links between clock leaves, and most of the rest from the SRAMs' read
  paths. Not counted in r20;
- no synthesis at LANES = 3, so review finding R4 rests on an estimate
  (specification, section Size);
- surviving mutants, seven in the partition and two at the top (table
  below): none of them changes a port of the top under legal stimulus,
  so the sign-off's mutant runs can't catch them; mutant 101 fails an RTL
  assertion in the bench as `make test` builds it, which those runs leave
  out;
- repeated flow code: the partition's two ECO stages share their route
  attempts and fill list (`flow/scripts/eco_route.tcl`), but the top's ECO
  stage keeps its own route step (with the clock tree's spacing rules taken
  off and put back), and the route stages' fill lists, the stage preambles
  and the tree procedures are still copied between the levels' scripts;
  a change to them needs another clean build;
- the free room beside the chip buffers for the late change is not held
  open by a blockage.

### Surviving mutants

Each survivor below was run against every committed bench run and 16 more
stall and overlap seeds (27 runs a mutant), and the three reset-related
ones also against the reset case with the reset moved to 55 points of a
running iteration (cycles 4,758 to 5,263, every block phase and both
banks). All still pass. Mutant 1 of the partition fails at every one of
those 55 points, so the sweep can catch a fault.

The partition's seven, each applied by hand to a copy of the RTL, were
also run on all 12 runs with the bench built as `make test` builds it,
with the RTL's assertions on, and only mutant 101 fails there. The
sign-off's mutant runs can't use a check of that kind. They simulate the
partition as a flattened netlist whose internal nets have no names,
without the RTL's assertions, and the testbench may not look inside the
design (a bench probe of the sequencer's token bits does not build
against that netlist). A mutant is therefore caught there only when it
changes a port of the top. The argument for each:

| level | mutant | change | why no legal stimulus shows it |
|---|---|---|---|
| top | 15 | `block_last` of context slot 0 stuck at 1 | slots are used in turn from slot 0 after reset and every iteration sends exactly 48 blocks, so block 47 always takes slot 3, and the flag is read only at block 47 |
| top | 96 | regeneration-sum clock gate held open outside reset | the gate clocks only the adder tree and the slot accumulator, which restarts from zero in cycle 0 of every slot and is sampled only at `slot_end`, while the lanes are open |
| partition | 8 | the reset term of the same gate inverted, so it is open outside reset and follows its enable in reset | as top 96 outside reset. In reset nothing changes, because neither gated register has a reset |
| partition | 10 | `sample_count[7]` stuck at 1, so the partition never stops taking unmarked words after its 384th | the top sends a partition exactly words 384p to 384p + 383 of a symbol, the first one marked, and nothing more until the next marker restarts the count. The top drops words after word 1535 itself (run markers sends 16), and the interface specification gives a partition only its 384 |
| partition | 12 | bit 5 of the chip index inverted, which makes the index -32 to -4 | Verilator, the sign-off's simulator, takes the index modulo the 32-bit width and returns the original chips at every index, so no input makes a run differ (tried on that select alone, where Icarus gives x) |
| partition | 26, 103 | code table 1 read every cycle, or while the stale frame bit is 1 | the frame-1 code register then loads in every cycle the word read three cycles earlier for the token now at the chip select, which is the word that the design loads once per slot pair. No table write meets an iteration, because a TABLE packet waits while one is in flight |
| partition | 95 | bit 3 of the despread count toggles while the counter idles | the idle count reaches only the slot and weight-address fields of the despreading tokens, which are used only with a valid token, and `despread_start` loads zero before the next valid cycle |
| partition | 101 | `d1_valid` resets to 1, one phantom despread token after every reset | the token's weight read, residual load and ring turn are all overwritten before use. Reset frees every position, so no block starts within 1,536 sample words, and slot 0 of every block reloads every ring entry and the lanes' residual registers. With the RTL's assertions on, the token fails the residual assertion (a slot's residual is registered before its first despread product) in all four partitions on runs reset_coef, reset_smp, reset_llr and recovery, while every extrinsic word still matches the model |

The ECO design's sign-off runs (r18) draw their mutants from the patched
RTL. In the partition the same seven survive (numbered 8, 10, 12, 26, 96,
101 and 104 there), with the same arguments; none lies in the ECO's own
logic, and the six ECO runs, with both mid-run resets, catch none of them.
Mutant 101 could also load the factor early, but every run loads the
factor again in slot 0 of block 0, before the scaling stage reads it. At
the top, mutants 15 and 96 survive as above, and so does mutant 10 (the
configuration registers' clock gate held open): it only rewrites the
configuration registers while `cfg_valid` is low, which the partitions
ignore. The frozen top's run set that mutant aside by the command's rule,
without proof, and drew another; the ECO top's run drew and ran it, and it
survived.

## Use

The test command is `make test`. It runs the model's self-tests, checks
that the committed cases are what the model writes today, runs the 12
testbench runs in Verilator (closing with `N passed, M failed`), the
four-state reset simulation in Icarus, the own checks on their bad
inputs, and the ECO design's case check and 17 bench runs. `make ci` adds what CI runs: `signoff run` on the top for lock,
design, bench, coverage and mutants, the partition flow through global
placement, the floorplan check and `signoff run --early` on both levels.
`make signoff`, outside CI, rebuilds both levels from the checkout to GDS,
builds the ECO design on them, and runs the sign-off command, flat timing,
the scan flushes and the own checks on both designs, then prints a
summary. A release takes two passes on the same build, since the sign-off
command writes the record and compares with it only in runs of their own:
`make -j3 signoff SIGNOFF_ARGS=--record`, then
`make -j3 signoff SIGNOFF_ARGS=--release`, and the recorded
`runs/signoff.csv` is committed. Release 1.0 (run r18) ran the second pass as the four
`signoff run CONFIG --release --out build/signoff/release_LEVEL` commands
of the levels, which is the sign-off part of that pass.

| make target | result |
|---|---|
| `test` | model tests, case check, bench runs, four-state simulation, own checks on bad inputs |
| `cases` | regenerate `tests/cases` from the model |
| `partition-synth`, `-floorplan`, `-pdn`, `-place`, `-scan`, `-cts`, `-route`, `-eco`, `-final`, `-views` | `build/pic_partition/` stage by stage, with GDS, SPEF, netlist and one Liberty view a corner |
| `partition-scan-check`, `partition-ir` | scan flush and static IR of the routed partition |
| `top-synth`, `top-floorplan`, `top-pdn`, `top-place`, `top-scan`, `top-cts`, `top-route`, `top-eco`, `top-final` | `build/herderite_pic/` stage by stage, on the partition's views, with GDS and picture |
| `top-clock-report`, `top-hold-report` | clock arrival per register group and corner, hold buffers by endpoint class |
| `top-ir`, `top-image` | the top grid's static IR at the bumps (and the feed points for sign-off), a picture |
| `flat-timing`, `top-scan-check` | flat timing of both levels, scan flush of the whole chip |
| `targets-check`, `targets-test` | own checks on the builds, and on their bad inputs |
| `eco-rtl`, `eco-bench`, `eco-cases-check`, `eco-targets` | the ECO design: patched RTL copy in `build/eco/`, its bench runs, cases and targets |
| `eco-synth`, `eco-layout`, `eco-final`, `eco-views`, `eco-top` | the ECO's layout in `build/pic_partition_eco/` on the frozen partition's routed database, its views, and the top's GDS with it in `build/herderite_pic_eco/` |
| `handoff` | views of both levels in `build/handoff/<set>/` (Liberty an estimate on the SRAMs' typical views) |
| `signoff` | both designs, every level to GDS, sign-off and every own check, as steps that `make -j3 signoff` runs side by side |
| `flow-ci`, `floorplan-check`, `ci` | what CI runs |

Stages rerun only when the content of their inputs changes. `build/` is
best a link to a folder outside the checkout.

## Tools

The project needs the `signoff` command, which is its sign-off. It also
uses Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and OpenROAD-flow-scripts' ASAP7
platform at `$FLOW_HOME`, read in place.

## Layout

| folder | content |
|---|---|
| `doc/` | specification, interface specification, review table, integration notes |
| `model/` | reference model, case generator, model tests |
| `rtl/` | `common/` wrappers, `partition/`, `top/` |
| `tb/` | testbench, its runs, simulation models of the SRAMs and the clock gate, four-state simulation |
| `tests/cases/` | stimulus and expected outputs written by the model, and the own checks' bad inputs |
| `tests/scan/`, `tests/targets/` | scan flush, own target checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD scripts by stage, make fragments |
| `designs/`, `signoff/` | sign-off configuration, the locked limits and the pending list |
| `eco/` | the late change as patches on the frozen RTL, its bench runs and make targets |
| `runs/` | run table, records and pictures |
