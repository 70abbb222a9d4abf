slowtime ECO 1: receiver enable on the routed top of release 1.1
=================================================================

Release 1.2 adds CHANNEL_ENABLE as a functional ECO on the signed-off routed top of release 1.1.
``make`` first rebuilds both frozen layouts and ``make check-frozen`` compares their ``final.def`` with release 1.1's, then the patched RTL is synthesized with the frozen synthesis script and the ECO stage applies the difference to a copy of the frozen top's final database.
Every run here used 6 threads for the layout and 8 for sign-off, from the layouts of commit 6116c05 onwards (the ECO stage's own code changed after that only in its reports).

Frozen layouts
--------------

The rebuild of this session gave the partition's ``final.def`` 94c98851 and the top's fa7fb337, the checksums of whole sign-off 3 (release 1.1).
A first rebuild gave the top 29ed32f5, because ``make slowtime-gds rx_channel-views`` in one call synthesized the top before the partition's timing view existed.
The release build makes the levels in separate calls, and so do ``make layouts`` and ``make signoff`` now.

Patch
-----

The patch comes from the frozen and the patched synthesis and the frozen routed netlist (``scripts/eco/netlist_patch.py``).
Synthesis restructured logic well away from the change: 1,519 register pins of the patched netlist have a cone that differs in structure from the frozen one although the RTL behind them did not change (the skid buffers' write decode, the divider and the DMA among them).
A patch that follows every structural difference would have added 6,388 cells and removed 6,929.
The patch therefore takes new cones only for the 13 registers whose next-state function the RTL change alters (listed in ``eco/channel_enable/changed_registers.txt`` and in the Top units note), plus the nine new registers, and sign-off's ``equiv`` and ``rtl`` show that no other register changed.
Inside those cones every net whose structure the frozen synthesis also has is taken from the routed netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - registers added
     - 9 scan flops
   * - cells added by the patch
     - 153 (144 in the cones, 9 registers)
   * - register pins rewired
     - 13
   * - cells removed (only the old cones used them)
     - 72, of them 20 hold and repair buffers of the frozen top
   * - buffers added by the repair round
     - 107 (76 hold, 29 slew and load, 2 fanout)
   * - cells added in all, removed, moved, resized
     - 260, 72, 0, 0
   * - nets routed again by the ECO, and by the router in all
     - 457, 688

Placement, clock and scan
-------------------------

New cells start at the mean of the cells that drive them and that they drive, and the legaliser moves only them, with every frozen cell locked.
The four snapshot bits follow only their inputs, so they stay in the sequencer beside the snapshot gate's leaves.
Each new register joins the nearest clock leaf of its own kind that has room under the fanout limit of 8, and no clock cell is added:

* ``cfg_channel_enable[0:1]`` on ``clknet_leaf_2__00395_``, ``[2]`` on ``clknet_leaf_1__00395_`` and ``[3]`` on the gated branch's next level up (``clknet_0__00395_``), since the snapshot gate's twelve leaves had only three free places;
* ``channel_enable[3:0]`` and ``frame_open`` on ``clknet_leaf_40_core_clk_tap_strip_4``, 250 to 430 um away, the nearest ungated leaf with room.
  That leaf also clocks the snapshot gate, and its extra load costs the snapshot registers 23 ps of hold at the fast corner (sign-off hold 0.080 ns on the frozen top, 0.057 ns on the ECO).

A first run also took branch nets above the leaves without looking at their polarity, and put five flops on the output of an inverter, so they were clocked on the falling edge (setup -2.022 ns).
Branch nets are now taken only at the leaves' polarity, and only when no leaf has room.
A second run named the new registers without the escapes that the frozen registers' bit indexes carry, and sign-off found 34 nets without parasitics at those registers' pins.

The nine flops went into links of core chain 17 nearest to them, which grew from 1,388 to 1,397 flops.

Timing through the new logic
----------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Before repair
     - After repair and routing
   * - hold, ``channel_enable`` to ``cfg_channel_enable`` (fast)
     - -0.314 ns
     - +0.285 ns
   * - hold, worst through new logic (fast)
     - -0.314 ns
     - +0.134 ns (``channel_enable[1]`` into a scan input)
   * - setup, worst through new logic (slow)
     - +2.129 ns (read data)
     - +2.998 ns

The top's worst setup path after the ECO is ``u_combiner.pending_write`` to ``pending_sum[16]`` at +0.434 ns, against +0.691 ns on the frozen top.
Its launching flop gained a load of the new scan-start logic, whose wire raised the output's load to 114 fF and its slew to 0.73 ns.

Sign-off
--------

The record runs of both tops (``signoff run ... -j 8 --record`` on the same build, this session) give:

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen top (``slowtime``)
     - ECO (``slowtime_eco1``)
   * - Verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks (``frozen`` added)
   * - Setup, hold (ns)
     - +0.691, +0.080
     - +0.434, +0.057
   * - Cells synthesized, routed
     - 11,967, 18,135
     - 11,973, 18,323
   * - Cell area (um2)
     - 404,579
     - 407,121
   * - IR drop, VDD
     - 0.312%
     - 0.313%
   * - Power, workload (mW)
     - 79.34
     - 79.40
   * - Mutants, all and control
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - Frozen table
     - n/a
     - ports, pins, pin order, outline, placement and clock tree unchanged but the 72 removed cells and 9 added sinks
   * - Goals of the ECO
     - n/a
     - 260 added (at most 330), 72 removed (at most 72), 0 moved (at most 0), 688 rerouted (at most 760)

DRC (with the kit's extra rules) and LVS pass on the ECO's merged GDS, with ``rx_channel`` a black box that passed in its own run, as on the frozen top.

Not checked here
----------------

* The flow's incremental global route writes no congestion report, so the ECO's overflow is not measured; its detailed routing ended with no violation.
* Nets are not held: the router moved 231 nets beyond the 457 of the ECO, and the goal on rerouted nets bounds that.
