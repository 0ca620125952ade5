==============================================
Release 1.3 metal revision: layout and sign-off
==============================================

1 Revision
==========

The metal revision is the 1.3 base with the change request of the
specification, section 20.1, made from the base's spares and metal wiring
alone. ``make metal-layout`` copies the base's routed database into
``build/metal/flow`` and runs ``eco/metal/layout.tcl`` on it, then the
stock final report and GDS steps. The patch is ``eco/metal/patch.txt``: gates
on spare kinds over anchors, each anchor a function of ports and registers.
``eco/metal/map_patch.py`` finds the base's nets of each function by random
simulation of the base's netlist, checks that the RTL change moves exactly
the patch's two endpoints, and simulates the patch against the synthesis of
the patched RTL. ``make signoff-metal`` adds the views, the own checks and
``signoff/spmv_engine_metal.toml``. The function, bench and mutants of the
revision are in the revision's function record.

The step has three sessions. ``eco/metal/layout.tcl`` makes the edits on
the base's database and writes the patched design, with the list of
changed nets: those that lost a pin or are new lose their wiring, and those
of the base that only gained pins keep it. ``eco/metal/route.tcl`` reads
the patched design from DEF into a session of its own, holds every other
net as special wiring, which the router neither routes nor moves, and
routes the changed nets on M2 to M5 alone: a lost or new net whole, a
gained net by a branch from the segment of its kept wiring nearest each
new pin. It writes their wiring as a script. ``eco/metal/splice.tcl``
replays that script onto the patched database, checks the whole layout for
opens and rule violations, and checks that no cell of the base was added,
removed, moved or resized.

The revision's final layout is MR4, on the base's layout S2. Every layout
step used 6 threads.


2 Estimate against result
=========================

The plan's estimate was written before the change was mapped. The result
is MR4's, from the step's own report and sign-off run SO11.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Estimate
     - MR4
   * - Spare gates used, flag
     - 8
     - 8
   * - Spare gates used, REVISION
     - at most 10
     - 4, and the cluster's tie-high cell
   * - Spare flops used
     - 0
     - 0
   * - Nets with changed pins
     - about 40
     - 32
   * - Nets rerouted (sign-off's goal)
     - at most 80
     - 32
   * - Cells added, removed, resized or moved
     - 0
     - 0
   * - Masks made again
     - M1 to M5, V1 to V4
     - M2 to M5, V1 to V4 (section 5)


3 Runs
======

The runs of the metal step are listed below. T1 to T5 ran on the base's
trial layout S0, MR1 and T6 on S1, and MR2, MR3, T7 and MR4 on S2, which equals S1 but for one
clock buffer's threshold. The spare mapping and the anchors were the same in
every run. The count of nets is of those whose wiring above M5 or whose
vias above V4 differ from the base's, read from the two DEF files.

.. list-table::
   :header-rows: 1
   :widths: 8 44 14 34

   * - Run
     - Routing of the changed nets
     - Nets changed above M5
     - Decision
   * - T1
     - Every net with a changed pin routed again, global route held to M5,
       detailed router's top layer M7
     - 7
     - Six anchors already ran on M6 or M7 and lost that wiring, and one
       new route climbed to M6. Rejected.
   * - T2
     - As T1, detailed router's top layer M5
     - about 2,300
     - The router took every net with wiring above M5 anew (2,296 nets,
       14,885 violations after the first pass). Rejected.
   * - T3
     - Nets that only gain a pin keep their wiring; nets that lose a pin
       (tie nets, old next-state nets) routed again; global route held to
       M5 after the edits
     - 1
     - ``nz_data[49]``'s input net (``net499``) was taken anew by the
       incremental global route and climbed to M6.
   * - T4
     - As T3, with the global route held to M5 before the incremental
       route starts
     - 1
     - The same net. Kept as the method.
   * - T5
     - As T4, every other net marked dont_touch, detailed router's top
       layer M5
     - about 2,300
     - The router does not honour dont_touch and again took 2,296 nets
       anew. Stopped.
   * - MR1
     - T4's method on S1
     - 2
     - ``net499`` and ``nz_data[177]``'s input net (``net411``).
   * - T6
     - As MR1, with blockages on V5, M6, V6 and M7 filling every space round
       the base's own shapes over the changed nets' reach (38,859
       blockages)
     - 2,123
     - The router counted the base's wiring against the blockages (15,159
       violations) and rerouted thousands of nets. Rejected.
   * - MR2
     - T4's method on S2
     - 2
     - As MR1. Signed off as SO10.
   * - MR3
     - As MR2, with a cluster's tie-high cell taken only where the patch
       reads it
     - 2
     - The same wiring as MR2 but for the flag cluster's unread tie-high
       net. Signed off with the masks open (SO10 on MR2).
   * - T7
     - A routing session of its own (section 1): every unchanged net held
       as special wiring, the changed nets routed on M2 to M5, the wiring
       replayed onto the patched database; seven runs on S2 while the
       splice was written
     - 0
     - The first run gave each gained net its whole kept wiring as a pin and
       held its cuts as another net's; the router's count of 965 was of
       those pieces, not of its routes. Tap pins then held to the nearest
       segment of the kept wiring, branches cut back where the router drew
       them over it, a point added to the kept segment where a branch meets
       it, the kept cuts held, patches and via pads left out as taps: the
       wiring check's faults fell from 64 to 0 and the rule check's from 5
       to 0.
   * - MR4
     - T7's method as committed, on S2
     - 0
     - The changed nets use M2 to M5 and V1 to V4 alone, and every other
       net keeps its wiring. The revision's layout.

