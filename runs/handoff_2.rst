Hand-off 2
==========

``make handoff`` and ``make check-handoff`` on the build of Whole sign-off 2 (commit 48b34e8), about 10 s and 2 minutes at four threads.
The folder holds 29 files and its manifest, which names commit 48b34e8 and both sign-off runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - LEF against GDS
     - pass: outline 4974.24 x 1394.82 um in both, 344 signal and 2 supply pins, 483 pin shapes
   * - written SDC against the committed files
     - pass: gap 0.000 ns at every port, both modes, three corners
   * - netlists against the proof, SPEF names
     - pass: both shipped netlists have the checksums that the equivalence jobs proved (EQUIVALENT)
   * - models against the routed block
     - **fail**: 193 port checks over the 0.025 ns allowed on the optimistic side

Every failing item is a setup check at a ``host_clk`` input (``reg_addr``, ``reg_wdata``, ``reg_req``, and in shift ``host_rst_n``), in both modes at all three corners::

    FAIL func slow: reg_wdata[19] setup: block +10.5889 ns, model +10.6437 ns, gap +0.0548
    FAIL func typ: reg_addr[0] setup: block +11.1265 ns, model +11.1693 ns, gap +0.0428
    func slow: inputs, hold: largest gap -0.0618 ns at reg_wdata[15]

The model reads those inputs about 0.05 ns better for setup and about 0.06 ns worse for hold, as if its capture clock inside the block came that much later than in the routed block.
In hand-off 1, on the layouts of commit efe9d78, the same inputs agreed within 24 ps.
The budget reference of ``host_clk`` in the check (``u_register_port.hold_write_data[28]``, early 0.674 ns and late 0.763 ns at slow) spreads by 0.089 ns, about twice the gap, but the cause was not found in this session.
The tolerance was not changed, and the miss stands in ``signoff/pending`` as ``handoff_model_host_inputs``.
These inputs have over 8.6 ns of setup slack against the 20 ns host clock, so the chip's timing of them is not at risk, but the model's host inputs must not be trusted to better than 0.06 ns until the cause is found.

Check rerun for the integration tables
--------------------------------------

The clock arrival at the partitions' clock pins was in no output of the build, so the port timing session of the routed block now writes it (``func_ROLE.partition_clocks.csv`` beside the budget offsets).
We ran ``make check-handoff`` again at commit 00cd795 in a build folder that holds copies of this run's hand-off folder, equivalence jobs, Grade 1 files, the top's routed database and the partition's views, in 22 s at two threads.
It fails as above at the ``host_clk`` inputs, and every port timing file that it writes is byte for byte the file of this run.
The new file gives, at the slow corner::

    core_clk,u_channel0/core_clk,0.945810,1.076772
    core_clk,u_channel3/core_clk,0.866022,0.986954

``scripts/handoff/figures.py`` then wrote the tables of the Integration notes from that folder and from copies of both sign-off reports and the top's IR outputs of Whole sign-off 2.
Its feed currents must add up to the current that the IR step draws, and with the top's VDD currents cut to their first 100,000 segments it stopped::

    VDD: the feeds give 0.00 mA, the run draws 70.75 mA

With one model session's file removed it stopped at that file (``shift_typ.model.csv: missing``), and with a section marker of the notes misspelt it wrote nothing (``no section for scan``).
