Runs
====

Each run of the flow that decided something is listed here, failed ones
too, with a short record of its own. Figures are at SS (slow corner, 5%
derates, 10% on the macros, the locked uncertainty) from the flow's
reports. Placement figures use ideal clocks and placement parasitics.
WNS and TNS are in ps. The RTL column gives the commit, or the commit
that followed the working tree a run was made from. Runs c01 to c07 are
the CI command (``.ci/run``) on a fresh clone. Slack on paths through the
SRAM macros rests on their typical-only views and is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - threads
     - stage reached
     - cells
     - WNS mclk / cclk / nclk / rclk
     - TNS mclk / cclk
     - hold
     - overflow
     - DRC
     - area um2 (util.)
   * - r01
     - e605b22
     - not recorded
     - synthesis
     - 68,585
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 12,524 with macros
   * - r03
     - before 779bb26
     - not recorded
     - global placement, failed (GPL-0307)
     - 52,970 (synthesis)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
   * - r04
     - before 779bb26
     - not recorded
     - detailed placement
     - 54,872
     - -45.5 / -99.3 / +129.1 / +782.4
     - -153.2 / -599.3
     - not run
     - 0.38% tiles in placement
     - not run
     - 8,180.9 (51.45%)
   * - r05
     - before 779bb26
     - not recorded
     - global placement, failed (GPL-0307)
     - 46,737 (synthesis)
     - not reached
     - not reached
     - not run
     - not run
     - not run
     - not reached
   * - r06
     - before 779bb26
     - not recorded
     - detailed placement
     - 50,879
     - -14.7 / -101.3 / +137.6 / +784.8
     - -33.5 / -201.7
     - not run
     - not read
     - not run
     - 7,897.1 (52.16%)
   * - r08
     - before 779bb26
     - not recorded
     - clock tree and repair
     - 64,611
     - -0.1 / -3.6 / +101.1 / >+690
     - not read
     - +18.9 / +15.4 / +6.7 at FF
     - not run
     - not run
     - 9,154.5 (57.8%)
   * - r09
     - before 779bb26
     - not recorded
     - global route, stopped
     - 56,875
     - -1.6 / -2.4 / +101.1 / >+690
     - not read
     - +19.6 / +15.4 / +6.7 at FF
     - 0 (21% usage)
     - not run
     - 8,590.4 (55.3%)
   * - c01
     - 8690ce8
     - 4
     - detailed placement (CI, 34.5 min, passed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - c02
     - 90620b6
     - 4
     - detailed placement (CI with mutants, 39.9 min, passed)
     - 48,617 (synthesis 44,843)
     - +29.2 / +57.8 / +286.2 / +735.4
     - 0 / 0
     - not run
     - not run
     - not run
     - 7,529 cells, 3,745 macros (52.00%)
   * - c03
     - fc86203
     - 4
     - detailed placement (CI with coverage and mutants, 37.8 min, passed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - r10
     - df34d76
     - not recorded
     - GDS and whole sign-off run (SIGNOFF FAIL, 24 checks pass)
     - 49,149 placed, 55,337 routed
     - +2.6 / +16.8 / +270.2 / +728.1 routed
     - not read
     - +16.4 / +15.0 / +17.6 / +20.4 at FF, routed
     - 0 (21.76% usage)
     - 0 after detailed route
     - 8,388.9 (55.97%) routed
   * - c04
     - 029759c
     - 4
     - detailed placement (CI with the register-keeping synthesis, 42.4 min, passed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - r11
     - df34d76 (flow bf263e3)
     - 10, then 12
     - GDS and whole sign-off run (SIGNOFF FAIL, 22 checks pass; routing, DRC and LVS broken by an in-stage extraction)
     - 49,439 placed, 55,135 routed
     - +5.6 / +29.6 / +283.0 / +761.0 placed; +24.3 worst routed (sign-off)
     - 0 / 0 placed
     - +5.6 worst (sign-off, all modes and corners)
     - 0 (21.02% usage)
     - 0 after detailed route; 12,668 in the GDS (see the record)
     - 7,775 (52.88%) placed, 8,476 routed
   * - r12
     - df34d76 (flow 10e8837)
     - 14
     - r11's global route routed again, GDS, whole sign-off run: SIGNOFF PASS
     - 55,135 routed
     - +24.3 worst (sign-off, all modes and corners)
     - 0
     - +5.6 worst (sign-off, all modes and corners)
     - 0 (r11's global route)
     - 0 after detailed route, 0 in the GDS
     - 8,476 routed
   * - c05
     - 43af31b
     - 8 for the flow, beside the bench gate
     - global placement (CI with the bench and the flow side by side, 18.4 min, passed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - r13
     - df34d76 (flow f5b851e)
     - 12
     - ``make signoff`` from a clean checkout, GDS, ECO, whole sign-off run: FAIL on ``equiv`` (4 registers) and the gate-level runs of the final netlist, one fault from the clock-tree stage, listed in ``signoff/pending``
     - 45,127 synthesis, 49,410 placed, 54,680 routed
     - +29.4 / +20.5 / +278.4 / +764.0 placed; routed setup passes (sign-off, 42 of 42 slack items)
     - 0 / 0 placed
     - passes (sign-off, all modes and corners)
     - 0 (21.70% usage)
     - 0 after detailed route; DRC, routing and LVS pass
     - 8,446 routed (55.96% with macros)
   * - r13b
     - df34d76 (flow e64a527)
     - 4
     - the clock-tree stage again on r13's placement, with the scan-order fix, then ``equiv`` on its database: passes
     - not read
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - r14
     - df34d76 (flow e64a527, commit 4861329)
     - 12
     - ``make signoff`` from a clean checkout, GDS, ECO (7 threshold-voltage swaps), whole sign-off run: SIGNOFF PASS, own checks pass
     - 45,127 synthesis, 49,410 placed, 54,429 after the tree, 54,674 routed
     - +29.4 / +20.5 / +278.4 / +764.0 placed (r13's placement, repeated); +26.8 worst routed (sign-off, all modes and corners)
     - 0 / 0 placed
     - +9.8 worst (sign-off, ``func``, FF)
     - 0
     - 0 after detailed route; DRC, routing and LVS pass
     - 8,338 routed (55.95% with macros)
   * - r14, release
     - df34d76 (commit c75e75a)
     - 12 (r14's build)
     - ``signoff run --release`` on r14's build: SIGNOFF PASS, 29 checks with the record; release 1.0, named by its commit (a clone of the branch carries no tag, so none is claimed)
     - as r14
     - as r14
     - as r14
     - as r14
     - as r14
     - as r14
     - as r14
   * - r15
     - df34d76 (flow 59b1806)
     - 12
     - ``make signoff`` from a clean checkout with spare cells: SIGNOFF FAIL, 27 checks pass, ``electrical`` fails on one pin 0.11 fF over its FF capacitance limit that the ECO stage's counts missed; own checks pass
     - 45,119 synthesis, 49,323 placed, 55,395 routed, each with 722 spare and tie cells apart
     - +9.0 / +50.7 / +288.3 / +758.8 placed; -1.3 worst at global route; +26.6 worst routed (sign-off)
     - 0 / 0 placed
     - +13.9 worst (sign-off)
     - 0
     - 0 after detailed route; DRC, routing and LVS pass
     - 8,493 routed and 109 of spares (56.66% with macros)
   * - r16
     - df34d76 (flow 0eba6d3, commit 6ae8430)
     - 12
     - ``make signoff`` from a clean checkout: repeats r15 through detailed routing; the ECO stage repairs the capacitance pin with 2 buffers and reroutes the block (931 spacing markers left in the router's report: 927 measured legal under the technology LEF and inside the clock tree's non-default spacing only, 4 on shapes that neither database holds; record r17); whole sign-off run: SIGNOFF PASS, own checks pass
     - 45,119 synthesis, 49,323 placed, 54,923 after the tree, 55,397 routed, each with 722 spare and tie cells apart
     - +9.0 / +50.7 / +288.3 / +758.8 placed (r15's placement, repeated); -1.3 worst at global route; +24.8 worst routed (sign-off)
     - 0 / 0 placed
     - +14.5 worst (sign-off, ``func``, FF)
     - 0
     - 0 after detailed route; 931 markers in the router's report after the ECO reroute, none breaking a LEF spacing rule where measured (record r17); sign-off routing, DRC and LVS pass
     - 8,494 routed and 109 of spares (56.67% with macros)
   * - c06
     - 51bf6ba
     - 8 for the flow, beside the bench gates
     - global placement (CI with the bench gates of the frozen and the patched RTL, 12.9 min, passed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
   * - r17
     - df34d76 with ``eco/rtl.patch`` (base flow b54b237, ECO ed1b182)
     - 12
     - ``make final`` from a clean checkout repeats r16; ``make signoff-eco``: metal-only ECO of release 1.2 on 34 spares, 91 nets routed, no cell added, removed, moved or resized; whole sign-off run of the ECO configuration: SIGNOFF PASS, own checks pass; 1.1's 931 router markers measured (927 within the LEF, below the non-default rule only; 4 on shapes in neither database)
     - 44,866 synthesis (patched RTL); 55,397 routed and 722 spare and tie cells, as r16
     - +24.5 worst routed (sign-off); through the fix +109.4 at SS
     - 0 / 0 placed (r16's placement)
     - +13.7 worst (sign-off, ``func``, FF)
     - 0
     - 0 in the ECO route's report; ``check_drc`` 537 against 1.1's 536, the one more on a changed net (record r17); sign-off routing, DRC and LVS pass
     - 8,494 routed and 109 of spares (56.67% with macros)
   * - r18
     - 28fecaa (sign-off steps at db4fff1)
     - 12
     - ``make final`` from a clean checkout of release 1.3's RTL, the seven port faults of 1.2 mended; the ECO stage repairs one capacitance and one slew pin with 3 buffers and reroutes the block (903 markers left in the router's report, not measured); whole sign-off run: SIGNOFF PASS, own checks pass
     - 45,099 synthesis, 49,629 placed, 55,072 routed, each with 722 spare and tie cells apart
     - +14.6 / +55.7 / +225.3 / +792.0 placed; +2.1 worst at global route; +2.3 worst routed (sign-off)
     - 0 / 0 placed
     - +11.0 worst (sign-off, ``func``, FF)
     - 0
     - 0 after detailed route; 903 markers in the router's report after the ECO reroute (record r18); sign-off routing, DRC and LVS pass
     - 8,529 routed and 109 of spares (56.83% with macros)
   * - c07
     - ad80f5c
     - 8 for the flow, beside the bench gate
     - global placement (CI with the bench, coverage and mutants of release 1.3, 8.5 min, passed)
     - not read
     - not read
     - not read
     - not run
     - not run
     - not run
     - not read
