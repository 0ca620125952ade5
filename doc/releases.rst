======================================
Ucluelet-SpMV engine release notes
======================================


1 Parts
=======

``spmv_engine`` is the sparse matrix-vector multiply engine of an HBM
sparse-solver accelerator, as one flat ASAP7 block clocked at 850 MHz (1,176
ps at SS, 0.63 V, 100 C). It takes one 256-bit beat of four column-blocked
nonzeros a cycle, multiplies each by its x value in one of four binary32
lanes, sends the products through a 4x4 crossbar to four row banks that
accumulate 1,024-row partial sums in SRAM, and drains finished rows four a
cycle. A register ring on its own 200 MHz clock sets the column-block count
and reads status. Eight ``fakeregfile_128x64`` macros hold the x windows and
the partial sums.

The block is handed over in nine parts, each with a sign-off configuration
of its own. Release 1.0 is the 850 MHz block and release 1.1 adds the beat
error flag to it by an ECO. Release 1.2 is the 1 GHz grade of the same
function. Release 1.3 lays the grade out again with spare cells (the 1.3
base) and makes metal revision 1 from those spares. Release 1.4 is a
low-power base of the grade with metal revision 1's function in RTL, release
1.5 a compact derivative of release 1.4 at queue depth 3, release 1.6 a
1,200 MHz grade of release 1.4, and release 1.7 a metal revision of release
1.6 that clears the beat error flag from the ring. The parts are listed below with the commit
at which each was released, its configuration, its layout and the release
runs that signed it off.

.. list-table::
   :header-rows: 1
   :widths: 16 10 30 10 34

   * - Part
     - Commit
     - Configuration
     - Layout
     - Release runs
   * - Release 1.0
     - 1861785
     - ``signoff/spmv_engine.toml``
     - L5-f4
     - R1, R3, R7, R9, R11, R13, R14, R15, R16
   * - Release 1.1
     - dbc54b1
     - ``signoff/spmv_engine_eco.toml``
     - E8
     - R3, R7, R9, R11, R13, R14, R15, R16
   * - Release 1.2
     - 6a7c5f4
     - ``signoff/spmv_engine_1ghz.toml``
     - G1
     - R7, R9, R11, R13, R14, R15, R16
   * - 1.3 base
     - 42d37bf
     - ``signoff/spmv_engine_spares.toml``
     - S2
     - R9, R11, R13, R14, R15, R16
   * - Metal revision 1
     - 42d37bf
     - ``signoff/spmv_engine_metal.toml``
     - MR4
     - R9, R11, R13, R14, R15, R16 (SIGNOFF OPEN on a 'tool:' row, section 5.2)
   * - Release 1.4
     - 9f4609c
     - ``signoff/spmv_engine_lowpower.toml``
     - P12
     - R11, R13, R14, R15, R16
   * - Release 1.5
     - 94fee2e
     - ``signoff/spmv_engine_compact.toml``
     - C3
     - R13, R14, R15, R16
   * - Release 1.6
     - b08fc58
     - ``signoff/spmv_engine_1200mhz.toml``
     - F10
     - R14, R15, R16
   * - Release 1.7
     - d254d94
     - ``signoff/spmv_engine_1200mhz_metal.toml``
     - P2
     - R16

The last release run, R16, built all nine parts once from a fresh clone of
commit d254d94 with an empty ``build/`` in 1 h 11 min 11 s, with the same
verdicts and DEFs for releases 1.0 to 1.6 as R14 and R15, and release 1.7
SIGNOFF PASS at the release bars (``runs/release.rst``, section 15). The
command ended with release 1.7's view check failed, 67 of 68 (section 9.3).
Before it, R14 built all eight parts once from a fresh clone of
commit b08fc58 with an empty ``build/`` in 1 h 45 min 44 s. Seven gave
SIGNOFF PASS at the release bars, that is, in the sign-off command's
``--release`` mode, in which nothing may stand open and the pending list
excuses no failure. Metal revision 1, which runs without the release bars,
gave SIGNOFF OPEN on its 'tool:' row of cells added alone
(``runs/release.rst``, section 13). Every routed DEF came out byte for byte
as in its working run. Later commits change only documents and records. Run
names are those of the run table (``runs/README.rst``). The repeat run R15
rebuilt all eight parts from a fresh clone of commit 1f2273b on another
machine of the same kind in 56 min 25 s, with the same DEFs, verdicts and
setup, hold, power and drop figures (``runs/release.rst``, section 14). Checks that had
nothing to judge (antenna, levels, faults, and for release 1.0 frozen) are
N/A with the command's reason.

Each part is rebuilt from the committed files by ``make signoff``, or on its
own by the sign-off target named in its section after ``make
signoff-prepare``, which is what ``make signoff`` runs for it. The make
targets are listed in the build notes, section 3. The open items at the end
of this document (section 10) come from release 1.0's RTL and testbench and
hold for every part.


2 Release 1.0
=============

Release 1.0 is the block at 850 MHz (1,176 ps at SS) as the specification,
sections 1 to 18, describes it. The planned size was first estimated at
about 48,000 placed cells, with far larger multipliers and adders than
synthesis gives, and is now about 36,000 (``runs/synth_first.rst``). The RTL
of release 1.0 is frozen at commit 44f5cdd (the specification, RTL freeze),
and release 1.1 changes it only through the patches in ``eco/``.

