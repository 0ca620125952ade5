=====================================
Ucluelet-SpMV engine build notes
=====================================

``spmv_engine`` is built from the committed files alone: ``make`` runs
synthesis, the layout flow, the hand-off views, the own checks and the
sign-off command for each of the eight parts that the release notes
describe. The own checks are the checks that the project writes itself
(the scripts under ``scripts/`` and make targets such as ``make checks``
and the floorplan check), as against the checks of the sign-off command.
This document gives the tools, how a build is run, the make targets and the
settings of the layout flow.


1 Tools
=======

The build needs the tools below on the machine. The tools of synthesis,
layout, simulation and equivalence, their versions and the step that each
runs are given in ``tools/README.rst``, which is the only place that names
them.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Tool
     - Use
   * - ``signoff`` (installed command)
     - The project's sign-off; only its SIGNOFF PASS signs a part off
   * - OpenROAD-flow-scripts with the ASAP7 platform
     - The layout flow, its folder named by ``FLOW_HOME``
   * - OpenROAD and OpenSTA (``sta``)
     - Pictures, view checks and timing of the hand-off SDCs
   * - Verilator
     - The sign-off command's testbench runs
   * - Python 3 with NumPy and the KLayout module
     - Floorplan, spare and view scripts, the GDS compare of the metal
       revision
   * - ``rumur``
     - The ordering proofs (``make model``) only


2 Builds
========

2.1 Build folder
----------------

Every result goes under ``build/``, which may be a link to a cache folder
and is never committed. A stage depends on a stamp of its inputs' contents
(the ``stamp`` macro of the Makefile), so it is redone when the contents
change and never for a new date. The small text views are kept in
``views/``, ``views_eco/``, ``views_1ghz/``, ``views_spares/``,
``views_metal/``, ``views_lowpower/``, ``views_compact/`` and
``views_1200mhz/``, and must equal the ones that each part's views target
builds. Each part's ``update-views`` target copies them in, for a commit.

2.2 Threads and runs side by side
---------------------------------

Runs repeat exactly at a fixed thread count, so the counts are pinned:
release 1.0's layout and the ECO run at 8 threads (``LAYOUT_THREADS``), the
other layouts at 6 and the view steps at 4 (``VIEWS_THREADS``). ``make
signoff`` first makes, one step at a time, the libraries, the patched
sources, the eight syntheses and release 1.0's floorplan
(``signoff-prepare``), and then builds the nine parts under ``make -j``
``SIGNOFF_JOBS`` (default 6) in six chains: release 1.0 then the ECO, the
1 GHz grade, the 1.3 base then metal revision 1, release 1.4, release 1.5
and release 1.6 then release 1.7. A sign-off run takes a large share of the
memory, so at most two run at once, in two slots held by a lock file:
releases 1.0 to 1.2, release 1.5 and release 1.7 in slot 1, the 1.3 base,
the metal revision, release 1.4 and release 1.6 in slot 2. Release 1.7's
view checks are judged by ``make grade1200-metal-view-check``, a target of
its own, so that its sign-off run still reads the written views while the
hand-off netlist's proof has no answer (the release notes, section 9.3).

2.3 Release run
---------------

A release is signed off by ``make signoff SIGNOFF_FLAGS=--release`` alone,
which runs the sign-off command at its release bars, the ``--release`` mode
in which nothing may stand open, so the pending list excuses no failure. It
is run from a fresh clone beside the project (so that the sign-off command's
lock check finds the locked limits) and with ``build/`` a link to an empty
folder. The metal revision's configuration runs without ``--release``,
since its count of cells added stands open as a 'tool:' row (the release
notes, section 5.2). Release run R14 built all eight parts from a fresh
clone of commit b08fc58 in 1 h 45 min 44 s, and the repeat run R15 from a
fresh clone of commit 1f2273b, on another machine of the same kind, in
56 min 25 s (``runs/release.rst``, sections 13 and 14).

2.4 Continuous integration
--------------------------

