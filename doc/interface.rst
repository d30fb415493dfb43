Masan-RPE interface
===================

Masan-RPE taps the synchronized 5-bit Gray pointers of 32 clock-domain
crossings, records on which domain cycle each of them moves, and in a later
run forces every pointer to move on the same domain cycle again. This note
gives what is seen at the ports and registers, in enough detail to verify
the block against. The sizes and their derivations are in the Masan-RPE
specification.

Domains and lanes
-----------------

The block serves three domains. Each has its own clock, reset, start input,
lanes, assembler and scheduler.

.. list-table::
   :header-rows: 1

   * - domain
     - number
     - clock
     - period
     - reset
     - lanes
   * - cpu
     - 0
     - ``cclk``
     - 833.3 ps
     - ``crst_n``
     - 12
   * - noc
     - 1
     - ``nclk``
     - 1250 ps
     - ``nrst_n``
     - 12
   * - mem
     - 2
     - ``mclk``
     - 1000 ps
     - ``mrst_n``
     - 8

``mclk`` also clocks the trace ring, the AXI4 manager and the registers.
``rclk`` clocks the register port front end only. All four clocks are
asynchronous to each other.

A lane watches one crossing. Lane ``i`` of a domain sits at bits
``5i+4`` to ``5i`` of that domain's tap and force buses. The tap is the
pointer as the domain's own logic sees it, after the crossing's
synchronizer, in Gray code. The live pointer of a lane is the binary value
of its tap.

Domain cycles
-------------

A domain cycle is a cycle of the domain clock in which the domain's stall
output is low. A cycle with the stall output high is removed from the
domain's logic by its clock controller, which suppresses the rising edge
that ends that cycle for the logic behind the force muxes. Such a cycle is
not counted.

Cycle 0 is defined by the start input. Start is a level. The start edge is
the first rising edge of the domain clock at which start is sampled high
while record or replay is armed for that domain. The domain's first active
cycle, cycle 0, is the clock cycle that begins three edges after the start
edge. The SoC must therefore release the domain's own logic exactly three
cycles after it raises start, in record and in replay alike. Three is the
fixed output latency below, so a force for cycle 0 is at the east pins when
cycle 0 begins.

In replay, no queue of a crossing may hold 16 or more entries that its
reading domain has not read when that domain's start edge comes. The block
can't tell such a queue from an empty one (pointers are 5 bits), and the
domain would then be held in cycle 0. The SoC meets this by starting a
writing domain no more than 15 writes ahead of the domains that read its
queues.

The arm reaches every domain before ``reg_ack`` of the arm write rises,
because the acknowledge is sent only after the CTRL write has taken effect
and its crossing into ``rclk`` is slower than the arm's crossing into any
domain. An arm written just after a run's end is held from the cpu and noc
domains until each has seen that end, and still reaches them within about
16 ns, before the acknowledge. Start must be low when the arm write is acknowledged, and the SoC
raises it only after that acknowledge. Start then stays high until the run
ends, and is low again before the next arm.

Fixed latencies
---------------

The clock controllers calibrate replay against these, and they never change
with load:

* The force, match and stall outputs of a domain are registered, and each
  passes through exactly three registers of the domain clock from the
  scheduler's decision to the pin. A decision for domain cycle ``n`` is
  visible at the pins during cycle ``n``.
* A scheduler retires events on consecutive domain cycles. Count-down, pop
  and the next delta's load close in one cycle.
* A trace bank read feeds bank pair select and domain steering in the same
  ``mclk`` cycle.
* The tap input is registered at the first edge after the cycle in which
  the domain's logic used that pointer value.

Ports
-----

