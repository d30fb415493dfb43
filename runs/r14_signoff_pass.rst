r14: make signoff from a clean checkout, SIGNOFF PASS
=====================================================

r14 is one call of ``make signoff SIGNOFF_RECORD=--record`` on a fresh
clone of 4861329 with ``build/`` linked to an empty cache folder. Every
stage ran on 12 threads (``NUM_CORES`` in ``flow/flow.mk``). The RTL is
the frozen df34d76. The only flow change from r13 is the scan-order fix
(e64a527, record r13b). The pending list was empty, and ``signoff`` compared
the lock.

::

  SIGNOFF PASS masan_rpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own checks (``make checks``) all pass on the routed database.

Flow
----

Synthesis, floorplan and placement repeated r13 exactly: the same 45,127
cells after synthesis, the same placement logs, and 49,410 placed
instances. Sign-off's ``equiv`` on the clock-tree database passed 6 of 6
items before global routing had ended, where r13's failed 4 registers.
Global routing gave setup +3.3 ps and hold +20.0 ps with no overflow, as
in r13. Detailed routing ran 18,068 to 0 violations in 2 h 17 min, against
17,855 to 0 in 1 h 47 min in r13. We did not look into the difference in
time.

The post-route ECO stage read both corners with their parasitics and
changed threshold voltages only::

  Before: slow setup 26.8 hold 38.7 fast setup 271.0 hold 11.5, 0 slew, 0 capacitance
  Offset u_cpu_replay_fifo.u_sram.u_macro/wclk (mclk): -27.5 ps from plan before, -13.3 after, cells BUFx8_ASAP7_75t_R
  Offset cells swapped: 7
  Cells added 0, removed 0, resized 0, moved 0, threshold voltage swapped 7; nets to route again 0
  Nets without a wire: 0 before, 0 after

Results
-------

Figures are from the sign-off report and ``make checks`` of r14. Paths
through the SRAMs, power and IR drop rest on the macros' typical-only
views and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
     - limit or aim
   * - ``equiv``, ``rtl``, gate-level runs
     - fail (scan-order fault)
     - 6 of 6, 7 of 7, 24 of 24 items pass
     - pass
   * - worst setup, all modes and corners
     - not read
     - +26.8 ps (``func``, SS)
     - not negative
   * - worst hold, all modes and corners
     - not read
     - +9.8 ps (``func``, FF)
     - not negative
   * - ``mclk`` insertion, SS
     - 308.3 ps
     - 307.0 ps
     - 350, our aim 335
   * - skew away from scheduled endpoints, SS
     - 57.8 / 33.8 / 66.1 / 2.3 ps
     - 56.3 / 34.1 / 65.7 / 2.7 ps
     - 80 ps
   * - worst clock-pin slew, TT
     - not read
     - 36.3 ps
     - 60, our aim 55
   * - worst offset from plan, SS
     - 13.1 ps
     - 13.3 ps (CPU replay FIFO write clock)
     - 15, our aim 10
   * - power at TT, workload
     - not judged
     - 76.86 mW
     - estimate
   * - static IR drop, VDD / VSS
     - not judged
     - 1.51% / 1.60%
     - 3%
   * - hold buffers, SLVT share
     - 2.08%, 0.46%
     - 2.07%, 0.46%
     - under 8%, at most 32%
   * - mutants caught, all / control
     - not finished
     - 96.7% / 95.0%
     - 85% / 70%
   * - routed instances
     - 54,680
     - 54,674
     - measured

The offsets of the trace banks lie 2.4 to 6.8 ps from plan, and those of
the FIFO pins within 4.1 ps, except the ``mclk`` write clock of the CPU
replay FIFO. That pin is driven by its BUFx8 alone. The clock-tree stage
left it 8.5 ps early at placement estimates, the routed tree put it 27.5 ps
early, and the swap to RVT, the slowest threshold voltage, took back 14.2
ps. The ECO stage has no other lever without rerouting. The figure lies
inside the 15 ps target and outside our 10 ps aim.

Release run
-----------

After ``make signoff`` had written ``runs/signoff.csv`` (committed as
c75e75a), ``signoff run signoff/masan_rpe.toml --release`` judged the same
build again, with the release bars and the record compared::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS masan_rpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Version 1.0 is commit c75e75a. An annotated tag ``v1.0`` was made on it in
the build's checkout, but a clone of the branch does not carry it, so the
release is named by its commit only. ``make views`` built
the hand-off package from this build in 21 minutes.

Not checked
-----------

The ECO stage's repair path (hold, slew, capacitance, setup, with a
reroute of the touched nets) was not needed and so did not run. The two
surviving mutants are those argued in the record "Bench results".
