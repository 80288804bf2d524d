Bench run time and mutant survivors
===================================

The sign-off's bench check asks for all runs together to take under 40 s, since the gate-level and mutant checks repeat them many times. They took 46 s at commit 162a901 and 42 s at commit 3f0d0f7 in ``signoff run signoff/ordesa_mce.toml -j 4 --only bench``, and the mutant check caught 25 of 30 drawn mutants against its bar of 26.

Where the time goes
-------------------

Each run was timed alone on a build with the sign-off's Verilator options. A core clock cycle costs about 40 us of simulation and a ring clock cycle about 10 us, so a ring request costs about 1.3 ms with the core clock slowed to 100 ns and about 8 ms at 7.518 ns, where the core idles through some 165 cycles of every request. Ring requests dominate every run: 4,688 in reset_map (the whole map written and read back), 2,235 in isolated, 1,437 in ring.

The workload run loaded its map and set at 7.518 ns, because the power check takes the run's most common clock period, and so spent 62,000 of its 66,700 core cycles on 391 requests. It now loads them on the slowed clock like every other run, and streams the case three times (960 poses) instead of once, so that the cycles at 7.518 ns still outnumber the slowed ones. The sign-off's clock probe reports 7.518 ns for the run (12,451 cycles at that period). The power window, between the run's workload figures, is now 87.1 us of the stream instead of 29.4 us.

Two other changes were tried and dropped:

- Running the core at 7.518 ns from the last request byte until the reply, with the slowed clock otherwise, cut the ring cycles of reset_map from 204,000 to 147,000 but raised its core cycles from 102,000 to 238,000, and the run took 12.3 s instead of 7.6 s.
- A bound on how far a pass moves a lookup point, in place of the fixed margin of the bench's map-word selection, halves the words loaded for ties but gives resolve (``PITCH`` 12, full-scale coefficients) a bound of six cells and 1,392 words instead of 978.

.. list-table:: Run times, s (sign-off at four jobs, then one run at a time)
   :header-rows: 1

   * - Run
     - 3f0d0f7, sign-off
     - e9eba9e, sign-off
     - 3f0d0f7, alone
     - e9eba9e, alone
   * - workload
     - 4.8
     - 1.7
     - 3.6
     - 1.4
   * - isolated
     - 4.5
     - 4.4
     - 4.8
     - not timed
   * - ring
     - 4.1
     - 4.2
     - 4.2
     - not timed
   * - reset_map
     - 12.2
     - 8.8
     - 7.6
     - not timed
   * - the other eight
     - 16.9
     - 15.4
     - 13.6
     - not timed
   * - all twelve
     - 42.0
     - 34.5
     - 33.8
     - not timed

The sign-off's figures vary by several seconds between runs with the load of the machine, so only the workload run's change is firm. The whole-map run still uses a 100 ns core clock: at 7.518 ns its 4,096 requests alone would take about 650,000 core cycles, some 28 s.

Mutant survivors
----------------

``signoff run signoff/ordesa_mce.toml --only mutants`` draws the same 30 mutants at both commits and leaves the same five survivors. Each changes no output of the block in any cycle, for the reasons below, and the sign-off's own proof did not decide any of them within its time.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no output changes
   * - 3
     - rtl/mce_sched.sv line 244, slot1 of the held stage controls inverted from 0 to 1
     - The held controls act only in a cycle in which the engine holds no pose, whose residue is 0. In that cycle lookup_valid is 0, so each bank's access input is 0 unless a map access is granted, and a granted access sets the bank's load, access and address itself. A bank loaded with its access low clears its enables and takes only a new address, which the SRAM ignores with A_MEN low, and every later access loads its address in the same cycle as its enable. The head events need lookup_valid as well.
   * - 8
     - rtl/mce_bank.sv line 30, pin_read of plate 2's odd bank stuck at 1 whenever the bank loads
     - The enable and write pins are unchanged, so nothing happens with the enable low. A map write also raises A_REN, and the kit's model then writes the word and returns it on A_DOUT, so the word is stored as before and the output register loads the written word one cycle later. That register is read only by a map read, three cycles after its own read has reloaded it, and by a lane in the two cycles after its own read of the bank. A map write is granted only in residues in which a map read could be, and a read there never reaches a lane's slot cycles.
   * - 11
     - rtl/mce_sync.sv line 13, first stage of the ring node's acknowledge synchroniser without reset
     - The stage then samples ack during a ring reset, while the output stage is still held, so the two designs differ only at the first ring_clk edge after the ring node's reset ends, and only if ack was high at the edge before. The core drops ack within 4 clk cycles of seeing the ring reset and raises it only for a new request, which takes at least 12 ring cycles after the reset. A ring reset lasts at least 160 ns plus two ring_clk edges, so at the specified clocks ack is low at that edge.
   * - 16
     - rtl/mce_lane.sv line 463 in lane 0, set_above_y bit 4 compared against the shift plus 8 instead of plus 10
     - The shift is a 5-bit value, so 4 is below the shift plus 8 and the shift plus 10 alike, and the mask bit is 0 in both for every ``PITCH``.
   * - 23
     - rtl/mce_sched.sv line 121, the age clamp ``index < 0`` changed to ``index < 1``
     - Both forms return 0 for an index of 0 and the index itself above it, so the function is the same for every input.

A miter of mce_sched against a copy with mutant 23 or 3 (all outputs equal, slot1 allowed to differ only with lookup_valid and map_grant low), proved with sby on the module alone from a start of zeros, did not finish with ``abc pdr`` in 6 minutes nor with ``abc scorr; pdr`` in 10 minutes, so no proof stands in for these survivors yet, and none was attempted for the lanes, the banks or the synchroniser.
