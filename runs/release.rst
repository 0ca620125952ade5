=====================
Release runs
=====================

Release 1.0 was built and signed off by run R1, release 1.1 with it by run
R3, and release 1.2 with both by run R7. R1 is described first.

1 Run
=====

Release 1.0 was built once from a fresh clone of commit 1861785, with
``build/`` a link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--release`` and then ``make views``, at 8 threads for
synthesis and layout. Nothing was reused from earlier builds. The steps and
their wall times are given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - ``make signoff SIGNOFF_FLAGS=--release`` (synthesis, layout to GDS,
       views and their checks, own checks, sign-off)
     - 31 min 8 s
     - SIGNOFF PASS, exit 0
   * - ``make views``
     - 10 min 55 s
     - 68 of 68 view checks passed, exit 0
   * - Whole run
     - 42 min 4 s
     - 

The layout came out as L5-f4: the routed DEF equals the one of SO5 and the
committed views equal the ones built (the ``rebuilt`` check). The release
bars left nothing open, and the figures matched ``runs/signoff.csv`` (the
``record`` check, 19 of 19).

2 Sign-off
==========

The summary lines of the sign-off command follow.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 5 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  grid         7 of 7 items passed, 50 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  design       14 of 14 items passed, 58 s
   PASS  structure    7 of 7 items passed, 67 s
   PASS  macros       7 of 7 items passed, 90 s
   PASS  bench        16 of 16 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  crossings    8 of 8 items passed, 171 s
   PASS  equiv        6 of 6 items passed, 278 s
   PASS  electrical   13 of 13 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 279 s
   PASS  corners      11 of 11 items passed, 281 s
   PASS  slack        42 of 42 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 314 s
   PASS  routing      5 of 5 items passed, 472 s
   PASS  gatesim      24 of 24 items passed, 598 s
   PASS  mutants      2 of 2 items passed, 621 s
   PASS  drc          3 of 3 items passed, 652 s
   PASS  power        4 of 4 items passed, 700 s
   PASS  ir           2 of 2 items passed, 781 s
   PASS  rtl          7 of 7 items passed, 811 s
   PASS  exceptions   3 of 3 items passed, 1061 s
   PASS  clocks       16 of 16 items passed, 1061 s
   PASS  constrained  19 of 19 items passed, 1061 s
   PASS  sdc          21 of 21 items passed, 1062 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spmv_engine: 30 passed; not applicable: frozen, antenna, levels, faults

At a release the mutants and coverage checks count the design's own bench
alone, so the clock-gate bench did not count here. The DRC check ran the
deck on 36 of the die's 153 windows and left 32,483 markers in 14 rules
that stock blocks also break, as in every earlier run.

3 Own checks
============

The project's own checks ran inside ``make signoff`` and all passed. Their
results are given below.

.. code-block:: text

   xcheck-rtl: seed 1 passed
   xcheck-rtl: seed 2 passed
   xcheck-rtl: seed 3 passed
   xcheck-netlist: seed 1 passed
   xcheck-netlist: seed 2 passed
   xcheck-netlist: seed 3 passed
   scan-shift: seed 1 passed
   scan-shift: seed 2 passed
   scan-shift: seed 3 passed
   vt_share: PASS: SLVT 0.0% of 34696 cells, limit 32%
   stage_balance: PASS: stages within 65.1 ps of each other, limit 141.1 ps
   FIGURE clock_clk_ss_insertion_min_ps 220.2
   FIGURE clock_clk_ss_insertion_max_ps 249.5
   FIGURE clock_clk_ff_insertion_min_ps 123.8
   FIGURE clock_clk_ff_insertion_max_ps 147.1
   FIGURE memory_clock_ss_min_ps 223.8
   FIGURE memory_clock_ss_max_ps 243.4
   memory_clocks: PASS at ss
   FIGURE memory_clock_ff_min_ps 132.5
   FIGURE memory_clock_ff_max_ps 140.3
   memory_clocks: PASS at ff

The own checks read the flow's extraction. The sign-off extraction gives
the memory clock table of the closure record. The depth-3 throughput run
(``make bench-depth3``) and the timing triage are not part of ``make
signoff`` and were run on the sources of the same layout before the release
(2.499 products a cycle, worst setup +53.4 ps and hold +11.6 ps).

4 View checks
=============

``make views`` ran inside ``make signoff`` and once more after it. Each time
``scripts/check_views.py`` passed 68 of 68 checks, including the stand-alone
SDC check (60 of 60) and the proof of the hand-off netlist. They are
summarized below.

