==============================
Ucluelet-SpMV design review
==============================

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Each finding below gives the
failing case, its severity, the fix or the reason for none, and the test or
run that covers it. Runs are named as the testbench and the flow name them.
Each result is that of the latest run on the current RTL. A run marked
planned has not been run yet, and a run marked as a miss fails and is listed
among the misses. The ordering models of ``make model`` were run and found no
error.


1 Findings
==========

The findings of the review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 1
     - A row-8 product P issues at edge 7 and a row-16 product Q at edge 8.
       A later row-8 product S issues at edge 12 to forward from A3. When its
       operand register loads at edge 13, A3 holds Q's sum, and P's sum is
       only in the memory written at the edge that latched S's read. Row 8
       receives row 16's sum. About 2% of random products issue 5 or 6 edges
       behind their row's previous product.
     - High
     - The sum operand is chosen by the issue distance ``d``. A product waits
       at 1 to 3, takes A3 at 4, takes the write-stage register at 5 (the
       read latched at the write edge is ignored) and reads memory from 6.
     - ``test=hazards`` (passes), ``make model``
   * - 2
     - Bank 0 is full, M3 holds a beat for banks 1 to 3, and M2 a beat of four
       products for bank 0. An advance formed from M3's banks lets the lanes
       move twice, and at least two bank-0 products are overwritten. A cycle
       model lost 8 products in 60,000 cycles at six entries and 307 at
       three.
     - High
     - The advance is formed for the products that will sit in M3 at the
       edge it controls, those of M2 when the lanes move and the untaken ones
       of M3 when they hold. Each lane carries ``row[1:0]`` down for this.
     - ``test=backpressure`` (passes), ``make model`` for one bank
   * - 3
     - With no issue counted in the look-ahead, three cycle models gave 2.15
       to 2.17 products a cycle at three entries against a goal of 2.2 (2.58
       to 2.61 at four, 3.12 to 3.14 at six) before drains. Drains of about
       270 cycles a row block lower this further, and the sizing rule can
       land on three entries.
     - High
     - The queue count includes the issue decided in the current cycle (the
       models then give 2.55, 2.90 and 3.27). The workload is fixed at 2,048
       products a column block and 16,384 a row block (about 2.44, 2.77 and
       3.11 with drains). ``QUEUE_DEPTH`` is only set to a depth at which the
       workload run meets its goal.
     - ``test=workload`` at the chosen depth of 8 (passes, 3.35 a
       cycle), ``make bench-depth3`` (passes, 2.50 a cycle)
   * - 4
     - Drain beat ``k`` is taken at edge ``e``, but the drain sees ``y_ready``
       only after ``e`` through its input register, so the fabric takes the
       same beat again at ``e + 1``.
     - High
     - ``y_ready`` enables a two-entry output buffer beside the ``y`` pins,
       and the drain works from the buffer's registered occupancy.
     - ``test=drain`` (passes), ``make model``
   * - 5
     - The partial-sum write lies inside the macro, out of the testbench's
       reach. The first port event after it is the drain, at an offset the
       plan did not state, so a port-level bench reports 14 against the bound
       of 13.
     - Medium
     - The specification fixes the drain offset at 3 edges. The latency run
       sends one beat with one valid end-of-block entry at a count of 1 and
       subtracts the offset. ``QUEUE_DEPTH`` comes from the package that the
       RTL and the testbench both import.
     - ``test=latency``, printing ``FIGURE latency_cycles`` (passes, 12)
   * - 6
     - ``nz_valid`` and the registered ``nz_ready`` are high when ``rst_n``
       falls in mid-cycle. At the next edge the fabric counts the beat as
       taken while the entry is reset, and the beat is lost. ``x_ready``,
       ``y_valid`` and ``ring_out_valid`` fail the same way.
     - High
     - These four outputs pass one gate after their register that holds them
       low while their domain's reset is asserted.
     - ``test=core_reset`` (passes), ``test=ring_reset`` (passes)
   * - 7
     - Settings qualified by a toggle fail on resets. A ring reset returns the
       toggle to 0, so the core takes the default count in mid-row-block, or
       nothing, depending on how many writes came before. A core reset after
       an even number of writes leaves the core on the default while the ring
       holds the new count.
     - High
     - Settings cross on a request level held with its data until
       acknowledged, and the core captures on the request's rising edge only.
       The count applies from the next row block, and after its own reset the
       core fetches a fresh copy.
     - ``test=ring_reset`` (passes), ``test=core_reset`` (passes),
       ``test=ring`` (passes)
   * - 8
     - The lanes are stalled with their gates closed when a short ``rst_n``
       pulse arrives. The lane registers get no clock during the reset, the
       advance sees the emptied queues, and up to 24 stale products enter the
       next row block.
     - High
     - Every clock gate is forced open while its domain's reset is asserted.
     - ``test=core_reset`` (passes)
   * - 9
     - A 40 um bump array with alternating rails gives the block only four VDD
       sites, and all 16 mW of SRAM power lies in the north strip. A mesh
       model of M8 and M9 with straps every 10 um and point feeds gave 3.1%
       at 6 mW of logic and 3.8% at 12 mW before the lower layers, and 4.8 to
       6.5% with straps every 20 um.
     - High
     - A stated power estimate, M8 and M9 straps at most 5 um apart per rail,
       the pad footprints on the M9 straps as feed points, one registration of
       the bump array, and M8 straps over M6 straps joined by M7 via stacks.
     - Sign-off's ir check with these feed points (passes in the first whole
       sign-off run, 1.72% on VDD and 2.11% on VSS)
   * - 10
     - The limit of 96,000 cells lets a synthesized netlist of up to 144,000
       logic cells pass the size check.
     - Low
     - The first estimate of about 48,000 placed cells assumed about 5,000
       cells a multiplier and 2,500 an adder, and synthesis maps them to
       about 1,670 and 1,160. The planned size is corrected to about 36,000
       placed cells at a depth of 8, and the ceiling in the limits is now
       72,000, twice that. No logic is added or removed.
     - Cell count of every synthesis and layout run
   * - 11
     - Four 8.36 um macros on a 21 um lane pitch leave 12.8 um channels, under
       the 14 um at which rows beside a macro get taps. About 3,000 hold
       buffers (50 ps on about 75 nets a macro) must go beside the pin edges
       and were not in the estimate.
     - Medium
     - Each set of four macros forms two back-to-back pairs with the pins
       facing out to channels of at least 14 um (about 20 um at the starting
       outline), and the hold buffers are counted in the placed-cell
       estimate.
     - Floorplan check in CI (passes), tap rule of ``signoff run --early``
       (passes on the first placement)


