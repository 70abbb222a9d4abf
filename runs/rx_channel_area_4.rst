rx_channel area 4: registers, tie cells and buffers at synthesis
================================================================

The release layout of the partition holds 421,823 um2 of cells, 66.91% of the frozen core, and the specification's 66% leaves 407,919 um2.
This attempt left the flow settings alone and worked on the synthesized netlist and on the tie cells.
Two changes pay and were kept: synthesis of the partition lets constant and equal registers go and runs at high effort, and the tie trees are regrouped eight loads to a tie cell.
Together they bring the finished layout to 366,739 um2 (63.30%), with setup, hold, equivalence and the RTL check passing.

Every run started from commit 3cb1005 with 4 threads.
Areas come from ``scripts/area_breakdown.py`` on the DEF of the stage, against the netlist of the same run.
The placement figures are from ``make rx_channel-place``, and the slacks there are with ideal clocks.

Registers
---------

Synthesis of the partition ran with the register policy ``keep`` and the setting that keeps constant and equal registers too.
That setting also has synthesis build the logic between registers as the RTL writes it.
We ran synthesis without it and compared the register records with the release's:

.. list-table::
   :header-rows: 1

   * - register bits
     - kind
     - bits
   * - ``u_ingress.wr_data[63:32]``
     - equal to ``wr_data[31:0]``
     - 32
   * - ``u_clean.g_lane[*].u_lane.kernel_q``, 13 low bits of each lane
     - constant 0
     - 26
   * - ``u_clean.rd_addr``, ``read_base``, ``wr_addr`` and ``range_q``
     - equal to each other or to ``stage[3]``
     - 12
   * - ``u_fft``: sum bit 0 pairs, ``wr_addr[10:5]``, product and twiddle sign bits
     - equal to their twin
     - 19
   * - ``kernel_q[15]``, lane 1 ``magnitude[16]``
     - equal to their twin
     - 3
   * - ``u_ingress.decoded_weight[15]``
     - constant 0
     - 1

The 42 unread bits that the release already drops are not counted here.
No register holds a complement, since the netlist still stores each value in its own polarity.

``u_output.peak_mag[16]`` is constant 0 too, and drives a port.
Without its register the port hangs on a tie cell, which sign-off's structure check counts as a constant output, and the flow's tie regrouping stops on it (``tie tree reaches port net peak_mag[16]``).
That bit alone is kept by name, and 93 bits go.
No other register is named by the constraints, the sign-off configuration, the scan and four-state scripts or flat timing.

The free policy takes three more bits (``magnitude[16]`` of lane 0, ``reduced_key[22]``, ``wr_lane[1]``), one of them by assuming a power-up value.
It cannot keep ``peak_mag[16]`` by name, and its self-check of the registers is by simulation only, so we did not place it.

.. list-table::
   :header-rows: 1

   * - figure
     - release
     - free policy
     - keep, registers may go
     - same, ``peak_mag[16]`` kept
     - same, high effort
     - same, maximum effort
   * - flops
     - 2,742
     - 2,645
     - 2,649
     - 2,649
     - 2,649
     - 2,649
   * - synthesized cells (um2)
     - 337,658
     - 295,626
     - 298,026
     - 296,711
     - 292,717
     - 291,906
   * - placed cells (um2)
     - 400,679
     - not placed
     - stopped at the tied port
     - 354,831
     - 351,090
     - 351,841
   * - placed utilization
     - 65.53%
     -
     -
     - 62.53%
     - 62.28%
     - 62.33%
   * - placed setup, hold (ns)
     - +0.121, -0.069
     -
     -
     - +0.262, +0.083
     - +0.196, -0.048
     - +0.080, -0.034

Of the 40,947 um2 that the policy saved at synthesis, 4,616 um2 are flops, 1,139 um2 buffers and 35,192 um2 logic between the registers.
High effort took another 3,994 um2 at synthesis and 3,741 um2 at placement.
Maximum effort was smaller at synthesis but 751 um2 larger at placement, so high effort was kept.

The equivalence job of the synthesized netlist (``make equiv-rx_channel``) passed on the free, the keep, the medium-effort and the high-effort netlists, in 14 to 18 s each.
That of the routed netlist (``make equiv-final-rx_channel``) passed on the medium-effort layout in 10 s and on the combined one below in 8 s.
The maximum-effort netlist and those of the next section were placed only, and not proved.
Sign-off's RTL check followed the merged registers without a ``[[retimed]]`` entry (``build/so_rtl_also``)::

    PASS  rtl          7 of 7 items passed, 298 s
            note: not a full proof: 237 of 9352 compare points rest on 20000 random cycles

The release's whole sign-off left 285 of 9,413 points to random cycles.

Tie cells
---------

