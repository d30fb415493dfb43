r04 and r06: first placed timing
================================

r04 placed the netlist without bank regions (52,970 cells at synthesis).
r06 placed the netlist with the pair registers, the split counters and
storage without reset (46,737 at synthesis), with the pair registers
placed by script. Both ran the whole place stage on 8 threads (18.5 and
15.6 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r06
   * - placed standard cells (taps and ties in)
     - 54,872
     - 50,879
   * - flops / clock gates
     - 11,618 / 74
     - 12,225 / 116
   * - utilization with macros
     - 51.45%
     - 52.16%
   * - SLVT cells
     - 1,038
     - 765
   * - WNS mclk (ps)
     - -45.5
     - -14.7
   * - WNS cclk (ps)
     - -99.3
     - -101.3
   * - WNS nclk (ps)
     - +129.1
     - +137.6

Paths through the SRAM macros rest on their typical-only views, so
their slacks are estimates.

In r04 the worst cclk paths were the carries of the 32-bit event and stall
counters (fifteen OR gates in a row, 810 ps of logic). Splitting them with
a registered carry removed them in r06. What is left on cclk is the
scheduler's readiness compare, in which the synchronized configuration
selects the operand ahead of a 5-bit subtract per lane and an all-lanes
reduce (22 cells, 780 ps):

.. code-block:: text

   u_cpu_link.u_config_sync.q[1] -> u_cpu_scheduler.ready_q     -101.3
   u_cpu_link.u_config_sync.q[1] -> u_cpu_scheduler.start_ready_q -100.5

On mclk the fill round-robin pointer fans out to 84 loads before the
segment address add (-14.7). Both are RTL fixes for the next run.

In r04 the reset pin ``rrst_n`` showed -3,187.7 ps, because its 4 ns input
delay counted against the 833 ps bound on the reset synchronizer. The
reset inputs are now bounded against the synchronizer alone.

On r06 the floorplan check passed with no failure (138 registers
in each region, chains of 1,944 to 1,945 flops on mclk, 1,090 on cclk,
2,180 on nclk and 80 on rclk, all 12,217 scan flops stitched), the stage
checks passed in both modes, and ``signoff run --early`` gave SIGNOFF
PARTIAL with lock, placement, constrained, exceptions and sdc passing
over 51,224 endpoints.