``.ci/run`` installs what it uses, finds the layout flow through
``FLOW_HOME`` and runs ``make ci``, the test command. ``make ci`` runs 14
steps and counts each pass and failure: the sign-off command's lock,
design, bench, mutant and coverage checks on release 1.0, the ECO's bench,
the lock and design checks of the grade and the 1.3 base, the metal
revision's bench, the lock, design and bench checks of releases 1.4 to
1.7, release 1.0's placement with its placed checks, its placed
netlist's equivalence, the sign-off command's early checks on the placed
DEF, and the floorplan check. On commit b08fc58 it passed 13 of 13 steps
in 14 min 16 s (``runs/release.rst``, section 13).


3 Make targets
==============

3.1 Whole build and release 1.0
-------------------------------

The targets of the whole build and of release 1.0 are given below.
Release 1.0's results go under ``build/``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make signoff``
     - Every part to GDS with its views, own checks and sign-off run
       (section 2.2); ``SIGNOFF_FLAGS=--release`` for the release bars
   * - ``make signoff-prepare``
     - The shared first steps of ``make signoff``: libraries, patched
       sources, the seven syntheses and release 1.0's floorplan
   * - ``make signoff-release``
     - Release 1.0's layout, views, own checks and
       ``signoff/spmv_engine.toml``
   * - ``make ci``
     - The test command that ``.ci/run`` calls (section 2.4)
   * - ``make all``
     - Synthesis, its equivalence, the layout to GDS and the views
   * - ``make synth``
     - Synthesized netlist, ``build/synth/spmv_engine.v``
   * - ``make equivalence``, ``make equivalence-placed``
     - The synthesized and the placed netlist proved equal to the RTL
   * - ``make floorplan``, ``make place``, ``make cts``, ``make grt``,
       ``make route``, ``make finish``
     - Layout stages under ``build/flow``, a database saved after each
   * - ``make check-placed``, ``make early``
     - Unconstrained endpoints, empty constraints, illegal macros and open
       supplies of the placed design, and the sign-off command's early
       checks on the placed DEF
   * - ``make checks``
     - The own checks: reset X check on RTL and netlist, scan shift, stage
       balance, SLVT share, clock report, memory clocks
   * - ``make check-floorplan``
     - The placed layout's outline, macros, pins and pin order against the
       specification
   * - ``make views``, ``make update-views``
     - Hand-off views under ``build/views`` and their checks (GDS, LEF,
       timing models and stand-alone SDCs for both modes at SS and FF,
       netlist, SPEF, pin order), and the small ones copied to ``views/``
   * - ``make equivalence-handoff``
     - The hand-off netlist proved equal to the RTL with ``scan_en`` at 0
   * - ``make bench``, ``make bench-depth3``
     - The testbench on the RTL, and throughput at queue depth 3
   * - ``make reset-release``, ``make reset-release-timing``
     - The reset-release case in the four-state simulator, and its timing
   * - ``make timing-report STAGE=...``, ``make timing-triage``
     - Slack and worst paths of a saved stage, and endpoints by unit and
       path class at SS and FF in both modes
   * - ``make power-sources``, ``make register-copies``
     - Bump feed points for the drop analysis, and registers copied from
       placed timing
   * - ``make unit-image``, ``make layout-image``
     - ``doc/floorplan.png`` and ``doc/layout.png`` from the routed layout
   * - ``make mutant-equivalence``
     - A patched unit synthesized and proved, for a surviving mutant
   * - ``make model``
     - The ordering proofs (needs ``rumur``)

3.2 Release 1.1
---------------

The ECO's targets are given below. Its results go under ``build/eco``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make signoff-eco``
     - The ECO, its views, own checks and ``signoff/spmv_engine_eco.toml``
   * - ``make eco-sources``, ``make eco-synth``
     - The patched copy of the sources under ``build/eco/src``, and its
       synthesis
   * - ``make eco-layout``, ``make eco-views``, ``make eco-update-views``,
       ``make eco-checks``
     - The ECO on release 1.0's routed database, its hand-off views (kept
       in ``views_eco/``) and own checks
   * - ``make eco-bench``, ``make eco-bench-depth3``
     - The bench on the patched sources, and throughput at queue depth 3
   * - ``make eco-paths``
     - Slack through the ECO's registers

3.3 Release 1.2
---------------

