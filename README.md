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

The picture shows the routed block of run L4-f3: lanes and x memories in the
west half, banks and sum memories in the east half, fabric pins on the south
edge.

## Targets and results

The table gives each target of the requirements against the measured figure
and the run that gave it. Run names are those of `runs/README.rst`. SO2 is
the whole sign-off run on layout L4-f3, a clean rebuild from the sources of
commit 618bfe2 (RTL frozen at 44f5cdd; later commits changed no RTL,
constraint or layout setting), whose figures stand in `runs/signoff.csv`. SO3 repeated it on the
same layout with the pending list empty (`runs/signoff_second.rst`), and SO4
once more on the sources of commit 35eb66c, after the last testbench change.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 1,176 ps, 35 ps uncertainty | +68.1 ps slack | SO2 | met |
| Hold at FF | 8 ps uncertainty | +11.5 ps slack | SO2 | met |
| Ring clock | 5 ns, asynchronous, 150 ps uncertainty | met | SO2 | met |
| Shift mode at 100 MHz | 10 ns | +918 ps slack | SO2 | met |
| Port budgets and port-register skew | 470 ps fabric, 2.5 ns ring | met, skew 12.3 ps | SO2 | met |
| Static IR drop per rail | 3% | VDD 1.73%, VSS 2.06% (SRAM power an estimate) | SO2 | met |
| SLVT share | at most 32% | 0% | own check on L4-f3 | met |
| Signal layers | M1 to M7 | M1 to M7 | SO2 | met |
| Outline | about 2:1, 53% start | 162.27 x 84.24 um (1.93:1), 52% start, 60.0% final | SO2 | met |
| Latency, beat to partial-sum write | at most 13 cycles | 12 | bench `test=latency` | met |
| Throughput at depth 8 (6 or more) | 2.6 products a cycle | 3.352 | bench `test=workload` | met |
| Throughput at depth 3 | 2.2 products a cycle | 2.499 | `make bench-depth3` | met |
| Stage balance, post-route at SS | within 141 ps | 51.3 ps (M1 1,054, M2 1,027, M3 1,036, A1 1,003, A2 1,041, A3 1,009 ps) | own check on L4-f3 | met |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | SO4 | met |
| Coverage | 90% lines and branches | 99.5% of lines, 99.5% of branches | SO4 | met |
| Placed cells | about 48,000 | 35,513 | SO2 | below the plan, see below |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | SO3, SO4 | met |

The block is signed off: `signoff run signoff/spmv_engine.toml` gave SIGNOFF
PASS on L4-f3, with no pending row. Checks that had
nothing to judge (frozen, antenna, rebuilt, levels, faults) are N/A with the
command's reason. The IR-drop and power figures rest on the SRAM's
typical-only model and its 2 mW estimate, so they are estimates. Power on
the workload is 71.0 mW at the typical corner, 53.7 mW of it in the
register files.

The design as specified synthesizes to about 30,000 cells at the largest
queue depth, against the plan's estimate of about 48,000, because the
multipliers and adders map to far fewer cells than planned. No logic is added
to reach a size, so the queue depth is 8, the depth nearest the target
(`runs/synth_first.rst`).

The RTL is frozen at commit 44f5cdd (the specification, RTL freeze).

## Known limits

The points below are open or rest on less than a full check.

- Placed cells are 35,513 against the plan's estimate of about 48,000, as
  explained above.
- The default mutant draw catches 30 of 30 and 19 of 20 in control logic. The
  control survivor changes `y_data` and `y_last` only while `y_valid` is low,
  which the interface leaves free. A second draw (`--seed 2`) catches 27 of
  30. Its three survivors are argued to change no output by reasoning and
  simulation, not by proof (`runs/verification.rst`).
- The ordering proofs leave out resets, the ring crossings, more than one bank
  at a time and queue depths 4 to 8 (the specification, Ordering model).
- The register files have a typical timing view only (derated by 10%) and a
  power estimate of 2 mW each, so IR drop and power are estimates.
- The layout's register-copy step copies nothing in this design. The copies
  of the advance register and of the lanes' value operand register are in the
  RTL and are proved by the equivalence check.
- Each multiply and add stage runs 1,003 to 1,054 ps from the launch clock to
  the data, above the specification's planning figure of 940 ps of logic and
  wire, with setup met by at least 68 ps.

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
- `doc/integration.rst`: hand-off views, placement on the bump grid, clocks, resets, budgets and scan
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and the records of the runs that decided something
