Whole sign-off 3 (release 1.1)
==============================

``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 2b0e9b1 with an empty build folder and an empty ``HOME``, in 35.8 minutes (exit 0), then ``make handoff`` and ``make check-handoff`` on the same build (18 s and 21 s, both exit 0).

Record first
------------

The release bars compare the figures with ``runs/signoff.csv``, and a run with both ``--release`` and ``--record`` is refused, so the record was written first on the working build of the same build inputs.
``signoff run signoff/rx_channel.toml -j 8 --record`` gave SIGNOFF PASS (29 checks) and ``signoff run signoff/slowtime.toml -j 8 --record`` SIGNOFF PASS (30 checks, its DRC with the kit's extra rules, 1831 s), and commit 2b0e9b1 adds their record.
The top's record was written three times on that build. The first run was stopped when the input buffers moved to the pins. The second passed sign-off, but the trunk report then failed on its layout (a delay net of strip tap 0 with 1.08 um of Metal3 pin access, over its 1.0 um), so the clock stage now lets a delay cell move up to six rows instead of three to land on its load (runs/handoff_4.rst), and the third run recorded the layout of this release.
The partition's ``final.def`` was the same in every build (94c98851...), and the top's ``final.def`` of the record run and of this run are the same (fa7fb337...).

Result
------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``rx_channel``, release bars
     - SIGNOFF PASS: 30 passed; not applicable: frozen, rebuilt, levels, faults
   * - ``slowtime``, release bars
     - SIGNOFF PASS: 31 passed; not applicable: frozen, rebuilt, faults
   * - floorplan check (placed, both levels; routed, both levels)
     - PASS: partition 62.22% placed and 63.51% routed against 66%; no top wire inside a partition outline; farthest cell on a top input 112.0 um from its pin, allowed 200 um
   * - scan shift
     - 2 passed
   * - four-state
     - 4 passed
   * - frame tail sweep
     - worst 97 cycles, limit 97
   * - trunk report
     - PASS (0 misses) at both levels
   * - flat timing
     - PASS in both modes at slow and fast
   * - routed netlists against the RTL
     - EQUIVALENT at both levels
   * - hand-off checks
     - every check passed (runs/handoff_4.rst)

Figures::

    rx_channel: setup_slack_ns=0.62751 hold_slack_ns=0.090182 cell_area_um2=3.6992e+05 power_mw=16.099
                utilisation_pct=63.51 synth_cells=19926 placed_cells=24330 ir VDD 0.09% VSS 0.06% drc_violations=0
    slowtime:   setup_slack_ns=0.69075 hold_slack_ns=0.080249 cell_area_um2=4.0458e+05 power_mw=79.342
                die_area_um2=6.9382e+06 synth_cells=11967 placed_cells=18135 ir VDD 0.31% VSS 0.28% drc_violations=0

Flat timing, setup / hold (ns): func slow +0.627 / +0.245, func fast +2.629 / +0.080, shift slow +2.438 / +0.245, shift fast +5.947 / +0.080.

.. list-table:: Release 1.0 against release 1.1
   :header-rows: 1

   * - figure
     - whole sign-off 2 (1.0)
     - whole sign-off 3 (1.1)
   * - partition setup / hold (ns)
     - +0.466 / +0.114
     - +0.628 / +0.090
   * - top setup / hold (ns)
     - +0.190 / +0.075
     - +0.691 / +0.080
   * - partition utilization
     - 66.91%
     - 63.51%
   * - routed cells, partition and top
     - 29,240 and 18,874
     - 24,330 and 18,135
   * - power, partition and in all (mW)
     - 17.4 and 84.9
     - 16.1 and 79.3
   * - IR drop VDD / VSS, both levels added
     - 0.38% / 0.36%
     - 0.40% / 0.35%

The partition's gain comes from synthesis (runs/rx_channel_area_4.rst) with the RTL unchanged. We did not trace which of the top's changes (new partition views, clock root and input buffers at the pins) gave its setup gain.

What stands
-----------

* ``signoff/pending`` is empty.
* The release bars leave out the kit's extra DRC rules on a block of over 10,000 cells. The record runs ran them on the same layouts and passed.
* The top's DRC and LVS take ``rx_channel`` as a black box, and neither level checks metal density (Integration notes, DRC and LVS).

CI rehearsal
------------

``.ci/run`` on a clean clone of commit 07ff7c5 with an empty ``HOME`` gave ``ci: 23 passed, 0 failed`` in 33.5 minutes at the default of four jobs, of which the function runs took 13.2 minutes and the frame tail sweep about 8.
