Whole sign-off 6 (release 1.4)
==============================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit f2c7438 with an empty build folder and an empty ``HOME``, in 74.9 minutes (exit 0), then ``make handoff``, ``make check-handoff`` and ``make check-handoff-lef`` on the same build (run record Hand-off 7) and ``make fill-timing``.
The run rebuilt the partition and the base top of release 1.3 from ``rtl/``, checked them against the release digests, made the change of release 1.4 on the base top, signed off all three with the kit's density rules and ran every project check.

Record first, and a first attempt
---------------------------------

A run with both ``--release`` and ``--record`` is refused, so the change's record was written first on the working build, by ``--record`` runs of its logic, timing and layout groups and of its function groups (commit 13946c8).
The first release run, of commit 93843d7, failed only the change's ``record`` check::

    FAIL  record       19 of 20 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): frame_cycles_lanes

That figure is the goal formula, which neither partial record run had computed.
A ``--record --only bench,goals`` run wrote it (commit f2c7438, which also adds the bench's saturation run and ``make check-saturation``), and the release run was made again from a clean checkout.
Both runs gave the same final DEF and GDS at every level, and the change's equal the routed trial's (runs/metal_change_1.rst) byte for byte.

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - base digests before the change
     - ``the layouts and spare tables are those of release 1.3``
   * - ECO stage
     - 3 rounds (3, 1 and 0 violations), 38 spares, 81 nets rerouted
   * - ``rx_channel``, release bars
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``slowtime`` (base top), release bars
     - SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults
   * - ``slowtime_eco2`` (the change), release bars
     - SIGNOFF PASS: 33 passed; not applicable: rebuilt
   * - floorplan check
     - PASS at both levels and on the change; no top wire inside a partition outline
   * - spare check
     - PASS: partition and base top as in release 1.3; the change's 38 used spares connected as its table says, every free spare tied and open, revision read as 0x34
   * - GDS of the change against release 1.3's
     - PASS: Metal1, Via1, Metal2, Via2, Metal3 and the Metal1 to Metal3 fill changed; every other layer the same
   * - current density
     - PASS: worst 0.153 of the limit in the partition, 0.216 on the change's top (Metal1)
   * - scan shift through both routed netlists
     - 2 passed: 4 chains in the partition, 20 chains on the change's top
   * - four-state (RTL and synthesis; the top's are the change's)
     - 4 passed
   * - frame tail sweep (the change's RTL)
     - worst 97 cycles over 2,560 trials each at 1, 2 and 16 peaks, limit 97
   * - trunk report
     - PASS (0 misses)
   * - flat timing (the change)
     - func slow +0.212 / +0.219, func fast +2.553 / +0.075, shift slow +2.245 / +0.219, shift fast +5.855 / +0.075 ns (setup / hold), no unconstrained endpoint
   * - routed netlists against the RTL
     - EQUIVALENT: partition against ``rtl/``, the change against its patched copy in 16 s
   * - DROPPED at saturation (``make check-saturation``)
     - release 1.3: PASS, release 1.4: PASS

Change against the base
-----------------------

The base top of this run is release 1.3's layout, so its figures equal whole sign-off 5's.

.. list-table::
   :header-rows: 1

   * - figure
     - base top (release 1.3)
     - change (release 1.4)
   * - setup, hold (ns)
     - +0.2138, +0.0753
     - +0.2135, +0.0753
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 81 (38 new, 43 edited)
   * - synthesized cells
     - 12,024
     - 11,979 (the patched RTL)
   * - power (workload, typical)
     - 79.764 mW
     - 79.765 mW
   * - IR drop VDD, VSS
     - 0.286%, 0.273%
     - 0.286%, 0.273%
   * - density Metal1, Metal2, Metal3
     - 41.46%, 35.12%, 35.75%
     - 41.46%, 35.12%, 35.76%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20, and the four faults of the clear caught
   * - lines, branches
     - 96.86%, 93.68%
     - 96.86%, 93.69%
   * - fill estimate, setup slow (grounded fill)
     - +0.2124 to +0.0694 ns
     - +0.2121 to +0.0691 ns

The base's worst paths, with their slack in release 1.3 (whole sign-off 5) and in the change (func mode, from the sign-off's path reports):

.. list-table::
   :header-rows: 1

   * - check, corner
     - path
     - release 1.3
     - change
   * - setup, slow
     - ``u_core_reset.stage[1]`` to ``u_combiner.g_channel[3].u_skid.entry_end[0]``
     - +0.2138
     - +0.2135
   * - setup, slow
     - ``u_core_reset.stage[1]`` to ``u_combiner.g_channel[3].u_skid.write_pointer[0]``
     - +0.2259
     - +0.2256
   * - setup, fast
     - ``u_core_reset.stage[1]`` to ``u_combiner.g_channel[3].u_skid.entry_end[0]``
     - +4.9243
     - +4.9242
   * - hold, slow
     - ``u_host_reset.stage[1]`` to ``u_register_port.reg_ack``
     - +0.8004
     - +0.8004
   * - hold, fast
     - ``u_host_reset.stage[1]`` to ``u_register_port.reg_ack``
     - +0.2795
     - +0.2795

The change's own worst paths are the same ones.
The setup path lost 0.3 ps, from the capacitance that the edited nets beside it gained.
The overall hold figure (+0.0753 ns) comes from the port budgets and did not move.

New nets, spares and masks
--------------------------

The new nets are at most 188 um long (``eco2_n4``, the clear from ``c07`` to the bank), with a worst slew of 0.375 ns; the worst edited net is ``_05709_`` at 0.713 ns with its 160 um branch to ``c07``.
Hold at the 16 DROPPED registers' D pins is at least 0.327 ns and setup at least 3.33 ns (the flow's extraction, runs/metal_change_1.rst).
The change uses 38 spares (17 NAND2, 13 NOR2, 7 inverters, one MUX2) and leaves 23 two-input gates free within 300 um of the register file and the frame sequencer (9 NAND2, 9 NOR2, 5 XOR2).
It edits 43 nets (16 D nets, 3 revision loads' old tie nets, 4 sources of the clear, ``record_dropped``, 3 revision tie nets that gain a load, and 16 tie nets of the used clusters, routed again whole) and draws 38 new ones.

.. code-block:: text

   changed masks: Metal1.drawing 8/0 +166 -106; Metal1.filler 8/22 +3 -2; Metal2.drawing 10/0 +980 -292;
   Metal2.filler 10/22 +80 -132; Via1.drawing 19/0 +104 -68; Via2.drawing 29/0 +342 -62;
   Metal3.drawing 30/0 +632 -103; Metal3.filler 30/22 +9 -22
   PASS

The density of the changed layers on the merged top is within 0.01 points of release 1.3's (sign-off's ``drc/density.log``).

Not checked
-----------

* The kit's extra DRC rules were not run at the release (over 10,000 cells); the change's working runs ran the default decks only.
* The fill's effect is an estimate with the fill grounded.
