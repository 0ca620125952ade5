==============
Run records
==============

1 Runs
======

Each layout run took the netlist of one synthesis through the flow at 8
threads. Setup slack is at SS with 5% derates and the SDC's uncertainty, hold
at FF. Placed and global-route figures use estimated wires, final figures
extracted parasitics read for each corner. Area is the standard-cell area
with the macros, and utilization is over the core. The table below lists
every run that decided something. For L5-f1, L5-f2, L5-f3 and L5-f5 only the
flow's final slack was kept, so their overflow, router and area cells are
empty.

.. list-table::
   :header-rows: 1
   :widths: 8 22 10 9 9 9 9 10 14

   * - Run
     - Netlist
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - Router DRC
     - Area (um2) / util
   * - L1-p1
     - depth 6, 1,176 ps aim, 24,496 cells
     - placed
     - -272
     - -10,383
     - -2 (ideal)
     - 
     - 
     - 6,405 / 57%
   * - L1-p2
     - same
     - placed
     - +51.9
     - 0
     - +0.3 (ideal)
     - 
     - 
     - 6,405 / 57.2%
   * - L1-g3
     - same
     - global route
     - +11.5
     - 0
     - +15.1
     - 0
     - 
     - 6,643 / 59%
   * - L1-r1
     - same
     - routed
     - 
     - 
     - 
     - 0
     - 334
     - 
   * - L1-f1
     - same
     - final
     - +37.8
     - 0
     - +12.4
     - 0
     - 0
     - 6,651 / 59%
   * - L2-p1
     - depth 8, 850 ps aim, 29,889 cells
     - placed
     - -1,902
     - -1,902
     - -3.2 (ideal)
     - 
     - 
     - 7,151 / 57%
   * - L2-g1
     - same
     - global route
     - +31.8
     - 0
     - +15.0
     - 0
     - 
     - 7,396 / 59%
   * - L2-f1
     - same
     - final
     - +39.1
     - 0
     - +9.1
     - 0
     - 0
     - 59%
   * - L3-p3
     - operand copy, 30,004 cells
     - placed
     - +53.4
     - 0
     - -3.5 (ideal)
     - 
     - 
     - 7,198 / 57%
   * - L3-g3
     - same
     - global route
     - +23.2
     - 0
     - +15
     - 0
     - 
     - 7,458 / 59%
   * - L3-f2
     - same
     - final
     - +34.3
     - 0
     - +12.4
     - 0
     - 0
     - 59%

   * - L4-p4
     - multiplier re-cut, frozen RTL, 30,258 cells
     - placed
     - +54.2
     - 0
     - -4.8 (ideal)
     - 
     - 
     - 7,282 / 58%
   * - L4-g4
     - same
     - global route
     - +33.8
     - 0
     - +15.0
     - 0
     - 
     - 7,576 / 60%
   * - L4-f3
     - same
     - final
     - +39.4
     - 0
     - +12.2
     - 0
     - 0
     - 7,576 / 60%
   * - L5-f1
     - L4 netlist, memory clocks from register leaves
     - final
     - +30.9
     - 0
     - +12.7
     - 
     - 
     - 
   * - L5-f2
     - memory clock taps at two levels, five buffer sizes
     - final
     - +45.9
     - 0
     - +11.4
     - 
     - 
     - 
   * - L5-f3
     - memory clocks on the tree's buffers, three places
     - final
     - +28.4
     - 0
     - +11.1
     - 
     - 
     - 
   * - L5-f4
     - memory clocks on the tree's buffers beside the pins, 34,696 placed cells
     - final
     - +45.1
     - 0
     - +12.0
     - 0
     - 0
     - 7,512 / 60%
   * - L5-f5
     - as L5-f4, charging the delay added to the tap's sinks
     - final
     - +32.2
     - 0
     - +11.6
     - 
     - 
     - 

