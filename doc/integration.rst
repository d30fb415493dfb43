Masan-RPE integration notes
===========================

Masan-RPE is one flat hard block, ``masan_rpe``, placed beside the DDR5
controllers on each die. It taps 32 crossing synchronizers on the west edge,
drives force and stall signals to those synchronizers and to the domains'
clock controllers on the east edge, reaches DRAM through an AXI4 manager on
the south edge, and is configured over a register port on the north edge.
The ports, registers and behaviour are given in the note "Masan-RPE
interface", and the plan, floorplan and clocking in the "Masan-RPE
specification". These notes list what the SoC must provide.

Clocks
------

The block takes four clocks, asynchronous to each other. Each must run
freely at the block, through record stalls and replay stalls alike.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source at the SoC
   * - ``mclk``
     - 1000 ps
     - DFI clock of the DDR5-4000 controller at 1:2
   * - ``cclk``
     - 833.3 ps
     - CPU cluster clock, ahead of its stall gate
   * - ``nclk``
     - 1250 ps
     - NoC clock, ahead of its stall gate
   * - ``rclk``
     - 10 ns
     - register port clock

``mclk`` is a divided clock of the memory controller. The AXI4 subordinate
must be clocked by the same ``mclk``, at the same phase at the block's
boundary, because the AXI4 port budgets below assume one clock on both ends.

Each clock has its own tree from its pin. The SoC tree can balance to the
block's insertion below, measured on the routed database of run r18
(release 1.3) with its extracted parasitics. Insertion is the latest register clock pin,
skew is the spread over the registers away from scheduled endpoints, and
the mean is the mean arrival at those registers, which the port budgets
count from. Figures through the SRAMs rest on their typical-only views.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion SS
     - insertion FF
     - mean SS
     - mean FF
     - skew SS
     - skew FF
   * - ``mclk``
     - 317.4 ps
     - 192.3 ps
     - 285.9 ps
     - 165.7 ps
     - 61.4 ps
     - 47.2 ps
   * - ``cclk``
     - 273.9 ps
     - 162.0 ps
     - 252.3 ps
     - 145.2 ps
     - 44.8 ps
     - 33.9 ps
   * - ``nclk``
     - 276.5 ps
     - 155.7 ps
     - 252.9 ps
     - 144.1 ps
     - 68.5 ps
     - 35.5 ps
   * - ``rclk``
     - not measured
     - not measured
     - 81.1 ps
     - 46.3 ps
     - 2.2 ps
     - 2.2 ps

The block waits on two things while a domain is stalled, so both must run on
free-running clocks, ahead of the stall gate:

* the tapped synchronizers of all crossings, which must keep sampling while
  their domain is stalled, since a stalled replay waits for the live pointer
  to move,
* the memory controller's whole path from our AXI4 port to DRAM, since a
  stall of the memory domain must not stop the fill that would end it.

Only the domain logic after the force muxes is stalled. If a synchronizer or
the controller path were behind the gate, replay could stop for good.

Taps, force muxes and the stall gate
------------------------------------

For each lane the SoC places a 5-bit mux after the crossing's synchronizer.
With ``force_en`` of the lane high it passes ``force_ptr`` of the lane, and
otherwise the synchronizer's output. The domain logic reads the mux output.
The tap is taken at the synchronizer's output, ahead of the mux, so that in
replay the block sees the live pointer while the logic sees the forced one.
In record ``force_en`` is low, and the tap equals what the logic reads.

The stall output of a domain is registered and is valid at the pin within
50% of the period after the edge that begins a cycle. The clock controller
must suppress the rising edge that ends each cycle in which ``stall`` is
high, for all domain logic behind the force muxes, and for nothing ahead of
them. A removed cycle is not a domain cycle, and the block's counts assume
that no other cycle is removed while it runs.

Fixed latencies
---------------

The clock controllers can calibrate against these figures, which do not
change with load:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - latency
   * - start edge (start sampled high while armed)
     - first active cycle of the domain (cycle 0)
     - 3 cycles
   * - scheduler decision
     - force, match and stall at the east pins
     - 3 registers, the same for all three
   * - domain cycle in which the logic uses a pointer
     - tap register
     - the next edge
   * - a break of replay reaching ``mclk`` (interface note, End of replay)
     - ``force_en``, ``match`` and ``stall`` low
     - within 8 cycles of each domain