``doc/floorplan.png`` shows the placed cells of layout L5-f4 by unit: the x
memories and lanes in the west half, the sum memories and banks in the east
half, the crossbar between them, fabric pins on the south edge and ring,
scan, clock and reset pins on the north edge. ``doc/layout.png`` shows the
routed wires of the same layout.

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine.toml``
   * - Layout and build folder
     - L5-f4, ``build/flow``
   * - Working sign-off run
     - SO5
   * - Release runs
     - R1 (``runs/release.rst``, sections 1 to 6), then R3, R7, R9, R11, R13 and R14; the repeat run R15
   * - Verdict in R14
     - SIGNOFF PASS at the release bars, 30 checks passed, 68 of 68 view checks
   * - Views
     - ``views/``, built by ``make views``; the integration notes, sections 1 to 10
   * - Rebuilt by
     - ``make signoff-release``
   * - Records
     - ``runs/closure.rst``, ``runs/verification.rst``, ``runs/synth_first.rst``, ``runs/signoff_first.rst``, ``runs/signoff_second.rst``

2.1 Power
---------

The IR-drop and power figures rest on the register files' typical-only
model, so they are estimates. Power on the workload is 70.8 mW at the
typical corner in both releases. Sign-off counts each register file at its
timing library's figure on the workload, 4.72 mW, plus the specification's 2
mW estimate, so 53.7 mW of the 70.8 mW are register files, and the drop
rests on those currents (the integration notes, Power).

2.2 Closed
----------

The register files clocked inside the registers' window, timing triage by
unit and path class, the clock-gate check in a second bench, one shared
constraint file for both modes, and hand-off views checked as the chip team
loads them (``runs/closure.rst``). The registers' window is the range of the
registers' ``clk`` arrivals at a corner, from the earliest to the latest, as
the specification, section 21.4, gives it (220.2 to 249.5 ps at SS on L5-f4
in R1), and each register file's clock pins must arrive inside it at SS and
at FF.

2.3 Open
--------

- The registers' window at SS is 30 ps wide on L5-f4 against 20 ps on the
  layout before it, because six memory buffers hang on one third-level
  clock net that also feeds the drain's leaves. Setup and hold are met.
- The memory clock step chooses its buffers from placement estimates, which
  moved up to 12 ps after routing in the attempts that were tried. On L5-f4
  the margin to the registers' window at SS is 3.6 ps in the own check and
  4.7 ps with the sign-off extraction. The own checks are the checks that
  the project writes itself (scripts under ``scripts/`` and make targets
  such as ``make memory-clocks`` and the floorplan check), as against the
  sign-off command's checks. The 3.6 ps is the earliest memory pin at
  223.8 ps against the window's 220.2 ps in R1 (``runs/release.rst``,
  section 3).
- The layout's register-copy step copies nothing in this design. The copies
  of the advance register and of the lanes' value operand register are in the
  RTL and are proved by the equivalence check.
- Each multiply and add stage runs 1,000 to 1,065 ps from the launch clock to
  the data (no run record holds these figures, and R1's stage-balance check
  gives only their spread, 65.1 ps), above the specification's planning
  figure of 940 ps of logic and wire, with setup met by at least 54 ps.

The sign-off RTL check's figures of release 1.0 are in section 3.3 with release 1.1's.


3 Release 1.1
=============

Release 1.1 adds the flag ``BEAT_ERROR`` in ``STATUS[19]`` as an ECO on the
routed database of release 1.0, whose RTL, testbench and scripts stay as
they are (``runs/eco.rst``, the interface, Beats that break the entry
rules). Both releases are signed off by ``make signoff``, which rebuilds
release 1.0 from its frozen sources, runs ``signoff/spmv_engine.toml`` on
it, applies the ECO and runs ``signoff/spmv_engine_eco.toml`` on the result.
The release run R3 did this once from a fresh clone of commit dbc54b1 with
an empty ``build/``, in 54 minutes, and both configurations gave SIGNOFF
PASS at the release bars with nothing open. Both layouts came out byte for
byte as in the working runs L5-f4 and E8. Release 1.1 is signed off.

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine_eco.toml``
   * - Layout and build folder
     - E8, ``build/eco``, on release 1.0's routed database
   * - Working sign-off run
     - SO6
   * - Release runs
     - R3 (``runs/release.rst``, section 7), then R7, R9, R11, R13 and R14; the repeat run R15
   * - Verdict in R14
     - SIGNOFF PASS at the release bars, 31 checks passed, 68 of 68 view checks
   * - Views
     - ``views_eco/``, built by ``make eco-views``; the integration notes, section 1
   * - Rebuilt by
     - ``make signoff-eco``
   * - Pictures
     - None of its own: the ECO moved no cell of release 1.0 (24 added, 2
       removed), so release 1.0's pictures of
       L5-f4 stand for it
   * - Records
     - ``runs/eco.rst``, ``runs/reset_release.rst``, ``runs/verification.rst``

3.1 Power
---------

Release 1.1's power and drop are release 1.0's (section 2.1).

3.2 Closed
----------

- ``STATUS[19]`` is ``BEAT_ERROR``, added as an ECO on release 1.0's routed
  database with no cell of release 1.0 moved: 24 cells added, 2 removed, 74
  nets rerouted (``runs/eco.rst``). The testbench's patch checks every kind
  of bad beat, the flag through each reset alone and reads in the first ring
  cycle after each reset, and fails on release 1.0's RTL with 320 errors
  (no run record holds this figure).
