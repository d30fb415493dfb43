r11: registers kept apart, a new clock tree, and the route to GDS
==================================================================

r11 ran the flow from a clean synthesis of the frozen RTL (df34d76, no RTL
change) with the flow of commit bf263e3. Synthesis, floorplan and placement
ran on 10 threads, and the clock tree, global route, detailed route and the
final stage on 12 threads. It answers three misses of r10's whole sign-off
run: the ``rtl`` check, the ``mclk`` tree and the slew violations.

The RTL comparison
------------------

r10's ``rtl`` check left 127 RTL registers without partner:

.. code-block:: text

   FAIL outputs: 29 of 495 outputs differ from the RTL: cpu_force_en[1], ...
   FAIL registers: 3156 of 11636 registers' next states differ from the RTL
   note: 127 registers of the RTL have no partner: domain_config[6], ...

Small cases run through Yosys show three causes. ``opt_merge`` merges
registers with the same inputs (the two ``mclk_up`` flags of the domain
links, the top bits of a Gray and a binary pointer), ``wreduce`` drops
repeated bits of one register (``force_en <= {LANES{force_en_2}}`` kept
one flop of 12), and the FSM pass re-encoded ``u_axi.last_fill`` and ``last_spill``. A
``keep`` attribute on a word-level register cell did not stop ``wreduce``.

The fix, ``flow/scripts/synth_keep_registers.tcl``
(``SYNTH_CANONICALIZE_TCL``), maps every register to one cell a bit with ``simplemap`` and puts ``keep``
on each, and ``SYNTH_ARGS`` adds ``-nofsm``. The netlist has 11,627 flops
against 11,541. ``signoff run --only rtl`` on that synthesis netlist (a
trial configuration pointing ``files.odb`` at ``1_synth.odb``):

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 560 s
         note: not a full proof: 260 of 36387 compare points rest on 20000 random cycles

``--only crossings,structure`` on the same netlist then asked for three
configuration changes, all made: the binary FIFO pointers no longer cross
and left the Gray entry, ``u_cpu_link.mclk_up`` (no longer merged) joined
the reset entry, and ``axi_bresp[0]`` and ``axi_rresp[0]`` are read by
kept registers, so their ``unread_input`` allowance went. Crossings then
passed 15 of 15. Structure failed only on the scan ports, which the trial
netlist had not stitched.

The mclk tree
-------------

In r10 every level buffer of the ``mclk`` register tree lay between x = 15
and 93 um on a die 190 um wide, and the last level drove leaf buffers at x
= 155 to 167 um on one wire. The latest register (403.6 ps after the
tree) hung on such a wire:

.. code-block:: text

   403.6 u_axi.fill_issued[35]/CLK @162,72 <- BUFx8 @165,71 <- BUFx8 @45,83
         <- BUFx12 @44,72 <- BUFx12 @39,46 <- BUFx12 @39,60 <- BUFx8 @73,38 ...
   [INFO CTS-0201] 7 blockages from hard placement blockages and placed macros will be used.

Bare trees (``clock_tree_synthesis`` alone, placement parasitics, SS) on
r10's placement, ``mclk`` register arrivals in ps:

.. list-table::
   :header-rows: 1

   * - arguments besides the stock ones
     - last-level x (um)
     - min
     - median
     - 95%
     - max
   * - none (r10)
     - 15 to 92
     - 309.9
     - 349.6
     - 394.3
     - 407.4
   * - ``-no_obstruction_aware``
     - 12 to 176
     - 288.1
     - 353.7
     - 377.5
     - 388.9
   * - that and ``-balance_levels``
     - not read
     - 288.1
     - 353.7
     - 377.5
     - 388.9
   * - that and clusters of 12 within 30 um
     - not read
     - 287.8
     - 354.6
     - 377.6
     - 388.6
   * - that, BUFx12 root, a buffer every 60 um
     - not read
     - 284.2
     - 348.3
     - 364.5
     - 372.1
   * - that, BUFx12 root, a buffer every 40 um
     - not read
     - 306.2
     - 348.7
     - 368.6
     - 384.6
   * - that and a BUFx12 root (chosen)
     - not read
     - 308.0
     - 340.6
     - 352.6
     - 361.2
   * - that and a buffer every 60 um
     - not read
     - 289.3
     - 343.7
     - 368.8
     - 387.0

Two post-tree rewrites were tried first on r10's placement through the
whole tree step and dropped: moving far sinks to the nearest last-level
buffer (``mclk`` insertion 437.1 ps, skew 140.9 ps, since the receiving
buffers were overloaded) and moving every level buffer to the centre of
its loads (438.8 and 131.6 ps, since paths then zig-zag through the middle).

After the tree step on r11's placement (``scripts/design_metrics.tcl``,
placement parasitics, SS), the ``mclk`` port registers lay within 35.9 ps
of their mean by a trial script of ours (r10 routed, by sign-off: 54.2 ps).
Skew stayed over 80 ps because of early outliers: one ``nclk``
synchronizer flop at 227.2 ps in a domain otherwise from 258.9 to 316.7 ps,
and 49 ``mclk`` registers on four leaf nets below 300 ps.
``flow/scripts/clock_trim.tcl`` delays registers more than 75 ps ahead of
their domain's latest with BUFx2 cells. Its first version missed every
register with a bus index (an unescaped ``findInst`` name) and ran before
repair and legalization, which moved ``nclk`` arrivals by up to 30 ps. It
now runs last. On the tree database it added five buffers:

.. code-block:: text

   Clock trim mclk round 0: latest 374.8 ps, 49 registers on 4 nets before 299.8 ps
   Clock trim nclk round 0: latest 316.7 ps, 1 registers on 1 nets before 241.7 ps

