==========================================
ECO of release 1.0: the beat error flag
==========================================

1 Change
========

Release 1.1 gives ``STATUS[19]`` the flag ``BEAT_ERROR``, set when the
entry takes a nonzero beat in which an entry above the lowest end-of-block
entry has ``valid`` or ``end_of_block`` high, and cleared only by the core
reset (the interface, Beats that break the entry rules). The change was made
as an ECO on the routed database of release 1.0 (commit 1861785), whose RTL,
testbench, model and scripts stay as they are, so that ``make`` still
rebuilds release 1.0 and ``signoff/spmv_engine.toml`` still signs it off.

The RTL, testbench, model, case and design-description changes are patches
in ``eco/``, which ``make eco-sources`` applies to a copy under
``build/eco``. The patched RTL adds one register in the entry, one bit to the
status holding register in the core and one to its copy in the ring, and
takes bit 19 of the STATUS read from the ring's copy.

Release 1.0 has no spare cells, so a metal-only ECO was not possible. This
is an all-layer ECO with the placement of release 1.0 frozen: new cells go
into room freed from fill, no cell of release 1.0 moves, and the nets whose
pins changed are routed again on every layer they need.


2 Estimate
==========

The estimate below was written before the first ECO layout run (E1), from
the patch that ``eco/patch_netlist.py`` derived from the patched RTL's
synthesis, and the ECO's goals in ``signoff/spmv_engine_eco.toml`` were set
from it. The last column gives what the final ECO layout, E8, holds.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Item
     - Estimate
     - E8
   * - Flip-flops
     - 3 (flag, status bit 30 in the core and in the ring)
     - 3 ``SDFHx1``
   * - Gates from the patch
     - 15 (beat check 5, flag 2, status bits 4, read path 4)
     - 15
   * - Hold and repair buffers
     - up to 8
     - 0
   * - Buffers on far taps of old nets
     - not foreseen
     - 6 ``BUFx2``
   * - Cells added, goal
     - at most 26
     - 24
   * - Cells moved, goal
     - 0
     - 0
   * - Cells removed
     - 1 to 3, the old next-state gates of ``ring_out_frame[19]``
     - 2
   * - Nets rerouted, goal
     - at most 150 (about 62 with changed pins and as many neighbours)
     - 74


3 Method
========

The patch is found from two netlists. ``eco/patch_netlist.py`` simulates the
patched RTL's synthesis and the routed netlist of release 1.0 on 2,048
random words, with every register output, input port and macro output given
the same word in both and ``scan_en`` at 0, and compares every register,
macro and clock-gate input. An input that differs, belongs to a new register
or reads one is changed. Synthesis restructures the whole netlist after a
change, so 4,446 of 13,056 register inputs differed in structure, while only
four differed in function: the three new registers' D and
``ring_out_frame[19]``'s D, which reads the ring's new status bit. The
cones of those four are copied gate by gate, and a net of release 1.0 with
the same word is taken in place of a copy. A net that is 0 or 1 on nearly
every word is never taken, because a rare difference can hide behind it.
Of equal nets the end of the longest buffer chain is taken, which gives
the beat check the nonzero pins after their hold buffers. The sign-off
equivalence check then proves the result against the patched RTL's
synthesis.

``eco/layout.tcl`` runs the patch on release 1.0's routed database, in the
stock flow's environment. The steps are listed below.

1. The new cells are created, the flops as their scan twins, and the old
   next-state gate of ``ring_out_frame[19]`` and its hold buffer, left
   without loads, are removed.
2. Each gate is placed at the mean of its inputs' drivers, and each flop
   beside the gate that drives its D. A flop with no leaf of its clock
   within 15 um of that point (the core status bit) stands by the register
   of release 1.0 that it joins.
3. A new load more than 20 um from the driver of a net of release 1.0 takes
   a buffer beside that driver, so that the old net gains only a stub.
4. Fill is removed in a window round each new cell, and the legalizer places
   the new cells with every other cell locked.
5. Each new flop takes the clock leaf of the nearest flop of its clock root
   and joins the scan chain after the nearest flop of that root that is not
   last in its chain, with the chain report written anew.
6. The constraints are read again, so that the new flops join the crossing
   and port constraints, with release 1.0's extraction for the old nets.
   Repairs may change only new cells and nets.
7. The nets with changed pins lose their wires, and global routing (in its
   incremental mode) and detailed routing route them. Fill is placed again.

The stock final report then extracts the layout and writes the routed
netlist, and the stock GDS step merges it. ``make eco-views`` writes the
ECO's hand-off views into ``build/eco/views``, and ``make eco-checks`` runs
the own checks on the ECO's netlist, database and chains.


4 Runs
======

