r13b: the clock-tree stage again on r13's placement
===================================================

r13 failed ``equiv`` on four registers, the gate-level bench on the
memory domain's lane 4, and ``rtl``. Sign-off's ``equiv`` on r13's
intermediate databases (``--only equiv``, each linked as a variant) passed
on ``3_place.odb`` and failed on ``4_cts.odb``, ``5_1_grt.odb`` and
``5_route.odb``, so the fault came from the clock-tree stage.

Cause
-----

We traced the fan-in of ``u_mem_scheduler.ready_q`` in both databases.
One buffer input had moved to another register::

  3_place.odb  wire5523/A <- u_mem_assembler.g_lane[4].u_lane.tap_q[1] (net _01460_)
  4_cts.odb    wire5523/A <- u_mem_assembler.g_lane[4].u_lane.tap_q[3] (net _01458_)

At placement, ``tap_q[1]`` was the last flop of a scan chain. Timing
repair had put ``wire5523`` on its output, and that buffer's net
(``net5522``) fed both the lane's Gray-code compare (``_68677_/A``) and
``wire5522`` toward ``scan_out``. The scan reorder in
``flow/scripts/scan_order.tcl`` walked back from ``scan_out`` through
buffers to the last flop and reconnected the input of the last buffer it
crossed, ``wire5523``, to the new last flop, ``tap_q[3]``. That changed the
compare, and with it ``observed[1:0]`` of lane 4 and the scheduler's
``ready_q`` and ``start_ready_q``. r12, with the ports at their old
places, passed ``equiv``. We did not read its chain ends.

Fix
---

The walk from ``scan_out`` now moves the cut back only across buffers
whose output drives nothing but the way to ``scan_out``. The cut can be the
port itself, which is then moved to the new last flop's net (e64a527).

Run
---

r13b is the clock-tree stage (``do-cts``, 4 threads) of e64a527 on r13's
``3_place.odb``, followed by ``signoff run --only equiv`` and then
``--only rtl,equiv`` on its ``4_cts.odb``.

.. list-table::
   :header-rows: 1

   * - database
     - ``wire5522/A`` net
     - ``wire5523/A`` driver
     - equiv
   * - r13 ``3_place.odb``
     - ``net5522`` (shared with ``_68677_/A``)
     - ``tap_q[1]``
     - pass
   * - r13 ``4_cts.odb``
     - ``net5522``
     - ``tap_q[3]``
     - fail, 4 of 11,628 registers
   * - r13b ``4_cts.odb``
     - the new last flop's net
     - ``tap_q[1]``
     - pass (6 of 7 items; the seventh was the pending row, which no
       longer had a failure under it)

``rtl`` on the same database passed 7 of 7 items, where r13's final
netlist failed it on 83 registers and one macro input::

  PASS  rtl          7 of 7 items passed, 728 s
          note: not a full proof: 257 of 36387 compare points rest on 20000 random cycles

So the ``rtl`` failure of r13 was the same fault.

Not checked
-----------

r13b stopped after the clock-tree stage and ran on 4 threads, so its
slack and tree figures are not comparable with r13's and were not read.
The gate-level bench was not run on it. The next clean run
(r14) judges the whole chain.
