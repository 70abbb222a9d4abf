Grade base 2 (release 2.0 candidate, trunk rule to the last buffer level)
=========================================================================

We laid out both levels again with the clock stage and route stage of run record Trunk report 4 and ran the sign-off command whole on them with ``--record`` for all four configurations, one run at a time.
The RTL, constraints and floorplans are those of run record Grade base 1.
The layouts come from ``make layouts`` with 12 threads at commit 0725bec; a second checkout rebuilt the partition from synthesis to its views byte for byte.
The top keeps its clock gates whole, while the partition has the gate clones of run record Trunk report 4.

Sign-off
--------

.. list-table:: Whole sign-off runs with ``--record`` (worst slack over the corners, ns)
   :header-rows: 1

   * - configuration
     - verdict
     - setup
     - hold
     - Grade base 1
     - run time
   * - ``rx_channel_140``
     - SIGNOFF PASS, 30 checks
     - +0.236
     - +0.095
     - +0.174, +0.113
     - 18.7 min
   * - ``rx_channel``
     - SIGNOFF PASS, 30 checks
     - +1.096
     - +0.095
     - +1.034, +0.113
     - 18.8 min
   * - ``slowtime``
     - SIGNOFF PASS, 31 checks, ``levels`` included
     - +1.408
     - +0.073
     - +1.128, +0.088
     - 32.0 min
   * - ``slowtime_140``
     - SIGNOFF PASS, 31 checks, ``levels`` included
     - +0.548
     - +0.073
     - +0.268, +0.088
     - 36.5 min

``signoff/pending`` held only the ``port_delays`` row of Grade base 1, which the command does not read, during these runs.

A first top of this flow had 19 clones of the combiner's entry gates.
It passed both top configurations (``slowtime`` +0.992 ns, ``slowtime_140`` +0.132 ns, hold +0.075 ns), but its routed equivalence check ended undecided, and its ``det_ready`` path had lost 0.14 ns, because the landings moved the cloned gates after the tree's balance and their registers raised the mean arrival that the top's input budgets count from.
Its first ``slowtime_140`` run also counted each partition with the 16.66 mW of the 125 MHz run in ``build/signoff/rx_channel`` (84.51 mW in all), since the top's configuration named no report for the partition; each top configuration now names the partition run of its own grade.
Those runs are superseded, and the table and ``runs/signoff.csv`` hold the runs of the top without clones.

The partition's worst path at 140 MHz is the store read (bank 0's ``A_DOUT[49]`` into its capture register), +0.236 ns, and CLEAN follows at +0.314 ns in the flow's extraction.
The top's worst path at 140 MHz is the combiner's divider tag into its scan sum, +0.548 ns, then ``det_ready`` into the DMA's output register, +0.581 ns (+0.268 ns in Grade base 1).

