Whole sign-off 4 (release 1.2)
==============================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 00b18ec with an empty build folder and an empty ``HOME``, in 42.4 minutes (2544 s, exit 0), then ``make handoff``, ``make check-handoff`` and ``make check-handoff-lef`` on the same build (all exit 0, 36 s together).
The run rebuilt the partition and the frozen top of release 1.1, checked them against release 1.1, applied the ECO of release 1.2 and signed off all three.

Record first
------------

A run with both ``--release`` and ``--record`` is refused, so the record was written first on the working build of the same build inputs: ``signoff run signoff/rx_channel.toml -j 8 --record`` (SIGNOFF PASS, 29 checks), ``signoff/slowtime.toml`` (SIGNOFF PASS, 30) and ``signoff/slowtime_eco1.toml`` (SIGNOFF PASS, 31).
Commit 00b18ec holds that record.
The working build and this build gave the same ``final.def`` and ``final.v`` for the ECO (b035d443... and f59a97b3... by md5).

Frozen layouts
--------------

::

    md5sum -c eco/channel_enable/frozen.md5
    build/rx_channel/final.def: OK
    build/slowtime/final.def: OK

Both are the layouts of whole sign-off 3 (94c98851... and fa7fb337...), so release 1.1's top was rebuilt bit for bit before the ECO.

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``rx_channel``, release bars
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``slowtime`` (frozen top), release bars
     - SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults
   * - ``slowtime_eco1`` (ECO), release bars
     - SIGNOFF PASS: 32 passed; not applicable: rebuilt, faults
   * - floorplan check (placed, both levels; routed partition and ECO top)
     - PASS: partition 62.22% placed and 63.51% routed against 66%; no top wire inside a partition outline
   * - scan shift through the ECO's netlist
     - 2 passed; strip chains 1,387, 1,397 (nine new flops), 1,388 and 79 flops
   * - four-state (patched RTL and synthesis)
     - 4 passed
   * - frame tail sweep (patched RTL, receivers enabled)
     - worst 97 cycles over 2,560 trials each at 1, 2 and 16 peaks, limit 97
   * - trunk report (partition and ECO top)
     - PASS (0 misses)
   * - flat timing (partition and ECO top)
     - func slow +0.433 / +0.170, func fast +2.627 / +0.056, shift slow +1.911 / +0.170, shift fast +5.770 / +0.056 ns (setup / hold), no unconstrained endpoint
   * - routed netlists against the RTL
     - EQUIVALENT: partition in 7 s, ECO top against the patched RTL in 18 s
   * - hand-off checks (hand-off 5)
     - every check passed, and the ECO's abstract is the frozen top's byte for byte

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``rx_channel``
     - frozen top
     - ECO top
   * - setup, hold (ns)
     - +0.628, +0.090
     - +0.691, +0.080
     - +0.434, +0.057
   * - cells synthesized, routed
     - 19,926, 24,330
     - 11,967, 18,135
     - 11,973, 18,323
   * - utilization
     - 63.51%
     - n/a
     - n/a
   * - IR drop VDD, VSS
     - 0.088%, 0.065%
     - 0.312%, 0.285%
     - 0.313%, 0.285%
   * - power (workload)
     - 16.1 mW
     - 79.34 mW in all
     - 79.40 mW in all
   * - DRC, LVS
     - 0 markers (590 rules), pass
     - 0 markers, pass, ``rx_channel`` a black box
     - 0 markers, pass, ``rx_channel`` a black box
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - lines, branches
     - 95.2%, 90.9%
     - 96.8%, 93.6%
     - 96.9%, 93.7%
   * - die
     - 1236.00 x 1236.06 um
     - 6.938 mm2
     - 6.938 mm2
   * - ECO figures
     - n/a
     - n/a
     - 260 cells added, 72 removed, 0 moved, 0 resized, 688 nets rerouted; frozen table passing

The partition's mutant figure counts only its own bench here, since a release leaves extra benches out.
With the partition bench (``rx_channel_tb``) it catches 29 of 30 (record run of this session).
The ECO's bench gave 62,762 cycles for the workload's slowest frame with all four receivers and 62,753 with channel 3 left out; the record run on the working build gave 62,747 for the latter, within the record's 2%.

Not checked in this run
-----------------------

* The top's DRC and LVS take ``rx_channel`` as a black box, and metal density is not checked at either level.
* The ECO's incremental global route writes no congestion report.
* No CI rehearsal ran on this commit before the run. One ran afterwards from a clean clone of commit 0aba4bb (this commit plus documents and the run table) with an empty ``HOME``: ``ci: 29 passed, 0 failed`` in 711 s, the function steps running beside the flow.
