==========================================
First whole sign-off of the routed block
==========================================

1 Run
=====

The sign-off command ran every check, in both modes and at every corner,
on the first routed layout of the netlist with the copied value operand
(30,004 cells, queue depth 8, core paths synthesized for 850 ps). The
layout was routed on 8 threads with the scan outputs gated by ``scan_en``
and the routed parasitics read for each corner. The run took 20 minutes.

The verdict line was the following.

.. code-block:: text

   SIGNOFF FAIL spmv_engine (not signed off): 26 passed; failed: gatesim,
   structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Results
=========

Every layout and timing check passed. The main figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func at SS
     - +53.2 ps (``banks[1].bank.adder.a1_subtract`` to A2)
   * - Hold slack, func at FF
     - +12.0 ps
   * - Setup slack, shift at SS
     - +913 ps
   * - Port register skew, ``clk`` at SS
     - 6.9 ps (limit 58.8 ps)
   * - Placed cells, cell area, utilization
     - 34,749, 5,149 um2, 59.4%
   * - Die
     - 161.46 by 84.24 um
   * - Router violations, DRC violations
     - 0, 0 (32,762 markers in rules that stock blocks also break)
   * - Static IR drop, VDD and VSS
     - 1.72% and 2.11% (limit 3%)
   * - Power at TT on the workload
     - 70.6 mW, of which the register files 53.7 mW (an estimate)
   * - Products per cycle, latency
     - 3.352, 12 cycles

The flow's own final report, with the routed parasitics read once for
each corner, gave +12.4 ps of hold at FF, within 0.4 ps of sign-off.

3 Failing checks
================

Three checks failed. The report lines are listed below.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
     fail unread_input: 52 unread inputs not listed under [[allow]]
     what = "unread_input": nz_data[115], nz_data[116], ... and 47 more
   FAIL  gatesim      12 of 24 items passed
     fail synth/test=latency: fails from seed3: BENCH FAIL, after:
     BENCH ERROR 2000 cycle 1 latency: drain beat 0 not expected
   ERROR record       0 of 1 items passed
     error run: runs/signoff.csv has no row for spmv_engine

The 52 unread inputs are the reserved bits 63 to 51 of the four nonzero
entries, which no logic reads. They need an entry under ``[[allow]]`` with
that reason.

Every run of the testbench on the synthesized netlist fails from the third
random start state, and every run on the routed netlist passes from all
four. In the failing runs ``y_valid`` is high at the first edge, before
the assertion of ``rst_n`` has passed the reset synchronizer and reached
the gate on ``y_valid``, so the testbench counts one drain beat too many
(1,025 of 1,024) and every later ``y_last`` is one beat late. The layout
cannot mend this. Either the testbench ignores the outputs until the reset
has reached them, or the outputs must be held low from power-up.

The record check has no row to compare with until a whole run writes
one with ``--record``.

4 Own checks on the same layout
===============================

The reset X check and the scan shift test pass on the routed netlist in
three seeds, so the gated scan outputs read 0 in the functional mode and
shift with their polarity. The stage balance fails, as the table shows.

.. list-table::
   :header-rows: 1

   * - Stage
     - M1
     - M2
     - M3
     - A1
     - A2
     - A3
   * - Worst path at SS (ps)
     - 1,068
     - 866
     - 1,015
     - 1,026
     - 1,060
     - 984

The spread is 202 ps against the 141 ps that the specification allows.
M1 runs from ``operand_x`` through the partial products, and M2 is the
short stage, so the fix is a new cut between M1 and M2 in the multiplier.

5 What follows
==============

Each miss is listed in ``signoff/pending``. The allowed inputs go into the
sign-off configuration, the power-up case goes to the testbench or the
RTL, and the next whole run writes ``runs/signoff.csv``. Placement copied
no register, because no register path was late at any stage.
