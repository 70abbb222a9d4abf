Metal change 1: the routed trial of release 1.4 on the release 1.3 base
=======================================================================

Release 1.4 clears DROPPED on a read, in metal alone on the routed top of release 1.3.
Before the release work we ran the ECO stage once on the released base, to find the layers that the change needs and the number of nets that it reroutes, which the sign-off configuration then bounds (doc/design_review.rst, MET-1).
The run is ``make eco`` of commit f287e70 on a build whose final DEF and GDS of both levels matched ``eco/base_1.3/layouts.sha256`` (``build/base_1.3.ok``), with eight router threads.
It took 2 min 25 s.

Mapping
-------

``scripts/eco/spare_logic.py`` compares the base's synthesis with the synthesis of the patched copy of ``rtl/`` by random simulation of every register's next state.
Exactly the 16 DROPPED registers differ.
Bits 15 to 1 take their old next state ANDed with the inverted clear, and bit 0 takes a MUX2 of its old next state and the drop, selected by the clear.
The script was extended for that second form: a register that does not fit the AND keeps its old next state where the gate is 1 and takes a net of its patched cone where the gate is 0, and that net must have a base net of the same value (here ``u_threshold_detector.record_dropped``).
The clear is built from four base nets, one of them the register port's held write flag, with three NOR2 and three inverters, and its inverse is doubled for fan-out.
The 38 gates are simulated against the patched synthesis before the mapping is written.

.. list-table:: Spares used
   :header-rows: 1

   * - Function needed
     - Served by
     - Count
   * - NAND2
     - NAND2
     - 15
   * - NOR2
     - NOR2
     - 3
   * - MUX2
     - MUX2 (``spare_c08_mux2_1``)
     - 1
   * - Inverter
     - inverter 7, NOR2 10, NAND2 2
     - 19

They come from the bank ``b00`` beside the register file, cluster ``c08`` east of it and cluster ``c07`` 190 um west, where the clear's first gates stand nearest to their sources.
The revision moves bits 0 and 1 from their tie-high to their tie-low cell and bit 2 the other way.

Wiring edit
-----------

The stage starts from ``build/slowtime/final.odb`` and writes the connections of the change into a DEF whose wiring is still the base's.
``scripts/eco/metal_edit.py`` then edits each net that gains or loses a pin:

* Every shape on Metal1 to Metal3 that touches a pin that leaves the net goes, and so does the dead branch that led to it, back to a junction, a pin that stays or a shape of a reused layer.
  A via that keeps a lone pad keeps its wire, cut back to the layer's minimum area (two Metal2 wires of 0.52 um).
* A net that gains pins reaches them through a branch, routed from its nearest wire on Metal2 or Metal3 (five nets) or from its driver where no wire is left (19 nets).
* No dangling piece was left on a reused layer.

The routing session reads the edited DEF, makes every other net special with its shapes as special wires, and routes the 38 new nets and the branches on Metal1 to Metal3 only.
The splice adds the branches to their nets and writes the change's DEF.

The 16 D nets of the DROPPED registers and the three tie nets that lose a revision load lay wholly on Metal1 to Metal3 between their driver and the pin that left, so the cut took all their wiring and the branch drew them again from the driver.
The four nets that feed the clear and ``record_dropped`` keep every shape, their Metal4 and Metal5 runs included, and gain a branch.

Tie nets of the spare clusters
------------------------------

With the 16 edited tie nets of ``b00``, ``c07`` and ``c08`` cut in place, the router left violations at spare pins in every round, because the remaining tie wires run over the abutted spares on Metal2 and hem in the pins beside them:

.. list-table::
   :header-rows: 1

   * - Round (spares beside a violation left out of the next)
     - 1
     - 2
     - 3
     - 4
   * - Violations, tie nets cut in place
     - 10
     - 7
     - 10
     - 6

By the fourth round the mapping had moved gates to cluster ``c09``, 280 um east.
Every shape of those tie nets lies on Metal1 to Metal3, so the stage routes them again whole with the new nets (``--reroute 'spare_*_net'``), which changes no reused mask.
They count among the edited nets.

Rounds
------

A round ends with the router's check of the whole edited layout; spares beside a violation are left out of the next round (``scripts/eco/avoid_spares.py``):

.. code-block:: text

   ECO round 1
   Metal Spacing net:eco2_n27 net:net2766 at (2929.59, 1312.39): spare_b00_inv_4
   Metal Spacing net:eco2_n17 net:net2906 at (2930.55, 1318.28): spare_b00_inv_6
   Short net:eco2_n7 net:net6824 at (2910.62, 1312.36): spare_b00_mux2_2
   ECO round 2
   Short net:eco2_n7 net:net6824 at (2910.62, 1310.67): spare_b00_mux2_1
   ECO round 3
   avoid spares: 0 violations, 0 spares added to build/slowtime_eco2/eco/avoid.txt

Both MUX2 of the bank sit under a Metal2 wire of another net that covers their outputs, so the MUX2 came from ``c08``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Routed trial
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0 (sign-off's frozen check, 7 of 7 items)
   * - Nets rerouted
     - 81: 38 new and 43 edited (sign-off's frozen check)
   * - New wiring
     - Metal1 83, Metal2 558, Metal3 294 shapes; Via1 206, Via2 356
   * - Masks changed
     - Metal1, Via1, Metal2, Via2, Metal3, with the Metal1 to Metal3 fill drawn again (``make check-eco-gds``)
   * - Longest new net, worst new slew
     - ``eco2_n4`` 188 um; 0.375 ns (``eco2_n23``)
   * - Worst slew of an edited net
     - 0.713 ns (``_05709_``, its 160 um branch to ``c07``)
   * - Slack at the DROPPED registers
     - setup at least 3.33 ns, hold at least 0.327 ns
   * - Worst slack of the top
     - setup +0.212 ns, hold +0.075 ns, the base's paths

The slews and slacks are the flow's, with the router's extraction (``reports/eco_nets.rpt``).
Sign-off's logic, timing and layout groups on this layout passed, its equivalence of the routed netlist with the patched synthesis decided in 38 s (``signoff run signoff/slowtime_eco2.toml --only logic,timing,layout``).

What it set
-----------

* The changed layers are Metal1 to Metal3 with Via1 and Via2, so ``ECO_CHANGEABLE`` and the GDS comparison allow those, and fill is drawn again on Metal1 to Metal3 alone (``ECO_FILL_LAYERS``).
* ``signoff/slowtime_eco2.toml`` bounds ``nets_rerouted`` at 81.
* Metal4 and Via3 were not needed.

Not checked here: the kit's DRC and LVS of the change, which the release run makes, and the fill's effect on the new nets' timing (``make fill-timing``).
