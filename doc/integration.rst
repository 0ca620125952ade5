=====================================
Ucluelet-SpMV engine integration
=====================================


1 Block
=======

``spmv_engine`` is handed to chip integration as one hardened ASAP7 block
with its long edge south. The chip carries 64 copies, one for each HBM3
pseudo-channel. ``make views`` writes every view from the routed database
into ``build/views`` and then checks them against the layout and against
each other. The small text views are also kept in the repository under
``views/``, and sign-off requires them to equal the ones just built. The
views are listed below.

==================================  =====================================================  =========
File                                Contents                                               Kept
==================================  =====================================================  =========
``spmv_engine.gds``                 Layout, with the register files as empty cells          no
``spmv_engine.lef``                 Abstract, signal pins on M5 and supply pins on M9      yes
``spmv_engine_func_SS.lib``         Timing model of the functional mode at SS              yes
``spmv_engine_func_FF.lib``         Timing model of the functional mode at FF              yes
``spmv_engine_shift_SS.lib``        Timing model of the scan shift mode at SS              yes
``spmv_engine_shift_FF.lib``        Timing model of the scan shift mode at FF              yes
``spmv_engine.v``                   Netlist with scan, without taps, fill and decap        no
``spmv_engine.spef``                Parasitics extracted from the routed layout            no
``spmv_engine_func_SS.sdc``         Stand-alone constraints, functional mode at SS         yes
``spmv_engine_func_FF.sdc``         Stand-alone constraints, functional mode at FF         yes
``spmv_engine_shift_SS.sdc``        Stand-alone constraints, scan shift mode at SS         yes
``spmv_engine_shift_FF.sdc``        Stand-alone constraints, scan shift mode at FF         yes
``spmv_engine.pins``                Pin order, each pin with its edge and centre           yes
``spmv_engine_arcs.txt``            Timing arcs of every port in each model                yes
==================================  =====================================================  =========

Each kept file says in its header that it is generated and by which
script, and holds no date or path, so that two builds from one database give
the same file. The netlist was proved equal to the RTL with ``scan_en`` held
at 0. The SPEF read with that netlist leaves no loaded net without
parasitics (the only drivers without them are 40 full-adder carry outputs
that drive nothing). The measured figures are collected in section 10,
each with the run that gave it.

Release 1.1 is the same block with the beat error flag added by an ECO
(the interface, Beats that break the entry rules). ``make eco-views`` writes
its views into ``build/eco/views`` in the same way, and the kept ones are in
``views_eco/``. Its abstract, pin order and arc table equal release 1.0's,
so the chip's floorplan and routing need no change. Its timing models and
stand-alone constraints differ only because the three new flops move the
mean clock arrival (208.207 against 208.192 ps at SS) and with it the
register that the budgets are measured from, which changes each port delay
by 0.61 ps at most. No run record holds these three figures. Its
netlist was proved equal to the patched RTL with ``scan_en`` held at 0,
and its view checks passed 68 of 68.

Release 1.2 is a 1 GHz grade of release 1.1's function with a layout of its
own, described in section 11. Release 1.3 is that function laid out again
with spare cells, and a metal revision of it, described in section 12.
Release 1.4 is the metal revision's function in RTL, with the register
files' clocks gated, laid out as the 1.3 base is, described in section 13.
Release 1.5 is release 1.4 at a conflict-queue depth of 3 in a smaller
outline of its own, described in section 14. Release 1.6 is release 1.4's
function at 833 ps in release 1.1's outline and pins, the 1,200 MHz grade,
described in section 15. Release 1.7 is release 1.6 with a ring clear of the
beat error flag, made in metal alone, described in section 16. The releases
and their views are listed below.

=======  =====================================  ========  ========================  ===================
Release  Function                               ``clk``   Views built by            Kept views
=======  =====================================  ========  ========================  ===================
1.0      Frozen RTL                             1,176 ps  ``make views``            ``views/``
1.1      1.0 with the beat error flag (ECO)     1,176 ps  ``make eco-views``        ``views_eco/``
1.2      1.1, laid out anew                     1,000 ps  ``make grade-views``      ``views_1ghz/``
1.3      1.2 with spare cells (base)            1,000 ps  ``make spares-views``     ``views_spares/``
1.3      Base with metal revision 1             1,000 ps  ``make metal-views``      ``views_metal/``
1.4      Revision 1's function, gated memories  1,000 ps  ``make lowpower-views``   ``views_lowpower/``
1.5      1.4 at queue depth 3, smaller outline  1,000 ps  ``make compact-views``    ``views_compact/``
1.6      1.4 at 1,200 MHz                       833 ps    ``make grade1200-views``  ``views_1200mhz/``
1.7      1.6 with the clear, metal revision     833 ps    ``make grade1200-metal-   ``views_1200mhz_
                                                          views``                   metal/``
=======  =====================================  ========  ========================  ===================


2 Placement and pins
====================

The 455 fabric pins lie on the south edge in the fabric's order, west to
east, with bit 0 first in each bus. The nonzero pins take the west half and
the x and drain pins the east half, as the Ucluelet-SpMV engine specification
gives in its Floorplan section. The clocks, resets, ring and scan pins lie on
the north edge. Every signal pin is one M5 shape on the die edge. The block
routes its signals on M1 to M7 and uses M8 and M9 for its power mesh only.