The 1 GHz grade's targets are given below. Its results go under
``build/grade``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make signoff-grade``
     - The grade's layout, views, own checks and
       ``signoff/spmv_engine_1ghz.toml``
   * - ``make grade-sources``, ``make grade-synth``
     - Release 1.1's sources with the grade's period, and their synthesis
       at 1,000 ps
   * - ``make grade-floorplan`` to ``make grade-finish``
     - The grade's layout stages
   * - ``make grade-views``, ``make grade-update-views``,
       ``make grade-checks``
     - Its hand-off views (kept in ``views_1ghz/``) and own checks
   * - ``make grade-period-search``
     - The lines that set the release period on the grade's path
   * - ``make grade-stage-triage STAGE=...``, ``make grade-triage``
     - Slack by unit and class at a saved stage, and routed
   * - ``make grade-leakage``, ``make grade-bench-depth3``
     - Leakage at SS and FF, and throughput at queue depth 3
   * - ``make grade-unit-image``, ``make grade-layout-image``
     - ``doc/floorplan_1ghz.png`` (with the threshold mix by unit) and
       ``doc/layout_1ghz.png``
   * - ``make grade-ci``
     - The sign-off command's lock and design checks on the grade

3.4 Release 1.3
---------------

The targets of the 1.3 base and of metal revision 1 are given below. Their
results go under ``build/spares`` and ``build/metal``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make signoff-spares``
     - The base's layout, views, own checks and
       ``signoff/spmv_engine_spares.toml``
   * - ``make spares-floorplan`` to ``make spares-finish``
     - The base's layout stages with the spare clusters
   * - ``make spares-views``, ``make spares-update-views``,
       ``make spares-checks``, ``make spares-floorplan-check``
     - Its views (kept in ``views_spares/``), own checks and the spare
       plan's check
   * - ``make spares-triage``, ``make spares-leakage``,
       ``make spares-unit-image``
     - Slack by unit and class, leakage at SS and FF, and
       ``doc/floorplan_spares.png``
   * - ``make signoff-metal``
     - The revision's layout, views, own checks and
       ``signoff/spmv_engine_metal.toml`` (never with ``--release``)
   * - ``make metal-sources``, ``make metal-synth``
     - The revision's patched sources under ``build/metal``, and their
       synthesis
   * - ``make metal-bench``, ``make metal-bench-base``,
       ``make metal-bench-depth3``
     - Its bench, the bench on release 1.1's RTL (which must fail), and
       throughput at queue depth 3
   * - ``make metal-anchors``, ``make metal-layout``
     - The patch's anchors on the base simulated against the revision's
       synthesis, and the revision made on the base's routed database
   * - ``make metal-views``, ``make metal-update-views``,
       ``make metal-checks``
     - Its views (kept in ``views_metal/``) and own checks
   * - ``make metal-masks``, ``make metal-mask-check``, ``make metal-paths``
     - The GDS layers that differ from the base's, the same held to M1 to
       M5 and V1 to V4, and timing through every changed net on both
       layouts
   * - ``make metal-unit-image``
     - ``doc/floorplan_metal.png``
   * - ``make spares-ci``
     - The sign-off command's lock and design checks on the base

3.5 Releases 1.4, 1.5 and 1.6
-----------------------------

Releases 1.4, 1.5 and 1.6 have the same set of targets, with the prefixes
``lowpower-``, ``compact-`` and ``grade1200-``. Their results go under
``build/lowpower``, ``build/compact`` and ``build/grade1200``. The targets
are given below for release 1.6.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - Result
   * - ``make signoff-grade1200``
     - The release's layout, views, own checks and its configuration
       (``signoff-lowpower`` and ``signoff-compact`` for releases 1.4 and
       1.5)
   * - ``make grade1200-sources``, ``make grade1200-synth``
     - The release's sources under its build folder, and their synthesis
   * - ``make grade1200-bench``, ``make grade1200-bench-depth3``
     - Its bench, and throughput at queue depth 3 (1.4 and 1.6)
   * - ``make grade1200-floorplan`` to ``make grade1200-finish``
     - Its layout stages
   * - ``make grade1200-views``, ``make grade1200-update-views``,
       ``make grade1200-checks``
     - Its views (kept in ``views_lowpower/``, ``views_compact/`` and
       ``views_1200mhz/``) and own checks
   * - ``make grade1200-floorplan-check``
     - The floorplan, spare, spare link and revision tie check (with the
       outline rule for release 1.5)
   * - ``make grade1200-clock-search``
     - Memory clock arrival for every gate and buffer threshold at SS and
       FF, with the choice for the release's ``clock_fixes.txt``
   * - ``make grade1200-power-split``
     - The power split by class, against the release it derives from
   * - ``make grade1200-triage``, ``make grade1200-leakage``
     - Slack by unit and class, and leakage at SS and FF
   * - ``make grade1200-unit-image``
     - ``doc/floorplan_lowpower.png``, ``doc/floorplan_compact.png`` or
       ``doc/floorplan_1200mhz.png``
   * - ``make grade1200-ci``
     - The sign-off command's lock, design and bench checks on the release
   * - ``make grade1200-equivalence``
     - Release 1.6 only: its synthesis proved against release 1.4's RTL
   * - ``make compact-power-sources``
     - Release 1.5 only: the bump feed points of its own die
       (``compact/power_sources.toml``)

