r17: release 1.2, metal-only ECO on release 1.1's database
==========================================================

r17 rebuilds release 1.1 and applies the metal-only ECO of release 1.2 to
it. ``make final`` ran on a fresh clone of b54b237 with ``build/`` linked to
an empty cache folder, on 12 threads, and took 2 h 08 min. The ECO scripts
were then developed on that database, and ``make signoff-eco
SIGNOFF_RECORD=--record``, the second half of ``make signoff``, ran in the
same checkout at ed1b182, whose ECO stage and configuration the release
commit carries unchanged. The frozen RTL (df34d76) and the flow of 1.1 did
not change between the two, so the base stages were not run again. The
ECO stage, its finish, the whole sign-off run and our own checks took 38
minutes, 11 of them in the ECO stage.

::

  PASS  frozen       14 of 14 items passed, 200 s
  PASS  routing      5 of 5 items passed, 429 s
  PASS  drc          3 of 3 items passed, 572 s
  PASS  rtl          7 of 7 items passed, 764 s
  PASS  goals        8 of 8 items passed, 0 s
  SIGNOFF PASS masan_rpe_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Our own checks (``make checks-eco``) all pass on the ECO database, the
spare check among them.

Release 1.1 repeated
--------------------

The build repeated r16 exactly where both logs can be compared: 18,378
violations after the first detailed-route pass and 0 at the end, the same
ECO-stage figures before and after its repair (two buffers for the
capacitance pin ``_49973_/Y``), the reroute stopping once on DRT-1231 at
``u_noc_assembler.queue_head[28]``, and 931 markers left in the router's
report.

The 931 markers
---------------

``make markers`` (``scripts/classify_markers.py``) measures each marker of
``5_4_eco_drc.rpt`` in the database of the ECO reroute and, where its shapes
are not there, in ``5_route.odb`` before it. All 931 are metal spacing.
The rules read from the databases are 18 nm on M1 to M3 in the technology
LEF, and 36 nm in the tree's 111 non-default rules (on 231 clock nets).

.. list-table::
   :header-rows: 1

   * - layer
     - between
     - markers
     - measured gap
   * - M1
     - supply rail and clock net
     - 304
     - 18 nm (pin), 25 nm (via)
   * - M2
     - supply rail and clock net
     - 460
     - 27 nm
   * - M2, M3
     - clock net and signal net
     - 95
     - 18 to 35 nm
   * - M2
     - two clock nets
     - 32
     - 18 to 35 nm
   * - M1, M2
     - cell obstruction and clock net
     - 34
     - 19.3 to 34.1 nm
   * - M1, M3
     - one clock net alone, or ``VSS`` and ``net9197``
     - 6
     - 18 nm for 2; 4 not found in either database

927 markers are at or above the LEF spacing and below the non-default
rule's, so they are the non-default rule alone, on the clock side's
pin-access vias and patches, which the router writes with the default
rule. 576 of them describe shapes that the reroute had already moved: they
are in ``5_route.odb`` and not in the database the reroute wrote. None
breaks a LEF spacing rule. The 4 that are left lie where neither database
has the two shapes, so they were not measured. The run ``make
test-markers`` stops on the garbled marker in ``tests/cases``, as it must.
Sign-off's routing check and DRC deck passed r16, and pass the ECO
database of r17 below, so no row is pending.

A pass of the router over a copy of the ECO database gave 515 markers with
the non-default rule and 0 without it (``detailed_route -droute_end_iter
0``, 3 threads, 43 minutes a pass).

The ECO
-------

``eco/spare_patch.tcl`` finds every cell by its register name or by
structure, takes the nearest free spares of the right kind and clock, and
moves their inputs from the tie nets onto the patch's nets:

.. list-table::
   :header-rows: 1

   * - fix
     - spares (group)
     - clock
   * - E2, handshake flops of cpu LANE_FAULT, ECC_CORR, ECC_DOUBLE
     - 2 flops and 1 inverter each, from g42 and g32, g35 and g45, g44 and
       g34
     - ``cclk``
   * - E2, handshake flops of noc LANE_FAULT, ECC_CORR, ECC_DOUBLE
     - 2 flops and 1 inverter each, from g02 and g12, g05 and g15, g14 and
       g04
     - ``nclk``
   * - E2, flag clear in the cpu and noc assemblers and schedulers
     - 6 NOR2 (g42, g35, g45, g12, g15 twice) and 4 inverters (g35, g45,
       g15 twice)
     - none
   * - E2, mem flags
     - none: each flag's hold term moves onto its partner pin
     - none
   * - E1, segment total
     - 3 AOI21 (g36, g35, g46), 2 NOR2 and 1 NAND2 (g36)
     - none

