rx_channel area 6: register removals measured at 7.14 ns
=======================================================

The 140 MHz grade adds register stages to a partition whose outline cannot change, so we measured what the register removals of rx_channel area 5 still save with today's synthesis.
Changes 1 to 5, 7 and 8 of that record were made again on a trial copy of ``rtl/`` and ``model/gen_roms.py`` (``runs/rx_channel_area_6.patch``, which applies to the folded RTL of this step), each as a change of its own, and the partition was synthesized and laid out at full size at 7.14 ns after each one.
Change 6 was left out, because it alters the FFT's read order and needs a review of the specification first.
The trial copy is not part of ``rtl/``: the second step of the grade takes the changes in with the grade's own RTL changes.

Cause
-----

Since release 1.1 synthesis lets constant and equal registers go (rx_channel area 4), so most of the old savings were already taken.
Only 48 of the flops that area 5 listed were still in the netlist (change 6's 64 aside), and the constant kernel bits of change 1 had already gone with the logic behind them.

Results
-------

Flops and synthesized area come from each step's synthesis figures, routed cells from ``scripts/area_breakdown.py`` and utilization from ``scripts/check_floorplan.py --routed`` on that step's layout.
Setup and hold are the route stage's slow-corner figures.
The flow is the one of commit 14e3a1e (banks 0.9 to 1.1 ns early, the port budgets of release 1.4).

.. list-table::
   :header-rows: 1

   * - Step, cumulative
     - Flops
     - Synthesized um2
     - Routed cells um2
     - Utilization
     - Setup, hold (ns)
   * - folded RTL
     - 2,649
     - 297,576
     - 383,883
     - 64.43%
     - +0.099, +0.276
   * - 1 kernel bits and correction
     - 2,641
     - 297,224
     - 381,860
     - 64.29%
     - +0.146, +0.190
   * - 2 ingress write copy
     - 2,640
     - 292,896
     - 380,619
     - 64.21%
     - -0.008, +0.323
   * - 3 magnitude bit 16
     - 2,633
     - 296,714
     - 382,984
     - 64.37%
     - -0.002, +0.294
   * - 4 FFT widths
     - 2,630
     - 293,078
     - 378,386
     - 64.07%
     - +0.158, +0.252
   * - 5 address range bins
     - 2,618
     - 296,233
     - 383,557
     - 64.41%
     - +0.257, +0.310
   * - 7 output floor copy
     - 2,601
     - 294,074
     - 377,678
     - 64.02%
     - +0.010, +0.243
   * - 8 kernel select
     - 2,601
     - 288,227
     - 370,845
     - 63.57%
     - +0.229, +0.215

With all seven the partition routes at 63.57%, 13,038 um2 of cells less than the folded RTL (about 3,100 um2 of flops, 6,700 um2 of logic and 1,600 um2 of repair buffers), and 37,073 um2 remain to the specification's 66%.
A single step moves the area by a few thousand um2 either way, because synthesis misses its own 7.14 ns estimate by 1.4 to 1.8 ns and timing repair then settles differently for each netlist.
Only change 8 saves clearly more than that noise, so the budget uses the figure with all seven.
The routes after changes 2 and 3 missed setup by 8 and 2 ps, and those intermediate states are not kept.

Verification on the trial copy
------------------------------

* Ten bench runs at 8.0 and at 7.14 ns, release 1.4's bench built as release 1.4's build did: every run passes on the folded RTL and after each change, with ``FIGURE frame_cycles 62761`` and a bench tail of 92 cycles, except the ``overflow`` run at 7.14 ns, which failed on the folded RTL as well. That run assumed 8 ns between host and core cycles, which the bench of this step derives from the period.
* The new assertions (first floor bucket, kernel values, floor held while the FIFO holds records) each fired once on a fault aimed at it, and a one-LSB error in change 8's select failed the bench.
  A floor that changes between records escapes the floor assertion, because the FIFO empties between records, and only the bench's values catch it.
* ``model/gen_roms.py`` refuses twiddle and kernel tables that break the new widths, seen failing once on a bad table.
* The synthesized netlist with all seven is equivalent to the trial RTL (``make equiv-rx_channel``).

Not run on the trial copy: sign-off's checks, gate-level simulation, coverage and mutants, four-state simulation and the top.
