rx_channel sign-off 2: rebuilt layout, RTL comparison open
==========================================================

``signoff run signoff/rx_channel.toml -j 8 --record`` on the partition rebuilt from the flow after the GDS merge, tie-tree and scan-enable fixes (RTL of commit 2b45a80), 20 minutes.
An earlier start on the layout left in the build folder was stopped by hand after the electrical check, because that layout predated those fixes (41 reset pins over the slew limit, as in run 1).

Every item that failed in run 1 for the layout now passes: drc (0 markers), lvs, electrical (no pin over 1.0 ns, no unbuffered port).
The run still failed, for two reasons.

* Its pending rows for drc, lvs, electrical and record had nothing left under them, and sign-off fails a row like that.
* rtl: ``32 of 2742 registers' next states differ from the RTL: u_fft.wr_data[16] ...``.
  Bits 16 to 31 and 48 to 63 of the FFT write word are the Q half of each cell, the output that negated the 35-bit product inside the call to the scaling function.
  The RTL comparison reads that negation at 35 bits and synthesis at the function's 37, so the two differ only for a product of -2^34, which the datapath cannot produce (the gate-level runs of the bench pass on both netlists).
  Commit f030d2a forms both sums at 37 bits before the call.

::

    OPEN  rtl          5 of 6 items passed, 617 s
            fail registers: 32 of 2742 registers' next states differ from the RTL: u_fft.wr_data[16], ...
    FAIL  drc          3 of 4 items passed, 752 s
            fail pending/*: nothing fails under the pending row rx_channel:drc: remove the row
    SIGNOFF FAIL rx_channel (not signed off): 25 passed; failed: drc, lvs, electrical, record; open: rtl

Setup slack +0.346 ns, hold +0.073 ns, power 17.3 mW.
