Grade trial 1: both levels laid out at 7.14 ns
==============================================

The 140 MHz grade closes the block at 7.14 ns at the slow corner on a new base.
Before the grade's RTL changes, we synthesized and laid out both levels at full size from the folded RTL of release 1.4 with the flow closing at 7.14 ns, with scan, clock gates, both derates and the 0.24 ns uncertainty, to measure every class of path that the plan names and to find any other.
The layouts were taken through detailed routing and GDS, and sign-off's parasitics, slack, electrical and clock checks were run on them against both grades' limits.

The layouts of this record come from the flow of commit deaf534, built on an empty build folder by the steps under Commands, with three flow changes of this step in:

* the partition's banks hang on the clock root, 1.01 and 1.06 ns ahead of the registers' mean arrival (plan: 0.9 to 1.1 ns); a level buffer's branch had given 0.73 ns
* the partition's port budgets are derived from the top's delays (specification, Partition port budgets), and its scan chains start and end on the flops nearest their north scan pins
* the top is placed routability-driven

How the budgets and the top's placement got there
--------------------------------------------------

The first layouts (partition budgets of release 1.4) closed both levels, and flat timing showed that the top took more than the partition's budgets on three pin groups: up to 4.16 ns to the ``rfft_*`` inputs and 4.03 ns from ``rfft_ready`` against 3.6 ns, and 5.40 and 5.32 ns on the scan pins against 5.0 ns.
The north pins took only 2.94 ns in and 3.36 ns out against 5.0 ns.
We set the budgets to those delays plus about 0.3 ns, and the scan path from ``scan_in[0]`` into a chain head in the FFT region then missed by 0.217 ns after the clock tree, so the chains now end beside their pins.
On the second layouts the top's delay to the ``rfft_*`` inputs had grown to 4.59 ns, 0.09 ns over the new budget, behind a 0.85 ns hold delay cell that the top's hold repair put on ``rfft0_q[8]``.
We set the budgets again, about 0.4 ns over the second layouts' delays.
The third top then stopped after global routing with 15 gcells over capacity, all in one column of the strip at x = 2268 um, where a TopMetal1 strap's via stacks cross the combiner array's nets on their way to its read multiplexer.
Routability-driven placement spread those cells, and the top routed with none over and 0.20 ns more setup slack at route.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, ns)
     - ``rx_channel``
     - ``slowtime``
   * - synthesis
     - 20,628 cells, 2,649 flops, 297,887 um2, estimate -1.586
     - 12,383 cells, 283,900 um2, estimate -2.144
   * - placement, ideal clocks, before and after setup repair
     - -0.874, -0.721 (banks without their lead)
     - 0.000, +0.856
   * - clock tree, setup and hold
     - +0.039, +0.030
     - +0.513, +0.039
   * - global route, setup and hold, gcells over capacity
     - +0.064, +0.025, 0
     - +0.507, +0.047, 0
   * - detailed route, setup, hold (slow, fast)
     - -0.014, +0.241, +0.090
     - +0.231, +0.255, +0.056
   * - routed utilization
     - 64.49% (384,861 um2 of cells)
     - not a limit at the top
   * - router DRC markers
     - 0
     - 0

Sign-off against both grades
----------------------------

``signoff run signoff/CONFIG.toml --only parasitics,slack,electrical,clocks -j 3`` on the same layouts (build/signoff/CONFIG):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Verdict of the four checks
   * - ``rx_channel_140``
     - -0.015
     - +0.097
     - slack fails on ``scan_in[0]`` only; parasitics, electrical and clocks pass
   * - ``slowtime_140``
     - +0.230
     - +0.078
     - pass
   * - ``rx_channel`` (125 MHz)
     - +0.845
     - +0.097
     - pass
   * - ``slowtime`` (125 MHz)
     - +1.090
     - +0.078
     - pass

Flat timing (``make check-flat``) gives +0.880 ns setup and +0.078 ns hold at 125 MHz and +0.020 ns and +0.078 ns at 140 MHz, both modes at both corners passing, with the worst boundary crossing at +0.564 ns (``scan_in[9]`` into ``u_channel2``).
``signoff run --early`` on both placed DEFs with the 140 MHz configurations passes (constrained, sdc, exceptions).
The grounded-fill estimate (``make fill-timing`` for the 125 MHz figures, ``make path-classes`` on its SPEF for 7.14 ns) takes the partition to -0.070 ns (FFT) and the top to +0.190 ns at 7.14 ns, and leaves +0.790 and +1.079 ns at 8.0 ns.

Paths by class
--------------

``make path-classes`` gives the worst path of each class at the slow corner: on the placed database before setup repair (ideal clocks, estimated wires, so the banks have no lead), and on the final database with sign-off's extraction and with the grounded-fill estimate.
The count beside a figure before repair is the number of endpoints under zero.

