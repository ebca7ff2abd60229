# Herderite-PIC

Herderite-PIC is the soft parallel interference canceller of one MC-CDMA
return carrier in a satellite gateway's turbo detector. On every turbo
iteration it maps the decoder's LLRs to soft symbols, regenerates and
subtracts the signal of up to 32 users, applies each user's MMSE weight,
despreads, and returns extrinsic LLRs. It is built in ASAP7 at 1.2288 GHz
(814 ps) as a top level, `herderite_pic`, with six LLR SRAMs and four
copies of one hardened partition, `pic_partition`, with seven SRAMs each.

![herderite_pic routed](runs/herderite_pic_routed.png)

The picture shows the routed top (run r10): the four partition copies in
grey, the six LLR SRAMs in blue at the ends of the column, the monitor
keep-out hatched in red east of the column, and the top's registers
coloured by unit, with the sample and coefficient inputs on the west edge
and the decoder ports on the east edge.

## Status

The RTL is frozen (commit f766cf5), with the partition and die outlines
(see the specification, section RTL freeze). Both levels reach GDS under
make and have had a whole `signoff run`. The partition is signed off:
SIGNOFF PASS in run r08. The top is not: its whole run (r10), rebuilt on
that partition, printed SIGNOFF FAIL: rtl, drc and levels failed only on
pending rows of run r09 that the run made stale, and pass once those rows
are removed (`--only` run of r10). What stays open is the top's setup on
four paths and its port-register skew, listed below and in
`signoff/pending`. Each figure names the run that made it; each run record
in `runs/` names its commit. The partition's figures come from commit
8e64b22, the top's from the scripts of commit 3f3e294.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained cycles per full-load iteration | at most 4,608 | 3,072 | bench workload, sign-off r08 |
| testbench, bit-exact against the model | all runs | 12 of 12 pass | `make test` |
| RTL coverage, lines and branches | 90% | top 98.9% and 97.1%, partition 100% and 100% | sign-off r10, r08 (coverage) |
| mutants caught | 85%, 70% in control | partition 86.7% and 85%, top 96.7% and 95% | sign-off r08, r10 |
| LLR read to soft symbol in every partition | at most 6 cycles | 6 | `make targets-check`, all 12 bench runs |
| partial sum to extrinsic LLR | at most 7 cycles | 7 | `make targets-check`, all 12 bench runs |
| setup at SS, 814 ps with OCV and uncertainty | 0 ps | partition +23.0 ps; top -11.8 ps (4 endpoints) | sign-off r08, r10 |
| hold at FF | 0 ps | partition +5.0 ps; top +1.2 ps | sign-off r08, r10 |
| port-register skew | sign-off limit (40.7 ps) | partition passes; top 73.1 ps at SS | r08, r10 |
| SLVT share | at most 25% of cells | partition 8.12%, top 5.08% | `make targets-check` on r08, r10 |
| partition standard-cell utilization | 52% | 52.0% at placement | `make targets-check` on r08 |
| channels between partitions | at most 12 um | 11.83 um | `make targets-check` on r10 |
| static IR drop | 0.6% partition, 2.4% top, 3% in all | partition 0.25% on both rails; top 2.04% (VDD) and 1.64% (VSS); sum 2.29% and 1.89% | sign-off r08, r10; `make targets-check` |
| scan shift through every chain | all chains | partition 8 of 8; top 8 of 8 (48,395 flops and 32 lockup latches) | `make partition-scan-check`, `make top-scan-check` |
| control outputs known after reset (four-state) | none unknown | passes | `make four-state` |
| flat timing across both levels | setup and hold met | setup -11.8 ps (4 top endpoints), hold +1.2 ps (func) | `make flat-timing` on r10 |
| standard cells at synthesis | planned 43,097 a partition and 23,798 at the top (specification, section Size; the statement of work estimated 24,000 and 14,000) | 43,097 and 23,798 | r08, r10 |

## Sign-off

`signoff run` is the project's sign-off; only SIGNOFF PASS signs a level
off. The last whole runs:

