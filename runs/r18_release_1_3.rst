r18: release 1.3, the mended RTL laid out again
================================================

r18 is one ``make final`` on a clean checkout of 28fecaa with ``build/``
linked to an empty cache folder, on 12 threads, followed by the sign-off
steps of ``make signoff`` on the same build at db4fff1, which changes no
RTL, constraint or flow file. The RTL is release 1.2's with its seven port
faults mended (design review, E3 to E8). The flow is that of releases 1.1
and 1.2, unchanged. The flow took 2 h 34 min, and the whole sign-off run
15 min.

::

  PASS  routing      5 of 5 items passed, 601 s
  PASS  mutants      2 of 2 items passed, 869 s
        note: survivor 109 (control): rtl/masan_assembler.sv:452: u_noc_assembler.g_lane[0].u_lane.rst_n stuck at 1 in '!rst_n', in the logic of u_noc_assembler.ended_q
  SIGNOFF PASS masan_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks (``make checks``) all pass on the routed database. The
run wrote ``runs/signoff.csv`` (``--record``), ``runs/offset_schedule.csv``
and ``runs/routed.png``.

Flow
----

Synthesis gave 45,099 cells. Placement passed its stage checks and
``signoff run --early``. Setup at placement with ideal clocks (``make
placed-timing``) was +14.6, +55.7, +225.3 and +792.0 ps for ``mclk``,
``cclk``, ``nclk`` and ``rclk``. After the tree, the stage's repair took
setup from -128.9 to +5.4 ps on 274 endpoints, the worst at the AXI4 R
slice's entry gate. Global route had no overflow, and its repair took
setup to +2.1 ps and inserted 222 hold buffers. Detailed routing went from
18,385 violations after its first pass to 0, in 43 min.

The ECO stage then read::

  Before: slow setup 17.3 hold 31.7 fast setup 254.7 hold 11.1, slew 3.4% and capacitance 0.0% inside their limits
  Offset cells swapped: 7
  [INFO RSZ-0034] Found 1 slew violations.
  [INFO RSZ-0036] Found 1 capacitance violations.
  [INFO RSZ-0038] Inserted 3 buffers in 2 nets.
  Cells added 3, removed 0, resized 0, moved 0, threshold voltage swapped 7; nets to route again 5
  [ERROR DRT-1231] Pin u_noc_scheduler.g_slot\[2\].word\[50\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_noc_record_fifo.u_write_flush.state\[1\]$_DFFE_PP_/SI does not have access point
  Router violations left: 903

The capacitance pin drives ``u_ring.write_pair[0]`` (an AOI21x1, as in
r16), and the slew pin ``u_ring.read_pair[53]``. As in r16, the two
repaired nets made the stage reroute the whole routed block, which
stopped twice on DRT-1231 and ran a third time. Extraction and the stage
took about 1 h 21 min. The router's report holds 901 metal spacing markers
(332 on M1, 568 on M2, 1 on M3), one short on M2 between ``_20300_`` and
the new buffer net ``net8743``, and one end-of-line keep-out on M3.
``make markers`` stops on the keep-out marker, which it cannot measure, so
these markers were not measured. Sign-off's routing check finds 0
violations, no shorts and no opens, and its DRC deck passes.

Results
-------

Figures are from the sign-off report and ``make checks`` of r18. Paths
through the SRAMs, power and IR drop rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (release 1.1)
     - r18
     - limit or aim
   * - worst setup, all modes and corners
     - +24.8 ps
     - +2.3 ps (``func``, SS, ``u_ring.read_bank_b`` to
       ``u_ring.g_steer[1].g_slot[0].pair[53]``)
     - not negative
   * - worst hold, all modes and corners
     - +14.5 ps
     - +11.0 ps (``func``, FF)
     - not negative
   * - insertion at SS, ``mclk`` / ``cclk`` / ``nclk``
     - 312.4 / 260.6 / 285.1 ps
     - 317.4 / 273.9 / 276.5 ps
     - 350, our aim for ``mclk`` 335
   * - skew away from scheduled endpoints, SS
     - 55.3 / 26.7 / 53.9 / 3.0 ps
     - 61.4 / 44.8 / 68.5 / 2.2 ps
     - 80 ps
   * - worst offset from plan, SS
     - 5.6 ps
     - 6.0 ps (bank 1 of pair 0)
     - 15, our aim 10
   * - worst clock-pin slew TT, worst port spread
     - 35.6, 27.5 ps
     - 56.6, 30.8 ps
     - 60 (our aim 55), 50 ps
   * - static IR drop VDD / VSS, power at TT
     - 1.51% / 1.54%, 76.78 mW
     - 1.51% / 1.55%, 76.88 mW
     - 3%; estimate
   * - hold buffers, SLVT share
     - 2.63%, 0.43%
     - 2.18%, 0.67%
     - under 8%, at most 32%
   * - utilization at the floorplan
     - 52.46% with spares
     - 52.68% with spares, 52.18% without
     - 52% within a point
   * - utilization at placement
     - 53.33% with spares
     - 53.67% with spares
     - our aim 52% within a point: missed
   * - routed standard cells
     - 55,397
     - 55,072, and 722 spare and tie cells
     - measured

The worst setup path ends at bit 53 of a slot of the noc steer, and the
ECO stage buffered ``u_ring.read_pair[53]`` for slew. We did not check
whether the path runs through those buffers. The stage read +17.3 ps at SS
before its repair and reroute. The worst clock-pin slew at TT, 56.6 ps, is at the first flop
of the cpu link's status-return synchronizer (``u_status_taken_sync``),
which sign-off also names for the worst pulse width. It misses our aim of
55 ps and meets the 60 ps limit. Neither was traced further.

Not checked
-----------

The markers of the ECO reroute were not measured (above). The ECO stage's
hold and setup repairs were not needed and did not run.