In the release's finished layout 607 tie cells serve 2,566 constant inputs.
Of these, 2,512 are ``RESET_B`` pins of flops that have no reset in the RTL, since the kit has no flop without one.
The tie regrouping cut the loads into 40 um squares and each square into runs of eight, so many squares ended with a partly filled tie cell.
It now halves the loads across their longer side, with a multiple of eight on one side of each cut, until a group holds at most eight loads and spans at most 100 um (width plus height).

We tried the bound on the 3,114 tie loads of the release's placed layout before choosing it:

.. list-table::
   :header-rows: 1

   * - span bound (um)
     - 40
     - 80
     - 100
     - 150
     - none
   * - tie cells
     - 967
     - 531
     - 480
     - 447
     - 390
   * - median span of a group (um)
     - 24
     - 49
     - 53
     - 56
     - 61

Without a bound a few groups spanned over 1,000 um.
At 100 um the release netlist placed with 489 tie cells in place of 609, 3,549 um2 in place of 4,420, and its cells came to 399,808 um2 (65.47%).
The combined layout routed with no router violation and passed sign-off's routing check (``build/so_rtl``).

Repair buffers
--------------

The placed release netlist loses 1,290 synthesized buffers and ties and gains 3,451 repair buffers, most of them in the first timing-driven global placement.
We tried four synthesis settings on the high-effort netlist:

.. list-table::
   :header-rows: 1

   * - synthesis setting
     - synthesized (um2)
     - repair buffers (um2)
     - placed cells (um2)
   * - high effort, as kept
     - 292,717
     - +20,759
     - 351,090
   * - fanout limit of 8 on the design
     - 292,717
     - +20,759
     - 351,090
   * - buffer trees kept for the layout
     - 290,380
     - +19,984
     - 351,203
   * - buffers for data pins from a fanout of 8
     - 293,436
     - +20,748
     - 351,342
   * - area as the goal
     - 293,173
     - +23,217
     - 356,091

The fanout limit of 8 is the Liberty default, which synthesis already honours, and the netlist came out the same.
Buffer trees that synthesis keeps are taken down and built again by placement, which spends about the same.
None of these paid, and none was kept.

Combined result
---------------

The kept synthesis and the new tie grouping went through placement, clock tree, route and finish (``make rx_channel-gds``).

.. list-table::
   :header-rows: 1

   * - class (um2)
     - release
     - area 4
   * - synthesized cells
     - 337,658
     - 292,717
   * - scan swap
     - +39,801
     - +38,451
   * - repair buffers
     - +25,679
     - +19,980
   * - leaf clock buffers
     - +10,754
     - +10,297
   * - removed synthesized buffers and ties
     - -9,965
     - -7,601
   * - remapped logic, less removed logic
     - +2,526
     - +2,123
   * - hold buffers
     - +5,577 (731)
     - +1,747 (233)
   * - tie cells
     - +4,405 (607)
     - +3,382 (466)
   * - other clock cells, port buffers, resizing and diodes
     - +5,388
     - +5,643
   * - cells in the layout
     - 421,823
     - 366,739
   * - utilization
     - 66.91%
     - 63.30%
   * - placed cells
     - 400,679
     - 350,176
   * - setup and hold, flow global route (ns)
     - +0.183, +0.067
     - +0.640, +0.065
   * - setup and hold, flow finish (ns)
     - +0.466, +0.102
     - +0.461, +0.066
   * - setup and hold, sign-off (ns)
     - +0.466, +0.114
     - +0.461, +0.079

::

    figures: period_ns=8 setup_slack_ns=0.46148 hold_slack_ns=0.078672
    PASS  electrical   19 of 19 items passed, 56 s
    PASS  slack        42 of 42 items passed, 56 s

The layout has 41,179 um2 to spare against the limit.
The equivalence job of the synthesized netlist (``make equiv-rx_channel``) and that of the routed one (``make equiv-final-rx_channel``) both ended in exit 0.
The broken copy of the routed netlist still failed its job (exit 1), as it must.
Sign-off's gate-level bench passed on both netlists (``build/so_gatesim``, 20 of 20 items), and so did the four-state check of the synthesized netlist and the scan shift check of the routed one.
Sign-off's design, structure, equivalence, routing and RTL checks passed on this layout (``build/so_rtl``)::

    PASS  rtl          7 of 7 items passed, 491 s
            note: not a full proof: 243 of 9352 compare points rest on 20000 random cycles
    figures: wire_length_um=1.3082e+06

The release's wire length was 1,606,900 um.

Not checked
-----------

* No whole sign-off ran on this layout, and the top was not laid out again on the partition's new views.
* Sign-off's record check compares with ``runs/signoff.csv``, which holds the release's cell area, cell count, wire length and hold slack, so a whole run with this layout will fail it until those rows are written anew.
* The flat timing across the hierarchy was not run.
* The tie bound of 100 um was chosen on the release's placement and was not tried at other values through route.
