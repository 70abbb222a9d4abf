Hand-off 3: model check at the host clock pin
=============================================

We copied the release-1.0 build (whole sign-off 2, commit 48b34e8) into a fresh build folder and ran ``make handoff`` and ``make check-handoff`` at commit da1b878, at four threads (14 s and 20 s).
The twelve views came out byte for byte as in hand-off 2, and every check passed.

::

    func slow: 249 input pin loads, largest difference 0.000048 pF at reg_wdata[7], allowed 0.001000
    func slow: inputs, hold: largest gap +0.0189 ns at scan_in[17]
    func slow: inputs, setup: largest gap -0.0235 ns at scan_in[17]
    func slow: 676 port checks, 342 ports timed, allowed gap -0.400 to +0.025 ns
    shift fast: inputs, hold: largest gap +0.0153 ns at reg_addr[2]
    check-handoff: every check passed

Cause
-----

On the release-1.0 top the ``host_clk`` pin lies at x = 1862.88 um and its port buffer ``clock_host_port`` at x = 2652.48 um.
The pin's net carries 790 um of routed wire, 0.0977 pF with 0.095 to 0.105 ns of wire delay at the slow corner.
On the layouts of hand-off 1 the same net had 0.0421 pF and 0.005 ns.

The check drives every input with the sign-off driver (sg13g2_buf_2).
In the block session that driver sees the routed wire, whose resistance hides much of its capacitance.
In the model session it sees the model's pin, which is one lumped capacitance of the same 0.0977 pF, so its delay is longer and the model's whole host clock comes later.
The budgets launch from the reference register's arrival as the block session measured it, so only the capture side moved.
Referred to the pin, the model's arcs agree with the block's to 0.6 ps.
The table gives the same two paths of ``func`` at the slow corner, from ``report_checks -format full_clock_expanded`` in each session.

.. list-table:: reg_wdata[19] setup and reg_wdata[15] hold, func, slow (ns)
   :header-rows: 1

   * - item
     - routed block
     - model, hand-off 2 check
     - model, this check
   * - ``host_clk (in)``, capture of the setup path (early)
     - 0.1564
     - 0.2115
     - 0.1564 (source latency)
   * - setup arc from the pin (block: data 0.7346 + setup 0.3388 - clock 0.5165)
     - 0.5569
     - 0.5572
     - 0.5580
   * - reg_wdata[19] setup slack
     - +10.5889
     - +10.6437
     - +10.5878
   * - ``host_clk (in)``, capture of the hold path (late)
     - 0.1728
     - 0.2338
     - 0.1728 (source latency)
   * - hold arc from the pin
     - -0.3758
     - -0.3752
     - -0.3761
   * - reg_wdata[15] hold slack
     - +0.8347
     - +0.7729
     - +0.8348

The driver's delay into the pin differed by 0.055 and 0.061 ns at the slow corner, 0.049 and 0.054 ns at the typical one and 0.040 and 0.045 ns at the fast one.
On the layouts of hand-off 1 it was 0.0930 ns in the block and 0.0952 ns through the model.
The host clock arrives at the 79 register-port registers between 0.669 and 0.696 ns early and 0.757 and 0.788 ns late (0.456 to 0.464 and 0.519 to 0.527 in hand-off 1).
The reference register sits in that range, and its spread of 0.089 ns is the derates on a 0.72 ns path, so it is not the cause.
Neither trap of the views applies, since each view session loads one corner and reads the constraints without driving cells, and the arcs above match the block's.

The hand-off 2 check also failed at ``scan_in[17]`` hold, a ``core_clk`` input whose net runs 572 um to its first inverter (gap +0.040 ns at slow, +0.026 ns at fast).
At slow its driver delay differed by 0.026 ns for the same reason, and its arcs by 0.015 ns.
The sessions in the hand-off 2 folder give 267 failing checks, 44 in each ``func`` run and 45 in each ``shift`` run, of which six are at ``scan_in[17]``, against the 193 that its record gives.

Fix
---

A Liberty pin can't carry the resistance of the wire behind it, so the check now compares the model with the block at the pins.
The block session writes each input port's delay and slew behind the sign-off driver and the port's load.
The model session reads the constraints without driving cells and gives each pin those values, the clock pins as source latency and the data pins as part of their input delays, with the slews as input transitions.
The budgets are marked as holding that source latency, since the reference register's arrival already does.
Because the model's pins are no longer driven, the comparison now also checks each input pin's capacitance against the routed port's load, within 0.001 pF.
The tolerance of 0.025 ns is unchanged.

