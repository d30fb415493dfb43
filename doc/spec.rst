Masan-RPE specification
=======================

Masan-RPE records on which domain cycle each of 32 clock-domain crossings
moves, and in a later run forces each crossing to move on the same cycle of
its destination domain. Validation can then rerun a failing test
with each crossing landing where it landed the first time. One instance sits
on each die of the server SoC, beside the DDR5 controllers.

Each lane taps the synchronized 5-bit Gray pointer of one crossing: twelve in
the CPU cluster, twelve in the NoC and eight in the memory domain. The slip
that we record is the one-cycle slip of a queue crossing whose pointer change
falls inside the synchronizer window ("Hiding Synchronization Delays in a
GALS Processor Microarchitecture", section Timing Analysis). In record, a
per-domain assembler writes a 64-bit event word for each domain cycle on
which a pointer moves, and the words pass through a trace ring to DRAM. In
replay, the words come back from DRAM, and each domain's scheduler forces the
recorded pointers on the recorded cycles and stalls its domain's clock when
the domain runs ahead.

The block is implemented flat, as one level named ``masan_rpe`` in ASAP7 at
1.0 GHz. It has 55,397 standard-cell instances and 722 spare and tie
cells after routing in run r16 (Units and pipeline below) and eight SRAM
macros, and it is signed off in
two modes at the SS and FF corners. What is seen at the ports and registers
is given in the note "Masan-RPE interface", which rules where the two
documents differ.

Units and pipeline
------------------

All units are built at full size, one module per file.

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - clock
     - function
   * - ``masan_lane``
     - 12 cpu, 12 noc, 8 mem
     - domain
     - registers the Gray tap at the port, converts it to binary and gives
       the advance since the last domain cycle
   * - ``masan_assembler``
     - 3
     - domain
     - cycle delta, event and marker words, pre-advance words, SEC-DED
       encode, push into the record FIFO or skid buffer
   * - ``masan_secded_enc``, ``masan_secded_dec``
     - 3, 4
     -
     - extended Hamming (64,57)
   * - ``masan_async_fifo``
     - 4
     - two
     - record cpu and noc into ``mclk``, replay cpu and noc out of ``mclk``,
       each on one two-clock 64x64 macro with Gray pointers
   * - ``masan_fifo_flush``
     - one a FIFO side
     - side clock
     - reset handshake with the far side
   * - ``masan_domain_link``
     - 2
     - ``mclk`` and domain
     - arm and control levels into the cpu and noc domains, status and
       counters back into ``mclk``
   * - ``masan_merge``
     - 1
     - ``mclk``
     - round robin over the mem skid buffer (24 entries) and the two record
       FIFOs, pairing, PAD and ERROR markers
   * - ``masan_trace_ring``
     - 1
     - ``mclk``
     - four single-port 256x64 banks as aligned pairs, three segments, pair
       arbitration, read with pair select and steering in one cycle
   * - ``masan_axi_manager``
     - 1
     - ``mclk``
     - spill and fill bursts, register slices on all five channels
   * - ``masan_axi_queue``
     - 5
     - ``mclk``
     - register slice of one AXI4 channel
   * - ``masan_scheduler``
     - 3
     - domain
     - correction at entry, ``SCHED_DEPTH`` words ahead, delta count-down,
       forced pointers, readiness against the live taps, stall, east output
       registers
   * - ``masan_regs``
     - 1
     - ``mclk``
     - register file, arming, ending, status and counters
   * - ``masan_reg_port``
     - 1
     - ``rclk``
     - four-phase front end and its crossing to ``mclk``

Synchronizers, reset synchronizers, clock gates and SRAMs appear only behind
the wrappers ``masan_sync``, ``masan_reset_sync``, ``masan_clock_gate``,
``masan_sram_1p`` and ``masan_sram_2clk``. The kit's Verilog models of both
macros OR a write into the old word, and the FIFO macro's model has a single
clock. The wrappers therefore use our own models in ``rtl/macros/``, written
from the Liberty and LEF pins.

The sizing parameter is ``SCHED_DEPTH``, the number of words that each
scheduler holds ahead, from 4 to 16. Each entry holds a corrected 57-bit
word and its precomputed flags, about 60 flops, in each of the three
schedulers, so the depth moves the instance count more than any other
choice. We chose 4, the smallest depth allowed. The architecture plan
estimated about 48,000 placed instances, with 5% growth from placement to
routing. That was the plan's estimate. Runs r14 (release 1.0, no spare
cells) and r16 (release 1.1) measured the design as follows
(standard-cell instances, taps and ties included, fill, decap and the 722
spare and tie cells excluded), with neither padding nor cuts:

.. list-table::
   :header-rows: 1

   * - stage
     - r14
     - r16
   * - synthesis
     - 45,127 cells
     - 45,119 cells
   * - placement
     - 49,410
     - 49,323
   * - after the clock tree and its repair
     - 54,429
     - 54,923
   * - routed
     - 54,674
     - 55,397

The clock trees, hold buffers and timing repair add about 11 to 12% after
placement, rather than the 5% assumed. The workload run reaches one word a
cycle at depth 4 (replay 1.206 events a cycle).

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - logic on it
   * - ``mclk``
     - 1000 ps
     - DFI clock of DDR5-4000 at 1:2 (main)
     - mem lanes, assembler and scheduler, merge, ring, AXI4 manager,
       registers, ``mclk`` sides of the four FIFOs
   * - ``cclk``
     - 833.3 ps
     - CPU cluster
     - cpu lanes, assembler and scheduler, ``cclk`` sides of two FIFOs
   * - ``nclk``
     - 1250 ps
     - NoC
     - noc lanes, assembler and scheduler, ``nclk`` sides of two FIFOs
   * - ``rclk``
     - 10 ns
     - register port
     - four-phase front end

The four clocks are asynchronous to each other. There are two modes. In
``func`` (record and replay alike) the clocks run at the periods above. In
``shift`` all clocks run at 10 ns, and ``scan_en`` and ``test_mode`` are
held high by case analysis. The constraints are in ps and fF, one file for
each mode.

Each clock has its own active-low reset, asserted asynchronously and
released through a ``masan_reset_sync`` in its domain. Those synchronizer
flops are DFFASRHQNx1 and stay out of scan. With ``test_mode`` high they pass
the raw pin, so that scan controls the resets. Control flops have a
synchronous reset, because the ASAP7 scan flop has no asynchronous one. Data
registers that are always written before they are read (queue entries, held
words, slice payloads) have no reset, and wide ones take their write enable
through a ``masan_clock_gate`` instead of a mux on every bit. What a reset of
one domain alone does is given in the interface note (Resets).