34 spares were used: 12 flops (6 of ``cclk`` from g32, g34, g35, g42, g44
and g45, 6 of ``nclk`` from g02, g04, g05, g12, g14 and g15), 10 inverters,
8 NOR2, 3 AOI21 and 1 NAND2, from 14 of the 38 groups. The two flops of a
chain come from two groups and are clocked from the leaf net of the flag
that they serve. The farthest spare gate lies 25.9 um from the cell it
serves (an AOI21 of E1), and the farthest of the E2 gates 20.5 um. The 91
changed nets are 34 new nets, 30 signal nets that gained or lost a pin, 23
tie nets and 4 clock leaf nets.

``eco/route_changed.py`` routes the 91 changed nets in a scratch design
read from the edited DEF, with every other net an ordinary net that keeps
its wiring, and the tree's non-default rule taken off every net there. Its
detailed route went from 319 markers to 0 in four passes and moved no
other net::

  91 changed nets to route, 51471 others kept; non-default rule taken off 231 nets
  [INFO DRT-0199]   Number of violations = 319.
  [INFO DRT-0199]   Number of violations = 0.
  Other nets whose wiring the router changed: 0:
  Router markers: 0 after the ECO route, 931 in the base database, 0 on routed nets

``eco/splice_def.py`` puts the 91 nets' wiring into the edited DEF::

  Spliced 91 nets, 0 new vias
  Masks changed: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

Three earlier tries on this database failed, and each changed the stage:

* The first mapped E1 with the wrong sense of the compare net, and
  ``equiv`` failed on ``u_regs.arm`` and 24 more registers. The net carries
  "total within 32", and the spares now AND it with "no size of 40 or
  more". The same try kept the three ``*_last[2]`` registers of the mem
  domain unloaded in the RTL, which ``rtl`` failed, so the mem flags now
  keep the register block's edge detection.
* Routing the changed nets with every other net held as special wiring
  left 12 corner-spacing violations on M2 and M3 against held wires, which
  the router does not judge against special wiring, and which sign-off's
  routing check and DRC found.
* Releasing the held nets of those markers for a reroute of their own did
  not converge (12, then 11 new corner-spacing markers), and keeping them
  as ordinary neighbours stalled at 27 router markers.
* With the route above, sign-off passed (29 checks), but our spare check
  failed: both flops of each chain came from one group, and the free
  ``cclk`` and ``nclk`` flops were then 24.6 and 23.9 um from their
  farthest registers, over the 20 um reach. Each chain now takes one flop
  from each of the two nearest groups that have two, and the reach of the
  free flops stays at 15.5 and 16.0 um.

Results
-------

Figures are from the sign-off report, ``make checks-eco`` and ``make
eco-timing`` of r17, against r16 (release 1.1). Paths through the SRAMs,
power and IR drop rest on the macros' typical-only views and are
estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (release 1.1)
     - r17 (release 1.2)
   * - worst setup / hold, all modes and corners
     - +24.8 / +14.5 ps
     - +24.5 (``func``, SS) / +13.7 ps (``func``, FF)
   * - worst setup / hold through the changed nets
     - none
     - SS +109.4 / +81.0 ps, FF +520.4 / +33.8 ps
   * - insertion at SS, ``mclk`` / ``cclk`` / ``nclk``
     - 312.4 / 260.6 / 285.1 ps
     - 313.1 / 260.8 / 285.1 ps
   * - skew away from scheduled endpoints, ``mclk`` / ``cclk`` / ``nclk`` / ``rclk``
     - 55.3 / 26.7 / 53.9 / 3.0 ps
     - 56.0 / 26.8 / 53.9 / 3.0 ps
   * - worst offset from plan (12 endpoints)
     - 5.6 ps
     - 5.4 ps
   * - worst clock-pin slew at TT, worst port spread
     - 35.6 ps, 27.5 ps
     - 35.6 ps, 28.1 ps
   * - IR drop VDD / VSS, power at TT
     - 1.51% / 1.54%, 76.78 mW
     - 1.51% / 1.54%, 76.81 mW
   * - hold-buffer area, SLVT share
     - 2.63%, 0.43%
     - 2.63%, 0.43%
   * - router markers
     - 931 after the ECO stage's reroute
     - 0 in the ECO route's report; 1.1's 931 stand for the rest
   * - nets rerouted, masks changed
     - the whole block
     - 91; M1 to M6 and V1 to V5
   * - cells added, removed, moved, resized
     - 2 buffers added by the ECO stage
     - 0, 0, 0, 0 (``frozen`` and goals)
   * - spares used and left
     - 0 and 646
     - 34 and 612; free flops reach every register within 16.9 um