- The six reset-release errors of the final netlist in the four-state
  simulator are explained. The bench raises ``rst_n`` in the time step of a
  clock edge, and the simulator takes the kit's capture flop
  ``core_reset_sync.released`` on its clock first. The netlist equals the RTL
  there, and the pin's recovery at that flop is timed (+1,176.8 ps at SS).
  The smallest case and the timing run as ``make reset-release`` and
  ``make reset-release-timing`` (``runs/reset_release.rst``).
- The power and drop figures now say what they count for the register files
  (section 2.1 and the integration notes, section 3).

3.3 Open
--------

- In release 1.1's sign-off run SO6 the sign-off RTL check proves 5,407 of
  the 5,831 registers' next states and rests 424 compare points on 64 random
  runs of 20,000 cycles (``runs/eco.rst``), the same count as release 1.0's
  (5,404 of 5,828, ``runs/verification.rst``). The points listed here are
  release 1.0's, since no run record lists release 1.1's: bit 18 of
  ``a2_sum`` in three adders, the 16 partial products ``m1_product_*`` of
  the multipliers and the five advance registers. The
  count of points left to random runs varies from run to run of the sign-off
  command (330 in SO10 and 431 in SO11 on the metal revision,
  ``runs/metal.rst``), so a later run of release 1.1 may give another
  count. The sign-off equivalence check proves every register of the
  final netlist equal to the synthesized one, and the equivalence checker
  proves the synthesized and hand-off netlists equal to the RTL
  (``runs/verification.rst``).
- The ECO's patch is found by random simulation of the two netlists. A
  change that only a rare condition reveals would be missed there and then
  fail the sign-off equivalence check.
- The worst slew of release 1.1 is 252.9 ps at SS against 320 ps, on the
  flag's new path to the status word, against 241.1 ps in release 1.0.


4 Release 1.2
=============

Release 1.2 is the 1 GHz grade (``runs/grade.rst``, the specification,
section 19). It takes release 1.1's RTL unchanged, synthesizes it at 1,000
ps and lays it out in release 1.1's outline, pin positions and pin order, so
that it drops into the same place on the chip. Its configuration
``signoff/spmv_engine_1ghz.toml`` keeps pins, pin order and outline against
release 1.1's routed DEF and sets goals of 1.0 ns on the period and 87.0 mW
on power. ``make signoff`` now builds and signs off all three releases. The
release run R7 did this once from a fresh clone of commit 6a7c5f4 with an
empty ``build/``, in 65 minutes, and all three configurations gave SIGNOFF
PASS at the release bars with nothing open. The grade's routed DEF came out
byte for byte as in its working run G1, and release 1.0's and 1.1's figures
equal those of R1 and R3. Release 1.2 is signed off.

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine_1ghz.toml``
   * - Layout and build folder
     - G1, ``build/grade``
   * - Working sign-off run
     - SO8
   * - Release runs
     - R7 (``runs/release.rst``, section 8), then R9, R11, R13 and R14; the repeat run R15
   * - Verdict in R14
     - SIGNOFF PASS at the release bars, 31 checks passed, 68 of 68 view checks
   * - Views
     - ``views_1ghz/``, built by ``make grade-views``; the integration notes, section 11
   * - Rebuilt by
     - ``make signoff-grade``
   * - Pictures
     - ``doc/floorplan_1ghz.png`` and ``doc/layout_1ghz.png``, the grade's layout G1 as release 1.0's pictures show L5-f4
   * - Records
     - ``runs/grade.rst``; the specification, section 19

4.1 Power
---------

Release 1.2 takes 81.0 mW at 1 GHz, of which 60.2 mW are register files.

4.2 Closed
----------

- The 1 GHz grade meets 1,000 ps at SS with +38.2 ps of setup and +13.3 ps
  of hold at FF on its first layout, G1, with release 1.1's RTL unchanged.
  Synthesis at a 720 ps aim from LVT and RVT cells and the layout's own
  choice of thresholds (0.5% SLVT) were enough, and no fix-up stage was
  needed (``runs/grade.rst``).
- The plan came first (the specification, section 19), from three placed
  runs at 1,000 ps, and a review of it from the requirements, the plan and
  the 1,000 ps target alone, with the kit's Liberty tables for figures, gave
  eleven findings, each a row of the design review (rows 25 to 35) with the
  run or check that covers it.
- One variable, the core period, now sets the clock of each mode, the
  crossing and reset bounds, the synthesis aim and margin, the view check's
  clock table, the stage-balance bar and the bench's period. With it,
  release 1.0's and 1.1's layouts rebuild byte for byte.
  ``make grade-period-search`` finds the release period on the grade's path
  only in four listed lines (the releases' make default, the locked limits'
  longest period, and two locked bench defaults that the grade's runs
  override or do not depend on).

4.3 Open
--------

- In SO8, and again in R7, the sign-off RTL check of release 1.2 rests 333
  of 18,842 compare points on 64 random runs of 20,000 cycles, mostly the
  multipliers' partial products (``runs/release.rst``, section 8). It proves
  5,498 of its 5,831 registers' next states, a figure that no run record
  holds. The count of points left to random runs varies from run to run of
  the sign-off command, as in section 3.3. The sign-off equivalence check
  proves every register of the grade's final netlist equal to its
  synthesis, and the equivalence checker proves the grade's hand-off
  netlist equal to the RTL.
- The grade's layout constraints leave the core chains' ``scan_en`` to
  ``scan_out`` paths untimed, as the ring chain's already were, because 470 ps
  at both ends leaves 25 ps at 1,000 ps. Sign-off times them in the shift
  mode, and the functional mode holds ``scan_en`` at 0.