Start and run sequence
----------------------

Cycle 0 of each domain is set by its start input (``cpu_start``,
``noc_start``, ``mem_start``), a level in the domain's own clock, timed like
the taps. The SoC drives it from the release of the domain logic's reset, so
that cycle 0 falls on the same clock cycle in record and in replay. The SoC
must raise start exactly three cycles before the domain's first active
cycle, in both modes. A register write only arms the block, because a start
that crossed from ``rclk`` would land a cycle either way.

A run goes as follows, for record and replay alike:

1. Hold the domain logic of the three domains in reset, with start low. The
   block's own resets are released.
2. Write ``CTRL.REC_ARM`` or ``CTRL.REP_ARM`` and wait for ``reg_ack``. The
   arm reaches all three domains before the acknowledge returns.
3. In each domain, raise start and release the domain logic three cycles
   later. The domains may start at different times.
4. Keep start high until the run ends. Write ``CTRL.STOP`` to end a
   record.
5. Drop start before the next arm.

A start raised before the arm reaches its domain is taken only on the first
edge after the arm arrives, which moves cycle 0. Step 2 is there to avoid
this.

In replay, a crossing's queue must hold fewer than 16 unread entries when
its reading domain's start edge comes (design review, R10). The 5-bit
pointers cannot tell a queue of 16 from an empty one, and the reading
domain would then be held in cycle 0. The SoC meets this by starting a
writing domain no more than 15 writes ahead of the domains that read its
queues.

Resets
------

The block has one active-low reset for each clock (``mrst_n``, ``crst_n``,
``nrst_n``, ``rrst_n``), placed beside its clock pin. Each may be asserted
asynchronously and is released through a reset synchronizer in its domain.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum assertion
     - rule
   * - ``mrst_n``
     - 10 ns (8 ``nclk`` cycles)
     - asserted together with the AXI4 subordinate's reset
   * - ``crst_n``
     - 10 ns
     -
   * - ``nrst_n``
     - 10 ns
     -
   * - ``rrst_n``
     - 80 ns (8 ``rclk`` cycles)
     -

A pulse must last eight cycles of the slowest clock of the logic that it
resets (interface note, Resets). ``mrst_n`` empties the FIFOs on their
``nclk`` sides as well, so ``nclk`` sets the figure for it, and ``crst_n``
and ``nrst_n`` take the same 10 ns. ``mrst_n``
clears all channels of the AXI4 manager, so the subordinate must lose its
outstanding transactions at the same time. What a reset of one domain alone
does to a run is given in the interface note (Resets).

``test_mode`` must be low in functional operation. With it high, the reset
synchronizers pass the raw reset pins.

AXI4 port
---------

The manager sends INCR bursts of 16 beats of 128 bits, 256 bytes aligned,
with every strobe set and the domain number as ID. It needs 8 GB/s in each
direction at one event word a ``mclk`` cycle, and up to 16 GB/s while it
catches up after a gap. Ordering is as the interface note gives it.

Lock, cache, protection and QoS are not ports of the block. The SoC ties
them at the subordinate:

.. list-table::
   :header-rows: 1

   * - signal
     - value
     - reason
   * - ``awlock``, ``arlock``
     - 0
     - normal access
   * - ``awcache``, ``arcache``
     - 4'b0010
     - normal, non-cacheable, non-bufferable, so a write response means the
       data is in DRAM when ``RECORDED_LEN`` counts it
   * - ``awprot``, ``arprot``
     - bits 2 and 0 low, bit 1 as the SoC's security map requires for the
       trace regions
     - unprivileged data access
   * - ``awqos``, ``arqos``
     - 0, or the SoC's class for trace traffic
     - a higher class shortens record stalls when DRAM is busy
   * - ``awregion``, ``arregion``
     - 0
     -

The default regions are 1 MB each at ``d`` × 1 MB from address 0 (``d`` the
domain number). The SoC software sets ``REGION_BASE`` and ``REGION_LEN`` to
memory reserved for tracing before arming.

Port timing
-----------

