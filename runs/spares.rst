=========================================
Release 1.3 base: layout and sign-off runs
=========================================

1 Base
======

The 1.3 base is release 1.2's function laid out again with spare cells, in
release 1.1's outline, pins and pin order (the specification, section 20).
``make spares-finish`` takes the grade's synthesized netlist unchanged and
runs the layout in ``build/spares`` with the grade's settings, the spare
step after global placement (``spares/insert.tcl``) and the clock fix-up
before the final report (``spares/clock_fix.tcl``). ``make signoff-spares``
adds the views, the own checks and ``signoff/spmv_engine_spares.toml``.
Every layout run used 6 threads, and the flow took about three minutes from
the netlist to GDS.


2 Runs
======

The runs are listed below. Setup is at SS in the functional mode and hold
at FF, from the flow's final report on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 10 32

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Why and result
   * - S0
     - Spare step after global placement; each spare flop on its cluster's
       clock port, ungated, linked into the nearest chain under a cap
     - +28.3
     - 
     - Trial. The review showed that a flop on the free-running clock
       cannot hold a bank's or lane's state bit; 28 of 36 flops fail the
       floorplan check's clock rule on S0. Also the base of the metal
       step's trials T1 to T5.
   * - S1
     - Each spare flop on the clock net, gate included, of most registers
       nearest its cluster
     - +100.6
     - +14.1
     - Floorplan check passed. ``make memory-clocks`` failed: bank 0's
       register file was clocked at 254.7 ps against the registers' 219.1
       to 252.5 ps at SS, and 146.5 ps against 122.6 to 143.2 ps at FF.
   * - S2
     - S1 with bank 0's register file on the SLVT twin of its own clock
       buffer (``BUFx8``), swapped before the final report
     - +100.6
     - +14.1
     - The DEF equals S1's but for that cell. The file is clocked at
       241.8 ps at SS and 141.7 ps at FF, inside the window. The base's
       layout.

S1's setup slack is 70 ps above the grade's G1 on the same netlist (+30.6
ps by the same report). The spare step changes only the cells after global
placement, so the difference comes from the later steps taking other paths
on a slightly different placement; no setting was changed for it.


3 Spares
========

The spare step ran on S2's global placement as the plan gives it: 29
clusters from the units (four for each bank, two for each lane and for the
entry, one each for the read-out, the ring and the loader) and 7 more at
the registers farthest from any cluster, 36 in all. On the final layout the
floorplan check (``make spares-floorplan-check``) finds 36 clusters of the
plan's mix, every register within 15.7 um of a cluster's centre (bar
18 um), every spare gate input on its cluster's tie-low cell with its
output unloaded, every spare flop's data input tied low, and each spare
flop on a clock that at least a quarter of its cluster's nearest registers
share.

Of the 36 spare flops, 29 are behind a bank's or lane's clock gate, 6 on the
free-running ``clk`` and 1, the ring cluster's, on ``ring_clk``. The
repair sized the ring cluster's flop to ``SDFHx2``; the others are
``SDFHx1``. The sixteen core chains hold 358 or 359 flops and the ring
chain 117, against 356 or 357 and 116 on G1. Half of the spare flops take a
link within 0.7 um of their cluster; two were pushed by the chains' cap to
links 22.1 and 98.0 um away. The 98 um link is a long scan wire across the
die. It meets shift timing and hold at FF in sign-off, and is listed among
the weaknesses below. The scan shift check flushed all 17 chains at three
seeds on S2.

The base's unit picture, ``doc/floorplan_spares.png``, frames each
cluster.


4 Cost against the grade
========================

The spares' cost against release 1.2's layout G1 is given below. The
figures of both are from their sign-off runs (SO8 for G1, SO9 for S2), the
flow's reports and the own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - G1
     - S2
   * - Placed standard cells
     - 37,067
     - 37,722 (576 spares)
   * - Standard-cell area
     - 5,408 um2
     - 5,512 um2
   * - Utilization of the core, macros counted
     - 61.1%
     - 62.0%
   * - Setup slack at SS
     - +38.2 ps
     - +107.6 ps
   * - Hold slack at FF
     - +13.3 ps
     - +13.6 ps
   * - Hold buffers, after the tree and after global routing
     - 1,553 and 573
     - 1,474 and 554
   * - SLVT and LVT shares
     - 0.5% and 3.4%
     - 1.8% and 8.1%
   * - Stage spread at SS
     - 53.3 ps
     - 13.8 ps
   * - Clock skew and port-register skew at SS
     - 41.6 and 35.2 ps
     - 33.4 and 22.8 ps
   * - Power at TT on the workload
     - 81.0 mW
     - 81.4 mW
   * - Logic leakage at SS and at FF
     - 0.077 and 0.0045 mW
     - 0.126 and 0.0089 mW
   * - Static drop, VDD and VSS
     - 1.98% and 2.32%
     - 1.98% and 2.33%

The cell area grew by 104 um2, of which the spare cells are 64.6 um2 and,
by the libraries, about 0.44 uW of leakage at TT. The larger changes
come from the later steps, which on S2's placement chose more LVT and SLVT
cells: the repair after the tree and after global routing reached +21.1 ps
at global route against G1's +16.3 ps, and detailed routing left S2 70 ps
ahead of G1 (section 2). That raised the logic leakage by 60% to 100%, which
is under 0.05 mW at SS, and power by 0.4 mW. The worst setup paths by unit
and class (``make spares-triage``) are the multipliers' third stage in
lanes[0] (+100.6 ps), the adders' third stage in banks[2] (+101.0 ps) and
the first multiply stage in lanes[2] (+102.2 ps); the port paths keep
+113.3 ps in and +108.4 ps out. Hold is worst on the scan links (+14.1 ps)
and the fabric inputs (+14.8 ps).


5 Sign-off
==========

The whole sign-off run SO9 on S2, ``signoff run
signoff/spmv_engine_spares.toml --record``, gave SIGNOFF PASS with 30
checks passed and antenna, levels, faults and record not applicable (the
record was written). The run before it, on the same layout, failed only the
rebuilt views, which were still S1's, and the record, which had no row yet.
The own checks of ``make spares-checks`` passed on S2: the floorplan and
spare plan check, the reset X checks on the RTL and the netlist, scan shift
at three seeds, the SLVT share (1.8%), the stage balance (13.8 ps), the
memory clocks at SS and FF and the reset release. ``make spares-views``
passed 68 of 68 view checks, and the abstract's outline and 594 pins equal
release 1.1's.

The sign-off RTL check of the base rests 332 of 18,878 compare points on
random runs, as for the grade, and the equivalence check proves every
register of the final netlist, the 36 spare flops included, against the
grade's synthesis with ``scan_en`` at 0.