The whole sign-off runs are listed below. Slack is the sign-off command's,
in the functional mode.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Record
   * - SO1
     - L3-f2
     - FAIL: gatesim, structure, record
     - +53.2
     - +12.0
     - 1.72% / 2.11%
     - ``runs/signoff_first.rst``
   * - SO2
     - L4-f3
     - FAIL: gatesim and record pending rows that no longer covered a miss
     - +68.1
     - +11.5
     - 1.73% / 2.06%
     - ``runs/signoff_second.rst``, ``runs/signoff.csv``
   * - SO3
     - L4-f3
     - SIGNOFF PASS, 29 checks passed
     - 
     - 
     - 
     - ``runs/signoff_second.rst``, with the pending list empty
   * - SO4
     - L4-f3
     - SIGNOFF PASS, 29 checks passed
     - +68.1
     - +11.5
     - 1.73% / 2.06%
     - this section, on the sources of commit 35eb66c
   * - SO5
     - L5-f4
     - SIGNOFF PASS, 29 checks passed
     - +54.3
     - +11.6
     - 2.06% (worst rail)
     - ``runs/closure.rst``, ``runs/signoff.csv``
   * - R1
     - L5-f4, rebuilt from a fresh clone
     - SIGNOFF PASS at the release bars, 30 checks passed
     - +54.3
     - +11.6
     - 1.73% / 2.06%
     - ``runs/release.rst``, release 1.0 at commit 1861785

The ECO of release 1.1 ran on the routed database of release 1.0 (L5-f4),
rebuilt from its frozen sources. Its layout runs are listed below, with the
flow's final figures of each, and their changes and results are in the ECO
record. The final reports of E1 to E3 were not kept, and E4's were read
with the constraints of ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added
     - WNS (ps)
     - Hold (ps)
     - Router DRC
   * - E1
     - first patch, release 1.0's written SDC
     - 21
     - 
     - 
     - 0
   * - E2
     - the layout's SDC, barred cells kept out
     - 23
     - 
     - 
     - 0
   * - E3
     - flops placed from their fan-in
     - 26
     - 
     - 
     - 0
   * - E4
     - release 1.0's extraction for the old nets
     - 29
     - -88.3
     - -143.2
     - 0
   * - E5
     - constraints read again with the built tree
     - 18
     - +45.1
     - +12.6
     - 0
   * - E6, E7
     - new flops' names escaped
     - 18
     - +45.1
     - +12.6
     - 0
   * - E8
     - far taps buffered beside their drivers
     - 24
     - +45.1
     - +12.6
     - 0

The ECO's whole sign-off runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Record
   * - SO6
     - E8
     - SIGNOFF PASS, 30 checks passed
     - +54.3
     - +11.6
     - 1.73% / 2.06%
     - ``runs/eco.rst``, ``runs/signoff.csv``
   * - R2
     - L5-f4 and E8, from a fresh clone
     - release 1.0 SIGNOFF PASS with the lock check N/A; stopped
     - +54.3
     - +11.6
     - 
     - ``runs/release.rst``
   * - R3
     - L5-f4 and E8, from a fresh clone of commit dbc54b1
     - SIGNOFF PASS at the release bars for both configurations, 30 and 31
       checks passed
     - +54.3
     - +11.6
     - 1.73% / 2.06%
     - ``runs/release.rst``, release 1.1