- The grade's clock skew at SS is 41.6 ps on G1 against 29.3 ps on release
  1.0's layout L5-f4, both from the project's clock report (``runs/grade.rst``,
  section 6, and R1 in ``runs/release.rst``, section 3). The sign-off command gives 28.7 ps for release 1.1 in SO6
  (``runs/eco.rst``, section 6), and no run record holds its figure for G1.
  The grade's port-register skew is 35.2 ps in SO8 against a bar of 50 ps.
- The grade's leakage at SS and FF is read on the flow's extraction, not by
  the sign-off command, which reads power at TT.


5 Release 1.3
=============

Release 1.3 (``runs/spares.rst``, ``runs/metal.rst``, the specification,
section 20) has two layouts. The 1.3 base,
``signoff/spmv_engine_spares.toml``, is release 1.2's function laid out
again in release 1.1's outline and pins with 36 clusters of 16 spare cells,
placed from the registers' positions after global placement. Metal revision
1, ``signoff/spmv_engine_metal.toml``, is the base with the change of the
interface (``STATUS[19]`` set only by a valid entry above the lowest
end-of-block entry, and ``REVISION`` at ring address 0x03 reading 1) made
from 13 of the base's spare cells (12 spare gates and the ring cluster's
tie-high) by a scripted step on its routed database, with no cell added, removed, resized or moved. The base gave SIGNOFF PASS in its
working run SO9. The revision changes only the M2 to M5 and V1 to V4 masks
(its working run SO11 on layout MR4). One count of sign-off's, a cell added
where none was, stands open as a fault of the command (below), so the
revision's configuration runs without the release bars and is SIGNOFF OPEN
on that row alone. The release run R9 built all five configurations once
from a fresh clone of commit 42d37bf with an empty ``build/``, in 195
minutes: releases 1.0, 1.1 and 1.2 and the 1.3 base gave SIGNOFF PASS at the
release bars, and metal revision 1 gave SIGNOFF OPEN on the 'tool:' row of
cells added alone, 30 checks passed. The grade's, the base's and the
revision's routed DEFs came out byte for byte as G1, S2 and MR4
(``runs/release.rst``).

5.1 The 1.3 base
----------------

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine_spares.toml``
   * - Layout and build folder
     - S2, ``build/spares``
   * - Working sign-off run
     - SO9
   * - Release runs
     - R9 (``runs/release.rst``, section 10), then R11, R13 and R14; the repeat run R15
   * - Verdict in R14
     - SIGNOFF PASS at the release bars, 31 checks passed, 68 of 68 view checks
   * - Views
     - ``views_spares/``, built by ``make spares-views``; the integration notes, section 12.1
   * - Rebuilt by
     - ``make signoff-spares``
   * - Picture
     - ``doc/floorplan_spares.png``, S2 with its 36 spare clusters framed
   * - Records
     - ``runs/spares.rst``; the specification, section 20

The base's power on the workload is 81.4 mW (SO9).

Closed:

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

Open:

- In the 1.3 base one spare flop was pushed by the chains' cap to a link
  98 um away, a long scan wire across the die that meets timing in both
  modes. Release 1.4 shares the spare flops out among the chains together
  and bars such links.
- The base's routed setup slack is 70 ps above G1's on the same netlist,
  from the later steps taking other paths on a placement that differs by
  the spare cells. It brought more LVT and SLVT cells (8.1% and 1.8%) and
  60% to 100% more logic leakage, under 0.05 mW.

5.2 Metal revision 1
--------------------

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine_metal.toml``, run without ``--release``
   * - Layout and build folder
     - MR4, ``build/metal``, on the base's routed database
   * - Working sign-off run
     - SO11
   * - Release runs
     - R9 (``runs/release.rst``, section 10), then R11, R13 and R14; the repeat run R15
   * - Verdict in R14
     - SIGNOFF OPEN on the 'tool:' row of cells added alone, 30 checks passed, 68 of 68 view checks
   * - Views
     - ``views_metal/``, built by ``make metal-views``; the integration notes, section 12.2
   * - Rebuilt by
     - ``make signoff-metal``
   * - Picture
     - ``doc/floorplan_metal.png``, MR4 with the 32 nets that it changed drawn as routed
   * - Records
     - ``runs/metal.rst``, ``runs/metal_function.rst``; the specification, section 20

Closed:

- Metal revision 1 is made by ``make metal-layout`` on the base's routed
  database from 13 spare cells, 12 spare gates (8 for the flag and 4 for
  ``REVISION``) and the ring cluster's tie-high (``REVISION``'s bit 0), with no cell added, removed, resized or moved and 32 nets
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
  left two input nets with new wiring on V5 to M7 (``runs/metal.rst``,
  section 3).

Open:

- Sign-off counts one cell added in metal revision 1 where none was: the
  tie-high spare of the ring's cluster, which had no net in the base and
  carries ``REVISION``'s bit 0 in the revision. The two DEF files hold the same
  79,499 components with the same masters and places, and the metal step's
  own compare of every cell's master, place and orientation stands in. The
  row in ``signoff/pending`` starts with 'tool:', and it was tried again on
  MR4, in the release runs R11 and R13 to R16, and in R17 with the same
  figure. The revision's configuration therefore runs without ``--release``
  and is SIGNOFF OPEN on that row alone.
