Floorplan
=========

The four ``rx_channel`` partitions stand in one row along the south edge of ``slowtime``, all in R0, with the top's own logic in a strip along the north edge.
Data enters each partition from the south, and records and configuration cross its north edge to the strip.
This note derives the sizes from the synthesized netlists and records what the flow in ``flow/`` builds.
The positions and sizes below are settings in ``flow/rx_channel/setup.tcl`` and ``flow/slowtime/setup.tcl``, and the floorplan check (``make check-floorplan``) holds the placed design to them.

Grids
-----

Everything is placed on the cell grid, so rows and tracks line up across both levels.

* Sites are 0.48 um wide and rows 3.78 um tall.
* Metal1 to Metal5 get tracks at 0.48 um in x and 0.42 um in y, because the kit's own pitches miss the cell pins.
* Macros sit with their origin on a site in x and on a row in y, which also puts them on the 5 nm manufacturing grid.

Partition
---------

Side from area
~~~~~~~~~~~~~~

The specification's utilization limit is 66% of the core for cells and macros at the routed stage.
The clock tree, repair and hold buffers add about 15% to the synthesized cell area, so the synthesized area that a side can hold is

.. math::

   A_{cells} = (0.66 \cdot s^2 - A_{SRAM}) / 1.15

with four SRAMs of 784.48 x 191.34 um, so A_SRAM = 600,410 um2.
We keep the die on the grids, 2575 sites by 327 rows, which is 1236.00 x 1236.06 um (1,527,770 um2).
That side holds 354,700 um2 of synthesized cells, scan flops counted.

