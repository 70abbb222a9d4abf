slowtime sign-off 2: all but DRC
================================

``signoff run signoff/slowtime.toml -j 8 --record`` on the top of commit 34f75e5, with the partition of ``runs/rx_channel_signoff_4.rst`` inside, 27 minutes.
29 checks pass and DRC fails.

Against run 1, the RTL comparison passes (the divider's stage flags are packed vectors now), electrical passes (port buffers in the south row, the scan-enable tree rebuilt by location, the last slew ECO), the mutants pass (27 of 30 and 19 of 20), and levels passes on the partition's run 4.

::

    PASS  electrical   19 of 19 items passed, 159 s
    PASS  slack        48 of 48 items passed, 163 s
    PASS  rtl          6 of 6 items passed, 584 s
    PASS  lvs          11 of 11 items passed, 657 s
    PASS  mutants      2 of 2 items passed, 935 s
    FAIL  drc          3 of 4 items passed, 1605 s
            fail rule/TM2.bR: 26 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 um
            and the parallel run is more than 50.0 um is 5.0 um' at (2394.81, 5.93) in slowtime, (2200.11, 5.93) ...
    PASS  levels       1 of 1 items passed
    SIGNOFF FAIL slowtime (not signed off): 29 passed; failed: drc

All 26 markers lie at y = 5.93 um, between the TopMetal2 pieces that the grid repair lays 0.25 to 3.75 um above the die's south edge and the first TopMetal2 strap, which started at 8.12 um.
Commit efe9d78 moves the straps' offset from 15.12 to 16.38 um, which leaves 5.63 um.

Setup slack +0.306 ns, hold +0.009 ns (fast), IR drop 0.097%, power 83.6 mW with the four partitions, 17,742 cells placed at the top.
