==========================================
Own checks beside the sign-off command
==========================================

1 Checks
========

The project's own checks cover what the sign-off command does not measure.
Each is a make target, and each fails with a message and a non-zero exit on a
missing file, an unparsed line, a missing report line or a time-out. The
checks are listed below.

.. list-table::
   :header-rows: 1

   * - Target
     - Script or bench
     - Passes when
   * - ``xcheck-rtl``, ``xcheck-netlist``
     - ``tb/xcheck_tb.sv``
     - No control output (``nz_ready``, ``x_ready``, ``y_valid``, ``y_last``,
       ``ring_out_valid``, ``scan_out``) is X or Z in any cycle from the fourth
       edge of reset to 400 cycles after release, from an all-X start, in
       three seeds
   * - ``scan-shift``
     - ``scripts/scan_chains.py``, ``tb/scan_shift_tb.sv``
     - Every bit of a walking one, 0101, 0011 and 64 random bits leaves each
       of the 17 chains after exactly its length, with its polarity
   * - ``stage-balance``
     - ``scripts/stage_balance.tcl``
     - The worst paths of M1, M2, M3, A1, A2 and A3 lie within 12% of the
       period (141 ps) of each other at SS
   * - ``clock-report``
     - ``scripts/clock_report.tcl``
     - Records insertion delay and skew at SS and FF (no bar)
   * - ``vt-share``
     - ``scripts/vt_share.py``
     - SLVT cells are at most 32% of the standard cells
   * - ``memory-clocks``
     - ``scripts/memory_clocks.tcl``
     - Every register file's clock pin arrives within the registers' window
       at SS and at FF, with the slack of its paths tabulated
   * - ``timing-triage``
     - ``scripts/endpoint_report.tcl``, ``scripts/timing_triage.py``
     - Every timed endpoint is reported and classified by unit and path
       class, for setup at SS and hold at FF in both modes (no bar)
   * - ``views``
     - ``scripts/check_views.py``, ``scripts/check_handoff_sdc.tcl``
     - The hand-off views agree with the layout and each other, the models
       meet the port budgets, the SDCs load alone, and the netlist is proved
       equal to the RTL

The 1 GHz grade runs the same checks on its own layout with ``make
grade-checks``, at its period, so the stage-balance bar is 120 ps there. Two
targets serve the grade alone. ``make grade-period-search``
(``scripts/period_search.py``) passes when no input of the grade's build
holds the release period (1,176 ps, in ps, ns or with a separator) outside
the lines listed with a reason. ``make grade-leakage``
(``scripts/leakage_report.tcl``) reads the power groups at SS and FF and
fails on a report that lacks a group. ``make grade-views`` ends by comparing
the grade's abstract with release 1.1's (``scripts/compare_lef_pins.py``):
the outline and every pin's direction, use, layer and shapes must be equal.

Release 1.5 runs the same checks on its own layout with ``make
compact-checks``. Its floorplan check also holds the outline to the rule on
the release's own synthesis (``--synthesis``: 53% of the synthesized cell
and macro area, rounded up by at most nine rows and a site, about 2:1, and
2.16 um margins), and the spare links to two cluster pitches of its own die
(``--spare-link-pitches 2``). The memory arrangement is checked by rule for
every release: each memory's pin edge faces a channel of at least 14 um of
rows, and its other edge lies back to back with another memory or against
the core edge inside the keep-out. ``make compact-views`` ends by comparing
the release's abstract with release 1.1's with ``--order-only``: each pin's
direction, use, layers and edge, and the order along each edge.

A stage's delay is its data arrival less the clock arrival at the launching
register, so it holds the clock-to-output, logic and wire but no skew. The
netlist simulations take the kit's RVT cell models in place, and LVT and SLVT
wrappers of them that ``scripts/vt_cell_models.py`` writes under
``build/checks``.

2 Results
=========