2 Lesser findings
=================

The lesser findings are listed below. Each was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The issue rule as first written blocked the forwarding that it
       described.
     - Low
     - The rule was rewritten around the issue distance of finding 1.
     - ``test=hazards`` (passes)
   * - 13
     - Stage balance was to be measured on placed paths, which differ from
       the routed ones.
     - Low
     - Stage balance is measured post-route at SS.
     - Stage-balance measure after routing (passes, 51 ps spread at SS on the
       routed rebuild)
   * - 14
     - A stage was given 1,000 ps, which leaves nothing for uncertainty,
       clock-to-output, setup, derate and skew.
     - Low
     - A stage has about 940 ps for logic and wire.
     - Placed slack within 59 ps in the flow (passes, +54.2 ps at SS on the
       routed rebuild)
   * - 15
     - The registered ``nz_ready`` takes one more beat after the last
       end-of-block beat of a row block, which the plan did not place.
     - Low
     - The entry holds that beat through the drain.
     - ``test=drain`` (passes), ``make model``
   * - 16
     - A stalled x read needs the memory output to hold while the read
       enable is low, and a masked write must keep the other half of the
       word. Neither was stated for the memory model.
     - Low
     - The memory model and the specification state both.
     - ``test=windows`` (passes), ``test=hazards`` (passes), ``make model``
       for the masked write
   * - 17
     - Holding ``scan_en`` by case analysis in the flow leaves the chain
       links behind clock gates untimed.
     - Low
     - The flow's own constraints leave ``scan_en`` free.
     - Shift-mode timing at sign-off (passes, +913 ps of setup at SS)


3 Second review
===============

