r13: one make signoff from a clean checkout
===========================================

r13 is ``make signoff SIGNOFF_RECORD=--record`` on a fresh clone of 56096a4
with ``build/`` linked to an empty cache folder, every stage on 12 threads
(``NUM_CORES`` in ``flow/flow.mk``). The RTL is the frozen df34d76. The
first call built every stage to detailed routing and stopped in the
post-route ECO stage. Three more calls on the same checkout, each after a
fix of the ECO stage only, resumed from the routed database. The fourth
(flow f5b851e) ran the ECO stage, the final stage and the whole sign-off
run. No input of a stage before the ECO stage changed between 56096a4 and
f5b851e.

Changes before the run
----------------------

Three findings of r12 were fixed at their cause before the run started.

* The ``mclk`` insertion (348.1 ps of 350 in r12) came from the port's
  place. ``mclk`` entered at 0.2 of the south edge, and its registers reach
  from the west tap registers to the east force registers and the FIFO
  macros in the east corners. Bare trees on r11's placement (SS, placement
  parasitics, ``mclk`` register arrivals in ps) gave:

  .. list-table::
     :header-rows: 1

     * - tree
       - min
       - median
       - 95%
       - max
     * - r11's arguments, port at 0.2 of the edge
       - 287.5
       - 328.2
       - 343.5
       - 353.8
     * - port at the middle of the edge
       - 260.9
       - 299.3
       - 315.9
       - 325.5
     * - that and clusters of 12 sinks
       - 260.7
       - 298.7
       - 316.1
       - 325.3
     * - that and clusters of at most 30 um
       - 260.7
       - 301.5
       - 319.3
       - 332.9

  ``mclk`` and ``mrst_n`` now sit at 0.49 to 0.51 of the south edge, with
  the AXI4 write channels west of them and the read channels east. The
  cluster settings were left as they were.
* The worst clock-pin slew of r12 (57.8 ps at TT, limit 60) was at
  ``u_mem_scheduler.g_slot[2].word[28]``, on ``clock_trim_2``: one BUFx2
  of the early-register trim driving 16 registers over 22 um. A trim group
  of more than eight registers now gets a BUFx4.
* The outline is fixed in ``flow/config.mk`` (die 190.674 by 121.230 um),
  derived once from r11's synthesis in the specification (Area and
  outline), instead of being recomputed from each synthesis.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time on 12 threads
     - result
   * - synthesis
     - 5.0 min
     - 45,127 cells, as r11
   * - floorplan
     - 3.1 min
     - outline as fixed
   * - placement
     - 14.9 min
     - 49,410 instances, 53% (the flow's report); setup WNS mclk +29.4, cclk +20.5, nclk
       +278.4, rclk +764.0 ps (ideal clocks, placement parasitics)
   * - clock tree and repair
     - 7.9 min
     - 54,429 instances; latest ``mclk`` register 323.5 ps before repair
       and trim (r11: 374.8); no register left for the trim
   * - global route
     - 12.4 min
     - no overflow (21.70% of resources), setup +3.3 ps and hold +20.0 ps
       with global-route parasitics
   * - detailed route
     - 1 h 47 min
     - 17,855, 1,935, 1,293, 38, 8, 8, then 0 violations

The ECO stage
-------------

The first ``make signoff`` call stopped in the ECO stage. On the extracted
routed database the flow's own timing view needed no repair (setup +29.3
ps at SS, hold +10.8 ps at FF, no slew or capacitance violation), but
offsets had moved in routing, up to 27 ps from plan:

.. code-block:: text

   Offset u_cpu_record_fifo.u_sram.u_macro/rclk (mclk): -21.4 ps from plan before, -3.7 after, cells BUFx4_ASAP7_75t_L
   Offset u_cpu_replay_fifo.u_sram.u_macro/wclk (mclk): -27.2 ps from plan before, -9.4 after, cells BUFx4_ASAP7_75t_L
   Offset cells swapped: 9
   Cells added 0, removed 0, resized 9, moved 1; nets to route again 16

Size swaps change pin shapes, so the 16 nets of those cells lost their
wires. The router then passed over the whole die rather than the touched
nets (about 25 minutes an iteration, 991 violations after the first, 971
after the second) and stopped in its third iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin u_noc_scheduler.g_slot\[0\].word\[56\]$_DFF_P_/D does not have access point
   [ERROR FLW-0952] ECO detailed route failed and named no net: DRT-1231

The pin was not touched. The stage meant to clear such nets and route
again, but the Tcl error carries only the code, so it found no name. Two
fixes followed (53c1390). Offsets are now trimmed by threshold-voltage
swaps alone (LVT, RVT or SLVT of the same cell), whose footprint and pin
shapes are the same, so no wire is routed again. The retry takes the pin
names from the stage log.

Two more calls of ``make signoff`` on the same checkout each stopped at
the stage's last check and led to a fix:

* ``design_is_routed`` reported unrouted nets although the stage had
  removed no wire. The stage now counts nets of two pins or more without
  a wire against the count before it (7be55c0).
* That count then rose from 0 to 19. Incremental global route, started
  before the swaps, had marked every net of the six swapped cells for
  routing again and dropped their wires. It now starts after the swaps and
  only when a repair runs (f5b851e).