.. list-table::
   :header-rows: 1

   * - View
     - Check
     - Result
   * - LEF
     - Size against the die, 592 signal pins as single M5 shapes at the pin
       order's places, ``VDD`` and ``VSS`` as M9 pins of 33 straps each,
       nothing above M9 obstructed, no obstruction over a pin
     - Pass, nearest obstruction 24 nm on M5 and 40 nm on M9
   * - GDS
     - Outline, M5 and M9 pin shapes and labels against the LEF, pins on
       drawn metal, 8 empty ``fakeregfile_128x64`` cells
     - Pass
   * - Timing models
     - Ports against the LEF and the netlist, arcs of each port's kind in
       each mode, budgets at SS and hold with 0 ps outside at FF
     - Pass, worst fabric setup margin 156.8 ps (``x_ready``), fabric hold
       24.2 ps (``nz_data[203]``), scan hold 16.9 ps (``scan_in[16]``)
   * - Netlist
     - 592 ports against the LEF, 5,812 scan flip-flops, no tap or fill
       cells, proved equal to the RTL with ``scan_en`` at 0
     - Pass
   * - SPEF
     - No loaded net left without parasitics
     - Pass, 40 unloaded full-adder carry outputs without parasitics
   * - SDCs
     - Each of the four loads alone with the kit, the netlist and the SPEF
       with no warning, budgets equal to the project's, slack within 1 ps
     - Pass, 60 of 60

5 Against the run before
========================

The figures of R1 against SO5, the whole sign-off run on the same layout
from the working tree, are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - SO5
     - R1
   * - Verdict
     - SIGNOFF PASS, 29 passed, record written
     - SIGNOFF PASS, 30 passed, record compared
   * - Setup at SS (ps)
     - +54.3
     - +54.3
   * - Hold at FF (ps)
     - +11.6
     - +11.6
   * - Power at TT (mW)
     - 70.8
     - 70.8
   * - IR drop, VDD / VSS
     - 1.73% / 2.06%
     - 1.73% / 2.06%
   * - Placed cells
     - 34,696
     - 34,696
   * - Die area (um2)
     - 13,670
     - 13,670

6 Not run
=========

The ordering proofs (``make model``) need the ``rumur`` package and were not
part of the release run. No chip-level tool read the views other than the
open timer and the KLayout module.


7 Release run R3
================

Release 1.1 was built once from a fresh clone of commit dbc54b1, with
``build/`` a link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--release`` alone, at 8 threads for synthesis and layout.
That one command rebuilt release 1.0 from its frozen sources, wrote its
views and ran its own checks and ``signoff/spmv_engine.toml``, then applied
the ECO to the routed database it had just built, wrote the ECO's views and
ran its own checks and ``signoff/spmv_engine_eco.toml``. Nothing was reused
from earlier builds. The steps and their wall times are given below.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
     - Result
   * - Release 1.0: synthesis, layout to GDS, views and their checks, own
       checks, sign-off
     - 29 min 47 s
     - SIGNOFF PASS, 30 checks passed; 68 of 68 view checks
   * - ECO: patched sources and their synthesis, the ECO layout, views and
       their checks, own checks, sign-off
     - 24 min 29 s
     - SIGNOFF PASS, 31 checks passed; 68 of 68 view checks
   * - Whole run
     - 54 min 16 s
     - exit 0

Both routed DEFs are byte for byte the ones of the working runs: release
1.0's equals L5-f4's, and the ECO's equals E8's, so the figures equal those
of R1 and SO6 and the ``record`` check passed 19 of 19 in each
configuration. The own checks passed on both layouts, among them the scan
shift through every chain, the reset X check, the reset release and the
ECO's new paths. The ECO's summary lines follow.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      11 of 11 items passed, 4 s
   PASS  frozen       5 of 5 items passed, 196 s
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  slack        42 of 42 items passed, 231 s
   PASS  mutants      2 of 2 items passed, 258 s
   PASS  ir           2 of 2 items passed, 681 s
   PASS  rtl          7 of 7 items passed, 736 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spmv_engine_eco: 31 passed; not applicable: antenna, levels, faults

A first attempt, R2, ran from a clone outside the project's parent folder,
where the sign-off command found no locked limits to compare, so its lock
check was N/A. Its release 1.0 sign-off passed with 29 checks, and it was
stopped in the ECO's views and repeated as R3 from a clone beside the
project, where the lock check ran.

R3 did not run ``make bench-depth3`` or ``make eco-bench-depth3``, whose
figures (2.499 products a cycle at depth 3 for both) come from the working
tree on the same sources.


8 Release run R7
================

