Masan-RPE design review
=======================

The plan was reviewed against the requirements before design work began,
by working concrete cases through it. Rows D1 to D10 and L1 to L11 are its
findings. Rows R1 to R5 come from a second review of the plan, which worked
five more cases through it, rows R6 to R9 from writing the specification,
rows R10 and R11 from the protocol models and the bench, rows E1 and
E2 from reading release 1.1's register logic against the Masan-RPE
interface note (Registers), and rows E3 to E8 from cases worked at the
ports of release 1.2 against the same note. Every row is
fixed in the plan, or gives the reason for no change. Where a fix is a rule
at the ports or registers, the Masan-RPE interface note states it.

The last column names the run or check that covers each row. For R1 to R5
the bench run also prints ``CASE n PASS`` or ``CASE n FAIL`` from a directed
check of that row. Bench results are kept in the record "Bench results",
not here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The stall is decided at t4 and t5, and the east output is three
       registers later. A count that follows the registered stall skips t7
       and t8. E1 lands on its domain cycle 8, but E2 and E3 (delta 1 each)
       land on 11 and 12 instead of 9 and 10.
     - high
     - The count runs on the cycles for which the scheduler decided not to
       stall. Force, match and stall pass through the same three registers.
     - bench run ``stalls`` and the scheduler model, result in the run
       records
   * - D2
     - One reader and one writer, each moving one word a cycle over four
       interleaved single-port banks. The writer can only gain by taking the
       bank the reader holds, so occupancy never grows. With a 200-cycle read
       gap every 3,900 cycles the review's cycle model gave 0.95 events a
       cycle. That model is not part of this project and was not rerun.
     - high
     - Each ring access moves an aligned pair (one AXI4 beat), so each side
       needs the ring half the time and catches up at two words a cycle.
     - bench run ``workload`` with 300-cycle AXI4 gaps, both figures at
       least 1.0, result in the run records
   * - D3
     - A CPU crossing moving every ``cclk`` cycle makes 1.2 words a ns
       against a merge of 1 a ns. The CPU FIFO fills in about 320 ns while
       its segment has room, so "FIFO and segment full" never fires. "FIFO
       full" still leaves about six words in flight with no entry, and mem
       has no buffer.
     - high
     - Stall on a watermark of free entries that covers the words still in
       flight. A skid buffer for mem. The assembler count skips
       record-stalled cycles.
     - bench runs ``overload`` and ``drop``, result in the run records
   * - D4
     - A slipped CPU lane waits in replay for its live tap, but the tapped
       synchronizer is in the stalled domain and stops sampling, so the stall
       never ends. A stall of the memory domain stops the controller that
       must return the fill.
     - high
     - Tapped synchronizers and the memory controller's path to DRAM run on
       free-running clocks. Only logic after the force muxes is stalled, as
       the Masan-RPE integration notes state in section Clocks.
     - bench domain models gated by the stall outputs, bench run
       ``stalls``, the message model, result in the run records
   * - D5
     - The CPU replay FIFO is at write pointer 45 and read pointer 40.
       ``mrst_n`` alone sends the write pointer to 0, the reader computes 88
       entries and pops 83 stale words that pass SEC-DED.
     - high
     - A reset of either side empties both sides of each FIFO, through the
       handshake of R4. ``mrst_n`` is asserted with the AXI4 subordinate's
       reset.
     - bench runs ``resets_record`` and ``resets_replay``, result in the
       runs table
   * - D6
     - A start written over the register port reaches ``cclk`` through two
       asynchronous hops, each of which can land a cycle either way, so
       each forced CPU crossing moves by the difference between the runs.
     - high
     - Start inputs in each domain's clock, driven from the domain's reset
       release. A register write only arms.
     - bench run ``start``, result in the run records
   * - D7
     - One LVT tree level is about 42 ps, so a macro pin joined one or two
       levels up gets -42 or -84 ps, and -60 cannot be met within 15 ps. A
       25 fF macro pin on a leaf buffer delays that buffer's flops by about
       14 ps.
     - medium
     - Each macro clock pin gets its own buffer off a chosen level, trimmed
       by a delay cell.
     - offset check on the routed database at SS, each within 15 ps,
       result in the run records
   * - D8
     - Scaling the kit's 300 ps LVT tree by the RVT to LVT delay of BUFx12 at
       SS (53.7 to 41.8 ps) puts ``mclk`` insertion near 368 ps.
     - medium
     - LVT clock buffers, RVT flops.
     - insertion check on the routed tree, at most 350 ps, result in the
       runs table
   * - D9
     - SDFHx1 adds 0.073 um2 a flop (about 335 um2 for 4,600 flops) and taps
       add about 40 um2, so the planned 158 by 99 um core starts near 54%,
       or 58% at a realistic cell mix.
     - medium
     - Size the core from the synthesized area plus the scan swap and taps,
       about 164 by 102.5 um at the plan's estimate.
     - floorplan check in CI (``scripts/check_floorplan.py``), within a
       point of 52%, result in the run records
   * - D10
     - The locked cell count (96,000) is twice the estimate and seemed to
       loosen the size check to 144,000.
     - low
     - Not changed. It is a ceiling on the synthesized netlist, and
       synthesis settings alone move the count by half. The size target is
       met through ``SCHED_DEPTH`` and measured by our own count.
     - placed-instance count at the first synthesis and placement, in the
       runs table
   * - L1
     - A single-bit error in the tag of a cpu word, steered by tag before
       correction, sends the word to the noc scheduler. A marker word has no
       domain tag to steer by.
     - medium
     - Steering follows the segment the pair was read from, never the tag.
     - bench run ``ecc`` (single-bit error in a tag), result in the run
       records
   * - L2
     - Fill requests a read burst for a segment with room for only 8 words.
       The remaining beats wait on the common R channel, and the fills of
       the other domains wait behind them.
     - medium
     - A read burst is requested only when its segment has room for all 32
       words.
     - bench run ``workload`` and the message model, result in the run
       records
   * - L3
     - A lane reference reset to 0 gives a lane whose cycle 0 pointer is 13
       an advance of 13 in cycle 1, which wraps in a 3-bit field. A step over
       7 in one cycle wraps the same way.
     - medium
     - The reference is loaded from the tap on cycle 0 and recorded in the
       START words. An advance over 7 saturates and sets the fault flag.
     - bench runs ``start`` and ``vectors``, and the first advance after
       each reset in the reset runs, result in the run records
   * - L4
     - A domain stops with an odd word count. Its last word stays held in the
       merge and its last partial burst in the segment, and neither reaches
       DRAM.
     - medium
     - At stop, the partial pair and burst are completed with PAD words, and
       replay of a domain ends at its closing marker.
     - bench runs ``record`` and ``vectors`` (odd counts per domain),
       result in the run records
   * - L5
     - After an error response on B, the domain keeps spilling, and
       ``RECORDED_LEN`` counts a burst that is not in DRAM.
     - medium
     - An AXI4 error response or a full region stops the domain with a
       sticky status and an ERROR marker.
     - bench run ``axi_errors``, result in the run records
   * - L6
     - With segments of 8 bursts (256 words), a domain that makes all the
       events fills its segment 256 cycles into a 300-cycle DRAM gap. It is
       then stalled in record, or drops events, in a gap that the ring as a
       whole could absorb.
     - low
     - Segments default to 384, 320 and 320 words. A 320-word segment
       covers a DRAM gap of about 280 ``mclk`` cycles at one word a cycle.
     - bench run ``workload``, result in the run records
   * - L7
     - The kit's models OR a write into the old word, so a second lap of the
       ring reads old OR new. The FIFO macro's model has one clock, so a
       two-clock FIFO cannot be simulated with it.
     - high
     - The wrappers use our own models, written from the Liberty and LEF
       pins.
     - bench run ``workload`` (second lap of the ring and of each FIFO),
       result in the run records
   * - L8
     - With the FIFO macro's pin edge facing the write side, the 240 ps
       data-out path crosses the macro to the read side's registers.
     - medium
     - The pin edge faces the read side, and the write side routes round
       the macro.
     - floorplan check in CI and placed timing at SS, result in the run
       records
   * - L9
     - A ``cclk`` loop budget that leaves out clock-to-out allows about
       100 ps more logic than the cycle holds, because SDFHx1 takes 97 ps
       from clock to QN at SS.
     - medium
     - The budget counts clock-to-out, setup, uncertainty and derate, which
       leaves about 630 ps of logic.
     - placed timing at SS and sign-off timing, result in the run records
   * - L10
     - A FIFO macro draws 12.8 W/mm2 over 8.36 um of width, and its supply
       pins are M4 rails across it. At an M5 strap pitch over 8.36 um the
       macro can sit between two straps, and its rails then reach none.
     - medium
     - Each FIFO macro gets M5 straps of each rail across it.
     - sign-off IR check at 3%, result in the run records
   * - L11
     - A port register given a 60 ps early offset loses 60 ps of a budget
       counted from the mean clock arrival.
     - medium
     - Port registers take no offset and stay within 30 ps of their
       domain's mean.
     - sign-off port budgets and skew at port registers, result in the run
       records
   * - R1
     - The cpu domain is record-stalled while the free-running noc logic
       fills a 16-entry queue that the cpu reads. The cpu lane's tap moves
       16 during the stall, but its reference is frozen and the next event
       word carries at most 7, so 9 moves are lost from the record.
     - high
     - Pending movement builds up during the stall. Once the FIFO has room
       above the watermark, the assembler writes pre-advance words of at
       most 7 a lane, using a reserve that the watermark keeps. Replay
       applies each in a stalled cycle of its own.
     - bench run ``overload``, ``CASE 1``, result in the run records
   * - R2
     - A lane's queue holds 3 entries at cycle 0 in record and 2 in replay.
       Forces taken from the live taps start one behind the recording, and
       each later force on that lane is off by one.
     - high
     - Every record begins with START_LO and START_HI, which carry each
       lane's absolute pointer in cycle 0. Replay loads its forced pointers
       from them and stalls until the live taps reach them.
     - bench run ``start``, ``CASE 2``, result in the run records
   * - R3
     - With start marking cycle 0, the scheduler's decision for cycle 0
       reaches the east pins three cycles later, so an event recorded on
       cycle 1 is forced on cycle 4.
     - high
     - Start comes before the domain's first active cycle by the fixed
       output latency of 3 cycles, in record and in replay. Record counts
       from the first active cycle, replay from the start edge.
     - bench run ``start``, ``CASE 3``, result in the run records
   * - R4
     - ``crst_n`` alone is asserted just before an ``mclk`` edge. Applied
       unsynchronized to the far side of the cpu FIFOs, it reaches the
       ``mclk`` pointer flops inside their setup window, some bits clear and
       others hold, and the reader sees a pointer jump.
     - high
     - A ``masan_fifo_flush`` handshake on each FIFO side. Assertion and
       release both reach the far side through a synchronizer, transfers
       are blocked on both sides, and the resetting side's Gray pointer is
       held until the far side confirms.
     - bench runs ``resets_record`` (``CASE 4``) and ``resets_replay``, and
       the sign-off crossing check, result in the run records
   * - R5
     - The noc domain finds a double-bit error and is released. The cpu
       domain stays forced and waits for an entry of a noc-written queue that
       the free-running noc logic now writes on another cycle or not at all.
     - high
     - Replay ends in all domains on a STOP, OVERFLOW or ERROR marker, a
       double-bit error, a reset of one domain alone, an error response on
       R or the end of the recorded data. ``STATUS`` holds the cause
       (``END_CAUSE``) and the domain.
     - bench run ``axi_errors`` (full region), ``CASE 5``, and bench runs
       ``drop``, ``ecc`` and ``resets_replay``, result in the run records
   * - R6
     - A 300-cycle spill gap leaves the cpu segment full, so the cpu domain
       stays record-stalled. Its twelve lanes watch queues whose far sides
       move one after another, each by 16. With a pre-advance word written
       whenever one lane reached 4, each lane reaches 4 on its own four
       times, 48 words (mem 32) against a reserve of 4.
     - high
     - Fixed. No pre-advance word is written until the FIFO has room above
       the watermark, and each word carries every lane's pending movement,
       so staggered lanes share words. A stall costs at most five. The
       watermark resets to 16 in every domain and holds six of them in
       reserve, and the mem skid buffer has 24 entries.
     - bench run ``overload`` (a long record stall while the far sides
       fill their queues), ``CASE 1``, result in the run records
   * - R7
     - A fill burst returns an error response on R in replay. If the burst
       is dropped, the domain waits for its next word with its stall high
       and hangs.
     - medium
     - Fixed. An error response on R ends replay in all domains, with
       ``END_CAUSE`` 5 and the domain of ``axi_rid``. The beats of that
       burst from the error on are discarded.
     - bench run ``axi_errors`` (error on R), result in the run records
   * - R8
     - A record that ended by a reset of its domain, or by an error whose
       ERROR marker did not reach DRAM, has no closing marker. In replay the
       domain applies its last word and then stalls for good.
     - medium
     - Fixed. After the last of the ``RECORDED_LEN`` bursts of a domain the
       ring steering adds an ERROR marker with the end-of-data bit and delta
       1, and replay ends in all domains with ``END_CAUSE`` 6.
     - bench run ``axi_errors`` (replay of a record without its closing
       marker), result in the run records
   * - R9
     - The SoC releases a domain 2 ns after the arm write completes in
       ``mclk``, before the arm has crossed into the domain. The start edge
       is missed and, because start stays high, is taken on the first edge
       after the arm arrives, which moves cycle 0.
     - medium
     - Fixed. The arm reaches every domain before ``reg_ack`` of the arm
       write rises. Start must be low when that acknowledge comes, and the
       SoC raises it only afterwards.
     - bench run ``start`` (register accesses moved by random ``rclk``
       delays), result in the run records
   * - R10
     - In replay a queue already holds 16 unread entries when its reader's
       start edge comes. Its live pointer then leads the START value by 16,
       which the 5-bit compare can't tell from an empty queue, so the domain
       is held in cycle 0 for good.
     - medium
     - No change to the block, since no compare on 5-bit pointers can tell
       the two apart. Instead the Masan-RPE interface (section Domain
       cycles) requires the SoC to start a writing domain no more than 15
       writes ahead of the domains that read its queues.
     - protocol models (broken variant FULL_AT_CYCLE0 in both) and the
       reference model's test of a full queue before cycle 0
   * - R11
     - Closed-loop replay of a saturated record, where every domain moves
       its queue ends only as the forced pointers let it, is slower than
       record, at a rate that depends on the SoC's crossings and traffic.
       The bench's saturated workload (16 queues of 16 entries between the
       three domains, every writer and reader acting on every cycle it
       can, and a synchronizer that takes a pointer change in the last 0.3
       of a period one cycle late half the time) replays at 0.577 event
       words a ``mclk`` cycle, against 1.0 in record. Almost
       every word waits on another domain's pointer, and each wait costs the
       crossing's synchronizer plus the five-cycle readiness lag, summed
       over each round trip between domains. Replay stays exact.
     - low
     - Open. The block itself delivers 1.2 words a cycle when the live
       pointers are ahead (workload run), so the pace is set by the
       readiness lag, which is fixed by the output latencies. On the bench's
       workload a saturated record takes about 1.7 times its recording
       time to replay. A shorter
       lag was not tried.
     - bench run ``replay`` (``FIGURE closed_loop_replay_events_per_cycle``,
       not gated)
   * - E1
     - SEG_SIZE0 = 63, SEG_SIZE1 = 63 and SEG_SIZE2 = 2, then CTRL =
       REC_ARM. The sum of the three sizes wraps at 128 to 0, so the arm is
       taken (CTRL reads 0x1, CONFIG_ERR 0) and record runs with segments
       larger than the ring. Any total from 128 to 160 is taken so.
     - medium
     - Fixed in release 1.2. The total is summed at full width before the
       compare with 32. In metal, spare gates extend the compare of the
       wrapped sum with a term for sums of 128 or more.
     - bench run ``record`` (totals 32, 33, 127, 128, 160 and 189); fails
       on release 1.1 at 128 and 160
   * - E2
     - mem record, lane 0 steps by 8 in one cycle, and LANE_FAULT[mem]
       reads 1. A write of 1 to bit 22 clears it. Lane 0 steps by 8 again,
       and the fault word is written and counted, but bit 22 stays 0. The
       register sets the bit on a rising edge of the domain's flag, which
       the assembler holds until the next arm. ECC_CORR is built the same
       way. ECC_DOUBLE, OVERFLOW and REGION_FULL can occur only once in a
       run, and DOMAIN_RESET, AXI_ERR and CONFIG_ERR are set by level.
     - medium
     - Fixed in release 1.2. In mem the flag lasts one cycle for each
       occurrence, so that each one gives a rising edge. In cpu and noc the flag stays up until ``mclk`` has
       taken it and returned it through a two-flop synchronizer, so that
       each occurrence gives a rising edge. The interface note states the
       windows in which an occurrence near a clear can read either way.
     - bench runs ``record`` (LANE_FAULT in each domain, cleared in mid-run
       and set again, and occurrences placed from 14 ns before to 52 ns
       after the clear's ``reg_req``) and ``ecc`` (ECC_CORR in each domain
       set again after a clear, ECC_DOUBLE stays clear after its clear);
       fail on release 1.1 in all three domains
   * - E3
     - A record is stopped with its last write responses held, and CTRL =
       REC_ARM takes effect in the ``mclk`` cycle after the last domain
       ends. The arm level to each domain is then low for one ``mclk``
       cycle, which the ``nclk`` synchronizer can step over, so the noc
       domain keeps its ended state and the run never ends. In cpu the arm
       echo can be low for one ``cclk`` cycle, which ``mclk`` can step
       over, and RUNNING then lacks the cpu bit.
     - high
     - Fixed in release 1.3. The register block holds a new arm from a
       domain until its link has seen the echo low and the arm level low
       for 11 ``mclk`` cycles, and the link takes the domain as live on a
       high echo while the arm is out.
     - bench run ``start`` (the arm stepped to the cycle after the end
       over every ``nclk`` phase); fails on release 1.2
   * - E4
     - SEG_SIZE 1 for one domain. The merge lets a segment take a pair
       only with four pairs spare, so a 16-pair segment stops at 12 or 13
       pairs, while the spill waits for 16. The domain's stall stays high
       and the record never ends.
     - high
     - Fixed in release 1.3. The merge counts every pair of a domain from
       its first word, held, queued or in the ring, so a segment fills to
       its last pair.
     - bench run ``record`` (SEG_SIZE 1 in each domain); fails on release
       1.2
   * - E5
     - Record with every lane moving on 30% of cycles, SEG_SIZE 2, 2 and
       28. Once a stall has seen room, a pre-advance word is taken in every
       stalled cycle with a lane at 4, while the free count holds the
       stall again, so one stall can write more than five pre-advance
       words (6 or 7 in the bench's case). A full
       source then set the drop state in stall mode, and the record ended
       with an OVERFLOW marker of payload 0.
     - high
     - Fixed in release 1.3. From the first stalled cycle with room only
       the lanes hold the stall, and only drop mode discards.
     - bench run ``stalls`` (the noc source drained at its fill rate);
       fails on release 1.2 on the pre-advance words. No bench case
       reaches the stall-mode drop on release 1.2.
   * - E6
     - RECORDED_LEN 0 in a started domain, or REGION_LEN 1. The scheduler
       drops every word but a damaged one before START_HI, so the
       end-of-data marker is lost and the domain holds cycle 0. With one
       burst the merge takes the ERROR marker before the START words.
     - high
     - Fixed in release 1.3. A closing marker before START_HI is queued
       and ends replay at the start edge. In a region of one burst the
       ERROR marker follows START_HI.
     - bench run ``replay`` (three empty regions, one empty noc region,
       a one-burst noc region); fails on release 1.2
   * - E7
     - ``nrst_n`` or ``crst_n`` alone in mid-run. The domain's reset clears
       its event and stall counters, and EVENTS and STALLS read 0 after
       the run.
     - medium
     - Fixed in release 1.3. The counters clear only when ``mclk`` is in
       reset or at an arm, through chains without reset.
     - bench runs ``resets_record`` and ``resets_replay``; fail on release
       1.2
   * - E8
     - A region whose first word after START_HI is an event word of delta
       0. The scheduler spends cycle 0 on the start and loads the first
       count as delta less 1, so that word and every later one lands a
       domain cycle late.
     - medium
     - Fixed in release 1.3. The first word after START counts from cycle
       0, and cycle 0 can apply it.
     - bench run ``replay`` (an event word on cycle 0 in each domain);
       fails on release 1.2