.. list-table::
   :header-rows: 1

   * - after the tree, SS, placement parasitics
     - r10
     - r11 before the trim
     - r11 with the trim (trial on its database)
   * - insertion mclk / cclk / nclk (ps)
     - 403.6 / 286.6 / 306.2
     - 374.8 / 283.7 / 316.7
     - 374.8 / 283.7 / 316.7
   * - skew mclk / cclk / nclk / rclk (ps)
     - 107.4 / 36.5 / 56.5 / 2.9
     - 90.0 / 40.5 / 89.5 / 2.9
     - 74.8 / 40.5 / 67.5 / 2.9
   * - hold buffers (share of cell area)
     - 2.66%
     - 2.33%
     - 2.33%
   * - SLVT share of instances
     - 0.82%
     - 0.41%
     - 0.41%

The ``mclk`` insertion target (350 ps) is still missed by about 25 ps.

Slew after routing
------------------

r10's sign-off found 25 pins over the 320 ps slew limit (worst 344.9 ps
on ``_51384_/A``, a 50-load write-pair net driven by a BUFx5) and one
driver at 25.5 fF. The flow's own extraction of the same database counted
none, because the timer had not read it.

.. code-block:: text

   extract_parasitics only:              _51384_/A ^ 28.14:59.88  (0 violations)
   sign-off's SS.spef read back:         _51384_/A ^ 28.14:344.91 (25 slew, 1 capacitance)

Extraction written to a SPEF and read back counts what sign-off counts.
A post-route repair (``repair_design``, legalizing only new cells,
removing the changed nets' wires, incremental global route and
``detailed_route``) buffered 15 nets on r10's routed database, but the
detailed-route pass that followed reported 659,118 violations 30% into its
first iteration and was stopped. The stage now only counts
(``reports/5_2_route_electrical.txt``), and repair before routing aims 15%
inside the limits (``SLEW_MARGIN``, ``CAP_MARGIN``).

Routed results
--------------

Global route had no overflow (21.02% of resources) and met setup after its
repair (worst +1.2 ps with global-route parasitics), with 92 hold buffers.
Detailed route took 1 h 41 min on 12 threads and ended clean:

.. code-block:: text

   0th optimization iteration  -> 17408
   1st optimization iteration  -> 1933
   2nd optimization iteration  -> 1237
   3rd optimization iteration  -> 19
   4th, 5th guides tiles       -> 3, 3
   6th stubborn tiles          -> 0

The routed database holds 55,135 standard cells (taps and ties in, fill
out), 8,476 um2 of cells. Our checks on it (``make checks``, 6_final.spef,
SS):

.. code-block:: text

   PASS hold_buffers: 2.41% of standard-cell area (2803 cells, 204.3 um2), limit under 8%
   PASS slvt: 0.43% of instances (238), limit 32%
   PASS insertion/mclk: 348.1 ps at the latest of 7648 sinks, limit 350 ps
   PASS skew/mclk: 71.1 ps over 7640 registers away from scheduled endpoints (mean 312.2 ps), limit 80 ps
   PASS insertion/cclk: 262.2 ps ...   PASS skew/cclk: 39.5 ps
   PASS insertion/nclk: 284.8 ps ...   PASS skew/nclk: 55.1 ps
   PASS skew/rclk: 3.3 ps
   PASS offsets: banks -70.9 to -89.1 ps (plan -80), FIFO pins -51.1 to -73.2 ps (plan -60), all within 15 ps
   scan_flush: PASS (8 chains)          reset_unknowns: PASS
   design_metrics: PASS

The whole ``signoff run signoff/masan_rpe.toml --record`` (26.5 min):

.. code-block:: text

   PASS slack 42 of 42 (setup +24.3 ps, hold +5.6 ps)    PASS gatesim 24 of 24
   PASS equiv, crossings 13 of 13, structure, sdc, constrained, exceptions
   PASS corners, parasitics, power 76.9 mW, ir, grid, placement, macros, size
   PASS bench, coverage, design, lock
   rtl, clocks, electrical, record: every item passed; each failed only on its
     pending row from r10, now removed
   FAIL routing 4 of 17: Min_Area M2 14851, M3 1148, M4 802, M5 378, M6 8;
     Corner_Spacing M2 378, M3 3300, M4 591, M5 40, M6 11; 10 more on M3
   FAIL drc 2 of 8: V1.M2.EN.2 11642, M3.S.6 896, M2.S.6 117, V1.S.3 11, M2.S.2 2,
     and gds/wires: 9 database shapes missing from the GDS
   FAIL lvs 6 of 7: the same gds/wires item

Slack through the SRAM macros and the power figure rest on the macros'
typical-only views and are estimates.

The last three failures have one cause. r10's final DEF held 85,907 patch
rectangles in its routed nets, r11's none. The count stage added after
detailed routing (``post_route_repair.tcl`` in its counting form) ran
OpenRCX inside the route stage, before 5_2_route.odb was written.
Extraction re-encodes every net's wire, and the router's patches became
path segments that end without extension. The flow's own final report
extracts only after writing 6_final.odb for that reason. KLayout warned while
writing the GDS:

.. code-block:: text

   Warning: Joining path (or parts of it) because of short-edged begin or end segments
     (layer M2 (20/0), first point 518004,26388) (line=218199, ...)

The count stage is now gone (electrical is judged by sign-off, and r11
shows the 15% margins sufficed). A script that dropped the 16 stubs no
longer than half a wire width would have mended the GDS but not the lost
patches, so it was not used. r12 runs detailed routing again from r11's
global-route database without the stage.