Release 1.2 was built once from a fresh clone of commit 6a7c5f4, beside the
project so that the lock check found the locked limits, with ``build/`` a
link to an empty folder, by ``make signoff SIGNOFF_FLAGS=--release`` alone.
Synthesis and layout ran at 8 threads for release 1.0 and the ECO and at 6
for the grade. That one command rebuilt release 1.0 from its frozen
sources, wrote its views and ran its own checks and
``signoff/spmv_engine.toml``; applied the ECO to the routed database it had
just built and did the same with ``signoff/spmv_engine_eco.toml``; then
synthesized the grade at 1,000 ps, laid it out under ``build/grade``, wrote
its views, compared its abstract's outline and pins with release 1.1's, ran
its own checks with the period search, and ran
``signoff/spmv_engine_1ghz.toml``. Nothing was reused from earlier builds.
For its first 20 minutes two CI runs shared the machine with it. The parts
and their wall times, taken from the start of the command and the times of
the three sign-off reports, are given below.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Result
   * - Release 1.0: synthesis, layout to GDS, views and their checks, own
       checks, sign-off
     - 23 min 37 s
     - SIGNOFF PASS, 30 checks passed; 68 of 68 view checks
   * - ECO: patched sources and their synthesis, the ECO layout, views and
       their checks, own checks, sign-off
     - 20 min 13 s
     - SIGNOFF PASS, 31 checks passed; 68 of 68 view checks
   * - Grade: synthesis at 1,000 ps, layout to GDS, views and their checks,
       the abstract against release 1.1's, own checks, sign-off
     - 21 min 0 s
     - SIGNOFF PASS, 31 checks passed; 68 of 68 view checks; outline and
       594 pins equal to release 1.1's abstract
   * - Whole run
     - 64 min 50 s
     - exit 0, peak resident memory 6.4 GB

The grade's routed DEF is byte for byte that of layout G1 (SHA-256
0467272618c4ddec...), and the ``record`` check passed 19 of 19 in each of
the three configurations, so the figures equal those of R1, SO6 and SO8.
The own checks passed on all three layouts: the reset X check on the RTL
and the final netlist and the scan shift through every chain (three seeds
each), the SLVT share, the stage balance, the memory clocks at SS and FF and the reset
release. On the grade they read as follows.

.. code-block:: text

   compare_lef_pins: PASS: outline and 594 pins equal to views_eco/spmv_engine.lef
   period_search: PASS: 84 files hold no 1,176 / 1.176 / 1176 but the allowed lines
   vt_share: PASS: SLVT 0.5% of 37067 cells, limit 32%
   stage_balance: PASS: stages within 53.3 ps of each other, limit 120.0 ps
   memory_clocks: PASS at ss
   memory_clocks: PASS at ff
   reset-release: PASS
   reset_release_timing: PASS at ss
   reset_release_timing: PASS at ff

The grade's summary lines follow.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      11 of 11 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 34 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  macros       7 of 7 items passed, 56 s
   PASS  structure    7 of 7 items passed, 64 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  crossings    8 of 8 items passed, 127 s
   PASS  frozen       3 of 3 items passed, 148 s
   PASS  equiv        6 of 6 items passed, 151 s
   PASS  design       14 of 14 items passed, 152 s
   PASS  coverage     3 of 3 items passed, 154 s
   PASS  parasitics   3 of 3 items passed, 177 s
   PASS  electrical   13 of 13 items passed, 177 s
   PASS  corners      11 of 11 items passed, 179 s
   PASS  slack        42 of 42 items passed, 180 s
   PASS  mutants      2 of 2 items passed, 212 s
   PASS  lvs          7 of 7 items passed, 221 s
   PASS  routing      5 of 5 items passed, 281 s
   PASS  gatesim      24 of 24 items passed, 426 s
   PASS  drc          3 of 3 items passed, 465 s
   PASS  power        4 of 4 items passed, 520 s
   PASS  rtl          7 of 7 items passed, 540 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  exceptions   3 of 3 items passed, 607 s
   PASS  constrained  19 of 19 items passed, 608 s
   PASS  clocks       16 of 16 items passed, 608 s
   PASS  sdc          21 of 21 items passed, 609 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS spmv_engine_1ghz: 31 passed; not applicable: antenna, levels, faults

Its figures line reads setup +38.2 ps at SS (``setup_slack_ns=0.038225``),
hold +13.3 ps at FF (``hold_slack_ns=0.013295``), 81.0 mW on the workload
at TT (``power_mw=80.996``), a period of 1 ns and 3.356 products a cycle at
depth 8. The rtl check's note stands as in SO8: 333 of 18,842 compare
points rest on random cycles. The DRC check ran the deck on 36 of the die's
153 windows and left 33,797 markers in 15 rules that stock blocks also
break.