Three different, well-founded ways of routing missed the target of M1 to
M5: routing the changed nets again under M5 in the base's own session (T1,
T2), keeping the wiring of every net that only gains a pin (T3, T4, MR1 to
MR3), and holding the upper layers by blockages (T6). Each failed for one
cause: in the base's session the router loads every net, may move any of
them to make way, and routes anew every net with wiring above its top
layer, and the incremental global route takes a net anew once it gains a
pin. Two input nets that the new flag logic reads, ``nz_data[49]`` and
``nz_data[177]`` after their input and hold buffers, already ran on M6 and
M7 in the base. The fourth way, T7, removes the cause: in a session of its
own only the changed nets are routable, every other net is special wiring,
and a gained net keeps the shapes of its wiring while only its new branch
is routed. The kept wiring is written back as the DEF gives it, with a
point added on a segment where a branch meets it, which changes no shape.
MR4 meets the target (section 5).


4 Spares used
=============

The flag's gates are on cluster 26, 5.5 um from ``entry.beat_error``, and
REVISION's on cluster 28, the ring's cluster, 5.4 um from
``ring.ring_out_frame[0]``. The table gives each gate, its spare and its
distance from the register that it feeds.

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 12

   * - Gate
     - Function
     - Spare
     - Distance (um)
   * - ``end_01``
     - ``e0 | e1``
     - ``spare_26_OR2x2_5``
     - 5.70
   * - ``end_012_n``
     - ``~(e0 | e1 | e2)``
     - ``spare_26_NOR3x1_7``
     - 4.92
   * - ``set_low``
     - ``e0 v1 | (e0 | e1) v2``
     - ``spare_26_AO22x1_8``
     - 6.22
   * - ``valid3_n``
     - ``~v3``
     - ``spare_26_INVx2_11``
     - 5.52
   * - ``set_high``
     - ``(e0 | e1 | e2) v3``
     - ``spare_26_NOR2x1_2``
     - 5.40
   * - ``take``
     - ``nz_valid`` and ready
     - ``spare_26_AND2x2_4``
     - 5.96
   * - ``set_n``
     - the inverse of the qualified set term
     - ``spare_26_OAI21x1_10``
     - 5.45
   * - ``flag_next``
     - next state with the core reset
     - ``spare_26_AOI21x1_9``
     - 5.41
   * - ``address_32_n``
     - ``a35 | a34``
     - ``spare_28_OR2x2_5``
     - 5.94
   * - ``address_10_n``
     - ``~(a33 a32)``
     - ``spare_28_NAND2x1_0``
     - 5.72
   * - ``read_revision``
     - valid read, hop 0, address 0x03
     - ``spare_28_NOR3x1_7``
     - 4.89
   * - ``frame0_next``
     - old next state, or the read with bit 0 from tie-high
     - ``spare_28_AO22x1_8``
     - 5.98