Each port budget is the share of its clock's period that the SoC may use
outside the block, counted from the mean clock arrival at the block's
registers. Inputs are modelled as driven by BUFx4_ASAP7_75t_R, and outputs
carry 5 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - SoC before an input
     - SoC after an output
   * - taps, starts
     - domain
     - 45%
     -
   * - forces, force enables, match, stall
     - domain
     -
     - 50%
   * - ``axi_*``
     - ``mclk``
     - 45%
     - 45%
   * - ``reg_*``
     - ``rclk``
     - 40%
     - 40%
   * - all ports in shift
     - 10 ns
     - 40%
     - 40%

Each input goes to a flop placed at its edge, and each output comes
straight from one.

Physical
--------

The block is one flat level. Its die is 190.674 by 121.230 um (23,115.4
um2), with the core 2.16 um inside each edge, fixed from the frozen netlist
("Masan-RPE specification", Area and outline). The pins are on four edges:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``cpu_tap_ptr``, ``noc_tap_ptr``, ``mem_tap_ptr``, the three starts
   * - east
     - ``*_force_ptr``, ``*_force_en``, ``*_match``, ``*_stall``
   * - south
     - from the west, ``axi_aw*``, ``axi_w*`` and ``axi_b*``, then ``mclk``
       and ``mrst_n`` at the middle, then ``axi_ar*`` and ``axi_r*``, then
       ``nclk`` and ``nrst_n`` at 0.8 of the edge
   * - north
     - ``reg_*``, ``scan_*``, ``test_mode``, ``cclk``, ``rclk``, ``crst_n``,
       ``rrst_n``

Signals use M2 to M7. The supply pins are straps on M7, and the SoC grid
connects to them from above. Static IR drop inside the block is held to 3%
of the supply, from the M7 pins down. Because the block is a single level,
the 3% is all this level's, and the drop of the SoC grid up to the M7
pins comes on top of it in the SoC's budget.

From release 1.1, the block carries 38 groups of spare cells (inverters,
NAND2, NOR2, AOI21, OAI21, BUFx2 and scan flops of each clock) for a later
logic fix in the metal layers alone. Release 1.0 has none. Their inputs are
tied low through their own tie cells and their outputs are open, so they
add no function, no port and no load on any clock. They are named
``spare_*`` and stand with their tie cells in the netlists and the layout
(seen in the routed netlist of run r15). The specification's section on
spare cells gives their content and reach.

Release 1.2 used 34 of them for its register fix: 12 flops, which join the
``cclk`` and ``nclk`` trees at the leaf nets of the registers they serve,
10 inverters, 8 NOR2, 3 AOI21 and 1 NAND2, outside the scan chains.
Release 1.3 is a new layout with that fix in its RTL, so all 646 spare
cells are free again and its handshake flops are on the scan chains.

Power and IR drop
~~~~~~~~~~~~~~~~~

Sign-off of run r18 ran the workload on the final netlist and gave 76.88 mW
at TT. The total is made up as follows:

.. list-table::
   :header-rows: 1

   * - group
     - power at TT (r18)
     - basis
   * - clock network
     - 7.08 mW
     - standard cells, workload activity
   * - sequential cells
     - 6.42 mW
     - standard cells, workload activity
   * - combinational cells
     - 1.97 mW
     - standard cells, workload activity
   * - macros, from their Liberty
     - 33.40 mW (estimate)
     - the eight macro rows of the instance power table (four FIFO macros
       22.06 mW, four trace banks 11.34 mW)
   * - macros, added by sign-off
     - 28.00 mW (estimate)
     - ``power.macro_mw`` of the sign-off configuration (4 mW a trace bank,
       3 mW a FIFO macro)
   * - total
     - 76.88 mW (estimate)
     - the sign-off report's total

Sign-off reports the two macro rows together as one group of 61.40 mW. It
adds the 28 mW to the macros' Liberty power rather than in place of it, so
the macros are counted both ways and the total is a high estimate. The
standard cells and the macros' Liberty power alone come to 48.88 mW in the
same table. Both macro rows rest on the macros' typical-only views. The
workload's activity comes from a simulation without cell delays, so glitch
power is left out of every row.

Sign-off's static IR check of r18 read a worst drop of 1.51% (10.6 mV) on
VDD and 1.55% (10.9 mV) on VSS, with each supply fed as ideal at its 18 M7
pin shapes. The check draws the 76.88 mW total, with
the macros counted both ways, so the drop is a high estimate too.

