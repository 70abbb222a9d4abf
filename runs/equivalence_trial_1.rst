Equivalence trial 1: why the placed trial stayed undecided
==========================================================

The trial of release 1.4 maps the DROPPED clear onto the spare cells of the placed top and writes ``build/trial/slowtime/trial.v``.
Its equivalence job (``make trial-equiv``) is the routed top's job, run in the trial's folder against the patched copy of the RTL.
It ended undecided twice, after about 650 s of a 900 s budget, with no relation found between the registers.
The routed base (``build/slowtime/final.v``, release 1.3) is proved by ``make equiv-final-slowtime`` in about 20 s.

We ran the trial's job on netlists of the unchanged base against the unpatched RTL, to tell the set-up from the netlist.
Every job ran on four threads, one at a time, in folders under ``build/met3/``.
The netlists of the base were written from the stage databases of ``build/slowtime`` with ``write_verilog`` and the same fill cells removed as in the trial's script.

What we ran
-----------

The trial's target with its folder and RTL root moved, for example::

    make trial-equiv TRIAL_DIR=build/met3/trial_base_placed TOP_RTL_ROOT=. EQUIV_FINAL_WALL_S=900 TOOL_THREADS=4

This keeps the trial's path through the build link, its job lines and its handling of ``scan_out``.
A few jobs were run again by hand in copies of a job folder, with only the budget changed, and stopped after one or two minutes once the outcome was clear.

.. list-table::
   :header-rows: 1

   * - Netlist (base unless noted)
     - Reference
     - Budget
     - Result
     - Wall
   * - routed ``final.v``, ``make equiv-final-slowtime``
     - ``rtl/``
     - 3600 s
     - proved
     - 20 s
   * - trial netlist of a debugging base (earlier run)
     - patched copy
     - 900 s
     - undecided
     - 644 s
   * - placed (``placed.odb``), trial path
     - ``rtl/``
     - 900 s
     - undecided
     - 782 s
   * - placed, its four port ``assign`` lines turned into buffers
     - ``rtl/``
     - 900 s
     - first strategy failed after 15 s, stopped
     - 
   * - placed, ports buffered as the clock tree stage does
     - ``rtl/``
     - 900 s
     - undecided
     - 740 s
   * - placed, by hand
     - ``rtl/``
     - 3600 s
     - first strategy failed after 16 s, stopped
     - 
   * - after clock tree (``cts.odb``), by hand
     - ``rtl/``
     - 900 s
     - proved
     - 19 s
   * - routed ``final.v``, trial path
     - ``rtl/``
     - 900 s
     - proved
     - 21 s (twice)
   * - routed ``final.v``, trial path
     - ``rtl/``
     - 300 s
     - undecided
     - 291 s
   * - routed ``final.v``, trial path
     - ``rtl/``
     - 100 s
     - undecided
     - 91 s

Cause
-----

Two things make the trial undecided, and neither is the change.

The budget decides the method.
The equivalence checker first tries a quick method that follows the stable values of the registers from the reset, and only then searches for a relation between the registers.
At a budget of 300 s or less it skips the quick method, and the routed base, which passes in 21 s at 900 s, is then undecided too.
The report of the 300 s run names the same open point as the trial (``_2137_[0]:data``, the divider's ``stage_saturated[0]``) and the same 128 registers of the reference left unknown.
These are the divider's pipeline registers, which have no reset.
The trial's job was started with ``EQUIV_FINAL_WALL_S=900`` from the command line, so this is a hazard of the override and not of ``tools/trial.mk``.

The placed netlist defeats the quick method.
On the placed base the quick method runs, but it ends its 16 rounds with one register still apart (``u_combiner.u_divider.stage_bits[0][10]``, one cycle after power-up), and the relation search after it does not end.
The netlist written after the clock tree stage is proved in 19 s by the same job.
So the cause lies in what the clock tree stage changes.
Between the two netlists the scan-in pins of 207 flops are wired to other flops, the scan-enable tree is built again, the ports are buffered, the clock tree is in, and some clock-gate enables are buffered.
Buffering the ports alone did not help, and neither did replacing the four ``assign`` lines that the placed netlist has on ``scan_out``.
The removed ``scan_out`` port, the RTL path through the build link, the spare cells and the tie cells are the same in the passing and the failing jobs, and the register names of the placed and routed netlists are identical.

Both jobs name the same unpaired registers, as the report shows::

    {"design": "golden", "register": "_1932_[0]", "cause": "no partner"}
    {"design": "candidate", "register": "spare_c00_sdfrbpq_1", "cause": "dead"}

These are the combiner's unused ``scan_sum`` bits and the 60 spare flops.
The routed base holds the same bits and flops and is proved, so they do not block the proof.

Fix
---

The short budget is now refused: ``equiv_final_job`` in ``tools/tools.mk`` fails before it starts when ``EQUIV_FINAL_WALL_S`` is under 900 s, the lowest budget at which the routed base was seen proved (a run with ``EQUIV_FINAL_WALL_S=300`` stops with that message).

Release 1.4 is made on the routed base, not the placed one, so its trial is the routed change of ``make eco`` (runs/metal_change_1.rst).
Its routed netlist was proved against the patched copy of the RTL by the routed top's own job, with the default budget of 3600 s::

    make equiv-final-slowtime        # TOP_BUILD=build/slowtime_eco2, TOP_RTL_ROOT=build/slowtime_eco2/tree

.. code-block:: text

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0, test_mode=0
    exit 0 after 20 s, expected 0

Sign-off's own equivalence of the same layout with the patched synthesis decided in 38 s (runs/metal_change_1.rst).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Reference
     - Before
     - After
   * - placed trial of release 1.3 (write clear)
     - its patched copy
     - undecided, 644 s
     - not run again; the placed trial is retired
   * - routed base, budget 300 s
     - ``rtl/``
     - undecided, 291 s
     - refused before the run
   * - routed change of release 1.4 (read clear)
     - its patched copy
     - not made
     - proved, 20 s

What stays open
---------------

* The placed trial netlist of release 1.3 was never proved. Its stage is gone, since release 1.4 starts from the routed base.
* The clock tree stage's step that the quick method needs on a placed netlist is not isolated. The next step would be to write the placed base with the stage's steps applied one at a time and to run the job on each.
* The budget at which the quick method is dropped lies between 300 s and 900 s and was not narrowed down, so the guard may refuse a budget that would have served.
