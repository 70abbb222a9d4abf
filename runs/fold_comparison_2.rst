Fold comparison 2
=================

Release 2.0 starts from release 1.4's function, so the read clear of DROPPED and the revision 0x34 of ``eco/dropped_clear/rtl.patch`` are now part of ``rtl/`` (commit db7518c).
Release 1.4 was a metal-only change, and its RTL only ever existed as a patched copy that its build made.
We compared ``rtl/`` with that copy, and this time no difference is allowed.

``scripts/compare_fold.py`` takes ``rtl/`` and the patch from commit 9cea832 with ``git archive``.
It applies the patch as release 1.4's build did (a copy of ``rtl/`` in its own tree, ``patch -p1 --no-backup-if-mismatch -s``) and fails if the patch does not apply or leaves a ``.rej`` or ``.orig`` file.
It then compares every file under ``rtl/`` byte for byte and fails on any file that differs, is missing or is extra.
``--current DIR`` compares the ``rtl/`` under another folder instead of the working tree's.
The script replaces the release 1.3 version, which allowed a listed set of ID, revision and case-folder lines and compared ``model/``, ``tb/``, ``tests/`` and the top's design file as well.

Result
------

On the working tree of commit 52a47d5, which holds the script, and on a ``git archive`` of the fold commit db7518c given with ``--current``, the comparison passed with exit 0::

    $ python3 scripts/compare_fold.py
    applied eco/dropped_clear/rtl.patch of 9cea832
    files: 32 in the patched copy of 9cea832, 32 in /work/wt-fold/rtl
    FOLD COMPARISON PASS: all 32 files of rtl/ are identical to the patched copy of 9cea832

The one file that the fold changed is ``rtl/slowtime/register_file.sv`` (the REVISION line changed and six lines added), sha256 8230d2d2c99e1051 in both.

Failing inputs
--------------

Each copy below is the working tree's ``rtl/`` under ``build/fold/`` with one change, given with ``--current``.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - Input
     - Exit
     - Message
   * - REVISION set back to 8'h33
     - 1
     - the changed line, ``ERROR: rtl/slowtime/register_file.sv: differs``, ``FOLD COMPARISON FAIL: 1 of the files differ, are missing or are extra``
   * - the fault ``dropped_clear_ignored`` applied (``read_dropped`` tied to 0)
     - 1
     - the changed line and the same two lines
   * - a copy of ``revision_tie.sv`` added as ``revision_tie_copy.sv``
     - 1
     - ``ERROR: rtl/common/revision_tie_copy.sv: not in the patched copy``
   * - ``rtl/common/revision_tie.sv`` deleted
     - 1
     - ``ERROR: rtl/common/revision_tie.sv: missing from build/fold/missing``
   * - a folder with no ``rtl/``
     - 1
     - ``compare_fold: build/fold/empty/rtl is missing``
   * - ``--release 5d222f5`` (release 1.3)
     - 1
     - the register file differs in four hunks, because that commit's patch cleared DROPPED on a write
   * - ``--release 00b18ec`` (release 1.2)
     - 1
     - ``git archive 00b18ec failed: fatal: pathspec 'eco/dropped_clear/rtl.patch' did not match any files``
   * - ``--release 0000000``
     - 1
     - ``git archive 0000000 failed: fatal: not a valid object name: 0000000``

The run against release 1.3's commit shows that the comparison tells the two versions of the patch apart.
That commit holds the first plan of the change, a clear on a write of DROPPED, which was replaced by the read clear before release 1.4.

Faults of the clear
-------------------

The four fault patches in ``tests/faults/`` were written against release 1.4's patched copy.
With ``patch -p1 --dry-run`` at the repository root, each of them applies to ``rtl/`` with no offset and no fuzz:

* ``dropped_clear_ignored``
* ``dropped_same_cycle_lost``
* ``dropped_wrong_address``
* ``dropped_clear_on_write``

Only the patches were checked here.
The testbench was not run on the faulted ``rtl/`` for this record, so that each fault still fails the testbench is not shown by it.

Limits
------

* Only ``rtl/`` is compared. The model, the testbench, the cases and the design files are not, because this step changes them for release 1.4's function and for the second period.
* The comparison is of file contents. File modes are not compared.
* The copy of ``rtl/`` is taken from the release commit with ``git archive``, while release 1.4's build copied the working tree's ``rtl/``. The two are the same on a clean checkout of 9cea832.
