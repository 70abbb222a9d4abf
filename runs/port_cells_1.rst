Port cells 1 (release 2.0)
==========================

The top's abstract must stay release 1.3's byte for byte.
Its antenna figures follow each pin's port cell and the wiring of the pin's net, and run record Hand-off trial 1 found 239 of 346 pins with other figures on the 7.14 ns trial top.
Copies of that top with release 1.3's port cells, pin wiring and Metal1 keep-outs still left 9 pins different, because the router moved or jogged the drawn pin wiring where its own wires came too close.
The router's help says as much: wires already in the design are loaded, not routed anew, but may be moved to make way.

The new port cell stage (Clock tree and routing note, Port cells) runs after the clock tree.
It sets release 1.3's port cells from the table that ``scripts/port_cells/table.py`` wrote from release 1.3's final DEF, puts placement blockages under the Metal1 runs of the pin wiring, and draws the pin wiring as special wiring, which the router never routes or moves.
The route stage draws the same shapes again as signal wiring after its repair rounds.

Run
---

We copied the 7.14 ns trial build, where both levels are routed at 7.14 ns, and reran the top from the new stage with the trial's ``cts.odb`` held (``make build/slowtime/final.odb -o build/slowtime/cts.odb PNR_THREADS=4``).
The abstract was then written as the hand-off writes it, with ``make handoff HANDOFF_TRIAL=1`` and ``HANDOFF_LEF_REFERENCE`` naming release 1.3's abstract, and checked with ``make check-handoff-lef``.
The port cell stage reported::

    port cells: 344 pins, 40 masters swapped, 295 cells placed anew, 0 buffers inserted
    port cells: 21 placement blockages under Metal1 pin wiring
    total displacement        595.0 u
    max displacement           34.4 u
    port cells: 344 pin nets held as special wiring

and the route stage, after its repair rounds::

    port cells: 344 pin nets released with their wiring, 21 placement blockages removed
    worst slack slow: setup 0.294 ns, hold 0.246 ns
    worst slack fast: setup 1.801 ns, hold 0.079 ns
    [INFO DRT-9905] check_wiring: 0 faults.

Results
-------

The layout's own abstract is release 1.3's file byte for byte (sha256 ``ba9512f7...``), so every pin has release 1.3's figures and the hand-off hands over release 1.3's file::

    build/slowtime against release 1.3: the abstract is the recorded one byte for byte
    layout's own antenna figures against the handed-over abstract: build/handoff_work/lef/slowtime.lef: 346 pins, 0 with antenna figures other than the reference's

A table written by the same script from the new ``final.def`` equals the committed table in every row but the instance names.

.. list-table:: The 7.14 ns trial top against release 1.3's abstract (346 pins), slack in ns
   :header-rows: 1

   * - top
     - pins with other figures
     - pins worse for the chip
     - route and finish, setup and hold (flow)
     - sign-off at 140 MHz, setup and hold
     - router violations
   * - trial as routed (Hand-off trial 1, Grade trial 1)
     - 239
     - 120
     - +0.231, +0.056
     - +0.230, +0.078
     - 0
   * - best copy of Hand-off trial 1 (port cells, drawn wiring, keep-outs)
     - 9
     - 6
     - +0.179, +0.062
     - not run
     - 0
   * - port cell stage, this run
     - 0
     - 0
     - +0.294, +0.079
     - +0.298, +0.079
     - 0

The flow's slack is the same at the end of the route stage and at the finish stage.
The sign-off figures come from ``signoff run signoff/slowtime_140.toml --only parasitics,slack,electrical,clocks``, which passed all four groups.
The port cell stage takes about 1 s.
The route stage took 61 s against 60 s for the trial's own route stage, both rerun from the same copy with four threads.
``make equiv-final-slowtime`` proved the new ``final.v`` EQUIVALENT in 25 s, ``make check-spares`` and the routed floorplan check of the top passed, and ``check_antennas`` on ``final.odb`` found no violation.

Special nets are neither estimated nor extracted, so the route stage's repairs saw only the pin loads of the 344 pin nets.
Its reports at the end, and the finish stage's, read their wiring.

Bad inputs
----------

* A table without ``core_rst_n`` stopped the stage with ``port cell table: pin core_rst_n not in``.
* The script stopped on a DEF with a second cell on ``reg_wdata[6]``'s net and on the partition's DEF (``3 cells on net core_rst_n, not one``).
* On a scratch copy of ``cts.odb`` the port buffer of ``scan_in[16]`` and of ``reg_rdata[3]`` and the repair buffer behind each were removed, so that the pins reached flop pins directly, as new logic at a port would. The stage inserted two buffers of release 1.3's masters at release 1.3's places, and the route stage routed that copy with no violation.

Not run
-------

* GDS and fill of the new top, and the sign-off groups drc, lvs, antenna and routing on it.
* The rest of the hand-off and ``make check-handoff``, because that hand-off read the trial's sign-off parasitics, which belong to the old layout.
* The port cell stage together with the scan retiming flop at ``scan_in``, which is not in this branch. Only the scratch copy above stands in for it.