A second review of the plan added the four cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 18
     - ``rst_n`` falls at an arbitrary time in mid-traffic. The gate after
       ``nz_ready`` drops it inside the setup window of the running fabric,
       so one fabric register counts the beat and another does not. In the
       ring, the reset reaches the settings registers just before a ring
       edge and the request register just after it, so the request rises with
       default or mixed data, which the core captures about 3.5 ns later. A
       zero-delay simulation shows neither.
     - High
     - ``reset_sync`` passes assertion as well as release through its
       flip-flops, and its last register drives the synchronous resets, the
       clock gates and the output gates as timed paths.
     - ``test=core_reset`` (passes), ``test=ring_reset`` (passes)
   * - 19
     - ``0x3F7FFFFF x 0x00800000`` is added to a cleared row. Ordinary
       binary32 arithmetic followed by a flush rounds the exact product
       2\ :sup:`-126` - 2\ :sup:`-150` up to 0x00800000 and keeps it, while
       hardware that normalizes first flushes it to 0. Both readings follow
       the stated rule. The sign of a flushed negative sum and the NaN
       pattern were open as well.
     - High
     - Inputs are flushed first. Results are rounded to 24 bits with an
       unbounded exponent and then flushed below 2\ :sup:`-126` to zero of
       the same sign. Every NaN result is 0x7FC00000.
     - ``test=special`` (passes)
   * - 20
     - The core raises a status request, and a core reset lowers it and
       clears the status after the request has entered the ring's
       synchronizer. The ring stores the cleared data as a valid report, or a
       mixture of old and cleared bits when the clear comes close to its
       capture edge.
     - High
     - The status holding register is left out of the core reset, which
       clears only the request, and it is not reloaded until the bank clear
       after the reset has ended.
     - ``test=core_reset`` (passes)
   * - 21
     - The count is 8, row block N is draining, and the skid register already
       holds the first beat of N+1 when a count of 5 arrives. Whether N+1
       runs on 8 or on 5 was open. If the fabric sends eight column blocks
       and the engine uses 5, it drains incomplete sums.
     - High
     - The count is latched when a row block's first beat leaves the entry
       for the lanes, so a held beat runs on the new count. ``STATUS[15:0]``
       shows the count in use.
     - ``test=ring`` (passes), ``test=drain`` (passes)
   * - 22
     - On layout L4-f3 the register files' clock pins arrive at 146 to 307 ps
       at SS, against 225 to 245 ps for the registers, with no skew plan that
       states it. The memory clock step had hung lanes[0]'s memory two levels
       below the root and the others behind a BUFx4f loaded with 50 fF.
     - Medium
     - The memories hang from the register tree's leaf level, chosen by
       estimated arrival (the specification, Clocks). On L5-f4 they arrive
       at 226 to 246 ps inside 221 to 252 ps at SS, and inside the window at
       FF too.
     - ``make memory-clocks`` (passes on L5-f4, fails on L4-f3), SO5
   * - 23
     - Bank 1's clock gate with its test enable held at 1 keeps the bank
       clocked while idle, and no test sees a gate that never closes.
     - Medium
     - A monitor on every clock-gate cell checks each gated clock against its
       enable and ``scan_en``, in a second bench of the same top.
     - ``test=core_reset +clock_gates`` (passes), mutants ``--seed 2``
   * - 24
     - The three mode constraint files repeat about a hundred lines, so a
       budget changed in one can drift from the others.
     - Low
     - The shared part is one file that each mode reads. Timing on L4-f3 was
       unchanged in every mode and corner.
     - Sign-off timing before and after (``runs/closure.rst``), SO5


4 Review of the 1 GHz grade's plan
===================================

