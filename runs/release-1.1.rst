Release 1.1: release run and clean-clone rebuild
================================================

Release 1.1 is commit 2a5209b, tagged ``v1.1``: the routed layout of the RTL frozen at 73cd815 with the flow of e1169d2 and three ECO rounds, the third with a later clock on lane 1's ``part_final_sum[168]`` and ``part_final_carry[169]``, whose recorded sign-off ran at 0800ebf (runs/signoff-eco3skew-e1169d2.txt). 2a5209b differs from 0800ebf in documents and records only, so every stage of ``make`` has the same inputs. doc/release_notes.rst lists the views, the figures and the open items.

Release run
-----------

``signoff run signoff/ordesa_mce.toml --release -j 3 --out build/signoff-release`` at 2a5209b, on the final database of the working build (for which ``make final`` reports every stage's inputs unchanged), from 19:14 to 20:21 UTC on 25 December, beside the clean clone's ECO rounds (runs/signoff-release-1.1.txt):

- SIGNOFF FAIL, 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels.
- mutants: 24 of 30 caught, 80% against the release bar of 85%.
- slack passes: setup +0.014412 ns, hold +0.049043 ns.

The release bars allow no open item, so the mutant bar on signoff/pending fails there as expected; every other check passes, lock and record among them. The block is released with that item open and is not signed off.

Clean-clone rebuild
-------------------

The clone is /var/cache/ordesa-rel, the clone of release 1.0 (runs/release-1.0.rst), whose build folder holds every stage built there from committed files, run with an empty HOME. Brought to 0800ebf, ``make final`` found synthesis to the route unchanged and ran the ECO rounds again, since their scripts changed after release 1.0. Its first start, at 18:41 UTC, was ended by the kernel for lack of memory in round 1 (beside the recorded sign-off and the views, with the higher OOM score given to the clone); it started again at 19:09 alone beside the release run (``nice 10``):

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Time
   * - ECO round 1
     - 5_eco_round1.odb identical byte for byte (md5) to the working build's; -0.020 ns after routing
     - 2,431 s
   * - ECO round 2
     - -0.011 ns after routing, as in the working build
     - 2,472 s

Then, alone on the machine after the release run had ended at 20:21:

.. list-table::
   :header-rows: 1

   * - Part
     - Result
     - Time
   * - ECO round 3
     - +0.014 ns after routing, as in the working build
     - 1,755 s
   * - final stage
     -
     - 563 s
   * - ``make signoff`` at 2a5209b (``v1.1``, fetched into the clone), from 21:20 UTC: the sign-off, the project's checks and the views
     - see below
     - about 47 minutes

Results of the clone:

- ``signoff run`` (runs/signoff-clean-clone-1.1.txt, its output with the lock line shortened): SIGNOFF OPEN, 29 passed, open: mutants, not applicable: lock (the clone has no folder of locked limits beside it; the release run in the working tree passed lock), frozen, rebuilt, levels. Every one of the 101 figures of its report equals that of the recorded run at 0800ebf except the bench's simulation time (30.4 s against 39.96 s): setup +0.014412 ns, hold +0.049043 ns, 166.59 mW, 165,133 placed cells.
- The project's checks on the clone's final database, inside ``make signoff``: scripts/check_floorplan (0 faults), check_layout (0 faults), clock_report (PASS), clock_gate_report (272 gates, 11,707 gated registers), scan_shift (8 chains, 15,656 flops), four_state_sim (589 clk and 111 ring_clk cycles); views: check_views (0 faults), check_liberty (9 of 9 within 5% at each corner), scan_shift on the scan view (PASS). ``make signoff`` ended without an error.
- Files compared with the working build: 5_eco_round1.odb, 5_eco_round2.odb, 5_eco_round3.odb, 6_final.odb and 6_final.v are identical byte for byte (md5); 6_final.spef and the slow view's SPEF differ only in their ``*DATE`` line; 6_final.gds differs only in the dates of its 205 BGNLIB and BGNSTR records (the record-by-record comparison of runs/release-1.0.rst gave equal SHA-256 over 23,387,304 records); of the views, both Liberty models, the LEF, both netlists, both SDC files, the scan chains and order, and check_liberty's tables are identical.

The stages before the ECO rounds are those of release 1.0's clean clone (runs/release-1.0.rst), built there from committed files at commits with the same stage inputs. So the clean clone rebuilt every result from committed files and reproduced the README's figures, which are those of the sign-off at 0800ebf. The README states that figure's commit; the release notes and this record say that the block is not signed off.