A FIFO stays consistent through a reset of either side (design review, R4).
Each side has a ``masan_fifo_flush`` that steps through RUN, BLOCK, CLEAR and
DONE in Gray order, and each side sees the other's state through a
synchronizer. A reset or flush of one side puts it in BLOCK, which stops its
transfers at once. The far side sees BLOCK and blocks its own transfers. A
side clears its pointers on entry to CLEAR, which it reaches only once the
far side has left RUN, and both return to RUN after both have passed CLEAR.
The pointer flops have no reset of their own, so the resetting side's Gray
pointer holds its value until the far side has confirmed that it no longer
samples it. Assertion and release thus both reach the far side through a
synchronizer, and no pointer jumps while the other side still reads it.

``mrst_n`` must be asserted together with the reset of the AXI4 subordinate,
as AXI4 requires of both ends of a channel.

Record
------

The record path of a word is:

* tap register and lane in the domain clock,
* assembler, which builds the word and encodes it,
* record FIFO (cpu, noc) or the 24-entry mem skid buffer,
* merge, which takes at most one word a cycle and pairs two words of one
  domain into a 128-bit ring entry,
* the domain's ring segment,
* spill, one 256-byte AXI4 burst for each 16 pairs, to the domain's DRAM
  region.

The block sustains one event word a ``mclk`` cycle, summed over the domains.
That is 8 GB/s. One AXI4 beat carries a pair, so spill can run at 16 GB/s
to catch up after a DRAM gap.

Record stall
~~~~~~~~~~~~

A CPU crossing that moves on every ``cclk`` cycle makes 1.2 words a ns,
against a merge that takes at most one a ns. The source of a domain must
therefore be able to stop the domain. The assembler requests a stall while
its record FIFO (for mem, its skid buffer) has no more free entries than
``WATERMARK``. A stalled cycle is not a domain cycle, so the cycle count and
the lane references stand still in it. Once a stalled cycle has seen more
entries free, only the lanes' pending movement holds that stall, because a
source that drains slowly would otherwise keep it with a pre-advance word
for each lane that reaches 4.

The watermark must hold every word that can still arrive once the free count
has crossed it. We count them from the RTL pipeline:

.. list-table::
   :header-rows: 1

   * - source of words
     - words
   * - domain cycles between the tap and the registered free count (tap
       register, observed pointer, observation register, two-word queue,
       push register, FIFO write)
     - 6
   * - domain cycles that still run while the request passes its own
       register and the three output registers
     - 3
   * - pre-advance words of one stall (reserve)
     - 6
   * - total, against a watermark of 16
     - 15

The watermark resets to 16 in all three domains. The free count of a record
FIFO uses the synchronized read pointer, which lags by a few ``mclk`` cycles,
so it errs towards a smaller count and needs no reserve of its own. The cpu
and noc FIFOs keep 48 of their 64 entries above the watermark. The mem skid
buffer has 24 entries, which leaves 8 above the watermark for ordinary mem
traffic. The overload run checks that nothing is lost at these values.

Pre-advance words
~~~~~~~~~~~~~~~~~

The tapped synchronizers sit ahead of the stall gate and keep running, so a
lane's live pointer can move while its domain is stalled. A 16-entry queue
moves by at most 16 while its own domain is stopped, which is more than the
7 that an event word can carry for a lane. The movement is therefore written
in pre-advance words (bit 54), which replay applies in stalled cycles of its
own (design review, R1 and R6):

* The lane references stand still in stalled cycles, so each lane's
  pending movement (live pointer less reference) builds up, to at most 16.
* Once the FIFO has more than ``WATERMARK`` free entries, the assembler
  writes a pre-advance word in every stalled cycle in which some lane has 4
  or more pending. Each word carries every lane's pending movement, at most
  7 a lane, and moves the references on by it. Once started, the words go on
  to the end of the stall and may use the reserve.
* The stall request drops only in a cycle in which no lane has 4 or more
  pending. Pre-advance words go on by the same rule while the release
  passes the output registers.

Because one word serves all lanes, lanes that move one after another share
words. A far pointer moves by at most two in one domain cycle, so at most 5
is left for the first domain cycle after the stall, which its event word
carries. A stall costs at most five pre-advance words, and six are reserved.
The delta rules for these words are given in the interface note (Record
stall).

Drop mode, stop, errors
~~~~~~~~~~~~~~~~~~~~~~~

In drop mode a domain is not stalled. Its events are discarded while its
source is full, and an OVERFLOW marker ends its record once there is room.
A stop request, an AXI4 error response on B and a full DRAM region each
close a domain's record with a marker, and the merge completes the last pair
and burst with PAD words. The interface note gives the words and the status.

Replay
------

The replay path of a word is:

* fill, which reads the domain's region into its segment, one burst at a
  time and only when the segment has room for all 32 words,
* ring read, pair select and steering in one ``mclk`` cycle, by the segment
  the pair came from and never by its tag,
* replay FIFO (cpu, noc) or straight to the mem scheduler,
* correction at the scheduler's entry and its queue of ``SCHED_DEPTH``
  words,
* count-down, forced pointers, match and stall, through three registers to
  the east pins.

Steering by segment keeps tag correction out of the one-cycle read path, and
a marker word or a word with a damaged tag still reaches its own domain.
Because a burst is only requested when it fits, a full segment never holds
the R channel that all domains use.

Start pointers
~~~~~~~~~~~~~~

Every record begins with START_LO and START_HI, which carry each lane's
pointer in cycle 0. At the start edge the scheduler loads its forced pointers
from them, and it stalls its domain until each live tap has reached its
START value (design review, R2). Taking the forced pointers from the live
taps instead would copy any difference between the two runs into all later
forces.

Stall contract
~~~~~~~~~~~~~~

A stall output that is high during a domain cycle removes that cycle from the
domain's logic. The scheduler stalls its domain:

* while the next word is not yet in its queue,
* while applying the next word would move a forced pointer past the live
  pointer of the same lane,
* for one cycle for each pre-advance word.

Only the lanes that the next word moves are checked. A lane at rest can
have a live pointer 16 ahead of its forced one (its queue full), which the
rule reads as passed, and waiting on it deadlocks replay (Protocol models,
finding 1).