The checks were run on three databases: the first synthesized netlist
(24,496 cells, queue depth 6), the first clean routed database made from it
(``5_route.odb``, parasitics extracted with the platform's rules as the flow's
final report does), and the final database of the second netlist, synthesized
for 850 ps at queue depth 8 with the scan outputs gated by ``scan_en``
(``6_final``, ``make checks``). The figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - First routed
     - Second, final
   * - Stage M1 / M2 / M3 (ps)
     - 1,292 / 1,291 / 1,144
     - 1,059 / 1,068 / 1,001
     - 1,039 / 864 / 956
   * - Stage A1 / A2 / A3 (ps)
     - 1,535 / 1,564 / 1,483
     - 1,080 / 1,077 / 1,035
     - 990 / 933 / 975
   * - Stage spread (ps), bar 141
     - 420 (fail)
     - 79
     - 175 (fail)
   * - ``clk`` insertion min / mean / max at SS (ps)
     - no tree
     - 220 / 228 / 240
     - 215 / 223 / 237
   * - ``clk`` skew at SS / FF (ps)
     - no tree
     - 20 / 14
     - 22 / 15
   * - ``clk`` insertion min / mean / max at FF (ps)
     - no tree
     - 124 / 130 / 138
     - 122 / 127 / 137
   * - ``ring_clk`` insertion at SS / FF (ps)
     - no tree
     - 74 to 78 / 40 to 44
     - 78 to 79 / 42 to 44
   * - ``ring_clk`` skew at SS / FF (ps)
     - no tree
     - 3 / 3
     - 2 / 1
   * - Register files' ``clk`` insertion at SS / FF (ps)
     - no tree
     - 152 to 270 / 93 to 154
     - 252 to 294 / 146 to 166
   * - SLVT / LVT share
     - 0.0% / 12.7% of 24,496
     - 0.0% / 15.9% of 29,075
     - 0.0% / 10.1% of 34,821
   * - Scan shift, 17 chains
     - pass (throwaway stitch, 298 or 299 and 115)
     - pass (298 or 299 and 115)
     - pass (336 or 337 and 115)
   * - Reset X check, seeds 1 to 3
     - pass on the RTL and the netlist
     - fail, ``scan_out[15:0]``
     - pass on the RTL and the netlist

The first synthesized netlist has no buffering and an ideal clock, so its
stage delays carry unbuffered fanout and only show that the check can fail.
A run after the clock tree, with wires estimated from placement, gave a
spread of 95 ps, and a ``clk`` skew of 127 ps before each register file got
its own clock buffer.

The final database misses the stage balance. Its multiply stage M1 is the
longest at 1,039 ps (lane 3, ``operand_x[14]`` to ``m1_product_high[26]``),
and M2 the shortest at 864 ps (lane 3, ``m1_product_low[12]`` to
``m2_middle[7]``). M2 holds only the lower product sum, while M1 holds the
partial products and the fanout of the operand registers. Moving part of the
partial-product reduction from M1 into M2 would close the gap. Every
stage of the first routed database lay within 79 ps of the others, but above
the 940 ps of logic and wire that the Ucluelet-SpMV engine specification,
Timing budgets, allows a stage.

The reset X check failed on the first stitched netlists, and only on
``scan_out``, because each chain ended on a datapath register that no reset
clears. ``scan_out[15:0]`` was unknown in all 413 samples. The layout now
gates each ``scan_out`` with ``scan_en``, and the final netlist passes.

