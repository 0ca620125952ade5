# Ucluelet-SpMV engine

`spmv_engine` is the sparse matrix-vector multiply engine of an HBM
sparse-solver accelerator, as one flat ASAP7 block clocked at 850 MHz
(1,176 ps at SS, 0.63 V, 100 C). It takes one 256-bit beat of four
column-blocked nonzeros a cycle, multiplies each by its x value in one of four
binary32 lanes, sends the products through a 4x4 crossbar to four row banks
that accumulate 1,024-row partial sums in SRAM, and drains finished rows four
a cycle. A register ring on its own 200 MHz clock sets the column-block count
and reads status. Eight `fakeregfile_128x64` macros hold the x windows and the
partial sums. Release 1.2 is a second speed grade of the same function at
1 GHz (1,000 ps at SS), laid out anew in the same outline and pins. Release
1.3 lays the 1 GHz grade out again with spare cells (the 1.3 base) and makes
metal revision 1 from those spares: a new rule for the beat error flag and a
`REVISION` register. Release 1.4 is a low-power base of the 1 GHz grade
with metal revision 1's function in its RTL, in which each register file's
read and write clocks run only in the cycles that use them: 66.2 mW on the
workload against the grade's 81.0 mW. Release 1.5 is a compact derivative
of release 1.4 with a conflict queue of three entries, in an outline of its
own 14.3% smaller than release 1.1's: 11,719.5 um2 of die against
13,669.6 um2. Release 1.6 is a 1,200 MHz grade of release 1.4 (833 ps at
SS) in release 1.1's outline and pins, for a memory channel of 38.4 GB/s:
76.9 mW on the workload.

![Placed cells by unit](doc/floorplan.png)

The picture shows the placed cells of layout L5-f4 by unit: the x memories
and lanes in the west half, the sum memories and banks in the east half, the
crossbar between them, fabric pins on the south edge and ring, scan, clock
and reset pins on the north edge. `doc/layout.png` shows the routed wires of
the same layout. `doc/floorplan_1ghz.png` and `doc/layout_1ghz.png` show
the 1 GHz grade's layout G1 in the same way, `doc/floorplan_spares.png` the
1.3 base's layout S2 with its 36 spare clusters framed, and
`doc/floorplan_metal.png` metal revision 1's layout MR4 with the 32 nets that
it changed drawn as routed, and `doc/floorplan_lowpower.png` release 1.4's
layout P12 with its spare clusters framed, and `doc/floorplan_compact.png`
release 1.5's layout C3 in its smaller outline, and
`doc/floorplan_1200mhz.png` release 1.6's layout F10.

## Releases

Release 1.1 adds the flag `BEAT_ERROR` in `STATUS[19]` as an ECO on the
routed database of release 1.0, whose RTL, testbench and scripts stay as
they are (`runs/eco.rst`, the interface, Beats that break the entry rules).
Both releases are signed off by `make signoff`, which rebuilds release 1.0
from its frozen sources, runs `signoff/spmv_engine.toml` on it, applies the
ECO and runs `signoff/spmv_engine_eco.toml` on the result. The release run
R3 did this once from a fresh clone of commit dbc54b1 with an empty
`build/`, in 54 minutes, and both configurations gave SIGNOFF PASS at the
release bars with nothing open. Both layouts came out byte for byte as in
the working runs L5-f4 and E8. Release 1.1 is signed off.

Release 1.2 is the 1 GHz grade (`runs/grade.rst`, the specification,
section 19). It takes release 1.1's RTL unchanged, synthesizes it at
1,000 ps and lays it out in release 1.1's outline, pin positions and pin
order, so that it drops into the same place on the chip. Its configuration
`signoff/spmv_engine_1ghz.toml` keeps pins, pin order and outline against
release 1.1's routed DEF and sets goals of 1.0 ns on the period and
87.0 mW on power. `make signoff` now builds and signs off all three
releases. The release run R7 did this once from a fresh clone of commit
6a7c5f4 with an empty `build/`, in 65 minutes, and all three
configurations gave SIGNOFF PASS at the release bars with nothing open. The
grade's routed DEF came out byte for byte as in its working run G1, and
release 1.0's and 1.1's figures equal those of R1 and R3. Release 1.2 is
signed off.

Release 1.3 (`runs/spares.rst`, `runs/metal.rst`, the specification,
section 20) has two layouts. The 1.3 base, `signoff/spmv_engine_spares.toml`,
is release 1.2's function laid out again in release 1.1's outline and pins
with 36 clusters of 16 spare cells, placed from the registers' positions
after global placement. Metal revision 1, `signoff/spmv_engine_metal.toml`,
is the base with the change of the interface (`STATUS[19]` set only by a
valid entry above the lowest end-of-block entry, and `REVISION` at ring
address 0x03 reading 1) made from 12 of the base's spares by a scripted step
on its routed database, with no cell added, removed, resized or moved.
The base gave SIGNOFF PASS in its working run SO9. The revision changes
only the M2 to M5 and V1 to V4 masks (its working run SO11 on layout MR4).
One count of sign-off's, a cell added where none was, stands open as a
fault of the command (below), so the revision's configuration runs without
the release bars and is SIGNOFF OPEN on that row alone. The release run R9
built all five configurations once from a fresh clone of commit 42d37bf
with an empty `build/`, in 195 minutes: releases 1.0, 1.1 and 1.2 and the
1.3 base gave SIGNOFF PASS at the release bars, and metal revision 1 gave
SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed.
The grade's, the base's and the revision's routed DEFs came out byte for
byte as G1, S2 and MR4 (`runs/release.rst`).

