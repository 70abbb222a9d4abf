Grade base 1 (release 2.0 candidate)
====================================

We laid out both levels of release 2.0 from the grade's RTL, constraints and flow at 7.14 ns, and ran the sign-off command whole on them with ``--record`` for all four configurations, one run at a time and in the order ``rx_channel_140``, ``slowtime_140``, ``rx_channel``, ``slowtime``.
The layouts come from commit 6d57660 (``make layouts``, 12 threads), and every later commit of this step leaves the flow's inputs as they were, so ``make`` finds them up to date.
The RTL holds the partition's register removals, CLEAN stage and FFT read register, the peak spacing of run record Peak spacing 1, and the top's ``det_ready`` select, distributed reset and scan retiming flops (run record Grade top 1).
The top keeps release 1.3's port cells and pin wiring (run record Port cells 1).

Sign-off
--------

.. list-table:: Whole sign-off runs with ``--record`` (slow corner slack, ns)
   :header-rows: 1

   * - configuration
     - verdict
     - setup
     - hold
     - run time
   * - ``rx_channel_140``
     - SIGNOFF PASS, 30 checks
     - +0.174
     - +0.113
     - 12.7 min
   * - ``slowtime_140``
     - SIGNOFF PASS, 31 checks, ``levels`` included
     - +0.268
     - +0.088
     - 39.4 min
   * - ``rx_channel``
     - SIGNOFF PASS, 30 checks
     - +1.034
     - +0.113
     - 12.8 min
   * - ``slowtime``
     - SIGNOFF PASS, 31 checks, ``levels`` included
     - +1.128
     - +0.088
     - 37.0 min

``signoff/pending`` held no row during these runs, and their figures are the rows of ``runs/signoff.csv``.
The partition has 25,131 cells (20,082 synthesized, 2,813 flops) at 64.74% routed utilization, the top 18,875 (12,047 synthesized).
Lines and branches are 95.3% and 90.9% in the partition and 96.96% and 93.85% at the top; mutants 28 of 30 and 20 of 20 in the partition, 28 of 30 and 19 of 20 at the top.
Power on the workload is 18.56 mW a partition and 91.30 mW in all at 140 MHz, and 16.57 mW and 81.52 mW at 125 MHz, and the static IR drop is 0.07% in the partition and 0.35% at the top.
DRC (the kit's density rules on) and LVS are clean at both levels.

Paths of the grade's plan
-------------------------

``make path-classes PATH_STAGE=final`` on the flow's extraction, slow corner, 7.14 ns:

.. list-table::
   :header-rows: 1

   * - class
     - slack
     - grade trial 1
   * - store read (banks clocked early)
     - +0.349
     - +0.135
   * - bank inputs, against the macro's setup
     - +0.686
     - +0.831
   * - FFT bank select to the FFT read register
     - +0.930
     - 
   * - FFT read register to the butterfly
     - +1.660
     - +0.020 (select to butterfly)
   * - FFT, worst
     - +0.365
     - 
   * - CLEAN
     - +0.172
     - +0.095
   * - top core reset recovery
     - +1.907
     - +0.837
   * - recovery inside a region of the top
     - +1.016
     - 
   * - skid buffer to divider (GRADE-1)
     - +0.867
     - +0.740
   * - combiner
     - +0.672
     - +0.432
   * - ``det_ready``
     - +0.268
     - +0.231
   * - record SRAM read
     - +0.835
     - +0.861

The skid-to-divider path keeps more than 0.2 ns with the fill estimate, so the skid buffer's head register and saturation bit were not made, and neither was the combiner's array read from the divider's last-but-one tag.

Fill, density and current
-------------------------

``make fill-timing-140`` (grounded fill added to sign-off's extraction): partition +0.172 to +0.148 ns, top +0.267 to +0.208 ns at the slow corner, hold within 0.03 ns.
``make fill-timing-125``: partition +1.032 to +1.008 ns, top +1.127 to +1.068 ns.

.. list-table:: Global density from sign-off's drc runs (kit limits 35 to 60%, Activ 35 to 55%)
   :header-rows: 1

   * - layer
     - partition
     - merged top
   * - Activ
     - 35.58%
     - 35.86%
   * - Metal1
     - 41.64%
     - 41.54%
   * - Metal2
     - 35.62%
     - 35.83%
   * - Metal3
     - 36.14%
     - 35.38%
   * - Metal4
     - 42.56%
     - 41.86%
   * - Metal5
     - 44.85%
     - 43.73%

The margins that the grade asked for are 0.58 points of Activ in the partition and 0.83 points of Metal2 on the merged top.
The merged top's Metal3 has 0.38 points: its fill is still the fixed pattern, and the fitted boxes that raised Metal2 (run record Fill 2) were not given to Metal3.
``make check-current-density`` on the 140 MHz IR runs: worst 0.139 of the limit in the partition and 0.319 at the top, both on Metal1 rail stubs.

Project checks
--------------

Floorplan (routed utilization, keep-outs, pins, chains through the retiming flops), spares, scan shift, four-state, frame tail sweep (worst 95 cycles), trunk report, current density and the routed netlists' equivalence pass on these layouts.
Flat timing (`make check-flat`) passes at both grades in both modes at both corners: func setup +0.172 ns at 140 MHz and +1.032 ns at 125 MHz, hold +0.088 ns, shift +2.320 ns and +3.180 ns.
``make port-delays`` fails on two pins, both listed in ``signoff/pending``:

.. code-block:: text

   pins              worst top delay  budget  margin  worst pin
   north inputs                4.371     3.6  -0.771  u_channel0/cfg_floor_min[10]
   scan_in                     3.413     3.0  -0.413  u_channel3/scan_in[3]

The first is one strip register, ``u_strip0.cfg_floor_min[10]``, that the placer put 1.25 mm east of its partition pin near the register file, behind six repair buffers.
The second is the strip wire from the retiming flops at the scan pins to the east partition, which the scan budget of run record Grade top 1 (its measured 2.61 ns plus 0.4 ns) did not cover on this layout.
The port delay summary had read the test pins' 5.9 ns for ``scan_in`` since the scan budgets were split, so it would have passed that miss; it now reads the ``scan_in`` line.
Both pins meet their paths in sign-off at each level and in flat timing, so the misses are of the budget contract, not of timing.

Not run
-------

``make handoff`` wrote the views of both grades from these layouts (43 files), ``make check-handoff`` passed at both grades, both modes and every corner (inputs within 0.0008 ns of the routed block), and ``make check-handoff-lef`` found the layout's own abstract equal to release 1.3's byte for byte, with 0 of 346 pins carrying other antenna figures.

No release run was made.
The partition's configurations were not given the saturation run (``make check-saturation`` passed in CI on the same RTL).
