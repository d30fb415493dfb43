r07 to r09: clock tree, macro offsets and hold buffers
======================================================

These runs built the clock tree on r06's placement (RTL before 779bb26).

r07 took the twelve macro clock pins (four bank ``clk``, four FIFO ``wclk``
and four ``rclk``) off their nets, estimated clock wires on M5 and built
the trees with LVT buffers. Before repair ``mclk`` reached its registers
between 263.5 and 369.3 ps (105.9 ps of skew, against 80, and insertion
over the 350 ps target). The first way of rejoining the pins, a BUFx4 at
each pin off a tree net chosen by its arrival, left every pin late (banks
-26 to +3 ps for a plan of -80), since all four banks took one leaf net 40
to 90 um away. A BUFx8 beside each pin, its tree net chosen by arrival and
distance and corrected in rounds, placed the banks at -71.1 to -82.4 ps
and the FIFO pins at -47.2 to -68.4 ps (plan -60).

r08 repaired setup from -152.5 ps (clock-gate enables launched late against
the gate's own early clock) to -2.1 ps, and then hold repair added 10,722
buffers, 8.54% of standard-cell area against a limit of 8%:

.. code-block:: text

   hold buffers on SI pins           6,014
   more in chains before them        3,547
   SI links across clock leaves      6,012 (8,949 buffers)
   SI links within one leaf          1,903 (0 buffers)

The chains had been stitched by location before the tree existed, so most
scan links joined flops on different clock leaves. r09 walks each chain
again leaf by leaf after the tree (same flops, same ends, none on a
synchronizer's first stage).

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - scan links across leaves
     - 10,306
     - 1,576
   * - hold buffers
     - 10,722
     - 2,991
   * - hold-buffer share of cell area
     - 8.54%
     - 2.54%
   * - standard cells after repair
     - 64,611
     - 56,875
   * - setup WNS mclk / cclk / nclk (ps)
     - -0.1 / -3.6 / +101.1
     - -1.6 / -2.4 / +101.1
   * - hold WNS at FF mclk / cclk / nclk (ps)
     - +18.9 / +15.4 / +6.7
     - +19.6 / +15.4 / +6.7

Timing here is with propagated clocks and placement parasitics, from our
own script. Paths through the SRAM macros rest on their typical-only views,
so their slacks are estimates. Global route of r09 had no overflow (21%
usage, M6 at 14.6%), but its repair_design sat for over 14 minutes on
``scan_en`` (12,334 pins), which no stage had buffered because both
signed-off SDCs hold it by case analysis. The run was stopped, and
``scan_en`` is now freed for repair_design at placement.
