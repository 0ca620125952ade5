==============================================
Release 1.7: metal revision of release 1.6
==============================================

1 Revision
==========

Release 1.7 is release 1.6 with the ring's clear of ``BEAT_ERROR`` and
``REVISION`` 2 (the specification, section 24), made from the spares and
metal wiring of release 1.6's routed layout F10. ``make
grade1200-metal-layout`` copies F10's database into ``build/grade1200_metal/flow``
and runs the 1.3 revision's three sessions on it with the revision's own
edit step, ``grade1200/metal/layout.tcl``: the edits, the changed nets routed
on M2 to M5 in a session of their own (``eco/metal/route.tcl``), and their
wiring spliced back and checked (``eco/metal/splice.tcl``). The patch is
``grade1200/metal/patch.txt``. ``grade1200/metal/map_revision.py`` finds its
anchors by random simulation of F10's netlist and compares every register
input of the patched netlist with the synthesis of the revision's RTL.
Every layout step used 6 threads.

The revision's layouts are P1 and P2, both on F10, and its working sign-off
run is SO16. E1 and E2 are partial sign-off runs on P2 (``--only``), made to
judge the step before the views and bench were ready.


2 Runs
======

The runs and what each decided are given below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Result
     - Decision
   * - Map
     - 19 anchors, each one net or a net and its buffered copy; the RTL
       moves 24 register inputs (the flag, ``STATUS`` bits 0, 1 and 18,
       the request, the 16 bits of ``settings_data``, the two new registers
       and the acknowledgement's synchronizer); the patched netlist equals
       the revision's synthesis at all 7,210 compared register inputs on
       2,048 random states
     - The patch as written. Three planted faults each failed the compare
       (bit 1's tie move left out, ``sent_next`` on the inverted start, the
       flag's clear input tied low).
   * - P1
     - Edits and routing complete; the splice found one fault, a ring on
       ``_32845_`` (the transfer start) on M3 at (150.777, 70.524) um. The
       net gained two pins in clusters 28 and 17, and each branch met a
       different segment of its kept wiring, which the kept wiring already
       joins.
     - A net that gains two or more pins takes one tap, the segment with
       the least distance summed over its new pins (``METAL_SINGLE_TAP``).
       The 1.3 revision does not set it, so its step is unchanged.
   * - P2
     - 13 spare gates, 40 changed nets, 36 with wiring from the routing
       step (the other four lost every load or have none); no wiring fault,
       no rule violation after the splice, no cell added, removed, moved or
       resized
     - The revision's layout
   * - E1
     - ``frozen``, ``equiv``, ``structure`` and ``crossings`` passed;
       ``rtl`` failed on 33 registers, with ``status_request_seen`` left
       without a partner; ``slack`` failed on one hold path, the clear bit
       into ``entry.beat_error``, -40.3 ps at SS and -38.0 ps at FF
     - The RTL no longer names the synchronizer's input
       ``status_acknowledge``, a name that the check paired with the
       freed flop. The clear bit's crossing is bounded as ``settings_data``'s
       is, in ``constraints/beat_clear.sdc``, which the revision's mode files
       add.
   * - E2
     - ``frozen``, ``slack``, ``rtl``, ``constrained``, ``exceptions`` and
       ``sdc`` passed; figures cells added, removed, resized and moved 0,
       nets rerouted 40, setup +5.3 ps at SS, hold +8.5 ps at FF
     - The full run
   * - SO16
     - Every check passed but ``record``, which had no row for the new
       configuration yet (30 passed)
     - The run with ``--record``
   * - SO17
     - SIGNOFF PASS, 30 checks, with ``--record``
     - The revision's working sign-off run; the release run comes next


3 Changed nets, spares and scan
===============================

The metal step's report (``build/grade1200_metal/flow/metal_report.txt``)
lists the 13 spare gates, each in the cluster nearest the register that
the patch names, and the 40 nets whose pins changed.

============================  =====  ===================================================
Kind                          Count  Nets
============================  =====  ===================================================
New, a spare gate's output    13     ``metal_pending_any`` to ``metal_flag_kept``
Gained pins, wiring kept      17     The anchors: send and fetch inverses, the start and
                                     one inverse copy, the ring reset, the write decode's
                                     four nets, frame bits 33, 32 and 19, the spare flop's
                                     output, the clear bit's buffered copy,
                                     ``status_request_seen``, the take and the flag's
                                     inverse
Lost pins, routed anew        8      The two clusters' tie nets, the old OR of send and
                                     fetch, the old next states of the acknowledgement and
                                     its synchronizer, the flag net, and the two
                                     ``REVISION`` value ties' nets
``REVISION`` unused ties      2      Bits 0 and 1, each gaining its one load
============================  =====  ===================================================

Cluster 28 gives ``pending_any``, ``address_19``, ``address_n``,
``clear_write``, ``pending_kept``, ``pending_next_n``, ``sent_next`` and
``seen``, cluster 17 ``write_here_n``, ``pending_next``, ``sent_kept``,
``clear`` and ``flag_kept``. Each gate lies 3.0 to 7.9 um from the register
that the patch names. The spare flop that holds ``clear_pending`` is
``spare_28_SDFHx1_13``, position 42 of the ring's chain (chain 16, 117
flops), between ``ring.status_ring[10]`` and ``ring.count_ring[11]``. Its
chain, clock (``clknet_leaf_2_ring_clk``) and scan enable are release 1.6's,
and only its data input moved, from the cluster's tie to ``pending_next``.
The flop that holds ``settings_clear`` is release 1.6's
``ring.status_acknowledge`` (position 56 of the same chain). Its output still
drives the hold buffer into ``ring.status_ring[16]``'s scan input, whose
output the clear's two gates now also read as the nearest net of the
function, and the old inverter, whose only load, the old next-state gate,
now drives nothing. The
ring chain keeps 117 flops and its inversions, and the floorplan check on
P2 gives chains of 358 and 359 flops and 117, as on F10.


4 Estimate against result
=========================

The estimate (the specification, section 24.5) was written before the
metal step ran. The result is P2's, from the step's own report, sign-off
run SO17 and the paths check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Estimate
     - P2
   * - Spare gates used
     - 13, 8 in cluster 28 and 5 in cluster 17
     - 13, 8 and 5
   * - Spare flops used
     - 1, and the freed flop
     - 1, and the freed flop
   * - Nets with changed pins
     - About 40 (13 new, about 17 gained, about 8 lost, 2 tie nets)
     - 40 (13, 17, 8 and 2)
   * - Nets rerouted (goal at most 50)
     - At most 50
     - 40
   * - New wire
     - About 150 um
     - 220 um: the 40 nets hold 338.5 um against 118.1 um in F10
       (``make grade1200-metal-wire``, segments only)
   * - Setup slack of the new core path at SS
     - About +500 ps
     - The path through ``metal_clear`` and ``metal_flag_kept`` is bounded
       by the crossing's 833 ps and arrives at 353.7 ps
   * - Hold slack of the new paths at FF
     - Above 0
     - At least +23.4 ps (``_05728_`` into the acknowledgement's
       synchronizer) and +29.1 ps on a new gate (``metal_sent_next``)
   * - Cells that gain their first net, and sign-off's cells added
     - None, so 0
     - None; sign-off counted 0

The new wire is half as much again as the estimate, because the gained
nets of frame bits 33, 32 and 19 and of the write decode run from the ring's
input buffers near the north edge to cluster 17, 7 um east of the
transfer logic.


5 Figures before and after
==========================

Release 1.6's figures are SO15's (the release 1.6 record), the revision's
SO17's, both on this configuration's limits.

=====================================  ==============  ==============
Figure                                 F10 (SO15)      P2 (SO17)
=====================================  ==============  ==============
Setup slack, functional mode at SS     +7.2 ps         +5.3 ps
Hold slack, functional mode at FF      +8.5 ps         +8.5 ps
Setup slack, shift mode at SS          +603.3 ps       +603.0 ps
Port-register skew                     19.9 ps         19.9 ps
Power on the workload at TT            76.91 mW        76.91 mW
Static drop, VDD and VSS               1.76%, 2.35%    1.76%, 2.35%
Wire                                   222,862 um      223,085 um
Placed cells                           40,478          40,478
=====================================  ==============  ==============

The worst setup path is the same in both, ``y_ready`` into
``readout.y_data[91]``, with the same cells and delays. The port budget
counts from the register nearest the mean clock arrival, which sign-off
took 2.0 ps later on P2 (a lane 3 multiplier register against a lane 1
operand register on F10), so the path's slack moved by that much. No
changed net lies on it. The paths check (``make grade1200-metal-paths``)
gives every changed net's worst slack before and after in both modes, at
SS and FF; every one is positive.


6 Masks
=======

``make grade1200-metal-masks`` compares the GDS of P2 with F10's layer by
layer (``build/grade1200_metal/masks.txt``), and ``make
grade1200-metal-mask-check`` holds the list to M1 to M5 and V1 to V4.

=======  ==============  =================
Layer    XOR shapes      XOR area (um2)
=======  ==============  =================
M2       265             0.491
V1       83              0.027
M3       262             1.669
V2       108             0.035
V3       65              0.028
M4       148             1.821
V4       32              0.018
M5       48              1.582
=======  ==============  =================

M1, V0 and every base layer are unchanged, and V5 to M9 too, so only the
masks of M2 to M5 and V1 to V4 are made again. Sign-off's frozen check on
SO17 passed with base layers, pins, pin order, outline and V5 to M9 equal to
F10's, and the step's own compare found no cell added, removed, moved or
resized among F10's 83,491 cells, fill included.


7 Hand-off netlist equivalence
==============================

The view checks of ``make grade1200-metal-views`` pass 67 of 68. The one
that fails is the equivalence tool's proof of the hand-off netlist against
the revision's RTL, which ends with no answer: it finds no relation between
the two designs' registers. The same proof holds for every other release,
and for the revision's synthesis against its RTL (``make
grade1200-metal-equivalence``, equivalent). Six attempts gave no answer:

- the project's job as for every release (registers free, the synthesis
  stages as hints);
- the same without the hints;
- registers compared after both resets are held for four cycles;
- the same, with registers that no reset sets chosen after the reset, as
  the tool's last message suggests;
- the hand-off netlist against the revision's synthesis netlist in place of
  the RTL;
- a copy of the hand-off netlist with the two flops that the revision
  reused renamed to their RTL names.

No run found a state in which the designs differ. The stand-ins are
sign-off's ``equiv`` check, which proves P2's netlist equal to the
revision's synthesis register by register (SO17), the equivalence tool's
proof of that synthesis against the RTL, sign-off's ``rtl`` check on P2
(331 of 18,896 compare points on random runs), and the map's compare of
every register input. The proof is an open item.


8 Sign-off
==========

SO17 on P2 gave SIGNOFF PASS with 30 checks passed and antenna, levels,
faults and record not applicable. The lines below are from its report.

::

  PASS  frozen       12 of 12 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 331 of 18896 compare points rest on 20000 random cycles
  PASS  slack        42 of 42 items passed
  PASS  crossings    8 of 8 items passed
  PASS  mutants      2 of 2 items passed
          note: all: 96.7% by the design's own bench alone, which is what binds at a release
          note: control: 95.0% by the design's own bench alone, which is what binds at a release
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS spmv_engine_1200mhz_metal: 30 passed; not applicable: antenna, levels, faults, record

The sign-off command's mutant draw put no mutant in the revision's new logic
(the survivor is release 1.0's ``readout.push`` stuck at 1, as in earlier
releases). The revision's own mutants are run by ``make
grade1200-metal-mutants``: each of the fifteen is caught by at least one
run of the bench, and the copy without a mutant passes every run. SO16 and
SO17 ran the bench with a bound of 8 ring cycles in ``test=clear_status_lag``,
the bench's bound in commit b7939ab and every commit after it. It is tighter
than the interface's 9 ring cycles, which allow for synchronizers that
resolve one cycle late, as the RTL's never do.


9 Weak points
=============

- The hand-off netlist's proof has no answer (section 7).
- The worst setup slack fell from +7.2 to +5.3 ps with the port budget's
  reference register, not with a path that changed.
- The bench's test of a beat at the take edge finds the take edge from the
  count that the clear carries, at one fixed offset from the beat; a
  change of the entry's pipeline would move that reference.