The pin order is given twice. ``flow/pin_order.txt`` is the floorplan's list
of edge, index, layer and port, and ``spmv_engine.pins`` is written from the
routed layout with the die and the centre of each pin in um. The fabric
neighbour must keep the same order. Data and valid inputs go into a register
through one buffer, and each output leaves a register through at most one
gate, as the port budgets in section 7 assume. ``y_ready`` is the exception
among inputs, since it enables the two-entry output buffer beside the ``y``
pins.

The abstract obstructs M1 to M9 over the whole die, except a clearance of the
layer's minimum spacing around each pin shape (24 nm on M5, 40 nm on M9).
The chip reaches the M5 pins from outside the die edge and the M9 supply
straps from above, and nothing above M9 is obstructed. Bits 51 to 63 of each
nonzero entry (``nz_data[63:51]``, ``[127:115]``, ``[191:179]`` and
``[255:243]``) are reserved and read by nothing inside. Their 52 pins exist in
the abstract and the GDS, but the GDS has no metal under their pin shapes, so
the chip's LVS sees them as ports without a net.


3 Power
=======

The supply pins ``VDD`` and ``VSS`` are the M9 straps, 1.4 um wide and
repeated every 4.8 um for each rail, 33 of each. The block must be placed on
the chip's bump grid so that the 16 um pads fall at (20 + 40i, 20 + 40j) um
from the block's origin, with ``VDD`` where i + j is even. That gives four
pads for each rail.

Drops add from level to level, so the chip's bumps and package take what is
left of the 3% supply budget after the block's own static drop (section 10).
The specification puts each register file at an estimate of 2 mW, since
the register files have no power view of their own. The sign-off power run
counts more than that. It takes each register file at the figure of its
timing library on the workload, 4.72 mW (4.58 mW internal and 0.13 mW
leakage), and adds the 2 mW estimate on top, so each stands at 6.72 mW and
the eight at 53.7 mW of the block's 70.8 mW. The drop figures of section 10
rest on these currents, so they count about 4.7 mW a register file more than
the specification's estimate.


4 Clocks and resets
===================

The two clocks are given below. Their insertion delays and skews are in
section 10. Insertion delay is from the clock pin to the register clock
pins, and the chip's clock tree should balance against the mean.

============  ========  ============  ==========================
Clock         Period    Shift period  Setup and hold uncertainty
============  ========  ============  ==========================
``clk``       1.176 ns  10 ns         35 and 8 ps
``ring_clk``  5 ns      10 ns         150 and 8 ps
============  ========  ============  ==========================

Release 1.2 runs ``clk`` at 1 ns with the same uncertainties (section 11).
The two clocks are asynchronous to each other, and every crossing inside the
block is a held request through a two-flop synchronizer.

``rst_n`` and ``ring_rst_n`` may fall at any time, and any low pulse is
caught while the domain's clock runs. Each is retimed by three flip-flops, so
assertion and release take effect on clock edges. At power-up both must be
held low, and every output is undefined until the third edge of its clock
after the pin first fell. ``ring_clk`` must run while ``rst_n`` is low, and
``rst_n`` must not rise before the ring reset has acted, as the interface's
Resets section gives. The core reset is released at the third edge after
``rst_n`` rises. Counted from that edge, the first x beat can be taken at the
second edge and the first nonzero beat at the 130th, because the core first
clears the sum memories. The edges are given in the interface's Resets section.


5 Timing models
===============

The block comes with one Liberty model for each mode and corner. Each is
written in a session with only that corner loaded, so that the fast model
keeps the fast clock-to-output. The mode's constraints are read without
their driving cells, so that every arc and the mean register arrival count
from a clock pin that the chip drives. The models differ as below.

=========  ============  ===================================================================
Mode       ``scan_en``   Arcs of this mode alone
=========  ============  ===================================================================
func       0             None, since ``scan_out`` is gated to 0
shift      1             Clock-to-output from ``clk`` to ``scan_out[15:0]`` and from
                         ``ring_clk`` to ``scan_out[16]``
=========  ============  ===================================================================

The arcs of the port groups are the same in both modes otherwise, as given
below. ``spmv_engine_arcs.txt`` lists them port by port. Setup and hold arcs
to a scan flip-flop's data and scan inputs stay in both models, because
holding ``scan_en`` removes no check at a flip-flop.

===========================================  ======================================
Ports                                        Arcs
===========================================  ======================================
``nz_*``, ``x_*``, ``y_ready`` inputs        Setup and hold to ``clk``
``nz_ready``, ``x_ready``, ``y_*`` outputs   Clock-to-output from ``clk``
``ring_in_*``                                Setup and hold to ``ring_clk``
``ring_out_*``                               Clock-to-output from ``ring_clk``
``scan_in[15:0]``, ``scan_in[16]``           Setup and hold to ``clk``, ``ring_clk``
``rst_n``, ``ring_rst_n``                    Setup to ``clk``, ``ring_clk``, no hold
Reserved ``nz_data`` bits, ``scan_en``       None
``clk``, ``ring_clk``                        Pulse width, period, tree paths
===========================================  ======================================

