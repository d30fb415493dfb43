r10: the frozen RTL from synthesis to GDS
=========================================

r10 ran the flow in one pass from a clean synthesis of df34d76 (the RTL
freeze) on 8 threads: synthesis, floorplan and placement in 24 minutes,
the clock tree in 8, global route in 13, then detailed route.

Placement passed its stage checks in both modes, the floorplan check and
``signoff run --early``. ``scan_en`` now gets its buffer tree at placement
(562 buffers), which r09 lacked.

.. list-table::
   :header-rows: 1

   * - figure
     - placement
     - clock tree and repair
     - global route
   * - standard cells (taps and ties in)
     - 49,149
     - 54,999
     - 54,999 and 331 repair cells
   * - cell area um2 (utilization with macros)
     - 7,699.7 (52.79%)
     - 8,363.0 (55.85%)
     - not read
   * - SLVT cells
     - 268 (0.5%)
     - 451 (0.82%)
     - not read
   * - hold buffers (share of cell area)
     - none
     - 3,048 (2.66%)
     - 319 more
   * - setup WNS at SS, mclk / cclk / nclk / rclk (ps)
     - +28.3 / +57.8 / +286.8 / +735.7
     - -1.6 / +14.1 / +268.4 / +707.6
     - +0.81 worst over all clocks
   * - hold WNS at FF (ps)
     - not timed
     - -7.6 on 49 ``axi_wdata`` outputs, others +20.1 or more
     - not read
   * - overflow
     -
     -
     - 0 (21.76% of resources)

Placement and clock-tree timing is from our ``flow/scripts/clock_timing.tcl``
with placement parasitics. The global-route figure is the flow's own report
with global-route parasitics at both corners.

.. code-block:: text

   Total  2928492  637383  21.76%  0 / 0 / 0
   tns max 0.00
   wns max 0.00
   worst slack max 0.81

Clock trees at SS after the tree, by ``scripts/design_metrics.tcl``:

.. code-block:: text

   FAIL insertion/mclk: 403.6 ps at the latest of 7603 sinks, limit 350 ps
   FAIL skew/mclk: 107.4 ps over 7595 registers away from scheduled endpoints (mean 343.8 ps), limit 80 ps
   PASS insertion/cclk: 286.6 ps at the latest of 1938 sinks, limit 350 ps
   PASS skew/cclk: 36.5 ps over 1936 registers away from scheduled endpoints (mean 270.7 ps), limit 80 ps
   PASS insertion/nclk: 306.2 ps at the latest of 1938 sinks, limit 350 ps
   PASS skew/nclk: 56.5 ps over 1936 registers away from scheduled endpoints (mean 278.5 ps), limit 80 ps

Every scheduled offset lay within 15 ps of plan at SS (banks -68.1 to -81.4
ps against -80, FIFO pins -53.6 to -73.7 against -60). At FF the offsets
shrink with the buffer delays, to -21 to -45 ps, which the script reports
and does not judge.

The ``mclk`` tree misses both limits. Register latency is flat (337 to 354
ps on average) up to 175 um from the ``mclk`` pin and rises to 418 ps
beyond 200 um. The latest registers (437 ps in a trial tree) sit beside the
CPU replay FIFO in the north-east corner on one long branch. Balancing
levels and obstruction-aware building did not change the tree, and moving
the pin to the middle of the south edge moved every latency by -31 ps and
left the skew. A tree whose trunk reaches the far corner before its
clusters branch, or a second ``mclk`` pin position nearer the middle of the
die, is the next thing to try. The miss is listed in ``signoff/pending``.

The output hold miss on ``axi_wdata`` comes from the W-slice output
registers being clocked earlier than the mean arrival that the output
budget counts from. It was not repaired in this run.

Detailed routing started at 21:17 and took 2 hours 22 minutes. Its passes
left 18,724, then 1,958 violations, and it ended with none. Fill, the
merged GDS, the SPEF and the final netlist followed. ``routed.png`` shows
the cells of the routed database.

.. list-table::
   :header-rows: 1

   * - figure (routed, extracted SPEF, ``func.sdc``)
     - mclk
     - cclk
     - nclk
     - rclk
   * - setup WNS at SS (ps)
     - +2.6
     - +16.8
     - +270.2
     - +728.1
   * - hold WNS at FF (ps)
     - +16.4
     - +15.0
     - +17.6
     - +20.4

The routed database holds 55,337 standard cells (8,388.9 um2, 55.97% with
the macros), with hold buffers at 2.93% of cell area and SLVT at 0.83%. The
``mclk`` tree reads 371.8 ps of insertion and 101.1 ps of skew, both still
over their limits, and the NoC replay FIFO's read clock lands at -75.4 ps
against a plan of -60, 0.4 ps outside the tolerance. 25 pins exceed the
320 ps Liberty slew limit (worst 344.9 ps) on the write-pair nets and a
50-load pair-select net, since no slew repair follows detailed routing.
These figures are from our own timing script and the flow's reports, not
from a sign-off run. Paths through the SRAM macros rest on their
typical-only views, so their slacks are estimates.
