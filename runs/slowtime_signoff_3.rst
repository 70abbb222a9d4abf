slowtime sign-off 3: signed off
================================

``signoff run signoff/slowtime.toml -j 8 --record`` on the top of commit efe9d78 (TopMetal2 straps at an offset of 16.38 um), with the partition of ``runs/rx_channel_signoff_4.rst`` inside, 26 minutes.
Every check passes, and the run wrote its figures into ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 100 s
    PASS  slack        48 of 48 items passed, 103 s
            note: timed by the project's Liberty views as given, not flat: rx_channel
    PASS  rtl          6 of 6 items passed, 501 s
    PASS  lvs          11 of 11 items passed, 517 s
    PASS  mutants      2 of 2 items passed, 793 s
    PASS  drc          3 of 3 items passed, 1256 s
            note: black boxes, not checked inside: rx_channel (passed in its own run)
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS slowtime: 30 passed; not applicable: frozen, rebuilt, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 3
   * - setup slack, slow corner (ns)
     - +0.355
     - +0.306
   * - hold slack, fast corner (ns)
     - +0.020
     - +0.009
   * - pins over the 1.0 ns slew limit
     - 140 (worst 3.055 ns)
     - 0
   * - ports without a buffer
     - 252
     - 0
   * - DRC markers
     - 226,220
     - 0
   * - die (um), area
     - 4974.24 x 1394.82, 6.938 mm2
     - 4974.24 x 1394.82, 6.938 mm2
   * - cells placed at the top, cell area (um2)
     - 17,332, 399,921
     - 17,742, 403,737
   * - static drop
     - 0.077%
     - 0.097% (limit 1%)
   * - power, workload at typical, with the partitions (mW)
     - 15.2
     - 83.6
   * - line and branch coverage
     - 96.8%, 93.6%
     - 96.8%, 93.6%
   * - mutants, all and control
     - 25 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - clock skew, port skew (ns)
     -
     - 0.868, 0.556

The command notes that the kit's extraction rules are nominal, and takes max and min RC as 1.12 and 0.88 times their capacitance.
The flow extracts with the nominal rules, which is why the top's ECO repairs hold to 0.1 ns and slew with a 30% margin, and why the flow's own report still reads hold -0.008 ns on this layout (listed as ``flow_slowtime_hold``).

Of run 3's 83.6 mW, 68.8 mW is in macros (the four partitions and the record SRAMs).

Not checked here: density (noted as not checked by the DRC), frozen, rebuilt and faults (nothing listed).
Flat timing of both levels is a separate project check (``runs/flat_timing_3.rst``).
