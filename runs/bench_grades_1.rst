Bench grades 1
==============

The testbench now runs release 1.4's function at both grades, 8.0 ns and 7.14 ns.
Before the change, release 1.4's bench (commit 9cea832 with ``RELEASE_1_4``) on the folded RTL passed all twelve runs at 8 ns, and at 7.14 ns it failed ``overflow`` and the saturation run:

::

    [763893000] cycle 106988 ERROR: read 1048 of DROPPED found 23 drops in 22 core cycles (0x00000017)

The bench counted the distance between two reads of DROPPED from the host edge that raised each request, which places the core's take exactly only while two host periods are five core periods.
It now counts from the host edge that samples the request, and every other figure that relates the two clocks is derived from the period (see the Verification note, The two grades, for the list).
``core_rst_n`` now changes a quarter period after a falling edge, and two new monitors hold ``rfft{k}_ready`` and ``reg_ack`` to the release edges that the interface states.

Sign-off runs
-------------

Each configuration ran ``signoff run signoff/CONFIG.toml --only lock,design,bench,coverage,mutants -j 3 --out /var/cache/alstonite-pcd/wt-bench/CONFIG`` on commit 6307405, two at a time.
Every check passed, with the verdict SIGNOFF PARTIAL for the checks left out.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period
     - Bench items
     - Runs (s)
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - rx_channel
     - 8.0 ns
     - 13 of 13
     - 17.4
     - 95.2%
     - 90.9%
     - 29 of 30 (93.3% by its own bench)
     - 20 of 20
   * - rx_channel_140
     - 7.14 ns
     - 13 of 13
     - 17.8
     - 95.2%
     - 90.9%
     - 29 of 30 (93.3% by its own bench)
     - 20 of 20
   * - slowtime
     - 8.0 ns
     - 16 of 16
     - 24.3
     - 96.9%
     - 93.7%
     - 27 of 30 (90%)
     - 19 of 20 (95%)
   * - slowtime_140
     - 7.14 ns
     - 16 of 16
     - 21.1
     - 96.9%
     - 93.7%
     - 27 of 30 (90%)
     - 19 of 20 (95%)

The release bars are 90% of lines and branches and 85% and 70% of mutants, and the figures by the design's own bench alone, without the partition's extra bench, meet them at both grades.
The survivors are those of earlier draws: in the top, ``clean_engine`` write enable without the subtract flag, ``record_skid`` entry valid, ``u_strip1.seq_code_valid`` not reset and ``record_dropped`` not reset, and in the partition the FFT owner term of ``channel_control``.
The partition's extra bench (``+test=floor_min``) passed in the mutant check's baseline runs at both periods.
Both grades record ``bench_frame_cycles`` 62,761, ``bench_frame_tail_cycles`` 92 and the same cycle figures, since the core's work does not depend on the period.

Saturation run
--------------

The saturation run (``+test=saturation``) stays outside the sign-off's twelve runs.
We built the bench as the saturation check does, with Verilator, the kit's SRAM models and behavioural clock gate and tie cells, on ``rtl/`` without a define, and ran it with ``+verilator+seed+1``.

.. list-table::
   :header-rows: 1

   * - Period
     - Result
     - Core cycles
     - Read at saturation
   * - 8.0 ns
     - BENCH PASS
     - 1,357,081
     - 10,055 cycles into frame 19, then 2,905 reads finding 3,827 drops, as the trailers give
   * - 7.14 ns
     - BENCH PASS
     - 1,357,091
     - 10,072 cycles into frame 19, then 2,592 reads finding 3,810 drops, as the trailers give

The read at saturation at 8 ns is two cycles later than in release 1.4's bench, because the offsets are now counted from the sampling edge, and it finds the same 14 drops before it.

Faults
------

``signoff run signoff/slowtime.toml --only faults -j 3 --out /var/cache/alstonite-pcd/wt-bench/slowtime_faults`` passed 7 of 7 in 334 s:

::

    partition_reset_early   caught by bench:run/test=workload: ERROR: rfft0_ready 1 after core_clk edge 3 from the core reset's end, rises at edge 4
    partition_reset_late    caught by bench:run/test=workload: ERROR: rfft0_ready 0 after core_clk edge 4 from the core reset's end, rises at edge 4
    core_alive_ignored      caught by bench:run/test=overflow: ERROR: reg_ack rose at host edge 6 after host_rst_n rose, not before 8 expected
    dropped_clear_ignored   caught by bench:run/test=overflow: ERROR: DROPPED reads 0x00000054, expected 0x00000000
    dropped_clear_on_write  caught by bench:run/test=overflow: ERROR: DROPPED reads 0x00000054, expected 0x00000000
    dropped_same_cycle_lost caught by bench:run/test=overflow: ERROR: reads of DROPPED through frame 2 found 488 drops, the trailers give 513
    dropped_wrong_address   caught by bench:run/test=overflow: ERROR: read 407 of DROPPED found 25 drops in 20 core cycles (0x00000019)

The sign-off reports the first failing run only.
For ``core_alive_ignored`` that is the host reset exit check, and single runs at 7.14 ns of ``resets``, ``channel_enable`` and ``channel_snapshot`` on the same fault failed 21 times on the new check (``reg_ack rose at host edge N after the core-alive edge, not before 6 expected``).
The same runs at 7.14 ns (``--out /var/cache/alstonite-pcd/wt-bench/slowtime_140_faults``) passed 7 of 7 in 328 s, each fault caught by the same run and check, with ``dropped_wrong_address`` failing on read 364 (40 drops in 23 core cycles).
The store's fault passed in both partition configurations, caught by ``workload`` on ``a_single_access`` (``--out /var/cache/alstonite-pcd/wt-bench/rx_channel_faults``, 92 s, and ``rx_channel_140_faults``, 85 s).

.. list-table::
   :header-rows: 1

   * - Configuration
     - Faults caught
   * - rx_channel
     - 1 of 1
   * - rx_channel_140
     - 1 of 1
   * - slowtime
     - 7 of 7
   * - slowtime_140
     - 7 of 7

Still open
----------

* The bench's frames reach a tail of 92 cycles, so only the frame tail sweep sees a register stage added on the tail. That sweep was not run here.
* The GRADE-2 check is an assertion, which the gate-level runs can't see.
* Release 1.4's change configuration still lists the four faults of the clear on its patched copy, until that configuration leaves the build.
* Gate-level runs, the whole sign-off and the saturation check of the Makefile were not run on this bench.