The clock leaves that gained a flop moved little. At SS their sinks arrive
within 251.8 to 253.4 ps (``clknet_leaf_2_cclk_regs``, 14 sinks), 241.3
to 243.8 (``clknet_leaf_76_cclk_regs``), 239.6 to 240.6
(``clknet_leaf_98_nclk_regs``) and 248.2 to 252.5 ps
(``clknet_leaf_73_nclk_regs``, which gained four flops). The worst hold
through the fix, +33.8 ps at FF, is on a handshake stage.

The bench cases of ``eco/bench.patch`` fail on the frozen RTL (16 of 18
bench items, 22 failing lines in runs ``record`` and ``ecc``). The failing lines include::

  BENCH FAIL 11457717: E1 segment total 128 (SEG_SIZE 63, 63, 2): CTRL reads 00000001 after a record arm, expected 00000000 (arm refused)
  BENCH FAIL 12357711: E1 segment total 160 (SEG_SIZE 63, 63, 34): STATUS 00000000, CONFIG_ERR reads 0, expected 1
  BENCH FAIL 46817712: E2 LANE_FAULT mem, second fault after the clear: STATUS bit 22 reads 0 at 46817712, expected 1 (last fault 163.60 mclk cycles from reg_req of the clear, reg_ack 45.00 after reg_req)
  BENCH FAIL 43177715: E2 LANE_FAULT noc, second fault after the clear: STATUS bit 21 reads 0 at 43177715, expected 1 (last fault 163.99 mclk cycles from reg_req of the clear, reg_ack 44.99 after reg_req)
  BENCH FAIL 33537716: E2 ECC_CORR cpu, corrected word 1178 after the clear: STATUS 000000f8 at the end of replay, bit 18 reads 0, expected 1

That run used the frozen RTL with the released ``eco/bench.patch``, in a
scratch copy with its own configuration, ``signoff run --only
lock,design,bench``. The patched RTL with the same bench passed there and
in r17's sign-off run.

Router check of the whole database
----------------------------------

After the release, ``make router-check-eco`` ran ``drt::check_drc`` in 20
um tiles over 1.1's final database and over r17's ECO database, on 12
threads in 9 minutes, and compared the two reports marker by marker::

  before: 536 markers, 536 within 0.06 um of the 3.99 um grid in x or y
  after: 537 markers, 537 within 0.06 um of the 3.99 um grid in x or y
  Only after the ECO: 1
    Corner Spacing M3 (123.6780, 96.5570, 123.6960, 96.5650) net:_02391_ net:_02651_, 0.0060 um from the grid
  Only before the ECO: 0
  On the 91 changed nets: 1

The 536 markers of 1.1's database are end-of-line keep-out (360),
spacing (80), end-of-line spacing (44), corner spacing (40) and width (12)
markers on M2 to M5, and both databases have every one of them. None is
in the router's own reports of 1.1, which ended its detailed route with 0
and its ECO reroute with the 931 above. Each lies within 60 nm of a line
of a 3.99 um grid (seven global-route cells of 0.57 um) in x or y, where
fewer than one marker in ten would by chance. Sign-off's routing check and
DRC deck pass both databases.

The one marker that the ECO added lies on that grid too, between the
changed net ``_02651_`` and the unchanged ``_02391_`` on neighbouring M3
tracks. Measured in the ECO database, the M3 of ``_02651_`` ends at y
96.557 um in the enclosure of a V3 via (x 123.696 to 123.714 um), and
``_02391_`` runs at x 123.660 to 123.678 um from y 95.760 to 96.893 um.
The two run side by side for 64 nm at 18 nm, which is the LEF's M3
spacing. The marker's box reaches from the corner of ``_02651_`` to the
corner of a V2 via's enclosure of ``_02391_`` at y 96.565 um, 19.7 nm
away against the LEF's corner spacing of 20 nm, but that corner lies on
the straight edge of the net's wire, so the merged shape has no corner
there. The ECO route's scratch design held the same two wires and its
router reported 0 markers. In an earlier try, ``check_drc`` in the tiles
around the changed nets read 4 markers on ``_01260_`` alone. r17's ECO
database has none on that net. ``make test-router-check`` sees the
comparison stop on the garbled report in ``tests/cases``.

Not checked
-----------

* Why ``check_drc`` reports markers on the 3.99 um grid that the router
  passed, and whether the 20 nm corner spacing applies to the one marker
  that the ECO added (above), were not established.
* The ECO stage compares wiring by path shapes and leaves the router's
  patches out, so a neighbour changed only in its patches would not be
  spliced. None was moved in r17.
* ``rtl`` rests on 20,000 random cycles for 259 of 36,423 compare points
  (the event words' high bits and the schedulers' entry data), as its note
  says.
* The 12 handshake flops and the gates that clear the flags are outside
  the scan chains (README, Open items).
* The bench cases place lane faults around a clear, but ECC_CORR only
  before and after one, because when a scheduler corrects a word does not
  show at the pins. ECC_DOUBLE cannot recur within a run, so only its
  clear is tested.
