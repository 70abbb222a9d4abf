Cell Liberty revision 2
=======================

Release 1.2's top is an ECO on the routed top of release 1.1.
Synthesis reads the kit's cell Liberty (``sg13g2_stdcell``, revision 0.1.4), while the router, the flow's timing and sign-off read the platform's copy (revision 0.1.3).
Cell Liberty revision 1 timed release 1.0 flat on the kit's revision and left 7 ps of setup, so we repeated that probe on the layouts of release 1.2.

Probe
-----

The layouts are the ECO's routed top (sha256 of its DEF ``081f2d4b``) and the routed partition (``87e16719``).
Their parasitics come from the ``signoff run ... --only parasitics`` runs of both levels that the ECO's project checks made (``build/ecochecks/flat_inputs``).
The DEF that each of those runs extracted has the same sha256 as the routed DEF, so the parasitics were not remade, and the session's own identity checks of the top and the partition passed in every run.

Both runs below use the flat check of commit a37b30d with two threads.
That commit adds the ``FLAT_CELL_LIB_DIR`` setting, which points the cells at another Liberty folder and is recorded in each summary.
Cell Liberty revision 1 used an uncommitted copy of the session for the same purpose.
With the setting unset, the session reads the platform's revision exactly as before.

* "flat probe of release 1.2, revision 0.1.4" sets ``FLAT_CELL_LIB_DIR`` to the kit's ``sg13g2_stdcell/lib`` and took 26 s for all four sessions.
* "flat probe of release 1.2, revision 0.1.3" leaves it unset and took 25 s. Its summaries and path reports are byte-identical to the flat check that the ECO's project checks ran on these layouts.
* "path probe of release 1.2" repeats the flat sessions of func on both revisions and adds the full clock paths of the worst setup and hold endpoints and the checks of the top's reset synchronizer stages. It wraps the committed session in an uncommitted script, since it only adds reports.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - platform revision 0.1.3, setup / hold (ns)
     - kit revision 0.1.4, setup / hold (ns)
   * - func, slow
     - +0.433 / +0.170
     - +0.185 / +0.107
   * - func, fast
     - +2.627 / +0.056
     - +2.528 / +0.019
   * - shift, slow
     - +1.911 / +0.170
     - +1.727 / +0.107
   * - shift, fast
     - +5.770 / +0.056
     - +5.672 / +0.019

No endpoint misses on either revision.
Every boundary crossing meets, and no endpoint is unconstrained.
The worst crossings on revision 0.1.4 are +0.606 ns of setup (``scan_in[12]`` into ``u_channel3``) and +0.193 ns of hold (``rfft0_i[12]`` into ``u_channel0``), against +0.797 ns and +0.237 ns on revision 0.1.3.

Cause
-----

We compared the two revisions' tables cell by cell at both corners.
The delay and transition tables of every cell on the worst paths are identical.
Across the library only ``a21oi_1``, ``a21oi_2``, ``a22oi_1``, ``nand4_1``, ``nor4_2``, ``o21ai_1`` and four flops (``dfrbpq_1``, ``dfrbpq_2``, ``sdfrbp_1``, ``sdfrbp_2``) change.
Their delay and transition tables move by less than 1%, and the setup and hold tables of the flops by up to 13%.
Of those flops the design uses only ``sg13g2_dfrbpq_1``, in the top's eight reset synchronizer stages.
In the path probe of release 1.2 their worst check on revision 0.1.4 is the hold of ``u_host_reset.stage[1]`` at fast, +0.079 ns, where revision 0.1.3 gives +0.080 ns.

The revisions differ instead in input pin capacitance.
Revision 0.1.3 gives each input pin a rise and fall capacitance range whose two ends are equal.
Revision 0.1.4 keeps the nominal value and opens the range around it, between 10% and 50% of the nominal wide on the cells of these paths.
The timer loads each net with the top of the range for late arrivals and with the bottom for early ones.
Late arrivals therefore come later and early ones earlier, on the clock tree as on the data, and both setup and hold lose margin at once.
The clock input shows it on its first net, in the path reports of the worst setup path at slow (the second line of each pair is the capture edge)::

    0.1.3   1    0.018    0.073    0.045    0.045 ^ core_clk (in)
    0.1.3   1    0.018    0.073    0.041    8.041 ^ core_clk (in)
    0.1.4   1    0.020    0.076    0.048    0.048 ^ core_clk (in)
    0.1.4   1    0.017    0.069    0.038    8.038 ^ core_clk (in)

The worst setup path is the same on both revisions, from ``u_combiner.pending_write`` through 26 cells to ``u_combiner.pending_sum[16]`` in func at slow.
The parts of its slack below, and the hold figures after them, come from the path probe of release 1.2.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - revision 0.1.3 (ns)
     - revision 0.1.4 (ns)
     - slack change (ns)
   * - launch clock
     - 3.087
     - 3.134
     - -0.047
   * - data
     - 6.628
     - 6.788
     - -0.160
   * - capture clock
     - 2.701
     - 2.650
     - -0.051
   * - clock reconvergence pessimism
     - 0.050
     - 0.062
     - +0.012
   * - library setup time
     - 0.362
     - 0.365
     - -0.003

The parts add to the 0.248 ns lost, within rounding.

The worst hold at fast lies on the snapshot registers of ``u_frame_sequencer``, which are clocked behind the snapshot clock gate (``u_frame_sequencer.u_snapshot_gate.u_cell``) and loaded from ``u_register_file``.
For ``u_frame_sequencer.frame_period[9]`` the capture clock arrives 0.052 ns later (1.585 ns to 1.637 ns) and the launch clock 0.020 ns earlier.
The data path is 0.005 ns shorter, and the reconvergence pessimism gives back 0.040 ns, so the slack falls from +0.056 ns to +0.019 ns.
``u_frame_sequencer.cfg_floor_rank[0]`` also reads +0.019 ns on revision 0.1.4 (+0.059 ns on revision 0.1.3).
The worst hold at slow also ends in ``u_frame_sequencer`` (``frame_gap_snapshot[4]``, +0.170 ns on revision 0.1.3 and +0.107 ns on revision 0.1.4).

The port budgets count from registers that each session chooses by mean clock arrival, and the revision moves that choice for ``host_clk`` at slow (``hold_write_data[19]`` to ``hold_write_data[30]``) and for ``core_clk`` at fast (``entry_mask[2]`` to ``entry_sum[10]``).

Release 1.2 keeps 185 ps of setup on the kit's revision, against 7 ps on release 1.0.
Its hold at fast is down to 19 ps on the snapshot registers, so a later change of the platform's Liberty to revision 0.1.4 would need the top's hold at fast checked again.

Not checked
-----------

* The SRAMs keep their own Liberty in both probes. The partitions' cells are timed on the revision read, since the flat session reads their netlists and parasitics.
* The session of the top alone reads the partition's abstract Liberty, which was written on revision 0.1.3. That session only chooses the reference registers of the port budgets.
* The typical corner was not timed, since the flat check runs slow and fast only.
* Transition, capacitance and fanout limits were not checked on revision 0.1.4.
* The layouts were not repaired or rerouted on revision 0.1.4, and synthesis was not repeated on revision 0.1.3.
* The reset synchronizer stages were read in func only.