The count runs on the cycles for which the scheduler decided not to stall.
Force, match and stall pass through the same three registers, so each cycle
that the count skips is the cycle that the stall removes (design review,
D1). If the count followed the registered stall output instead, it would
skip the wrong cycles and shift all later events.

The readiness check for a domain cycle uses the tap of the clock cycle five
cycles before it. The pointer that the domain's logic used in clock cycle
``n-5`` is in the tap register from the start of cycle ``n-4``, the
registered compare holds the result from ``n-3``, and the decision made in
that cycle passes the three output registers to reach the pins in cycle
``n``. Live pointers never move backwards, so the older value can only add a
stall, never let a forced pointer pass a live one. A forced move that waits
for its live pointer therefore costs up to five stalled cycles more than the
crossing itself needs.

The block waits on the tapped synchronizers and on the memory controller
during a stall. Both must therefore run on free-running clocks ahead of the
stall gate, with only the logic after the force muxes stalled (design
review, D4). The integration notes state this for the SoC.

End of replay
~~~~~~~~~~~~~

Replay ends in all domains together. Ending one domain alone would leave
the others forced and waiting for a crossing that the released domain may now
move on a different cycle, or not at all (design review, R5). Replay ends
when any domain meets one of these:

.. list-table::
   :header-rows: 1

   * - cause
     - ``END_CAUSE``
   * - STOP marker reached at its delta
     - 0
   * - OVERFLOW marker reached at its delta
     - 1
   * - ERROR marker reached at its delta
     - 2
   * - double-bit error in the next word to apply
     - 3
   * - reset of the domain alone
     - 4
   * - error response on R (domain of ``axi_rid``)
     - 5
   * - end of the recorded data
     - 6

A record can lose its closing marker, when its domain was reset or an error
stopped it before the marker reached DRAM. After the last of the
``RECORDED_LEN`` bursts of a domain the ring steering therefore adds an
ERROR marker with the end-of-data bit and delta 1, so the replay of every
started domain ends (design review, R8). A closing marker ahead of START_HI,
such as the end-of-data marker of a region without START words, is reached
at the start edge. An error response on R ends replay as well, because a
domain that waited for the lost words would stall for good (design review,
R7). The beats of that burst from the error on are discarded.

Every ``force_en``, ``match`` and ``stall`` falls within eight cycles of its
domain, counted from the break's arrival in ``mclk`` as the interface note
gives it (End of replay). ``STATUS`` records the domain (``END_DOMAIN``) and
the cause (``END_CAUSE``). Replay is exact up to the first break.

Ring segments
-------------

The ring holds 1,024 words (four banks of 256), which is 32 bursts. Word
``w`` lies in bank ``w mod 4`` at row ``w / 4``. Every access moves an
aligned pair (banks 0 and 1, or 2 and 3), which is also one AXI4 beat. At
one event a cycle each side then needs a bank pair on half of the cycles,
and spill or fill can run at two words a cycle to catch up (design review,
D2). With single-word accesses the writer can only pass the reader by taking
the bank that the reader holds, so a segment that falls behind never
recovers.

Each domain has a segment, so that a domain whose FIFO is full does not
hold back the replay words of another. A single common ring in
merge order deadlocks in replay when a starved domain waits for its next
word behind words of a domain that is itself stalled waiting for the starved
one.

The segments default to 384, 320 and 320 words (``SEG_SIZE`` 12, 10 and 10
bursts). A 320-word segment covers a DRAM gap of about 280 ``mclk``
cycles, the order of a refresh, at one word a cycle. After the gap,
spill and fill gain one word a cycle on the event rate, so a 300-word
backlog clears in about 300 cycles. The cpu segment is the largest because
``cclk`` is the fastest domain.

Cycle 0 and fixed latencies
---------------------------

The clock controllers calibrate replay against fixed latencies, which do not
change with load:

* force, match and stall pass through three registers of the domain clock
  from the scheduler's decision to the pin,
* a scheduler retires words on consecutive domain cycles, with count-down,
  pop and the next delta's load closing in one cycle,
* a trace bank read feeds pair select and domain steering in the same
  ``mclk`` cycle,
* the tap is registered at the first edge after the cycle in which the
  domain's logic used it.

Start is a level input in each domain's own clock, driven by the SoC from the
domain's reset release. A register write only arms. A start that crossed
from ``rclk`` or ``mclk`` through synchronizers could land a cycle either way
in record and in replay, and the forced crossings would move by the
difference (design review, D6). The arm reaches every domain before
``reg_ack`` of the arm write rises, and the SoC raises start only after that
acknowledge, so no start edge is missed (design review, R9). An arm written
just after a run's end is held from the cpu and noc domains until each link
has seen that domain's echo low and the arm level low for 11 ``mclk``
cycles, longer than the round trip to ``nclk`` and back, so no domain steps
over the end of one run into the next.

Start comes before the domain's first active cycle by the fixed output
latency, in both modes (design review, R3). With the start edge at clock
edge E0:

.. list-table::
   :header-rows: 1

   * - edge
     - record
     - replay
   * - E0
     - start sampled high while armed
     - scheduler decides cycle 0 from the START words and the first word after them
   * - E1, E2
     -
     - decision in the output registers
   * - E3
     - cycle 0 begins, domain logic released
     - force and stall for cycle 0 at the pins
   * - E4
     - tap register holds the cycle 0 pointers
     -

Record counts from the first active cycle, and the replay scheduler counts
from the start edge. Were start to mark cycle 0 itself, the first forces
would reach the domain three cycles late.

Changes to the plan
-------------------

A second review of the plan worked five cases through it and led to the
changes below. The design review table holds them as rows R1 to R5, and rows
R6 to R9 record what the interface note settled afterwards.

1. Pre-advance words. Pointers keep moving during a record stall, so a lane
   can gain up to 16 in one stall. The lane references freeze in stalled
   cycles, the assembler writes pre-advance words once the FIFO has room
   again, the watermark keeps a reserve for them, and replay applies each in
   a stalled cycle of its own (Pre-advance words above).
2. Start pointers. Every record begins with START_LO and START_HI, which
   carry each lane's pointer in cycle 0. Replay loads its forced pointers
   from them and stalls until the live taps have reached those values.
3. Start timing. Start comes three cycles before the first active cycle in
   both modes. Record counts from the first active cycle, and replay from
   start.
4. Far-side FIFO reset. The ``masan_fifo_flush`` handshake synchronizes
   assertion and release into the far side, blocks transfers on both sides,
   and holds the resetting side's Gray pointer until the far side confirms.