3.6 Release 1.7
---------------

Release 1.7's targets have the prefix ``grade1200-metal-`` and its results
go under ``build/grade1200_metal``. They are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Target
     - What it does
   * - ``make signoff-grade1200-metal``
     - The metal step, views, own checks, mutants, the bench on release
       1.6's RTL, the synthesis's proof and the sign-off run
   * - ``make grade1200-metal-sources``, ``make grade1200-metal-synth``
     - The patched copy of the sources, and the revision's synthesis
   * - ``make grade1200-metal-ci``
     - The sign-off command's lock, design and bench checks
   * - ``make grade1200-metal-mutants``, ``make grade1200-metal-bench-base``
     - The bench on each mutant of the new logic, and on release 1.6's RTL
   * - ``make grade1200-metal-anchors``, ``make grade1200-metal-layout``,
       ``make grade1200-metal-def``
     - The patch's anchors and compare, the metal step on F10, and the DEF
   * - ``make grade1200-metal-views``, ``make grade1200-metal-view-check``,
       ``make grade1200-metal-update-views``
     - The views, the verdict of their checks, and the kept copies
   * - ``make grade1200-metal-checks``
     - The own checks, with the paths, masks, mask check and floorplan
       and tie check at ``REVISION`` 2
   * - ``make grade1200-metal-equivalence``
     - The revision's synthesis proved against its RTL
   * - ``make grade1200-metal-wire``, ``make grade1200-metal-unit-image``,
       ``make grade1200-metal-region-image``
     - Wire of the changed nets, and the two pictures


4 Layout flow settings
======================

The layout flow's settings are in ``flow/config.mk``, by stage. The parts
after release 1.0 take them through a chain of includes and change only
what they name: the grade (``grade/config.mk``) adds SLVT cells, the 1.3
base (``spares/config.mk``) its spare and chain hooks and the memory clock
fix, release 1.4 (``lowpower/config.mk``) its tie, memory gate and clock
hooks, and releases 1.5 and 1.6 (``compact/config.mk`` and
``grade1200/config.mk``) the memory tap buffers or fixed taps and the
threshold file of each, with release 1.5's die for the spare plan. The settings that decide the result are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Stage
     - Setting
     - Value
   * - Libraries
     - ``CORNER``, ``CORNERS``
     - WC for synthesis, ``slow fast`` for repair
   * - Libraries
     - ``ASAP7_USE_VT``
     - LVT RVT in release 1.0, LVT RVT SLVT from release 1.2 on
   * - Floorplan
     - Outline, macros and pins
     - From the floorplan script (``outline.mk``, ``macros.tcl``,
       ``pins.tcl``); scan flops swapped in after the floorplan
   * - Placement
     - ``PLACE_DENSITY``
     - 0.62
   * - Placement
     - ``GPL_TIMING_DRIVEN``, ``GPL_ROUTABILITY_DRIVEN``
     - 1 and 1; scan chains stitched by location after global placement
   * - Clock tree
     - ``CTS_BUF_LIST``
     - ``BUFx12f``, ``BUFx8`` and ``BUFx4f`` (LVT)
   * - Clock tree
     - ``SKIP_CTS_REPAIR_TIMING``
     - 1: the repair after the tree runs in the clock hook, with the port
       budgets counted from the built tree
   * - Clock tree
     - ``HOLD_SLACK_MARGIN``, ``SETUP_SLACK_MARGIN``
     - 15 ps and 0 ps (section 4.1)
   * - Routing
     - ``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``
     - M2 and M7
   * - Routing
     - ``MIN_CLK_ROUTING_LAYER``
     - M4

