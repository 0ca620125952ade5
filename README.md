# Ucluelet-SpMV engine

`spmv_engine` is the sparse matrix-vector multiply engine of an HBM
sparse-solver accelerator, one flat ASAP7 block with eight
`fakeregfile_128x64` register files, first signed off at 850 MHz (1,176 ps
at SS, 0.63 V, 100 C). Each cycle it takes one 256-bit beat of four
column-blocked nonzeros, multiplies each by its x value in one of four
binary32 lanes, sends the products through a 4x4 crossbar to four row banks
that accumulate 1,024-row partial sums, and drains finished rows four a
cycle; a register ring on its own 200 MHz clock sets the column-block count
and reads status. It is handed over in nine parts: release 1.0 at 850 MHz,
release 1.1 with the beat error flag added by an ECO, release 1.2 at 1 GHz,
release 1.3 in two layouts (the 1.3 base with spare cells and metal
revision 1 made from those spares, with a new beat error rule and a
`REVISION` register), release 1.4 with gated register-file clocks (66.2 mW
against 81.0 mW), release 1.5 at a conflict-queue depth of 3 in an outline
14.3% smaller, release 1.6 at 1,200 MHz (833 ps at SS), and release 1.7,
release 1.6 with a ring write that clears the beat error flag and
`REVISION` 2, made in metal alone on release 1.6's layout. Every part keeps
release 1.1's pin order, and every part but release 1.5 its outline and pin
positions too.

<img src="doc/floorplan_1200mhz.png" width="600" alt="Placed cells of release 1.6 by unit">

Release 1.6's layout F10 by unit: x memories and lanes in the west half,
sum memories and banks in the east half, the crossbar between them, fabric
pins on the south edge, and the 36 spare clusters framed. Release 1.7 (P2)
looks the same but for its changed nets in the ring's corner
(`doc/region_1200mhz_metal.png`). The pictures of the other parts are
listed in the release notes.

## Releases

Release 1.7 is commit d254d94, signed off by release run R16, which built
all nine parts from a fresh clone of that commit with an empty `build/`
in 1 h 11 min; the command ended with one own check failed, release 1.7's view checks at 67 of 68. Later commits change only documents and records. A verdict at
the release bars is one given in the sign-off command's `--release` mode, in
which nothing may stand open, so the pending list excuses no failure. Each
part is listed below with the commit that released it, its configuration
and its verdict in R16.

| Part | Released at | Configuration | Released by | Verdict in R16 |
|---|---|---|---|---|
| Release 1.0, 850 MHz | 1861785 | `signoff/spmv_engine.toml` | R1 | SIGNOFF PASS at the release bars, 30 checks passed |
| Release 1.1, ECO | dbc54b1 | `signoff/spmv_engine_eco.toml` | R3 | SIGNOFF PASS at the release bars, 31 checks passed |
| Release 1.2, 1 GHz | 6a7c5f4 | `signoff/spmv_engine_1ghz.toml` | R7 | SIGNOFF PASS at the release bars, 31 checks passed |
| 1.3 base | 42d37bf | `signoff/spmv_engine_spares.toml` | R9 | SIGNOFF PASS at the release bars, 31 checks passed |
| 1.3 metal revision 1 | 42d37bf | `signoff/spmv_engine_metal.toml` | R9 | SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed |
| Release 1.4, low power | 9f4609c | `signoff/spmv_engine_lowpower.toml` | R11 | SIGNOFF PASS at the release bars, 31 checks passed |
| Release 1.5, compact | 94fee2e | `signoff/spmv_engine_compact.toml` | R13 | SIGNOFF PASS at the release bars, 31 checks passed |
| Release 1.6, 1,200 MHz | b08fc58 | `signoff/spmv_engine_1200mhz.toml` | R14 | SIGNOFF PASS at the release bars, 31 checks passed |
| Release 1.7, metal revision of 1.6 | d254d94 | `signoff/spmv_engine_1200mhz_metal.toml` | R16 | SIGNOFF PASS at the release bars, 31 checks passed |

Every part's hand-off views passed 68 of 68 view checks but release 1.7's,
67 of 68, whose hand-off netlist proof has no answer, and every routed DEF
came out byte for byte as in the part's working run. Checks that had
nothing to judge (antenna, levels, faults, and for release 1.0 frozen) are
N/A with the command's reason. Each part's configuration, layout, views,
runs, rebuild command and open items are in the release notes, sections 2
to 9.

## Targets and results