The synthesis at RTL freeze gives 24,497 cells and 337,537 um2 before the scan swap (337,658 um2 by the cells' LEF sizes, which the table below uses).
In the final layout (runs/rx_channel_groute_2.rst) the partition holds 417,504 um2 of cells and 600,410 um2 of SRAM, which is 66.6% of the core.
The cells grew 23.6% from synthesis to routing, against the 15% that the plan allowed.
``scripts/area_breakdown.py build/rx_channel/synth.v build/rx_channel/final.def`` gives the growth by class.

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - um2
     - share of synthesized area
   * - scan flops (swap from plain flops)
     - 2,742
     - +39,801
     - +11.8%
   * - repair buffers for slew, load, fanout and setup
     - 3,343
     - +24,935
     - +7.4%
   * - leaf clock buffers
     - 734
     - +10,754
     - +3.2%
   * - clock delay cells and trunk buffers
     - 195
     - +2,468
     - +0.7%
   * - cones of logic rebuilt by setup repair, less the cells they replaced
     - 773 and -462
     - +2,273
     - +0.7%
   * - tie cells, after the tie trees are taken apart
     - 608
     - +4,413
     - +1.3%
   * - hold buffers
     - 372
     - +2,952
     - +0.9%
   * - port buffers
     - 151
     - +1,125
     - +0.3%
   * - upsizing of logic, buffers and flops
     - 613
     - +1,083
     - +0.3%
   * - synthesized buffers and tie cells removed
     - -1,346
     - -9,992
     - -3.0%
   * - antenna diodes and leaf balance buffers
     - 3
     - +34
     - 0.0%

Scan and the clock tree alone take 15.7%, the whole allowance.
In the layout the 2,742 scan flops take 174,284 um2, the clock tree 13,251 um2 in 931 cells, and the 27 clock gates of synthesis 833 um2, unchanged.
About 1,800 of the repair buffers drive five to eight loads, which the fanout limit of 8 calls for.
At 66% the cells may take 407,919 um2, 9,585 um2 less than in that layout.
Attempts to recover that in the flow are recorded in runs/rx_channel_area_1.rst to runs/rx_channel_area_3.rst.

The table above is release 1.0's.
Since release 1.1, synthesis lets constant and equal registers go, keeping by name only ``u_output.peak_mag[16]``, which drives a port, and runs at high effort, and the tie cells serve up to eight loads each (runs/rx_channel_area_4.rst).
The register settings had also kept synthesis from simplifying the logic around those registers, which was most of the saving.
The RTL is unchanged.

.. list-table:: Partition area, release 1.0 and release 1.1 (whole sign-off 2 and whole sign-off 3)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - synthesized cells
     - 24,497, 337,537 um2
     - 19,926, 292,636 um2
   * - flops
     - 2,742
     - 2,649
   * - routed cells
     - 29,240, 421,823 um2
     - 24,330, 369,916 um2
   * - routed utilization
     - 66.91%
     - 63.51%

The cells still grow 26.4% from synthesis to routing, so the plan's 15% allowance stays exceeded, but the synthesized area is now low enough for the frozen outline.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

At exactly 66% the same cells would need a core of 1,542,432 um2, a square side of 1241.9 um, or 2588 sites by 329 rows (1242.24 x 1243.62 um) on the grids.
The top would then be 4 x 1242.24 + 3 x 10.08 = 5000.40 um wide and 7.56 + 1243.62 + 151.26 = 1402.44 um high, 7.013 mm2, which is over the specification's 7 mm2.
We therefore froze the outline at the 1236 um side, which held 66.6% to 66.91% routed until release 1.0 and 63.51% since release 1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline at 66%
     - Frozen outline
   * - partition
     - 1242.24 x 1243.62 um, 1.545 mm2
     - 1236.00 x 1236.06 um, 1.528 mm2 (63.51% routed in release 1.1)
   * - top
     - 5000.40 x 1402.44 um, 7.013 mm2
     - 4974.24 x 1394.82 um, 6.938 mm2

SRAM column
~~~~~~~~~~~

The banks are found by master name and sorted by hierarchical name, so bank k is ``u_store.g_bank[k]``.
Their pins lie on one long edge, so each pair faces its pins into one channel.

.. list-table::
   :header-rows: 1

   * - bank
     - orientation
     - origin (um)
     - pins face
   * - 0
     - MX
     - (0, 128.52)
     - north
   * - 1
     - R0
     - (0, 419.58)
     - south
   * - 2
     - MX
     - (0, 619.92)
     - north
   * - 3
     - R0
     - (0, 910.98)
     - south

The pin channels are 99.72 um tall (26.4 rows), the nearest row multiple to the planned 100 um.
The two pairs stand back to back with 9.00 um between them, which the halos fill completely.
The column is 973.80 um tall and leaves a south band of 128.52 um (34 rows) and a north band of 133.74 um.
The east region is 1236.00 - 784.48 = 451.5 um wide.
Each bank has a keep-out of 4.80 um on its sides and 7.56 um (two rows) above and below, so the router can reach the Metal2 pins.
Over the SRAMs only Metal5 is free for signals.

Pins
~~~~

Pins are placed by name on Metal4, on tracks, in a fixed order.

* ``rfft_*`` (46 pins) are on the south edge from x = 700.32 um at a 5.28 um pitch, under the ingress end of the south band and next to the mouth of the east region. The order is ``rfft_valid``, ``rfft_ready``, ``rfft_chirp``, ``rfft_bin``, ``rfft_i``, ``rfft_q``.
* ``core_clk`` is on the north edge at x = 1010.40 um, the middle of the east region, with 20.16 um kept clear on each side.
* All 108 other ports are on the north edge between x = 796.80 and 1231.20 um at 3.36 um, so none lies over the SRAM column. The record SRAMs of the top stand above the column.

Power grid
~~~~~~~~~~

We sized the grid for the placed design at the typical corner with an input activity of 0.2 and no clock gating, which gives 74 mW per partition (62 mA) and 81 mW for the strip.
The SRAMs need the grid to cross their Metal4 supply pins, and VDD! covers only the 38.8 um next to the pin edge, so the Metal5 pitch is set by that height rather than by current.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - first strap (um)
     - role
   * - Metal1
     - horizontal
     - 0.44
     - 3.78
     - row edges
     - cell rails
   * - Metal5
     - horizontal
     - 1.20
     - 30.24
     - 8.85 (VSS), 23.97 (VDD)
     - cross the SRAM pins
   * - TopMetal1
     - vertical
     - 2.20
     - 77.88
     - 19.47 (VSS), 58.41 (VDD)
     - supply pins

* Metal5 straps lie in the middle of a row, away from the rails, so the via stacks from Metal1 to TopMetal1 pass them. They take about 8% of Metal5.
* The TopMetal1 pitch is 1246.08 / 16 um, so the top's straps continue the partitions' own pins at the same x.
* A rail segment between two straps of its net is 77.88 um long and carries 18 uA, which drops 0.05 mV. The via stack at each crossing adds about 0.25 mV. The 2% budget of the partition (24 mV) is far from binding.
* The grid also pins its rails and Metal5 straps at the die edge. The flow removes those pin shapes, so the supply pins are on TopMetal1 only.

Top
---

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - part
     - size (um)
   * - width, 4 partitions and 3 channels of 10.08
     - 4 x 1236.00 + 3 x 10.08 = 4974.24
   * - band under the partitions, 2 rows
     - 7.56
   * - partitions, 327 rows
     - 1236.06
   * - band over the partitions, 2 rows
     - 7.56
   * - strip, 38 rows
     - 143.64
   * - height
     - 1394.82
   * - area
     - 6.938 mm2

The plan had three rows of port buffers under the partitions.
A partition's lowest rail is VSS and overhangs its edge by 0.22 um, and with an odd number of rows below it the top's rail at that height is VDD.
With two rows the rails meet on VSS, and the die is 3.78 um lower (0.9% under the specification's 7 mm2).

Partitions are placed at x = k x 1246.08 um and y = 7.56 um.

The row right over each partition and the rows that touch it are removed, because the grid trims their rails along the partition edge, and so are the row pieces in the channels.
One row runs the whole die width along the south edge.
It holds the buffers of the ``rfft*`` ports under their partition pins, and its rails reach the grid through the TopMetal1 pairs in the channels.
The top then has 628,200 um2 of rows for cells once the record SRAMs and their keep-outs are cut out.
The first placed top fills 59% of it (371,700 um2 after repair, from 11,959 synthesized cells), so the 38 rows are enough.

Each partition's third reset stage (``u_strip{k}.u_reset``) is fixed in the row over the partition, right above its ``core_rst_n`` pin, since the partition budgets only 3.0 ns for that input.

Partition abstract
~~~~~~~~~~~~~~~~~~

The specification gives Metal1 to Metal5 inside a partition to the partition, so the abstract that the top reads (``flow/lib/views.tcl``) blocks those five layers over the whole outline.
Only the signal pins are cut out, each on its own layer (Metal4), by a notch that reaches one track pitch (0.48 um) beyond the pin at its sides and at its inner end.
A 0.20 um wire centred on a 0.24 um pin then keeps 0.50 um from the blockage, against the 0.24 um that Metal4 asks beside wide metal.
The notch of ``core_clk`` is two pitches wide on each side, because the top's trunk wire there is 0.40 um wide with 0.42 um spacing, and one pitch would leave it 0.40 um.
No layer above or below a pin is opened, so the top reaches every pin with a flat Metal4 wire and never lands a via inside a partition.
The partition's own shapes that reach past its outline (rail ends 0.22 um below and above it, supply via stacks up to 0.31 um) and its TopMetal1 stay as drawn, since the top joins the TopMetal1 supply pins from TopMetal2.
The exact abstract is written beside it as ``rx_channel_exact.lef``.

The floorplan check also reads the routed top (``check_floorplan.py --routed slowtime build/slowtime/final.def``, part of ``make check-floorplan``).
It fails on any wire, patch or via of the top on Metal1 to Metal5 inside a partition outline that does not lie on a pin of that partition on the same net, and takes a via as 0.15 um on each side of its centre.
With the exact abstract the top had routed through gaps of the partitions and landed most pins through a Via4 whose Metal5 pad lay over the pin.
On the top of commit efe9d78 the check fails on 653 nets (8,518 shapes), 84 of them with metal more than 2 um inside a partition, and on the top of run 2 of "slowtime floorplan 2" it finds none.

Record SRAMs
~~~~~~~~~~~~

The two 416.64 x 118.78 um record SRAMs are in R0 side by side at the west end of the strip, at (4.80, 1273.86) and (431.04, 1273.86).
Their keep-outs meet between them and cover x = 0 to 852.48 um, and their top edges are 2.18 um under the north edge so that their origins stay on a row.
Their pins face south into the four rows of cells under the keep-outs (y = 1251.18 to 1266.30 um).

Once the partitions are closed to the top, every net between a partition pin and the strip runs in the strip's rows, and where a record SRAM stands those nets share the six rows under it with the SRAM's own pins.
At the earlier positions (x = 1430.40 and 2676.00 um) the east SRAM stood between the pins of ``u_channel2`` and ``u_channel3`` and the combiner, and global route left 67 gcells over full capacity along its pin edge and its east side (run 1 of "slowtime floorplan 2").
West of x = 796.80 um no partition has a pin, and the two SRAMs with their halos need 852.48 um, so 17 pins of ``u_channel0`` lie under the east end of SRAM 1's keep-out (x = 796.80 to 850.56 um at 3.36 um).
All 17 are static configuration inputs (``cfg_clean_iterations[4:0]``, ``cfg_clean_mult[7:0]`` and ``cfg_floor_min[3:0]``), registered in ``u_strip0`` in the rows right above them.
With the SRAMs at the west end the global route ends with no gcell over capacity (run 2 of "slowtime floorplan 2").

The record path now crosses the strip.
From the detector's write registers, which stood at x = 2239 to 2506 um before the move, to the SRAMs' A_DIN pins (x = 8 to 418 um for SRAM 0 and 434 to 844 um for SRAM 1) is 1.4 to 2.5 mm, and each write-data register drives the same bit of both SRAMs, 426 um apart.
At about 0.7 ns/mm with repeaters, 2.5 mm takes about 1.8 ns of the 7.76 ns left after the setup uncertainty, so the path fits in one cycle without a pipeline stage.
In the same run the placer spreads the detector's write registers over x = 852 to 2674 um and the record buffer's SRAM registers over x = 123 to 2648 um, and the routed slack at the slow corner is +4.072 ns into the record buffer's registers and +4.938 ns from them into the SRAMs.
The SRAMs' clock pins hang on the two westmost taps of the strip, at 2.720 and 2.705 ns against the strip registers' mean of 2.915 ns at the slow corner, so the trunk needs no early branch for them.
The read into the capture registers keeps +1.277 ns at the slow corner and the SRAM inputs +0.104 ns of hold at the fast corner, both with the flow's extraction of the routed database.

The keep-outs obey three rules, which the floorplan check holds:

* every keep-out stays at least 20.16 um (the clock pin clearance) from each partition clock drop at x = k x 1246.08 + 1010.40 um, and off the H trunk's row (y = 1258.74 um),
* no partition pin but a ``cfg_*`` input lies under a keep-out,
* no port of the top lies inside a keep-out.

Pins
~~~~

* ``rfft{k}_*`` are on the south edge, each at the x of the partition pin that it feeds, read from the partition's abstract.
* ``tx_*`` are on the west edge on Metal3 from y = 1253.70 um at 3.78 um, all below SRAM 0's keep-out, which begins at y = 1266.30 um.
* ``det_*`` (35 ports) are on the north edge from x = 857.28 to 1020.48 um at 4.80 um, right east of SRAM 1's keep-out.
* ``core_clk`` is at the middle of the north edge.
* The 120 other ports (``reg_*``, resets, ``host_clk``, test and scan) are on the north edge from x = 1856.64 um, at the pitch that fills 1856.64 to 2666.40 um with 20.16 um kept clear on each side of ``core_clk`` (6.24 um).

Power grid
~~~~~~~~~~

The strip has the partition's Metal1, Metal5 and TopMetal1 grid, with the same widths, pitches and offsets.
TopMetal2 straps run east to west over the whole die and join every partition's TopMetal1 pins, and the top's supply pins are on TopMetal2.
The rows under and between the partitions reach the grid through one TopMetal1 pair in each channel.

TopMetal2 is the top metal of the kit, so we assume the chip feeds the block only at its west and east ends.
At 314 mA in all (four partitions and the strip at the activity above), each of the 18 VDD straps carries 17.4 mA.
A strap of width w fed from both ends drops I R / 8, with R = 0.0145 x 4974 / w ohm.

.. list-table::
   :header-rows: 1

   * - TopMetal2 width (um)
     - drop (mV)
     - drop (% of 1.2 V)
   * - 8
     - 19.6
     - 1.6
   * - 12
     - 13.1
     - 1.1
   * - 14
     - 11.2
     - 0.93

We use 14 um at a 75.6 um pitch, which keeps the top inside its 1% and takes 37% of TopMetal2.
Current density is far below the kit's limits on every layer (a TopMetal1 strap carries at most 3.9 mA of its 33 mA).

Clock entry
-----------

``core_clk`` enters the top at the middle of the north edge, among the register port's pins.
Each partition takes it on the north edge at x = 1010.40 um, over the east region, so the drop from the strip lands at the same place in every partition.
The clock tree itself is built after placement and is not covered here.

Scan
----

Flops are swapped to their scan twins after the floorplan and stitched by location after a first global placement.
Each partition has four chains of equal length along a serpentine through horizontal bands.
The strip has three ``core_clk`` chains (``scan_in[18:16]``) and one ``host_clk`` chain (``scan_in[19]``).
The reset synchronizer stages (``u_core_reset``, ``u_host_reset``, each ``u_strip{k}.u_reset`` and ``u_strip{k}.u_strip_reset``, and the third stages ``u_sequencer_reset``, ``u_combiner_reset``, ``u_detector_reset`` and ``u_record_reset``) are left as plain flops, and no chain ends on a synchronizer's first stage.

The 32 retiming flops of the partition chains (``scan_in_retimed``, ``scan_out_retimed``) are also left as plain flops.
The floorplan fixes each one right under its scan pin, in the six rows below the lowest of release 1.3's port cells near the scan pins, because the north pins stand closer together than a flop is wide.
Placed among the port cells, the flops' pins could not be reached past the held pin wiring, and the router ended with three violations it could not clear.
The floorplan check requires each of the 16 partition chains to pass exactly one retiming flop at either end.
Both ends of every chain are retimed, not ``scan_in`` alone.
In run record Grade trial 1 the partition's ``scan_out`` met 7.14 ns by 0.036 ns (0.026 ns with the fill estimate) behind 5.26 ns of the top's strip, which is less than one layout of the top moved from the next.

Spare cells
-----------

Both levels carry spare cells, so that later changes of a few gates can be made in metal alone.
The spare stage (``flow/lib/spares.tcl``) inserts them after the first global placement, ahead of scan stitching and the clock tree, with the settings of each level's ``setup.tcl``.
Every spare is named ``spare_`` followed by its group (``c00`` for a cluster, ``b00`` for the top's bank), its type and a number.

Clusters
~~~~~~~~

A cluster holds 18 gates and flops and 6 tie cells in three abutting rows, 28.32 x 11.34 um.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - inputs tied
   * - ``sg13g2_sdfrbpq_1`` (scan flop with reset)
     - 2
     - low (``D``, ``SCD``, ``SCE``, ``CLK``, ``RESET_B``)
   * - ``sg13g2_nand2_1``
     - 4
     - high
   * - ``sg13g2_nor2_1``
     - 4
     - low
   * - ``sg13g2_inv_1``
     - 2
     - low
   * - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - low
   * - ``sg13g2_buf_4``, ``sg13g2_dlygate4sd3_1``
     - 1 each
     - low
   * - ``sg13g2_tielo``
     - 5
     -
   * - ``sg13g2_tiehi``
     - 1
     -

NAND2 and NOR2 make up most of a cluster because together with inverters they make any function, and a register or control change needs many gates of one kind (clearing DROPPED, the change planned for release 1.4, takes about 22 gates, 16 of one function).
NAND2 inputs are tied high and all others low, so a NAND2 or a NOR2 becomes an inverter when one input is moved and the other stays on its tie.

No tie cell drives more than 8 inputs, the kit's fanout limit, which repair can't mend on a dont_touch net.
The stage shares the loads of each value evenly among as many ties as that takes, so the 33 low inputs of a cluster get five tie-low cells and its 8 NAND2 inputs one tie-high cell.
Every output is left open, and the flops' clock pins are tied low, so no spare is a sink of the clock tree.

Grid and reach
~~~~~~~~~~~~~~

Every logic cell must lie within 150 um of a cluster, measured in a straight line from the cell's centre to the nearest point of the cluster's outline.
The stage aims at 135 um and keeps 15 um for cells that later placement and repair move or add, and it counts the port pins as well, whose buffers come later.
Clusters stand at the centres of a regular grid over each band of at least three adjacent rows.
A band is divided into equal steps, as many as its extent divided by the pitch rounded up, so the step in effect is never larger than the pitch.

On a square step s the farthest point lies at a corner, s/√2 from the centre, so s ≤ 135 x √2 = 190.9 um keeps every cell within reach of a centre.
The partition uses a pitch of 180 um, which divides its 1236 um into seven steps of 176.6 um.
The farthest cell is then 124.9 um from a cluster's centre and 111.0 um from its outline, which leaves room for clusters that have to stand aside from the SRAMs and their pins.
The 20 grid points over the SRAM column are dropped, and the stage adds a cluster wherever cells are still beyond 135 um, which puts four clusters into each of the two SRAM pin channels.
The partition has 37 clusters, 29 on the grid and 8 in the channels.

The top's strip is one band of 39 rows (147.42 um), less than the 180 um pitch in y, so its clusters stand in one line at mid-height.
A step s along the line keeps every strip cell within √((s/2 - 14.16)² + (73.71 - 5.67)²) of a cluster's outline, which reaches 135 um at s = 261.5 um.
The top uses 240 um, which gives 21 steps of 236.9 um over the 4974.24 um width and a farthest cell 124.5 um from an outline (139.5 um from a centre).
The four points over the record SRAMs' keep-outs are dropped, which leaves 17 clusters on the line.
The stage adds four clusters in the rows under the keep-outs, one in the strip next to them and eight in the south row of port buffers, where a cluster is one row of 84.96 x 3.78 um.

.. figure:: rx_channel_spares.png

   The routed partition with its 888 spare cells highlighted in orange, signal and supply wiring hidden (whole sign-off 5, the release run of the base).
   The four SRAMs are the empty boxes on the west side.

Bank
~~~~

Most register and control changes land in the register file and the frame sequencer, so the top has a denser bank between the two blocks.
Bank ``b00`` stands in four rows (24.00 x 15.12 um) at the mean of the two blocks' centroids and holds 44 cells: 14 NAND2, 10 NOR2, 2 XOR2, 6 inverters, 2 MUX2, a buffer of drive 4, 5 tie-low and 4 tie-high cells.
Its 26 two-input gates exceed the 20 that the plan asks for within 300 um of both blocks.
The stage fails if the bank's centre lies more than 300 um from either centroid.

Protection
~~~~~~~~~~

* Spares are placed FIRM, which the DEF writes as FIXED, so detailed placement and the repair rounds never move them.
* Spare gates, ties and tie nets are set dont_touch as they are inserted, so repair and the router leave them alone.
* Spare flops are set dont_touch only after the clock tree is built (``flow/lib/cts.tcl``), because the tree builder stops at a dont_touch flop even when its clock is tied off.
* ``spare_*`` is part of each level's ``scan_exclude``, so no spare flop is stitched into a chain. Right after stitching, the place stage fails if any spare output drives a net other than a spare's or any spare input has left its tie.
* The rebuild of constant trees skips every dont_touch tie cell but its own, so the spares and the revision bits keep their ties.

Revision ties
~~~~~~~~~~~~~

Each of the eight revision bits (``u_register_file.gen_revision[N].u_revision``) has its tie-high and tie-low cell abutted in one row, in the same orientation, at the mean place of the bit's loads.
Both cells and their nets are dont_touch and the cells are FIRM, so a metal change flips a bit by moving one wire from one tie to the other.
In whole sign-off 5 the pairs stand between x = 2845.92 and 2946.72 um and y = 1281.42 and 1341.90 um, beside the bank.

Spare table and counts
~~~~~~~~~~~~~~~~~~~~~~

``scripts/spares/table.py`` writes the spare table ``build/LEVEL/spares.csv`` from the placed DEF, with the name, master, type, place, orientation and group of every spare.
The spare check (``make check-spares``, see :doc:`checks`) holds the routed DEF of both levels to their tables.

.. list-table:: Spares in whole sign-off 5
   :header-rows: 1

   * - figure
     - ``rx_channel``
     - ``slowtime``
   * - groups
     - 37 clusters
     - 30 clusters and the bank
   * - spare cells
     - 888
     - 764
   * - share of the level's cells (fill, decap and antenna cells left out)
     - 3.54% of 25,053
     - 4.04% of 18,922
   * - NAND2, NOR2
     - 148, 148
     - 134, 130
   * - flops
     - 74
     - 60
   * - tie-low, tie-high
     - 185, 37
     - 155, 34
   * - farthest logic cell from a cluster's outline
     - 110.3 um
     - 129.1 um
   * - two-input spare gates within 300 um of the register file and the frame sequencer
     -
     - 53

The plan estimated about 2% of each level's cells.
A quarter of every cluster is tie cells, and the gates and flops alone come to 2.66% of the partition and 3.04% of the top.
With the spares in, the partition's cells and SRAMs take 981,223 um2, which is 64.23% routed utilization, within the 66% limit.

Releases 1.2 and 1.3
--------------------

Release 1.2 was an ECO that kept the outline, the pins, the macros and every cell of release 1.1's top where they were.
Release 1.3 lays out both levels again from the RTL with the same outline, pins, macro places and power grid, and with the spare cells above.
The placed and routed checks read the layouts of ``build/rx_channel`` and ``build/slowtime``.

Open points
-----------

* The record SRAMs no longer stand each over a partition's SRAM column, as the specification's floorplan plans. SRAM 1 reaches 63.20 um past the column of ``u_channel0``, over its 17 configuration pins (`Record SRAMs`_).
* After a full route, ``build/slowtime/reports/groute_congestion.rpt`` holds markers that the post-route repair's incremental global route wrote (seven in run 2 of "slowtime floorplan 2", each under its capacity), although the route stage's global route left none. The flow report check counts them as overflow.
