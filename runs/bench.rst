Bench results
=============

The bench gate ``signoff run signoff/masan_rpe.toml --only
lock,design,bench`` on commit aa89484 (RTL of df34d76, twelve runs, 22.8 s
of simulation). Every run printed BENCH PASS. The mutants check on the same
files caught 29 of 30 mutants drawn over all modules and 18 of 20 in
control logic, one more of each being proved equivalent. Coverage, run on
the bench of 2204a6a, reached 98.9% of lines (1,181 of 1,194) and 97.9% of
branches (518 of 529).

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
     - each reset alone in mid-record, access in the first cycle after, CASE 4
     - pass
   * - resets_replay
     - each reset alone in mid-replay
     - pass
   * - start
     - register accesses moved around start, CASE 2 and CASE 3
     - pass
   * - ecc
     - single-bit errors at every position, double-bit error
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

Surviving mutants, each read and found out of reach of a short test at the
pins:

* ``masan_domain_link.sv:79``, the noc link's reset stuck inactive: the arm
  echo stays high two ``nclk`` edges into a reset, which shows only when
  ``nrst_n`` falls within one cycle of the arm, and then the status it
  unmasks is already 0.
* ``masan_scheduler.sv:202``, ``!entry_marker`` stuck at 1: changes only
  markers other than STOP, OVERFLOW or ERROR after START_HI, which a valid
  record never holds.
* ``masan_assembler.sv:450``, a noc lane's reset stuck inactive: a stale
  ended flag lasts from the reset to the next arm and suppresses only an
  internal restart that produces no word, stall or count.

The mutant at ``masan_async_fifo.sv:201`` is caught only because the
``resets_record`` run releases ``crst_n`` at a measured 13 ns after the next
arm's request. A change of the arm or flush latency would quietly stop the
run from catching it.