.. list-table:: Model slack minus block slack (ns), on the same views
   :header-rows: 1

   * - mode, corner
     - check
     - ``host_clk`` inputs, setup
     - ``host_clk`` inputs, hold
     - other inputs, setup and hold
     - outputs, setup and hold
     - failing checks
   * - func, slow
     - hand-off 2
     - +0.051 to +0.055
     - -0.062 to -0.059
     - -0.049 to +0.040
     - -0.397 to -0.011
     - 44
   * -
     - this run
     - -0.002 to -0.001
     - +0.000 to +0.001
     - -0.024 to +0.019
     - -0.395 to -0.050
     - 0
   * - func, typical
     - hand-off 2
     - +0.041 to +0.044
     - -0.049 to -0.047
     - -0.038 to +0.033
     - -0.095 to +0.010
     - 44
   * -
     - this run
     - -0.008 to -0.007
     - +0.007 to +0.008
     - -0.015 to +0.013
     - -0.052 to -0.022
     - 0
   * - func, fast
     - hand-off 2
     - +0.027 to +0.030
     - -0.033 to -0.031
     - -0.031 to +0.026
     - -0.101 to +0.007
     - 44
   * -
     - this run
     - -0.014 to -0.013
     - +0.015
     - -0.009 to +0.007
     - -0.101 to -0.008
     - 0
   * - shift, slow
     - hand-off 2
     - +0.051 to +0.055
     - -0.062 to -0.059
     - -0.049 to +0.040
     - -0.397 to -0.011
     - 45
   * -
     - this run
     - -0.002 to -0.001
     - +0.000 to +0.001
     - -0.024 to +0.019
     - -0.395 to -0.050
     - 0
   * - shift, typical
     - hand-off 2
     - +0.041 to +0.044
     - -0.049 to -0.047
     - -0.038 to +0.033
     - -0.095 to +0.010
     - 45
   * -
     - this run
     - -0.008 to -0.007
     - +0.007 to +0.008
     - -0.015 to +0.013
     - -0.052 to -0.022
     - 0
   * - shift, fast
     - hand-off 2
     - +0.027 to +0.030
     - -0.033 to -0.031
     - -0.031 to +0.026
     - -0.101 to +0.007
     - 45
   * -
     - this run
     - -0.014 to -0.013
     - +0.015
     - -0.009 to +0.007
     - -0.101 to -0.008
     - 0

``host_rst_n`` is left out in ``func``, where it is bounded and not clocked.
At the typical and fast corners the model still reads the host inputs' hold 0.008 and 0.015 ns better and their setup as much worse, from the arcs themselves.
We take this for the difference between the ramp at the pin with which the views were written and the driver's edge on 790 um of wire (0.187 ns at ``clock_host_port/A`` at fast, from 0.093 ns at the pin), but did not trace it.

The fix changes nothing for the chip, whose timer will also drive the model's ``host_clk`` pin into one capacitance.
With the sign-off driver it places the host registers 0.055 to 0.061 ns later than the routed block does at the slow corner.
With sg13g2_buf_8 or sg13g2_buf_16 on every input, the hand-off 2 check read the host inputs' setup at least 0.028 and 0.018 ns better at the slow corner.
The host inputs have 8.6 ns of setup slack, and the host outputs at least 0.20 ns of hold slack at the fast corner, so we record the figures in the integration notes and add no margin.
A port buffer next to the pin would remove it in a later layout of the top.

Fail once
---------

Each test ran ``make check-handoff HANDOFF_DIR=`` a copy of the folder with ``HANDOFF_CHECK_CORNERS=slow_1p08V_125C``, with one file of the copy changed.

With ``host_clk`` 0.03 ns later inside the ``func`` slow model (setup arcs 0.03 ns smaller, hold and clock-to-output arcs and both clock tree paths 0.03 ns larger, 157 timing groups), make exit 2, 43 failing setup checks::

    func slow: inputs, setup: largest gap +0.0290 ns at reg_wdata[13]
    FAIL func slow: reg_addr[0] setup: block +10.6707 ns, model +10.6989 ns, gap +0.0282
    FAIL func slow: reg_req setup: block +8.6624 ns, model +8.6905 ns, gap +0.0281
    check-handoff: FAILED

With ``host_clk`` 0.03 ns earlier, 43 failing hold checks::

    FAIL func slow: reg_addr[2] hold: block +0.6376 ns, model +0.6687 ns, gap +0.0311

With the ``host_clk`` pin 3 fF lighter in the same model, the port timing passed and the load check failed::

    FAIL func slow: host_clk: pin capacitance 0.094705 pF in the model, 0.097705 pF on the routed port

A model session given the block's driver file without its ``host_clk`` row stopped (exit 1, ``key "host_clk" not known in dictionary``), so the comparison had no file to pass.

Not checked
-----------

* A shift of 0.03 ns was tried at the slow corner only. From the gaps above, a later ``host_clk`` would read +0.022 at typical and +0.016 at fast and pass there, while an earlier one would fail at all three corners.
* Chip timing with the models, and flat chip timing across both SPEFs, were not run. The driver figures for the chip come from the check's own sessions with the sign-off driver and the two stronger ones.
* The 0.015 ns arc difference at the fast corner was not traced.
* No sign-off run was made. The layouts, views and written SDC are those of hand-off 2.
