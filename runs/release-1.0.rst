Release 1.0: release run and clean-clone rebuild
================================================

Release 1.0 is commit 53bb992, tagged ``v1.0``: the routed layout of the RTL frozen at 73cd815 with the flow of e1169d2 and three ECO rounds, whose recorded sign-off ran at 647ef75 (runs/signoff-eco3-e1169d2.txt). 53bb992 differs from 647ef75 in documents and records only, so every stage of ``make`` has the same inputs. doc/release_notes.rst lists the views, the figures and the open items.

Release run
-----------

``signoff run signoff/ordesa_mce.toml --release -j 3 --out build/signoff-release`` at 53bb992, on the final database of the working build (for which ``make final`` reports every stage's inputs unchanged), from 09:03 to 10:34 UTC on 25 December, beside the clean clone's detailed route (runs/signoff-release-1.0.txt):

- SIGNOFF FAIL, 29 passed; failed: mutants and slack; not applicable: frozen, rebuilt, levels.
- mutants: 24 of 30 caught, 80% against the release bar of 85%.
- slack: setup -0.01114 ns at the slow corner on 1 of 32,184 endpoints (lane 1's ``a_select[19]`` into ``part_final_sum[168]``).

The release bars allow no open item, so the two items on signoff/pending fail there as expected; every other check passes, lock and record among them. The block is released with those two items open and is not signed off.

Clean-clone rebuild
-------------------

The clone is /var/cache/ordesa-rel, cloned from the repository with an empty build folder, run with an empty HOME (``HOME=<empty folder> make signoff``).

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - When, and beside what
     - Time
   * - synthesis, floorplan, placement, clock tree
     - 0d791cf (same stage inputs as 53bb992)
     - 25 December from 03:52 UTC, at ``nice 19`` beside the closure runs
     - 484 s, 489 s, 2,464 s, 1,415 s
   * - (first detailed route, ended by the kernel for lack of memory while a sign-off ran beside it; a second start at 5473fcd ended with the machine)
     -
     -
     -
   * - detailed route, ECO rounds 1 to 3, final stage
     - dfea72d at the start, brought to 53bb992 (documents only) during the route
     - 25 December from 09:02 UTC; beside the release run (three cores) until 10:34, and beside ECO trials on three threads from 10:34
     - 9,616 s, 3,094 s, 2,806 s, 1,872 s, 562 s
   * - the sign-off inside ``make signoff``
     - 53bb992
     - ended by the kernel for lack of memory after 984 s (its main process held 13.9 GB beside an ECO trial of 12.6 GB); ``make signoff`` then ran the project's checks and the views and ended with an error
     -
   * - the project's checks and the views (``make do-views``)
     - 53bb992
     - until 14:53 UTC
     - views 857 s
   * - ``signoff run signoff/ordesa_mce.toml``, again, in the clone
     - 53bb992
     - 14:47 to 15:23 UTC, beside the end of an ECO trial
     - 2,130 s

The stages took 22,802 s (6 h 20 min) in all, in two runs on 25 December, each shared with other work; with the sign-off, checks and views, about 7 h. This is the sum of parts, not the time of one uninterrupted run.

Results of the clone:

- ``signoff run`` (runs/signoff-clean-clone-1.0.txt, its output with the lock line shortened): SIGNOFF OPEN, 28 passed, open: mutants and slack, not applicable: lock (the clone lies outside the folder that holds the locked limits, so there was nothing to compare; the release run in the working tree passed lock), frozen, rebuilt, levels. Every figure of its report equals that of the recorded run at 647ef75 except the bench's simulation time (43.3 s against 29.7 s, under the load of the ECO trial; the bench check passed): setup -0.01114 ns, hold +0.049043 ns, 72,112 timed endpoints, 166.59 mW, 2.7021e+06 um2 of cells, 1.5667e+07 um of wire.
- The project's checks on the clone's final database: scripts/check_floorplan (0 faults), scripts/check_layout (0 faults), scripts/clock_report (PASS), scripts/scan_shift (8 chains, 15,656 flops), scripts/four_state_sim (589 clk and 111 ring_clk cycles); views: scripts/check_views (0 faults), scripts/check_liberty (9 of 9 within 5% at each corner), scan_shift on the scan view (PASS).
- Files compared with the working build: 2_floorplan.odb, 3_place.odb, 4_cts.odb, 5_3_fillcell.odb, 5_eco_round1.odb, 5_eco_round2.odb, 5_eco_round3.odb, 6_final.odb and 6_final.v are identical byte for byte (md5); 6_final.spef differs only in its ``*DATE`` line; 6_final.gds differs only in the dates of its 205 BGNLIB and BGNSTR records (a record-by-record comparison that skips those two record types' contents gave equal SHA-256 over 23,386,864 records); of the views, the two Liberty models, the LEF, the netlist, the SDC of ``func`` and the scan chains are identical.

So the clean clone rebuilt every result from committed files and reproduced the README's figures, which are those of the sign-off at 647ef75. The README states that figure's commit; the release notes and this record say that the block is not signed off.