- The metal step's splice writes a gained net's kept wiring back as the
  DEF gives it, with a point added where its branch meets it: the shapes
  are the base's, but the encoding of those 15 nets differs from the
  base's database.
- The revision's RTL check (SO11) rests 431 of 18,878 compare points on 64
  random runs of 20,000 cycles; the equivalence check proves every register
  of the final netlist equal to the revision's synthesis.
- Mutant draws at seeds other than the default's, run on the revision's
  RTL, caught 23 to 29 of 30; the survivors sit in release 1.0's logic and
  have no new test (``runs/metal_function.rst``).

The plan and its review (the first item of section 5.1) cover both layouts.


6 Release 1.4
=============

Release 1.4 (``runs/lowpower.rst``, the specification, section 21) takes
metal revision 1's function into its RTL, as a patch over the revision's
that also puts a clock gate of its own in front of each register file's read
clock and write clock, opened by that port's access and by ``scan_en``.
``REVISION`` reads 1 from 32 tie cells, each with a tie of the other value
beside it. It is synthesized at the grade's period and laid out as the 1.3
base is, spares included, in release 1.1's outline, pins and pin order. Its
configuration ``signoff/spmv_engine_lowpower.toml`` keeps those against
release 1.1's routed DEF and sets goals of 1.0 ns on the period and 70.0 mW
on power. Its working run SO13 on layout P12 gave SIGNOFF PASS with 66.19
mW. ``make signoff`` now builds the six configurations side by side in four
chains, with at most two sign-off runs at once. The release run R11 built
all six configurations once from a fresh clone of commit 9f4609c with an
empty ``build/``, in 1 h 42 min: releases 1.0, 1.1 and 1.2, the 1.3 base and
release 1.4 gave SIGNOFF PASS at the release bars, and metal revision 1 gave
SIGNOFF OPEN on its 'tool:' row of cells added alone. Every routed DEF came
out byte for byte as in its working run, release 1.4's as P12
(``runs/release.rst``, section 11).

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine_lowpower.toml``
   * - Layout and build folder
     - P12, ``build/lowpower``
   * - Working sign-off run
     - SO13
   * - Release runs
     - R11 (``runs/release.rst``, section 11), then R13 and R14; the repeat run R15
   * - Verdict in R14
     - SIGNOFF PASS at the release bars, 31 checks passed, 68 of 68 view checks
   * - Views
     - ``views_lowpower/``, built by ``make lowpower-views``; the integration notes, section 13
   * - Rebuilt by
     - ``make signoff-lowpower``
   * - Picture
     - ``doc/floorplan_lowpower.png``, P12 with its spare clusters framed
   * - Records
     - ``runs/lowpower.rst``; the specification, section 21

6.1 Power
---------

Release 1.4 takes 66.2 mW on the same workload (SO13): register files 45.3
mW (read clock pins 18.2, write clock pins 10.0, the 2 mW estimates 16.0,
the rest 1.2), flop clock pins 5.9, other flop power 3.0, combinational
logic 8.1, clock tree, memory buffers and gates 3.4, hold buffers 0.5 and
spares 0.04 (``make lowpower-power-split``, ``runs/lowpower.rst``). Sign-off
counts no internal power on the register files' address, data and mask pins,
which the Liberty gives another 3.7 mW.

6.2 Closed
----------

- The plan came first (the specification, section 21): the grade's power
  split by class from its sign-off run, the register files' duties on the
  workload, the levers with their estimates and costs, and the target. A
  fresh review from the requirements, the plan and the grade's power
  record alone gave ten findings, rows 46 to 55 of the design review, each
  with the check or run that covers it.
- Each register file's read and write clocks pass a clock gate of their own
  (16 ``ICGx2`` cells behind the memory wrapper), opened by the port's access
  and by ``scan_en``. Power fell from 81.0 mW (G1) to 66.2 mW, against the
  70.0 mW goal, and the clock pins' saving, 14.92 mW, is the plan's
  estimate exactly. The other levers were not needed.
- The gated memory clocks land inside the registers' window at SS and FF:
  the gates take their SLVT twins before the tree, hang on the free-running
  tree by a tap chosen for the registers' mean, and on the routed layout
  take the gate and buffer thresholds that a search at both corners
  chooses. Every memory gate's clock is traced to ``clk`` through buffers
  alone.
- ``REVISION`` reads 1 from 32 tie cells kept through synthesis and repair,
  each with an unused tie of the other value within 2 um, held by the
  floorplan check. The testbench is the locked one with the metal
  revision's patches, and a further patch only adds the memory gate and
  access monitors, which were seen to fail on two planted faults.
