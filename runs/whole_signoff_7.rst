Whole sign-off 7 (release 1.4)
==============================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 9cea832 with an empty build folder and an empty ``HOME``, in 74.6 minutes (exit 0), then ``make handoff``, ``make check-handoff`` and ``make check-handoff-lef`` on the same build (run record Hand-off 8).
The run rebuilt the partition and the base top of release 1.3 from ``rtl/``, checked them against the release digests, made the change of release 1.4 on the base top, signed off all three with the kit's density rules and ran every project check.

Why the run was made again
--------------------------

Whole sign-off 6 (commit f2c7438) passed, but its abstract check failed (run record Hand-off 7).
The cause was the order of the pins in the change's database, not their shapes (run record Hand-off 8).
Commit 9cea832 changes one step of the ECO stage: the database step makes the supply pins again after the signal pins, as the base's database has them.
Between f2c7438 and 9cea832 nothing else changed but records and documents.

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - base digests before the change
     - ``the layouts and spare tables are those of release 1.3``
   * - ECO stage
     - 3 rounds (3, 1 and 0 violations), 38 spares, 81 nets rerouted. Each round's database step printed ``supply pins made again after the signal pins: VDD, VSS``
   * - ``rx_channel``, release bars
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``slowtime`` (base top), release bars
     - SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults
   * - ``slowtime_eco2`` (the change), release bars
     - SIGNOFF PASS: 33 passed; not applicable: rebuilt
   * - floorplan check
     - PASS at both levels and on the change; no top wire inside a partition outline
   * - spare check
     - PASS: partition and base top as in release 1.3; the change's 38 used spares connected as its table says, every free spare tied and open, revision read as 0x34 (0x33 on the base)
   * - GDS of the change against release 1.3's
     - PASS: Metal1, Via1, Metal2, Via2, Metal3 and the Metal1 to Metal3 fill changed; every other layer the same
   * - current density
     - PASS: worst 0.153 of the limit in the partition, 0.216 on the change's top (Metal1)
   * - scan shift through both routed netlists
     - 2 passed: 4 chains in the partition, 20 chains on the change's top
   * - four-state (RTL and synthesis; the top's are the change's)
     - 4 passed
   * - frame tail sweep (the change's RTL)
     - worst 97 cycles (1 peak), 95 (2 peaks), 95 (16 peaks), over 2,560 trials each, limit 97
   * - trunk report
     - PASS (0 misses)
   * - flat timing (the change)
     - func slow +0.212 / +0.219, func fast +2.553 / +0.075, shift slow +2.245 / +0.219, shift fast +5.855 / +0.075 ns (setup / hold), no unconstrained endpoint
   * - routed netlists against the RTL
     - EQUIVALENT: partition against ``rtl/`` in 27 s, the change against its patched copy in 17 s
   * - DROPPED at saturation (``make check-saturation``)
     - release 1.3: PASS, release 1.4: PASS (the read at saturation 10,053 cycles into frame 19; the reads after it found 3,827 drops, as the trailers give)

Against whole sign-off 6
------------------------

The final DEF and GDS of every level are those of whole sign-off 6 byte for byte, and so is the change's routed netlist (sha256, first 16 digits):

.. code-block:: text

   0af1ad5a0d6fb60a  build/rx_channel/final.def     (release 1.3 digest)
   78cbbd00d652f0c2  build/rx_channel/final.gds     (release 1.3 digest)
   930726f1d68c88e1  build/slowtime/final.def       (release 1.3 digest)
   8b7c6f8c3dff3df9  build/slowtime/final.gds       (release 1.3 digest)
   a06bd6664a1e9c73  build/slowtime_eco2/final.def  (whole sign-off 6's)
   e03793064b59ac04  build/slowtime_eco2/final.gds  (whole sign-off 6's)

Every figure in the three sign-off reports (``report.json``: 85, 100 and 105 figures) equals whole sign-off 6's except the RTL simulation's run time, and the checks' summary lines are the same set.
The main figures are therefore those of whole sign-off 6 (see its record for the change against the base, the worst paths, the new nets, the spares and the masks):

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx_channel``
     - base top
     - change
   * - setup, hold (ns)
     - +0.6194, +0.0963
     - +0.2138, +0.0753
     - +0.2135, +0.0753
   * - power (workload, typical)
     - 16.157 mW
     - 79.764 mW
     - 79.765 mW
   * - cells added, removed, resized, moved
     - 
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 
     - 81 (goal 81)

Not checked
-----------

* The kit's extra DRC rules were not run at the release (over 10,000 cells), as in whole sign-off 6.
* ``make fill-timing`` was not run again; the layouts are those of the build on which it ran (whole sign-off 6).