``scan_en`` is held by case analysis in both models, so neither times it.
It must settle before the first shift edge and stay until the last one, with
both clocks slowed for shift. The clock pins also carry the shortest and
longest clock path inside the block, for a chip that times with ideal
clocks. With propagated clocks every arc already
counts from the clock pin. The cell area in the models (7,405 um2) is the
cells' area, and the abstract gives the outline. The register files have a
typical view only, and their timing inside the block is derated by 10%.


6 Stand-alone constraints
=========================

The SDCs time the block's netlist with its SPEF, one mode and corner each.
They read no other file and call no procedure of the sign-off
installation, so they load in any timer that reads SDC. Units are ps and
fF. They hold the clocks, uncertainties, case
analysis, derates, drivers, loads and port delays of the mode's own
constraints, and every exception with its written reason.

Each port delay counts from the clock edge at the block's clock pin. It is
the port's budget plus the clock arrival at a reference register, the one
closest to the mean arrival of all registers, and output delays subtract
that arrival. Maximum delays take the late arrival and minimum delays the
early one, as sign-off does. The reference register and its early and late
arrival stand in each file's header. Inputs are driven by
``BUFx2_ASAP7_75t_R``, as in sign-off. In OpenSTA the SDCs give the same
worst slack as the project's own constraints, within 1 ps, on input and
output paths at both corners and in both modes. A timer that takes the
other arrival for output delays will read the output paths differently.


7 Port budgets
==============

The budgets outside the block are given below. They count from the mean
clock arrival at the block's registers, and are met at both corners.

==========================  ==============  ==============  ===========
Ports                       Input delay     Output delay    Load
==========================  ==============  ==============  ===========
``nz_*``, ``x_*``, ``y_*``  470 ps          470 ps          5 fF
``ring_in_*``               2.5 ns                          10 fF
``ring_out_*``                              2.5 ns          10 fF
``scan_*`` (shift mode)     2.5 ns          2.5 ns          5 fF
``scan_*`` (func mode)      470 ps          470 ps          5 fF
==========================  ==============  ==============  ===========

Inputs are driven by ``BUFx2_ASAP7_75t_R`` in the analysis. The minimum
outside delay is 0 on every port.

The models were checked against these budgets as a chip would load them.
Each model is one instance in a top that wires its ports out, with ideal and
propagated clocks at its clock pins, and every outside register is clocked
at the mean register arrival M of section 10. Each input is driven by
``BUFx2_ASAP7_75t_R`` with delay D, and its setup arc S and hold arc H are
read at that buffer's slew. With period T, setup uncertainty U and budget B,
and C an output's clock-to-output, the checks are the following.

* ``S + M + B + D <= T - U`` for an input's setup
* ``C - M + B <= T - U`` for an output's setup
* ``H + 8 ps <= M + D`` for an input's hold, with 0 ps outside
* ``M + 8 ps <= C`` for an output's hold, with C the shortest clock-to-output

The arcs in the models do not include the uncertainty, which the timer adds.
Every timed port of every model met all four (section 10).


8 Scan
======

The block has 17 scan chains. Chains 0 to 15 run on ``clk`` with 356 or 357
flip-flops each, and chain 16 runs on ``ring_clk`` with 115. The
synchronizers' flip-flops are on no chain. ``scan_en`` selects shift on every
scan flip-flop and opens every clock gate. Each scan flip-flop drives its
successor from its inverted output, so a chain inverts its data once for
each flip-flop. Each ``scan_out`` is the last flip-flop's output gated by
``scan_en``, so it reads 0 in the functional mode. ``scan_en`` must be 0 in
the functional mode, where it is held by case analysis. The chip times shift
with the shift models and SDCs.


9 Register files
================

The GDS holds the eight register files as instances of an empty cell named
``fakeregfile_128x64``. The chip must merge the register files' layout into
that cell by its name, and then run DRC and LVS on the merged layout, because
the block's DRC and LVS saw the register files only as abstracts. Their pins
are all on the left edge on M4, as the register file's abstract gives them.


10 Figures
==========

The figures below were measured on the layout of run L5-f4, with the
sign-off run SO5 for power and drop and the own checks and ``make views``
for the rest. The own checks are the checks that the project writes itself
(the scripts under ``scripts/`` that ``make checks`` runs, such as the clock
report and the memory clock check, and make targets such as the floorplan
check), as against the checks of the sign-off command. The release run R1 rebuilt the same layout from a fresh clone
and gave the same figures. The register files' figures rest on their typical-only timing
view and a power estimate, so they are estimates. The figures of releases
1.2 to 1.6 are given in sections 11 to 15.

==================================================  =====================================  ======
Figure                                              Value                                  Run
==================================================  =====================================  ======
Outline                                             162.27 by 84.24 um                     L5-f4
Signal pins on M5, south and north                  455 and 137                            L5-f4
Power at TT on the workload, all counted            70.8 mW                                SO5
Register files in it, eight at 4.72 + 2 mW          53.7 mW                                SO5
Static drop inside the block, ``VDD``               1.73% of the supply                    SO5
Static drop inside the block, ``VSS``               2.06% of the supply                    SO5
``clk`` insertion at SS, min, mean and max          220, 227 and 250 ps                    L5-f4
``clk`` insertion at FF, min, mean and max          124, 130 and 147 ps                    L5-f4
``clk`` skew at SS and FF                           29.3 and 23.3 ps                       L5-f4
``ring_clk`` insertion at SS and FF                 76 to 78 and 42 to 45 ps               L5-f4
``ring_clk`` skew at SS and FF                      2.5 and 2.6 ps                         L5-f4
Register files' ``clk`` insertion at SS and FF      224 to 243 and 133 to 140 ps           L5-f4
Mean register arrival M of ``clk``, SS and FF       193.6 and 113.2 ps                     L5-f4
Mean register arrival M of ``ring_clk``, SS and FF  52.6 and 32.1 ps                       L5-f4
Fabric setup slack through the func SS model        156.8 ps (``x_ready``)                 L5-f4
Fabric hold slack through the func FF model         24.2 ps (``nz_data[203]``)             L5-f4
Ring hold slack through the func FF model           19.1 ps (``ring_in_frame[22]``)        L5-f4
Scan hold slack through the shift FF model          16.9 ps (``scan_in[16]``)              L5-f4
Scan setup slack through the shift SS model         7,176 ps (``scan_out[16]``)            L5-f4
==================================================  =====================================  ======