Release 1.4 (`runs/lowpower.rst`, the specification, section 21) takes
metal revision 1's function into its RTL, as a patch over the revision's
that also puts a clock gate of its own in front of each register file's
read clock and write clock, opened by that port's access and by
`scan_en`. `REVISION` reads 1 from 32 tie cells, each with a tie of the
other value beside it. It is synthesized at the grade's period and laid
out as the 1.3 base is, spares included, in release 1.1's outline, pins
and pin order. Its configuration `signoff/spmv_engine_lowpower.toml` keeps
those against release 1.1's routed DEF and sets goals of 1.0 ns on the
period and 70.0 mW on power. Its working run SO13 on layout P12 gave
SIGNOFF PASS with 66.19 mW. `make signoff` now builds the six
configurations side by side in four chains, with at most two sign-off runs
at once. The release run R11 built all six configurations once from a fresh
clone of commit 9f4609c with an empty `build/`, in 1 h 42 min: releases
1.0, 1.1 and 1.2, the 1.3 base and release 1.4 gave SIGNOFF PASS at the
release bars, and metal revision 1 gave SIGNOFF OPEN on its 'tool:' row of
cells added alone. Every routed DEF came out byte for byte as in its
working run, release 1.4's as P12 (`runs/release.rst`, section 11).

Release 1.5 (`runs/compact.rst`, the specification, section 22) is release
1.4 with `QUEUE_DEPTH` set to 3 by a patch over release 1.4's. It is
synthesized at the grade's period and laid out as release 1.4 is, in the
outline that the rule of 53% starting utilization, about 2:1 and 2.16 um
margins gives to its own synthesis: 150.714 x 77.76 um, 11,719.5 um2 against
release 1.1's 13,669.6 um2, 14.3% smaller (0.125 mm2 on a chip of 64
engines). Four pairs of memories no longer fit that core, so lane 0's and
bank 3's memories stand against the core's edges and three pairs between
them. Its configuration `signoff/spmv_engine_compact.toml` keeps release
1.1's pin order against its routed DEF, with new pin positions, and sets
goals of 1.0 ns on the period, 70.0 mW on power and 11,000 to 12,300 um2 of
die. Its working run SO14 on layout C3 gave SIGNOFF PASS with 52.74 mW and
2.502 products a cycle against the 2.2 required at depth 3. `make signoff`
now builds the seven configurations side by side. The release run R13
built all seven once from a fresh clone of commit 94fee2e with an empty
`build/`, in 1 h 57 min: releases 1.0, 1.1 and 1.2, the 1.3 base, release
1.4 and release 1.5 gave SIGNOFF PASS at the release bars, and metal
revision 1 gave SIGNOFF OPEN on its 'tool:' row of cells added alone. Every
routed DEF came out byte for byte as in its working run, release 1.5's as
C3 (`runs/release.rst`, section 12). Release 1.5 is commit 94fee2e, and
later commits change only documents and records.

Release 1.6 (`runs/grade1200.rst`, the specification, section 23) is
release 1.4's function at 833 ps at SS, 1,200 MHz, for a memory channel of
38.4 GB/s, in release 1.1's outline, pin positions and pin order. Release
1.4's RTL synthesized and routed at 833 ps met every path class (F0), so
no RTL patch is taken: the queue's compare patch (`grade1200/rtl.patch`,
proved equal to release 1.4's RTL) is held in reserve. The register files'
clocks needed new taps: three memories hang their gates with no buffer on
the tree net below the root's, so that every memory is clocked inside the
registers' window at SS and FF (F10). Its configuration
`signoff/spmv_engine_1200mhz.toml` keeps release 1.1's outline, pins and
pin order and sets goals of 0.833 ns on the period and 84.0 mW on power.
Its working run SO15 on layout F10 gave SIGNOFF PASS with setup +7.2 ps,
hold +8.5 ps and 76.91 mW. `make signoff` now builds the eight
configurations side by side. The release run R14 built all eight once
from a fresh clone of commit b08fc58 with an empty `build/`, in 1 h 46 min:
releases 1.0, 1.1 and 1.2, the 1.3 base and releases 1.4, 1.5 and 1.6 gave
SIGNOFF PASS at the release bars, and metal revision 1 gave SIGNOFF OPEN
on its 'tool:' row of cells added alone. Every routed DEF came out byte for
byte as in its working run, release 1.6's as F10 (`runs/release.rst`,
section 13). Release 1.6 is commit b08fc58, and later commits change only
documents and records.

| Release | Commit | Configuration | Run | Verdict |
|---|---|---|---|---|
| 1.0 | 1861785 | `signoff/spmv_engine.toml` | R1 (`runs/release.rst`) | SIGNOFF PASS at the release bars, 30 checks passed, 68 of 68 view checks |
| 1.1 | dbc54b1 | `signoff/spmv_engine.toml` and `signoff/spmv_engine_eco.toml` | R3 (`runs/release.rst`, `runs/eco.rst`) | SIGNOFF PASS at the release bars for both, 30 and 31 checks passed, 68 of 68 view checks for each |
| 1.2 | 6a7c5f4 | `signoff/spmv_engine.toml`, `signoff/spmv_engine_eco.toml` and `signoff/spmv_engine_1ghz.toml` | R7 (`runs/release.rst`, `runs/grade.rst`) | SIGNOFF PASS at the release bars for all three, 30, 31 and 31 checks passed, 68 of 68 view checks for each |
| 1.3 | 42d37bf | the three above, `signoff/spmv_engine_spares.toml` and `signoff/spmv_engine_metal.toml` | R9 (`runs/release.rst`, `runs/spares.rst`, `runs/metal.rst`) | SIGNOFF PASS at the release bars for the first four, 30, 31, 31 and 31 checks passed; metal revision 1 without the release bars, SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed; 68 of 68 view checks for each |
| 1.4 | 9f4609c | the five above and `signoff/spmv_engine_lowpower.toml` | R11 (`runs/release.rst`, `runs/lowpower.rst`) | SIGNOFF PASS at the release bars for releases 1.0 to 1.2, the 1.3 base and release 1.4, 30, 31, 31, 31 and 31 checks passed; metal revision 1 without the release bars, SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed; 68 of 68 view checks for each |
| 1.5 | 94fee2e | the six above and `signoff/spmv_engine_compact.toml` | R13 (`runs/release.rst`, `runs/compact.rst`) | SIGNOFF PASS at the release bars for releases 1.0 to 1.2, the 1.3 base, release 1.4 and release 1.5, 30, 31, 31, 31, 31 and 31 checks passed; metal revision 1 without the release bars, SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed; 68 of 68 view checks for each |
| 1.6 | b08fc58 | the seven above and `signoff/spmv_engine_1200mhz.toml` | R14 (`runs/release.rst`, `runs/grade1200.rst`) | SIGNOFF PASS at the release bars for releases 1.0 to 1.2, the 1.3 base and releases 1.4 to 1.6, 30, 31, 31, 31, 31, 31 and 31 checks passed; metal revision 1 without the release bars, SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed; 68 of 68 view checks for each |