Every input is registered by the first flop it reaches, and every output
comes straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - function
   * - ``cpu_tap_ptr``
     - 60
     - in
     - ``cclk``
     - west
     - Gray pointers of the 12 cpu lanes
   * - ``noc_tap_ptr``
     - 60
     - in
     - ``nclk``
     - west
     - Gray pointers of the 12 noc lanes
   * - ``mem_tap_ptr``
     - 40
     - in
     - ``mclk``
     - west
     - Gray pointers of the 8 mem lanes
   * - ``cpu_start``, ``noc_start``, ``mem_start``
     - 1
     - in
     - own domain
     - west
     - start level of the domain
   * - ``cpu_force_ptr``
     - 60
     - out
     - ``cclk``
     - east
     - forced Gray pointers of the cpu lanes
   * - ``cpu_force_en``
     - 12
     - out
     - ``cclk``
     - east
     - lane ``i`` takes ``cpu_force_ptr`` in place of its synchronizer
   * - ``cpu_match``
     - 1
     - out
     - ``cclk``
     - east
     - a recorded event lands in this domain cycle
   * - ``cpu_stall``
     - 1
     - out
     - ``cclk``
     - east
     - remove this cycle from the cpu domain
   * - ``noc_force_ptr``, ``noc_force_en``, ``noc_match``, ``noc_stall``
     - 60, 12, 1, 1
     - out
     - ``nclk``
     - east
     - as for cpu
   * - ``mem_force_ptr``, ``mem_force_en``, ``mem_match``, ``mem_stall``
     - 40, 8, 1, 1
     - out
     - ``mclk``
     - east
     - as for cpu
   * - ``axi_*``
     - see below
     -
     - ``mclk``
     - south
     - AXI4 manager
   * - ``reg_req``, ``reg_we``
     - 1
     - in
     - ``rclk``
     - north
     - four-phase request, write enable
   * - ``reg_addr``
     - 10
     - in
     - ``rclk``
     - north
     - register word address
   * - ``reg_wdata``
     - 32
     - in
     - ``rclk``
     - north
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``rclk``
     - north
     - four-phase acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``rclk``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - shift
     - north
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - 8
     - in, out
     - shift
     - north
     - eight scan chains
   * - ``mclk``, ``nclk``
     - 1
     - in
     -
     - south
     - clocks
   * - ``cclk``, ``rclk``
     - 1
     - in
     -
     - north
     - clocks
   * - ``mrst_n``, ``crst_n``, ``nrst_n``, ``rrst_n``
     - 1
     - in
     - asynchronous
     - beside its clock
     - active-low resets

``test_mode`` must be low in functional operation. With ``test_mode`` high
the reset synchronizers pass their raw reset pin, so that scan controls
every reset.

AXI4 manager
~~~~~~~~~~~~

The manager has a 40-bit address, 128-bit data and a 4-bit ID. Every
burst is INCR, 16 beats of 16 bytes (``awlen``/``arlen`` 15, ``awsize``/``arsize``
4, ``awburst``/``arburst`` 1), 256 bytes aligned to 256 bytes, so no burst
crosses a 4 KB boundary. Every write strobe is set. The ID is the domain
number. The ports are ``axi_awid``, ``axi_awaddr``, ``axi_awlen``,
``axi_awsize``, ``axi_awburst``, ``axi_awvalid``, ``axi_awready``,
``axi_wdata``, ``axi_wstrb``, ``axi_wlast``, ``axi_wvalid``, ``axi_wready``,
``axi_bid``, ``axi_bresp``, ``axi_bvalid``, ``axi_bready``, ``axi_arid``,
``axi_araddr``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``,
``axi_arvalid``, ``axi_arready``, ``axi_rid``, ``axi_rdata``, ``axi_rresp``,
``axi_rlast``, ``axi_rvalid`` and ``axi_rready``. Lock, cache, protection and
QoS are not driven and are tied by the SoC (normal, non-cacheable access).

Ordering:

* The W beats of bursts follow the order of their AW transfers. W data may
  precede its AW transfer by at most one burst.
* Write responses of different IDs may return in any order. Responses of
  one ID return in order, as AXI4 requires.
* Read data of different IDs may interleave between bursts and within them.
  The manager steers each beat by ``axi_rid`` and places beats of one ID in
  order.
* The manager never has two writes to one address outstanding.

Every channel passes through a register slice, so each output is a flop and
each input is registered before use.

Event words
-----------

