Bench results
=============

The whole sign-off run of r18 ran the bench on db4fff1, the RTL of
release 1.3 (28fecaa) with twelve runs. Every run printed BENCH PASS, and
so did the 24 gate-level runs. Coverage reached 98.8% of lines and 97.5%
of branches. The mutants check caught 30 of 30 mutants drawn over all
modules and 19 of 20 in control logic (100% and 95.0%). Each fault of
release 1.2 (design review, E3 to E8) has a case that fails on release
1.2's RTL, which we ran on a copy of the bench with that RTL. Of the three
cases of E5, only the noc source drained at its fill rate fails there. The
random walk in ``stalls`` and the mem lanes in turns in ``overload`` pass
on release 1.2, and no case reaches its stall-mode drop.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - result
   * - record
     - record of all three domains, every word against the reference rules;
       SEG_SIZE 1 in each domain (E4)
     - pass
   * - replay
     - closed-loop replay with slips both ways, every domain cycle compared;
       an event word on cycle 0 in each domain (E8); three empty regions,
       one empty noc region and a one-burst noc region (E6)
     - pass, closed-loop rate 0.577 events a cycle
   * - workload
     - sustained traffic over a window longer than the ring
     - pass, record 1.000 and replay 1.214 events a cycle
   * - overload
     - stall mode under overload, CASE 1; mem lanes moving in turns in
       stalled cycles with DRAM gaps (E5)
     - pass
   * - drop
     - drop mode, OVERFLOW position and count, stop while dropping
     - pass
   * - stalls
     - stalls of 1, 2 and 5 cycles followed by delta-1 events; taps on a
       random walk, and the noc source drained at its fill rate, with at
       most five pre-advance words in a stall (E5)
     - pass, at most 5 pre-advance words in one noc stall
   * - resets_record
     - each reset alone in mid-record, access in the first cycle after,
       CASE 4; six records whose arm meets a ``crst_n`` release (7 to 17 ns
       after the arm request) and an ``nrst_n`` pulse (2 to 22 ns after
       it), each after a record ended with ``crst_n`` held and an ``nrst_n``
       pulse between the runs; EVENTS and STALLS after a cpu or noc reset
       alone (E7)
     - pass, cpu recorded after 5 releases and sat out 1, noc recorded
       after 1 pulse and sat out 5
   * - resets_replay
     - each reset alone in mid-replay; EVENTS and STALLS after it (E7)
     - pass
   * - start
     - register accesses moved around start, CASE 2 and CASE 3; an arm
       stepped to the ``mclk`` cycle after a run's end over every ``nclk``
       phase (E3); a replay with the cpu started while one of its taps is
       behind START
     - pass, cpu lane 10 6 behind START, cycle 0 held 60 clock cycles
   * - ecc
     - single-bit errors at every position, with foreign markers planted in
       every region after START_HI, double-bit error
     - pass
   * - axi_errors
     - B and R error responses, full region, end of data, CASE 5
     - pass
   * - vectors
     - the reference model's four vector cases
     - pass

.. code-block:: text

   CASE 1 PASS: a tap moved by 16 during one record stall, recorded and replayed exactly
   CASE 2 PASS: noc START pointers non-zero, taps 16 behind them, cycle 0 held 75 clock cycles
   CASE 3 PASS: events recorded on cycle 1 were matched on cycle 1 of replay
   CASE 4 PASS: cpu reset alone in mid-record, the other records and the next cpu record exact
   CASE 5 PASS: a record ending early at its region or by an error ends replay in all domains

Mutants
-------

A mutants run on the RTL of release 1.3 with an earlier bench left one
survivor that r18's run catches:
``masan_scheduler.sv:85``, the readiness function's result inverted in the
cpu scheduler's check of the START pointers at cycle 0, where yosys had
unrolled the lane loop so that lane 10 alone was changed. No run held the
cpu domain at cycle 0 by its START pointers. ``start`` now records with the
noc and mem domains started before the cpu, the mem writers taking turns,
and replays with the cpu started first, so lane 10 is the one cpu lane
behind START. It checks that cycle 0 is held with match low until every
cpu tap has reached START and that no forced pointer passes its live
pointer, and it fails if lane 10 is not the lane behind. The mutant fails
it.

One mutant survives. It lies in a noc domain's reset, and we found no
sequence at the pins that the Masan-RPE interface allows which shows it.

* ``masan_assembler.sv:452``, the noc assembler's ended flag kept over its
  reset. The flag is also cleared by the arm's rising edge in the domain.
  A reset between runs is followed by the next arm, and the SoC raises
  start only after the arm is acknowledged, so the flag is clear before any
  start edge. A reset while armed is followed by that rising edge at its
  release, because the registered arm level is reset too. Until the flag
  clears it reaches only the merge, which reads it only in an open record
  before the domain's first word. After a reset in a run the domain's
  record is already closed, and at the next arm the link masks the
  domain's status until its echo is high with the arm out, one ``nclk``
  cycle after the flag has cleared. One difference remains. When the flag
  was already set before a reset in a run and start stays high over the
  release, the unmutated assembler starts once more at the release and the
  kill ends it in the next cycle, while the mutant does not start. That
  start writes no word, stall or count. Its one-cycle running level could
  reach STATUS.RUNNING only for a cycle or two of ``mclk`` and only while
  the domain's ENDED bit is still clear, and the Masan-RPE interface gives
  no value for RUNNING there. ``resets_record`` resets the noc domain
  between runs and at the arm, and checks DOMAIN_RESET and the next noc
  record. The mutant passes these checks.