5. Early end. Replay ends in all domains on the first break, and ``STATUS``
   records the domain and the cause (End of replay above).

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The core is 1.6 wide to 1 high, long east to west. It is sized so that the
standard cells after the scan swap, the tap cells and the macros fill 52% of
it (design review, D9):

.. math::

   A_{core} = \frac{A_{synth} + 0.073\,N_{flop} + A_{tap} + A_{macro}}{0.52},
   \qquad H = \sqrt{A_{core} / 1.6}, \qquad W = 1.6\,H

Here 0.073 um2 is the area that an SDFHx1 adds to a DFFHQNx1. The outline
was derived once, from the frozen netlist of run r11, and is fixed in
``flow/config.mk`` as numbers. The height is rounded up to whole rows of
0.27 um and the width to whole sites of 0.054 um.

.. list-table::
   :header-rows: 1

   * - item
     - area or size
     - basis
   * - standard cells of the synthesized netlist
     - 6,609.5 um2
     - r11 synthesis, 11,627 flops
   * - scan swap
     - 847.6 um2
     - 0.073 um2 for each flop
   * - tap cells
     - 126.3 um2
     - r11 floorplan
   * - four trace banks and four FIFO macros
     - 3,745.3 um2
     - LEF
   * - core at 52%
     - 21,787 um2
     - 186.354 by 116.910 um
   * - die
     - 190.674 by 121.230 um (23,115.4 um2)
     - core plus a margin of 2.16 um on each side

The locked limits hold the die to at most 23,120 um2. The architecture
plan estimated about 5,000 um2 of standard cells and a core of about 164
by 102.5 um. The full RTL has about 11,500 flops, well above the plan's
estimate, so the outline above was sized from the r11 netlist instead. In
run r14 the standard cells, taps included, took 7,776 um2 at placement and
8,445 um2 after routing. In run r16 they took 7,766 um2 at placement and
8,492 um2 after routing, and the spare cells 109 um2 more. Its instance counts by stage are given in Units
and pipeline above. The checks of macro spacing and pin pitch below were
made at the plan's smaller outline, so they hold at the fixed one as well.

Signals route on M2 to M7, and M1 carries the cell pins and the follow-pin rails.

Bands and macros
~~~~~~~~~~~~~~~~

The bands follow the data flow. CPU logic is in the north, the memory domain
and the ring in the middle, and NoC logic in the south. Taps enter from the
west and forces leave to the east.

::

       north: reg_*, scan_*, test_mode, cclk, rclk, crst_n, rrst_n
     +-------------------------------------------------------------------------------------------+
     | cpu lanes, assembler  [cpu rec FIFO]  regs, rclk front end  [cpu rep FIFO]  cpu scheduler |
   W | mem lanes, assembler, merge      [B0 ch B1]  [B2 ch B3]     steering, mem scheduler       | E
     | noc lanes, assembler  [noc rec FIFO]  spill, fill, AXI4     [noc rep FIFO]  noc scheduler |
     +-------------------------------------------------------------------------------------------+
       south: axi_*, mclk, nclk, mrst_n, nrst_n

* The trace banks sit in the middle row as two mirrored pairs. The banks of
  a pair face the channel between them, in which the pair's address, write
  data and read data registers are placed by a placement region. Soft
  blockages keep other logic out of the channels.
* The FIFO macros have all their pins on one edge, which faces the read side
  because the macro's data-out is the tighter path. The write side routes
  round the macro. Record FIFOs sit between the assemblers and the merge,
  replay FIFOs between the steering and the schedulers.
* Macros are flush with the core edge or at least 20 um from it, in R0 or MY
  only, with halos.

Two groups lie outside the band of their clock in the routed database of
run r12:

* The counter snapshot of the NoC link (``u_noc_link.snapshot``, 64
  ``nclk`` flops, with its toggle) lies in the north band above the bank
  row, beside the ``mclk`` registers that read it (``events_m`` and
  ``stalls_m`` of the same link), which feed the register file. The
  placer puts it there. We leave it unbounded, because a region in the
  south band would move the 64-bit bus across the bank row to the other
  side of the snapshot rather than remove it, and ``nclk`` still meets
  its insertion and skew targets with margin (284.8 and 55.1 ps in r12).
* ``mclk`` logic reaches the west edge through the memory lanes' tap
  registers (``u_mem_assembler``, from x = 2.5 um), the east edge through
  the memory scheduler's force registers (``u_mem_scheduler``, to 186.6 um)
  and the south-east corner through the write side of the NoC replay FIFO
  (``u_noc_replay_fifo``, 160 to 185 um). The pins and macros of the
  floorplan place them there. This spread set the ``mclk`` insertion while
  the port sat at 0.2 of the south edge, because the east corners were
  then about 150 um from it. The port now enters at the middle of the edge
  (Pins below).

The middle row holds the 42 um tall banks. Centred in a 102.5 um core they
lie 30 um from the north and south edges, which meets the 20 um rule. The
FIFO macros (28 um tall) sit flush with the north and south edges. A bank
pair is 33.4 um wide plus its channel, so the two pairs take under half of
the 164 um width and leave the west and east parts to the lanes and the
schedulers.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - edge length
     - mean pitch
   * - west
     - taps, starts
     - 163
     - 102.5 um
     - 0.63 um
   * - east
     - forces, force enables, match, stall
     - 198
     - 102.5 um
     - 0.52 um
   * - south
     - AXI4 (410), ``mclk``, ``nclk``, ``mrst_n``, ``nrst_n``
     - 414
     - 164 um
     - 0.40 um
   * - north
     - register port (77), test (18), ``cclk``, ``rclk``, ``crst_n``,
       ``rrst_n``
     - 99
     - 164 um
     - 1.66 um

The south edge is the densest, at about eight routing tracks of 0.048 um a
pin, so no edge limits the outline. Along it, from the west, lie the AXI4
write channels (0.25 to 0.47 of the edge), ``mclk`` and ``mrst_n`` (0.49 to
0.51), the read channels (0.53 to 0.75), and ``nclk`` and ``nrst_n`` (0.78 to
0.82). ``mclk`` enters under the centroid of its registers, because its tree
must reach both the west tap registers and the east force registers (Clock
trees below). The flops that take an input or drive an
output are placed at their edge.

Spare cells
~~~~~~~~~~~

Spare cells let a logic fix after tape-out go into the metal layers alone.
They are placed in groups after the power grid, fixed before global
placement, and named ``spare_*`` so that scripts and sign-off can find
them. Each group has the cells below. A fix usually needs a gate in a
cone, a term in a select or a flop for a delayed copy, and the mix follows
that.

