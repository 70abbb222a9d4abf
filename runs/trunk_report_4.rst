Trunk report 4: the trunk rule down to the last buffer level
============================================================

The specification asks for every trunk net, from the top's root down to the last buffer level, on Metal4 and Metal5 at twice the minimum width and spacing.
The clock stage gave the rule and the two layers only to the flow's own trunk, from the clock port down to the taps and SRAM branches.
Below each tap and clock gate the tree builder adds its own levels, with the default rule and on any layer.
The trunk report counted only port nets, nets named as trunks and nets that already had the rule, so it could not see those nets, and its pass covered the narrower set.

Report
------

The report now traces each clock from its port through every buffer, inverter, delay cell and clock gate, as the clock stage does, and judges every net that feeds another such cell or a partition's clock pin.
A net that drives only registers and SRAMs is a leaf and is left out.
Run on the partition as built from commit 7b80f83 (the layouts of run record Grade base 1), it fails::

    rx_channel (build/rx_channel/final.def)
        clock        nets  off rule    access    Metal4    Metal5   (um)
        core_clk      553  35117.42      1.80   1904.02   3020.84
    MISS rx_channel/_00257_ 1.30 rule default, not grade1_trunk
    ...
    trunk report: FAIL (530 misses)

So 530 of the partition's 553 trunk nets, with 35,117 um of wire, lay off the rule.
The top of that build was not laid out on this machine, and no figure of it was taken.

Fix
---

Three changes to the clock stage and one to the route stage (commits bca84b5, 9bf6a63 and cd011fa):

* After the trees and their balance, the clock stage traces each clock as the report does and gives the trunk rule and Metal4 to Metal5 to every net that feeds another tree cell or a partition pin (``tree nets`` in the stage's log).
* A clock gate whose registers lie under several nodes gets a clone at each further node with 8 or more of them, at their centroid and with the same enables.
* The pin landings, which route a short trunk net as one Metal4 column with a via stack on each pin, now also take the nets that a tree cell or clock gate drives, not only those of delay cells.
* After the routed repair, the route stage runs the trunk report on a DEF of its database and reads the router's markers, and routes again, alone and with every other wire in place, each trunk net that either names, for up to three rounds.

Trials
------

Each trial is both levels through the whole flow at 7.14 ns with 12 threads.
Slack is the flow's own extraction at the slow corner, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Partition
     - Top
   * - rule on tree nets only
     - global route 14 gcells over capacity (Metal4 11, Metal2 3) at the pin channels' edges, stopped there
     - not run
   * - with gate clones
     - 0 gcells, 381 trunk nets, 1 miss, 0 DRC, setup +0.217 ns
     - 954 trunk nets, 24 misses, 0 DRC, setup +0.390 ns
   * - with landings for tree cells, and guides below Metal4 removed away from pins
     - 3 misses
     - 7 misses, 2 router markers (a short between a trunk net and the held pin net ``reg_wdata[6]``)
   * - the nets of the trial above routed again alone (a script outside the flow)
     - 0 misses, 0 DRC
     - 0 misses, 0 DRC
   * - landings for tree cells, trunk repair, no guide change
     - one repair round of 2 nets; 381 trunk nets, 0 misses, 0 DRC, setup +0.236 ns, hold +0.080 ns
     - one repair round of 8 nets; 838 trunk nets, 0 misses, 0 DRC, setup +0.143 ns, hold +0.069 ns
   * - the flow as committed: as above, and the top without gate clones
     - the same layout, byte for byte
     - one repair round of 4 nets; 789 trunk nets, 0 misses, 0 DRC, setup +0.548 ns, hold +0.073 ns

The overflow came from the gated trees.
The gates of CLEAN, the FFT and the ingress stand in the east region, and their trees reached registers in both pin channels.
The channels' Metal5, already full with the SRAM buses and the signals that cross the macros, took those trees at double width, and the signals that no longer fitted dropped onto the Metal5 rows over the macros through gcells where Metal2 and Metal4 have no capacity.
With the clones each gated tree stays under one node, and the global route has no overflow.

The misses after detailed routing were jogs of 1 to 13 um on Metal1 to Metal3, beside a pin whose Metal4 track the router had given to another net, between two Metal4 segments under a power strap, or a Metal1 link between two abutting cells.
The landings took the two-pin cases, and removing guides changed little (12 and 23 guides) and is not kept.
Routed again alone, every remaining net came back on Metal4 and Metal5 in one round.
The top's clock pin nets are held as release 1.3's special wiring while routing, so the repair's report leaves out special nets (``--skip-special``), and the final report judges them as signal nets.

The top keeps its gates whole (commit 0725bec).
With 19 clones of the combiner's entry gates, the routed top's equivalence check paired none of them with the RTL's gates and ended undecided after 1,344 s, and again after 930 s with the checker's ``cloned_gates: allow``; the partition's 30 clones pass.
The clones had also cost the top's ``det_ready`` path 0.14 ns in sign-off, since the moved gates' registers raised the mean arrival that the top's input budgets count from.
Without them the top routes with no overflow and one repair round, and its worst path in the flow's extraction is +0.548 ns.

Result
------

``make trunk-report`` on the layouts of this commit::

    rx_channel (build/rx_channel/final.def)
        clock        nets  off rule    access    Metal4    Metal5   (um)
        core_clk      381      0.00     93.66  12637.78  19970.42
    slowtime (build/slowtime/final.def)
        clock        nets  off rule    access    Metal4    Metal5   (um)
        core_clk      782      0.00    185.28  18358.16  38154.88
        host_clk        7      0.00      2.29    231.00    468.96
    trunk report: PASS (0 misses)

The clones give the partition 30 more clock gates.
A landing moves a gate that drives one buffer next to that buffer, and at the top the builder had put some combiner entry trees up to 310 um from their gates, so those gates move that far and their enable nets grow.
A rebuild of the partition from synthesis in a second checkout gave the same final DEF, GDS, netlist, database and views byte for byte.