The table gives each target of the requirements against each part's
figures. Sign-off figures are those of release run R16 on commit d254d94,
which equal each part's working sign-off run (SO5, SO6, SO8, SO9, SO11,
SO13, SO14, SO15 and SO17) and, for releases 1.0 to 1.6, the release runs
R14 and R15. Own-check figures come from
the own checks that `make signoff` runs on the same layouts, which are the
checks that the project writes itself (scripts under `scripts/` and make
targets such as the floorplan check), as against the sign-off command's
checks. The depth-3 throughput comes from the depth-3 bench runs recorded
for each RTL. The mutant and coverage figures are the working runs'. At the
release bars only the design's own bench counts, not the clock-gate bench
or the x_ready bench (`tests/x_ready`).
The sign-off RTL check's count of compare points left to random runs varies
from run to run (330 in SO10 and 431 in SO11 on the metal revision). The
grades share the targets but for the period, the stage-balance bar that
follows it and the power goal. Release 1.5 runs its bench at queue depth 3,
and its die area is a goal of its own. Power and drop rest on the register
files' typical-only timing view and a power estimate, so they are estimates
(the release notes, section 2.1). Run names are those of the run records.

A register file is clocked in the registers' window when its clock pins
arrive within the range of the registers' `clk` arrivals at that corner,
from the earliest to the latest (the specification, section 21.4). The
table gives the register files' arrivals and then that range. The 1.3
base's figures are S2's (`runs/spares.rst`), whose record holds the range
and the latest register file, bank 0's, at 241.8 and 141.7 ps, but not the
earliest.

No run record holds release 1.2's shift slack (+773.8 ps), the final
utilization of releases 1.0 and 1.1 (59.5%, where the run table gives 60%
for L5-f4). Release 1.6's and 1.7's 64.3% is the floorplan check's in R16.
No run record holds R15's count of 29 of 30 mutants caught on releases 1.4
to 1.6 at the release bars (a stuck enable of `lanes[2]`'s read gate
survives).