The run records hold the ``clk`` insertion limits, the register files'
insertion and the fabric setup, fabric hold and scan hold slacks through the
models (R1 in ``runs/release.rst``, sections 3 and 4). No run record holds
the other figures of the table (the mean insertions, the ``ring_clk``
figures, the mean register arrivals M, the ring hold slack and the scan
setup slack), which ``make views`` and the clock report gave on L5-f4.

Insertion delays are late arrivals with the clock pin driven by
``BUFx2_ASAP7_75t_R``, as sign-off drives it. M is the mean register arrival
that the models count from, midway between early and late, with nothing
driving the clock pin. Slack through a model is the least margin left in
the inequalities of section 7.


11 The 1 GHz grade
==================

Release 1.2 is release 1.1's function clocked at 1,000 ps at SS (0.63 V,
100 C), with 35 ps setup and 8 ps hold uncertainty. Its RTL is release 1.1's
with the ECO's patch, and its ports, outline (162.27 by 84.24 um), pin
positions, pin order and macro places are release 1.1's, so it takes release
1.1's place on the chip with no change to the floorplan or the fabric's
routing. The grade's sign-off compares its pins, pin order and outline with
release 1.1's routed DEF. Placement, cell sizes, thresholds and the clock
tree are new. Every figure of release 1.2 below was measured on its layout
run G1. The release run R7 rebuilt G1 byte for byte from a fresh clone and
signed it off at the release bars (the release record), that is, in the
sign-off command's ``--release`` mode, in which nothing may stand open and
the pending list excuses no failure.

11.1 Views
----------

``make grade-views`` writes every view of section 1 from G1's routed
database into ``build/grade/views`` and checks them as for the other
releases. All 68 view checks passed on G1. The kept views are in
``views_1ghz/`` under the names of section 1. The netlist was proved equal
to release 1.1's patched RTL with ``scan_en`` held at 0.

The pin file and the arc table are equal to release 1.1's. The abstract
differs only in its obstructions, which also cover the SLVT implant layers
(``SLVTN`` and ``SLVTP``) over the whole die, because the grade uses SLVT
cells.

11.2 Differences from release 1.1
---------------------------------

The grade differs from release 1.1 as given below. Release 1.1's timing
figures are those of its release run R3, and its leakage was read in the
same way as the grade's. The ring clock (5 ns), the shift period (10 ns),
the port budgets and loads of section 7, scan and the register files are
unchanged.

==========================================  ======================  ======================
Figure                                      Release 1.1             Release 1.2 (G1)
==========================================  ======================  ======================
Crossing and reset bounds                   1,176 ps                1,000 ps
Fabric port path inside the block           671 ps                  495 ps
Standard cells                              34,718                  37,067
SLVT, LVT and RVT shares                    0, 2.8 and 97.2%        0.5, 3.4 and 96.0%
SLVT and LVT cells                          0 and 961               197 and 1,270
Hold buffers                                1,868                   2,126
Logic leakage at SS                         0.064 mW                0.077 mW
Logic leakage at FF                         0.0035 mW               0.0045 mW
Setup slack at SS, sign-off                 +54.3 ps                +38.2 ps
Hold slack at FF, sign-off                  +11.6 ps                +13.3 ps
Port-register skew at SS, sign-off          21.2 ps                 35.2 ps
``clk`` latency at SS, sign-off             209 ps                  211 ps
==========================================  ======================  ======================

The fabric port path inside the block is what remains of the period after
the setup uncertainty and the 470 ps outside at both ends. Of G1's hold
buffers, 1,553 were inserted after the clock tree and 573 after global
routing. Leakage is from ``make grade-leakage`` on the flow's extraction. The
register files add 1.031 mW at every corner from their typical view, so G1
leaks 1.109 mW at SS and 1.036 mW at FF in all. The latency is the mean
clock arrival at the port registers, with the clock pin driven as sign-off
drives it. No run record holds the two latencies (209 and 211 ps).

11.3 Clocks
-----------

The grade's ``clk`` tree on G1 (``make clock-report``) is given below. Its
insertion delays are defined as in section 10, and the chip's clock tree
should balance against the grade's own mean.

====================================  =====================  =====================
Figure (G1)                           SS                     FF
====================================  =====================  =====================
``clk`` insertion, min to max         224.5 to 266.1 ps      125.4 to 148.6 ps
``clk`` insertion, mean               230.2 ps               132.7 ps
``clk`` skew                          41.6 ps                23.2 ps
Register files' ``clk`` insertion     225.8 to 256.6 ps      134.3 to 142.5 ps
Mean register arrival M of ``clk``    196.7 ps               115.9 ps
====================================  =====================  =====================

