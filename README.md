# Ucluelet-SpMV engine

`spmv_engine` is the sparse matrix-vector multiply engine of an HBM
sparse-solver accelerator, as one flat ASAP7 block clocked at 850 MHz
(1,176 ps at SS, 0.63 V, 100 C). It takes one 256-bit beat of four
column-blocked nonzeros a cycle, multiplies each by its x value in one of four
binary32 lanes, sends the products through a 4x4 crossbar to four row banks
that accumulate 1,024-row partial sums in SRAM, and drains finished rows four
a cycle. A register ring on its own 200 MHz clock sets the column-block count
and reads status. Eight `fakeregfile_128x64` macros hold the x windows and the
partial sums.

![Placed cells by unit](doc/floorplan.png)

The picture shows the placed cells of layout L5-f4 by unit: the x memories
and lanes in the west half, the sum memories and banks in the east half, the
crossbar between them, fabric pins on the south edge and ring, scan, clock
and reset pins on the north edge. `doc/layout.png` shows the routed wires of
the same layout.

## Release 1.0

Release 1.0 is commit 1861785, and its figures come from the release run
R1 (`runs/release.rst`). R1 rebuilt every result from a fresh clone with an
empty `build/`, ran `make signoff SIGNOFF_FLAGS=--release` and then
`make views`, and gave SIGNOFF PASS with 30 checks passed and nothing open,
and 68 of 68 view checks. The block is signed off. Later commits change only
documents. Checks that had nothing to judge (frozen, antenna, levels,
faults) are N/A with the command's reason.

## Targets and results

The table gives each target of the requirements against the figure of the
release run R1 on layout L5-f4, from the sign-off command or from the own
checks that `make signoff` runs. The depth-3 throughput comes from
`make bench-depth3` on the same sources. Run names are those of
`runs/README.rst`.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1,176 ps, 35 ps uncertainty | +54.3 ps slack | sign-off | met |
| Hold at FF | 8 ps uncertainty | +11.6 ps slack | sign-off | met |
| Ring clock | 5 ns, asynchronous, 150 ps uncertainty | met | sign-off | met |
| Shift mode at 100 MHz | 10 ns | +916.3 ps slack | sign-off | met |
| Port budgets and port-register skew | 470 ps fabric, 2.5 ns ring | met, skew 21.2 ps | sign-off | met |
| Static IR drop per rail | 3% | VDD 1.73%, VSS 2.06% (SRAM power an estimate) | sign-off | met |
| SLVT share | at most 32% | 0% | own check | met |
| Signal layers | M1 to M7 | M1 to M7 | sign-off | met |
| Outline | about 2:1, 53% start; die 13,300 to 13,700 um2 | 162.27 x 84.24 um (1.93:1), 13,670 um2, 59.5% final | sign-off | met |
| Latency, beat to partial-sum write | at most 13 cycles | 12 | bench `test=latency` | met |
| Throughput at depth 8 (6 or more) | 2.6 products a cycle | 3.352 | bench `test=workload` | met |
| Throughput at depth 3 | 2.2 products a cycle | 2.499 | `make bench-depth3` | met |
| Stage balance, post-route at SS | within 141 ps | 65.1 ps | own check | met |
| Register files clocked in the registers' window | SS and FF | 224 to 243 ps in 220 to 250 ps at SS, 133 to 140 in 124 to 147 ps at FF | own check | met |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | sign-off | met |
| Coverage | 90% lines and branches | 99.5% of lines, 99.5% of branches | sign-off | met |
| Placed cells | about 36,000 planned, at most 72,000 | 34,696 | sign-off | met |
| Hand-off views | load as the chip loads them | 68 of 68 view checks | `make views` | met |
| Sign-off | SIGNOFF PASS at the release bars | SIGNOFF PASS, 30 checks passed | sign-off | met |

The IR-drop and power figures rest on the SRAM's typical-only model and its
2 mW estimate, so they are estimates. Power on the workload is 70.8 mW at the
typical corner, 53.7 mW of it in the register files. The planned size was
first estimated at about 48,000 placed cells, with far larger multipliers
and adders than synthesis gives, and is now about 36,000
(`runs/synth_first.rst`). The RTL is frozen at commit 44f5cdd (the
specification, RTL freeze).

## Closed and open

Closed in this release:

- The register files are clocked inside the registers' window at SS and FF
  (they saw 146 to 307 ps at SS before). The memory clock step now hangs
  them from the register tree by arrival (`runs/closure.rst`).
- Timing triage by unit and path class (`make timing-triage`).
- A clock-gate check, which catches a gate that never closes, in a second
  bench of the same top. Of the second mutant draw's three survivors, it
  catches one, and the other two are proved to change no output at the unit
  level (`runs/verification.rst`).
- The constraints share one file for what the modes have in common, with
  timing unchanged.
- Hand-off views checked as the chip team loads them, with stand-alone SDCs
  and timing models for both modes (`doc/integration.rst`).

Open or resting on less than a full check:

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
- In the four-state simulator, the core_reset run on the final netlist shows
  six errors in the reset-release timing of `x_ready` and `nz_ready`. The
  run passes on the RTL and in the sign-off command's gate-level runs. The
  cause was not found.
- The ordering proofs leave out resets, the ring crossings, more than one
  bank at a time and queue depths 4 to 8 (the specification, Ordering
  model).
- The register files have a typical timing view only (derated by 10%) and a
  power estimate of 2 mW each, so their timing, IR drop and power are
  estimates.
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
OpenROAD-flow-scripts with the ASAP7 platform, OpenSTA, Verilator, Python 3
with the KLayout module, and the tools named in `tools/README.rst`, which
also says which tool runs each step.

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist, `build/synth/spmv_engine.v` |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | Layout stages under `build/flow`, a database saved after each |
| `make checks` | The project's own checks (reset X check, scan shift, stage balance, SLVT share, clock report, memory clocks) |
| `make views` | Hand-off views under `build/views` and their checks: GDS, LEF, timing models and stand-alone SDCs for both modes at SS and FF, netlist, SPEF, pin order |
| `make signoff` | The whole build to GDS, the views, the own checks and `signoff run signoff/spmv_engine.toml` (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make timing-triage` | Endpoints by unit and path class, setup at SS and hold at FF in both modes |
| `make unit-image` | `doc/floorplan.png` from the routed DEF |
| `make model` | The ordering proofs (needs the `rumur` package) |
| `make ci` | The test command: what `.ci/run` calls |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes. The small text views are kept in `views/` and must
equal the ones `make views` builds.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/integration.rst`: hand-off views, placement on the bump grid, clocks, resets, budgets and scan
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and the records of the runs that decided something