Three attempts came before R7, each from a fresh clone with an empty build
folder:

- R4, on commit 1539d16, was stopped after about 12 minutes to add the
  comparison of the grade's abstract with release 1.1's to ``make
  grade-views`` (commit 2a53d6b).
- R5, on commit 2a53d6b, failed release 1.0's sign-off after 28 minutes on
  the ``rebuilt`` check: the stand-alone SDCs quoted the exceptions'
  comments with the variable's name, ``$core_period``, in place of its value,
  so they differed from the committed views. Commit ec3f898 substitutes the
  value, and the views came out byte for byte as before the period became a
  variable.
- R6, on commit 6a7c5f4, gave release 1.0 SIGNOFF PASS with 30 checks and 68
  of 68 view checks after 26 minutes, and ended in the ECO's part when the
  machine it ran on was shut down. It gave no verdict for the ECO or the
  grade.

R7 did not run ``make grade-bench-depth3``, ``make grade-triage`` or
``make grade-leakage``, whose figures (2.502 products a cycle at depth 3,
the slack by unit and class, and leakage at SS and FF) come from the working
tree on the same sources (``runs/grade.rst``).

The test command, ``.ci/run``, ran twice beside R7 from fresh clones with an
empty ``HOME`` and nothing but ``PATH`` in the environment. On 6a7c5f4 it
failed 5 of its 8 steps: without ``FLOW_HOME`` the Makefile found no flow
scripts and no register-file library. Commit 06e961c makes ``.ci/run`` take
the flow scripts' installed place when the environment names none, and stop
with its reason when they are missing. On 06e961c it passed 8 of 8 steps in
8 min 22 s.


9 Release run R8
================

Release 1.3 was first built from a fresh clone of commit c623c2f, whose
metal step still routed in the base's own session (layout MR3), with
``build/`` a link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--release``. Release 1.0, the ECO and the grade gave SIGNOFF
PASS at the release bars (30, 31 and 31 checks passed, setup +54.3, +54.3
and +38.2 ps, hold +11.6, +11.6 and +13.3 ps), and the grade's routed DEF
was again byte for byte G1's. The run was stopped in the base's view
checks, after about 2 h 20 min, because the metal step had changed (MR4,
commit 05a60da), so its metal revision would not have been the one
released. The machine was shared with the metal revision's working runs
for most of that time.


10 Release run R9
=================

Release 1.3 was built once from a fresh clone of commit 42d37bf, beside
the project so that the lock check found the locked limits, with
``build/`` a link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--release`` alone. That one command rebuilt release 1.0, the
ECO of release 1.1 and the 1 GHz grade as in R7, then laid out the 1.3 base
with its spares, wrote and checked its views, ran its own checks and the
spare plan's floorplan check and ``signoff/spmv_engine_spares.toml`` at the
release bars; then synthesized the metal revision's patched RTL, ran the
metal step on the base's routed database, wrote and checked its views, ran
its own checks with the timing of every changed net, the mask list and the
mask check held to M1 to M5 and V1 to V4, and ran
``signoff/spmv_engine_metal.toml``. The metal revision's configuration runs
without ``--release``, since its count of cells added stands open as a
'tool:' row, so the release bars, which allow nothing open, are not asked of
it. Nothing was reused from earlier builds. For its first 13 minutes a CI
run shared the machine with it. The parts and their wall times, from the
start of the command and the times of the five sign-off reports, are given
below.

.. list-table::
   :header-rows: 1

   * - Part
     - Wall time
     - Result
   * - Release 1.0
     - 41 min 48 s
     - SIGNOFF PASS at the release bars, 30 checks passed; 68 of 68 view
       checks
   * - ECO of release 1.1
     - 37 min 42 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view
       checks
   * - 1 GHz grade (release 1.2)
     - 37 min 23 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view
       checks; outline and pins equal to release 1.1's abstract
   * - 1.3 base: layout with spares, views, own checks, floorplan check,
       sign-off
     - 34 min 58 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view
       checks
   * - 1.3 metal revision: synthesis, metal step, views, own checks, mask
       list and mask check, sign-off
     - 43 min 29 s
     - SIGNOFF OPEN, 30 checks passed, open only on the 'tool:' row of cells added (1, where none was); 68 of 68 view checks; LEF equal to the base's; mask check passed
   * - Whole run
     - 195 min 20 s
     - exit 0