The anchors that the step found are the nets of the old next-state logic:
each input bit after its input and hold buffers, the ``nz_valid`` buffer's
output, the inverted ready register, the flag's inverted output, the
active-high core reset copy at the old next-state gate, and the read
path's decode net for a valid read with hop 0 and address bits 39 to 36 at
0. The spare flop of each cluster is not used, so no scan chain changes.

Six cells of the base are left without loads, in place, with their inputs
connected as before: the flag's old next-state gate (``OA21x2``), its old
set term (``OA211x2``, two ``OA33x2``, an ``OA21x2``) and the inverter of
the flag's output that fed only that gate. Their output nets drive nothing
beyond one another, so they cost leakage and the input capacitance on six
nets of the base, and they may serve a later revision.


5 Nets and masks
================

The step changed the pins of 32 nets: 13 new nets of the patch (the 12
gate outputs and the tie-high net), 15 nets of the base that gained a pin,
whose wiring is kept and gains a branch to each new pin, and 4 that lost a
pin (the two clusters' tie-low nets and the ring's old next-state net
``_30133_``, routed again, and the flag's old next-state net ``_33825_``,
which is left with its driver alone and needs no wire).
The picture ``doc/floorplan_metal.png`` draws the 32 nets as routed over
the placed cells.

The mask list below comes from ``make metal-masks``, which compares the
base's and the revision's GDS files layer by layer by XOR.

.. list-table::
   :header-rows: 1
   :widths: 14 14 20 20

   * - Layer
     - GDS layer
     - Shapes in the XOR
     - XOR area (um2)
   * - M2
     - 20/0
     - 251
     - 0.357
   * - V1
     - 21/0
     - 80
     - 0.026
   * - V2
     - 25/0
     - 96
     - 0.031
   * - M3
     - 30/0
     - 225
     - 1.690
   * - V3
     - 35/0
     - 55
     - 0.024
   * - M4
     - 40/0
     - 117
     - 1.476
   * - V4
     - 45/0
     - 21
     - 0.012
   * - M5
     - 50/0
     - 24
     - 0.804

Every other layer of the 40 in the two files, M1, the cell and implant
layers, V0, V5 to V9, M6 to M9, is the same. The masks to make again are
therefore M2 to M5 and V1 to V4, the target. ``make metal-mask-check``,
which holds the list to M1 to M5 and V1 to V4, passes on MR4; on MR3 it
failed on V5, M6, V6 and M7, which ``net499`` and ``net411`` gained when
they were routed in the base's session.


6 Timing of the changed nets
============================

