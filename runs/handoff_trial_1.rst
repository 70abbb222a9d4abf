Hand-off trial 1 (release 2.0 targets)
======================================

We ran the hand-off targets of both grades on a copy of the 7.14 ns trial build, where both levels are routed at 7.14 ns, the 125 MHz configurations have ``--only`` runs of parasitics, slack, clocks and electrical, and the 140 MHz configurations have whole runs.
None of those sign-off runs passes as a whole, so the hand-off ran with ``HANDOFF_TRIAL=1`` and its manifest says ``"trial": true``.
The routed netlists were proved first with ``make equiv-final-rx_channel equiv-final-slowtime`` (both EQUIVALENT, 54 s).

Views of both grades
--------------------

``make handoff HANDOFF_TRIAL=1`` wrote the abstract, the partition's models of each grade (three sessions a grade), and the top's models and written SDC of both grades in both modes at the three corners, 43 files in 41 s with two threads a session.
Every model and partition session read the Liberty of one corner only.
``make check-handoff`` passed in 35 s::

    140 MHz func slow: inputs, setup: largest gap +0.0006 ns at rfft0_bin[1]
    140 MHz func slow: outputs, setup: largest gap -0.2964 ns at tx_code[1]
    140 MHz func slow: 676 port checks, 342 ports timed, allowed gap -0.400 to +0.025 ns
    140 MHz func slow, written SDC: 678 port checks, 342 ports timed, allowed gap -0.001 to +0.001 ns
    check-handoff: every check passed

.. list-table:: Model slack minus block slack, ns, at both grades
   :header-rows: 1

   * - corner
     - inputs, setup and hold
     - outputs, setup and hold
   * - slow
     - -0.0008 to +0.0006
     - -0.2965 to -0.0505
   * - typical
     - -0.0006 to +0.0005
     - -0.0494 to -0.0229
   * - fast
     - -0.0004 to +0.0004
     - -0.0348 to -0.0153

Both modes and both grades gave these figures within 0.0001 ns of each other.
The two grades' top models are the same but for their library names, and their written SDC files differ in the core period and in the bounds taken from it (8.0 against 7.14 ns).
The partition's models of the two grades differ in one value of the fast view, by 0.00001 ns.

The check was seen to fail on a hand-off folder with one grade's model removed (``no model, written SDC or partition model of the grade``) and on the 125 MHz written SDC given as the 140 MHz one, where every port read 0.86 ns better than the block.

The partition's typical and fast models of the hand-off differ from the flow's ``build/rx_channel/rx_channel_typ.lib`` and ``_fast.lib`` in 2,706 lines each, while the slow models are the same.
The hand-off session names the corner to the Grade 1 set-up, which then takes the late cell derate of 1.05, and the flow's view session names none and takes the slow corner's 1.092 at every corner.
The top's flow and sign-off therefore read the partition at the typical and fast corners with more derate than the hand-off does.

Abstract against release 1.3
----------------------------

The trial top's abstract has release 1.3's pins, outline and obstructions, and 239 of its 346 pins carry other antenna figures (167 inputs, 72 outputs).
Every pin whose port cell, the one cell on the pin's net, kept release 1.3's master and place (44 pins) has release 1.3's figures, and every pin whose figures changed has a port cell that moved (201) or changed master (38).
For 120 pins at least one figure is worse for a chip that checks its wires on the pin with release 1.3's figures: more metal inside (57 pins, up to 30.7 um2 of Metal5 on ``reg_wdata[6]``, where release 1.3 had none), a higher ratio inside (74 pins, ``ANTENNAMAXAREACAR`` up to 172.9 against 151.7 at most in release 1.3), less gate area (7) or less diffusion (16).

``scripts/handoff/compare_lef.py --within`` now judges whether a layout's figures lie within a reference abstract, and it was seen to pass on release 1.3's abstract with one pin's metal area lowered and to fail with one raised and with one gate area lowered.
The hand-off hands over the reference named by ``HANDOFF_LEF_REFERENCE`` only where that check passes, and ``make check-handoff-lef`` holds the handed-over file to release 1.3's whole-file digest and the layout's own figures to the handed-over file.

We then kept release 1.3's port cells on copies of the trial top after its clock tree stage, with scripts that are not in the flow, and routed and finished each copy with the flow's own stages.
The port cells' masters, places and orientations were read from release 1.3's final DEF, and the cells were fixed in place and kept from repair.

.. list-table:: Antenna figures against release 1.3's abstract (346 pins)
   :header-rows: 1

   * - top
     - pins with other figures
     - pins worse for the chip
     - pin nets routed otherwise than release 1.3
     - setup, hold (ns, flow's extraction, slow and fast)
   * - trial as routed
     - 239
     - 120
     - 300
     - +0.231, +0.056
   * - port cells of release 1.3
     - 78
     - 44
     - 85
     - +0.055, +0.058
   * - and release 1.3's wiring of the 344 pin nets, drawn before routing and kept from repair
     - 16
     - 12
     - 23
     - +0.151, +0.071
   * - and placement blockages under that wiring's Metal1 runs
     - 9
     - 6
     - 14
     - +0.179, +0.062

The worst setup path of all four is the core reset's recovery path into ``u_strip1.cfg_floor_min[8]``, which no port cell is on.
The router left no violation in any copy.
It moved parts of the drawn wiring of 14 nets by a track or added a jog, where the new layout's own wires came too close, and those nets hold the remaining differences.

So the figures of a new layout reach release 1.3's only where the port cells and the wiring between them and the pins are kept, and the router must keep its own wires clear of that wiring.
We recommend keeping both as release 1.3 placed them, and handing over release 1.3's abstract only where the layout's figures are within it.
A chip that checks with an abstract whose figures are too small can pass a wire that breaks the rule in silicon, while figures that are too large cost it at most a diode.

Not run
-------

* Sign-off of the copies with the kept port cells, and a hand-off of them. Their slack is the flow's own.
* The keeping of port cells and wiring in the flow itself, which needs release 1.3's final DEF as an input of the build.
* ``make base-digests`` and ``make check-base`` ran on this build under another record name, which was then deleted.
