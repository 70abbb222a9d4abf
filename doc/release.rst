Release 1.0
===========

Release 1.0 hands the block ``slowtime``, with its four ``rx_channel`` partitions, to chip integration.
The layouts, views and sign-off runs of this release were made in one ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 48b34e8 with an empty build folder (runs/whole_signoff_2.rst).
Commit 48b34e8 keeps every build input of commit c39f37f and adds the sign-off record of its layouts, which whole runs of both levels wrote with ``--record`` beforehand, since the release bars compare the figures with that record.
The tag v1.0 is on the commit that adds the run's records, the README and these notes to 48b34e8, and changes no input of any build stage.

The block is **not signed off** in the specification's terms.
Both levels pass the sign-off command with the release bars, and every project check of that run passes, but two rows stand in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - row
     - figure
     - cause
   * - ``rx_channel_utilization``
     - 66.91% routed against the specification's 66%
     - scan flops and the clock tree add 15.7% to the synthesized area, against the 15% that the frozen outline allowed for all growth; three kinds of area recovery in the flow missed (runs/rx_channel_area_1.rst to runs/rx_channel_area_3.rst)
   * - ``handoff_model_host_inputs``
     - the models read the ``host_clk`` inputs up to 0.055 ns better for setup than the routed block, against 0.025 ns allowed
     - not found (runs/handoff_2.rst); the other hand-off checks pass

Contents
--------

``make handoff`` builds the hand-off folder ``build/handoff/`` from the build of the run above, and ``make check-handoff`` checks it (see the Integration notes).

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``gds/slowtime.gds``, the top with the four partitions merged
   * - netlists
     - ``verilog/slowtime.v`` and ``verilog/rx_channel.v``, the routed netlists proved equal to the RTL
   * - abstract
     - ``lef/slowtime.lef``
   * - timing models
     - ``lib/slowtime_func_ROLE.lib`` and ``lib/slowtime_shift_ROLE.lib`` at ``slow``, ``typ`` and ``fast``
   * - parasitics
     - ``spef/LEVEL_CORNER.spef`` for both levels at the three sign-off RC corners
   * - constraints
     - ``sdc/`` for ``func`` and ``shift``
   * - Grade 1 set-up
     - ``grade1/``, the script and the files it derives from the installed kit
   * - manifest
     - ``manifest.json``, every file with its checksum, the commit and both sign-off runs

The manifest of the release build is summarized in runs/whole_signoff_2.rst.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup / hold (ns)
     - IR drop VDD / VSS
     - DRC, LVS
   * - ``rx_channel``
     - SIGNOFF PASS, release bars
     - +0.466 / +0.114
     - 0.08% / 0.07%
     - 0 markers, passing
   * - ``slowtime``
     - SIGNOFF PASS, release bars
     - +0.190 / +0.075
     - 0.30% / 0.29%
     - 0 markers, passing, with ``rx_channel`` as a black box

Known limits
------------

* The partition's utilization is over the specification's 66% (table above).
* The top's DRC and LVS take ``rx_channel`` as a black box that passed in the partition's own run, as the top's sign-off report says in both checks::

      note: black boxes, not checked inside: rx_channel (passed in /var/cache/alstonite-pcd/release/build/signoff/rx_channel/report.json)

  The kit's rules have therefore never checked the top's shapes and a partition's shapes together, and neither run checked metal density. The router's check against the partition's abstract, the routed floorplan check and the top's LVS at the partition's edge stand in for part of this (see the Integration notes, DRC and LVS).
* The top's IR run draws each partition's current at the middle of its pins, and the chip's grid up to the block's TopMetal2 strap ends is outside the figures (runs/ir_hierarchy_1.rst).
* Synthesis reads the kit's cell Liberty (revision 0.1.4), the router and sign-off the platform's (0.1.3); flat timing on the kit's revision leaves 7 ps of setup (runs/liberty_revision_1.rst).
* The fast-corner SRAM models are at -55 C while the cells are at -40 C, and figures that rest on the partition's abstract or timing views are estimates at the top.
* The Integration notes list what the hand-off views were not checked for.
