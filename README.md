# Herderite-PIC

Herderite-PIC is the soft parallel interference canceller of one MC-CDMA
return carrier in a satellite gateway's turbo detector. On every turbo
iteration it maps the decoder's LLRs to soft symbols, regenerates and
subtracts the signal of up to 32 users, applies each user's MMSE weight,
despreads, and returns extrinsic LLRs. It is built in ASAP7 at 1.2288 GHz
(814 ps) as a top level, `herderite_pic`, with six LLR SRAMs and four
copies of one hardened partition, `pic_partition`, with seven SRAMs each.

![herderite_pic routed](runs/herderite_pic_routed.png)

The picture shows the routed top (run r16): the four partition copies in
grey, the six LLR SRAMs in blue at the ends of the column, the monitor
keep-out hatched in red east of the column, and the top's registers
coloured by unit, with the sample and coefficient inputs on the west edge
and the decoder ports on the east edge. The routed partition is in
`runs/pic_partition_routed.png`.

## Status

The RTL is frozen (commit f766cf5), with the partition and die outlines
(see the specification, section RTL freeze).

Release 1.0 is not recorded. Run r16 is one `make -j3 signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit 1d586a9, with
commit 5401af1 (flat timing only) pulled in before its flat timing ran
(`runs/r16_release_build.rst`). Its partition passed sign-off with the
record (28 checks; setup +10.9 ps at SS, hold +1.9 ps at FF). Its top was
built and routed for the first time on the current scripts: global route
without overflow, detailed routing clean after 1 h 59 min, and the
scripted ECO stage on the routed database closed the last 12 setup
endpoints (-4.5 ps) to setup 0.0 ps with hold +5.5 ps at SS and +9.5 ps at
FF. Its flat timing failed on two shift-mode hold paths from input
ports (`coef_data[19]` -1.0 ps and `coef_data[27]` -0.1 ps into the
coefficient edge registers, against the shift SDC's port reference); func
setup 0.0 ps, func hold +2.5 ps, shift setup +4,364.7 ps, no untimed data
pin. The top's sign-off run and scan flush were still running when this
commit was written, so they have no verdict here; the ECO
design's layout was still in its second detailed route after DRT-1231 and
has no sign-off.

Flat timing in shift mode had left most registers untimed, because
OpenSTA passes no edge through a clock gate whose SE is held at 1; since
commit 5401af1 it times them all and fails on any untimed data pin. On
run r15's top tree it showed the partition's worst internal hold path at
-0.4 ps in every copy against +3.0 ps alone. Commit 11aaa38 gives the
partition's ECO stage a 6 ps hold margin by threshold-voltage swaps in
place; on run r16's routed partition it took hold from +1.9 to +3.8 ps with
the timing views unchanged, but no build from a clean checkout has it yet.

The top was signed off before, in run r11 (SIGNOFF PASS, 29 checks, on the
partition of run r08), with flat timing, both scan flushes and every own
check passing. The late change, partial cancellation, was built as a
physical ECO on that partition's routed database and signed off at both
levels in run r12 (`pic_partition_eco`, `herderite_pic_eco`). Those builds
came from earlier scripts (commits 8e64b22, 96eae95, b004393 and 02ad657),
so their figures in the table below describe those builds, not a build of
this commit.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained cycles per full-load iteration | at most 4,608 | 3,072 | bench workload, sign-off r08, r11 |
| testbench, bit-exact against the model | all runs | 12 of 12 pass; ECO design 17 of 17 | `make test` |
| RTL coverage, lines and branches | 90% | top 98.9% and 97.1%, partition 100% and 100% | sign-off r11 |
| mutants caught | 85%, 70% in control | partition 86.7% and 85%, top 96.7% and 95% | sign-off r11 |
| LLR read to soft symbol in every partition | at most 6 cycles | 6 | `make targets-check`, all 12 bench runs |
| partial sum to extrinsic LLR | at most 7 cycles | 7 | `make targets-check`, all 12 bench runs |
| setup at SS, 814 ps with OCV and uncertainty | 0 ps | partition +10.9 ps (r16; +10.8 ps in r15); top 0.0 ps (a lockup latch that borrows time; every flop-to-flop path meets) | sign-off r16 (partition), r11 (top); the r16 top's ECO stage reads 0.0 ps |
| hold at FF | 0 ps | partition +1.9 ps (r16; +3.8 ps with the swaps of 11aaa38); top +8.3 ps | sign-off r16 (partition), r11 (top); the r16 top's ECO stage reads +9.5 ps |
| port-register skew | sign-off limit (40.7 ps) | partition passes; top 39.4 ps at SS, 32.5 ps at TT, 28.3 ps at FF, all 233 within | r08, r11 |
| SLVT share | at most 25% of cells | partition 8.12%, top 5.09% | `make targets-check` on r08, r11 |
| partition standard-cell utilization | 52% | 52.0% at placement | `make targets-check` on r08 |
| channels between partitions | at most 12 um | 11.83 um | `make targets-check` on r11 |
| static IR drop | 0.6% partition, 2.4% top, 3% in all | partition 0.25% on both rails; top 2.04% (VDD) and 1.64% (VSS); sum 2.29% and 1.89% | sign-off r08, r11; `make targets-check` |
| scan shift through every chain | all chains | partition 8 of 8; top 8 of 8 (48,395 flops and 32 lockup latches) | `make partition-scan-check`, `make top-scan-check` |
| control outputs known after reset (four-state) | none unknown | passes | `make four-state` |
| flat timing across both levels | setup and hold met | r16: func setup 0.0 ps (no violation), func hold +2.5 ps, shift setup +4,364.7 ps, shift hold -1.0 ps on 2 input-port endpoints (missed), no untimed data pin; r11: met, with shift mode mostly untimed | `make flat-timing` in r16 (commit 5401af1 on the stages of 1d586a9), r11 |
| paths straight from one partition into another | none (every partition port registered at the top) | none, 640 partition input pins traced | `make targets-check` step `targets-partition-paths`; run by hand on the r15 top's CTS netlist |
| hold buffers at the top | none planned | 4,994 (r11), against 10,191 in r10; 2,072 after the tree in r15 with the HB delay cells (SRAM inputs 275, port registers 348, scan links 883, others 566), not yet after routing | `make top-hold-report` on r10, r11; its CTS report on r15 |
| standard cells at synthesis | planned 43,097 a partition and 23,798 at the top (specification, section Size; the statement of work estimated 24,000 and 14,000) | 43,097 and 23,798 | r08, r10 |

## Sign-off

`signoff run` is the project's sign-off; only SIGNOFF PASS signs a level
off. The last whole runs (the top rows are from the builds of runs r11 and
r12, on earlier scripts; the rebuilt top of run r15 had none):

| level | run | verdict | failed checks |
|---|---|---|---|
| `pic_partition` | r16, clean checkout of commit 1d586a9, `--record` | SIGNOFF PASS, 28 checks passed with the record, figures in `runs/signoff.csv` | none |
| `pic_partition` | r15, clean rebuild of commit 3d0b84e, `--record` then `--release` | SIGNOFF PASS, 27 and 28 checks passed (the release run with record) | none |
| `pic_partition` with the hold swaps of commit 11aaa38 | r16's routed partition, ECO stage and sign-off rerun in the working checkout | SIGNOFF FAIL: 28 passed, `routing` not run to the end (its tile run was killed for memory, `openroad exited with -9`), hold +3.8 ps | routing (not judged) |
| `herderite_pic` | r11, `build/top_r15` on the partition of r08 | SIGNOFF PASS, 29 checks passed, figures in `runs/signoff.csv` | none |
| `pic_partition_eco` | r12, `build/pic_partition_eco` on the database of r08 | SIGNOFF PASS, 29 checks passed, figures in `runs/signoff.csv` | none |
| `herderite_pic_eco` | r12, the top of r11 with the ECO partition | SIGNOFF PASS, 30 checks passed, figures in `runs/signoff.csv` | none |

The ECO figures: partition setup +12.0 ps at SS and hold +4.7 ps at FF,
365 cells added against the planned 600 at most, none moved, resized or
removed; bench 3,072 cycles an iteration; partition coverage 100% of lines
and branches, mutants 26 of 30 and 17 of 20 in control. The ECO top is the
frozen top's database, compared with the frozen top's final DEF: every
frozen item holds, with no cell added, moved, resized or removed and no
net routed again; its setup is 0.0 ps (the borrowing lockup latch), hold
+8.3 ps, port-register skew 39.6 ps, coverage 98.8% of lines and 97.0% of
branches, mutants 28 of 30 and 19 of 20. Flat timing of the ECO design: func setup 0.0 ps (no
violation), func hold +3.4 ps, shift hold +10.0 ps, every placed context
met. The top's scan flush passes on all 8 chains. Latency 6 and 7 cycles
against budgets of 6 and 7 (`make eco-targets`). Run record:
`runs/r12_partition_eco.rst`, picture `runs/pic_partition_eco_routed.png`.

Every miss stands in `signoff/pending` with its figure, and the run
records in `runs/` give the tool's own lines. No row there blames the
command itself, and no locked limit was found to misstate the statement of
work.

## Closed and open

Closed: the specification, the interface specification and the review
table; the bit-exact reference model and its cases; the full RTL of both
levels with all 34 SRAMs, frozen; the self-checking testbench with
coverage and mutants in CI; the constraints of both levels and modes;
synthesis, floorplans, power grids, placement, scan chains with lockup
latches across the levels, clock trees, routing, an ECO stage on the
routed database, GDS and the partition's timing views, all scripted and
run by make at both levels; the top's tree, balanced from its leaves, with
its port registers within the port budgets' bar at SS, TT and FF and its
hold buffers cut from 10,191 to 4,994 (run r11); flat timing across both
levels, with each partition's boundary timed on its own in all four
placed contexts; the project's own checks for the targets that the
sign-off command does not measure, each shown to fail on a bad input
(`make targets-test`), among them a check that no path runs straight from
one partition into another; the late change as an ECO patch with its model,
cases and bench runs (`make eco-bench`, 17 of 17), built as a physical ECO
on the partition's routed database and signed off at both levels with flat
timing and the scan flush (run r12); the hand-off views of both designs
(`make handoff`, `make handoff HANDOFF_SET=eco`); the integration notes
(`doc/integration.rst`).

Open:

- release 1.0 and one `make signoff` from a clean checkout. Runs r13 to
  r15 stopped before the top's sign-off. Run r16 ran `make -j3 signoff
  SIGNOFF_ARGS=--record` from a clean checkout to the top's sign-off, but
  the session ended before its verdicts and before the `--release` pass;
- the top of run r16 (current scripts): its sign-off and scan flush had no
  verdict when this commit was written, and its flat timing failed shift
  hold at FF by 1.0 ps and 0.1 ps on two coefficient inputs (the first
  shift-mode run that times these paths); with the hold swaps of commit
  11aaa38 in the partition, func hold in flat timing rose from +2.5 to
  +4.4 ps on the same top;
- flat func hold inside the partition: about 3 ps worse in the top than
  alone (-0.4 ps on run r15's top tree); the fix of commit 11aaa38 has run
  only on a copy of run r16's routed partition, and one scan link there
  stays at +3.8 ps because its launching register has only 7.7 ps of setup;
- the ECO design: its layout script still routes again in the same session
  after DRT-1231, and that route had not ended after 3 h 40 min in run r16;
- the top's input hold margin of commit a114bba is no longer called, and
  its procedure `add_input_hold_margin` stays in `flow/scripts/stages.tcl`
  until the partition is next rebuilt, because that file is hashed into
  the partition's stages;
- flat timing now takes the port reference from the top's final database
  (specification, section Placed contexts); that step has run only on a
  CTS database, not yet on a final one;
- the port-register skew at SS had 1.3 ps to spare in run r11 (39.4 ps
  against 40.7 ps, the output queue's read pointers), not the 30 ps aimed
  at;
- hold buffers at the top: 4,994 in run r11, and 2,072 after the tree in
  run r15, where the routed count is not known yet; those of the port registers
  follow from the port budgets' minimum input delay of 0 ps and the port
  registers' place in the tree's bar, those of the scan links from the
  1,122 links between clock leaves, and most of the rest from the SRAMs'
  read paths;
- the ECO design has no build or sign-off of the current scripts: its
  layout on the r15 partition was still in its route attempts after
  DRT-1231 when it was stopped to give the top the cores;
- the ECO's six factor registers per partition are not on a scan chain;
- shift-mode flat timing times every register since commit 5401af1, but
  has run only on run r15's top tree (no top parasitics), not on a final
  top;
- no synthesis at LANES = 3, so review finding R4 rests on an estimate
  (specification, section Size);
- surviving mutants, seven in the partition and two at the top (table
  below): none of them changes a port of the top under legal stimulus,
  so the sign-off's mutant runs can't catch them; mutant 101 fails an RTL
  assertion in the bench as `make test` builds it, which those runs leave
  out;
- repeated flow code: the fill list, the stage preambles and the tree
  procedures are still copied between the levels' scripts, because the
  partition's scripts are those of its signed-off database;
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

The ECO design's sign-off runs (r12) draw their mutants from the patched
RTL. In the partition the same seven survive (numbered 8, 10, 12, 26, 96,
101 and 104 there), with the same arguments; none lies in the ECO's own
logic, and the six ECO runs, with both mid-run resets, catch none of them.
Mutant 101 could also load the factor early, but every run loads the
factor again in slot 0 of block 0, before the scaling stage reads it. At
the top, mutants 15 and 96 survive as above, and mutant 10 (the
configuration registers' clock gate held open) survives as undecided: it
only rewrites the configuration registers while `cfg_valid` is low, which
the partitions ignore, and the frozen top's run set it aside by proof,
while on the ECO RTL the same proof did not finish in its time.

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
`runs/signoff.csv` is committed.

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
