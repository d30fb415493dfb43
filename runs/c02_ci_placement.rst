c02: CI on the RTL with the readiness and fill fixes
====================================================

``.ci/run`` on a fresh clone of 90620b6 (RTL of df34d76, ``SCHED_DEPTH``
4), with an empty ``HOME`` and 4 threads, passed in 39.9 minutes: the
bench gate with mutants (13.3 minutes of it), the model tests, the flow
through detailed placement with its stage checks, ``signoff run --early``
on the placed database (SIGNOFF PARTIAL, lock not applicable, placement,
constrained, exceptions and sdc passing over 48,496 endpoints), the
floorplan check and the failing inputs of our own checks.

Placed timing at SS with ideal clocks and placement parasitics (our
``flow/scripts/clock_timing.tcl``, ``constraints/func.sdc``) met on every
clock. The scheduler's readiness compare, -101.3 ps in r06, now starts from
flops and has +57.8 ps. Paths through the SRAM macros rest on their
typical-only views, so their slacks are estimates.

.. code-block:: text

   clock mclk SS setup wns 29.2   u_ring.last_steer[1] -> u_axi.u_r_slice.out_data[21]
   clock cclk SS setup wns 57.8   u_cpu_assembler.g_lane[11].u_lane.tap_q[4] -> u_cpu_scheduler.ready_q
   clock nclk SS setup wns 286.2  u_noc_scheduler.force_ptr[22] -> scan_out[6]
   clock rclk SS setup wns 735.4  u_reg_port.rdata_hold[16] -> u_reg_port.reg_rdata[16]

.. code-block:: text

   PASS utilization: 52.00% (7529 um2 of cells and 3745 um2 of macros in 21680 um2)
   INFO instances: 48617 standard cells, plan about 48,000 (not judged)
   PASS slvt: 0.55% of instances (268), limit 32%

Synthesis gave 44,843 cells. The 48,617 placed standard cells include taps
and ties. The picture ``placed.png`` is of this run.
