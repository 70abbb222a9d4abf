Hand-off 4: views of release 1.1
================================

``make handoff`` and ``make check-handoff`` on the build of Whole sign-off 3 (release 1.1, commit 2b0e9b1, clean checkout).
The folder holds the same 29 files and its manifest, which names commit 2b0e9b1 and both sign-off runs.
Every check passed, the model check among them, so the row ``handoff_model_host_inputs`` is removed from ``signoff/pending``.

Cause and fix
-------------

Hand-off 3 found the cause of the miss at the ``host_clk`` inputs: the pin's net carried 790 um of routed wire to the first buffer, and a Liberty pin can only show it as one lumped capacitance, so the sign-off driver read 0.055 ns later into the model than into the routed wire at the slow corner.
It fixed the check, which now gives each model pin the routed port's delay and slew behind the driver and compares the pin loads.
That alone leaves a chip timer, which drives the model's pins with its own cells, 0.055 ns off at ``host_clk`` and 0.026 ns at ``scan_in[17]``.

So the layout was changed as well:

* ``host_clk`` enters an sg13g2_buf_8 (``clock_host_root``) in the row next to its pin, and the 790 um run to the register port's tap is a trunk net of its own (``flow/slowtime/clock.tcl``, node position ``pin``).
* At the top every input drives one buffer next to its pin, kept there with ``dont_touch`` on the buffer and on the pin's net (``input_buffers_at_pins`` in ``flow/slowtime/setup.tcl``, applied in ``flow/lib/cts.tcl``). That covers the buffers that placement's repair put in before the port buffers (``scan_in[0..17]`` stood 260 to 760 um from their pins in release 1.0) and the inputs under case analysis, which the port buffering skips.
* The routed floorplan check now fails on any top input whose cells stand over 200 um from its pin. On the release-1.0 top it fails with 18 such inputs (``host_clk`` at 812 um); on release 1.1 the farthest is 112 um (``reg_wdata[0]``).

A delay cell of strip tap 0 then found no free spot within three rows of its load, and the router's access to it broke the trunk report by 0.08 um on Metal3. The clock stage now searches six rows, and the trunk report passes.

Results
-------

.. list-table:: Model slack minus block slack at the inputs, largest gap (ns)
   :header-rows: 1

   * - mode, corner
     - hand-off 2, release 1.0, check of release 1.0
     - hand-off 4, release 1.1, check of release 1.0 (driver on the model's pins)
     - hand-off 4, release 1.1, check of release 1.1 (at the pins)
   * - func, slow, setup
     - +0.0548
     - +0.0026
     - +0.0006
   * - func, slow, hold
     - -0.0618
     - -0.0030
     - -0.0008
   * - func, typical, setup
     - +0.0428
     - +0.0021
     - +0.0005
   * - func, fast, setup
     - +0.030
     - +0.0017
     - +0.0004
   * - shift, slow, setup
     - +0.0548
     - +0.0026
     - +0.0006
   * - shift, fast, hold
     - -0.033
     - -0.0019
     - -0.0004

The middle column ran the check scripts of commit 3cb1005 on the hand-off 4 folder, with its own work folder, and passed in both modes at the three corners.
So a chip timer that drives the model's pins with the sign-off driver now sees every input within 3 ps of the routed block.

::

    func slow: 249 input pin loads, largest difference 0.000049 pF at scan_in[15], allowed 0.001000
    shift fast: inputs, setup: largest gap +0.0004 ns at rfft0_bin[4]
    shift fast: outputs, setup: largest gap -0.0925 ns at tx_chirp_start
    check-handoff: every check passed

Not checked
-----------

* The 0.03 ns shift test of Hand-off 3 was not repeated on this folder.
* Outputs still read up to 0.30 ns worse through the models at the slow corner (pessimistic, within the 0.40 ns allowed), as in release 1.0.