| level | run | verdict | failed checks |
|---|---|---|---|
| `pic_partition` | r08, `build/part_v4` | SIGNOFF PASS, 27 checks passed, figures in `runs/signoff.csv` | none |
| `herderite_pic` | r10, `build/herderite_pic` on the partition of r08 | SIGNOFF FAIL, 24 checks passed | open: slack, clocks, record; rtl, drc and levels failed only on stale pending rows and pass in a later `--only` run |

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
latches across the levels, clock trees, routing, GDS and the partition's
timing views, all scripted and run by make at both levels; the top's
comparison with the RTL, its grid's width rules, its lockup latch clocks
and its levels check (run r10); the project's own checks for the targets
that the sign-off command does not measure, each shown to fail on a bad
input (`make targets-test`); flat timing across both levels;
`make signoff`.

Open:

- the top's setup: -11.8 ps at SS on four paths from the LLR fetch slice
  to the soft mapper's code registers (run r10). Hold passes. No ECO stage
  on the routed top gave a clean database (run r10): the incremental
  detailed route stopped on a pin without access point (DRT-1231) that it
  had not touched, and Vt swaps left the swapped cells' nets open;
- the top's port-register skew: 73.1 ps at SS against 40.7 ps, with 192 of
  233 registers over. The budgets count from the mean arrival over all
  registers, and the port registers at the die's edges sit about 72 ps
  later; the tree stage has to bring them to that mean (run r10);
- no synthesis at LANES = 3, so review finding R4 rests on an estimate
  (run r01);
- the size: both levels are about twice the statement of work's estimate
  (run r01 explains where the cells are);
- surviving mutants, argued to change no port in any legal stimulus: at the
  top a run-sequencer flag and a clock-gate enable held open; in the
  partition a clock gate held open, a sample-count bit that the top never
  lets matter, a chip index bit that Verilator truncates, two code-table
  read enables whose reads are never used, an idle despread count bit and
  one phantom despread token after reset;
- repeated flow code: the fill list, the stage preambles and the tree
  procedures that both levels share are still copied between scripts;
- the free room beside the chip buffers for the late change is not held
  open by a blockage yet.

## Use

The test command is `make test`. It runs the model's self-tests, checks
that the committed cases are what the model writes today, runs the 12
testbench runs in Verilator (closing with `N passed, M failed`), the
four-state reset simulation in Icarus and the own checks on their bad
inputs. `make ci` adds what CI runs: `signoff run` on the top for lock,
design, bench, coverage and mutants, the partition flow through global
placement, the floorplan check and `signoff run --early` on both levels.
`make signoff`, outside CI, rebuilds both levels from the checkout to GDS
and runs the sign-off command, flat timing, both scan flushes and the own
checks, then prints a summary.

| make target | result |
|---|---|
| `test` | model tests, case check, bench runs, four-state simulation, own checks on bad inputs |
| `cases` | regenerate `tests/cases` from the model |
| `partition-synth`, `-floorplan`, `-pdn`, `-place`, `-scan`, `-cts`, `-route`, `-eco`, `-final`, `-views` | `build/pic_partition/` stage by stage, with GDS, SPEF, netlist and one Liberty view a corner |
| `partition-scan-check`, `partition-ir` | scan flush and static IR of the routed partition |
| `top-synth`, `top-floorplan`, `top-pdn`, `top-place`, `top-scan`, `top-cts`, `top-route`, `top-final` | `build/herderite_pic/` stage by stage, on the partition's views, with GDS and picture |
| `top-ir`, `top-image` | the top grid's static IR at the bumps (and the feed points for sign-off), a picture |
| `flat-timing`, `top-scan-check` | flat timing of both levels, scan flush of the whole chip |
| `targets-check`, `targets-test` | own checks on the builds, and on their bad inputs |
| `signoff` | every level to GDS, sign-off and every own check |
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
| `doc/` | specification, interface specification, review table |
| `model/` | reference model, case generator, model tests |
| `rtl/` | `common/` wrappers, `partition/`, `top/` |
| `tb/` | testbench, its runs, simulation models of the SRAMs and the clock gate, four-state simulation |
| `tests/cases/` | stimulus and expected outputs written by the model, and the own checks' bad inputs |
| `tests/scan/`, `tests/targets/` | scan flush, own target checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis and OpenROAD scripts by stage, make fragments |
| `designs/`, `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, records and pictures |