Every record holds 64-bit words. Bits 56 to 0 are data and bits 63 to 57
are the check bits of an extended Hamming (64,57) code.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 1:0
     - tag
     - 0 cpu, 1 noc, 2 mem, 3 marker
   * - 17:2
     - delta
     - domain cycles since the previous event word of the domain
   * - 53:18
     - advance
     - lane ``i`` at bits ``20+3i`` to ``18+3i``, for ``i`` 0 to 11 (mem uses 0 to 7, the rest are 0)
   * - 54
     - pre
     - pre-advance word, applied in a stalled cycle of its own (see Record stall)
   * - 55
     - fault
     - some lane stepped by more than 7 in one domain cycle and was saturated at 7
   * - 56
     - quiet
     - the delta reached 65,535 with no lane moving
   * - 62:57
     - check
     - Hamming check bits ``c0`` to ``c5``
   * - 63
     - parity
     - even parity of all 64 bits

The Hamming code numbers codeword positions 1 to 63. Check bit ``cj`` sits
at position ``2^j``. Data bits 0 to 56 fill the other positions in
increasing order (data bit 0 at position 3, bit 1 at 5, bit 2 at 6, bit 3
at 7, bit 4 at 9 and so on). ``cj`` is the XOR of the data bits whose
position has bit ``j`` set. The parity bit makes the XOR of all 64 bits
zero. On read, a non-zero syndrome with odd overall parity is a single-bit
error and is corrected. A non-zero syndrome with even parity is a
double-bit error. A zero syndrome with odd parity is an error of the parity
bit alone and is corrected.

Every word belongs to a domain cycle, and its delta is that cycle less the
cycle of the previous word of the domain (START words belong to cycle 0).
Words on consecutive domain cycles therefore have delta 1, and a word on
the same cycle as the one before it has delta 0.

An event word is written for each domain cycle on which at least one lane
moves. The advance of a lane is its live pointer in this domain cycle less
its lane reference, modulo 32. The reference is the live pointer of the
previous domain cycle, or the value that the last pre-advance word moved it
to. An advance over 7 is written as 7 with the fault flag, and the
reference moves to the live pointer, so the excess is lost. When the delta
would pass 65,535 with no lane moving, a quiet word with delta 65,535 and no
advance is written, and the count goes on from its cycle.

Markers have tag 3:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 17:2
     - delta, as for an event word
   * - 21:18
     - kind
   * - 23:22
     - domain
   * - 53:24
     - payload

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - payload
     - written
   * - 0
     - START_LO
     - live pointers of lanes 0 to 5 in cycle 0, binary, lane ``i`` at bits ``5i+4`` to ``5i`` of the payload
     - first word of every record, delta 0
   * - 1
     - START_HI
     - the same for lanes 6 to 11 (zero for mem lanes 8 to 11)
     - second word, delta 0
   * - 2
     - STOP
     - 0
     - when a stop is requested, in place of the event word of the domain cycle that sees it
   * - 3
     - OVERFLOW
     - domain cycles whose events were dropped, at least 1, saturating at ``2^30-1``
     - in drop mode, when the domain has room again, with the delta of the domain cycle of the first dropped word
   * - 4
     - ERROR
     - bit 0 region full, bit 1 AXI4 error response, bit 2 end of data
     - when the domain is stopped by an error, and after the last burst in replay
   * - 5
     - PAD
     - 0
     - fills the last pair and burst after STOP, OVERFLOW or ERROR

A domain's record is its START_LO and START_HI words, its event words in
domain cycle order, then one closing marker (STOP, OVERFLOW or ERROR) and
PAD words up to the end of its last 256-byte burst. The record of a domain
lies in its own DRAM region in record order. The order of words of
different domains in DRAM is free.

Record
------

A write of ``CTRL.REC_ARM`` arms record in every domain. Each domain starts
at its own start edge. In cycle 0 it writes START_LO and START_HI with the
live pointers of cycle 0. From cycle 1 on, every domain cycle with a moving
lane gives an event word.

The words of the cpu and noc domains pass through their record FIFOs into
``mclk``, and those of the mem domain through a 24-entry skid buffer.
The merge takes at most one word a cycle from the three sources, round
robin among those with a word, and pairs two words of one domain into one
128-bit ring entry. The first word of a pair is in bits 63:0. A pair is
written into the domain's ring segment, and every 16 pairs are spilled as
one AXI4 burst to the next 256 bytes of the domain's DRAM region. The block
sustains one event word a ``mclk`` cycle, summed over the domains.

Record stall
~~~~~~~~~~~~