The grade's plan (the specification, section 19) was reviewed from the
requirements, the plan and the 1,000 ps target alone, with the kit's Liberty
tables for figures. The review's eleven findings are listed below. Runs are
named as in the run records: G1 is the grade's first layout, and SO7 its
whole sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - The placed slacks of P1 put the first multiply stage 143 ps behind A3
       (M1 +111.4 ps, A3 +254.4 ps), against a balance bar of 120 ps, and the
       plan had no step that measures balance.
     - High
     - The plan states that balance is the spread of the stages' worst
       arrivals, measured post-route at SS by the stage-balance check, and
       that placed slacks are not that measure, since repair shortens a path
       only as far as its slack asks. On G1 the stages end within 53.3 ps
       (M1 902.0 ps, M2 848.7 ps).
     - ``make grade-checks`` (stage balance passes on G1)
   * - 26
     - If the 470 ps fabric budget counted from the block's clock pin, about
       220 ps of insertion delay would be charged to every output path, and
       P1's outputs would miss by about 59 ps and its inputs miss hold at FF.
       The plan did not say where the budget is measured.
     - High
     - The plan states that port budgets count from the mean clock arrival at
       the registers, as sign-off times them and as for release 1.1. The
       grade's stand-alone SDCs and Liberty carry the same reference.
     - Sign-off slack on G1 (port paths pass at SS and FF), view checks
   * - 27
     - The stage budget allowed 100 ps for clock-to-output and setup, while an
       RVT scan flip-flop takes about 139 ps at SS, and the skew allowance
       had no room for the derate on unshared clock branches. The logic
       allowance is about 734 ps, not 776 ps.
     - Medium
     - The budget table uses 140 ps for the flip-flop and keeps 50 ps for
       skew and clock-path derate, giving about 738 ps of logic. The 720 ps
       synthesis aim stands on the routed result rather than on the ratio.
     - G1 routed setup +30.6 ps (flow), SO7
   * - 28
     - The plan called a port path one wire, one buffer and a register, while
       P1's ports took 357 ps in and 333 ps out of 495 ps.
     - Medium
     - The plan says which logic the port paths carry (valid inputs into the
       stall and advance logic, ready outputs through the reset gate) and
       gives P1's use of the budget.
     - ``make grade-triage`` (port classes on G1: +62.1 ps in, +90.7 ps out)
   * - 29
     - A launch flip-flop swapped from RVT to SLVT after hold repair loses
       about 13 ps of hold at FF, which takes the whole 15 ps margin, and the
       plan did not say that hold is repaired after a late fix-up.
     - Medium
     - No threshold or size changes after the last hold repair. A routed
       fix-up stage, if one is needed, repairs hold at FF in both modes after
       any change. G1 needed no fix-up stage.
     - SO7 (hold at FF in both modes)
   * - 30
     - The plan kept the tree on release 1.1's figures, and the derate on
       unshared branches brings the effective skew near the 50 ps allowance.
     - Medium
     - The grade's tree is measured on its own layout. On G1 the insertion at
       SS is 224.5 to 266.1 ps with 41.6 ps of skew, and 125.4 to 148.6 ps
       with 23.2 ps at FF, and sign-off's clock checks hold it to the grade's
       period.
     - ``make grade-checks`` (clock report), sign-off clocks on G1
   * - 31
     - The drop analysis counts each register file at a fixed 2 mW, so the
       worst spot grows with the logic current. Scaled that way VSS reaches
       2.6 to 2.9%, not 2.4%.
     - Medium
     - The plan scales the drop by the logic current and states the smaller
       margin. Sign-off measures it on the routed grade.
     - SO7 (ir)
   * - 32
     - The power table's logic line was below its own rule (21.7 mW, not
       21.5 mW) and left out SLVT's higher switching energy.
     - Low
     - The logic line is a range, 21.7 to 24.2 mW, for a total of 82 to
       85 mW against the 87.0 mW goal.
     - SO7 (power, goal on power_mw)
   * - 33
     - P1's SLVT share fell from 6.9% at placement to 0.5% after the tree with
       no reason given, the 28% trigger sat before the tree, and the share's
       denominator was not defined.
     - Low
     - The plan gives the cause (the repair after the tree swapped 10,484
       cells, mostly back to RVT), defines the share over every standard cell
       but fill, taps and decaps, and counts it after placement, after the
       tree and on the final netlist.
     - ``make vt-share`` on G1 (0.5%), SLVT and LVT by unit in the run
       records
   * - 34
     - Utilization of 63% holds only with the macros counted, and the fixed
       outline overrides the 53% starting-utilization rule without saying so.
     - Low
     - The plan states that the fixed outline replaces the rule, the
       convention (macros counted) and the grade's starting utilization.
     - The specification, section 19
   * - 35
     - Stale references: latency and throughput are not in sections 10 to
       16, the placed gate of section 16 (5% of the period) conflicts with
       "a few ps", "more than 130 ps" is false for P2, and the settings
       capture of about 3.5 ns is 3.0 ns at 1,000 ps.
     - Low
     - The plan names release 1.1's bench for latency and throughput, says
       the routing gate is stricter than section 16's, limits the port
       statement to P0 and P1, and gives the 3.0 ns capture bound.
     - The specification, section 19


5 Review of the release 1.3 plan
================================

