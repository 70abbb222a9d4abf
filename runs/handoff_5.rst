Hand-off 5 (release 1.2)
========================

``make handoff``, ``make check-handoff`` and ``make check-handoff-lef`` on the build of whole sign-off 4 (commit 00b18ec, clean checkout, empty ``HOME``), all exit 0.
The top's views come from the ECO's routed database (``build/slowtime_eco1``) and the ECO's sign-off run, and keep the cell name ``slowtime``.
The manifest names commit 00b18ec, the top build ``build/slowtime_eco1``, both sign-off runs with verdict PASS and the release bars, and the layout checksums (``final.def`` 081f2d4b..., ``final.gds`` bb6634fc... by sha256).

Checks
------

::

    check-handoff: every check passed
    slowtime: build/handoff/verilog/slowtime.v sha256 53497114140c4d08, proved from build/slowtime_eco1/final.v at 53497114140c4d08, EQUIVALENT
    func slow: inputs, setup: largest gap +0.0006 ns at rfft0_bin[2]
    func slow: outputs, setup: largest gap -0.3246 ns at tx_code[1]
    build/slowtime_eco1 against build/slowtime: the abstract is the reference's, byte for byte, with every pin in the same order and place

Inputs agree with the routed block within 0.001 ns in every mode and corner, and outputs read up to 0.325 ns pessimistic (``tx_code[1]``, func slow), as in hand-off 4, against the allowed 0.025 ns of optimism and 0.40 ns of pessimism.
Every written SDC times every port as the committed constraints do (largest gap 0.0000 ns).

What changed against release 1.1
--------------------------------

To compare each view, the same build also wrote the hand-off of the frozen top (``make handoff HANDOFF_TOP_BUILD=build/slowtime HANDOFF_TOP_SIGNOFF=build/signoff/slowtime HANDOFF_DIR=build/handoff_frozen``, 14 s), which is release 1.1's top rebuilt bit for bit.

.. list-table::
   :header-rows: 1

   * - view
     - against the frozen top
     - ECO's sha256 (first 16)
   * - LEF abstract
     - the same file
     - 255a43999ecce5da
   * - GDS
     - differs (the ECO's cells and wires)
     - bb6634fc4b1e364c
   * - top netlist
     - differs: the same 45 ports, 260 cells added and 72 removed
     - 53497114140c4d08
   * - top SPEF, three corners
     - differs: 18,807 nets against 18,619
     - 2e7530aba183c3d5 (slow)
   * - Liberty models, both modes at three corners
     - differ in arc values only; the same pins and 686 timing arcs in ``func`` slow
     - 8bce9c4e97be442b (``func`` slow)
   * - written SDC, both modes at three corners
     - differ only in ``-reference_pin``: the register nearest the mean clock arrival moved from ``u_combiner.g_entry[51].entry_mask[3]`` to ``u_combiner.g_entry[3].entry_sum[8]`` with the nine new flops
     - eb0d0a1d8c3a99f2 (``func`` slow)
   * - partition netlist and SPEF
     - the same files
     - 8c5ffa04889a64d1 (netlist)
   * - Grade 1 set-up and the committed SDC sources
     - the same files
     - a7e2b883d6aea8ac (``grade1.tcl``)
   * - manifest
     - differs: commit, top build, runs and checksums
     - 2829921ff96971c1

Not checked
-----------

* The abstract is compared with the frozen top's abstract written in the same build, not with release 1.1's hand-off folder, which this machine no longer holds. Both come from the same database bit for bit.