Offset schedule
---------------

The macro clock pins are clocked early on purpose, by a planned offset
from the mean clock arrival at the registers of their domain ("Masan-RPE
specification", Clock trees and the offset schedule). The SoC needs the
offsets only to read the block's timing models, because the offsets lie
inside the block. ``offset_schedule.csv`` (in ``runs/`` and in the views)
has one row for each macro clock pin and corner, with these columns:

* ``endpoint`` and ``clock``: the macro pin and the clock that drives it
* ``corner``: SS or FF
* ``planned_ps``: the planned offset, negative for an early clock
* ``routed_ps``: the offset measured on the routed and extracted database
* ``reason``: why the pin is early

The plan holds at SS, where each routed offset must lie within 15 ps of
it. At FF the offsets shrink to a little over half, and sign-off judges
their hold at that corner. The SRAMs have typical views only, so every
figure in the schedule is an estimate.

Test
----

The block has eight scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``,
grouped by clock: four on ``mclk``, two on ``cclk``, one on ``nclk`` and
one on ``rclk``. In shift, ``scan_en`` and ``test_mode`` are high and all
clocks run at 10 ns. The scan flops have an inverting output only, so a
chain of odd length shifts out the complement of its input. The stitch
report of the flow gives each chain's clock, length and inversion. The reset
synchronizers are not on any chain, and with ``test_mode`` high the reset
pins control the resets directly.

Errata of release 1.1
---------------------

Release 1.2 fixes two faults of release 1.1 in the metal layers alone, on
the spare cells that 1.1 placed. A 1.1 part keeps both, and software must
work round them as below. Release 1.0 has the same two faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - fault on a 1.1 part
     - failing case
     - what software does on a 1.1 part
   * - E1
     - An arm is accepted when the three SEG_SIZE values add up to 128 to
       160, because the total wraps at 128. Record then runs with segments
       larger than the ring.
     - SEG_SIZE of 63, 63 and 2, then CTRL = REC_ARM: CTRL reads 0x1 and
       STATUS.CONFIG_ERR reads 0.
     - Check that the three sizes add up to 32 or less before every arm.
       Never write a SEG_SIZE above 32.
   * - E2
     - LANE_FAULT and ECC_CORR are set only on the first occurrence in a
       run. Once cleared, they stay clear for the rest of the run, although
       the occurrences go on.
     - mem record, lane 0 steps by 8 in one cycle: LANE_FAULT[mem] reads 1.
       A write of 1 to bit 22 clears it, and a second step of 8 leaves it 0,
       while the fault word is written and counted in EVENTS.
     - Don't clear these bits during a run. Read them after the run ends,
       and clear them before the next arm. To detect a later lane fault in
       a run, read the recorded words for the fault flag instead.

Errata of release 1.2
---------------------

Release 1.3 is a new layout, which mends the faults below. A 1.2 part
keeps them, and software must work round them as shown. Releases 1.0 and
1.1 have the same faults.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - id
     - fault on a 1.2 part
     - failing case
     - what software does on a 1.2 part
   * - E3
     - An arm that takes effect in the ``mclk`` cycle after a run's end can
       be missed by the cpu or noc domain. The noc domain then never
       records and the run never ends, or RUNNING lacks the cpu bit.
     - A record ended by STOP with its last write responses late, and CTRL
       = REC_ARM written so that it takes effect one cycle after the end.
     - Read CTRL until both arm bits read 0 before writing the next arm.
   * - E4
     - A domain with SEG_SIZE 1 never spills. Its stall stays high, and the
       record never ends.
     - SEG_SIZE 1 for one domain, REC_ARM, the starts and STOP.
     - Give every started domain a SEG_SIZE of 2 or more.
   * - E5
     - A stall in record can write more than five pre-advance words, and
       a stall-mode record whose source fills ends with an OVERFLOW marker
       of payload 0, with STATUS.OVERFLOW set although DROP is clear.
     - Every lane moving on 30% of cycles with SEG_SIZE 2, 2 and 28, or a
       DRAM gap of several hundred cycles during a long mem stall.
     - None. A record with OVERFLOW set and DROP clear replays exactly up
       to that marker and holds nothing after it.
   * - E6
     - A started domain whose region holds no START words holds its cycle
       0 in replay until another domain ends replay. A region of one burst
       records no START words.
     - RECORDED_LEN 0, REP_ARM and the starts. Or REGION_LEN 1 and a
       record.
     - Start in replay only the domains whose RECORDED_LEN is not 0. Give
       every region a REGION_LEN of 2 or more.
   * - E7
     - A reset of the cpu or noc domain alone clears its EVENTS and STALLS.
     - ``nrst_n`` alone for 100 ns during a record, then STOP: EVENTS[noc]
       reads 0.
     - Count the event words in DRAM instead.
   * - E8
     - An event word of delta 0 right after START_HI is applied in cycle 1,
       and every later word of the domain one cycle late.
     - A region written by other software with an event word on cycle 0.
     - Records of the block never hold such a word. Other software must
       not write one.

Hand-off views
--------------

We build the hand-off package from a routed database with ``make views``.
``VIEWS_RESULTS`` names the flow results it is built from (the base variant
by default), and the package goes to ``build/views`` (``VIEWS_OUT``). None of
it is committed. All files are named after the block:

.. list-table::
   :header-rows: 1

   * - file
     - content
     - use at the SoC
   * - ``masan_rpe.odb``, ``masan_rpe.gds``
     - routed database and layout, copied from the flow
     - placement, GDS merge and the SoC's own DRC
   * - ``masan_rpe.lef``
     - abstract from ``write_abstract_lef``, with each pin on its own layer,
       the supply straps on M7, and M1 to M7 obstructed over the whole block
     - floorplan and routing, with M8 and M9 free over the block
   * - ``masan_rpe_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing model of the block, one a corner
     - SoC timing with the block as one cell
   * - ``masan_rpe.v``
     - routed netlist with scan, without fill, tap and decap cells
     - simulation, gate-level timing and equivalence
   * - ``masan_rpe_physical.v``
     - the same with fill, tap and decap cells and the supply connections
     - LVS and power at the SoC
   * - ``masan_rpe_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed database, one a corner
     - flat timing of the block inside the SoC
   * - ``masan_rpe_func.sdc``, ``masan_rpe_shift.sdc``
     - the block's constraints in each mode, in ps and fF
     - timing the block alone, and the SoC's port budgets
   * - ``offset_schedule.csv``
     - planned and routed clock offsets at the SRAM clock pins, from ``make
       offset-schedule`` on the same run
     - a record of the block's own skew, which the timing models include
   * - ``manifest.csv``
     - source, run, commit and basis of every file
     - tracing a view back to its run

The manifest takes the run from ``VIEWS_RUN`` (the name of the results
folder by default) and the commit from ``git rev-parse``, marked ``-dirty``
when the constraints or the view scripts differ from it. Every view or
figure that rests on the SRAMs' typical-only Liberty or on their abstracts is
marked as an estimate: the timing models, the GDS and database (the SRAM
cells are abstracts, and empty in the GDS), the offset schedule's rows at
SRAM clock pins, and the sign-off slacks that the manifest repeats.

The SPEF files are sign-off's own extraction when the sign-off run in
``build/signoff/masan_rpe`` (``VIEWS_SIGNOFF``) judged the same database, and
our own extraction with the platform's rules and via resistances otherwise.
The manifest says which. The rules hold one RC corner, so the three files are
alike.

Each timing model is written by ``write_timing_model`` in an OpenROAD
session with exactly one corner loaded. With SS and FF loaded together, the
FF model gets the SS clock-to-output, which would hide hold misses at the
SoC. The models are written from the ``func`` constraints without
``set_driving_cell``, because ``write_timing_model`` counts the clock port's
driving cell into every arc (about 25 ps on ASAP7). The case analysis of
``scan_en`` and ``test_mode`` is left out as well, so that one model holds
the arcs of both modes. A model carries no derate, and the resets have no
hold arc, since the constraints cut their hold. The clock pins carry the
block's insertion delay as clock tree arcs, and every clock-to-output arc
includes it.

``scan_en`` and ``test_mode`` are held by case analysis in both modes, so
sign-off never times them. The SS model asks for up to 1.84 ns of setup on
``scan_en`` (to ``nclk``) and 0.43 ns on ``test_mode``. The SoC must meet
these arcs or hold both pins still around the clock edges.

The SoC should time the models with propagated clocks. With an ideal clock,
OpenSTA takes the clock tree arc off each clock-to-output arc, and with
several corners in one session it takes the first corner's. With SS and FF
loaded in that order, ``axi_wdata[36]`` then leaves at -89 ps at FF in
place of 208 ps.

The constraints in ``constraints/`` take their port budgets from the mean
clock arrival at our registers, which a sign-off helper measures. The
hand-off SDC is written by ``write_sdc`` once the helper has run with SS, TT
and FF loaded, so each budget refers to one register clock pin
(``-reference_pin``) whose arrival is nearest the mean at all three corners.
Its first lines say that it is generated, and give that pin and the mean
arrivals for each clock. It reads no other file and names no path.

Every session reads the kit's SEQ Liberty with the ``when`` condition of
the ICG clock arc removed, as sign-off does, because OpenSTA passes no clock
edge through an ICG whose SE is held at 1. An SoC that times the ``shift``
SDC with the kit's files unchanged will find the gated registers unclocked.

Read-back check
~~~~~~~~~~~~~~~

``make check-views`` reads the package as the SoC team would, and prints a
PASS or FAIL line for each item and ``CHECK VIEWS PASS`` or ``FAIL`` last. A
missing or unreadable file, a tool session that stops, and a report that
cannot be parsed are failures. It reads:

* the LEF with the platform's technology and cell LEFs: class BLOCK, the
  die's size, every pin of the database on the same layers, one power and
  one ground pin, and an obstruction on every layer up to the highest pin
  layer,
* the physical netlist, linked against the LEFs with as many instances as
  the database,
* the netlist, linked against each corner's Liberty with no unresolved cell,
  with every net that has a load annotated from that corner's SPEF (the
  dummy clock loads and the two unread inputs drive none),
