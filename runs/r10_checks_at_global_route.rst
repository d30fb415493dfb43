r10: sign-off checks on the global-route database
=================================================

Detailed routing of r10 had not finished, so the checks that need no
wires were run on ``5_1_grt.odb`` through a scratch copy of the
configuration whose ``files.odb`` names that database. The copy differs
from ``signoff/masan_rpe.toml`` in that line alone.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - first lines
   * - crossings
     - pass, 13 of 13
     - every crossing listed, Gray coding and data stability left to the bench
   * - structure
     - pass, 7 of 7
     - 62 constant AXI4 outputs and 2 unread response bits listed with their reasons
   * - equiv
     - pass, 6 of 6
     - compared with ``scan_en`` at 0, scan outputs not compared
   * - gatesim
     - pass, 24 of 24
     - every bench run on the synthesis netlist and on the netlist of this database, from three random starts and from all ones
   * - placement
     - pass, 4 of 4
     -
   * - macros
     - pass, 11 of 11
     -
   * - size
     - pass, 2 of 2
     - 42,243 logic cells of the 96,000 allowed
   * - grid
     - fail, 6 of 7
     - 676 supply pins are on no net of their kind (global_connect ties cells that were added late)
   * - rtl
     - fail, 3 of 6
     - 29 of 495 outputs and 3,156 of 11,636 next states differ; 127 RTL registers have no partner

The first run of crossings found 337 unlisted crossings, all of the kinds
that the design intends: Gray pointers and flush states, status levels,
handshake toggles, the static configuration, domain-up levels, counter
snapshots and register-port fields. They are now listed by scheme.

The rtl miss has one cause. Synthesis merges equal registers, such as the
twelve ``force_en`` bits of a domain, which are one value, and some
configuration bits, and it re-encodes the fill and spill arbiters' state
(``u_axi.last_fill``, ``last_spill``). The RTL's registers then have no
partner in the netlist, and every next state that reads them stays
unproved. Clocks and resets of all 11,578 paired registers were proved
equal, and ``equiv`` (final netlist against synthesis) passes. The fix is
to keep such registers apart in synthesis, or to write each shared value
once in the RTL, before the next full run.

The grid miss comes from the repair at global route, which added 331
cells after the last ``global_connect``.
