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

A stage's delay is its data arrival less the clock arrival at the launching
register, so it holds the clock-to-output, logic and wire but no skew. The
netlist simulations take the kit's RVT cell models in place, and LVT and SLVT
wrappers of them that ``scripts/vt_cell_models.py`` writes under
``build/checks``.

2 Results on the intermediate databases
=======================================

No routed database existed when the checks were written. They were run on the
synthesized netlist, on a throwaway stitch of it (the layout's own scan
scripts on a random placement) and on the database after the clock tree, with
placement-estimated wires. The figures are given below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesized netlist
     - After the clock tree
   * - Stage M1 / M2 / M3 (ps)
     - 1,292 / 1,291 / 1,144 (ideal wires, no tree)
     - 1,047 / 1,056 / 970
   * - Stage A1 / A2 / A3 (ps)
     - 1,535 / 1,564 / 1,483
     - 1,065 / 1,057 / 1,063
   * - Stage spread (ps), bar 141
     - 420 (fail, no buffering yet)
     - 95 (pass)
   * - ``clk`` insertion min / mean / max at SS (ps)
     - no tree
     - 219 / 228 / 347, skew 127
   * - ``clk`` insertion min / mean / max at FF (ps)
     - no tree
     - 121 / 129 / 188, skew 67
   * - ``ring_clk`` insertion min / mean / max at SS (ps)
     - no tree
     - 81 / 82 / 83, skew 2
   * - Register files' ``clk`` insertion at SS (ps)
     - no tree
     - 208 to 452
   * - SLVT share
     - 0.0% (LVT 12.7% of 24,496 cells)
     - not run
   * - Scan shift, 17 chains (16 of 298 or 299, ring 115)
     - pass (throwaway stitch)
     - pass
   * - Reset X check
     - pass; fails on the stitched netlists
     - fails

The reset X check fails on every stitched netlist because ``scan_out`` is the
last flip-flop of its chain, and most chains end on a datapath register that
no reset clears. After the clock tree, ``scan_out[15:0]`` read
``xx1x1xx1xx1xxxxx`` in all 413 samples. Gating each ``scan_out`` with
``scan_en`` at the stitch, or ending each chain on a register with a reset,
would clear it. The RTL passes at seeds 1 to 4, with ``nz_ready`` rising after
the bank clear and ``ring_out_frame`` at zero.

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
