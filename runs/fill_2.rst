Fill 2: density margins of the trial layouts and the fill's timing at both grades
================================================================================

The trial layouts of run record Grade trial 1 left the merged top's global Metal2 density at 34.83% against the kit's 35% (M2.j), and the partition's Activ at 35.28%, 0.28 points over AFil.g.
We changed the fill so that both get a margin of at least half a point, and ran the fill's timing estimate at both grades.
All runs are on a copy of that trial build, with only the GDS stage redone (``make rx_channel-gds slowtime-gds`` with ``-o`` on both ``final.odb`` files and on ``build/grade1/grade1.tcl``).
The partition's ``routed.gds`` came out byte for byte as before, and the top's ``routed.gds`` was merged again with the new partition GDS.
``make`` on an empty build folder uses the same settings, since they are ``flow/*/fill.toml`` and ``scripts/fill/fill.py``.

Cause
-----

The partitions cover 88% of the top's die at 35.66% of Metal2, and the top's own area (strip, channels and band below the partitions, 834,026 um2) had only 28.4% with its fill, by a count of our own on the trial's ``final.gds``.
Much of the strip's free Metal2 lies in vertical gaps a few um wide between wires.
The fixed boxes of the fill (2 x 5 um and smaller, on a pattern that starts at each free polygon's corner) left many of these gaps empty, since a place that the pattern cannot use costs a whole pitch.
Of the 341,747 um2 in which a 2 um box fits at its rule distances, 140,104 um2 were filled.

In the partition, Activ fill can only stand in the SRAM halos.
The kit's fill cells carry their own tap Activ and a GatPoly bar, with NWell from 1.75 um up, so AFil.c (1.1 um to GatPoly) and AFil.d (1.0 um to NWell) leave no room for Activ fill inside a row.
A halo strip between its keep-outs takes one row of 5 um boxes and a gap too narrow for a second row, and the fixed boxes filled 24,360 um2 of the 34,630 um2 where a box may stand (70%).

Fix
---

``scripts/fill/fill.py`` gains a first pass that sizes boxes to the free area, set per layer with ``fit`` (smallest and largest side) and ``fit_direction``.
From the lowest free point each box starts at the smallest size and grows first along the fit direction, then across it, up to the largest size.
Where a free run is longer than one box, it is shared out evenly if that covers more than boxes of the largest size would, so a halo strip too narrow for two rows of 5 um boxes takes two even rows.
Each box keeps the layer's space from every other, and the fixed boxes then fill what is left.
The pass runs in windows of 24 to 26 um, each of which sees the boxes of its neighbours, which keeps the top's fill to 51 s.

The pass is on for Activ at both levels (1.0 to 5.0 um) and for Metal2 at the top (2.0 to 5.0 um, vertical).
The partition's metal fill is unchanged.

.. list-table:: Fill drawn, from the fill script's reports
   :header-rows: 1

   * - Level, layer
     - Boxes before
     - Fill before (um2)
     - Boxes after
     - Fill after (um2)
   * - ``rx_channel``, Activ
     - 2,827
     - 24,360.0
     - 2,329
     - 28,626.5
   * - ``slowtime``, Activ
     - 8,741
     - 28,848.0
     - 4,905
     - 35,195.1
   * - ``slowtime``, Metal2
     - 18,487
     - 140,104.0
     - 18,129
     - 211,612.9

Density
-------

The figures before are those of the trial's whole sign-off runs (the kit's density deck inside sign-off's drc).
The figures after come from ``signoff run signoff/rx_channel_140.toml --only drc,lvs`` for the partition and from ``signoff run signoff/slowtime_140.toml --only drc`` for the top, whose figures the kit's density deck, run directly on the top's ``final.gds`` with four threads, gave as well.
The windows are those of ``scripts/fill/density_windows.py`` (800 um windows on a 400 um grid) on the new GDS.
The margin is the distance to the nearer global limit.

.. list-table:: Partition ``rx_channel`` (1,529,921 um2)
   :header-rows: 1

   * - Layer
     - Kit's limits, global and window (%)
     - Before (%)
     - After (%)
     - Window min, max (%)
     - Margin (points)
   * - Activ
     - 35 to 55, 25 to 65
     - 35.28
     - 35.55
     - 35.10, 36.35
     - 0.55
   * - GatPoly
     - 15 minimum
     - 23.03
     - 23.03
     - 20.49, 23.55
     - 8.03
   * - Metal1
     - 35 to 60, 25 to 75
     - 41.60
     - 41.60
     - 39.63, 41.66
     - 6.60
   * - Metal2
     - 35 to 60, 25 to 75
     - 35.66
     - 35.66
     - 31.41, 38.58
     - 0.66
   * - Metal3
     - 35 to 60, 25 to 75
     - 36.66
     - 36.66
     - 32.69, 40.69
     - 1.66
   * - Metal4
     - 35 to 60, 25 to 75
     - 42.36
     - 42.36
     - 37.88, 47.01
     - 7.36
   * - Metal5
     - 35 to 60, 25 to 75
     - 44.82
     - 44.82
     - 42.86, 49.55
     - 9.82
   * - TopMetal1
     - 25 to 70
     - 35.19
     - 35.19
     - 34.69, 35.82
     - 10.19
   * - TopMetal2
     - 25 to 70
     - 26.60
     - 26.60
     - 26.61, 27.57
     - 1.60

.. list-table:: Merged top ``slowtime`` (6,945,107 um2)
   :header-rows: 1

   * - Layer
     - Before (%)
     - After (%)
     - Window min, max (%)
     - Margin (points)
   * - Activ
     - 35.50
     - 35.83
     - 35.03, 37.07
     - 0.83
   * - GatPoly
     - 22.64
     - 22.64
     - 20.30, 23.77
     - 7.64
   * - Metal1
     - 41.49
     - 41.49
     - 39.30, 42.71
     - 6.49
   * - Metal2
     - 34.83
     - 35.86
     - 31.44, 40.46
     - 0.86
   * - Metal3
     - 35.82
     - 35.82
     - 32.32, 41.69
     - 0.82
   * - Metal4
     - 41.62
     - 41.62
     - 37.54, 48.43
     - 6.62
   * - Metal5
     - 43.58
     - 43.58
     - 40.31, 49.64
     - 8.58
   * - TopMetal1
     - 34.93
     - 34.93
     - 34.29, 36.46
     - 9.93
   * - TopMetal2
     - 60.74
     - 60.74
     - 57.89, 64.10
     - 9.26

Every margin is now at least half a point.
The partition's Activ stays nearest its limit, at 0.55 points.
Its fill now covers 83% of the area where an Activ box may stand, and no free piece there is left that takes a 1 um box (AFil.a1), so the rest is the space between boxes and slivers.
More Activ would need wider halos or filler cells with more Activ, which is a floorplan change (run record Fill 1, Density).
The top's Metal3 (0.82 points) and the partition's Metal2 (0.66 points) were not raised.

The partition's sign-off run passed both checks (``PASS drc 3 of 3 items passed, 931 s`` and ``PASS lvs 10 of 10 items passed, 643 s``), with the main deck, the extra rules and the density rules.
``signoff run signoff/slowtime_140.toml --only drc -j 4`` on the top, with the partition a black box on the strength of that run, ran the main deck, the extra rules and the density rules (``ran 862 KLayout rules, density``) with no marker, and its density figures are those above.
Its one failed item was ``pending/rule/M2.j: nothing fails under the pending row slowtime_140:drc:rule/M2.j: remove the row``, so the rows of both grades for M2.j are taken out of ``signoff/pending``.
The 125 MHz configuration reads the same GDS with the same decks and was not run.
Run again with the rows out, the top's drc passed: ``PASS drc 3 of 3 items passed, 2048 s``.

Fill timing
-----------

``make fill-timing`` on the same build ran both grades in 39 s with two threads (``scripts/fill/fill_timing_summary.py``):

::

    grade 140
    level       corner           period    setup  w/ fill     hold  w/ fill
    rx_channel  slow_1p08V_125C    7.14  -0.0154  -0.0703  +0.2434  +0.2548
    rx_channel  fast_1p32V_m40C    7.14  +0.5860  +0.5740  +0.0969  +0.1012
    slowtime    slow_1p08V_125C    7.14  +0.2296  +0.2179  +0.2550  +0.2462
    slowtime    fast_1p32V_m40C    7.14  +1.9051  +1.8956  +0.0779  +0.0782
    FAIL: rx_channel slow_1p08V_125C: setup -0.0703 ns with fill
    fill timing, grade 140: FAIL

    grade 125
    level       corner           period    setup  w/ fill     hold  w/ fill
    rx_channel  slow_1p08V_125C       8  +0.8446  +0.7897  +0.2434  +0.2548
    rx_channel  fast_1p32V_m40C       8  +1.4460  +1.4340  +0.0969  +0.1012
    slowtime    slow_1p08V_125C       8  +1.0896  +1.0779  +0.2550  +0.2462
    slowtime    fast_1p32V_m40C       8  +2.7651  +2.7556  +0.0779  +0.0782
    fill timing, grade 125: PASS

The fill added 17.26 pF to the partition's nets at the slow corner, as before, since its metal fill did not change, and 18.22 pF to the top's, against 16.17 pF with the trial's fill.
The partition's worst setup path with fill at 7.14 ns is the FFT path from ``u_store.read_bank_q2[0]`` to ``u_fft.sum_c_q[1][16]`` (+0.020 ns in sign-off, run record Grade trial 1), so the estimate at 7.14 ns stays negative in the partition until the FFT's select stage is in.
Without fill the worst is ``scan_in[0]`` (-0.0154 ns, listed in ``signoff/pending``).
At the top the worst setup path with fill is ``det_ready`` to ``u_record_buffer.u_dma.entry_data[3][15]`` at both fills.

.. list-table:: The top's worst slack with fill (ns), the trial's fill against the new
   :header-rows: 1

   * - Grade, corner
     - Setup, trial's fill
     - Setup, new fill
     - Hold, trial's fill
     - Hold, new fill
   * - 140, slow
     - +0.2191
     - +0.2179
     - +0.2457
     - +0.2462
   * - 140, fast
     - +1.8964
     - +1.8956
     - +0.0781
     - +0.0782
   * - 125, slow
     - +1.0791
     - +1.0779
     - +0.2457
     - +0.2462
   * - 125, fast
     - +2.7564
     - +2.7556
     - +0.0781
     - +0.0782

The added Metal2 fill costs the top about 1 ps of setup slack.
The trial's figures at 140 MHz were timed by hand with the same scripts on the trial's own extraction with fill, and those at 125 MHz are its ``make fill-timing`` summary.

Checks seen to fail
-------------------

* The fill script stops on settings outside the kit's rules: with ``fit = [1.5, 5.0]`` for the top's Metal2 it printed ``fill: Metal2: fit 1.5 to 5.0 is outside MFil_a1 and MFil_a2``, and with ``fit_direction = "upright"`` it printed ``fill: Metal2: fit_direction upright is neither horizontal nor vertical``, each with exit 1.
* The fill timing check failed on runs timed at the wrong period and on missing or cut results, as the checks note gives under Fill timing, and on the trial layouts at 7.14 ns (above).
* Run again after the last change of the script, the fill wrote the same bytes at both levels (SHA-256 ``0f5c3cd459bd...`` for the partition, ``81b4939448df...`` for the top).

Run times and CI
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``rx_channel``
     - ``slowtime``
   * - Fill, four workers, before (trial) and after (s)
     - 33, 31
     - 37, 51
   * - Kit's density deck (s)
     - 325 (inside sign-off's drc)
     - 882 inside sign-off's drc, 463 alone with four threads
   * - Sign-off drc (s)
     - 931
     - 2,385

CI draws the fill of both levels in its ``filled_gds`` step, which now takes about 15 s longer at the top.
CI runs neither the density deck nor the fill timing estimate.

Not run
-------

* The top's LVS on the new GDS, the 125 MHz configurations' drc, whole sign-off runs and flat timing with fill.
* The path classes (``make path-classes``) on the new fill's extraction.
* Fill on the second step's layouts of the grade, which will have other free areas.