The signed-off layout, the clean rebuild with the multiplier's M1 array cut
into four 24 by 6 products (run L4-f3 of the run table), gave the figures
below with ``make checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off layout
   * - Stage M1 / M2 / M3 (ps)
     - 1,054 / 1,027 / 1,036
   * - Stage A1 / A2 / A3 (ps)
     - 1,003 / 1,041 / 1,009
   * - Stage spread (ps), bar 141
     - 51.3 (pass)
   * - ``clk`` insertion min / mean / max at SS (ps)
     - 225 / 233 / 245
   * - ``clk`` skew at SS / FF (ps)
     - 19.5 / 17.0
   * - ``clk`` insertion min / mean / max at FF (ps)
     - 127 / 133 / 144
   * - ``ring_clk`` insertion at SS / FF (ps)
     - 76 to 78 / 43 to 45
   * - ``ring_clk`` skew at SS / FF (ps)
     - 2.7 / 2.5
   * - Register files' ``clk`` insertion at SS / FF (ps)
     - 146 to 306 / 89 to 169
   * - SLVT / LVT share
     - 0.0% / 3.0% of 35,513
   * - Scan shift, 17 chains
     - pass (356 or 357 and 115)
   * - Reset X check, seeds 1 to 3
     - pass on the RTL and the netlist

Each stage of the signed-off layout runs 1,003 to 1,054 ps from the launch
clock to the data, above the 940 ps of logic and wire that the
specification's budget gives a stage, yet every path meets setup with at
least 68 ps to spare at SS.


3 Failure on a bad input
========================