The ECO layout took under two minutes a run on 8 threads, after release
1.0's database was built. The runs are listed below with what each decided.

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - Run
     - Change and result
     - Added
     - Repairs
   * - E1
     - Release 1.0's written SDC, which lists the registers that existed
       then. The status bit's crossing was timed as a synchronous path
       (-640 ps in the session), the barred ``xp`` cells were used, and the
       ring's flop stood 49 um from a ring clock leaf.
     - 21
     - 3
   * - E2
     - The layout's own SDC and the barred cells. A driver not yet placed
       counted at the origin, so every flop fell back to its neighbour
       register.
     - 23
     - 5
   * - E3
     - Flops placed from their fan-in. Hold repair on placement estimates
       saw 5,738 endpoints of release 1.0 below its 10 ps margin and added
       hold buffers to the new paths that sign-off would not need.
     - 26
     - 8
   * - E4
     - Release 1.0's extraction for the old nets. The constraints were still
       read without the built clock tree, so the port budgets were those of
       ideal clocks and the final report read -88 ps setup.
     - 29
     - 11
   * - E5
     - Constraints read again with the built tree after the patch. No repair
       was needed. Sign-off passed equiv, rtl, slack and frozen but failed
       parasitics on 10 nets, because the new flops' names kept their
       brackets unescaped and DEF read them as bus bits.
     - 18
     - 0
   * - E6, E7
     - Names escaped as the netlist reader stores them. Parasitics, routing
       and frozen passed. The beat check's tap on the entry's ready net hung
       30 um of wire on an ``INVxp33``, the block's worst slew at 317.6 ps
       against 320 ps.
     - 18
     - 0
   * - E8
     - Far taps buffered beside their drivers (section 3, step 3). Worst
       slew 252.9 ps. Whole sign-off run SO6 gave SIGNOFF PASS, and the
       release run R3 rebuilt the same DEF from a fresh clone and passed at
       the release bars.
     - 24
     - 0


5 Frozen layout
===============

The frozen check compares the ECO's DEF with release 1.0's routed DEF and
keeps the pins, the pin order, the outline and the placement. The figures
of SO6 are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - SO6
   * - ``cells_added``
     - 24
   * - ``cells_removed``
     - 2 (``_52327_``, ``hold4327``, listed under the frozen exceptions)
   * - ``cells_resized``
     - 0
   * - ``cells_moved``
     - 0
   * - ``nets_rerouted``
     - 74, of which 64 had changed pins
   * - Fill cells taken out round the new cells and placed again
     - 508 removed, the gaps refilled

The router also rerouted 10 nets whose pins did not change, neighbours of
the new wires. The clock leaves of the three new flops are among the nets
with changed pins, so those three leaf nets were routed again.


6 Timing
========

Timing is the sign-off command's, with its own extraction, before (release
run R1 on layout L5-f4) and after (SO6 on E8).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R1)
     - ECO (SO6)
   * - Setup at SS, func (ps)
     - +54.3
     - +54.3
   * - Hold at FF, both modes (ps)
     - +11.6
     - +11.6
   * - Setup at SS, shift (ps)
     - +916.3
     - +919.2
   * - Port-register skew, clk at SS (ps)
     - 21.2
     - 21.2
   * - Clock skew, clk at SS (ps)
     - 28.7
     - 28.7
   * - Worst slew at SS (ps)
     - 241.1
     - 252.9, on the flag's path to the status word
   * - Timed and excepted endpoints
     - 25,467 and 212
     - 25,479 and 216

The new paths were reported by ``make eco-paths`` with the ECO's extraction.
Their least slacks are given below.

.. list-table::
   :header-rows: 1

   * - Register
     - Setup into D at SS (ps)
     - Hold into D at FF (ps)
     - Hold into SI at FF (ps)
   * - ``entry.beat_error``
     - +251.9
     - +67.4
     - +25.2
   * - ``ring.status_data[30]``
     - +462.6
     - +65.5
     - +20.9
   * - ``ring.status_ring[30]``
     - +914.2
     - +57.2
     - +22.1
   * - ``ring.ring_out_frame[19]``
     - +1,703.6
     - +15.3
     - +19.0


7 Power, drop and wire
======================

Power is on the workload at TT, and the register files count as in the
integration notes (Power), so the power and drop figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R1)
     - ECO (SO6)
   * - Power (mW)
     - 70.82
     - 70.82
   * - Static drop, VDD and VSS
     - 1.73% and 2.06%
     - 1.73% and 2.06%
   * - Wire length (um)
     - 208,865
     - 209,431 (+0.27%)
   * - Vias
     - 373,616
     - 374,017
   * - Placed cells
     - 34,696
     - 34,718
   * - Registers
     - 5,828
     - 5,831


8 Scan
======

Each new flop is a scan flop on a chain of its domain: the flag on core
chain 5, the core status bit on chain 13 and the ring status bit on the ring
chain 16, each placed after a flop beside it. Chains 5 and 13 grow from 356
to 357 flops and the ring chain from 115 to 116, so chains 5 and 13 now
return their pattern inverted. ``make eco-checks`` ran the scan shift
through every chain of the ECO netlist at three seeds and it passed. Scan
coverage loses nothing, since every new flop is on a chain.


9 Reports
=========

Lines from SO6 are given below.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           note: placement: frozen.except allows 2 changes
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS spmv_engine_eco: 30 passed; not applicable: antenna, levels,
   faults, record

The RTL check proves 5,407 of the 5,831 registers' next states and rests
424 compare points on random cycles, as in release 1.0 (the verification
record, Not run). The mutant draw of the patched RTL caught 30 of 30 and 19
of 20 control mutants. Seeds 2 to 4 were also drawn while the testbench was
written. Only seed 4 put a mutant in the new logic, lane 0's valid bit
inverted in the beat check, which the sign-off command proved to change no
output, because lane 0 is never above an end-of-block entry.


10 Not checked
==============

- The patch is found by random simulation, and an input whose change only
  a rare condition reveals would be missed there. Such a miss would fail the
  sign-off equivalence check, which proves the result.
- The goals were set from the estimate before E1, and the six tap buffers
  came in at E8 within the same goal. No limit was changed.
- The ECO's layout was run on the rebuilt release 1.0 database. Its figures
  rest on release 1.0's flow being repeatable, which the release run shows.
- The ECO's clock-gate bench, gate-level runs and coverage ran only as the
  sign-off command runs them.