The grade's routed DEF is byte for byte G1's (SHA-256 0467272618c4ddec...),
the base's is S2's (5564f6d1b3d1a147...), and the metal revision's is
MR4's (6412fd4da039eab5...): the metal step wrote the same wiring script
and reported 0 wiring faults, 0 rule violations and 0 cells changed. The
metal revision's figures equal SO11's: setup +107.6 ps at SS, hold
+13.6 ps at FF, drop 1.98% on VDD and 2.33% on VSS, 81.4 mW, 32 nets
rerouted, and the frozen check found V5 to M9 unchanged. Its record check
passed 19 of 19 against SO11's row.

CI ran on commit 42d37bf beside the start of R9, from a fresh clone with
nothing but HOME and PATH in its environment: ``.ci/run`` passed 10 of 10
steps in 13 min 4 s, among them the base's and the metal revision's
configurations with ``--only lock,design`` (the revision's with its bench).


11 Release run R11
==================

Release 1.4 was built once from a fresh clone of commit 9f4609c, beside
the project so that the lock check found the locked limits, with
``build/`` a link to an empty folder, by ``make signoff
SIGNOFF_FLAGS=--release`` alone. That one command first made, one step at
a time, what several configurations read: the libraries, the patched
copies of the sources, the five syntheses and release 1.0's floorplan. It
then built the six configurations side by side under ``make -j 6`` in four
chains (release 1.0 then the ECO of release 1.1, the 1 GHz grade, the 1.3
base then metal revision 1, and release 1.4), each layout at its pinned
thread count (8 for release 1.0 and the ECO, 6 for the others), with at
most two sign-off runs at once, releases 1.0 to 1.2 in one slot and the 1.3
base, the metal revision and release 1.4 in the other. The metal
revision's configuration runs without ``--release``, as in R9. Nothing was
reused from earlier builds. For its first 15 minutes a CI run shared the
machine with it. The sign-off runs' verdicts and the times at which their
reports were written, from the start of the command, are given below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Report written after
     - Result
   * - Release 1.0
     - 54 min 59 s
     - SIGNOFF PASS at the release bars, 30 checks passed; 68 of 68 view checks
   * - ECO of release 1.1
     - 1 h 16 min 48 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - 1 GHz grade (release 1.2)
     - 1 h 35 min 49 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - 1.3 base
     - 1 h 0 min 39 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - 1.3 metal revision
     - 1 h 28 min 53 s
     - SIGNOFF OPEN, 30 checks passed, open only on the 'tool:' row of cells added (1, where none was); 68 of 68 view checks; mask check passed
   * - Release 1.4
     - 1 h 41 min 47 s
     - SIGNOFF PASS at the release bars, 31 checks passed (record 19 of 19 against SO13's row); 68 of 68 view checks; outline and pins equal to release 1.1's abstract
   * - Whole run
     - 1 h 41 min 53 s
     - exit 0

The routed DEFs are byte for byte those of the working runs: the grade's
G1's (SHA-256 0467272618c4ddec...), the base's S2's (5564f6d1b3d1a147...),
the metal revision's MR4's (6412fd4da039eab5...) and release 1.4's P12's
(7a903ebb17834eb9...). Release 1.4's figures equal SO13's: setup +42.1 ps
at SS, hold +7.8 ps at FF, drop 1.55% on VDD and 2.05% on VSS, 66.19 mW
against the 70.0 mW goal. Its record check passed 19 of 19 against SO13's row, as did every other configuration's against its own. The metal revision's tool row was tried again in this run with the same figure.

A first release run, R10, on commit 1063fb4, was stopped after 30 minutes:
its release 1.4 layout (P10) was not P9, since P9 had been laid out with
the stock flow's first constraints kept from an earlier run, and P10 failed
the floorplan check (a register 18.7 um from its spare cluster) and could
not have met the memory window at FF. The flow now clears those
constraints with the saved stages, and release 1.4 was laid out again
(P11, P12). By then R10 had laid out release 1.0, the ECO, the grade and
the base, with DEFs byte for byte those of R9.

CI ran on commit 9f4609c beside the start of R11, from a fresh clone with
nothing but HOME and PATH in its environment: ``.ci/run`` passed 11 of 11
steps in 14 min 41 s, among them release 1.4's configuration with
``--only lock,design,bench``.


12 Release run R13
==================

Release 1.5 was built once from a fresh clone of commit 94fee2e, beside
the project so that the lock check found the locked limits, with ``build/``
a link to an empty folder, by ``make signoff SIGNOFF_FLAGS=--release``
alone. That one command first made, one step at a time, the libraries, the
patched copies of the sources, the six syntheses and release 1.0's
floorplan. It then built the seven configurations side by side under
``make -j 6`` in five chains (release 1.0 then the ECO of release 1.1, the
1 GHz grade, the 1.3 base then metal revision 1, release 1.4, and release
1.5), each layout at its pinned thread count (8 for release 1.0 and the
ECO, 6 for the others), with at most two sign-off runs at once, releases
1.0 to 1.2 and release 1.5 in one slot and the 1.3 base, the metal
revision and release 1.4 in the other. The metal revision's configuration
runs without ``--release``, as in R9 and R11. Nothing was reused from
earlier builds. For its first 15 minutes a CI run shared the machine with
it. The sign-off runs' verdicts and the times at which their reports were
written, from the start of the command, are given below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Report written after
     - Result
   * - Release 1.0
     - 54 min 52 s
     - SIGNOFF PASS at the release bars, 30 checks passed; 68 of 68 view checks
   * - ECO of release 1.1
     - 1 h 38 min 31 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - 1 GHz grade (release 1.2)
     - 1 h 19 min 15 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - 1.3 base
     - 1 h 1 min 55 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - 1.3 metal revision
     - 1 h 54 min 23 s
     - SIGNOFF OPEN, 30 checks passed, open only on the 'tool:' row of cells added (1, where none was); 68 of 68 view checks
   * - Release 1.4
     - 1 h 29 min 36 s
     - SIGNOFF PASS at the release bars, 31 checks passed (record 19 of 19 against SO13's row); 68 of 68 view checks; outline and pins equal to release 1.1's abstract
   * - Release 1.5
     - 1 h 56 min 43 s
     - SIGNOFF PASS at the release bars, 31 checks passed (record 19 of 19 against SO14's row); 68 of 68 view checks; 594 pins on release 1.1's edges and in its order
   * - Whole run
     - 1 h 56 min 50 s
     - exit 0

The routed DEFs are byte for byte those of the working runs: the grade's
G1's (SHA-256 0467272618c4ddec...), the base's S2's (5564f6d1b3d1a147...),
the metal revision's MR4's (6412fd4da039eab5...), release 1.4's P12's
(7a903ebb17834eb9...) and release 1.5's C3's (d3e50e6dd4dd31b2...). Release
1.5's figures equal SO14's: die 11,720 um2 against the goal of 11,000 to
12,300 um2, 52.74 mW against 70.0 mW, setup +99.2 ps at SS, hold +6.4 ps at
FF, drop 1.38% on VDD and 1.44% on VSS, 2.502 products a cycle at depth 3.
Every configuration's record check passed against its own row. The metal
revision's tool row was tried again in this run with the same figure (1).

A first release run, R12, on commit 7c91d6d, was stopped after 36 minutes,
before any sign-off run, when the spare step was changed to derive release
1.5's cluster count from its die rather than read it from a copy of the
plan. By then R12 had laid out every configuration but the metal revision,
with routed DEFs byte for byte those of the working runs (G1, S2, P12 and
C3), and the layouts of release 1.4 and release 1.5 built on the changed
scripts in the working build were again byte for byte P12 and C3.

CI ran on commit 94fee2e beside the start of R13, from a fresh clone with
nothing but HOME and PATH in its environment: ``.ci/run`` passed 12 of 12
steps in 14 min 20 s, among them release 1.5's configuration with
``--only lock,design,bench``. It had passed the same 12 steps on commit
7c91d6d beside R12 in 15 min 18 s.


13 Release run R14
==================

Release 1.6 was built once from a fresh clone of commit b08fc58, beside
the project so that the lock check found the locked limits, with ``build/``
a link to an empty folder, by ``make signoff SIGNOFF_FLAGS=--release``
alone. That one command first made, one step at a time, the libraries, the
patched copies of the sources, the seven syntheses and release 1.0's
floorplan. It then built the eight configurations side by side under
``make -j 6`` in six chains (release 1.0 then the ECO of release 1.1, the
1 GHz grade, the 1.3 base then metal revision 1, release 1.4, release 1.5
and release 1.6), each layout at its pinned thread count (8 for release 1.0
and the ECO, 6 for the others), with at most two sign-off runs at once,
releases 1.0 to 1.2 and release 1.5 in one slot and the 1.3 base, the metal
revision, release 1.4 and release 1.6 in the other. The metal revision's
configuration runs without ``--release``, as in R9 to R13. Nothing was
reused from earlier builds. For its first 14 minutes a CI run shared the
machine with it. The sign-off runs' verdicts and the times at which their
reports were written, from the start of the command, are given below.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Report written after
     - Result
   * - Release 1.0
     - 49 min 28 s
     - SIGNOFF PASS at the release bars, 30 checks passed; 68 of 68 view checks
   * - Release 1.6
     - 56 min 17 s
     - SIGNOFF PASS at the release bars, 31 checks passed (record 19 of 19 against SO15's row); 68 of 68 view checks; outline and 594 pins equal to release 1.1's abstract
   * - 1 GHz grade (release 1.2)
     - 1 h 3 min 35 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - 1.3 base
     - 1 h 12 min 58 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - Release 1.5
     - 1 h 15 min 21 s
     - SIGNOFF PASS at the release bars, 31 checks passed (record 19 of 19 against SO14's row); 68 of 68 view checks
   * - Release 1.4
     - 1 h 32 min 55 s
     - SIGNOFF PASS at the release bars, 31 checks passed (record 19 of 19 against SO13's row); 68 of 68 view checks
   * - ECO of release 1.1
     - 1 h 37 min 37 s
     - SIGNOFF PASS at the release bars, 31 checks passed; 68 of 68 view checks
   * - 1.3 metal revision
     - 1 h 45 min 37 s
     - SIGNOFF OPEN, 30 checks passed, open only on the 'tool:' row of cells added (1, where none was); 68 of 68 view checks
   * - Whole run
     - 1 h 45 min 44 s
     - exit 0

The routed DEFs are byte for byte those of the working runs: the grade's
G1's (SHA-256 0467272618c4ddec...), the base's S2's (5564f6d1b3d1a147...),
the metal revision's MR4's (6412fd4da039eab5...), release 1.4's P12's
(7a903ebb17834eb9...), release 1.5's C3's (d3e50e6dd4dd31b2...) and release
1.6's F10's (128a10bedd3c591f...). Release 1.6's figures equal SO15's:
setup +7.2 ps at SS at 833 ps, hold +8.5 ps at FF, 76.91 mW against
84.0 mW, drop 1.76% on VDD and 2.35% on VSS, 3.357 products a cycle at
depth 8 and a latency of 12. Every configuration's record check passed
against its own row. The metal revision's tool row was tried again in this
run, as the corrected closing notes of the sign-off command ask, with the
same figure (1). The run took 11 minutes less than R13 with one
configuration more; why was not studied.

CI ran on commit b08fc58 beside the start of R14, from a fresh clone with
nothing but HOME and PATH in its environment: ``.ci/run`` passed 13 of 13
steps in 14 min 16 s, among them release 1.6's configuration with
``--only lock,design,bench``.

14 Repeat run R15
=================

The sign-off command's corrected closing notes ask for every 'tool:' row
to be tried again, so the whole release was built once more, on a new
machine of the same kind, from a fresh clone of commit 1f2273b (release
1.6's design and scripts, with later documents and records only), beside
the project and with ``build/`` a link to an empty folder, by ``make
signoff SIGNOFF_FLAGS=--release`` alone. Nothing was reused. No CI run
shared the machine. The reports were written at the times below, from the
start of the command.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Report written after
     - Result
   * - Release 1.0
     - 24 min 40 s
     - SIGNOFF PASS at the release bars, 30 checks passed
   * - 1.3 base
     - 27 min 50 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - 1 GHz grade (release 1.2)
     - 34 min 9 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Release 1.6
     - 38 min 30 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Release 1.5
     - 41 min 27 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Release 1.4
     - 48 min 11 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - ECO of release 1.1
     - 51 min 32 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - 1.3 metal revision
     - 56 min 20 s
     - SIGNOFF OPEN, 30 checks passed, open only on the 'tool:' row of cells added (1, where none was)
   * - Whole run
     - 56 min 25 s
     - exit 0

Every routed DEF equals R14's (release 1.0 a9ca193cbc2d4fc4..., the ECO
6a7216ae36b2514d..., the grade 0467272618c4ddec..., the base
5564f6d1b3d1a147..., the metal revision 6412fd4da039eab5..., release 1.4
7a903ebb17834eb9..., release 1.5 d3e50e6dd4dd31b2..., release 1.6
128a10bedd3c591f...), and so are the setup, hold, power and drop figures
of every configuration. The metal revision's tool row gave the same figure
(1) again. The run took under half of R14's 1 h 46 min on this machine;
the machines were not compared further. R15 signs off no new release:
release 1.6 stays commit b08fc58, signed off by R14.


15 Release run R16
==================

Release 1.7 was signed off by one ``make signoff SIGNOFF_FLAGS=--release``
from a fresh clone of commit d254d94 beside the project, with ``build/`` a
link to an empty folder. Nothing was reused. CI ran on commit b305caa,
beside the first start of R16 (below), and passed 14 of 14 steps in 9 min
36 s; d254d94 differs from it only in ``make signoff``'s ``-k`` and in the
build notes. The reports were
written at the times below, from the start of the command.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Report written after
     - Result
   * - Release 1.0
     - 31 min 36 s
     - SIGNOFF PASS at the release bars, 30 checks passed
   * - 1.3 base
     - 32 min 21 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - 1 GHz grade (release 1.2)
     - 42 min 16 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Release 1.4
     - 44 min 51 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Release 1.5
     - 50 min 55 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Release 1.6
     - 55 min 49 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Release 1.7
     - 62 min 17 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - 1.3 metal revision
     - 67 min 4 s
     - SIGNOFF OPEN, 30 checks passed, open only on the 'tool:' row of
       cells added (1, where none was)
   * - ECO of release 1.1
     - 71 min 4 s
     - SIGNOFF PASS at the release bars, 31 checks passed
   * - Whole run
     - 71 min 11 s
     - exit 2, from ``make grade1200-metal-view-check`` alone

Every routed DEF equals R14's and R15's (release 1.0 a9ca193cbc2d4fc4...,
the ECO 6a7216ae36b2514d..., the grade 0467272618c4ddec..., the base
5564f6d1b3d1a147..., the metal revision 6412fd4da039eab5..., release 1.4
7a903ebb17834eb9..., release 1.5 d3e50e6dd4dd31b2..., release 1.6
128a10bedd3c591f...), and release 1.7's equals P2 (0b07550f0c1aaba2...).
The setup, hold, power and drop figures of every configuration equal the
working runs'. The metal revision 1's step now has the one-tap rule, which
it does not set, and its DEF is unchanged. Its 'tool:' row gave the same
figure (1) again. ``make grade1200-metal-view-check`` failed, as expected,
with the view checks at 67 of 68 (the hand-off netlist's proof has no
answer, the revision's record, section 7); ``make -k`` carried on and the
command ended with its status.

The first start of R16, on commit b305caa, stopped making new targets after
42 minutes, when that view check failed: ``make signoff`` then ran its
parts without ``-k``, though its notes said otherwise. Releases 1.0 and the
1.3 base had passed at the release bars by then. Commit d254d94 adds
``-k``, and R16 was started again from a fresh clone.

The sign-off RTL check left these counts of compare points to random runs
in R16: release 1.0 424 of 18,833, release 1.1 329 of 18,842, release 1.2
425 of 18,842, the 1.3 base 332 of 18,878, metal revision 1 330 of 18,878,
release 1.4 334 of 18,893, release 1.5 329 of 14,929, release 1.6 331 of
18,894 and release 1.7 331 of 18,896. The count varies from run to run:
release 1.1's is 329 here against 424 in SO6, whose list of resting points
was release 1.0's, and the metal revision's 330 in SO10 and 431 in SO11. The own memory clock
check on the 1.3 base read the register files at 220.2 to 243.2 ps in the
registers' window of 219.1 to 252.5 ps at SS. Release 1.6's and 1.7's
floorplan checks gave 64.3% utilization.


16 Repeat run R17: metal revision 1's 'tool:' row
=================================================

The sign-off command's notes ask for every 'tool:' row to be tried again,
so metal revision 1 was built once more on a new machine, from commit
aa99243 (which changes only documents after release 1.7) with ``build/`` a
link to an empty folder: ``make -j1 signoff-prepare`` and then ``make -k -j
6 signoff-metal``, which builds release 1.0's floorplan, the 1.2 grade's
and the 1.3 base's layouts and the revision's metal step, and runs the
revision's sign-off without the release bars. Nothing was reused. It took
51 min 7 s, 12 min 54 s of them for the shared steps; the sign-off command
(version 1.6d) wrote its report 1,033 s after its start.

The 1.3 base's routed DEF (5564f6d1b3d1a147...) and the revision's
(6412fd4da039eab5...) equal R14's, R15's and R16's. The verdict is the same:
SIGNOFF OPEN, 30 checks passed, open only on the 'tool:' row of cells added,
which gave the same figure (1). Setup +107.6 ps at SS, hold +13.6 ps at FF,
81.446 mW and the drop of 1.98% on VDD and 2.33% on VSS equal the working
runs', the record check passed 19 of 19,
and the RTL check left 330 of 18,878 compare points to random runs. No
other part was built or signed off in R17.