The plan of the spare base and the metal revision (the specification,
section 20) was reviewed from the requirements, the plan and the change
request alone, with G1's routed layout and the kit's libraries for figures.
The review's ten findings are listed below. S2 is the base's layout, MR4 the
metal revision's, and the trial runs are named in the two layouts' records.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 36
     - Six of the ten nets of the base that the flag patch reconnects (the
       ``nz_valid`` copy, two end-of-block inputs, one valid input, the
       flag's inverted output and the reset copy) already run on M6 or M7.
       Routing them again with M5 as the top layer removes that wiring and
       changes the V5, M6, V6 and M7 masks.
     - High
     - A net that only gains a pin keeps its wiring, and only nets that lose
       a pin are routed again. In the base's own routing session this still
       left two nets (``nz_data[49]`` and ``nz_data[177]`` inputs) with new
       wiring on V5 to M7 (MR3). The step now routes in a session of its
       own, where every unchanged net is special wiring and a gained net's
       kept wiring is a pin that its new branch joins, so MR4 changes only
       M2 to M5 and V1 to V4.
     - MR4's mask list (``make metal-masks``), ``make metal-mask-check``,
       sign-off's frozen layers check
   * - 37
     - The bank and lane registers sit behind eight clock gates, so a spare
       flop on the free-running clock could not hold a bank's or lane's
       state bit, and the rule for further clusters contradicted the rule
       by unit.
     - Medium
     - Each cluster's flop takes the clock net, gate included, that most of
       its nearest registers share. The floorplan check holds it to a clock
       that at least a quarter of them share.
     - ``make spares-floorplan-check`` on S2 (passes; 28 misses on the
       trial layout S0 with every flop ungated)
   * - 38
     - A port maps to three to five nets of the same function through its
       hold buffers, and the reset synchronizer's output is active low. A
       query that took the port-side net would skip the hold buffers and
       miss hold at FF by about 4 to 7 ps.
     - Medium
     - Each anchor takes the nets of its function that the endpoint's old
       next-state logic reads, which keeps the old path's buffers and the
       active-high reset copy of the old gate.
     - MR4's anchor list, sign-off hold at FF on MR4
   * - 39
     - The plan said hold at FF grows on the new flag path. The four LVT
       gates are faster than the old RVT set term, so hold shrinks, to
       about 20 ps, and the only metal-only hold fix is one ``BUFx2``.
     - Low
     - The plan states the smaller hold margin, and the record gives the
       new paths' hold at FF before and after.
     - ``make metal-paths`` on S2 and MR4
   * - 40
     - The flag patch touches 10 nets of the base, not 7, and two of those
       left out carry M6 and M7 wiring.
     - Low
     - The plan recounts, 20 changed nets for the flag and 12 for
       REVISION, within the written estimate of 80.
     - MR4's changed-net list, goal on nets_rerouted
   * - 41
     - The ring has one cluster, and REVISION takes part of it. A later
       revision can set only two or three more bits before a neighbouring
       cluster is needed.
     - Low
     - Stated as a limit of the plan. Building REVISION into the base would
       change release 1.2's function, which the base must keep.
     - The specification, section 20.5
   * - 42
     - The cost table gave 0.3 uW of spare leakage, 0.5 points of
       utilization and 96% RVT registers, against 0.44 uW, 0.65 to 0.73
       points and 99.2%.
     - Low
     - The table is corrected.
     - The specification, section 20.2
   * - 43
     - Nearest-link insertion puts 0 to 4 spare flops on each chain, and
       each spare flop adds an inversion that the chain report must carry.
     - Low
     - Spare flops take links under a cap that keeps the core chains within
       one flop, and the chain report is written again with them.
     - ``make spares-floorplan-check`` (chains of 358 and 359 flops),
       scan shift on S2 and MR4
   * - 44
     - The 36 spare flops are registers that the RTL lacks, and the plan
       named no constraint for them in the equivalence checks.
     - Low
     - With ``scan_en`` at 0 each holds 0 and drives only a scan input, so
       the checks see no output that depends on them. The plan says so.
     - Sign-off equiv and rtl on S2, hand-off netlist equivalence
   * - 45
     - A REVISION leg qualified by the ring reset pin rather than its
       synchronized copy would answer for two or three ring cycles after
       release while the ring still holds its reset.
     - Low
     - The leg takes the read path's existing decode net, which carries the
       synchronized ring reset.
     - Bench runs of REVISION in the first ring cycle after each reset


6 Review of the release 1.4 plan
================================

The power plan of release 1.4 (the specification, section 21) was reviewed
from the requirements, the plan and the grade's power record alone. The
review worked the cases of a read after a stall, read data held behind a
stopped clock, a read and a write of one address in one cycle, scan shift
and capture, the first access after each reset, the memory clock's arrival
at FF behind a gate, hold at the memory inputs and the power estimate. The
read after a stall, held read data, scan, the resets, enables unknown after
power-up, hold at the memory inputs and the estimate's arithmetic held. The
review's ten findings are listed below. P1 to P12 are the release's layouts
and SO13 its sign-off run, named in the release's record.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 46
     - A memory gate hung on a net below a lane's gate gets no clock edge in
       a cycle where the loader writes while the lane is stalled, so the
       x word is lost and y is wrong.
     - High
     - Taps are taken only from the free-running tree: the leaf search
       stops at every clock gate. The clock step on the routed layout traces
       every memory gate's clock to ``clk`` through buffers alone and stops
       the flow otherwise.
     - The trace in ``lowpower/clock_fix.tcl`` on P12 (seen to fail with a
       lane gate planted above a memory buffer), sign-off gatesim and equiv
       on P12
   * - 47
     - A tap range of 121 to 142 ps, from the gate's largest delay and the
       tree's mean ratio, lands the pin 2.4 ps ahead of the FF window with
       the gate's smallest delay, and 0.1 ps after the SS window at the
       other end.
     - Medium
     - The gates take their SLVT twins before the tap is chosen, so the gate
       is a smaller share of the path, the tap is chosen by the arrivals at
       both corners, and on the routed layout each memory's gates and
       buffers take the threshold twins chosen from the arrivals of every
       pair at SS and FF together. On P10, with the tap chosen at SS alone,
       no pair put ``lanes[2]`` inside the FF window.
     - ``make lowpower-clock-search``, the memory clock check at SS and FF
       on P12
   * - 48
     - A memory's read and write clocks on different taps leave the order
       of a read and a write of one address in one cycle to the layout.
     - Medium
     - Both gates of a memory hang on one tap, through one buffer or one
       each, and take the same thresholds. The banks never use a word read
       at the edge that writes it: at distance 5 the write-stage register
       is forwarded (section 6).
     - The memory clock check's ``rclk`` and ``wclk`` columns on P12, bench
       ``test=hazards`` on RTL and sign-off gatesim
   * - 49
     - The enable slacks, windows and taps came from G1, while the release
       is laid out as the 1.3 base.
     - Medium
     - The release's own layout gives them: the memory clock check now
       lists each gate's clock arrival and its enable's setup and hold
       slack.
     - The memory clock check at SS and FF on P12, the release's record
   * - 50
     - Sign-off counts no internal power on the register files' address,
       data and mask pins, about 3.7 mW on the workload, more than the
       estimate's 3.5 mW margin.
     - Medium
     - The target is sign-off's figure, which the limits name. The bus
       power that sign-off leaves out is computed beside it from the same
       activity and reported.
     - ``make lowpower-power-split`` on SO13
   * - 51
     - If synthesis dropped a ``REVISION`` bit's read-mux term, or repair
       moved a tie from its partner, moving the bit's connection in metal
       would change nothing.
     - Medium
     - The ties are kept by synthesis as instantiated cells and are
       dont_touch in the layout with their nets, and each unused tie is
       placed against its bit's tie.
     - The floorplan check's revision ties on P12 (every used tie drives
       one load, every pair within the bar); no trial metal change was made
   * - 52
     - The G1 classes add to 80.98 mW in the plan's rounded table, the
       tree's 3.30 mW was given as G1's, and the leaf lever is 0.245 mW.
     - Low
     - The text is corrected, and the script's sum is to 0.01 mW of the
       unrounded figures.
     - The specification, section 21.5, ``make lowpower-power-split``
   * - 53
     - The memory clock buffers were taken to be gone once the gates drive
       the macros, so the estimate's row is off by about 0.05 mW.
     - Low
     - Each memory keeps a buffer of its own, which now drives the two
       gates. The plan says so.
     - The power split of SO13
   * - 54
     - An asynchronous reset asserted inside the gate's setup window could
       give a runt pulse on a memory clock.
     - Low
     - None needed: the core reset is synchronized (section 11), so the
       enables change only after a clock edge.
     - Bench ``test=core_reset`` in mid-traffic, sign-off timing of the
       synchronizer's paths
   * - 55
     - A tap high in the tree feeds a long wire to its gate, which adds load
       and skew after the tree is built.
     - Low
     - The memory's buffer stands beside its gates and isolates the tap,
       and the repair runs after the gates are hung.
     - Sign-off hold at FF and the memory clock check on P12