In record, the assembler requests a stall while its record FIFO (for mem,
its skid buffer) has no more free entries than ``WATERMARK`` of the domain.
Once a stalled cycle has seen more than ``WATERMARK`` free entries, the free
count no longer holds that stall, which ends as described below. If the
count is then still at or below the watermark, a new stall follows after two
domain cycles.
The watermark covers the words still in the tap-to-push pipeline and the
three output registers when the stall takes effect, and six pre-advance
words.

Cycles with the stall output high are not domain cycles, so the cycle count
and the lane references stand still in them. The tapped synchronizers keep
running during a stall, so live pointers can move. That movement belongs to
the first domain cycle after the stall. Each lane's pending movement (live
pointer less reference) is at most 16 at the end of a stall, because a
16-entry queue moves by at most 16 while its own domain is stopped.

The stall is released in two steps so that every word stays within 7 a
lane:

* Once the FIFO has more than ``WATERMARK`` free entries, the assembler
  writes a pre-advance word in each stalled cycle in which some lane's
  pending movement is 4 or more. The word carries every lane's pending
  movement (each at most 7) and moves the lane references on by it.
* The stall request drops only in a cycle in which no lane's pending
  movement is 4 or more. Pre-advance words go on by the same rule in the
  stalled cycles that remain while the request passes the output
  registers.

A far pointer moves by at most two in one domain cycle, so the movement
left at the first domain cycle after the stall is at most 5 and goes into
that cycle's event word. A stall costs at most five pre-advance words.

The first pre-advance word of a stall has the delta of the first domain
cycle after the stall. Further pre-advance words of the same stall, and the
event word of that cycle if any lane has movement left, have delta 0. The
next word counts its delta from that cycle.

Drop mode
~~~~~~~~~

With ``CTRL.DROP`` set, a domain is never stalled in record. When its
source has no free entry, its events are discarded and its cycles are
counted. Once four entries are free again, an OVERFLOW marker with that
count is written, and the domain's record ends there. A stop request seen
while dropping ends the count on the domain cycle that sees it, and no
STOP marker is written. Replay ends at that marker (see End of replay).

Stop and errors
~~~~~~~~~~~~~~~

A write of ``CTRL.STOP`` stops every running domain. It also ends an armed
domain that has not started, which then writes nothing. Each running domain
writes STOP on
the first domain cycle on which the request is seen, then PAD words to the
end of its burst, and its record ends. ``RECORDED_LEN`` of the domain then
holds the number of bursts written.

An AXI4 error response on B stops the domain of its ID with an ERROR
marker and sets ``STATUS.AXI_ERR``. A region is full when one burst of it is
left. The domain then writes ERROR with bit 0 into that last burst and sets
``STATUS.REGION_FULL``. The ERROR marker has delta 0. It is the first word
of the last burst, or follows START_HI in a region of one burst. After an error the closing marker may not reach
DRAM, and ``RECORDED_LEN`` counts the bursts that were written.

Replay
------

A write of ``CTRL.REP_ARM`` arms replay. The fill engine then reads each
domain's region, ``RECORDED_LEN`` bursts from ``REGION_BASE``, into its ring
segment. A read burst is issued only when the segment has room for all its
32 words, so a full segment never holds the shared R channel. The ring
reader takes one pair a cycle, steers it by the segment it was read from
(never by its tag), and passes the words to the domain's replay FIFO (cpu,
noc) or straight to the mem scheduler. Each scheduler corrects single-bit
errors at its entry and holds ``SCHED_DEPTH`` (4) words ahead.

At the start edge the scheduler loads its forced pointers from START_LO and
START_HI. ``force_en`` is high for every lane of the domain from cycle 0
until replay ends. Every word is taken at its delta from the previous one,
and the first word after START_HI from cycle 0, so a word of delta 0 is
applied in cycle 0.
An event word is applied on its domain cycle. In that cycle ``force_ptr`` of
each lane moves on by its advance (in Gray code) and ``match`` is high. A
record holds at most one event word a domain cycle, and of two in a region
written by other software the second is applied a cycle late, with every
later word. A
pre-advance word is applied in a stalled cycle of its own, inserted ahead of
its domain cycle, in which ``force_ptr`` moves on and ``match`` stays low.
A quiet word forces nothing. ``match`` is low for START, quiet and
pre-advance words.

