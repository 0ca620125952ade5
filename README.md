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

![Routed block](doc/layout.png)

The picture shows the routed block of run L3-f2: lanes and x memories in the
west half, banks and sum memories in the east half, fabric pins on the south
edge.

## Targets and results

The table gives each target of the requirements against the measured figure
and the run that gave it. Run names are those of `runs/README.rst`; SO1 is
the first whole sign-off run (`runs/signoff_first.rst`) on layout L3-f2 of
commit 0f6e4ec.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1,176 ps, 35 ps uncertainty | +53.2 ps slack | SO1 | met |
| Hold at FF | 8 ps uncertainty | +12.0 ps slack | SO1 | met |
| Ring clock | 5 ns, asynchronous | met | SO1 | met |
| Shift mode at 100 MHz | 10 ns | +913 ps slack | SO1 | met |
| Port budgets | 470 ps fabric, 2.5 ns ring | met | SO1 | met |
| Static IR drop per rail | 3% | VDD 1.72%, VSS 2.11% (SRAM power an estimate) | SO1 | met |
| SLVT share | at most 32% | 0% | checks on L2-f1 | met |
| Signal layers | M1 to M7 | M1 to M7 | SO1 | met |
| Outline | about 2:1, 53% start | 161.46 x 84.24 um (1.92:1), 52% start, 59.4% final | SO1 | met |
| Latency, beat to partial-sum write | at most 13 cycles | 12 | bench `test=latency` | met |
| Throughput at depth 8 (6 or more) | 2.6 products a cycle | 3.352 | bench `test=workload` | met |
| Throughput at depth 3 | 2.2 products a cycle | 2.499 | `make bench-depth3` | met |
| Stage balance, post-route at SS | within 141 ps | 202 ps on SO1; 78 ps after the multiplier's new cut (not yet on main's layout) | checks | open |
| Placed cells | about 48,000 | 34,749 | SO1 | open, see below |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: gatesim, structure, record | SO1 | open |

The block is **not signed off**. What is open is listed in `signoff/pending`
and `tb/pending`, with its figure and reason.

The design as specified synthesizes to about 30,000 cells at the largest
queue depth, against the plan's estimate of about 48,000, because the
multipliers and adders map to far fewer cells than planned. No logic is added
to reach a size, so the queue depth is 8, the depth nearest the target
(`runs/synth_first.rst`).

## Building

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Python 3 and the
tools named in `tools/README.rst`, which also says which tool runs each step.

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist, `build/synth/spmv_engine.v` |
| `make place`, `make cts`, `make grt`, `make route`, `make finish` | Layout stages under `build/flow`, a database saved after each |
| `make checks` | The project's own checks (reset X check, scan shift, stage balance, SLVT share, clock report) |
| `make signoff` | The whole build to GDS, the own checks and `signoff run signoff/spmv_engine.toml` |
| `make views` | Hand-off views under `build/views`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make model` | The ordering proofs (needs the `rumur` package) |
| `make ci` | The test command: what `.ci/run` calls |

`build/` may be a link to a cache folder. A stage is redone when the content
of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking and power grid
- `doc/interface.rst`: ports, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and the records of the runs that decided something
