r15: make signoff with spare cells, SIGNOFF FAIL on one capacitance pin
=======================================================================

r15 is one call of ``make signoff SIGNOFF_RECORD=--record`` on a fresh
clone of 59b1806 with ``build/`` linked to an empty cache folder, on 12
threads. It is the first whole build with the spare cells: 38 groups
placed and fixed after the power grid (``flow/scripts/spares.tcl``), and
the tree stage's fine trim of macro clock pins (``post_cts.tcl``). The RTL
is the frozen df34d76. The pending list was empty. The build to sign-off
took 1 h 52 min, detailed routing 52 min of it.

::

  FAIL  electrical   11 of 13 items passed, 184 s
          fail capacitance/func/FF: 1 pins over; worst _49973_/Y 23.15 fF (at most 23.04)
          fail capacitance/shift/FF: 1 pins over; worst _49973_/Y 23.15 fF (at most 23.04)
  SIGNOFF FAIL masan_rpe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, ``equiv``, ``rtl``, ``structure`` and
``crossings`` among them with no entry for the spares, and our own checks
(``make checks``, the spare check with them) all passed.

Diagnosis
---------

``_49973_`` is an AOI21x1 (LVT) that drives ``u_ring.write_pair[11]`` to
the two pair registers of bit 11 at x = 67 and 117 um from x = 42 um:
21.94 fF of wire and 1.21 fF of pins at FF, 0.5% over the fast corner's
limit, and inside it at SS (22.96) and TT (23.03).

The ECO stage decides whether to repair slew and capacitance from
``sta::max_slew_violation_count`` and ``sta::max_capacitance_violation_count``.
Its log read::

  Before: slow setup 26.6 hold 33.5 fast setup 219.4 hold 11.8, 0 slew, 0 capacitance

In a session of our own with the FF views, the final database and each of
sign-off's FF SPEF, the flow's ECO SPEF and the final SPEF,
``report_check_types -max_capacitance -verbose`` showed the pin as
violated by 0.11 fF, while ``sta::max_capacitance_violation_count`` gave
0 and ``report_check_types -max_capacitance -violators`` printed nothing.
``sta::max_capacitance_check_slack`` gave -0.114 and
``sta::max_capacitance_check_slack_limit`` -0.0049. So the counts that
the ECO stage trusted miss such a pin, and its repair never ran. The
three SPEF give the same capacitance, so the extraction is not the cause.

Fix
---

The ECO stage now reads the worst slack of slew and of capacitance as a
fraction of the limit (``sta::max_slew_check_slack_limit`` and
``sta::max_capacitance_check_slack_limit``), and runs ``repair_design``
with 5% margins wherever a pin lies less than 5% inside its limit (commit
0eba6d3). Its log prints the two fractions in place of the counts.

Figures against r14
-------------------

From sign-off and ``make checks`` of r15. Paths through the SRAMs, power
and IR drop rest on the macros' typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - r14
     - r15
   * - setup placed, ideal clocks (``make placed-timing``), mclk / cclk
     - +29.4 / +20.5 ps
     - +9.0 / +50.7 ps
   * - setup at global route, flow report
     - +3.3 ps
     - -1.3 ps
   * - first detailed-route pass, violations
     - 18,068
     - 18,378 (to 0 in 52 min)
   * - worst setup / hold, sign-off
     - +26.8 / +9.8 ps
     - +26.6 / +13.9 ps
   * - insertion at SS, mclk / cclk / nclk
     - 307.0 / 259.3 / 268.7 ps
     - 311.9 / 260.0 / 285.4 ps
   * - skew away from scheduled endpoints, mclk / cclk / nclk / rclk
     - 56.3 / 34.1 / 65.7 / 2.7 ps
     - 55.9 / 25.4 / 54.4 / 3.0 ps
   * - worst offset from plan
     - 13.3 ps
     - 5.7 ps (NoC replay FIFO read clock); CPU replay FIFO write clock 0.1 ps
   * - worst clock-pin slew TT, worst port spread
     - 36.3, 24.2 ps
     - 35.5, 27.0 ps
   * - IR drop VDD / VSS, power at TT
     - 1.51% / 1.60%, 76.86 mW
     - 1.51% / 1.54%, 76.78 mW
   * - hold buffers, SLVT share
     - 2.07%, 0.46%
     - 2.63%, 0.43%
   * - utilization at the floorplan
     - 51.96%
     - 52.46% with spares, 51.96% without
   * - utilization at placement (``make metrics-place``)
     - 52.88%
     - 53.33% with spares: over our own aim of 52% within a point
   * - standard cells routed, spares apart
     - 54,674
     - 55,395 and 722 spare and tie cells

The CPU replay FIFO's ``mclk`` write clock came out of the tree stage 2.2
ps late at placement estimates, so the fine trim left it alone, and the
routed tree put it 14.1 ps early; the ECO stage's swap to RVT brought it
to 0.1 ps. With the fixed groups in its rows, global placement found
a different placement from r14's: the worst placed ``mclk`` path now runs
from ``u_ring.last_steer[1]`` to ``u_merge.write_pair`` (+9.0 ps), and
repair after the tree and at global route took it back to +26.6 ps routed.
We did not compare the two placements path by path.

Not checked
-----------

The fix was started on a copy of r15's routed database and stopped once
the next clean build, r16, had reached the same stage; the record of r16
gives the result. The reason that the violation counts read 0 was not
traced into OpenSTA.