* each SDC on the annotated netlist, read without a warning, with every
  clock on a port and ``check_setup`` clean (every port delayed, every
  register clocked, no unconstrained endpoint),
* each timing model in OpenSTA, with every port of the netlist, a setup and
  a hold arc to a clock on each input and an arc from a clock on each
  output, except tied outputs and unread inputs. With the block alone in a
  top of its own, each clock-to-output must be shorter with the FF model
  than with the SS model,
* the manifest and the offset schedule.

``make test-check-views`` must see it fail twice: on an SDC from
``tests/cases`` that still sources the sign-off helper, and on an FF model
that the target writes with SS loaded as well.

We built the package of release 1.3 from r18's build (manifest r18 and
commit db4fff1, which has the RTL, constraints and flow of 28fecaa), with
the SPEF of r18's whole sign-off run. ``make views`` took 9 minutes,
``make check-views`` passed, and ``make test-check-views`` saw the check
fail on both of its bad inputs. With the hand-off SDC and the package's
SPEF, the netlist times as follows (ps):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, views
     - setup, sign-off
     - hold, views
     - hold, sign-off
   * - ``func``, SS
     - 2.3
     - 2.3
     - 37.1
     - 38.6
   * - ``func``, TT
     - 193.9
     - 194.3
     - 20.2
     - 20.2
   * - ``func``, FF
     - 257.2
     - 256.9
     - 11.0
     - 11.0
   * - ``shift``, SS
     - 4966.1
     - 4967.0
     - 37.1
     - 38.6

The figures differ by up to 1.5 ps. The hand-off SDC names one reference
register for all three corners, where sign-off picks one at each corner.
We take that to be the cause and did not trace it further. Clock-to-output
runs from 185.8 to 597.0 ps in the SS model and from 96.4 to 338.9 ps in
the FF model, with no load on the outputs. The check-setup report lists
the spare flops' clock pins as unclocked, since they are tied, and
``make check-views`` notes them and leaves them out. The extraction that
stands in when no sign-off run judged the database was run once on r12,
and its SPEF equalled sign-off's but for the date.

Not checked
~~~~~~~~~~~

* ASAP7's LVS traces metal to the pins only, so the devices of the layout
  were not compared with the netlist.
* The SRAMs have a typical view only, so every figure through them at SS
  and FF is an estimate (derated 10% each way in the constraints). Their
  cells are empty in the GDS, since the kit has no layout for them.
* The timing models were not compared with flat timing of the block in an
  SoC, and their hold figures were not judged at a top.