.. list-table::
   :header-rows: 1

   * - Class
     - Before repair (ns, failing)
     - Routed (ns)
     - With fill (ns)
     - Worst path
     - Second step
   * - store read
     - -0.675 (256)
     - +0.135
     - +0.127
     - bank 3 ``A_DOUT[0]`` to ``captured[0]``
     - none in RTL: the banks' 1.0 to 1.1 ns lead of this step closes it
   * - paths into the bank inputs
     - +0.706
     - +0.831
     - +0.728
     - ``u_control.state[0]`` to bank 2 ``A_MEN``, against the macro's own setup of 0.56 ns
     - none, with the lead held at 1.1 ns or less
   * - FFT, bank select to butterfly sums
     - -0.874 (111)
     - +0.020
     - -0.070
     - ``u_store.read_bank_q2[0]`` to ``u_fft.sum_c_q[1][16]``
     - the select one register stage ahead of the butterfly (plan); one cycle more per FFT pass (192 a frame, within 144,000/P), and the collision table of the three FFT strides again, since the pass's writes move by a cycle
   * - CLEAN
     - -0.804 (37)
     - +0.095
     - +0.059
     - bank 0 ``captured[33]`` to lane 1 ``new_cell[2]``
     - a stage in the subtract path with a second write-delay register, so that D goes from 3 to 5 (GRADE-2), turnaround 7 to 9 cycles within the limit of 10, compare-and-select still one cycle
   * - partition scan ports
     - +0.622
     - -0.013 in, +0.036 out
     - -0.049, +0.026
     - ``scan_in[0]`` to the chain head's SCD, under the 5.9 ns budget
     - a retiming flop per chain beside the top's scan ports (GRADE-3), counted by the scan shift check, then the scan budget derived again
   * - other partition ports
     - +0.002
     - +0.243
     - +0.147
     - ``rfft_chirp[3]`` to its pin register
     - none
   * - partition reset recovery
     - +1.013
     - +1.263
     - +1.125
     - ``core_rst_n`` to ``u_store.capture_enable[0]``
     - none
   * - top core reset recovery
     - +0.250
     - +0.837
     - +0.745
     - ``u_core_reset.stage[1]`` to ``u_strip1.u_reset.stage``
     - the distributed reset of the plan, with the release edges that the interface now states; on this layout the path holds without it
   * - combiner skid buffer to divider (GRADE-1)
     - +1.200
     - +0.740
     - +0.752
     - ``g_channel[3].u_skid.read_pointer[0]`` to ``u_divider.stage_saturated[0]``
     - the head register and saturation bit of GRADE-1 stay planned, with no added cycle on the frame tail; the trial shows +0.74 ns, so the second step makes them only if its layout loses that margin
   * - combiner accumulation
     - +1.041
     - +0.432
     - +0.240
     - ``u_divider.stage_tag[16][2]`` through the array read and forward to ``pending_sum[15]``
     - none on this layout; on the first layouts it was the top's worst (+0.016, -0.120 with fill), and the remedy is to start the array read from the divider's last-but-one tag, with no added cycle on the tail
   * - top scan ports
     - +0.914 in, +0.125 out
     - +0.565, +0.789
     - +0.482, +0.780
     - ``scan_in[9]`` into ``u_channel2``
     - the retiming flops of GRADE-3 above
   * - ``det_ready``
     - +0.712
     - +0.231
     - +0.190
     - ``det_ready`` to ``u_dma.entry_data[3][15]``
     - ``det_ready`` only selects between next states computed ahead (GRADE-3)
   * - record SRAM read and inputs
     - +0.902, +5.110
     - +0.861, +3.350
     - +0.865, +3.278
     - ``g_buffer[1]`` ``A_DOUT[3]`` to its capture register
     - none
   * - partition pins at the top
     - +0.914, +0.125
     - +0.565 in, +0.789 out
     - +0.482, +0.780
     - scan pins (above)
     - none beyond the scan retiming
   * - other top units
     - +1.450 (sequencer)
     - +0.936 (sequencer), +0.966 (detector)
     - +0.811, +0.892
     - ``u_frame_sequencer.tx_code[1]``
     - none

The FFT and CLEAN paths start at the store's read select or capture registers and met 7.14 ns only after timing repair had worked through 111 and 37 failing endpoints, so their routed margin (+0.020 and +0.095 ns) is smaller than the fill estimate costs (0.09 and 0.04 ns).
Those two stages, and the scan retiming, are what the second step must add to close the partition with the fill estimate positive.
The top closes with 0.19 ns left after the fill estimate, so its changes of the plan (distributed reset, skid head register, ``det_ready``) are there for margin, not for a failing path.

Partition port budgets
----------------------

``make port-delays`` on the final layouts (top's delay to each partition pin group from the partition registers' mean clock arrival, flat at the slow corner):