The partition has 24,522 cells (20,082 synthesized, 2,813 flops) at 64.59% routed utilization, the top 19,332 (12,032 synthesized).
Lines and branches are 95.3% and 90.9% in the partition and 96.96% and 93.85% at the top; mutants 28 of 30 and 20 of 20 in the partition, 28 of 30 and 19 of 20 at the top.
Power on the workload is 18.66 mW a partition at 140 MHz and 16.66 mW at 125 MHz, 92.75 mW and 82.82 mW in all; the static IR drop is 0.09% in the partition and 0.31% at the top.
DRC (the kit's density rules on) and LVS are clean at both levels.

Flat timing
-----------

``make check-flat`` on the sign-off extractions of both levels, the platform's cell Liberty (revision 0.1.3):

.. list-table::
   :header-rows: 1

   * - grade, mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - 140, func
     - +0.236
     - +1.885
     - +0.241
     - +0.073
   * - 140, shift
     - +2.171
     - +5.336
     - +0.241
     - +0.073
   * - 125, func
     - +1.096
     - +2.745
     - +0.241
     - +0.073
   * - 125, shift
     - +3.031
     - +6.196
     - +0.241
     - +0.073

``make check-flat-kit``, the same sessions on the kit's own cell Liberty (revision 0.1.4):

.. list-table::
   :header-rows: 1

   * - grade, mode
     - setup slow
     - setup fast
     - hold slow
     - hold fast
   * - 140, func
     - -0.100 (TNS -0.425)
     - +1.876
     - +0.169
     - +0.063
   * - 140, shift
     - +2.046
     - +5.269
     - +0.169
     - +0.064
   * - 125, func
     - +0.760
     - +2.736
     - +0.169
     - +0.063
   * - 125, shift
     - +2.906
     - +6.129
     - +0.169
     - +0.064

At 140 MHz, func, slow corner, the kit's revision fails on two paths inside each of the four partitions::

    -0.100 u_channelN/u_clean.g_lane[0].u_lane.new_cell[17] -> magnitude[15]
    -0.005 u_channelN/u_fft.twiddle_difference[0][2] -> product_i[0][31]

On revision 0.1.3 the CLEAN path has +0.314 ns in the flow's extraction and lies above the partition's worst sign-off path (+0.236 ns), so the kit's revision takes 0.34 to 0.41 ns off it; the FFT product path has +0.344 ns in the flow's extraction.
The delay tables of the cells on these paths are the same in both revisions, and the difference is the input pin capacitance range of revision 0.1.4, whose top loads late arrivals (run record Cell Liberty revision 2).
The miss stands in ``signoff/pending`` as ``flat_timing_kit_140``. Hold passes on both revisions, +0.063 ns at the fast corner on the kit's.
The top's own paths pass on both revisions: the session of the top alone, with the partition's timing views, reads +0.309 ns on the kit's.

Fill, density and current
-------------------------

``make fill-timing-140``: partition +0.236 to +0.246 ns, top +0.548 to +0.385 ns at the slow corner, hold within 0.001 ns.
``make fill-timing-125``: partition +1.096 to +1.106 ns, top +1.408 to +1.245 ns; hold within 0.003 ns.

.. list-table:: Global density from the drc runs of ``rx_channel_140`` and ``slowtime_140`` (kit limits 35 to 60%, Activ 35 to 55%)
   :header-rows: 1

   * - layer
     - partition
     - merged top
   * - Activ
     - 35.60%
     - 35.89%
   * - Metal1
     - 41.79%
     - 41.69%
   * - Metal2
     - 35.90%
     - 36.05%
   * - Metal3
     - 36.22%
     - 35.40%
   * - Metal4
     - 42.59%
     - 41.85%
   * - Metal5
     - 44.92%
     - 43.68%

``make check-current-density`` on the 140 MHz IR runs: worst 0.140 of the limit in the partition and 0.290 at the top, both on Metal1 rail stubs.

Project checks
--------------

Trunk report, floorplan (routed utilization, keep-outs, pins, chains through the retiming flops), spares, scan shift, four-state, frame tail sweep (worst 95 cycles), saturation at both periods and the routed netlists' equivalence (partition in 54 s, top in 14 s) pass on these layouts.
``make port-delays`` fails on four pins, which stand in ``signoff/pending``:

.. code-block:: text

   pins              worst top delay  budget  margin  worst pin
   north inputs                2.325     3.6   1.275  u_channel3/seq_code[0]
   scan_in                     3.213     3.0  -0.213  u_channel3/scan_in[0]
   MISS u_channel3/scan_in[0] 3.213 over the scan_in budget of 3.0 ns
   MISS u_channel3/scan_in[2] 3.150 over the scan_in budget of 3.0 ns
   MISS u_channel3/scan_in[1] 3.094 over the scan_in budget of 3.0 ns
   MISS u_channel3/scan_in[3] 3.090 over the scan_in budget of 3.0 ns

The north input of Grade base 1 (``cfg_floor_min[10]``, 4.371 ns) now meets its budget.
The ``scan_in`` pins of ``u_channel3`` lie farthest along the strip from the retiming flops at the top's scan pins.

CI
--

``.ci/run`` from a clean clone of the commit that lists these misses, with an empty HOME: 36 passed, 0 failed, in 16 min 17 s.
Its layouts equal those of this record byte for byte (final DEFs of both levels), and the listed steps ``port_delays`` and ``flat_timing_kit_140`` passed on exactly the listed figures.

Hand-off
--------

``make handoff`` wrote the views of both grades from this build, ``make check-handoff`` passed at both grades, both modes and every corner (inputs within 0.0008 ns of the routed block), and ``make check-handoff-lef`` found the layout's own abstract equal to release 1.3's byte for byte, with 0 of 346 pins carrying other antenna figures.

Not run
-------

No release run was made.