Each check was run once on an input made to fail. The commands and the lines
they printed are listed below. The make targets were run as
``make -f Makefile -f tools/checks.mk TARGET`` before the top Makefile
included the fragment.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input and command
     - Output
   * - Reset X check
     - ``rtl/drain.sv`` without the reset of ``y_last``:
       ``make xcheck-rtl XCHECK_RTL_LIST=build/checks/bad/xcheck.f``
     - ``XCHECK ERROR 5.880 ns: y_last is x`` ...
       ``XCHECK FAIL: 413 unknown control outputs after reset``, exit 1
   * - Scan shift
     - The chain report after the clock tree without the last flop of chain 0:
       ``make scan-shift SCAN_NETLIST=build/checks/cts/4_cts.v CHAIN_REPORT=build/checks/bad/chains_short.txt``
     - ``SCAN chain  0 on clk      length  297 inverting: 131 bits checked, 74 wrong`` ...
       ``SCAN FAIL: 74 of 2389 shifted bits wrong or unknown``, exit 1
   * - Chain report
     - A report with a stray line:
       ``python3 scripts/scan_chains.py --report build/checks/bad/chains_cut.txt ...``
     - ``scan_chains: FAIL: build/checks/bad/chains_cut.txt:5: unparsed line 'garbage line'``,
       exit 1
   * - Stage balance
     - The synthesized netlist without buffering:
       ``make stage-balance TIMING_DATABASE=build/synth/spmv_engine.v TIMING_SPEF=none TIMING_TREE=0``
     - ``stage_balance: FAIL: stages spread over 420.0 ps, more than 141.1 ps (12% of 1176 ps)``,
       exit 1
   * - Stage balance, clock report
     - A missing SPEF or database:
       ``make stage-balance TIMING_SPEF=build/checks/bad/missing.spef ...``
     - ``timing_session: missing file build/checks/bad/missing.spef``, exit 1
   * - SLVT share
     - The netlist with every RVT cell renamed SLVT:
       ``python3 scripts/vt_share.py build/checks/bad/slvt_heavy.v``
     - ``vt_share: FAIL: SLVT share 87.3% is above 32%``, exit 1
   * - Memory clocks
     - Layout L4-f3, whose memories hang from the tree by distance:
       ``make memory-clocks FINAL_DATABASE=... TIMING_SPEF=...`` on that
       layout's database and sign-off extraction
     - ``memory_clocks: FAIL at ss, 16 memory clock pins outside the register
       window``, make exit 2 (the script alone gives the same at FF)
   * - Timing triage
     - Copies of real reports cut short, with a slack of ``6o.5``, with an
       endpoint renamed ``_31846_/D``, empty and missing
     - ``ends without its endpoint count, so it is cut short``, ``slack is not
       a number``, ``cannot classify``, each with exit 1 and no table
   * - View check
     - Views with ``nz_data[0]`` moved 48 nm in the LEF and the setup arc of
       ``y_ready`` deleted from the func SS model; then the abstract of the
       earlier recipe, the equivalence log deleted and a word in place of a
       number in the pin file
     - 7 FAIL lines, exit 1; then 4 FAIL lines (a covered-pin failure
       listing all 658 pin shapes, the missing log, the unparsed line), exit 1
   * - Stand-alone SDC check
     - A hand-off SDC with ``nz_data[0]`` renamed ``nz_dat[0]``; then the
       fabric input budgets lowered by 50 ps and one SDC missing
     - 2 FAIL lines (port not found, port delay differs), exit 1; then 3
       FAIL lines, exit 1
   * - Hand-off netlist proof
     - The hand-off netlist with one XOR2 swapped for an XNOR2:
       ``make equivalence-handoff``
     - ``NOT equivalent (exit 1, 248 s)``
   * - Release period search
     - A file with the line ``set p 1,176`` beside the Makefile, and then a
       missing file:
       ``python3 scripts/period_search.py --period-ps 1176 /tmp/bad_period.tcl Makefile``
     - ``FOUND`` for the planted line and for the Makefile's unlisted default,
       ``period_search: FAIL: 2 finding(s)``, exit 1; then
       ``period_search: FAIL: missing /tmp/nonexist``, exit 1
   * - Leakage report
     - The first form of the script, which read the report from the command's
       return value and so got an empty report
     - ``leakage_report: no Sequential line in the power report``, exit 1
   * - Reset release, period
     - The reset-release bench with no period given:
       ``make reset-release CORE_PERIOD_NS=``
     - ``reset-release: FAIL in edge``, exit 1 (the bench stops with ``no
       +period_ns above 0 is given``)
   * - Abstract against release 1.1's
     - The grade's abstract with ``nz_data[0]`` moved one M5 track, and then
       with the outline 0.06 um taller:
       ``python3 scripts/compare_lef_pins.py views_eco/spmv_engine.lef /tmp/bad.lef``
     - ``pin nz_data[0] differs``, ``FAIL: 1 difference(s)``, exit 1; then
       ``outline 162.27 x 84.30 against 162.27 x 84.24``, exit 1
   * - Floorplan check, spares
     - The base's placed layout with a cluster's tie-low cell moved, with a
       spare cell removed, with the largest register-to-cluster distance held
       to 10 um, and layout S0, whose spare flops were clocked by the core
       clock alone: ``python3 scripts/check_floorplan.py --spares ...``
     - A failure for each run (the moved tie, the missing cell, the
       registers beyond 10 um, and 28 spare flops on the wrong clock), exit 1
       each
   * - Patch mapping
     - ``eco/metal/patch.txt`` with one inverter's input on the wrong anchor,
       and then the base's own synthesis given as the revision's:
       ``python3 eco/metal/map_patch.py ...``
     - The patch differs from the revision's synthesis in random simulation,
       exit 1; then ``the RTL changes [], the patch ...``, exit 1
   * - Mask list held to M1 to M5
     - The base's GDS against layout MR3, whose two input nets climbed to M6
       and M7: ``make metal-mask-check``
     - ``compare_gds_layers: FAIL`` on V5, M6, V6 and M7, exit 1
   * - Metal step, routing layers
     - The routing step with its highest layer read as M4 in place of M5, on
       MR4's patched design (a copy of ``eco/metal/route.tcl`` changed in that
       one line)
     - ``[ERROR FLW-0974] _09664_ routed on M5``, exit 2
   * - Metal step, base cells unchanged
     - MR4's splice with the record of the base's cells changed to give
       ``_34255_`` an RVT master (in the earlier step, MR3, a planted Vt swap
       in the layout gave the same error)
     - ``changed _34255_: INVx2_ASAP7_75t_R ... to INVx2_ASAP7_75t_L``,
       ``[ERROR FLW-0965] 1 cells of the base changed``, exit 2
   * - Metal step, wiring of the splice
     - MR4's wiring script with one branch via (``b37 VIA34`` of ``_05733_``)
       deleted; the step's own first versions, whose branches met the kept
       wiring by overlap, gave 64, 24, 13 and 18 faults
     - 9 faults (dead ends of ``_05733_``), ``[ERROR FLW-0986] 9 wiring
       faults after the splice``, exit 2
   * - Metal step, rules after the splice
     - MR4's wiring script with one branch point of ``_05733_`` moved 36 nm,
       run through a copy of ``eco/metal/splice.tcl`` without the wiring
       check ahead of it; the step's own earlier version, which held no cut of
       the kept wiring in the routing session, gave 5
     - 6 violations (short, corner and end-of-line spacing, minimum area and
       others), ``[ERROR FLW-0987] 6 routing rule violations after the
       splice``, exit 2
   * - Stand-alone SDC check, same-reference session
     - The base's func SS SDC with 2 ps added to one fabric input delay
     - FAIL on the port delay, ``check_handoff_sdc`` exit 1
   * - Release 1.4 memory gate trace
     - P5's routed database with ``clkbuf_memory_4``'s input moved onto
       ``lanes[0]``'s gated clock, then ``lowpower/clock_fix.tcl``
     - ``[ERROR FLW-0944] clock fix: lanes\[0\].lane.x_memory.read_gate.latch_gate
       is clocked through lanes\[0\].lane.lane_gate.latch_gate, not through
       buffers from clk``; with the gate itself moved, ``FLW-0943``
   * - Release 1.4 spare link bar
     - The 1.3 base's routed DEF with ``--spare-link-um 40``
     - ``FAIL 2 scan links through spare flops exceed 40.0 um, longest
       spare_27_SDFHx1_13 ... at 107.3 um``, exit 1
   * - Release 1.4 revision ties
     - Seven copies of P5's DEF: an unused tie moved 10 um, a second load on
       a bit's net, a bit's net removed, a pair missing, bit 0 tied low, a
       load on an unused tie, a buffer as a bit's load
     - One FAIL line each (``revision bit 5 ties lie 9.63 um apart``,
       ``... drives 2 pins on 2 cells``, ``... drives nothing``, ``revision
       bit 17 has no tie pair``, ``... want TIEHI``, ``... unused tie ...
       drives``, ``... not a logic gate``), exit 1 each
   * - Release 1.4 memory gate and access monitors
     - The clock-gate bench's ``core_reset`` run on release 1.4's RTL with
       ``read_gate`` enabled always, and with ``write_gate`` fed from the read
       enable; and with the memory gates on the ``ICGx1`` cell
     - ``BENCH FAIL`` with 31,236 and 82,089 errors (``1 read clock edges
       with read enable 0``, ``0 write clock edges with write enable 1``);
       ``24 clock gates watched``, BENCH FAIL
   * - Power split
     - The grade's sign-off power table cut short mid-line and at a line
       end, one hold buffer's power raised by 0.02 mW, a bad line in the
       activity file, the activity file missing
     - ``power_split: FAIL`` (``unreadable line``, ``19361 components without
       power``, ``the classes add up to 81.0164 mW``, ``missing file``), exit
       1 each
   * - Memory clock threshold choice
     - P5's search read with the window's half width in place of the
       distance to the edge on each side (the first rule)
     - The choice put ``lanes[0]`` 0.8 ps before the window at SS on P6, and
       the memory clock check failed, exit 1; the corrected rule keeps every
       pin inside on P7 and P9
   * - Release 1.5 outline rule
     - C1's DEF and outline widened by 5.4 um (a padded die), checked with
       ``--synthesis`` against the depth-3 synthesis
     - ``FAIL core 11148 um2 exceeds the 10715 um2 that 53% of the
       synthesis needs by more than the rounding of 373 um2``, and bank 3's
       memory backs onto the east edge 5.410 um away, exit 1
   * - Memory arrangement
     - C1's DEF with lane 0's memory turned from FN to N
     - ``FAIL memory lanes[0].lane.x_memory.macro pins face a west channel
       of -1.08 um of rows`` and ``... is not back to back with its east
       neighbour``, exit 1
   * - Spare link bar in cluster pitches
     - C1's DEF with ``--spare-link-pitches 0.1``
     - ``FAIL 15 scan links through spare flops exceed 1.9 um``, exit 1
   * - Pin order on a new outline
     - Release 1.4's abstract with the shapes of ``nz_data[0]`` and
       ``nz_data[1]`` swapped, compared with ``--order-only``
     - ``south edge order differs from position 2 on``, FAIL, exit 1
   * - Area split
     - P12's DEF with one hold buffer's master unknown, a component line
       without its dash, a stray line after the pins, the DEF cut short,
       an unknown master in the netlist, an ``always`` statement in the
       netlist, no flow folder, a missing file
     - ``no LEF size for BUFx4_ASAP7_75t_Q``, ``unparsed component``,
       ``unparsed line``, ``no END DESIGN``, ``no LEF size``, ``unparsed
       statement`` and the missing file or folder, exit 1 each
   * - Spare cluster centres
     - 400 registers of one unit boxed in by nine memories 1 um apart, with
       the 1.5 um margin (the earlier script recursed without end on it)
     - ``clusters: cluster at (59.500, 50.000) finds no way out of the
       memories``, exit 1
   * - Memory tap file
     - Release 1.6's first tap file, whose names lacked the database's
       escapes; a level above the three that the tap step reaches
     - ``cts: banks[0].bank.sums.macro in .../memory_taps.txt is no gated
       memory`` and ``cts: no tap at the level given for
       banks\[1\].bank.sums.macro``, the tree step stopped each time
   * - Memory clock thresholds without a buffer
     - F10's thresholds, whose bank memories have no buffer, applied to
       F0's routed database, where every memory has one; release 1.4's
       thresholds applied to the first layout whose bank 0 gates hang on
       the tree
     - ``FLW-0946 ... the read gate of banks[0].bank.sums.macro is listed
       without a buffer but has one`` and ``FLW-0943 ... has no memory
       clock buffer``, exit 1 each; release 1.4's thresholds on F0's
       database passed as the control
   * - Memory clock search
     - F0's routed database with the read gate of bank 2's memory moved
       from its buffer to the tree net above it
     - ``memory_clock_search: only one gate of banks[2].bank.sums.macro
       hangs on the tree``, exit 1
   * - Memory clock choice
     - F10's search at SS with lane 3's nine arrivals given a second time
       under an LVT buffer
     - ``clock_choice: lanes[3].lane.x_memory.macro has buffer flavours
       ['-', 'L']``, exit 1
   * - Closure classes
     - F0's setup endpoint report cut after 50 lines
     - ``class_paths: ... ends without its endpoint count, so it is cut
       short``, exit 1
   * - Release 1.7 patch compare (``map_revision.py``)
     - ``grade1200/metal/patch.txt`` with bit 1's tie move left out; with
       ``sent_next`` on the inverted start; with the flag's clear input on
       the tie
     - ``the patched base differs from the revision's synthesis at 1
       endpoints`` (``ring.ring_out_frame[1]/D``, ``ring.settings_clear/D``
       and ``entry.beat_error/D``), exit 1 each
   * - REVISION tie check at a value (``--revision-value``)
     - P2's routed DEF checked at 0x00000001, F10's at 0x00000002
     - ``revision bit 1 tie ... drives nothing`` and ``unused tie ...
       drives [('_61299_', 'A1')]``, floorplan check FAILED each time
   * - Wire of the changed nets (``wire.py``)
     - an empty report in place of the metal step's
     - ``wire: no changed net in /dev/null``, exit 1
   * - Release 1.7 mutants (``make grade1200-metal-mutants``)
     - fifteen mutants of the new logic
     - every mutant caught by at least one run, the copy without a mutant
       passing all twelve
