rx_channel sign-off 3 and 4: signed off
========================================

Run 3: ``signoff run signoff/rx_channel.toml -j 6 --record`` on the partition rebuilt from the RTL of commit f030d2a (FFT sums at 37 bits), with the pending rows of run 2 removed, 20 minutes.
Every check passes, the RTL comparison included.

Run 4 (``runs/rx_channel_signoff_4.rst``) repeats it on the same layout after the flow moved the router's own commands behind hooks and the GDS lost its time stamps, and is the partition's sign-off of record.

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 283 of 9413 compare points rest on 20000 random cycles (u_clean.g_lane[0].u_lane.correction_i[0], ...)
    SIGNOFF PASS rx_channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 283 compare points that rest on random cycles are the CLEAN lanes' correction and magnitude registers, whose multipliers the proof does not decide.