The 1 GHz grade's runs are listed below, with the flow's figures and the
sign-off command's. P0 to P2 are the placed runs of its plan
(``runs/grade.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Record
   * - P0, P1, P2
     - release 1.1's netlist, and syntheses at 1,000 ps without and with
       SLVT, placed at 1,000 ps
     - placed only (P1 also to global route)
     - +82.1, +111.4, +47.8
     - -2.3, -4.8, -3.2 before repair
     - 
     - ``runs/grade.rst``, the specification, section 19
   * - G1
     - P1's synthesis through the grade's flow, routed
     - flow's final report
     - +30.6
     - +14.2
     - 
     - ``runs/grade.rst``
   * - SO7
     - G1
     - SIGNOFF FAIL on the record check alone (no row for the grade yet), 30
       checks passed
     - +38.2
     - +13.3
     - 1.98% / 2.32%
     - ``runs/grade.rst``
   * - SO8
     - G1, with ``--record``
     - SIGNOFF PASS, 30 checks passed
     - +38.2
     - +13.3
     - 1.98% / 2.32%
     - ``runs/grade.rst``, ``runs/signoff.csv``
   * - R4
     - release 1.0 from a fresh clone of commit 1539d16
     - stopped after about 12 minutes, to add the abstract comparison
     - 
     - 
     - 
     - ``runs/release.rst``
   * - R5
     - release 1.0 from a fresh clone of commit 2a53d6b
     - SIGNOFF FAIL on the rebuilt check (stand-alone SDCs quoted the
       period's variable name), fixed in ec3f898
     - 
     - 
     - 
     - ``runs/release.rst``
   * - R6
     - L5-f4, then the ECO, from a fresh clone of commit 6a7c5f4
     - release 1.0 SIGNOFF PASS; ended in the ECO's part when the machine
       was shut down
     - +54.3
     - +11.6
     - 
     - ``runs/release.rst``
   * - R7
     - L5-f4, E8 and G1, from a fresh clone of commit 6a7c5f4
     - SIGNOFF PASS at the release bars for all three configurations, 30, 31
       and 31 checks passed
     - +54.3, +54.3, +38.2
     - +11.6, +11.6, +13.3
     - 1.98% / 2.32% (grade)
     - ``runs/release.rst``, release 1.2

Release 1.3's runs are listed below: the base's layouts and sign-off
(``runs/spares.rst``), the metal step's runs and the revision's sign-off
(``runs/metal.rst``), and the release runs (``runs/release.rst``). Figures
of S0 to S2 are the flow's final report, the others the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Record
   * - S0
     - the grade's netlist with spare clusters, each spare flop ungated
     - trial; 28 of 36 spare flops fail the floorplan check's clock rule
     - +28.3
     - 
     - 
     - ``runs/spares.rst``
   * - S1
     - spare flops on their nearest registers' clock nets
     - floorplan check passed; bank 0's register file clocked outside the
       registers' window
     - +100.6
     - +14.1
     - 
     - ``runs/spares.rst``
   * - S2
     - S1 with bank 0's register file on an SLVT clock buffer
     - the base's layout
     - +100.6
     - +14.1
     - 
     - ``runs/spares.rst``
   * - SO9
     - S2, with ``--record``
     - SIGNOFF PASS, 30 checks passed
     - +107.6
     - +13.6
     - 1.98% / 2.33%
     - ``runs/spares.rst``, ``runs/signoff.csv``
   * - T1 to T6, MR1 to MR3
     - metal step in the base's own routing session, on S0, S1 and S2
     - masks above M5 changed on 1 to 2,300 nets (``runs/metal.rst``,
       section 3)
     - 
     - 
     - 
     - ``runs/metal.rst``
   * - SO10
     - MR2, with ``--record``
     - SIGNOFF FAIL on frozen layers V5, M6, V6, M7 and on cells added
       (2), 28 checks passed
     - +107.6
     - +13.6
     - 1.98% / 2.33%
     - ``runs/metal.rst``
   * - T7, MR4
     - metal step routing the changed nets in a session of their own, on S2
     - MR4: only M2 to M5 and V1 to V4 changed, 0 wiring faults, 0 rule
       violations, 0 cells changed
     - 
     - 
     - 
     - ``runs/metal.rst``
   * - SO11
     - MR4, with ``--record``
     - SIGNOFF OPEN on the 'tool:' row of cells added alone, 29 checks
       passed, frozen layers V5 to M9 unchanged
     - +107.6
     - +13.6
     - 1.98% / 2.33%
     - ``runs/metal.rst``, ``runs/signoff.csv``
   * - R8
     - all five configurations from a fresh clone of commit c623c2f (MR3's
       metal step)
     - releases 1.0, 1.1 and 1.2 SIGNOFF PASS at the release bars; stopped
       in the base's views, since the metal step had changed (MR4)
     - +54.3, +54.3, +38.2
     - +11.6, +11.6, +13.3
     - 
     - ``runs/release.rst``
   * - R9
     - S2 and MR4 with L5-f4, E8 and G1, from a fresh clone of commit
       42d37bf
     - SIGNOFF PASS at the release bars for releases 1.0, 1.1, 1.2 and the
       1.3 base (30, 31, 31 and 31 checks passed); metal revision 1
       SIGNOFF OPEN on its 'tool:' row alone, 30 checks passed
     - +54.3, +54.3, +38.2, +107.6, +107.6
     - +11.6, +11.6, +13.3, +13.6, +13.6
     - 1.98% / 2.33% (base and revision)
     - ``runs/release.rst``, release 1.3

Release 1.4's runs are listed below (``runs/lowpower.rst``). Figures of P1
to P12 are the flow's final report, SO12's and SO13's the sign-off
command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Record
   * - P1
     - release 1.4's netlist with spares; memory gates hung after the tree
     - trial; the tree step stopped on a script fault (gate lists), memory
       pins estimated 305 to 330 ps against 230 to 240 ps
     - 
     - 
     - 
     - ``runs/lowpower.rst``
   * - P2
     - taps up to three levels above the leaf
     - trial, to global routing; memory pins estimated 252 to 282 ps
     - 
     - 
     - 
     - ``runs/lowpower.rst``
   * - P3
     - routed, spare links by the new rule
     - 8 memory pins after the window at SS, a spare flop's clock share 21%;
       power alone 65.98 mW
     - +23.8
     - +11.3
     - passed (power and drop only)
     - ``runs/lowpower.rst``
   * - P4
     - LVT memory gates, cluster move
     - 14 memory pins before the window at SS; floorplan check passed
     - +20.1
     - +7.5
     - 
     - ``runs/lowpower.rst``
   * - P5
     - SLVT memory gates
     - threshold search made on it
     - +31.4
     - +6.9
     - 
     - ``runs/lowpower.rst``
   * - P6
     - P5 with its thresholds (first choice rule)
     - one memory pin 0.8 ps before the window at SS
     - +31.4
     - +7.0
     - 
     - ``runs/lowpower.rst``
   * - P7
     - P5 with its thresholds (corrected rule)
     - memory clocks passed; stage spread 156.7 ps against 120 ps
     - +31.4
     - +7.0
     - 
     - ``runs/lowpower.rst``
   * - P8
     - stage budget of 84% in the layout constraints
     - stage spread 43.4 ps; four memory pins outside with P5's thresholds
     - +50.5
     - +12.3
     - 
     - ``runs/lowpower.rst``
   * - P9
     - P8 with its own thresholds
     - every own check passed; not repeated from a clean start, since the
       flow had kept its first constraints from P7
     - +50.5
     - +12.3
     - 
     - ``runs/lowpower.rst``
   * - SO12
     - P9, with ``--record``
     - SIGNOFF PASS, 30 checks passed, 66.16 mW against the 70.0 mW goal
     - +94.5
     - +12.1
     - 1.54% / 2.05%
     - ``runs/lowpower.rst``
   * - P10
     - P9's inputs from a clean start (R10's layout)
     - floorplan check failed (a register 18.7 um from its cluster); no
       thresholds put lanes[2] inside the FF window
     - +26.0
     - +9.9
     - 
     - ``runs/lowpower.rst``
   * - P11
     - taps chosen at both corners, cluster centres refined
     - floorplan check passed; the threshold search found a pair for every
       memory
     - +11.3
     - +12.9
     - 
     - ``runs/lowpower.rst``
   * - P12
     - P11 with its own thresholds
     - every own check passed
     - +11.3
     - +8.0
     - 
     - ``runs/lowpower.rst``
   * - SO13
     - P12, with ``--record``
     - SIGNOFF PASS, 30 checks passed, 66.19 mW against the 70.0 mW goal
     - +42.1
     - +7.8
     - 1.55% / 2.05%
     - ``runs/lowpower.rst``
   * - R10
     - all six configurations from a fresh clone of commit 1063fb4
     - stopped after 30 minutes: release 1.4's layout (P10) failed the
       floorplan check; the other layouts equal R9's
     - 
     - 
     - 
     - ``runs/release.rst``, release 1.4
   * - R11
     - P12 with L5-f4, E8, G1, S2 and MR4, from a fresh clone of commit
       9f4609c
     - SIGNOFF PASS at the release bars for releases 1.0, 1.1, 1.2, the 1.3
       base and release 1.4 (30, 31, 31, 31 and 31 checks passed); metal
       revision 1 SIGNOFF OPEN on its 'tool:' row alone; 1 h 42 min
     - +54.3, +54.3, +38.2, +107.6, +107.6, +42.1
     - +11.6, +11.6, +13.3, +13.6, +13.6, +7.8
     - 1.55% / 2.05% (release 1.4)
     - ``runs/release.rst``, release 1.4
   * - R12
     - all seven configurations from a fresh clone of commit 7c91d6d
     - stopped after 36 minutes, before any sign-off run, when the spare
       count was derived from the die; its DEFs equal G1, S2, P12 and C3
     - 
     - 
     - 
     - ``runs/release.rst``, release 1.5
   * - R13
     - C3 with L5-f4, E8, G1, S2, MR4 and P12, from a fresh clone of commit
       94fee2e
     - SIGNOFF PASS at the release bars for releases 1.0, 1.1, 1.2, the 1.3
       base, release 1.4 and release 1.5 (30, 31, 31, 31, 31 and 31 checks
       passed); metal revision 1 SIGNOFF OPEN on its 'tool:' row alone;
       1 h 57 min
     - +54.3, +54.3, +38.2, +107.6, +107.6, +42.1, +99.2
     - +11.6, +11.6, +13.3, +13.6, +13.6, +7.8, +6.4
     - 1.38% / 1.44% (release 1.5)
     - ``runs/release.rst``, release 1.5
   * - R14
     - F10 with L5-f4, E8, G1, S2, MR4, P12 and C3, from a fresh clone of
       commit b08fc58
     - SIGNOFF PASS at the release bars for releases 1.0, 1.1, 1.2, the 1.3
       base and releases 1.4, 1.5 and 1.6 (30, 31, 31, 31, 31, 31 and 31
       checks passed); metal revision 1 SIGNOFF OPEN on its 'tool:' row
       alone; 1 h 46 min
     - +54.3, +54.3, +38.2, +107.6, +107.6, +42.1, +99.2, +7.2
     - +11.6, +11.6, +13.3, +13.6, +13.6, +7.8, +6.4, +8.5
     - 1.76% / 2.35% (release 1.6)
     - ``runs/release.rst``, release 1.6
   * - R15
     - the same eight layouts, from a fresh clone of commit 1f2273b on a new
       machine
     - the same verdicts as R14, metal revision 1 SIGNOFF OPEN on its
       'tool:' row alone (tried again, same figure); 56 min
     - the same as R14
     - the same as R14
     - 1.76% / 2.35% (release 1.6)
     - ``runs/release.rst``, section 14
   * - R16
     - the eight layouts and P2, from a fresh clone of commit d254d94 (a
       first start on b305caa stopped at 42 min without ``make -k``)
     - the same verdicts as R14, and release 1.7 SIGNOFF PASS at the release
       bars (31 checks passed); release 1.7's view checks 67 of 68, exit 2;
       1 h 11 min
     - the same as R14, and +5.3
     - the same as R14, and +8.5
     - 1.76% / 2.35% (release 1.7)
     - ``runs/release.rst``, section 15
   * - R17
     - metal revision 1 alone, with the layouts it rests on, from commit
       aa99243 on a new machine
     - SIGNOFF OPEN on its 'tool:' row alone (tried again, same figure, 1);
       51 min
     - +107.6
     - +13.6
     - 1.98% / 2.33% (metal revision 1)
     - ``runs/release.rst``, section 16

Release 1.5's runs are listed below (``runs/compact.rst``). Figures of C1
to C3 are the flow's final report, SO14's the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Record
   * - C1
     - release 1.5's netlist at depth 3 in its own outline (150.714 x
       77.76 um), release 1.4's memory thresholds
     - floorplan check passed; no threshold pair put lanes[3] inside the
       register window (best share 1.23)
     - +13.5
     - +9.3
     - 
     - ``runs/compact.rst``
   * - C2
     - SLVT memory buffers offered at the tap step
     - the threshold search found a pair for every memory (worst share
       0.88)
     - +31.9
     - +2.9
     - 
     - ``runs/compact.rst``
   * - C3
     - C2 with its own thresholds
     - every own check passed; routing equal to C2's
     - +31.9
     - +7.1
     - 
     - ``runs/compact.rst``
   * - SO14
     - C3, with ``--record``
     - SIGNOFF PASS, 30 checks passed, 11,720 um2 and 52.74 mW against
       the goals of 12,300 um2 and 70.0 mW
     - +99.2
     - +6.4
     - 1.38% / 1.44%
     - ``runs/compact.rst``