``make metal-paths`` times the worst path through each of the 32 nets on
the base and on the revision, setup at SS and hold at FF in both modes. The
table gives the nets of the new paths' ends and their worst neighbours.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 14 14 18

   * - Net
     - Base, SS setup
     - MR4, SS setup
     - Base, FF hold
     - MR4, FF hold
     - Worst end on MR4
   * - ``net499`` (``nz_data[49]``)
     - +136.6
     - +213.9
     - +27.1
     - +34.5
     - ``entry.beat_error``
   * - ``net411`` (``nz_data[177]``)
     - +159.1
     - +227.0
     - +30.1
     - +36.6
     - ``entry.beat_error``
   * - ``net355`` (``nz_data[114]``)
     - +114.8
     - +232.7
     - +28.1
     - +35.9
     - ``entry.beat_error``
   * - ``net471`` (``nz_data[242]``)
     - +173.4
     - +229.6
     - +35.9
     - +32.0
     - ``entry.entry_data[203]``
   * - ``net543`` (``nz_valid``)
     - +228.8
     - +223.4
     - +32.3
     - +17.0
     - ``entry.skid_full``
   * - ``metal_take``
     - new
     - +309.0
     - new
     - +17.0
     - ``entry.beat_error``
   * - ``metal_flag_next``
     - new
     - +213.9
     - new
     - +17.0
     - ``entry.beat_error``
   * - ``_09664_`` (core reset copy)
     - +109.9
     - +97.1
     - +80.7
     - +52.1
     - ``x_ready``
   * - ``_05733_`` (flag, inverted)
     - +624.3
     - +605.4
     - +43.2
     - +49.5
     - ``ring.status_data[30]``
   * - ``_30119_`` (read decode)
     - +1,666.9
     - +1,632.1
     - +60.5
     - +52.1
     - ``ring.ring_out_frame[0]``
   * - ``metal_frame0_next``
     - new
     - +1,632.1
     - new
     - +40.9
     - ``ring.ring_out_frame[0]``

Slack is in ps, from the flow's extraction with sign-off's constraints. The
flag's new path from the fabric takes its worst setup slack of +213.9 ps at
``entry.beat_error``, against the plan's 75 ps of margin, and its hold at FF
is +17.0 ps from ``nz_valid`` through the new ``take`` gate, 15 ps less than
the base's worst path through ``nz_valid``. The REVISION leg keeps over
1.6 ns of setup on the ring clock and +40.9 ps of hold. In the shift mode
every changed net keeps at least +6,632 ps of setup and +17.0 ps of hold.
The flag's old next-state net (``_33825_``) drives nothing on MR4, and the
tie nets carry no timed path. MR3's figures were within 4 ps of these
(+210.0 ps setup and +16.2 ps hold on the flag's path).


7 Sign-off
==========

The whole sign-off run SO11, ``make signoff-metal SIGNOFF_FLAGS=--record``
(which runs ``signoff run signoff/spmv_engine_metal.toml --record``), on
MR4 passed 29 checks and left one open: SIGNOFF OPEN. The frozen check found
the base layers, pins, pin order, outline and the layers V5, V6, V7, V8, M6,
M7, M8 and M9 unchanged (12 of 12 items, 0 changes each). The goals passed
on cells removed, resized and moved (0), nets rerouted (32 of 80), period
and power (81.4 mW), and left open cells added, which sign-off gives as 1
although both DEF files hold the same 79,499 components with the same
masters and places and the step's own compare of every cell's master, place
and orientation finds no change. The one counted is the ring cluster's
tie-high spare, which had no net in the base and carries REVISION's bit 0
now. It stands in ``signoff/pending`` as a fault of the command (a row whose
reason starts with 'tool:'). It was tried again on MR4 and gave the same
figure.

The earlier run SO10 on MR2 failed the frozen layers V5, M6, V6 and M7 on
``net411`` and ``net499`` and gave 2 cells added, the tie-high spares of
clusters 26 and 28; the step had given cluster 26's a net that nothing
read, which MR3 and MR4 leave out.

In SO11 the equivalence check proved every register of MR4's final netlist
equal to the synthesis of the patched RTL, and the RTL check proved 5,436 of
5,867 registers' next states and every output, clock, reset and macro input,
so it rests 431 of 18,878 compare points on random runs (330 in SO10, which
ran alone on the machine; SO11 ran beside a release run). Setup slack is
+107.6 ps at SS, hold +13.6 ps at FF, shift +775.4 ps, port-register skew
22.8 ps, and the static drop 1.98% on VDD and 2.33% on VSS. ``make
metal-views`` passed 68 of 68 view checks, and the abstract equals the
base's byte for byte. The scan shift of ``make metal-checks`` passed at
three seeds with the base's chains.