Between START_HI and its closing marker a record holds event, pre-advance
and quiet words only. A region that holds other markers there, because it
was damaged or written by other software, is replayed as if they were
absent. A PAD, a second START_LO or START_HI, or a marker of an unused kind
(6 to 15) is dropped at the scheduler's entry with its delta, domain field
and payload. It forces nothing, leaves ``match`` low, is not counted in
``EVENTS`` and sets no ``STATUS`` bit of its own. The next word takes its
delta from the word before the dropped marker. A closing marker before
START_HI ends replay at the domain's start edge, whatever its delta. Event
and other words before START_HI are dropped.

The scheduler stalls the domain:

* while the next word is not yet in the scheduler (cycle 0 also waits for
  the first word after START_HI),
* while applying the next word would move a forced pointer past the live
  pointer of the same lane, because the entry or free slot is not there
  yet. Only the lanes that the word moves (advance not 0) are checked. In
  cycle 0 every lane is checked, which holds the domain until every live
  pointer has reached its START value,
* for each pre-advance word.

The readiness check uses the live pointers as registered some clock cycles
before the cycle it decides for (the Masan-RPE specification gives the
figure in section Stall contract). An older live pointer only delays a move, because live pointers
never move backwards.

The cycle count runs only on the cycles for which the scheduler decided
not to stall. Force, match and stall pass through the same three registers,
so each cycle that the count skips is the cycle that the stall removes from
the domain. A forced pointer has passed a live one when
``(forced - live) mod 32`` lies between 1 and 16.

End of replay
~~~~~~~~~~~~~

After the last of the ``RECORDED_LEN`` bursts of a domain, the ring
steering adds one ERROR marker with payload bit 2 (end of data) and delta 1,
so a record that lost its closing marker still ends. A started domain
whose region holds no START words (RECORDED_LEN 0, for example) ends replay
at its start edge with END_CAUSE 6. A domain that is not started in replay
takes no part. An error response on
R ends replay too. The beats of that burst from the error on are
discarded.

When any domain reaches a STOP, OVERFLOW or ERROR marker at its delta (at
its start edge for a marker ahead of START_HI), or
finds a double-bit error, or is reset alone, or an error response arrives
on R, replay ends in all domains. Every ``force_en``, ``match`` and
``stall`` falls within eight cycles of its domain, and ``STATUS`` records
the domain and the cause. The eight cycles count from the break's arrival
in ``mclk``. For a marker, a double-bit error or the end of data that is
the cycle at which the ending domain's scheduler reaches it, plus the
status synchronizer into ``mclk``. For an error response on R it is the
error beat's handshake plus three ``mclk`` cycles. For a reset of one
domain alone it is two cycles of the reset domain and three ``mclk`` cycles
after the reset asserts, since the break crosses that domain's reset
synchronizer and a status synchronizer first. The reset domain's own east
outputs are low from the first edge of its reset. Replay is exact up to the
first break and ends cleanly there.

A double-bit error ends replay when the damaged word becomes the next word
to apply, so every word before it is applied on its recorded cycle. A
double-bit error in START_LO, START_HI or the word after them ends replay
as soon as the scheduler takes it, without waiting for the start edge. A word
whose check bits are clean but whose tag names another domain is treated
as a double-bit error (END_CAUSE 3). A write of ``CTRL.STOP`` during replay
ends replay in all domains with END_DOMAIN 0 and END_CAUSE 0. When two
breaks reach ``mclk`` less than 5 ns apart, ``STATUS`` may record either of
them with its own cause. Of two breaks 5 ns or more apart, the earlier one
is recorded.

Resets
------