Release 1.6's runs are listed below (``runs/grade1200.rst``). Figures of
F0 to F11 are the project's triage on the flow's extraction, GRT marking
those read at global route, and SO15's are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Record
   * - F0
     - release 1.4's RTL synthesized at 833 ps, release 1.4's flow
     - every class met; no threshold pair put banks[0] or lanes[3] inside
       the register window
     - +3.8 GRT, +9.8
     - +15.0 GRT, +9.7
     - 
     - ``runs/grade1200.rst``
   * - F0s
     - F0 with SLVT cells in synthesis, to global route
     - not taken: 31.7% SLVT before layout
     - -0.6 GRT
     - +15.0 GRT
     - 
     - ``runs/grade1200.rst``
   * - F1
     - F0 with the queue patch
     - not taken: port inputs missed
     - -5.3 GRT, -9.5
     - +15.0 GRT, +7.3
     - 
     - ``runs/grade1200.rst``
   * - F2 to F9
     - memory clock taps: SLVT tap buffers, taps fixed from routed
       layouts, gates hung with no buffer
     - one memory 0.2 to 1.8 ps outside the register window on each
     - 
     - 
     - 
     - ``runs/grade1200.rst``
   * - F10
     - bank 0, bank 1 and lane 3 gates with no buffer on the net below the
       root's, thresholds from its own search
     - every memory inside the window at SS and FF; every own check passed
     - +2.8
     - +8.5
     - 
     - ``runs/grade1200.rst``
   * - F11
     - F10 on the committed tap and threshold files
     - routed DEF byte for byte F10's
     - +2.8
     - +8.5
     - 
     - ``runs/grade1200.rst``
   * - SO15
     - F10, with ``--record``
     - SIGNOFF PASS, 30 checks passed, 76.91 mW against the goal of
       84.0 mW
     - +7.2
     - +8.5
     - 1.76% / 2.35%
     - ``runs/grade1200.rst``

