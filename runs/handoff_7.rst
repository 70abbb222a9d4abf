Hand-off 7 (release 1.4)
========================

``make handoff``, ``make check-handoff`` and ``make check-handoff-lef`` on the build of whole sign-off 6 (commit f2c7438), with an empty ``HOME``.

* ``make handoff``: exit 0, views written from the change's routed top (``build/slowtime_eco2``) and its sign-off run ``slowtime_eco2``.
* ``make check-handoff``: exit 0, ``check-handoff: every check passed``.
* ``make check-handoff-lef``: exit 2, a miss that stays open::

    build/slowtime_eco2 against release 1.3: pins and outline sha256 75fe14e9..., recorded db9b8beb...
    FAIL the pins, outline or obstructions differ from the recorded abstract's

A diff of the two abstracts with the antenna lines left out shows the first difference: the change's abstract lists ``PIN VDD`` (and VSS) with shapes on TopMetal2, which release 1.3's does not.
The change's database is read from its edited DEF, while the base's came from the flow's own database, so the abstract writer may see the supply nets' special wiring differently; this was not checked, and the cause stays open.
The signal pins, the outline and the GDS are unchanged (``make check-eco-gds``, sign-off's frozen check of pins, pin order and outline).

The cause was found later: the pins' order in the change's database, not their shapes (run record Hand-off 8).