.. list-table::
   :header-rows: 1

   * - cell
     - count
     - use
   * - ``INVx1``
     - 3
     - polarity of a term or an enable
   * - ``NAND2x1``
     - 3
     - a gate in a cone, or two with an inverter for a 2:1 select
   * - ``NOR2x1``
     - 2
     - a gate in a cone, or a term cleared by a condition
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - a term added to a select or an enable
   * - ``BUFx2``
     - 2
     - the drive that repair uses most, for a long new net
   * - ``SDFHx1``
     - 5
     - one for each of ``mclk``, ``cclk``, ``nclk`` and ``rclk``, and a
       second of the band's clock
   * - ``TIELOx1``
     - 2
     - one holds the gates' inputs, the other the flops' inputs

Gates are LVT, like the synthesized logic. The flops are the scan flop
that the flow uses everywhere, and the tie cells are RVT. Every input is
tied low, the flops' ``CLK``, ``SE``, ``SI`` and ``D`` included, so a
spare flop is held with its clock inactive. Outputs are left open. The
gates, the ties and the tie nets are ``dont_touch``, which keeps them out
of buffering and repair. A spare flop is left touchable, because a
``dont_touch`` flop stops the tree builder. With its clock pin on a tie it
is not a sink of any tree, and the scan stitch passes over it.

The 38 groups hold 646 spare cells (456 gates and 190 flops) and 76 tie
cells, 108.6 um2 in all. At run r15's floorplan the spare cells are 1.40%
of its 46,161 standard cells (spares and ties counted in; fill, decap and
taps left out; ``scripts/check_spares.py``), and they raise the
utilization from 51.96% without spares to 52.46% with them, on the same
outline. Every instance count in this document and in our scripts gives
the spares apart.

The groups stand on a grid of 8 columns by 5 rows over the core, at a
pitch of 23.3 by 23.4 um. The four grid points that fall in the bank row
are dropped, and one group is placed at the centre of each bank pair
channel instead, which leaves 38 groups. A grid point whose group would
touch a macro halo, a channel or the blockage between the pairs moves
outward in 1 um steps until it is clear. The band's clock is ``nclk`` in
the two southern rows, ``mclk`` in the middle row and in the channels, and
``cclk`` in the two northern rows. A group is 6 um wide and three rows
high.

The reach follows from the grid. A point of the core lies at most half a
diagonal (16.5 um) from a grid point, a group moves at most 3 um, and a
flop lies within a few tenths of a micron of the group's rectangle. We state
the reach as 20 um, measured centre to centre from any register to the
nearest spare flop of its clock. On the routed database of run r16 the
farthest register lay 16.9 um from one (``mclk``), and 15.5, 15.3 and
16.0 um for ``cclk``, ``nclk`` and ``rclk``. ``make spares`` checks it on the routed
database, with the groups' content, placement, ties and open outputs, and
``make test-spares`` shows it failing on a missing group and on a spare
input moved onto a register output.

A metal fix takes spares by query, the nearest of each kind to the cell
it changes. It takes the two flops of a synchronizer from two groups, one
each, so that no group loses its last flop of a clock. Taken both from one
group, as in a first build of release 1.2, they left the free ``cclk`` and
``nclk`` flops 24.6 and 23.9 um from their farthest registers. On the
ECO database the spare check judges the used spares apart (driving logic,
inputs off the tie), reach on the free flops alone, and lists what remains
in each group.On the database of release 1.2 (run r17), 34 spares
are used from 14 groups, and the free flops reach every register within
16.9, 15.5, 16.0 and 16.0 um for ``mclk``, ``cclk``, ``nclk`` and
``rclk``.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has follow-pin rails on M1 and M2, and straps of each rail on M5
and M6 at a pitch of 5.4 um. The block's supply pins are straps on M7 at
10.8 um. The macros' supply rails are on M4, and the M5 straps over them tie
them in. A FIFO macro is only 8.36 um wide and could fall between two core
straps of one rail, so each gets M5 straps of its own, of each rail, at
2.7 um.

Static IR drop is limited to 3% of the supply on each rail. The block is flat
and one level, so the 3% belongs to this level alone, and no flat timing
across a hierarchy is needed. The macro loads are estimates, because both
macros have only a typical view:

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power
     - current at 0.7 V
     - density
   * - trace bank
     - 4
     - 4 mW
     - 5.7 mA
     - 5.7 W/mm2
   * - FIFO macro
     - 4
     - 3 mW
     - 4.3 mA
     - 12.8 W/mm2

Sign-off adds these figures to the macros' own Liberty power, so its power
and IR figures count the macros twice. The standard-cell power comes from
the workload run's activity on the final netlist. The figures of run r14
(release 1.0) are given in "Masan-RPE integration notes", Power and IR drop.

We size the grid against 21 mV, which is 3% of the 0.7 V supply of the
typical corner at which static drop is judged. The estimate takes each
layer's resistance per um for a minimum-width wire from the platform's layer
RC, scaled to the strap width, and one via cut at each step from M2 to M6
and two from M6 to M7. The M7 pins are taken as ideal, because the sign-off
check feeds each net over them. Each part is taken at its worst point
between two feeds, and the parts are added, which overstates the drop. All
figures below are estimates.

.. list-table::
   :header-rows: 1

   * - part of the path, cell power spread evenly
     - fed every
     - resistance
     - drop per W/mm2
   * - M1 and M2 rails in parallel, each feeding 0.54 um of rows
     - 5.4 um
     - 27.9 ohm/um
     - 0.08 mV
   * - M5 straps, 0.12 um wide, each feeding a 5.4 um column
     - 5.4 um
     - 3.9 ohm/um
     - 0.11 mV
   * - M6 straps, 0.288 um wide, each feeding a 5.4 um band
     - 10.8 um
     - 1.3 ohm/um
     - 0.15 mV
   * - vias from M2 up to M7
     -
     -
     - 1.0 mV
   * - total
     -
     -
     - about 1.4 mV

Cells alone could therefore draw about 15 W/mm2 before they used the
budget. The worst point is a FIFO macro. Its 4.3 mA leaves through about
five M6 straps of each net, and in the worst position each strap sends half
of its 0.86 mA through 5.4 um of M6 to an M7 pin on either side (3.1 mV) and
through the M6 to M7 via there (1.8 mV). Each M5 to M6 via over the macro
carries about 0.29 mA (3.4 mV). That is about 8 mV, which leaves 13 mV for
cells around the macro, or about 9 W/mm2. The drop that sign-off measured
on the routed block of r14 (release 1.0) is given in the same section of the integration
notes.