The registers' window is the range of the registers' ``clk`` arrivals at a
corner, from the earliest to the latest (224.5 to 266.1 ps at SS on G1), as
the Ucluelet-SpMV engine specification, section 21.4, gives it, and each
register file's clock pins must arrive inside it. On G1 they lie inside it
at both corners. The figures of the table are the clock report's on G1
(``runs/grade.rst``, section 6), but for the mean register arrival M, which
no run record holds.

11.4 Timing models
------------------

The grade's models are written as in section 5 and carry the same arcs. Their
main figures are compared below, in ps, as read from the func
models in ``views_eco/`` and ``views_1ghz/``. Each is taken at 20 ps
transition on the clock and data pins and a 5 fF load, as the worse of rise
and fall, and the worst pin of each group is named. The arcs count from the
block's clock pin, so they include the clock insertion delay.

==========================================  ======  ===========================  ===========================
Arc                                         Corner  Release 1.1                  Release 1.2 (G1)
==========================================  ======  ===========================  ===========================
Setup, ``nz_*`` inputs                      SS      199.7 (``nz_data[113]``)     170.3 (``nz_data[49]``)
Setup, ``x_*`` inputs                       SS      25.1 (``x_data[36]``)        30.5 (``x_data[3]``)
Setup, ``y_ready``                          SS      282.6                        204.6
Clock-to-output, ``y_*``                    SS      465.5 (``y_data[31]``)       564.9 (``y_valid``)
Clock-to-output, ``nz_ready``, ``x_ready``  SS      712.3 (``x_ready``)          555.7 (``x_ready``)
Hold, fabric inputs                         FF      92.9 (``x_data[60]``)        87.0 (``x_data[17]``)
Shortest clock-to-output, fabric outputs    FF      179.7 (``y_data[85]``)       186.5 (``y_data[26]``)
Minimum period of ``clk``                   SS      1,130.9                      969.4
==========================================  ======  ===========================  ===========================

The cell area in the grade's models is 7,610 um2, against 7,407 um2 in
release 1.1's.

11.5 Fabric ports at 1 GHz
--------------------------

The fabric neighbour keeps the 470 ps of section 7 outside the block at
both ends, counted from the mean clock arrival at the block's registers as
for release 1.1. At 1 GHz it must meet the following:

* every path from its registers to the ``nz_*``, ``x_*`` and ``y_ready``
  pins within 470 ps at SS,
* every path from the ``nz_ready``, ``x_ready`` and ``y_*`` pins to its
  registers, setup included, within 470 ps at SS,
* its registers clocked at the block's mean register arrival, because any
  offset between the two comes out of its 470 ps,
* drive and load as in section 7, ``BUFx2_ASAP7_75t_R`` on each input and
  5 fF on each output.

The block meets hold at its own inputs at FF with 0 ps outside, and its
outputs change no earlier than the hold uncertainty after the mean arrival,
so no delay for hold is needed outside the block. Through the models on G1 the
least fabric setup slack at SS is 83.1 ps (``y_ready``) and the least
fabric hold slack at FF is 29.9 ps (``x_data[14]``), with the checks of
section 7. Release 1.1's models give 156.7 ps (``x_ready``) and 24.1 ps
(``nz_data[203]``). No run record holds these four figures.

11.6 Power
----------

Power at TT on the workload and the static drop on each rail are those of
the grade's sign-off. The power goal is 87.0 mW, and the drop must stay
within 3% of the supply on each rail, with the chip's bumps and package
taking what is left as in section 3.

The grade's sign-off run SO8 on G1 gives the figures below, the same as
SO7, which failed only on the record check. The register files count as in
section 10, each at its Liberty figure on the workload plus the 2 mW
estimate, now 7.53 mW each at 1 GHz.

================================  ============  ============
Figure                            Release 1.1   Release 1.2
================================  ============  ============
Power at TT on the workload       70.8 mW       81.0 mW
Register files in that power      53.7 mW       60.2 mW
Static drop, VDD                  1.73%         1.98%
Static drop, VSS                  2.06%         2.32%
================================  ============  ============


12 Release 1.3: spare base and metal revision 1
===============================================

Release 1.3 has two layouts of release 1.2's function at 1,000 ps. The base
holds 36 clusters of spare cells, so that a later change can be made in
metal alone. Metal revision 1 is the base with two changes made from its
spares: the rule of ``BEAT_ERROR`` and the register ``REVISION`` (the
interface, Beats that break the entry rules and Register map). Both keep
release 1.1's outline, pin positions and pin order, checked by each one's
sign-off against release 1.1's routed DEF, and the revision's abstract is
equal to the base's byte for byte.

12.1 Base
---------

The base's figures against release 1.2's are given below, from the sign-off
runs of the base's layout S2 and of G1. Its views are in ``views_spares/``
and were checked as in section 1 (68 of 68).