7 Review of the release 1.5 plan
================================

The plan of the compact derivative (the specification, section 22) was
reviewed from the requirements, the plan and release 1.4's records alone.
The review worked a repeated row that fills a three-entry queue while the
adder forwards, a full queue and a stalled beat in the first cycle after
each reset, the throughput goal's formula at depth 3, the fabric pins on
the shorter south edge, the register files' clock window, the drop on the
new die, the farthest register from its spare cluster and the stage budget
in a smaller die. A cycle model written from the RTL, with two planted
faults that it caught, found no product lost, reordered or stalled for good
in directed cases and 700 random runs. The resets, the formula (2.2 at
depth 3, against the bench's 2.502), the south pins, the drop (a sheet model
gives about 1.5% on each rail), the spare rule and the stage budget held.
The review's six findings are listed below. C1 to C3 are the release's
layouts and SO14 its sign-off run, named in the release's record.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 56
     - 40 um2 more of cells (1.2%) moves the outline to 280 rows and a
       12,088 um2 die, where section 14.2's pairs fit again, and the plan
       called the die's risk none. Its own unit rows gave 3,544 um2, not
       3,432, because the banks' issue select was left out.
     - Medium
     - The outline is taken from the release's own synthesis, the step
       and the headroom are stated, the banks' rest has a depth-3 row, and
       the spare step scales the plan's count by the die area rather than
       taking a fixed 31 (sections 22.4 and 22.7).
     - ``make compact-floorplan-check`` with ``--synthesis``, seen failing
       on a padded outline
   * - 57
     - The unit table counted the register files in the lanes and banks
       and again in a row of their own, so it added to 14,230 um2 against a
       13,669.6 um2 die, and the queues' shares were misstated.
     - Low
     - The table adds to the placed total, and the shares are a third of
       the standard cells' area and of the registers.
     - ``scripts/area_split.py`` on P12
   * - 58
     - The power estimate left out the register files' other pins and
       leakage (1.16 mW) and scaled their clock pins by the bench window's
       1.34, not the power run's 1.32.
     - Low
     - Both are corrected, giving 54.7 mW.
     - The power split of SO14
   * - 59
     - The north edge holds 137 pins, not 55, chains 8 to 15 are 2.69 um
       apart, and ``clk`` now enters over the middle pair of memories
       rather than a channel.
     - Low
     - The count and spacings are corrected. The pin order is kept, so the
       clock runs over lane 3's memory on M5 and above, and the tree's
       insertion delay is read on the layout.
     - The clock report of C3 and sign-off's clock checks in SO14
   * - 60
     - The plan counted 4,495 core scan flops, which includes the ring
       chain's 117.
     - Low
     - 4,378, with about 276 flops a chain.
     - The floorplan and scan check's chain list on C3
   * - 61
     - The plan's own figures give about 29,900 placed cells, not 28,500.
     - Low
     - The estimate is corrected.
     - The cell count of C3