Timing budgets at SS
--------------------

Long paths are fixed in the RTL until placed timing at SS, with scan flops,
clock gates, 5% derates and uncertainty, is within 5% of each period. The
budgets below use the SS corner (0.63 V, 100 C), setup uncertainty of 3% of
the period, a 5% derate on cells and nets, and a 10% derate on the macros'
arcs, whose Liberty has only a typical view. SDFHx1 has a clock-to-out of
97 ps at SS (20 ps clock slew, 3 fF) and a setup of about 40 ps. Figures
that include a macro arc are estimates.

.. list-table::
   :header-rows: 1

   * - path
     - room and deductions
     - logic budget
   * - ``cclk`` scheduler loop (count, zero detect, pop, next delta)
     - 833 ps, less 25 uncertainty, 102 clock-to-out (97 derated), 40 setup
       and 5 for the derate on the divergent clock path
     - about 630 ps
   * - bank read to steering register (``mclk``)
     - 1000 ps, less 30 uncertainty, 240 macro clock-to-out (218 plus 10%),
       40 setup and 15 for the derate on the bank's clock branch, plus
       80 for the bank's early clock
     - about 720 ps (estimate), and the RTL is held to 700
   * - replay FIFO read to its ``cclk`` register
     - 833 ps, less 25, 240 macro clock-to-out, 40 setup and 15, plus 60 for
       the early read clock
     - about 545 ps (estimate)
   * - tap pin to lane register (``cclk``)
     - 55% of 833 ps after the 45% input budget, less 25 uncertainty and 40
       setup
     - about 375 ps for the driver and wire, less up to 30 where the port
       register's clock is early
   * - flop to east pin (``cclk``)
     - 50% of 833 ps after the output budget, less 25 uncertainty and 102
       clock-to-out
     - about 275 ps for wire and buffers, less up to 30 where the port
       register's clock is late

Every budget divides what is left by 1.05 for the data-path derate. The
port budgets count from the mean clock arrival at the domain's registers,
which is why a port register must stay within 30 ps of that mean. The
``nclk`` and ``mclk`` versions of the port paths have more room in
proportion to their periods.

Clock trees and the offset schedule
-----------------------------------

Each clock gets its own tree from its port, built with LVT buffers, with
clock wires estimated on M5 and M6 and double spacing on the trunks. The
targets are a skew of 80 ps within each domain away from scheduled
endpoints, and an insertion delay of at most 350 ps on ``mclk``, ``cclk``
and ``nclk``. Scaling the kit's measured 300 ps LVT tree by the RVT to LVT
delay ratio of BUFx12 at SS (53.7 to 41.8 ps) puts an RVT tree near 368 ps,
over the limit, so the clock buffers are LVT and the flops RVT (design
review, D8).

The tree builder runs without its obstruction handling and with a BUFx12
root (``CTS_ARGS`` in ``flow/config.mk``). With the handling on, every
level buffer of the ``mclk`` register tree lay in the west half of the
die and the last level drove leaf buffers up to 120 um away (run r10);
the record of run r11 gives the trial trees. After timing repair, registers
more than 75 ps ahead of their domain's latest arrival get a delay cell in
front of their clock pins (``flow/scripts/clock_trim.tcl``), so that one
early flop on a short branch does not set the domain's skew. The cell is a
BUFx2, or a BUFx4 where it drives more than eight registers, because a
BUFx2 on 16 registers gave the worst clock-pin slew of run r12 (57.8 ps at
TT against 60).

``mclk`` enters at the middle of the south edge. Its registers reach from
the west tap registers to the east force registers, so from a port at 0.2
of the edge the east corners set the insertion. A bare tree on r11's
placement put the latest ``mclk`` register at 353.8 ps with the port there
and at 325.5 ps with the port in the middle.

An offset is an endpoint's clock arrival less the mean arrival at the other
registers of its domain. The schedule below is the plan. The routed values
are measured at SS by our offset check on the routed database.

.. list-table::
   :header-rows: 1

   * - endpoint
     - pins
     - offset at SS
     - reason
     - routed at SS
   * - trace bank ``clk``
     - 4, ``mclk``
     - -80 ps
     - read to steering in one cycle, and the banks' 50 ps input hold
     - -73.2 to -77.6 ps (r14), -77.3 to -84.0 ps (r16)
   * - record FIFO read clock
     - 2, ``mclk``
     - -60 ps
     - read data into the merge, and input hold
     - -65.5, -57.0 ps (r14), -55.4, -62.6 ps (r16)
   * - record FIFO write clock
     - 2, ``cclk`` and ``nclk``
     - -60 ps
     - input hold at the macro
     - -57.9, -55.9 ps (r14), -60.2, -62.4 ps (r16)
   * - replay FIFO write clock
     - 2, ``mclk``
     - -60 ps
     - input hold at the macro
     - -73.3, -60.7 ps (r14), -59.7, -55.0 ps (r16)
   * - replay FIFO read clock
     - 2, ``cclk`` and ``nclk``
     - -60 ps
     - read data into correction, and input hold
     - -60.9, -63.0 ps (r14), -57.9, -54.4 ps (r16)

Each offset is at most 120 ps and must be realized within 15 ps of plan in
the routed tree at SS. Offsets shrink to a little over half at FF, where
their hold cost is judged by sign-off. Register groups may be added to the
schedule from placed timing, each with its reason. Port registers take no
offset, because the port budgets count from the mean arrival.

Input hold is the reason common to all rows. Both macros need 50 ps of hold
on each input, and the SDFHx1 that drives an input has a clock-to-out of
about 45 ps at FF. With the macro's clock on the domain's mean, each of the
608 macro inputs that is not tied (74 a bank, 78 a FIFO macro) would need a
hold buffer. A clock early by about 35 ps at FF (60 ps at SS) clears them.

Each macro clock pin is taken off before the tree is built. Afterwards it
gets a buffer of its own, driven from a chosen level of its domain's tree,
with a delay cell where that level alone misses the plan by more than 10 ps
(design review, D7). One LVT tree level is about 42 ps, so whole levels give
-42 or -84 and cannot meet both -60 and -80 within 15 ps. Hanging a 25 fF
macro pin on a leaf buffer would also delay that buffer's flops by about
14 ps. A two-clock macro sits on two trees, one for each clock pin.