Each reset is active low, asserted asynchronously and released
synchronously in its own domain. A reset must stay asserted for at least
eight cycles of the slowest clock of the logic it resets (eight ``rclk``
cycles for ``rrst_n``, eight ``nclk`` cycles otherwise). No port accepts a
transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``crst_n``
     - Resets the cpu lanes, assembler and scheduler and empties the cpu
       record and replay FIFOs on both sides. The cpu east outputs are 0
       from the first ``cclk`` edge of the reset on. The cpu domain's
       record or replay ends. In record no closing marker is written for
       it and ``STATUS.DOMAIN_RESET`` is set. In replay, replay ends in all
       domains. EVENTS and STALLS keep the counts of the run. The cpu
       domain takes part again only after the next arm.
   * - ``nrst_n``
     - The same for the noc domain.
   * - ``mrst_n``
     - Resets the mem lanes, assembler and scheduler, the merge, the ring,
       the AXI4 manager and every register, and empties all four FIFOs on
       both sides. Every run ends, and every register returns to its reset
       value. ``axi_awvalid``, ``axi_wvalid``, ``axi_arvalid``,
       ``axi_bready`` and ``axi_rready`` are low during reset. The AXI4
       subordinate must be reset with ``mrst_n``. A register request in
       flight is not acknowledged until ``mclk`` has left reset, and is then
       carried out.
   * - ``rrst_n``
     - Resets the register port front end. ``reg_ack`` is low during
       reset. A request whose write was already seen by ``mclk`` is carried
       out, and any other is dropped. The rest of the block runs on.

The FIFOs stay consistent through a reset of either side. Each side
synchronizes the other side's reset, assertion and release both, and blocks
its own transfers while either side is in reset. A side clears its
pointers only once it sees the far side blocked too, so a pointer never
jumps while the far side still reads it.

Register port
-------------

The port is a four-phase handshake on ``rclk``. The requester sets
``reg_we``, ``reg_addr`` and ``reg_wdata``, then raises ``reg_req``. The
block carries out the access in ``mclk`` and raises ``reg_ack``, with
``reg_rdata`` valid for a read. The requester then drops ``reg_req``, and
the block drops ``reg_ack``. Inputs must hold from the rise of ``reg_req``
to the rise of ``reg_ack``. One access is in flight at a time. A read of an
unused address returns 0, and a write to it is ignored.

Registers
~~~~~~~~~

Addresses are word addresses. ``d`` is the domain number.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - 0x4D525045
     - block identifier
   * - 0x001
     - CTRL
     - RW
     - 0
     - bit 0 REC_ARM, bit 1 REP_ARM, bit 2 DROP, bit 3 STOP (write 1, reads 0)
   * - 0x002
     - STATUS
     - RO, W1C
     - 0
     - see below
   * - 0x010 + d
     - REGION_BASE
     - RW
     - ``d`` × 0x1000
     - address bits 39:8 of the domain's DRAM region
   * - 0x014 + d
     - REGION_LEN
     - RW
     - 4096
     - bursts in the region (bits 19:0), 0 is taken as 1
   * - 0x018 + d
     - RECORDED_LEN
     - RW
     - 0
     - bursts written by the last record, read back by replay (bits 19:0)
   * - 0x01C + d
     - SEG_SIZE
     - RW
     - 12, 10, 10
     - ring segment in 32-word bursts (bits 5:0). A domain whose SEG_SIZE is 0 must not be started.
   * - 0x020 + d
     - WATERMARK
     - RW
     - 16
     - record stall threshold in free entries (bits 6:0), 15 to 63 for cpu and noc, 15 to 23 for mem
   * - 0x024 + d
     - EVENTS
     - RO
     - 0
     - event words of the domain written in record or matched in replay, in the current or last run (pre-advance, quiet and marker words are not counted). After an error stop, EVENTS can exceed the event words in DRAM by those still queued. A reset of the domain alone keeps the count, which then includes the event words that the reset removed from the record FIFO.
   * - 0x028 + d
     - STALLS
     - RO
     - 0
     - stalled domain cycles in the current or last run. In record, stalled cycles after the domain cycle that sees the stop are not counted. A reset of the domain alone keeps the count.

