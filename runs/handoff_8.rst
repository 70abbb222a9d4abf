Hand-off 8 (release 1.4)
========================

``make handoff``, ``make check-handoff`` and ``make check-handoff-lef`` on the build of whole sign-off 7 (commit 9cea832), with an empty ``HOME``.

* ``make handoff``: exit 0, views written from the change's routed top (``build/slowtime_eco2``) and its sign-off run ``slowtime_eco2``.
* ``make check-handoff``: exit 0, ``check-handoff: every check passed``; inputs within 0.0008 ns of the routed block at the pins, outputs from 0.036 to 0.310 ns pessimistic.
* ``make check-handoff-lef``: exit 0::

    build/slowtime_eco2 against release 1.3: build/handoff/lef/slowtime.lef: macro slowtime, 346 pins with 483 rectangles, 14 obstruction lines, 1493 antenna lines left out
    build/slowtime_eco2 against release 1.3: pins and outline sha256 db9b8beba17eb1c24aff7093b723cc22998bd4f689ead708ebf2b4631a5fd81d, recorded db9b8beba17eb1c24aff7093b723cc22998bd4f689ead708ebf2b4631a5fd81d
    build/slowtime_eco2 against release 1.3: the pins, outline and obstructions are the recorded abstract's

The abstract's sha256 is ba9512f70d777779..., the whole-file digest of release 1.3's abstract recorded with ``eco/abstract_1.3.sha256``, so the change's abstract is release 1.3's byte for byte, antenna figures included.
The other views equal hand-off 7's but for the dates in the SPEF headers and the manifest's commit, times and checksums.

Cause of hand-off 7's miss
--------------------------

The abstracts of the base top and of the change were written again in the hand-off's own abstract session, from ``build/slowtime/final.odb`` and ``build/slowtime_eco2/final.odb`` of the working build (whose layouts are those of whole sign-off 6).
Both files had 124,382 bytes, and their lines sorted were the same: the two abstracts held the same pins and shapes.
Only the place of two pins differed: the base's abstract lists ``VDD`` and ``VSS`` after the 344 signal pins, the change's before them.
The abstract lists pins in the database's order.
The base's database has the supply pins after the netlist's ports; the change's database is read from its edited DEF, and a DEF read creates the pins in the order of the DEF's PINS section, where the supply pins come first (in the base's DEF too).
The digest of ``make check-handoff-lef`` keeps the pins' order, so it differed.
Hand-off 7's note that the change's abstract had supply shapes that release 1.3's lacked was wrong: both have them.

Fix
---

The database step of the ECO stage (``flow/lib/eco_finish.tcl``, step ``db``) now makes the supply pins again after reading the DEF, with the same net, type, direction, shapes and placement status, so that they follow the signal pins as in the base's database.
On the working build the DEF that the check step writes from that database, the routed netlist and the GDS were the same as before byte for byte, and the abstract written from it equalled the base's byte for byte; the hand-off of that trial passed ``make check-handoff`` and ``make check-handoff-lef``.
The release run (whole sign-off 7) then rebuilt everything from a clean checkout.
