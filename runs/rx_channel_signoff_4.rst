rx_channel sign-off 4: sign-off of record
=========================================

``signoff run signoff/rx_channel.toml -j 6 --record`` on the partition built by the flow of commit 5e99a8f from the RTL of commit f030d2a, 17 minutes.
The flow's final DEF is identical to that of run 3, and the GDS differs from it only by the time stamps that the stream no longer writes.
The run wrote its figures into ``runs/signoff.csv``.

::

    PASS  electrical   19 of 19 items passed, 202 s
    PASS  slack        42 of 42 items passed, 208 s
    PASS  lvs          10 of 10 items passed, 435 s
    PASS  coverage     3 of 3 items passed, 537 s
    PASS  gatesim      20 of 20 items passed, 608 s
    PASS  ir           2 of 2 items passed, 622 s
    PASS  mutants      2 of 2 items passed, 918 s
    PASS  drc          3 of 3 items passed, 947 s
    PASS  rtl          7 of 7 items passed, 1000 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rx_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 4
   * - setup slack, slow corner (ns)
     - +0.437
     - +0.532
   * - hold slack, fast corner (ns)
     - +0.034
     - +0.071
   * - worst slew against 1.0 ns
     - 2.054 ns (34 pins over)
     - no pin over
   * - DRC markers
     - 4892
     - 0
   * - utilization (cells and macros over the core)
     - 66.7%
     - 66.6%
   * - cells placed, cell area (um2)
     - 28,962, 418,615
     - 28,872, 417,595
   * - synthesized cells
     - 24,565
     - 24,497
   * - power, workload at typical (mW)
     - 16.7
     - 17.2
   * - static drop
     - 0.089%
     - 0.072% (limit 2%)
   * - line and branch coverage
     - 95.2%, 90.9%
     - 95.2%, 90.9%
   * - mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - clock skew, port skew (ns)
     - 0.384, 0.171
     - 0.461, 0.279

Not checked here: density (the command notes it was not checked), frozen, rebuilt and faults (nothing listed), and levels (no hardened block inside the partition).