- The spare flops link into the chains within 3.8 um, and the floorplan
  check now bars a spare link over two cluster pitches (40 um, and 38.9 um
  on release 1.5, which derives it from the die, ``runs/compact.rst``; the 1.3 base's 98 um link
  fails it). The cluster centres are refined for the farthest register (16.1 um
  routed against the plan's 18 um). The stage budget in the layout
  constraints brought the stage spread from 156.7 ps to 27.2 ps.
- ``make signoff`` builds the six configurations side by side: the release
  run R11 took 1 h 42 min for six, against R9's 195 min for five.

6.3 Open
--------

- Release 1.4's memory clock thresholds are chosen on one routed layout
  (P11) and applied on the next (P12), which repeats it exactly at the
  pinned thread count; a change of any earlier input needs ``make
  lowpower-clock-search`` again.
- No trial metal change of a ``REVISION`` bit was made on release 1.4.
- Release 1.4's stage budget cost cells and threshold: 38,738 standard
  cells against the base's 37,722, 2.8% SLVT and 12.6% LVT, and 0.15 mW of
  logic leakage at SS against the base's 0.13 mW. Its setup slack is
  +42.1 ps and its hold slack +7.8 ps at FF, the least of the releases
  until release 1.5 (+6.4 ps).
- Release 1.4's RTL check rests 334 of 18,893 compare points on random
  runs in SO13, a count that varies from run to run of the sign-off
  command. The equivalence check proves every register of its final
  netlist.
- The clock-gate bench with the memory monitors runs on RTL only (sign-off
  runs it in the coverage and mutant checks), not on a netlist.


7 Release 1.5
=============

Release 1.5 (``runs/compact.rst``, the specification, section 22) is release
1.4 with ``QUEUE_DEPTH`` set to 3 by a patch over release 1.4's. It is
synthesized at the grade's period and laid out as release 1.4 is, in the
outline that the rule of 53% starting utilization, about 2:1 and 2.16 um
margins gives to its own synthesis: 150.714 x 77.76 um, 11,719.5 um2 against
release 1.1's 13,669.6 um2, 14.3% smaller (0.125 mm2 on a chip of 64
engines). Four pairs of memories no longer fit that core, so lane 0's and
bank 3's memories stand against the core's edges and three pairs between
them. Its configuration ``signoff/spmv_engine_compact.toml`` keeps release
1.1's pin order against its routed DEF, with new pin positions, and sets
goals of 1.0 ns on the period, 70.0 mW on power and 11,000 to 12,300 um2 of
die. Its working run SO14 on layout C3 gave SIGNOFF PASS with 52.74 mW and
2.502 products a cycle against the 2.2 required at depth 3. ``make signoff``
now builds the seven configurations side by side. The release run R13 built
all seven once from a fresh clone of commit 94fee2e with an empty
``build/``, in 1 h 57 min: releases 1.0, 1.1 and 1.2, the 1.3 base, release
1.4 and release 1.5 gave SIGNOFF PASS at the release bars, and metal
revision 1 gave SIGNOFF OPEN on its 'tool:' row of cells added alone. Every
routed DEF came out byte for byte as in its working run, release 1.5's as C3
(``runs/release.rst``, section 12). Release 1.5 is commit 94fee2e, and later
commits change only documents and records.

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine_compact.toml``
   * - Layout and build folder
     - C3, ``build/compact``
   * - Working sign-off run
     - SO14
   * - Release runs
     - R13 (``runs/release.rst``, section 12), then R14; the repeat run R15
   * - Verdict in R14
     - SIGNOFF PASS at the release bars, 31 checks passed, 68 of 68 view checks
   * - Views
     - ``views_compact/``, built by ``make compact-views``; the integration notes, section 14
   * - Rebuilt by
     - ``make signoff-compact``
   * - Picture
     - ``doc/floorplan_compact.png``, C3 in its smaller outline
   * - Records
     - ``runs/compact.rst``; the specification, section 22

7.1 Power
---------

Release 1.5 takes 52.7 mW (SO14), over a run 1.32 times as long at depth 3:
register files 38.4 mW (clock pins 21.3, the 2 mW estimates 16.0, the rest
1.2), flop clock pins 4.2, other flop power 2.3, combinational logic 5.2,
clock tree, memory buffers and gates 2.2, hold buffers 0.4 and spares 0.03
(``make compact-power-split``, ``runs/compact.rst``), and 3.1 mW more on the
register files' buses.

7.2 Closed
----------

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
  every pin edge facing a channel of 17.4 um or more (no run record holds
  this figure).
- Every target of release 1.4 holds on C3: setup +99.2 ps, hold +6.4 ps,
  shift +777.8 ps, drop 1.38% and 1.44%, 3.2% SLVT, stage spread 27.0 ps,
  latency 12, 2.502 products a cycle at depth 3, 52.74 mW, and every
  register file clocked inside the registers' window at SS and FF. The
  smaller tree first left ``lanes[3]`` outside the window with every pair of
  thresholds (C1), and the tap step now also offers SLVT memory buffers.
- The spare step and the floorplan check scale the plan's 36 clusters on
  release 1.1's die by the die area (31 on release 1.5's), and the spare
  link bar is two cluster pitches of each die, so release 1.5 keeps no copy
  of a number that held release 1.1's outline.
- ``make signoff`` builds the seven configurations side by side, and the
  release run R13 gave SIGNOFF PASS at the release bars for all but the
  metal revision, which is SIGNOFF OPEN on its 'tool:' row alone, in
  1 h 57 min. CI passed 12 of 12 steps in 14 min 20 s.

7.3 Open
--------

- Release 1.5's memory clock thresholds are chosen on C2 and applied on
  C3, which repeats C2 exactly up to that step at the pinned thread count.
  ``lanes[2]``'s memory clock is 1.0 ps after the earliest register at FF,
  and its hold slack (+6.4 ps) is the least of the releases.
- Release 1.5's outline lies 40 um2 of cells (1.2%) below the rule's step
  to 280 rows, so a later change of its RTL must be sized against that
  step (the specification, section 22.4).
- Release 1.5's RTL check rests 423 of 14,929 compare points on random
  runs in SO14, a count that varies from run to run of the sign-off
  command. The equivalence check proves every register of its final
  netlist.
- No chip router has read release 1.5's abstract, whose pin positions are
  new.