Checks that had nothing to judge (antenna, levels, faults, and for release
1.0 frozen) are N/A with the command's reason.

## Targets and results

The table gives each target of the requirements against the figures of
release 1.0 (release run R1 on layout L5-f4), release 1.1 (release run R3
on ECO layout E8, equal to the ECO's sign-off run SO6) and release 1.2, the
1 GHz grade (release run R7 on layout G1, equal to the grade's sign-off
run SO8), the 1.3 base and metal revision 1 (release run R9, equal to
SO9 and SO11), release 1.4 (release run R11 on layout P12, equal to its
sign-off run SO13) and release 1.5 (release run R13 on layout C3, equal to
its sign-off run SO14) and release 1.6 (release run R14 on layout F10, equal to its sign-off run SO15),
from the sign-off command or from the own checks that `make
signoff` runs. The grade's targets are the
same but for the period, the stage-balance bar that follows it, the frozen
outline and pins, and the power goal. Release 1.5 runs at queue depth 3, so
its bench's workload gives its depth-3 throughput, and the die area is a
goal of its own. The depth-3 throughput comes from
`make bench-depth3`, `make eco-bench-depth3`, `make grade-bench-depth3` and
`make lowpower-bench-depth3`.
Run names are those of `runs/README.rst`.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 (1 GHz) | 1.3 base | 1.3 metal revision 1 | Release 1.4 | Release 1.5 | Release 1.6 (1,200 MHz) | Source | State |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, setup at SS | 1,176 ps (1.0, 1.1), 1,000 ps (1.2 to 1.5), 833 ps (1.6), 35 ps uncertainty | +54.3 ps | +54.3 ps | +38.2 ps | +107.6 ps | +107.6 ps | +42.1 ps | +99.2 ps | +7.2 ps at 833 ps | sign-off | met |
| Hold at FF | 8 ps uncertainty | +11.6 ps | +11.6 ps | +13.3 ps | +13.6 ps | +13.6 ps | +7.8 ps | +6.4 ps | +8.5 ps | sign-off | met |
| Ring clock | 5 ns, asynchronous, 150 ps uncertainty | met | met | met | met | met | met | met | met | sign-off | met |
| Shift mode at 100 MHz | 10 ns | +916.3 ps | +919.2 ps | +773.8 ps | +775.4 ps | +775.4 ps | +762.1 ps | +777.8 ps | +603.3 ps | sign-off | met |
| Port budgets and port-register skew | 470 ps fabric, 2.5 ns ring | met, skew 21.2 ps | met, skew 21.2 ps | met, skew 35.2 ps | met, skew 22.8 ps | met, skew 22.8 ps | met, skew 14.6 ps | met, skew 8.0 ps | met, skew 19.9 ps | sign-off | met |
| Static IR drop per rail | 3% | VDD 1.73%, VSS 2.06% | VDD 1.73%, VSS 2.06% | VDD 1.98%, VSS 2.32% | VDD 1.98%, VSS 2.33% | VDD 1.98%, VSS 2.33% | VDD 1.55%, VSS 2.05% | VDD 1.38%, VSS 1.44% | VDD 1.76%, VSS 2.35% | sign-off | met |
| Power on the workload at TT | 87.0 mW (1.2), 70.0 mW (1.4, 1.5), 84.0 mW (1.6) | 70.8 mW | 70.8 mW | 81.0 mW | 81.4 mW | 81.4 mW | 66.2 mW | 52.7 mW | 76.9 mW | sign-off | met |
| SLVT share | at most 32% | 0% | 0% | 0.5% | 1.8% | 1.8% | 2.8% | 3.2% | 6.2% | own check | met |
| Signal layers | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | M1 to M7 | sign-off | met |
| Masks of the metal revision | M1 to M5 and V1 to V4 | | | | | M2 to M5 and V1 to V4 |  |  |  | `make metal-masks`, `make metal-mask-check`, sign-off frozen layers | met |
| Outline | about 2:1, 53% start; die 13,300 to 13,700 um2 (1.5: 11,000 to 12,300 um2 on its own synthesis); 1.2 to 1.4 and 1.6 keep 1.1's outline and pins, 1.5 its pin order | 162.27 x 84.24 um, 13,670 um2, 59.5% final | the same, 59.5% final | the same, pins and pin order unchanged, 61.1% final | the same, pins and pin order unchanged, 62.0% final | the base's, LEF equal to the base's | the same, pins and pin order unchanged, 62.2% final | its own by the rule: 150.714 x 77.76 um, 11,719.5 um2 (goal 11,000 to 12,300), pin order unchanged, 59.7% final | release 1.1's outline, pins and pin order unchanged, 64.3% final | sign-off | met |
| Latency, beat to partial-sum write | at most 13 cycles | 12 | 12 | 12 | 12 | 12 | 12 | 12 | 12 | bench `test=latency` | met |
| Throughput at depth 8 (6 or more) | 2.6 products a cycle | 3.352 | 3.352 | 3.356 | 3.356 | 3.356 | 3.356 | (depth 3) | 3.357 | bench `test=workload` | met |
| Throughput at depth 3 | 2.2 products a cycle | 2.499 | 2.499 | 2.502 | 2.502 | 2.502 | 2.502 | 2.502 | 2.502 (release 1.4's RTL) | depth-3 runs | met |
| Stage balance, post-route at SS | 12% of the period (141 ps, 120 ps, 99.96 ps) | 65.1 ps | 65.1 ps | 53.3 ps | 13.8 ps | 13.8 ps | 27.2 ps | 27.0 ps | 55.2 ps (bar 99.96 ps) | own check | met |
| Register files clocked in the registers' window | SS and FF | 224 to 243 ps in 220 to 250 ps at SS, 133 to 140 in 124 to 147 ps at FF | the same | 226 to 257 ps in 225 to 266 ps at SS, 134 to 143 in 125 to 149 ps at FF | 220 to 242 ps in 219 to 253 ps at SS, 128 to 142 in 123 to 143 ps at FF | the same | 241 to 250 ps in 235 to 258 ps at SS, 131 to 144 in 129 to 153 ps at FF, through their gates | 221 to 229 ps in 219 to 234 ps at SS, 115 to 121 in 114 to 131 ps at FF, through their gates | 235 to 250 ps in 231 to 256 ps at SS, 129 to 153 in 127 to 158 ps at FF, through their gates | own check | met |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off | met |
| Coverage | 90% lines and branches | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.5% of branches | 99.5% of lines, 99.6% of branches | 99.5% of lines, 99.6% of branches | 99.5% of lines, 99.6% of branches | 99.5% of lines, 99.6% of branches | sign-off | met |
| Placed cells | about 36,000 planned, at most 72,000 (1.5: 64,000) | 34,696 | 34,718 | 37,067 | 37,722, 576 of them spares | 37,722, 12 spares in use | 38,738, 576 of them spares | 28,714, 496 of them spares | 40,478, 576 of them spares | sign-off | met |
| ECO cells added, moved, nets rerouted | goals 26, 0 and 150 at most (1.1); 0 added, removed, resized or moved and 80 rerouted (1.3 revision) | | 24, 0 and 74 | | | none added, removed, resized or moved by the step (sign-off counts 1 added, the tie-high spare first connected); 32 nets rerouted |  |  |  | sign-off, the step's own compare | met, 1.3's cells_added listed as a tool row |
| Hand-off views | load as the chip loads them | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | 68 of 68 view checks | `make views`, `make eco-views`, `make grade-views`, `make spares-views`, `make metal-views`, `make lowpower-views`, `make compact-views`, `make grade1200-views` | met |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks passed | SIGNOFF PASS, 31 checks passed | SIGNOFF PASS, 31 checks passed (R7) | SIGNOFF PASS at the release bars, 31 checks passed (R9) | SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed (R9) | SIGNOFF PASS at the release bars, 31 checks passed (R11) | SIGNOFF PASS at the release bars, 31 checks passed (R13) | SIGNOFF PASS at the release bars, 31 checks passed (R14) | sign-off | met for the base; the revision open on a 'tool:' row alone |

The IR-drop and power figures rest on the register files' typical-only
model, so they are estimates. Power on the workload is 70.8 mW at the
typical corner in both releases. Sign-off counts each register file at its
timing library's figure on the workload, 4.72 mW, plus the specification's
2 mW estimate, so 53.7 mW of the 70.8 mW are register files, and the drop
rests on those currents (the integration notes, Power). Release 1.2 takes
81.0 mW at 1 GHz, of which 60.2 mW are register files. Release 1.4 takes
66.2 mW on the same workload (SO13): register files 45.3 mW (read clock
pins 18.2, write clock pins 10.0, the 2 mW estimates 16.0, the rest 1.2),
flop clock pins 5.9, other flop power 3.0, combinational logic 8.1, clock
tree, memory buffers and gates 3.4, hold buffers 0.5 and spares 0.04
(`make lowpower-power-split`, `runs/lowpower.rst`). Sign-off counts no
internal power on the register files' address, data and mask pins, which
the Liberty gives another 3.7 mW. Release 1.5 takes 52.7 mW (SO14), over a
run 1.32 times as long at depth 3: register files 38.4 mW (clock pins 21.3,
the 2 mW estimates 16.0, the rest 1.2), flop clock pins 4.2, other flop
power 2.3, combinational logic 5.2, clock tree, memory buffers and gates
2.2, hold buffers 0.4 and spares 0.03 (`make compact-power-split`,
`runs/compact.rst`), and 3.1 mW more on the register files' buses.
Release 1.6 takes 76.9 mW at 833 ps (SO15): register files 50.8 mW (clock
pins 33.7, the 2 mW estimates 16.0, the rest 1.2), flop clock pins 7.2,
other flop power 3.7, combinational logic 10.2, clock tree, memory buffers
and gates 4.1, hold buffers 0.9 and spares 0.05 (`make
grade1200-power-split`, `runs/grade1200.rst`), and about 4.4 mW more on
the register files' buses. The
planned size was
first estimated at about 48,000 placed cells, with far larger multipliers
and adders than synthesis gives, and is now about 36,000
(`runs/synth_first.rst`). The RTL of release 1.0 is frozen at commit
44f5cdd (the specification, RTL freeze), and release 1.1 changes it only
through the patches in `eco/`.

## Closed and open

Closed in release 1.6:

- The plan came first (the specification, section 23): release 1.4's RTL
  synthesized, placed and globally routed at 833 ps (F0), the worst path of
  each class with its cells, wire and thresholds against P12 and C3, SLVT
  at synthesis and the queue's compare patch tried at global route, the
  order of attempts, ports, clocks, power, drop, spares and `REVISION`. A
  fresh review worked a repeated row with and without the patch, resets,
  the handshake, latency, the memory window, the channel's rate and power,
  and gave nine findings, rows 62 to 70 of the design review, each fixed
  in the plan.
- Release 1.4's RTL meets 833 ps as it stands, so no RTL change is taken.
  The queue's compare patch moves every row comparison ahead of the
  crossbar's take, is proved equal to release 1.4's RTL (a planted wrong
  comparison fails the proof) and passes the locked bench, but cost 13% of
  cells and missed on the port inputs on F1, so it is held in reserve.
- Every target holds on F10 at 833 ps (SO15): setup +7.2 ps, hold +8.5 ps,
  shift +603.3 ps, port skew 19.9 ps, drop 1.76% and 2.35%, 6.2% SLVT,
  stage spread 55.2 ps against 99.96 ps, latency 12, 3.357 products a
  cycle at depth 8, 76.91 mW against 84.0 mW, outline, pins and pin order
  equal to release 1.1's, and every register file clocked inside the
  registers' window at SS and FF through its gate.
- The memory clock taps: at 833 ps the window is 11 to 25 ps wide at SS,
  and a memory landed in it through a buffer and its gate came up to 2 ps
  early at FF. The tap step takes a file of fixed taps and may hang a
  memory's gates on the tap net with no buffer, and the search, the choice
  and the threshold step take such memories; release 1.4's P12 and release
  1.5's C3 come out byte for byte on the changed scripts.
- The spare step's cluster centres no longer loop between two memories
  closer than twice the margin, which stopped the grade's first placement.
- `make signoff` builds the eight configurations side by side, and the
  release run R14 gave SIGNOFF PASS at the release bars for all but the
  metal revision, which is SIGNOFF OPEN on its 'tool:' row alone (tried
  again, same figure), in 1 h 46 min. CI passed 13 of 13 steps in
  14 min 16 s.

Closed in release 1.5:

- The plan came first (the specification, section 22): release 1.4's area
  by unit and class, the synthesis at depth 3 against depth 8, the outline
  by the rule, the memories placed again for the narrower core, pins, grid,
  spares, scan and estimates. A fresh review worked the depth-3 queue with
  a forwarding row, the resets, the throughput formula, the pins, the
  memory window, the drop, the spares and the stage budget, and gave six
  findings, rows 56 to 61 of the design review, each fixed in the plan.
- The die is 11,719.5 um2, 14.3% below release 1.1's, from the rule applied
  to the release's own synthesis, and the floorplan check holds the outline
  to that rule (it fails on a padded outline). Lane 0's and bank 3's
  memories stand against the core's edges with three pairs between them,
  every pin edge facing a channel of 17.4 um or more.
- Every target of release 1.4 holds on C3: setup +99.2 ps, hold +6.4 ps,
  shift +777.8 ps, drop 1.38% and 1.44%, 3.2% SLVT, stage spread 27.0 ps,
  latency 12, 2.502 products a cycle at depth 3, 52.74 mW, and every
  register file clocked inside the registers' window at SS and FF. The
  smaller tree first left `lanes[3]` outside the window with every pair of
  thresholds (C1), and the tap step now also offers SLVT memory buffers.
- The spare step and the floorplan check scale the plan's 36 clusters on
  release 1.1's die by the die area (31 on release 1.5's), and the spare
  link bar is two cluster pitches of each die, so release 1.5 keeps no copy
  of a number that held release 1.1's outline.
- `make signoff` builds the seven configurations side by side, and the
  release run R13 gave SIGNOFF PASS at the release bars for all but the
  metal revision, which is SIGNOFF OPEN on its 'tool:' row alone, in
  1 h 57 min. CI passed 12 of 12 steps in 14 min 20 s.

Closed in release 1.4:

- The plan came first (the specification, section 21): the grade's power
  split by class from its sign-off run, the register files' duties on the
  workload, the levers with their estimates and costs, and the target. A
  fresh review from the requirements, the plan and the grade's power
  record alone gave ten findings, rows 46 to 55 of the design review, each
  with the check or run that covers it.
- Each register file's read and write clocks pass a clock gate of their own
  (16 `ICGx2` cells behind the memory wrapper), opened by the port's access
  and by `scan_en`. Power fell from 81.0 mW (G1) to 66.2 mW, against the
  70.0 mW goal, and the clock pins' saving, 14.92 mW, is the plan's
  estimate exactly. The other levers were not needed.
- The gated memory clocks land inside the registers' window at SS and FF:
  the gates take their SLVT twins before the tree, hang on the free-running
  tree by a tap chosen for the registers' mean, and on the routed layout
  take the gate and buffer thresholds that a search at both corners
  chooses. Every memory gate's clock is traced to `clk` through buffers
  alone.
- `REVISION` reads 1 from 32 tie cells kept through synthesis and repair,
  each with an unused tie of the other value within 2 um, held by the
  floorplan check. The testbench is the locked one with the metal
  revision's patches, and a further patch only adds the memory gate and
  access monitors, which were seen to fail on two planted faults.
- The spare flops link into the chains within 3.8 um, and the floorplan
  check now bars a spare link over two cluster pitches (40 um, and 39.0 um
  since release 1.5 derives it from the die; the 1.3 base's 98 um link
  fails it). The cluster centres are refined for the farthest register (16.1 um
  routed against the plan's 18 um). The stage budget in the layout
  constraints brought the stage spread from 156.7 ps to 27.2 ps.
- `make signoff` builds the six configurations side by side: the release
  run R11 took 1 h 42 min for six, against R9's 195 min for five.

Closed in release 1.3:

- The plan came first (the specification, section 20), and a review of it
  from the requirements, the plan and the change request alone gave ten
  findings, rows 36 to 45 of the design review, which amended it.
- The 1.3 base holds 36 clusters of 16 spare cells (two NAND2, two NOR2,
  AND2, OR2, NAND3, NOR3, AO22, AOI21, OAI21, INV, BUF, a scan flop and two
  tie cells), every register within 15.7 um of a cluster. Each spare flop
  is on the clock, gate included, of the registers near it and in a scan
  chain that stays within one flop of the others. The floorplan check holds
  the layout to the plan and was seen to fail on planted faults and on the
  trial layout S0. The base signs off (SO9, 30 checks passed) with +107.6 ps
  of setup, +13.6 ps of hold and 81.4 mW. Bank 0's register file was
  clocked 2.2 ps after the registers' window on S1 and is inside it on S2
  through the SLVT twin of its own clock buffer, swapped on the routed
  layout.
- Metal revision 1 is made by `make metal-layout` on the base's routed
  database from 12 spares (8 for the flag, 4 and a tie-high for
  `REVISION`), with no cell added, removed, resized or moved and 32 nets
  rerouted against a written estimate of 80. Its anchors are found by
  function, the patch is simulated against the patched RTL's synthesis
  before the layout, and sign-off's equivalence and the equivalence
  checker prove it. Its bench fails on release 1.1's RTL with 888 errors
  and passes on the revision's. Its abstract equals the base's, and its
  views pass 68 of 68 checks.
- Metal revision 1 remakes only M2 to M5 and V1 to V4, the target. The step
  routes the changed nets in a session of their own, read from the patched
  DEF, with every other net held as special wiring, and splices their
  wiring back; a net of the base that gains a pin keeps its wiring and gets
  a branch from it. The splice fails on any open, rule violation or changed
  cell. Sign-off's frozen check finds V5 to M9 unchanged, and the own mask
  check passes. Three earlier ways of routing, in the base's own session,
  left two input nets with new wiring on V5 to M7 (`runs/metal.rst`,
  section 3).

Closed in release 1.2:

- The 1 GHz grade meets 1,000 ps at SS with +38.2 ps of setup and +13.3 ps
  of hold at FF on its first layout, G1, with release 1.1's RTL unchanged.
  Synthesis at a 720 ps aim from LVT and RVT cells and the layout's own
  choice of thresholds (0.5% SLVT) were enough, and no fix-up stage was
  needed (`runs/grade.rst`).
- The plan came first (the specification, section 19), from three placed
  runs at 1,000 ps, and a review of it from the requirements alone gave
  eleven findings, each a row of the design review (rows 25 to 35) with the
  run or check that covers it.
- One variable, the core period, now sets the clock of each mode, the
  crossing and reset bounds, the synthesis aim and margin, the view check's
  clock table, the stage-balance bar and the bench's period. With it,
  release 1.0's and 1.1's layouts rebuild byte for byte.
  `make grade-period-search` finds the release period on the grade's path
  only in four listed lines (the releases' make default, the locked limits'
  longest period, and two locked bench defaults that the grade's runs
  override or do not depend on).

Closed in release 1.1:

- `STATUS[19]` is `BEAT_ERROR`, added as an ECO on release 1.0's routed
  database with no cell of release 1.0 moved: 24 cells added, 2 removed, 74
  nets rerouted (`runs/eco.rst`). The testbench's patch checks every kind
  of bad beat, the flag through each reset alone and reads in the first ring
  cycle after each reset, and fails with 320 errors on release 1.0's RTL.
- The six reset-release errors of the final netlist in the four-state
  simulator are explained. The bench raises `rst_n` in the time step of a
  clock edge, and the simulator takes the kit's capture flop
  `core_reset_sync.released` on its clock first. The netlist equals the RTL
  there, and the pin's recovery at that flop is timed (+1,176.8 ps at SS).
  The smallest case and the timing run as `make reset-release` and
  `make reset-release-timing` (`runs/reset_release.rst`).
- The power and drop figures now say what they count for the register files
  (above and the integration notes, Power).

Closed in release 1.0: the register files clocked inside the registers'
window, timing triage by unit and path class, the clock-gate check in a
second bench, one shared constraint file for both modes, and hand-off views
checked as the chip team loads them (`runs/closure.rst`).

Open or resting on less than a full check:

- Release 1.6's setup slack (+7.2 ps, on `y_ready` into the output
  buffer's registers) and the fabric inputs' margins are thin: the port
  registers are clocked about 30 ps ahead of the mean arrival from which the
  budgets count, and the inputs carry hold buffers against the same
  registers at FF (`runs/grade1200.rst`, section 6).
- Release 1.6's memory clock taps and thresholds are chosen on earlier
  routed layouts and applied on the next; F11 repeated F10 exactly at the
  pinned thread count, but a change of any earlier input needs the search
  (and may need the tap file) again.
- Release 1.6's RTL check rests 331 of 18,894 compare points on random
  runs; the equivalence check proves every register of its final netlist.
  The queue patch's proof against release 1.4's RTL does not pair
  registers one to one.

- Release 1.5's memory clock thresholds are chosen on C2 and applied on
  C3, which repeats C2 exactly up to that step at the pinned thread count.
  `lanes[2]`'s memory clock is 1.0 ps after the earliest register at FF,
  and its hold slack (+6.4 ps) is the least of the releases.
- Release 1.5's outline lies 40 um2 of cells (1.2%) below the rule's step
  to 280 rows, so a later change of its RTL must be sized against that
  step (the specification, section 22.4).
- Release 1.5's RTL check rests 423 of 14,929 compare points on random
  runs; the equivalence check proves every register of its final netlist.
- No chip router has read release 1.5's abstract, whose pin positions are
  new.

- Release 1.4's memory clock thresholds are chosen on one routed layout
  (P11) and applied on the next (P12), which repeats it exactly at the
  pinned thread count; a change of any earlier input needs `make
  lowpower-clock-search` again.
- No trial metal change of a `REVISION` bit was made on release 1.4.
- Release 1.4's stage budget cost cells and threshold: 38,738 standard
  cells against the base's 37,722, 2.8% SLVT and 12.6% LVT, and 0.15 mW of
  logic leakage at SS against the base's 0.13 mW. Its setup slack is
  +42.1 ps and its hold slack +7.8 ps at FF, the least of the releases.
- Release 1.4's RTL check rests 334 of 18,893 compare points on random
  runs; the equivalence check proves every register of its final netlist.
- The clock-gate bench with the memory monitors runs on RTL only (sign-off
  runs it in the coverage and mutant checks), not on a netlist.

- Sign-off counts one cell added in metal revision 1 where none was: the
  tie-high spare of the ring's cluster, which had no net in the base and
  carries `REVISION`'s bit 0 in the revision. The two DEF files hold the same
  79,499 components with the same masters and places, and the metal step's
  own compare of every cell's master, place and orientation stands in. The
  row in `signoff/pending` starts with 'tool:', and it was tried again on
  MR4 and again in the release runs R11 and R13 with the same figure. The revision's configuration therefore runs
  without `--release` and is SIGNOFF OPEN on that row alone.
- The metal step's splice writes a gained net's kept wiring back as the
  DEF gives it, with a point added where its branch meets it: the shapes
  are the base's, but the encoding of those 15 nets differs from the
  base's database.
- The revision's RTL check (SO11) rests 431 of 18,878 compare points on 64
  random runs of 20,000 cycles; the equivalence check proves every register
  of the final netlist equal to the revision's synthesis.
- In the 1.3 base one spare flop was pushed by the chains' cap to a link
  98 um away, a long scan wire across the die that meets timing in both
  modes. Release 1.4 shares the spare flops out among the chains together
  and bars such links.
- The base's routed setup slack is 70 ps above G1's on the same netlist,
  from the later steps taking other paths on a placement that differs by
  the spare cells. It brought more LVT and SLVT cells (8.1% and 1.8%) and
  60% to 100% more logic leakage, under 0.05 mW.
- Mutant draws at seeds other than the default's, run on the revision's
  RTL, caught 23 to 29 of 30; the survivors sit in release 1.0's logic and
  have no new test (`runs/metal_function.rst`).

- The sign-off RTL check of release 1.2 proves 5,498 of its 5,831
  registers' next states and rests 333 of 18,842 compare points on 64 random
  runs of 20,000 cycles, mostly the multipliers' partial products. The
  sign-off equivalence check proves every register of the grade's final
  netlist equal to its synthesis, and the equivalence checker proves the
  grade's hand-off netlist equal to the RTL.
- The grade's layout constraints leave the core chains' `scan_en` to
  `scan_out` paths untimed, as the ring chain's already were, because 470 ps
  at both ends leaves 25 ps at 1,000 ps. Sign-off times them in the shift
  mode, and the functional mode holds `scan_en` at 0.
- The grade's clock skew at SS is 41.6 ps against 28.7 ps in release 1.1,
  and its port-register skew 35.2 ps against a bar of 50 ps.
- The grade's leakage at SS and FF is read on the flow's extraction, not by
  the sign-off command, which reads power at TT.

- The testbench's resets at rest still raise `rst_n` on a clock edge, so its
  core_reset run on a netlist in four states from X still shows the six
  errors above. The bench is frozen with release 1.0, and the sign-off
  command's gate-level runs pass.
- The sign-off RTL check proves 5,407 of the 5,831 registers' next states of
  release 1.1 (5,404 of 5,828 in release 1.0). It rests 424 compare points
  on 64 random runs of 20,000 cycles: bit 18 of `a2_sum` in three adders, the
  16 partial products `m1_product_*` of the multipliers and the five advance
  registers. The sign-off equivalence check proves every register of the
  final netlist equal to the synthesized one, and the equivalence checker
  proves the synthesized and hand-off netlists equal to the RTL
  (`runs/verification.rst`).
- The ECO's patch is found by random simulation of the two netlists. A
  change that only a rare condition reveals would be missed there and then
  fail the sign-off equivalence check.
- The worst slew of release 1.1 is 252.9 ps at SS against 320 ps, on the
  flag's new path to the status word, against 241.1 ps in release 1.0.
- The register window at SS is 30 ps wide on L5-f4 against 20 ps on the
  layout before it, because six memory buffers hang on one third-level
  clock net that also feeds the drain's leaves. Setup and hold are met.
- The memory clock step chooses its buffers from placement estimates, which
  moved up to 12 ps after routing in the attempts that were tried. On L5-f4
  the margin to the register window at SS is 3.6 ps in the own check and
  4.7 ps with the sign-off extraction.
- The default mutant draw leaves one control survivor, which changes
  `y_data` and `y_last` only while `y_valid` is low, which the interface
  leaves free. The two proved survivors of the second draw were proved per
  unit from reset, and the whole-design proofs gave no answer.
- The clock-gate bench counts in the sign-off command's mutants and coverage
  checks but not at a release and not in its gate-level runs, and it trusts
  each gate's enable pin.
- The ordering proofs leave out resets, the ring crossings, more than one
  bank at a time and queue depths 4 to 8 (the specification, Ordering
  model).
- The register files have a typical timing view only (derated by 10%) and
  no power view, so their timing, IR drop and power are estimates.
- The layout's register-copy step copies nothing in this design. The copies
  of the advance register and of the lanes' value operand register are in the
  RTL and are proved by the equivalence check.
- Each multiply and add stage runs 1,000 to 1,065 ps from the launch clock to
  the data, above the specification's planning figure of 940 ps of logic and
  wire, with setup met by at least 54 ps.
- The hand-off SDCs and models were read only by the open timer. No chip
  router has read the LEF, and the register files' layout merge and the DRC
  and LVS after it are the chip's (`doc/integration.rst`).

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform (its flow folder named by
`FLOW_HOME`), OpenSTA, Verilator, Python 3 with the KLayout module, and the
tools named in `tools/README.rst`, which also says which tool runs each
step.

| Command | Result |
|---|---|---|---|
| `make synth` | Synthesized netlist, `build/synth/spmv_engine.v` |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | Layout stages under `build/flow`, a database saved after each |
| `make checks` | The project's own checks (reset X check, scan shift, stage balance, SLVT share, clock report, memory clocks, reset release) |
| `make views` | Hand-off views under `build/views` and their checks: GDS, LEF, timing models and stand-alone SDCs for both modes at SS and FF, netlist, SPEF, pin order |
| `make signoff` | Every configuration to GDS with its views, own checks and sign-off run: release 1.0 (`signoff/spmv_engine.toml`) then the ECO (`signoff/spmv_engine_eco.toml`), the 1 GHz grade (`signoff/spmv_engine_1ghz.toml`), the 1.3 base (`signoff/spmv_engine_spares.toml`) then metal revision 1 (`signoff/spmv_engine_metal.toml`), release 1.4 (`signoff/spmv_engine_lowpower.toml`) release 1.5 (`signoff/spmv_engine_compact.toml`) and release 1.6 (`signoff/spmv_engine_1200mhz.toml`), the six chains side by side (`SIGNOFF_JOBS`, default 6) with at most two sign-off runs at once; `SIGNOFF_FLAGS=--release` for the release bars |
| `make eco-sources`, `make eco-synth` | The patched copy of the sources under `build/eco/src`, and its synthesis |
| `make eco-layout`, `make eco-views`, `make eco-checks` | The ECO on release 1.0's routed database, its hand-off views and own checks |
| `make eco-paths`, `make eco-bench-depth3` | Slack through the ECO's registers, and throughput at queue depth 3 on the patched sources |
| `make grade-finish`, `make grade-views`, `make grade-checks` | The 1 GHz grade: synthesis at 1,000 ps and layout under `build/grade`, its hand-off views and own checks (with `make grade-period-search`) |
| `make grade-stage-triage STAGE=...`, `make grade-triage`, `make grade-leakage`, `make grade-bench-depth3` | The grade's slack by unit and class at a saved stage or routed, leakage at SS and FF, and throughput at queue depth 3 |
| `make grade-unit-image`, `make grade-layout-image` | The grade's pictures, `doc/floorplan_1ghz.png` (with the threshold mix by unit) and `doc/layout_1ghz.png` |
| `make spares-finish`, `make spares-views`, `make spares-checks`, `make spares-floorplan-check` | The 1.3 base: layout with spare clusters under `build/spares`, its views and own checks, and the spare plan's check |
| `make spares-triage`, `make spares-leakage`, `make spares-unit-image` | The base's slack by unit and class, leakage at SS and FF, and `doc/floorplan_spares.png` |
| `make metal-sources`, `make metal-bench`, `make metal-bench-base`, `make metal-synth` | The revision's patched sources under `build/metal`, its bench, the bench on release 1.1's RTL (which must fail), and its synthesis |
| `make metal-layout`, `make metal-views`, `make metal-checks` | Metal revision 1 on the base's routed database, its views and own checks |
| `make metal-masks`, `make metal-mask-check`, `make metal-paths`, `make metal-unit-image` | The GDS layers that differ from the base's, the same held to M1 to M5 and V1 to V4, timing through every changed net on both layouts, and `doc/floorplan_metal.png` |
| `make lowpower-sources`, `make lowpower-synth`, `make lowpower-bench`, `make lowpower-bench-depth3` | Release 1.4's patched sources under `build/lowpower`, its synthesis, its bench and throughput at queue depth 3 |
| `make lowpower-finish`, `make lowpower-views`, `make lowpower-checks`, `make lowpower-floorplan-check` | Release 1.4's layout under `build/lowpower`, its views, own checks and the floorplan, spare, spare link and revision tie check |
| `make lowpower-clock-search`, `make lowpower-power-split`, `make lowpower-triage`, `make lowpower-leakage`, `make lowpower-unit-image` | Memory clock arrival for every gate and buffer threshold at SS and FF with the choice for `lowpower/clock_fixes.txt`, the power split by class of release 1.4 and the grade, slack by unit and class, leakage at SS and FF, and `doc/floorplan_lowpower.png` |
| `make compact-sources`, `make compact-synth`, `make compact-bench`, `make compact-finish`, `make compact-views`, `make compact-checks`, `make compact-floorplan-check` | Release 1.5's patched sources under `build/compact`, its synthesis, bench, layout in its own outline, views, own checks and the floorplan, outline rule, spare and revision tie check |
| `make compact-power-sources`, `make compact-clock-search`, `make compact-power-split`, `make compact-triage`, `make compact-leakage`, `make compact-unit-image` | Bump feed points of its die (`compact/power_sources.toml`), the memory clock search for `compact/clock_fixes.txt`, the power split, slack by unit and class, leakage at SS and FF, and `doc/floorplan_compact.png` |
| `make grade1200-sources`, `make grade1200-synth`, `make grade1200-bench`, `make grade1200-equivalence`, `make grade1200-finish`, `make grade1200-views`, `make grade1200-checks`, `make grade1200-floorplan-check` | Release 1.6's sources under `build/grade1200`, its synthesis at 833 ps, bench, the proof of its synthesis against release 1.4's RTL, layout, views, own checks and the floorplan, spare and revision tie check |
| `make grade1200-clock-search`, `make grade1200-power-split`, `make grade1200-triage`, `make grade1200-leakage`, `make grade1200-unit-image` | The memory clock search for `grade1200/clock_fixes.txt`, the power split, slack by unit and class, leakage at SS and FF, and `doc/floorplan_1200mhz.png` |
| `make timing-triage` | Endpoints by unit and path class, setup at SS and hold at FF in both modes |
| `make unit-image` | `doc/floorplan.png` from the routed DEF |
| `make model` | The ordering proofs (needs the `rumur` package) |
| `make ci` | The test command: what `.ci/run` calls |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes. The small text views are kept in `views/` and must
equal the ones `make views` builds, the ECO's in `views_eco/` the ones
`make eco-views` builds, the grade's in `views_1ghz/` the ones
`make grade-views` builds, and so on for `views_spares/`, `views_metal/`,
`views_lowpower/`, `views_compact/` and `views_1200mhz/`.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: hand-off views, placement on the bump grid, clocks, resets, budgets and scan
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and the records of the runs that decided something, with the grade's in `runs/grade.rst`, release 1.4's in `runs/lowpower.rst`, release 1.5's in `runs/compact.rst` and release 1.6's in `runs/grade1200.rst`