After detailed routing the ECO stage (``flow/scripts/eco.tcl``) measures
each macro clock pin on the extracted database at SS and swaps the
threshold voltage (LVT, RVT or SLVT) of its buffer and delay cells, one
cell at a time, to bring the offset nearest its plan. The flavours of a
cell share its footprint and pin shapes, so no wire is routed again. We aim to land
every offset within 10 ps of plan, inside the 15 ps of the target.

Hold is repaired at SS and FF together, and hold buffers must stay under 8%
of standard-cell area.

RTL freeze
----------

The RTL is frozen at commit df34d76. Its bench runs, gate-level runs on
the synthesis netlist, mutants and coverage pass, and placed timing met
at SS on every clock (run c02). From this commit on, coverage is part of
CI, and every later RTL change names the report, review finding or
failing test that calls for it.

Test
----

Scan uses SDFHx1, swapped in for the functional flops after the floorplan
and stitched after global placement by our scripts. The reset
synchronizers' DFFASRHQNx1 stay out. There are eight chains, grouped by
clock: four on ``mclk``, two on ``cclk``, one on ``nclk`` and one on
``rclk``.

SDFHx1 has only a QN output, so each stage inverts. A chain of odd length
shifts out the complement of what was shifted in, and the stitch script
reports each chain's length and inversion. No chain ends on the first stage
of a synchronizer, to keep the route to ``scan_out`` off a node that must
resolve. Clock gates are ICGx1 with ``scan_en`` on SE, so the clocks run
through them in shift.

The Vt mix starts with RVT flops, LVT clock buffers and LVT logic. SLVT is
used only where repair needs it, at most 32% of instances.

Synthesis keeps every RTL register as a flop of its own: registers with the
same inputs are not merged, repeated bits of one register are not dropped,
and state machines keep their RTL encoding
(``flow/scripts/synth_keep_registers.tcl`` and ``-nofsm``). The final
netlist can then be compared with the RTL register by register (sign-off
check ``rtl``), at the cost of about 90 flops that merging would save.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - judged by
   * - setup
     - met at SS (0.63 V, 100 C), both modes
     - sign-off
   * - hold
     - met at SS and FF (0.77 V, 0 C), 8 ps uncertainty
     - sign-off
   * - static IR drop
     - 3% of the supply on each rail
     - sign-off
   * - throughput
     - 1.0 event word a ``mclk`` cycle in record and in replay
     - workload run
   * - skew away from scheduled endpoints
     - 80 ps a domain
     - project script
   * - insertion delay
     - at most 350 ps on ``mclk``, ``cclk``, ``nclk``
     - project script
   * - scheduled offsets
     - at most 120 ps, each within 15 ps of plan
     - project script
   * - hold buffers
     - under 8% of standard-cell area
     - project script
   * - SLVT share
     - at most 32% of instances
     - project script
   * - port budgets
     - as in the integration notes (Port timing)
     - sign-off
   * - utilization at the floorplan
     - 52%, within a point
     - floorplan check
   * - size
     - as measured by stage (Units and pipeline)
     - count recorded in ``runs/``

Verification plan
-----------------

The reference model (``model/masan_model.py``) comes before the RTL. It
gives, from each domain's tap streams and stall pattern, the words that must
reach DRAM, and from a record and live pointer streams, the forces, matches
and stalls of each cycle. Its tests are in ``tests/test_model.py``, and
its generator (``model/gen_vectors.py``) writes bench vectors into
``tests/cases/``.

The self-checking testbench in ``tb/`` is written from the interface note and
the plan, without reading the RTL's internals. It builds with Verilator and
runs once per test, on the RTL in CI and on the netlists at sign-off:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``record``
     - all domains moving, DRAM decoded and compared word for word
   * - ``replay``
     - record then replay with crossings slipping differently, both
       directions of a queue, each domain's (cycle, pointers) sequence equal
   * - ``workload``
     - sustained traffic with AXI4 gaps of about 300 cycles, prints both
       throughput figures, gives the activity for power
   * - ``overload``
     - all twelve CPU lanes moving every cycle with NoC and mem traffic,
       pre-advance words, nothing lost
   * - ``drop``
     - OVERFLOW marker, replay ending at it in all domains
   * - ``stalls``
     - replay stalls of 1, 2 and 5 cycles followed by delta-1 events, slipped
       crossings in both directions of a FIFO
   * - ``resets_record``
     - each reset alone in mid-record traffic, an access in the first cycle
       after it ends
   * - ``resets_replay``
     - the same in mid-replay traffic
   * - ``start``
     - register accesses moved by random ``rclk`` delays, a lane whose cycle 0
       pointer differs between the runs, an event on cycle 1
   * - ``ecc``
     - a single-bit error in a tag, a double-bit error in DRAM
   * - ``axi_errors``
     - error responses on B and R, a full region
   * - ``vectors``
     - the reference model's vectors, odd event counts, end of trace

The five cases of the second review (design review, R1 to R5) each have a
directed check in one of these runs, which prints ``CASE n PASS`` or
``CASE n FAIL`` with the row's number.

The project's scripts cover what the sign-off command does not measure: the
floorplan check in CI (``scripts/check_floorplan.py``, utilization, keep-outs,
pin sides, macro orientation, chains and routing layers), offsets, skew,
insertion delay, SLVT share and hold-buffer area on the routed database, a
scan shift simulation through all chains, and a short four-state simulation
in Icarus in which no control output is unknown after reset. None of them
has been run on this design yet.

Protocol models
---------------

The replay ordering is model-checked in Murphi (rumur), at the smallest size
at which requests collide. The models are in ``formal/``, and ``make model``
runs them outside CI, each followed by broken variants that must fail. The
verifiers are built with ``-O2 -mcx16`` and run on two threads.

* ``masan_messages.m`` has two domains with a 2-entry queue each way, two
  writes each, four domain cycles and STOP. Words go through segment, FIFO
  and scheduler, and forces and stalls act against the live pointers. A
  message that a state does not expect is an error.
* ``masan_scheduler.m`` has the scheduler of one domain and one lane, edge
  by edge, with its queue, count, stall decision, three east registers and
  pre-advance words, and only the stalls and bypasses that the interface
  note states.

They check ownership, data (a forced pointer never passes the live one, and
no entry is read before it is written), order (each event on its recorded
domain cycle) and deadlock.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``masan_scheduler.m``
     - 1,453,921
     - 9,081,639
     - 109 s
     - no error
   * - ``masan_messages.m``
     - 2,546,058
     - 10,673,191
     - 39 s
     - no error

