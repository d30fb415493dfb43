r12: r11 routed again without the in-stage extraction
======================================================

r12 took r11's global-route database (same synthesis, placement, clock
tree and global route, flow bf263e3) and ran detailed routing and the
final stage again with the flow of commit 10e8837, in which no stage
extracts before the final report. It ran on 14 threads as the flow
variant ``r12`` (``build/flow/results/asap7/masan_rpe/r12``), and the
whole sign-off run judged it with ``-D variant=r12``.

Detailed routing took 1 h 23 min and followed r11's passes exactly
(17,408, 1,933, 1,237, 19, 3, 3, then 0 violations). The final DEF holds
85,542 patch rectangles in its routed nets (r11's held none), and KLayout
wrote the GDS without a "Joining path" warning (r11 had ten).

Our checks on the routed database (``make checks`` and ``make
offset-schedule`` with ``FLOW_RESULTS`` on the variant) gave the same
figures as r11: ``mclk`` insertion 348.1 ps and skew 71.1 ps, ``cclk``
262.2 and 39.5 ps, ``nclk`` 284.8 and 55.1 ps, ``rclk`` skew 3.3 ps, all
twelve offsets within 15 ps of plan, hold buffers 2.41%, SLVT 0.43%, scan
flush through eight chains and no unknown control output after any reset.
``routed.png`` and ``offset_schedule.csv`` made from r12 are identical to
r11's.

Whole sign-off run
------------------

``signoff run signoff/masan_rpe.toml -D variant=r12 --record`` (22.3 min),
with the rows for routing, DRC and LVS taken out of ``signoff/pending``
before it started:

.. code-block:: text

   PASS  electrical   13 of 13      PASS  slack        42 of 42
   PASS  lvs           7 of 7       PASS  routing       5 of 5
   PASS  drc           3 of 3       PASS  clocks       28 of 28
   PASS  gatesim      24 of 24      PASS  rtl, equiv, crossings, structure, ...
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS masan_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run gave setup slack +24.3 ps and hold slack +5.6 ps (all modes and
corners), 76.9 mW at the workload (an estimate on the macros' typical
views), 0 router violations and a cell area of 8,369 um2 by sign-off's
count. Slack on paths through the SRAM macros is an estimate for the same
reason. The figures written to ``runs/signoff.csv`` equal r11's. The routed
instance count (55,135 against about 48,000) is a planning target that
sign-off does not judge, and it stays in ``signoff/pending``.