8 Review of the release 1.6 plan
================================

The plan of the 1,200 MHz grade (the specification, section 23) was
reviewed from the requirements, the plan, the grade's limits and release
1.4's records and RTL alone. The review worked a row repeated at issue
distances 1 to 6 with and without the queue patch, a beat stalled in the
first cycle after each reset, a beat offered in the cycle that ready falls,
the latency count from the RTL, the register files' clock window at 833 ps,
the throughput and the channel's rate, and the power and drop at 1,200 MHz.
The patch adds and moves no register, so the stall distances (1 to 3) and
the forwarding distances (4 and 5) of section 6 hold, and a product taken
into the queue in the cycle that its row issues is still held back. The
resets, the handshake and the latency of 12 register stages held. The
review's nine findings are listed below. F0 to F11 are the grade's
layouts and SO15 its sign-off run, named in the grade's record.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 62
     - The plan gave the register window from the tree step (229.2 to
       236.6 ps at SS) beside a port register at 217 ps and a mean of
       255 ps from global route, and the SS window so read was narrower
       than the FF window, which no earlier release showed.
     - Medium
     - The window is restated from F0's routed layout for one set of
       registers (236.8 to 253.4 ps at SS, 130.3 to 151.7 ps at FF), with
       the step taken where no threshold pair fits (SLVT twins at the tap).
     - The memory clock search and check on F0 to F10 (every memory
       inside both windows on F10)
   * - 63
     - Delaying the port registers' clock by 38 ps at SS moves them about
       17 to 22 ps at FF, where F0's input hold is +16.4 ps, and the hold
       repair then costs more at SS than the delay gains. It would also
       move the window after the memory thresholds were chosen.
     - Medium
     - The delay is dropped from the plan. The port registers keep the
       tree's clock, and a few ps are left to sizing by ECO.
     - Slack by class at SS and FF on each routed layout, and SO15
   * - 64
     - At 3.356 products a cycle the grade sustains 4.03 G nonzeros a
       second on random rows, 84% of the channel's 4.8 G, and only the
       peak equals the channel.
     - Low
     - The sustained rate is stated in the plan and the integration notes.
       The goal per cycle is met by the locked bench.
     - The workload run at depth 8 at 833 ps
   * - 65
     - The power table scaled the register files' 1.031 mW of leakage with
       the clock, scaled the logic by cells (3.4%) and not also by area
       (11.7%), put the patch at 0.7 mW against 1.6 mW at the mean energy
       of a cell, and left out the register files' bus pins, which the
       chip's budget must carry.
     - Low
     - Rows corrected (76.5 to 77.6 mW), with the chip's figure of 81 to
       82 mW.
     - The power split of the grade's sign-off run
   * - 66
     - The drop was scaled by the total power's ratio (1.16), which holds
       the fixed estimates, while the worst spots sit beside register
       files whose clock current scales by 1.2. Section 19.8 also says the
       drop counts each register file at a fixed 2 mW, against the
       integration notes, section 3, which the sign-off runs follow.
     - Low
     - The bound is 1.24 times release 1.4's, at most 1.92% and 2.54%.
       Section 19.8's sentence is wrong and the integration notes hold.
     - Sign-off's drop check on the grade
   * - 67
     - The stage bar was written as 100 ps, while 12% of 833 ps is
       99.96 ps.
     - Low
     - The table gives 99.96 ps, which the stage check already derives
       from the period.
     - The stage-balance check
   * - 68
     - The plan said an adder stage would widen the stall window from five
       issues to six, while section 6 stalls at distances 1 to 3 and
       forwards at 4 and 5.
     - Low
     - Reworded: a fourth stage would stall at 1 to 4 and forward at 5 and
       6.
     - The bench's same-row cases at distances 4 to 7
   * - 69
     - The targets left out the settings capture bound, which becomes three
       core cycles, 2.5 ns.
     - Low
     - Added to the targets.
     - Sign-off's crossing and reset bounds at 833 ps
   * - 70
     - The placed-cell estimate covered F0 alone, while the patch's
       synthesis (39,385 cells) gives about 44,500.
     - Low
     - Both figures are given.
     - The cell count of each layout