STATUS bits:

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 2:0
     - RUNNING
     - domain ``d`` has started and not ended
   * - 5:3
     - ENDED
     - domain ``d`` has ended since the last arm
   * - 6
     - REPLAY_END
     - replay has ended in all domains
   * - 8:7
     - END_DOMAIN
     - domain that ended replay
   * - 11:9
     - END_CAUSE
     - 0 STOP, 1 OVERFLOW, 2 ERROR marker, 3 double-bit error, 4 domain reset, 5 error response on R (domain of ``axi_rid``), 6 end of data (an ERROR marker with payload bit 2, added or stored)
   * - 16
     - AXI_ERR
     - sticky, an error response on B or R
   * - 17
     - REGION_FULL
     - sticky, a region filled in record
   * - 18
     - ECC_CORR
     - sticky, a single-bit error was corrected in replay
   * - 19
     - ECC_DOUBLE
     - sticky, a double-bit error was found in replay
   * - 22:20
     - LANE_FAULT
     - sticky, domain ``d`` wrote a word with the fault flag
   * - 25:23
     - OVERFLOW
     - sticky, domain ``d`` dropped events
   * - 28:26
     - DOMAIN_RESET
     - sticky, domain ``d`` was reset alone during a run
   * - 29
     - CONFIG_ERR
     - sticky, an arm was refused because the segments add up to more than 32 bursts

Writing 1 to a sticky bit clears it. Bits 15:0 are read-only. An arm clears
REPLAY_END, END_DOMAIN and END_CAUSE. The segment
sizes are summed at full width, so an arm whose three SEG_SIZE values add
up to more than 32 is refused whatever the sum (up to 189).

Every occurrence sets its sticky bit, also after the bit has been cleared
in the same run. An occurrence of LANE_FAULT is a word written with the
fault flag, and of ECC_CORR a word corrected at a scheduler's entry.
OVERFLOW, REGION_FULL and ECC_DOUBLE can occur once for each domain and
run, since the domain's record or replay ends there. DOMAIN_RESET is set
for as long as the domain is held in reset during a run.

The mem domain raises its flag for one ``mclk`` cycle at each occurrence,
and the sticky bit is set on the flag's rising edge, in the second
``mclk`` cycle after the occurrence. The cpu and noc domains pass each of
these bits to ``mclk`` by a handshake. The domain raises a flag at the
occurrence, ``mclk`` sets the sticky bit on the flag's rising edge and
returns it, and the domain drops the flag once the return arrives. An
occurrence during that handshake adds nothing to it. This gives two
windows, which the register port must allow for:

* An occurrence comes into STATUS within 7 ``mclk`` cycles of the domain
  clock edge on which its cause appears at the pins (for LANE_FAULT, the
  edge on which the lane's pointer jumps). A clearing write whose
  ``reg_req`` rises 7 or more ``mclk`` cycles after that edge removes it.
  If ``reg_req`` rises sooner, the bit may read 0 or 1 after the write.
* An occurrence can merge with the previous occurrence of the same bit in
  that domain if it comes less than 24 domain cycles after it in the cpu
  and noc domains, or in the very next cycle in the mem domain. If the bit
  was cleared between the two, it can then stay clear. An occurrence 24 or
  more domain cycles after the previous one, and after ``reg_ack`` of the
  clearing write has risen, always sets the bit again.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A write to CTRL while a run is active (any domain armed or running)
  acts on STOP alone. Its other bits are ignored.
* A write that sets REC_ARM and REP_ARM together is ignored.
* While no run is active, a CTRL write with an arm bit and STOP arms, and
  STOP is ignored.
* Writes to REGION_BASE, REGION_LEN, RECORDED_LEN, SEG_SIZE and WATERMARK
  while a run is active are ignored. They are acknowledged as usual.
* When the last domain ends, the hardware clears REC_ARM and REP_ARM and
  loads RECORDED_LEN in the same cycle. A register write in that cycle to
  CTRL or RECORDED_LEN is ignored. A CTRL write that arms in a later cycle
  takes effect at once, and CTRL reads the new arm. The arm reaches the cpu
  and noc domains up to 11 ``mclk`` cycles later, once each has seen the
  end of the last run.
* A W1C write to STATUS in the cycle in which the hardware sets the same
  bit leaves it set.

Ring arbitration
~~~~~~~~~~~~~~~~

The ring is four single-port banks of 256 words. Word address ``w`` lies
in bank ``w mod 4`` at row ``w / 4``. Every access moves an aligned pair
of banks (0 and 1, or 2 and 3) at one row. Each cycle the writer (merge in
record, fill in replay) and the reader (spill in record, steering in
replay) may each ask for one bank pair. When both ask for the same pair,
the reader wins and the writer tries again in the next cycle. Segments lie
in the order cpu, noc, mem from word 0, each ``32 × SEG_SIZE`` words long.