The targets and each part's figures are given below.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 (1 GHz) | 1.3 base | 1.3 metal revision 1 | Release 1.4 | Release 1.5 | Release 1.6 (1,200 MHz) | Release 1.7 (metal revision of 1.6) | Source | State |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS | 1,176 ps (1.0, 1.1), 1,000 ps (1.2 to 1.5), 833 ps (1.6, 1.7), 35 ps uncertainty | +54.3 ps | +54.3 ps | +38.2 ps | +107.6 ps | +107.6 ps | +42.1 ps | +99.2 ps | +7.2 ps at 833 ps | +5.3 ps at 833 ps | sign-off | met |
| Hold at FF | 8 ps uncertainty | +11.6 ps | +11.6 ps | +13.3 ps | +13.6 ps | +13.6 ps | +7.8 ps | +6.4 ps | +8.5 ps | +8.5 ps | sign-off | met |
| Ring clock | 5 ns, asynchronous, 150 ps uncertainty | met | met | met | met | met | met | met | met | met | sign-off | met |
| Shift mode at 100 MHz | 10 ns | +916.3 ps | +919.2 ps | +773.8 ps | +775.4 ps | +775.4 ps | +762.1 ps | +777.8 ps | +603.3 ps | +603.0 ps | sign-off | met |
| Port budgets and port-register skew | 470 ps fabric, 2.5 ns ring | met, skew 21.2 ps | met, skew 21.2 ps | met, skew 35.2 ps | met, skew 22.8 ps | met, skew 22.8 ps | met, skew 14.6 ps | met, skew 8.0 ps | met, skew 19.9 ps | met, skew 19.9 ps | sign-off | met |
| Static IR drop per rail | 3% | VDD 1.73%, VSS 2.06% | VDD 1.73%, VSS 2.06% | VDD 1.98%, VSS 2.32% | VDD 1.98%, VSS 2.33% | VDD 1.98%, VSS 2.33% | VDD 1.55%, VSS 2.05% | VDD 1.38%, VSS 1.44% | VDD 1.76%, VSS 2.35% | VDD 1.76%, VSS 2.35% | sign-off | met |
| Power on the workload at TT | 87.0 mW (1.2), 70.0 mW (1.4, 1.5), 84.0 mW (1.6, 1.7) | 70.8 mW | 70.8 mW | 81.0 mW | 81.4 mW | 81.4 mW | 66.2 mW | 52.7 mW | 76.9 mW | 76.9 mW | sign-off | met |
| SLVT share | at most 32% | 0% | 0% | 0.5% | 1.8% | 1.8% | 2.8% | 3.2% | 6.2% | 6.2% (release 1.6's cells) | own check | met |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | sign-off | met |
| Masks of the metal revision | M1 to M5 and V1 to V4 | | | | | M2 to M5 and V1 to V4 |  |  |  | M2 to M5 and V1 to V4 | `make metal-masks`, `make metal-mask-check`, sign-off frozen layers | met |
| Outline | about 2:1, 53% start; die 13,300 to 13,700 um2 (1.5: 11,000 to 12,300 um2 on its own synthesis); 1.2 to 1.4, 1.6 and 1.7 keep 1.1's outline and pins, 1.5 its pin order | 162.27 x 84.24 um, 13,670 um2, 59.5% final | the same, 59.5% final | the same, pins and pin order unchanged, 61.1% final | the same, pins and pin order unchanged, 62.0% final | the base's, LEF equal to the base's | the same, pins and pin order unchanged, 62.2% final | its own by the rule: 150.714 x 77.76 um, 11,719.5 um2 (goal 11,000 to 12,300), pin order unchanged, 59.7% final | release 1.1's outline, pins and pin order unchanged, 64.3% final | release 1.6's, LEF equal to release 1.6's | sign-off | met |
| Latency, beat to partial-sum write | at most 13 cycles | 12 | 12 | 12 | 12 | 12 | 12 | 12 | 12 | 12 | bench `test=latency` | met |
| Throughput at depth 8 (6 or more) | 2.6 products a cycle | 3.352 | 3.352 | 3.356 | 3.356 | 3.356 | 3.356 | (depth 3) | 3.357 | 3.357 | bench `test=workload` | met |
| Throughput at depth 3 | 2.2 products a cycle | 2.499 | 2.499 | 2.502 | 2.502 | 2.502 | 2.502 | 2.502 | 2.502 (release 1.4's RTL) | not run on the revision | depth-3 runs | met |
| Stage balance, post-route at SS | 12% of the period (141 ps, 120 ps, 99.96 ps) | 65.1 ps | 65.1 ps | 53.3 ps | 13.8 ps | 13.8 ps | 27.2 ps | 27.0 ps | 55.2 ps (bar 99.96 ps) | 55.2 ps (bar 99.96 ps) | own check | met |
| Register files clocked in the registers' window | SS and FF | 224 to 243 ps in 220 to 250 ps at SS, 133 to 140 in 124 to 147 ps at FF | the same | 226 to 257 ps in 225 to 266 ps at SS, 134 to 143 in 125 to 149 ps at FF | 220 to 242 ps in 219 to 253 ps at SS, 128 to 142 in 123 to 143 ps at FF | the same | 241 to 250 ps in 235 to 258 ps at SS, 131 to 144 in 129 to 153 ps at FF, through their gates | 221 to 229 ps in 219 to 234 ps at SS, 115 to 121 in 114 to 131 ps at FF, through their gates | 235 to 250 ps in 231 to 256 ps at SS, 129 to 153 in 127 to 158 ps at FF, through their gates | 235 to 250 ps in 231 to 256 ps at SS, 129 to 153 in 127 to 158 ps at FF, through their gates | own check | met |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20; 15 of 15 of the revision's own | sign-off | met |
| Coverage | 90% lines and branches | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.6% of branches | 99.5% of lines, 99.6% of branches | 99.5% of lines, 99.6% of branches | 99.5% of lines, 99.6% of branches | 99.5% of lines, 99.6% of branches | sign-off | met |
| Placed cells | about 36,000 planned, at most 72,000 (1.5: 64,000) | 34,696 | 34,718 | 37,067 | 37,722, 576 of them spares | 37,722, 13 spare cells in use (12 spare gates and the ring cluster's tie-high) | 38,738, 576 of them spares | 28,714, 496 of them spares | 40,478, 576 of them spares | 40,478, 13 spare gates and 1 spare flop in use | sign-off | met |
| ECO cells added, moved, nets rerouted | goals 26, 0 and 150 at most (1.1); 0 added, removed, resized or moved and 80 rerouted (1.3 revision), 50 rerouted (1.7) | | 24, 0 and 74 | | | none added, removed, resized or moved by the step (sign-off counts 1 added, the tie-high spare first connected); 32 nets rerouted |  |  |  | 0 added, removed, resized or moved; 40 nets rerouted (goal 50) | sign-off, the step's own compare | met, 1.3's cells_added listed as a tool row |
| Hand-off views | load as the chip loads them | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 67 of 68 view checks (hand-off proof: no answer) | `make views`, `make eco-views`, `make grade-views`, `make spares-views`, `make metal-views`, `make lowpower-views`, `make compact-views`, `make grade1200-views`, `make grade1200-metal-views` | met but for release 1.7, 67 of 68 |
| Sign-off in R16 | SIGNOFF PASS at the release bars | SIGNOFF PASS at the release bars, 30 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | SIGNOFF PASS at the release bars, 31 checks passed | sign-off | met but for metal revision 1, open on a 'tool:' row alone |

## Closed and open

Closed:

- All nine parts are built from the committed files by one command and
  run through sign-off: eight give SIGNOFF PASS at the release bars in
  R16, and metal revision 1 is SIGNOFF OPEN on its 'tool:' row alone.
- Release 1.7 clears the beat error flag from the ring in metal alone: 13
  spare gates and one spare flop, 40 nets, only M2 to M5 and V1 to V4, no
  cell added, removed, resized or moved, and five bench tests that catch
  fifteen mutants of the new logic (section 9.2).
- Each part's closed work, from the plan and its review to the layout, is
  listed in the release notes, sections 2 to 9.

Open, with the full entry in the release notes:

- Release 1.7: its hand-off views pass 67 of 68 view checks, because the
  equivalence tool finds no answer on the hand-off netlist after six
  attempts; sign-off's equivalence with the synthesis and the tool's proof
  of that synthesis stand in, and `make signoff` ends with that check
  failed (section 9.3).

- Metal revision 1: sign-off counts one cell added where none was (the
  ring cluster's tie-high spare, first connected by the revision), so its
  row in `signoff/pending` starts with 'tool:' and the revision runs
  without the release bars; tried again in R11, R13 to R16 and R17 with the
  same figure, and the metal step's own compare of every cell stands in
  (section 5.2).
- Releases 1.6 and 1.7: setup slack of +7.2 and +5.3 ps and thin fabric
  input margins, the inputs carrying hold buffers (sections 8.3 and 9.3;
  the build notes, section 4.1).
- Releases 1.4 to 1.6: the register files' clock thresholds (and for 1.6
  the fixed taps) were chosen on an earlier routed layout, so any change of
  an earlier input needs the clock search again (sections 6.3, 7.3, 8.3).
- Release 1.5: the least hold slack of the parts (+6.4 ps), new pin
  positions that no chip router has read, and an outline whose cells lie
  40 um2 (1.2%) below the rule's step to 280 rows (section 7.3).
- Releases 1.4 to 1.6: `REVISION` reads 1 from tie cells placed for a
  metal change, but no trial metal change of a bit was made on them
  (sections 6.3, 7.3, 8.3).
- Every part: the register files have a typical timing view only and no
  power view; the hand-off views were read only by the open timer, and the
  register files' GDS merge, DRC and LVS are the chip's (section 10).
- Every part: the sign-off RTL check rests 331 (SO15) to 431 (SO11)
  compare points on random runs in the working sign-off runs, a count that
  varies from run to run, and the equivalence check proves every register
  of the final netlist (sections 2 to 8).
- Every part: the testbench's resets raise `rst_n` on a clock edge, which
  shows six errors in four-state netlist runs from X, and the ordering
  proofs leave out resets, the ring crossings and queue depths 4 to 8
  (section 10).

## Building and testing

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with the ASAP7 platform (its flow folder named by
`FLOW_HOME`), OpenROAD and OpenSTA, Verilator, Python 3 with the KLayout
module, and the tools of synthesis, layout, simulation and equivalence
named in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make ci` | The test command, which `.ci/run` calls: 14 steps of benches, sign-off lock, design and bench checks and placed checks, about 10 to 15 minutes |
| `make signoff SIGNOFF_FLAGS=--release` | Every part from the committed files to GDS, views, own checks and sign-off: 1 h 11 min for nine parts from a fresh clone in R16 (1 h 46 min for eight in R14) |
| `make signoff-prepare` then `make signoff-<part>` | One part alone, as the release notes name it |

`build/` may be a link to a cache folder; a stage is redone when the
content of its inputs changes. The full list of make targets, the build's
threads and sign-off slots, and the layout flow's settings are in the build
notes, sections 2 to 4.

## Documents

| Document | File |
|---|---|
| Release notes: every part, its runs, what is closed and open | `doc/releases.rst` |
| Build notes: tools, builds, make targets, layout settings | `doc/building.rst` |
| Specification, with floorplan, clocking and power grid | `doc/spec.rst` |
| Interface: ports, registers and the outcome where requests meet | `doc/interface.rst` |
| Integration notes: hand-off views, placement, clocks, resets, budgets, scan, each release's figures | `doc/integration.rst` |
| Design review: findings and the tests that cover them | `doc/design_review.rst` |
| Run records: the run table and the records of the runs that decided something | `runs/README.rst` and `runs/` |
| Tools of the build | `tools/README.rst` |