- No trial metal change of a ``REVISION`` bit was made on release 1.5. Its
  bench's ring and revision runs read 0x00000001 on the RTL and netlists in
  the sign-off runs, and the floorplan check holds its 32 ties to their
  pairs and loads (the interface, section 4.2).


8 Release 1.6
=============

Release 1.6 (``runs/grade1200.rst``, the specification, section 23) is
release 1.4's function at 833 ps at SS, 1,200 MHz, for a memory channel of
38.4 GB/s, in release 1.1's outline, pin positions and pin order. Release
1.4's RTL synthesized and routed at 833 ps met every path class (F0), so no
RTL patch is taken: the queue's compare patch (``grade1200/rtl.patch``,
proved equal to release 1.4's RTL) is held in reserve. The register files'
clocks needed new taps: three memories hang their gates with no buffer on
the tree net below the root's, so that every memory is clocked inside the
registers' window at SS and FF (F10). Its configuration
``signoff/spmv_engine_1200mhz.toml`` keeps release 1.1's outline, pins and
pin order and sets goals of 0.833 ns on the period and 84.0 mW on power. Its
working run SO15 on layout F10 gave SIGNOFF PASS with setup +7.2 ps, hold
+8.5 ps and 76.91 mW. ``make signoff`` now builds the eight configurations
side by side. The release run R14 built all eight once from a fresh clone of
commit b08fc58 with an empty ``build/``, in 1 h 46 min: releases 1.0, 1.1
and 1.2, the 1.3 base and releases 1.4, 1.5 and 1.6 gave SIGNOFF PASS at the
release bars, and metal revision 1 gave SIGNOFF OPEN on its 'tool:' row of
cells added alone. Every routed DEF came out byte for byte as in its working
run, release 1.6's as F10 (``runs/release.rst``, section 13). Release 1.6 is
commit b08fc58, and later commits change only documents and records.

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine_1200mhz.toml``
   * - Layout and build folder
     - F10, ``build/grade1200``
   * - Working sign-off run
     - SO15
   * - Release runs
     - R14 (``runs/release.rst``, section 13); the repeat run R15
   * - Verdict in R14
     - SIGNOFF PASS at the release bars, 31 checks passed, 68 of 68 view checks
   * - Views
     - ``views_1200mhz/``, built by ``make grade1200-views``; the integration notes, section 15
   * - Rebuilt by
     - ``make signoff-grade1200``
   * - Picture
     - ``doc/floorplan_1200mhz.png``, F10 by unit with its spare clusters framed
   * - Records
     - ``runs/grade1200.rst``; the specification, section 23

8.1 Power
---------

Release 1.6 takes 76.9 mW at 833 ps (SO15): register files 50.8 mW (clock
pins 33.7, the 2 mW estimates 16.0, the rest 1.2), flop clock pins 7.2,
other flop power 3.7, combinational logic 10.2, clock tree, memory buffers
and gates 4.1, hold buffers 0.9 and spares 0.05 (``make
grade1200-power-split``, ``runs/grade1200.rst``), and about 4.4 mW more on
the register files' buses.

8.2 Closed
----------

- The plan came first (the specification, section 23): release 1.4's RTL
  synthesized, placed and globally routed at 833 ps (F0), the worst path of
  each class with its cells, wire and thresholds against P12 and C3, SLVT
  at synthesis and the queue's compare patch tried at global route, the
  order of attempts, ports, clocks, power, drop, spares and ``REVISION``. A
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
- ``make signoff`` builds the eight configurations side by side, and the
  release run R14 gave SIGNOFF PASS at the release bars for all but the
  metal revision, which is SIGNOFF OPEN on its 'tool:' row alone (tried
  again, same figure), in 1 h 46 min. CI passed 13 of 13 steps in
  14 min 16 s.

8.3 Open
--------

- Release 1.6's setup slack (+7.2 ps, on ``y_ready`` into the output
  buffer's registers) and the fabric inputs' margins are thin: on F0 the
  worst input's register is clocked about 34 ps ahead of the mean arrival
  from which the budgets count, and the inputs carry hold buffers against
  the same registers at FF, four of them taking 168 ps of the 265 ps inside
  the block on that path, which keeps +9.8 ps of setup
  (``runs/grade1200.rst``, section 6). The basis of the
  hold repair margin, and what a later layout would change first if the
  inputs miss, are in the build notes, section 4.1.
- Release 1.6's memory clock taps and thresholds are chosen on earlier
  routed layouts and applied on the next; F11 repeated F10 exactly at the
  pinned thread count, but a change of any earlier input needs the search
  (and may need the tap file) again.
- Release 1.6's RTL check rests 331 of 18,894 compare points on random
  runs in SO15, a count that varies from run to run of the sign-off
  command. The equivalence check proves every register of its final
  netlist.
  The queue patch's proof against release 1.4's RTL does not pair
  registers one to one.
- No trial metal change of a ``REVISION`` bit was made on release 1.6. Its
  bench's ring and revision runs read 0x00000001 on the RTL and netlists in
  the sign-off runs, and the floorplan check holds its 32 ties to their
  pairs and loads (the interface, section 4.2).


9 Release 1.7
=============