9 Review of the release 1.7 plan
================================

The plan of release 1.7 (the specification, section 24) was reviewed from
the requirements, the specification, the interface, the revision's RTL
patch and its gate patch alone, with no run record, bench or netlist. The
review built a cycle model of the ring and core sides of both transfers,
for release 1.6 and release 1.7, with random clock phases and random
synchronizer outcomes, at 833 and 1,176 ps, and seven planted faults each
failed it. It worked the cases that the change request names: a beat that
sets the flag at the core edge that takes the clear (7,114 coincidences,
none lost), a clear during a ``COL_BLOCKS`` transfer and the reverse, a
clear during a clear, the first ``STATUS`` read that shows the cleared
flag, each reset alone with a clear waiting or in flight in traffic and an
access in the first cycle after each, and writes with bit 19 low or other
bits high (the decode exact over all 2^19 frames). With no clear written the
model of release 1.7 equals release 1.6 edge for edge in 300 runs with
resets. The status acknowledgement always equals ``status_request_seen``
after a ring reset, so the reuse of its flop is sound, and every gate
equation and anchor polarity of the gate patch matches the RTL where the
consumers of the moved net read it. The review's ten findings are listed
below. P2 is the revision's layout and SO16 its sign-off run, named in the
revision's record.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - 71
     - The pending clear reaches the transfer only through the moved OR
       of ``send_pending`` and the fetch. If the request's next state, the
       ``STATUS[18]`` read bit, the start, its inverse or the
       ``settings_data`` enable were built from their own copy of that OR,
       a clear alone would never start, or would send a stale count or a
       0 clear bit.
     - High
     - On F10 every one of these reads the moved net: the map's compare of
       every register input of the patched netlist with the revision's
       synthesis, the request, ``STATUS[18]``, the 16 ``settings_data``
       bits and both new registers among them, found no difference.
     - The map's compare (7,210 inputs); ``test=clear_at_rest``, a clear
       written to an idle ring, on P2's netlist in SO16
   * - 72
     - The flag's reroute assumes that the old next-state gate reads the
       true flag net, while the scan flop has an inverted output only.
     - Medium
     - F10's gate reads an inverter of the flop's output; the reroute
       found that one pin in the flag's next-state cone.
     - The map's compare; ``test=clear_take_edge``
   * - 73
     - The plan lists no constraint or crossing change, while the revision
       adds a ring-to-core path from the reused flop to the flag and a new
       source into the acknowledgement's synchronizer.
     - Medium
     - The clear bit is bounded as ``settings_data`` is
       (``constraints/beat_clear.sdc`` in the revision's mode files), and
       the crossing list names ``status_request_seen`` as the
       acknowledgement's source and the reused flop as qualified data.
       Before the bound, the partial run E1 missed hold on that path by
       40 ps.
     - SO16's slack, crossings and exceptions checks
   * - 74
     - Every clear carries the ring's ``COL_BLOCKS``. After a ring reset
       alone that is 1, so a clear then silently sets the core's count to 1.
     - Medium
     - The interface, section 4.4, tells firmware to write ``COL_BLOCKS``
       again after a ring reset before it clears the flag.
     - ``test=clear_resets``
   * - 75
     - No testbench run is named for the clear or its reset cases, so
       mutants of the new lines would survive.
     - Medium
     - Five tests were added to the revision's bench, and fifteen mutants
       of the new logic are each caught by it.
     - ``make grade1200-metal-mutants``
   * - 76
     - The interface's bound for the first read that shows the cleared
       flag was open. Worst case, the read 6 ring cycles after the first
       read with ``STATUS[18]`` low is the first fresh one.
     - Low
     - The interface gives 6 ring cycles, with the first bit-18-low read
       after the clear's write and no reset in the window.
     - ``test=clear_status_lag`` (largest lag 6 in 40 clears in traffic)
   * - 77
     - "About eight ring cycles" understates the status lag, which can
       reach about 9.6.
     - Low
     - The interface now says about eight and at worst about ten.
     - The interface, section 4.3
   * - 78
     - Section 24.3 cited sign-off's RTL check for the equality of the two
       status registers, which it does not show, and left open how the
       reused registers pair with their RTL names.
     - Low
     - The section gives the induction, and says that the RTL check pairs
       the reused flops by function.
     - SO16's RTL check
   * - 79
     - After a core reset with a transfer in flight, a waiting clear goes
       in the transfer after that one, not with the fetch.
     - Low
     - Reworded in the specification, section 24.2, and the interface,
       section 4.4.
     - ``test=clear_resets``
   * - 80
     - The plan does not say what still reads the reused flop's output.
     - Low
     - The hold buffer into ``status_ring[16]``'s scan input, as before,
       and the old inverter whose only load, the old next-state gate,
       now drives nothing.
     - The revision's record, section 3