Every broken variant fails as it should:

.. list-table::
   :header-rows: 1

   * - variant
     - model
     - what it breaks
     - fails with
   * - ``COUNT_ON_PIN``
     - scheduler
     - count follows the registered stall output (design review, D1)
     - forced pointer differs from the record
   * - ``UNEQUAL_REGISTERS``
     - scheduler
     - stall passes one register fewer than force and match
     - forced pointer differs from the record
   * - ``PRE_DELTA_ZERO``
     - scheduler
     - first pre-advance word of a stall has delta 0
     - forced pointer differs from the record
   * - ``PRE_ON_DOMAIN_CYCLE``
     - scheduler
     - pre-advance word applied on a domain cycle
     - forced pointer differs from the record
   * - ``SKIP_READINESS``
     - scheduler
     - no readiness check
     - forced pointer passes the live one
   * - ``FREEZE_LIVE``
     - scheduler
     - tapped synchronizer stopped by its own stall (design review, D4)
     - replay never ends
   * - ``FULL_AT_CYCLE0``
     - scheduler
     - tapped queue full before cycle 0 (finding 2 below)
     - replay never ends
   * - ``SHARED_RING``
     - messages
     - one ring in merge order instead of a segment a domain
     - deadlock
   * - ``FREEZE_SYNC``
     - messages
     - tapped synchronizers stopped by the stall (design review, D4)
     - deadlock
   * - ``FULL_AT_CYCLE0``
     - messages
     - as above, with two domains
     - deadlock
   * - ``RESTING_LANES``
     - messages
     - readiness also checks lanes that the word does not move
     - deadlock
   * - ``FORCE_LATE``
     - messages
     - a forced pointer reaches the domain one cycle late
     - a replayed domain cycle differs from its record
   * - ``NO_READINESS``
     - messages
     - words applied without the readiness check
     - an entry is read before it is written

``make model`` takes about 7 minutes in all, most of it in the two liveness
variants of the scheduler model.

Findings
~~~~~~~~

1. The readiness check must cover only the lanes that the next word moves.
   A reader whose forced write pointer is W can face a live pointer of
   W + 16, when it has read everything it was told of and the writer has
   filled the queue since. The difference is then 16, which the rule counts
   as passed. A check of that resting lane makes the reader wait for the
   writer while the writer waits for the reader. Vector case 3 is this
   counterexample.
2. Cycle 0 cannot tell a full queue from an empty one. A queue that was
   empty at its reader's cycle 0 in record (START = W) and is full before
   that cycle 0 in replay (live W + 16) reads as passed, so the domain holds
   cycle 0 for good while the writer waits for it. The opposite case (full
   in record, empty in replay) gives the same difference, and there holding
   is right, so no change to the check can serve both. The models assume
   that a queue its reader found empty at cycle 0 in record has not filled
   before that cycle 0 in replay. A writing domain started up to 15 writes
   ahead of its readers is safe (vector case 3 starts with 15).
3. The fix of design review D1 needs both of its halves. The count must run
   on the decided stall, and the stall must pass as many registers as force
   and match. Either alone misplaces events.
4. Pre-advance words need both rules of the interface note. The first word
   of a stall carries the delta of the next domain cycle (with delta 0 it
   is applied early), and each is applied in a stalled cycle of its own (on
   a domain cycle it shifts every later event by one).
5. Stopping the tapped synchronizers with the stall, or sharing one ring in
   merge order, deadlocks replay, which confirms design review D4 and the
   per-domain segments. Without the readiness check a word reads an entry
   before it is written, so the check protects data as well as order.
6. A double-bit error ends replay when the damaged word becomes the next
   word to apply. Its delta cannot be trusted, but the words ahead of it are
   good and are applied first.

Decisions taken in the models and the reference model:

* While the scheduler holds cycle 0, stall is high and ``force_en`` and
  ``match`` are low. ``force_en`` rises with cycle 0.
* The readiness check sees the tap of five clock cycles earlier. The bench
  vectors do not depend on it, because the generator checks that the pins
  are the same for every latency from 4 to 8.
* Once a stalled cycle has seen more than ``WATERMARK`` free entries, every
  later stalled cycle of the same stall may take a pre-advance word.
* An OVERFLOW marker stands on the domain cycle of the first discarded
  word, with that word's delta, so replay ends where the record lost
  information. Its payload counts the domain cycles from there to the last
  one before four entries are free again, or to the domain cycle that sees
  a stop request, whichever comes first. A stop request seen while
  dropping is not written.
* When two breaks come less than 5 ns apart, either may be the one that
  ``STATUS`` records. A scheduler's end request reaches ``mclk`` within one
  cycle of its domain and three ``mclk`` cycles, at most about 4.3 ns for
  noc.

Each counterexample is also a bench test: the resting lane (vector case 3),
cycle 0 with a queue full in record and empty in replay, force, match and
stall changing on the same edge, the pre-advance words of vector case 1,
forces checked against the live taps at the pins, a double-bit error deep in
a record, the OVERFLOW position and two breaks close together.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

Neither model runs past five minutes. The scheduler model took 264 s with
every START value from 0 to 4, so START was cut to either end of its range,
which still gives every difference between START and the live pointer.

The message model leaves out:

* pre-advance, quiet, PAD and ERROR words and SEC-DED (its words are START,
  event and STOP),
* the scheduler pipeline, since the scheduler decides and the domain runs in
  one step,
* the fill, which keeps every segment supplied, and it treats the replay
  FIFO and scheduler queue as one 2-word stage,
* record stalls and drop mode,
* any end of replay other than the first STOP, which ends both domains at
  once.

The scheduler model leaves out:

* more than one lane and full pointer widths. Pointers are scaled to a
  4-entry queue (passed when 1 to 4 ahead), advances to 3, the pre-advance
  threshold to 2 and the quiet delta to 3, with five recorded cycles,
  ``SCHED_DEPTH`` 2 and three words in flight ahead of it,
* the five-cycle age of the live pointer. It sees the live pointer one edge
  old, which only removes stalls and never adds a pass,
* a far writer that writes beyond what the record shows by its STOP,
* START values other than 0 and the full queue depth.

The reference model (``model/masan_model.py``) records with STOP or
OVERFLOW. It does not produce a record closed by ERROR (full region, error
on B), but its replay ends correctly on an ERROR marker, the end of data, an
error on R and a reset of one domain alone. It replays neither a region
without START words nor a word of delta 0 right after START.
