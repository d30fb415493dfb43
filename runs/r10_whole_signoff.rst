r10: the whole sign-off run
===========================

``signoff run signoff/masan_rpe.toml`` on r10's routed database, GDS and
synthesis netlist (RTL df34d76) gave SIGNOFF FAIL. 24 checks passed, grid,
clocks and record failed, and rtl and electrical stayed open on their
pending rows. The grid item that failed was the pending row itself, which
named a fault of the global-route database that the final stage had
mended. The row is now gone.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  clocks       23 of 28 items passed
   OPEN  electrical   1 of 13 items passed
   OPEN  rtl          3 of 6 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL masan_rpe (not signed off): 24 passed; failed: grid, clocks, record; open: rtl, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst over modes and corners
     - +16.8 ps (func, SS)
   * - hold slack, worst
     - +15.0 ps (FF)
   * - static IR drop
     - 10.7 mV, 1.52% (estimate, the macros' power being their Liberty and stated figures)
   * - power at the workload
     - 76.6 mW, of which 61.4 mW in the macros (estimate, typical views only)
   * - clock latency and skew
     - 293 ps mean mclk arrival at SS, 96.6 ps skew
   * - port-register spread, mclk
     - 54.2 ps at SS against 50 (31 of 591 port registers over)
   * - clock-pin slew
     - 89.3 ps at TT against 60 on two pins of the AXI R slice
   * - slew and capacitance
     - 25 pins over 320 ps (worst 344.9 ps), one driver at 25.5 fF against 23.0
   * - DRC
     - 0 violations (19,880 markers of the stock kind)
   * - die
     - 190.2 x 121.0 um, core 185.9 x 116.6 um

Paths through the macros, power and IR drop rest on the SRAMs'
typical-only views and are estimates. ASAP7 has no LVS deck, so lvs traced
the GDS's metal and vias to the cells' pins and extracted no device.

The clocks miss and the slew miss share a cause with the ``mclk`` tree's
insertion and skew. The tree reaches the north-east corner late, and the
write-pair nets run across both channels without repair after routing.
The record check needs ``runs/signoff.csv``, which a ``--record`` run
writes. It was not made.

Our own checks on the final netlist (``make scan-flush``, ``make
reset-unknowns`` with ``6_final.v``) passed. All 11,541 scan flops lie on
the eight chains, each chain flushed its pattern after its length
(1,898 to 1,899 cycles on ``mclk``, 967 on ``cclk``, 1,934 on ``nclk``, 80
on ``rclk``), and no control output was unknown after any reset.
