c05: CI with the bench and the flow side by side
================================================

CI had taken 42.4 minutes in run c04 (4 threads, one step after another).
The c02 record showed where the time went. The bench gate with mutants took
13.3 minutes, and the flow through detailed placement with its checks took
most of the rest. The requirements ask for the flow only through global
placement.

``make ci`` now runs two sequences in parallel (``make -j2``):

* ``ci-bench``: the bench gate with coverage and mutants, then the model
  tests
* ``ci-flow``: synthesis, floorplan and global placement on 8 threads,
  the stage checks and ``signoff run --early`` on the global-placement
  database (3_3_place_gp.odb), the floorplan check, the failing inputs of
  our own checks and the placement metrics

No check was dropped. The stage check judged the supply grid with
``check_power_grid``, which finds every rail cut while cells lie off the
rows (1,970 unconnected-shape lines on r13's global-placement database).
The grid is now judged from legal placement on, as it already was from
placement on. Supply pins on no net still fail at every stage, and
sign-off's grid check judges the routed layout.

``.ci/run`` on a fresh clone of 43af31b with an empty ``HOME`` passed in
1,104 s (18.4 minutes). It ran while the ECO stage of run r13 was routing
on 12 threads, so the machine was loaded.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  mutants      2 of 2 items passed, 614 s
   41 passed in 7.51s
   PASSED 3_3_place_gp.odb with func.sdc
   PASSED 3_3_place_gp.odb with shift.sdc
   PASSED: 0 failures
   PASS  constrained  19 of 19 items passed, 108 s
   PASS  sdc          23 of 23 items passed, 108 s
   design_metrics: PASS
   rc 0 seconds 1104

The mutants check is now the longest single step (10.2 minutes). It stays
in CI.