Release 1.7's runs are listed below (``runs/grade1200_metal.rst``). P1 and
P2 are the metal step on F10, E1 and E2 partial sign-off runs on P2, and
SO16 and SO17 whole ones; all figures are the sign-off command's.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop VDD / VSS
     - Record
   * - P1
     - the patch on F10's spares
     - the splice found a ring on the transfer start's net, which gained
       two pins with a tap each
     - 
     - 
     - 
     - ``runs/grade1200_metal.rst``
   * - P2
     - P1 with one tap a gained net
     - no wiring fault or rule violation, no cell changed, 40 nets changed
     - 
     - 
     - 
     - ``runs/grade1200_metal.rst``
   * - E1
     - P2, ``--only`` seven checks
     - ``rtl`` failed on the acknowledgement's name, ``slack`` on the clear
       bit's hold into the flag
     - +5.3
     - -40.3 at SS, -38.0 at FF
     - 
     - ``runs/grade1200_metal.rst``
   * - E2
     - P2, ``--only`` seven checks
     - every check run passed
     - +5.3
     - +8.5
     - 
     - ``runs/grade1200_metal.rst``
   * - SO16
     - P2
     - 30 checks passed, ``record`` failed with no row yet
     - +5.3
     - +8.5
     - 1.76% / 2.35%
     - ``runs/grade1200_metal.rst``
   * - SO17
     - P2, with ``--record``
     - SIGNOFF PASS, 30 checks passed, 76.91 mW against the goal of
       84.0 mW
     - +5.3
     - +8.5
     - 1.76% / 2.35%
     - ``runs/grade1200_metal.rst``