Release 1.7 (``runs/grade1200_metal.rst``, the specification, section 24) is
release 1.6 with the ring's clear of ``BEAT_ERROR`` and ``REVISION`` 2, made
in metal alone on release 1.6's routed layout F10, so that only the masks of
M2 to M5 and V1 to V4 are made again. A ring write to ``STATUS`` with bit 19
high clears the flag through the settings transfer, ``STATUS[18]`` reads high
until the core has taken the clear, and a beat that sets the flag at the
edge that takes the clear wins (the interface, section 4.4). The change takes
13 spare gates of clusters 28 and 17 and the ring cluster's spare flop, and
release 1.6's status acknowledgement flop, which always equals
``status_request_seen``, holds the clear bit. Its configuration
``signoff/spmv_engine_1200mhz_metal.toml`` keeps release 1.6's cells, base
layers, V5 to M9, pins, pin order and outline, with goals of no cell added,
removed, resized or moved, at most 50 nets rerouted and 0.833 ns. Its
working run SO17 on layout P2 gave SIGNOFF PASS with setup +5.3 ps, hold
+8.5 ps, 76.91 mW, no cell changed and 40 nets rerouted. The release run
R16 built all nine parts from a fresh clone of commit d254d94 in 1 h 11 min,
release 1.7 SIGNOFF PASS at the release bars with P2's DEF byte for byte.
Release 1.7 is commit d254d94, and later commits change only documents and
records.

The part's configuration, runs and records are given below.

.. list-table::
   :widths: 28 72

   * - Configuration
     - ``signoff/spmv_engine_1200mhz_metal.toml``
   * - Layout and build folder
     - P2 on F10, ``build/grade1200_metal``
   * - Working sign-off run
     - SO17
   * - Release runs
     - R16 (``runs/release.rst``, section 15)
   * - Verdict in R16
     - SIGNOFF PASS at the release bars, 31 checks passed, 67 of 68 view
       checks
   * - Views
     - ``views_1200mhz_metal/``, built by ``make grade1200-metal-views``;
       the integration notes, section 16
   * - Rebuilt by
     - ``make signoff-grade1200-metal``
   * - Pictures
     - ``doc/floorplan_1200mhz_metal.png`` (P2 by unit, changed nets in
       red) and ``doc/region_1200mhz_metal.png`` (the changed region)
   * - Records
     - ``runs/grade1200_metal.rst``; the specification, section 24; the
       design review, section 9

9.1 Power
---------

Release 1.7 takes 76.91 mW at 833 ps (SO17), as release 1.6 does. The 13
gates that now switch add less than the figure's last digit.

9.2 Closed
----------

- The plan came first (the specification, section 24), with the RTL change
  on each clock, the mapping onto named clusters of F10 and the estimate,
  and a fresh review worked the change request's cases through it in a
  cycle model and gave ten findings, rows 71 to 80 of the design review.
- The patch's compare of every register input of the patched netlist with
  the revision's synthesis found no difference at 7,210 inputs, and failed
  on three planted faults.
- The metal step added, removed, resized and moved no cell, changed 40 nets
  and only M2 to M5 and V1 to V4; sign-off's frozen check counts 0 cells
  added, so no 'tool:' row is needed.
- Every check of SO17 passed at 833 ps in both modes: setup +5.3 ps at SS,
  hold +8.5 ps at FF, shift +603.0 ps, port skew 19.9 ps, drop 1.76% and
  2.35%, 76.91 mW, crossings, scan and equivalence with the revision's
  synthesis.
- The bench has five tests of the clear, which pass on the RTL and on the
  synthesized and final netlists, and fail on release 1.6's RTL, and the
  revision's fifteen mutants of the new logic are each caught.

9.3 Open
--------

- The equivalence tool's proof of the hand-off netlist against the RTL has
  no answer after six attempts, so the views pass 67 of 68 view checks
  (``runs/grade1200_metal.rst``, section 7). Sign-off's equivalence check
  with the synthesis, the tool's proof of that synthesis against the RTL and
  sign-off's RTL check stand in.
- Setup fell from +7.2 to +5.3 ps, because sign-off took a port-budget
  reference register 2.0 ps later; no changed net is on the path.
- No bench run resets both domains at once with a clear in flight; the
  review found the clear can then be lost, which the core reset makes
  harmless.


10 Open items of every part
===========================

The items below come from release 1.0's RTL, testbench, register file views
and hand-off, which every later part carries.

- The testbench's resets at rest still raise ``rst_n`` on a clock edge, so its
  core_reset run on a netlist in four states from X still shows the six
  errors of section 3.2. The bench is frozen with release 1.0, and the sign-off
  command's gate-level runs pass.
- The default mutant draw leaves one control survivor, which changes
  ``y_data`` and ``y_last`` only while ``y_valid`` is low, which the interface
  leaves free. The two proved survivors of the second draw were proved per
  unit from reset, and the whole-design proofs gave no answer.
- The clock-gate bench counts in the sign-off command's mutants and coverage
  checks but not at a release and not in its gate-level runs, and it trusts
  each gate's enable pin.
- The x_ready bench (``tests/x_ready``) also counts only in the mutants and
  coverage checks, on release 1.0's RTL. It cannot time a buffer's release
  at the ports, so a loader that holds ``x_ready`` low one cycle too long
  after a release that falls at a window's end passes it
  (``runs/verification.rst``, section 3.2).
- The ordering proofs leave out resets, the ring crossings, more than one
  bank at a time and queue depths 4 to 8 (the specification, Ordering
  model).
- The register files have a typical timing view only (derated by 10%) and
  no power view, so their timing, IR drop and power are estimates.
- The hand-off SDCs and models were read only by the open timer. No chip
  router has read the LEF, and the register files' layout merge and the DRC
  and LVS after it are the chip's (``doc/integration.rst``).