==========================================  ======================  ======================
Figure                                      Release 1.2 (G1)        1.3 base (S2)
==========================================  ======================  ======================
Standard cells                              37,067                  37,722, 576 spares
Cell area                                   5,408 um2               5,512 um2
Setup slack at SS, sign-off                 +38.2 ps                +107.6 ps
Hold slack at FF, sign-off                  +13.3 ps                +13.6 ps
Power at TT on the workload                 81.0 mW                 81.4 mW
Scan chains, core and ring                  356 or 357, and 116     358 or 359, and 117
==========================================  ======================  ======================

The spare cells are placed, powered and tied. Each cluster's gates have
their inputs on the cluster's tie-low cell and their outputs unconnected,
and its scan flop is in a chain with its data input tied low. The chains
are therefore longer than release 1.2's, and the chip's test program must
take the base's chain report (``scan_chains.txt`` of the base's results),
not release 1.2's. The chains still invert at every flop.

12.2 Metal revision 1
---------------------

The chip sees two changes. ``STATUS[19]`` is set by a taken beat with a
valid entry above its lowest end-of-block entry and by nothing else, so the
fabric's padding of a column block's last beat no longer sets it.
``REVISION`` at ring address 0x03 reads 0x00000001, where the base and
every earlier release read 0. Everything else reads and behaves as in the
base.

The pins, outline, abstract, pin file and arc table are equal to the
base's. The timing models and stand-alone SDCs are rebuilt from the
revision's layout (``views_metal/``) and differ from the base's by the
revision's new paths and by the reference register, which moves each port
delay by less than 0.4 ps. The port figures that differ are given below,
from the view checks of both layouts. No run record holds these figures.

==========================================  ========================  ======================
Figure                                      1.3 base (S2)             Metal revision (MR4)
==========================================  ========================  ======================
Worst fabric hold slack at SS               78.7 ps (x_data[30])      57.5 ps (nz_valid)
Worst fabric hold slack at FF               30.6 ps (x_data[33])      27.8 ps (nz_valid)
Worst fabric setup slack at SS              135.9 ps (nz_data[114])   134.4 ps (x_ready)
Worst ring setup slack at SS                1,676.1 ps                1,641.3 ps
==========================================  ========================  ======================

