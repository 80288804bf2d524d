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

When this was written, its third round was running; the rest of its ``make final`` and its ``make signoff`` at 2a5209b follow.
