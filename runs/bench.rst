Bench results
=============

We ran the bench gate ``signoff run signoff/masan_rpe.toml --only
lock,design,bench`` on c568680, whose bench is that of 16d665e (RTL of
df34d76, twelve runs, 20.2 s of simulation on a loaded machine). Every run
printed BENCH PASS. The runs changed since aa89484 add 5 us of simulated
time, all of it in ``resets_record``. Coverage on 3332d96 reached 98.9% of lines (1,181 of 1,194) and 97.9% of
branches (518 of 529), as before. The mutants check on 3332d96 caught 29 of
30 mutants drawn over all modules and 19 of 20 in control logic, one more
of each being proved equivalent. Against the bench of aa89484 this is one
more in control logic, the scheduler's marker test (below).

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - result
   * - record
     - record of all three domains, every word against the reference rules
     - pass
   * - replay
     - closed-loop replay with slips both ways, every domain cycle compared
     - pass, closed-loop rate 0.577 events a cycle
   * - workload
     - sustained traffic over a window longer than the ring
     - pass, record 1.000 and replay 1.206 events a cycle
   * - overload
     - stall mode under overload, CASE 1
     - pass
   * - drop
     - drop mode, OVERFLOW position and count, stop while dropping
     - pass
   * - stalls
     - stalls of 1, 2 and 5 cycles followed by delta-1 events
     - pass
   * - resets_record
     - each reset alone in mid-record, access in the first cycle after,
       CASE 4; six records whose arm meets a ``crst_n`` release (7 to 17 ns
       after the arm request) and an ``nrst_n`` pulse (2 to 22 ns after
       it), each after a record ended with ``crst_n`` held and an ``nrst_n``
       pulse between the runs
     - pass, cpu recorded after 5 releases and sat out 1, noc recorded
       after 1 pulse and sat out 5
   * - resets_replay
     - each reset alone in mid-replay
     - pass
   * - start
     - register accesses moved around start, CASE 2 and CASE 3
     - pass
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

One survivor of the earlier bench is now caught, and one catch no longer
rests on a single latency:

* ``masan_scheduler.sv:202``, ``!entry_marker`` stuck at 1 in the cpu
  scheduler, is caught by ``ecc``. The run plants a PAD, two unused kinds
  and a second pair of START words after START_HI in each region, each with
  its own delta and payload. The Masan-RPE interface (section Replay)
  gives what replay does with them, which is to drop them. The mutant applies the PAD as an
  event word, and the cpu domain then stalls at cycle 2 until the run
  fails on its timeout.
* ``masan_async_fifo.sv:201``, the handshake clear of the cpu record FIFO's
  output count stuck off, is caught by ``resets_record`` at the releases of
  9, 11, 13 and 15 ns. The arm is carried out in ``mclk`` 19.6 ns after its
  request. A release at 7 ns lets the flush end before the arm, so the
  merge drops the old words while idle, and a release at 17 ns leaves the
  domain reset in ``mclk`` at the arm, so the cpu domain sits the run out.
  The catching releases lie just below the first one at which the cpu
  domain sits out. The run fails unless its releases give both outcomes,
  so a change of the arm or flush latency cannot move that boundary out of
  the range unnoticed.

Two mutants survive. Both lie in a noc domain's reset, and we found no
sequence at the pins that the Masan-RPE interface allows which shows
either.

* ``masan_domain_link.sv:79``, the noc link's reset stuck inactive for
  ``armed_d`` alone. Its only reader is ``echo``, which keeps its reset.
  ``masan_reset_sync`` holds the internal reset low for at least two
  ``nclk`` edges, the release taking two edges after the pin rises. The
  first of those edges clears the configuration synchronizer, so the
  mutant's ``armed_d`` is 0 again after the second, while ``echo`` is held
  at 0 through both. From the release on, the two designs hold the same
  values. A difference would need a reset seen at one edge only, which
  only the raw pin could give with ``test_mode`` high, and which the
  minimum assertion of eight cycles excludes. The proof cannot settle it,
  because it cuts out the synchronizer's cells and so takes the reset as a
  free input. ``resets_record`` now asserts ``nrst_n`` within a cycle of
  the arm (18 and 22 ns after the request) and checks that a domain that
  wrote nothing has DOMAIN_RESET set and that the next record holds it
  whole. The mutant passes these checks.
* ``masan_assembler.sv:450``, the noc assembler's ended flag kept over its
  reset. The flag is also cleared by the arm's rising edge in the domain.
  A reset between runs is followed by the next arm, and the SoC raises
  start only after the arm is acknowledged, so the flag is clear before any
  start edge. A reset while armed is followed by that rising edge at its
  release, because the registered arm level is reset too. Until the flag
  clears it reaches only the merge, which reads it only in an open record
  before the domain's first word. After a reset in a run the domain's
  record is already closed, and at the next arm the link masks the
  domain's status until one ``nclk`` cycle after the flag has cleared. One
  difference remains. When the flag was already set before a reset in a
  run and start stays high over the release, the unmutated assembler starts
  once more at the release and the kill ends it in the next cycle, while
  the mutant does not start. That start writes no word, stall or count.
  Its one-cycle running level could reach STATUS.RUNNING only for a cycle
  or two of ``mclk`` and only while the domain's ENDED bit is still clear,
  and the Masan-RPE interface gives no value for RUNNING there. ``resets_record``
  now resets the noc domain between runs and at the arm, and checks
  DOMAIN_RESET and the next noc record. The mutant passes these checks.