4.1 Hold repair margin
----------------------

The flow repairs hold to a slack of +15 ps (``HOLD_SLACK_MARGIN`` in
``flow/config.mk``, in ps as the constraints and the ASAP7 libraries) and
setup to 0 ps (``SETUP_SLACK_MARGIN``). The slack already counts the 8 ps
of hold uncertainty of ``constraints/common.sdc``, so a repaired path clears
the flip-flop's hold time by 23 ps. No part changes either value. Each
repair times both corners of ``CORNERS`` (``slow fast``), and hold binds at
FF. The first repair runs in the clock tree's closing hook once the memories
hang on the tree (``flow/cts_finish.tcl``, ``lowpower/cts_finish.tcl`` from
release 1.4 on), since ``SKIP_CTS_REPAIR_TIMING`` turns off the stock one.
The second is the stock repair on global-route parasitics, which left every
layout at +15.0 to +15.1 ps (L1-g3 to L4-g4 and F0 in their records, and the
six layouts of the release run R15).

The repair after global routing is the last, so the margin covers the move
of the minimum paths to the extraction after detailed routing that sign-off
reads at each corner. On F0 the worst hold fell from +15.0 ps on the scan chains
to +9.7 ps at ``lanes[2]``'s read address (``runs/grade1200.rst``). From the
1.3 base on, memory clock thresholds are also set on the routed layout after
the repair, and these alone took C2's +2.9 ps to C3's +7.1 ps
(``runs/compact.rst``). A launch flop swapped from RVT to SLVT after the
repair would lose about 13 ps (the specification, section 19.5).

Each release's routed hold at FF is given below from its sign-off run, with
the part of the 15 ps used between repair and sign-off. R15 rebuilt every
layout byte for byte and gave the same figures.

====================  ======  ========  ===============  ================
Part                  Layout  Sign-off  Hold at FF (ps)  Used of 15 (ps)
====================  ======  ========  ===============  ================
Release 1.0           L5-f4   SO5       +11.6            3.4
Release 1.1           E8      SO6       +11.6            3.4
Release 1.2           G1      SO8       +13.3            1.7
Release 1.3 base      S2      SO9       +13.6            1.4
Metal revision 1      MR4     SO11      +13.6            1.4
Release 1.4           P12     SO13      +7.8             7.2
Release 1.5           C3      SO14      +6.4             8.6
Release 1.6           F10     SO15      +8.5             6.5
====================  ======  ========  ===============  ================

No release used more than 8.6 ps, and none came below 0. The ECO of release
1.1 and metal revision 1 keep their base's repair (the ECO's own cells were
repaired to 10 ps and keep at least +15.3 ps, and MR4 changed no cell).

On release 1.6 the margin costs the fabric inputs setup. The worst input
path on F0, routed and read with its extraction at SS, is ``nz_data[178]``
to ``entry.entry_data[152]`` at +9.8 ps, and four hold buffers take 168 ps
of its 265 ps inside the block (``runs/grade1200.rst``, section 6). The
fabric's minimum delay is 0 ps from the mean clock arrival and the path is
one input buffer and one gate, so the repair pads it at FF to the
uncertainty and the margin. The same buffers are slower at SS, where the
path has already given up about 34 ps, because its register is clocked at
210.7 ps against the mean of 244.4 ps from which the 470 ps budget counts.
The inputs keep +17.3 ps of hold at FF. Hold buffers grew from 1,938 on P12
to 2,857 on F10, most of them on these inputs, and F10's worst setup in
SO15, +7.2 ps, is again an input (``y_ready`` to ``readout.y_data[91]``).

Should the inputs miss setup on a later layout of the grade, the plan sizes
the few ps back by a scripted ECO on the routed database (the
specification, section 23.3). Hold buffers can be taken out only as far as
the +17.3 ps of input hold allows. Clocking the port registers later was
dropped, because 38 ps at SS moves them 17 to 22 ps at FF, whose repair
costs more at SS than the delay gains (the design review, row 63), and the
queue patch of F1 does not touch these paths. A lower margin on the fabric
inputs alone, or a minimum delay outside the block agreed with the chip, is
a proposal not tried. Such a margin must stay above the most that routing
has used so far, 8.6 ps.