SO4 repeated the whole run on the same layout after the testbench gained the
latency check of the issue rules (commit 442bdb8), which changes no input of
the layout. It took 16 minutes on 8 threads and ended as follows.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS spmv_engine: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

2 Decisions
===========

L1-p1 missed by 272 ps because the scan swap replaced the flip-flops that the
crossing exceptions named, so the ring crossings were timed as synchronous
paths. The flow reads the constraints again right after the swap (L1-p2).

L1-r1 left 334 router violations. Along one memory's pin edge the nearest M5
track lay 12 nm inside the macro, and the via patches met its supply pins.
Back-to-back memories 10 nm apart broke the M1 to M3 spacing to their
obstructions. The floorplan now keeps every pin edge clear of the M5 tracks
and parts the pairs by 64 nm, and L1-f1 routed with none.

L2-p1 missed by 1,902 ps on one path only, from ``scan_en`` through the gate
that the stitch puts on ``scan_out[16]``, which the ring clock's output budget
then charged 2.5 ns. That path now has a false path with its reason in the
layout's constraints.

L3 added a copy of each lane's value operand register. The latest paths at
global route moved to ``operand_x`` into M1, so the copy did not shorten the
stage, and the stage spread on L3-f2 was 202 ps against the 141 ps bar (M1
1,068 ps, M2 866 ps). L4 cut the multiplier's array into four 24 by 6
products in M1 and reduced them in M2 with two carry-save adds, which gave
a spread of 51.3 ps on L4-f3.

SO1 failed the gate-level runs from a random start because the testbench
counted a drain beat before the power-up reset had acted. The specification
now states that the outputs are undefined until then, and the testbench
ignores them, so SO2 passed every check. SO2 failed only on two pending rows
under which nothing failed any more.

Synthesis figures, the queue-depth choice and the clock aim are recorded in
the first synthesis record, and the own checks in the checks record.