::

    pins              worst top delay  budget  margin  worst pin
    rfft_* inputs               4.131     5.0   0.869  u_channel2/rfft_i[7]
    rfft_ready                  4.095     4.6   0.505  u_channel2/rfft_ready
    north inputs                3.161     3.6   0.439  u_channel0/peak_ready
    north outputs               3.319     3.8   0.481  u_channel0/peak_floor[4]
    scan_in                     5.431     5.9   0.469  u_channel2/scan_in[1]
    scan_out                    5.258     5.8   0.542  u_channel2/scan_out[1]
    core_rst_n                  1.109     3.0   1.891  u_channel3/core_rst_n
    read by no top register: peak_range, stat_busy
    port delays: PASS

Area
----

The partition routes at 64.49% (384,861 um2 of cells) against the specification's 66% (407,919 um2), so 23,057 um2 remain.
The unchanged RTL at 8.0 ns routed at 64.23% (release 1.3), so closing at 7.14 ns cost about 4,000 um2 of upsizing and buffers here, far under the plan's 19,000 um2.
The register removals of rx_channel area 5 (all but change 6), measured again in run record rx_channel area 6, give back about 13,000 um2, which makes about 36,000 um2 of headroom before the grade's stages.
The specification's area budget of the 140 MHz grade (Floorplan) spends it.

Commands
--------

::

    make rx_channel-views slowtime-route build/slowtime/final.odb slowtime-gds rx_channel-gds
    signoff run signoff/{rx_channel,slowtime}{_140,}.toml --only parasitics,slack,electrical,clocks -j 3
    signoff run signoff/rx_channel_140.toml --early build/rx_channel/placed.def -j 2 --out build/early/rx_channel_140
    signoff run signoff/slowtime_140.toml --early build/slowtime/placed.def -j 2 --out build/early/slowtime_140
    make check-flat port-delays fill-timing
    make path-classes PATH_STAGE=placed_unrepaired
    make path-classes PATH_STAGE=final PATH_SPEF_rx_channel=build/signoff/rx_channel/parasitics/slow_1p08V_125C.spef \
        PATH_SPEF_slowtime=build/signoff/slowtime/parasitics/slow_1p08V_125C.spef
    make path-classes PATH_STAGE=final PATH_SPEF_rx_channel=build/fill_timing/rx_channel/slow_1p08V_125C_fill.spef \
        PATH_SPEF_slowtime=build/fill_timing/slowtime/slow_1p08V_125C_fill.spef

Whole sign-off runs of the 140 MHz grade
----------------------------------------

After the records above, ``signoff run signoff/rx_channel_140.toml -j 8`` and then ``signoff run signoff/slowtime_140.toml -j 8`` ran whole on the same layouts (build/signoff/rx_channel_140 and slowtime_140):

::

    SIGNOFF FAIL rx_channel_140 (not signed off): 29 passed; failed: record; open: slack; not applicable: frozen, rebuilt, levels
    OPEN  slack  41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.01536 ns (at least 0), scan_in[0] to u_output.peak_valid$_DFF_PN0_/SCD; 1 of 5883 endpoints miss
    ERROR record 0 of 1 items passed
            error run: runs/signoff.csv has no row for rx_channel_140: run once with --record, and commit it

    SIGNOFF FAIL slowtime_140 (not signed off): 28 passed; failed: drc, levels, faults, record; not applicable: frozen, rebuilt
    FAIL  drc    3 of 4 items passed
            fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (2487.12, 697.41) in slowtime
    FAIL  levels 0 of 1 items passed
            fail rx_channel: build/signoff/rx_channel_140/report.json says FAIL

Every other check passed at both levels: DRC with density and LVS of the partition, LVS of the top, equivalence, gate-level simulation (20 and 24 runs), coverage, mutants (29 of 30 and 20 of 20, 27 of 30 and 19 of 20), static IR drop (0.13% in the partition, 0.35% at the top) and power (18.23 mW a partition, 90.06 mW for the block on the workload at 140 MHz, against the plan's 89 mW).
The top's faults errored because ``signoff/pending`` was edited while the run read it; ``signoff run signoff/slowtime_140.toml --only faults`` then ran them again on their own, and all 7 passed.
``scripts/fill/density_windows.py`` gives the merged top 34.83% of Metal2 (window minimum 31.28%), against 35.66% in the partition alone, so the strip's Metal2 pulls the global figure under the kit's 35%.

Not run and open
----------------

* The partition misses 7.14 ns by 0.015 ns on ``scan_in[0]``, listed in ``signoff/pending`` until the scan retiming of the second step.
* With the fill estimate the partition's FFT path is at -0.070 ns at 7.14 ns.
* The merged top's global Metal2 density is 0.17 points under the kit's minimum, listed in ``signoff/pending``; the second step's layouts raise the fill.
* The record rows of all four configurations wait for the release run of the new base (``signoff/pending``).
* Not run on these layouts: whole sign-off runs of the 125 MHz configurations, the current-density check at the 140 MHz workload and the hand-off. CI runs the current-density check on its own build of the same commit, with the 125 MHz configurations' IR runs.
* ``make fill-timing`` times the 125 MHz runs only; the 7.14 ns fill figures come from the path classes on its SPEF, whose classes cover every unit (their ``unit:`` rows).
