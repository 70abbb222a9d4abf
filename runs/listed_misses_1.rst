Listed misses 1: CI's listed steps held to their items and figures
==================================================================

We ran CI's ``listed`` function, taken from ``scripts/ci_checks.sh``, on hand-made inputs in a folder outside the repository, once with the scripts of commit 7b80f83 and once with the mended ones.
The build holds no layouts, so the summary scripts were called directly on small inputs rather than through ``make check-flat``, ``make port-delays`` and ``make trunk-report``.
Each case wrote a pending list of one row, or none.
The inputs were a port delay table with the columns ``partition``, ``port``, ``direction`` and ``outside_ns`` for four partitions, a grade folder of four ``summary.tsv`` files, and a DEF of one level with three trunk nets.
``port-delays`` was also run through a one-rule Makefile, so that the wrapper saw make's own exit status.

Cause
-----

With a row for its key, ``listed`` passed any failing run that printed the check's summary line.
A new miss, a worse figure on a listed item and a port delay group with no measured pin all passed, because the summary printed the same ``FAIL`` line for each.
The flat timing steps looked for the table header, which the summary prints before any run is judged, so a run that never finished or an output cut short after the table also passed.
The flow report check had the same fault in its own code, since a row under ``flow_LEVEL_setup`` passed any negative slack at either corner.

Fix
---

Each of the three checks prints one line per miss, ``MISS ITEM FIGURE`` with free text after it, and ends without its summary line (``not judged``, exit 2) when it could not judge every item.
The pending row's reason ends with a sentence such as ``Listed: u_channel0/cfg_floor_min[10] 4.371, u_channel3/scan_in[3] 3.413.``
``scripts/listed_misses.py`` holds the printed misses to that sentence, and each CI step names which way its figures get worse.
The flow report check reads its rows through the same functions.
The form is given in the section Listed misses in CI of Scan and four-state checks.

Results
-------

.. list-table:: Wrapper result on each case, before and after the fix
   :header-rows: 1

   * - Case
     - Bad input
     - Before
     - After
   * - exact listed output
     - none, each check misses as its row lists
     - pass
     - pass
   * - new unlisted miss
     - ``u_channel1/rfft_valid`` at 5.212 ns, hold -0.004 ns in ``func/fast``, ``core_clk_trunk_h_west`` without its rule
     - pass, pass, pass
     - fail, fail, fail
   * - worse figure
     - ``u_channel0/cfg_floor_min[10]`` at 4.502 ns, setup -0.021 ns against -0.015, 13.04 um of Metal3 against 11.52
     - pass, pass, pass
     - fail, fail, fail
   * - listed item no longer misses
     - ``u_channel3/scan_in[3]`` at 2.884 ns, all flat runs passing, 0.20 um of Metal3
     - pass, fail, fail
     - fail, fail, fail
   * - check that could not judge
     - no ``scan_out`` pin measured, one run without its status line, a trunk net with no routed wire
     - pass, pass, pass
     - fail, fail, fail
   * - unconstrained endpoint
     - one endpoint in ``func/slow`` beside the listed setup miss
     - pass
     - fail
   * - truncated output
     - the port and flat summaries cut after 9 and 8 lines, exit 1
     - fail, pass
     - fail, fail
   * - unparsable row
     - no ``Listed:`` sentence, and an entry written ``4.371 ns``
     - pass, pass
     - fail, fail
   * - no row
     - the check fails, then passes
     - fail, pass
     - fail, pass
   * - row, check passes
     - the port table with both pins under budget
     - fail
     - fail

Where a cell holds three results they are those of ``port_delays``, ``flat_timing_140`` and ``trunk_report`` in that order.
An unreadable delay in the port table and a missing DEF failed before and after.

The exact port output passed, and the worse figure failed::

    MISS u_channel0/cfg_floor_min[10] 4.371 over the north inputs budget of 3.6 ns
    MISS u_channel3/scan_in[3] 3.413 over the scan_in budget of 3.0 ns
    port delays: FAIL (2 misses)
    port_delays: misses as listed in signoff/pending

    MISS u_channel0/cfg_floor_min[10] 4.502 over the north inputs budget of 3.6 ns
    port_delays: u_channel0/cfg_floor_min[10] misses at 4.502, worse than its listed 4.371

The port table without ``scan_out`` pins, through make::

    scan_out: no pin measured
    port delays: not judged
    make: *** [Makefile:2: port-delays] Error 2
    port_delays: the check ended without its summary line (^port delays: FAIL), so no row can cover its failure

A flat run with no status line, and a hold miss that the row does not list::

    shift/fast: no status line, the run did not finish
    grade 140: not judged

    MISS func/fast/hold -0.004 worst hold slack in ns
    MISS func/fast/hold_tns -0.004 total negative hold slack in ns
    flat_timing_140: func/fast/hold misses at -0.004 and is not listed

A trunk net without its rule, and one with no routed wire::

    MISS slowtime/core_clk_trunk_h_west 100.00 rule default, not grade1_trunk
    trunk_report: slowtime/core_clk_trunk_h_west misses at 100.00 and is not listed

    slowtime/core_clk_trunk_h_west: no routed wire
    trunk report: not judged

The port row without its sentence::

    port_delays: its row in signoff/pending can't be read: the reason does not end with one sentence 'Listed: ITEM FIGURE, ITEM FIGURE.'

The summary scripts failed on their own as follows, each with exit 2.
The port summary gave ``u_channel1/host_sel: measured input in no pin group`` for a pin outside every group, and ``unreadable delay '3.2O0' of peak_valid`` for a garbled delay.
The flat summary gave ``func/slow: 1 unconstrained endpoints`` and ``func/slow: unreadable setup_wns '-0.0x5'``.
The trunk report gave ``trunk report: no routed DEF`` for a missing file.
A trunk rule of 0.30 um printed one miss for each narrow layer of each net, all under one item, and the wrapper holds each line to that item's figure.

The flow report check was run on hand-made routed reports of ``rx_channel`` with the row ``Listed: setup_slow -0.014.``.
It printed ``OPEN`` on the listed slack, and failed on ``setup_slow misses at -0.02, worse than its listed -0.014``, on ``setup_fast misses at -0.003 and is not listed``, on a row without its sentence, and with ``remove the row`` once the slack was positive.
Its self-test still passes.

Not checked
-----------

* No real check ran, since the build holds no layouts. ``make check-flat``, ``make port-delays`` and ``make trunk-report`` were not run, and neither was ``scripts/ci_checks.sh`` as a whole.
* The flat timing items are the worst and total slack of each mode, corner and check. A new endpoint that misses by less than the worst one shows only in the total.
* The port delay measurement writes no row for an input without an arrival, so a single pin lost from a group that keeps other measured pins is still not seen.