The revision changes no cell and no fill. Its masks differ from the base's
on M2 to M5 and V1 to V4 (the revision's record), so the chip team remakes
those eight masks. M1, V0, the cell layers, V5 to V9, M6 to M9 and the
power grid are the base's.


13 Release 1.4: low-power base
==============================

Release 1.4 is a base of the 1 GHz grade with metal revision 1's function
in its RTL (the interface), laid out again with spare clusters in release
1.1's outline, pin positions and pin order. Inside the block each register
file's read clock and write clock pass a clock gate of their own, opened by
that port's access and by ``scan_en``. Nothing changes at the ports, and
the block's clocks, modes, resets and scan ports are as in release 1.3.

13.1 Function
-------------

The chip sees metal revision 1's function. ``STATUS[19]`` is set by a taken
beat with a valid entry above its lowest end-of-block entry, and
``REVISION`` at ring address 0x03 reads 0x00000001. Each of its 32 bits
comes from a tie cell of its own with an unused tie of the other value
beside it, so a later metal revision can change the value in metal alone.

13.2 Figures
------------

The release's figures against the 1.3 base's are given below, from the
sign-off runs SO13 on the release's layout P12 and SO9 on S2. Its views are
in ``views_lowpower/`` and were checked as in section 1 (68 of 68).

==========================================  ======================  ======================
Figure                                      1.3 base (S2)           Release 1.4 (P12)
==========================================  ======================  ======================
Standard cells                              37,722, 576 spares      38,738, 576 spares
Setup slack at SS, sign-off                 +107.6 ps               +42.1 ps
Hold slack at FF, sign-off                  +13.6 ps                +7.8 ps
Shift slack at SS, sign-off                 +775.4 ps               +762.1 ps
Port-register skew                          22.8 ps                 14.6 ps
Power at TT on the workload                 81.4 mW                 66.2 mW
Register files in that power                60.2 mW                 45.3 mW
Static drop, VDD and VSS                    1.98% and 2.33%         1.55% and 2.05%
SLVT share                                  1.8%                    2.8%
Scan chains, core and ring                  358 or 359, and 117     358 or 359, and 118
==========================================  ======================  ======================

13.3 Power
----------

Power is counted as in section 10: each register file at its Liberty figure
on the workload plus the 2 mW estimate. With the gates, a register file's
clock pins switch only in the cycles that read or write it, and the x
memories are written in about 10% of the cycles, so the register files'
share falls from 60.2 mW to 45.3 mW. The split by class is in the release's
record. Sign-off counts no internal power on the register files' address,
data and mask pins, to which the Liberty gives about 3.7 mW on the
workload, so the chip's power budget should take 69.9 mW for the block.

13.4 Other differences for the chip
-----------------------------------

The scan chains hold the spare flops as in the 1.3 base, with every spare
flop linked within 3.8 um of its neighbours, so the chip's test program
must take the release's chain report (``scan_chains.txt`` of its results).
In shift the memory clocks run every cycle, as in every earlier release. In
capture they follow the access enables, so a capture cycle with no access
leaves a register file untouched. The timing models and stand-alone SDCs
are the release's own, and its abstract's outline and pins equal release
1.1's.


14 Release 1.5: compact derivative
==================================

Release 1.5 is release 1.4 with a conflict queue of three entries in place
of eight, laid out in an outline of its own that the specification's rule
gives to its synthesis. Its function, clocks, modes, resets, scan ports and
pin order are release 1.4's, and only the outline and the pin positions are
new. It serves the chip's cost-down variant.

14.1 Abstract
-------------

The abstract is 150.714 x 77.76 um (11,719.5 um2) against release 1.1's
162.27 x 84.24 um (13,669.6 um2), 14.3% smaller. On a chip of 64 engines the
blocks take 124,800 um2 less, about 0.125 mm2, before any change to the
chip's floorplan around them. The abstract's 594 pins, which are the 592
signal pins of section 10 and the two supply pins ``VDD`` and ``VSS``, keep
release 1.1's edges, layers and order, which ``make compact-views`` checks
against release 1.1's abstract. Their positions follow the shorter edges: the 258 nonzero pins
lie 0.240 um apart and the 197 x and drain pins 0.336 um apart, against
0.288 um and 0.384 um, so the fabric's wires must be redrawn to the new
pins. On the north edge ``clk``, ``rst_n`` and ``scan_en`` stay at the
middle, now over two memories, and the ring pins in the east fifth. The
block still takes the 40 um bump registration of section 3 at its origin,
with eight pads over it. In its abstract the ``VDD`` pin holds 30 M9 straps
and the ``VSS`` pin 31, each strap one M9 shape of the pin, against 33 of
each in release 1.4's abstract and every other release's (section 3).

14.2 Figures
------------

The release's figures against release 1.4's are given below, from the
sign-off runs SO14 on the release's layout C3 and SO13 on P12. Its views are
in ``views_compact/`` and were checked as in section 1 (68 of 68).

==========================================  ======================  ======================
Figure                                      Release 1.4 (P12)       Release 1.5 (C3)
==========================================  ======================  ======================
Die                                         13,669.6 um2            11,719.5 um2
Standard cells                              38,738, 576 spares      28,714, 496 spares
Setup slack at SS, sign-off                 +42.1 ps                +99.2 ps
Hold slack at FF, sign-off                  +7.8 ps                 +6.4 ps
Shift slack at SS, sign-off                 +762.1 ps               +777.8 ps
Port-register skew                          14.6 ps                 8.0 ps
Power at TT on the workload                 66.2 mW                 52.7 mW
Static drop, VDD and VSS                    1.55% and 2.05%         1.38% and 1.44%
SLVT share                                  2.8%                    3.2%
Scan chains, core and ring                  358 or 359, and 118     275 or 276, and 117
Products a cycle on the workload            3.356                   2.502
==========================================  ======================  ======================

14.3 Throughput and power
-------------------------

At three entries a bank's queue fills more often on a run of one row, and
the lanes then wait. On the bench's workload of random rows the engine takes
2.502 products a cycle, against 3.356 at eight entries and the goal of 2.2
at three. The pseudo-channel delivers 27 GB/s, which in 8-byte entries is
3.375 G nonzeros a second. At 1 GHz release 1.5 takes 2.502 G products a
second on such a stream (SO14), which is 74% of the channel's 3.375 G
nonzeros a second. Release 1.4 takes 3.356 G products a second (SO13),
which is 99.4% of the same 3.375 G. On random rows release 1.5 therefore
holds the fabric on ``nz_ready``, and the channel runs at about three
quarters of its rate. A chip that needs the channel's
full rate on such streams must keep release 1.4.

Power is counted as in section 13.3. The same workload takes 1.32 times as
long at depth 3, so the register files are clocked in fewer of its cycles
and the release takes 52.7 mW against release 1.4's 66.2 mW. With the
register files' bus pins, which sign-off does not count (3.1 mW), the
chip's power budget should take 55.9 mW for the block.

14.4 Other differences for the chip
-----------------------------------

The timing models, stand-alone SDCs and scan chain report are the
release's own. The chains hold 275 or 276 flops (the ring chain 117), so
the chip's test program must take the release's chain report. The memory
clocks are gated as in release 1.4. Nothing else differs at the ports.



15 Release 1.6: the 1,200 MHz grade
===================================

Release 1.6 is release 1.4's function clocked at 833 ps, for a chip whose
memory is an HBM3E-class stack. Its outline, pins, pin order, function,
modes, resets and scan ports are release 1.4's, and it drops into the same
place on the chip.

15.1 Clock and port budgets
---------------------------

The chip supplies ``clk`` at 833 ps (1,200 MHz) at SS, 0.63 V and 100 C,
with at most 35 ps of setup and 8 ps of hold uncertainty, and the block is
timed at SS, TT and FF as in section 1. The fabric ports keep their budgets
of 470 ps outside the block, counted from the mean clock arrival at the
block's registers, which leaves 328 ps inside at 833 ps. On the release's
layout the worst fabric input keeps +7.2 ps inside that budget at SS
(``y_ready`` into the output buffer's registers), and the outputs +98.9 ps
(``y_valid``, a figure that no run record holds). The ring clock, the shift clock and their budgets do not
change. Port-register skew is 19.9 ps at FF against the 41.65 ps allowed at
this period. The views in ``views_1200mhz/`` carry the grade's clock.

15.2 Figures
------------

The release's figures against release 1.4's are given below, from the
sign-off runs SO15 on the release's layout F10 and SO13 on P12. Its views
are in ``views_1200mhz/`` and were checked as in section 1 (68 of 68).

==========================================  ======================  ======================
Figure                                      Release 1.4 (P12)       Release 1.6 (F10)
==========================================  ======================  ======================
Core clock at SS                            1,000 ps                833 ps
Standard cells                              38,738, 576 spares      40,478, 576 spares
Setup slack at SS, sign-off                 +42.1 ps                +7.2 ps
Hold slack at FF, sign-off                  +7.8 ps                 +8.5 ps
Shift slack at SS, sign-off                 +762.1 ps               +603.3 ps
Port-register skew                          14.6 ps                 19.9 ps
Power at TT on the workload                 66.2 mW                 76.9 mW
Static drop, VDD and VSS                    1.55% and 2.05%         1.76% and 2.35%
SLVT share                                  2.8%                    6.2%
Scan chains, core and ring                  358 or 359, and 118     358 or 359, and 117
Products a cycle on the workload            3.356                   3.357
==========================================  ======================  ======================

15.3 Rate and power
-------------------

The pseudo-channel delivers 38.4 GB/s, 4.8 G nonzeros a second in 8-byte
entries, which is one beat of four nonzeros in each cycle at 1,200 MHz. On
the bench's workload of random rows the engine takes 3.357 products a
cycle (SO15), 4.03 G a second, so the engine's rate is 84% of the
channel's 4.8 G nonzeros a second, and the fabric waits on ``nz_ready`` for
the rest. Release 1.4 at 1 GHz takes 3.356 G products a second (SO13), which
is 99.4% of the 3.375 G nonzeros a second of the 27 GB/s channel of section
14.3, so its fabric waits far less. Release 1.4's peak intake, one beat a
cycle at 1 GHz, is 4 G nonzeros a second (32 GB/s). Streams with fewer
repeated rows in a window come nearer the channel's rate.

Power is counted as in section 13.3, on the same workload run at 833 ps.
The release takes 76.9 mW, of which 50.8 mW are register files (their
clock pins 33.7 mW, the 2 mW estimates 16.0 mW). Sign-off counts no
internal power on the register files' address, data and mask pins, to
which the Liberty gives about 4.4 mW at this clock, so the chip's power
budget should take about 81.3 mW for the block. The static drop of 1.76%
on VDD and 2.35% on VSS comes off the 3% supply budget as in section 10.

15.4 Other differences for the chip
-----------------------------------

Three of the register files (bank 0, bank 1 and lane 3) take their gated
clocks from a tree net one level below the root's, with no buffer between
the net and their gates, so that they are clocked inside the registers'
window (section 11.3) at 833 ps. This is inside the block and changes nothing at the
ports. The scan chains hold 358 or 359 flops and the ring chain 117, so the
chip's test program must take the release's chain report. The timing models
and stand-alone SDCs are the release's own, and its abstract's outline and
pins equal release 1.1's.


16 Release 1.7: the ring's clear of the beat error flag
=======================================================

Release 1.7 is release 1.6 with one change of function: a ring write to
``STATUS`` with bit 19 high clears ``BEAT_ERROR`` (the interface, section
4.4), and ``REVISION`` reads 0x00000002. It is made in metal alone on
release 1.6's routed layout, so a chip that carries release 1.6 takes it by
new masks of M2 to M5 and V1 to V4 only. Its outline, pins, pin order,
modes, resets, scan ports and chains are release 1.6's.

16.1 Views
----------

``make grade1200-metal-views`` writes the views into
``build/grade1200_metal/views``, and the kept ones are in
``views_1200mhz_metal/``. The abstract, pin order and arc table equal
release 1.6's. The timing models and stand-alone constraints differ because
the clear bit's path from the ring's transfer to the flag is a new crossing,
bounded to one core period with no hold check like the transfer's count,
and because the mean clock arrival moved the budgets' reference register.
The view checks pass 67 of 68. The equivalence tool gives no answer on the
hand-off netlist against the RTL (the revision's record, section 7). Sign-off
proves that netlist equal to the revision's synthesis, which the tool proves
equal to the RTL.

16.2 Figures
------------

The release's figures against release 1.6's are given below, from the
sign-off runs SO17 on P2 and SO15 on F10.

==========================================  ======================  ======================
Figure                                      Release 1.6 (F10)       Release 1.7 (P2)
==========================================  ======================  ======================
Setup slack at SS, 833 ps                   +7.2 ps                 +5.3 ps
Hold slack at FF                            +8.5 ps                 +8.5 ps
Power on the workload at TT                 76.91 mW                76.91 mW
Static drop, VDD and VSS                    1.76%, 2.35%            1.76%, 2.35%
Port-register skew                          19.9 ps                 19.9 ps
Placed cells                                40,478                  40,478 (13 spare gates
                                                                    and 1 spare flop in use)
==========================================  ======================  ======================

16.3 Other differences for the chip
-----------------------------------

- Firmware that clears the flag reads ``STATUS`` until bit 18 is 0 and
  then at least 9 ring cycles later. A clear carries the ring's
  ``COL_BLOCKS``, so after a ring reset alone ``COL_BLOCKS`` is written
  before the clear.
- The ring cluster's spare flop and 13 spare gates of clusters 28 and 17
  are now in use, so a later revision near the ring takes the next
  clusters out.
- The chip's test program is unchanged: the chains, their lengths and
  inversions are release 1.6's.