Each call resumed from the routed database, since no input of an earlier
stage had changed. The fourth call ran the ECO stage and everything after
it.

The fourth call's ECO stage:

.. code-block:: text

   Before: slow setup 29.3 hold 39.6 fast setup 267.1 hold 10.8, 0 slew, 0 capacitance
   Offset u_cpu_record_fifo.u_sram.u_macro/rclk (mclk): -22.4 ps from plan before, -6.1 after, cells BUFx8_ASAP7_75t_R
   Offset u_cpu_replay_fifo.u_sram.u_macro/wclk (mclk): -27.2 ps from plan before, -13.0 after, cells BUFx8_ASAP7_75t_R
   Offset cells swapped: 6
   Cells added 0, removed 0, resized 0, moved 0, threshold voltage swapped 6; nets to route again 0
   Nets without a wire: 0 before, 0 after

Own checks on the routed database
---------------------------------

``make checks`` and ``make offset-schedule`` on r13's final database and
its SPEF, at SS unless stated:

.. list-table::
   :header-rows: 1

   * - figure
     - r12
     - r13
   * - ``mclk`` insertion and skew
     - 348.1, 71.1 ps
     - 308.3, 57.8 ps
   * - ``cclk`` insertion and skew
     - 262.2, 39.5 ps
     - 259.8, 33.8 ps
   * - ``nclk`` insertion and skew
     - 284.8, 55.1 ps
     - 268.7, 66.1 ps
   * - ``rclk`` skew
     - 3.3 ps
     - 2.3 ps
   * - bank offsets (plan -80)
     - -70.9 to -89.1 ps
     - -73.6 to -77.2 ps
   * - FIFO pin offsets (plan -60)
     - -51.1 to -73.2 ps
     - -57.1 to -73.1 ps
   * - hold buffers, SLVT share
     - 2.41%, 0.43%
     - 2.08%, 0.46%
   * - routed instances
     - 55,135
     - 54,680
   * - scan flush, unknowns after reset
     - pass
     - pass

The ``mclk`` figures moved with the port. The count fell mostly by hold
buffers (2,409 against 2,803) and by r12's five trim buffers, which this
tree did not need. ``nclk`` skew rose
by 11 ps, still inside its target. The ``mclk`` write clock of the CPU
replay FIFO lies 13.1 ps from plan, inside the 15 ps target but outside
our 10 ps aim. Its single BUFx8 had only the RVT swap to give (-27.2 to
-13.0 ps by the stage's own count), and a size swap or a delay cell would
need routing again.

Whole sign-off run
------------------

The run inside ``make signoff`` (``--record``) fails on two checks that
show one fault:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 647 s
         fail registers: 4 of 11628 registers' next states differ from the synthesised netlist:
         u_mem_assembler.g_lane[4].u_lane.observed[0], u_mem_assembler.g_lane[4].u_lane.observed[1],
         u_mem_scheduler.ready_q, u_mem_scheduler.start_ready_q
   FAIL  gatesim      12 of 24 items passed, 1868 s
         fail final/test=record: fails from seed1, seed2, seed3, ones: BENCH FAIL 27447712: record of
         domain 2: word 5 is tag 2 delta 1 advance 000008000 ..., expected ... advance 000009000 ...

r12 passed both. ``signoff run --only equiv`` on r13's intermediate
databases (each linked as the final database of a variant) places the
fault in the clock-tree stage:

.. list-table::
   :header-rows: 1

   * - database
     - equiv
   * - 3_place.odb
     - pass, 6 of 6
   * - 4_cts.odb
     - fail, the same 4 registers
   * - 5_1_grt.odb, 5_route.odb
     - fail, the same 4 registers

That stage builds the trees, hangs the macro clock pins on their buffers,
reorders the scan chains (``scan_order.tcl``), repairs timing and trims
early registers. Which of these rewires the memory lane 4 logic was not
found before this record was written. The rows stand in ``signoff/pending``.

The ``rtl`` check fails with it (83 of 11,681 registers and one macro
input, ``u_noc_record_fifo.u_sram.u_macro/wdata_in[0]``, differ from the
RTL, and 30 RTL registers have no partner, where r12 passed every item),
and ``power`` and ``ir`` stop because the workload run fails on the final
netlist. We read these as the same fault until it is found.

These checks pass: bench, coverage, design, crossings, structure, sdc,
constrained, exceptions, placement, macros, grid, size, corners,
parasitics, slack (42 of 42), clocks (28 of 28), electrical (13 of 13),
routing, DRC and LVS. The mutants and record checks had not ended when
this record was written, and ``runs/signoff.csv`` still holds r12's
figures.

Not done in this run
--------------------

* The release run (``--release``) was started beside the sign-off run and
  stopped, since the open rows bar a release.
* ``make views`` built the hand-off package from r13 (manifest of 14
  views, commit f5b851e), and ``make check-views`` passed on it
  (``CHECK VIEWS PASS``, FF clock-to-output 97.5 to 338.1 ps against 187.6
  to 591.0 ps at SS). The package is of a database that is not signed
  off.
