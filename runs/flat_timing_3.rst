Flat timing 2 and 3: both levels rebuilt
========================================

``make check-flat`` with ``FLAT_SIGNOFF`` pointing at the parasitics that sign-off extracted from the partition and from the top, four runs of about 20 s on two threads each.

* Run 2: the partition of sign-off run 2 and the top built with its views, before the top had port buffers and partition hold margin.
* Run 3: the partition of sign-off run 4 (``runs/rx_channel_signoff_4.rst``) and the top of commit 34f75e5, extracted by a ``--only electrical,slack,routing`` check on that layout.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Run 1 setup / hold (ns)
     - Run 2 setup / hold (ns)
     - Run 3 setup / hold (ns)
   * - func, slow
     - -0.251 / -0.078
     - +0.149 / +0.089
     - +0.008 / +0.081
   * - func, fast
     - +2.440 / -0.057
     - +2.498 / -0.024
     - +2.386 / -0.069
   * - shift, slow
     - +1.761 / -0.078
     - +1.237 / +0.089
     - +1.316 / -0.106
   * - shift, fast
     - +5.752 / -0.057
     - +5.630 / -0.024
     - +5.408 / -0.098

No endpoint is unconstrained in any run. The check fails in run 3.

Run 2's only misses were five paths from ``rfft0_q`` into ``u_channel0``'s ingress registers (-0.024 ns), which the top's timing with the partition's fast view had passed.
The flow now repairs hold into the partitions with 0.15 ns of hold uncertainty on their clock pins, and in run 3 the worst path across a partition boundary is -0.001 ns (``rfft0_q[13]`` into ``u_channel0``).

Run 3's misses all start at top input ports::

    hold -0.069 func/fast   det_ready -> u_record_buffer.u_dma.count[0]
    hold -0.098 shift/fast  scan_in[17] -> u_combiner.u_divider.stage_remainder[10][5]
    hold -0.106 shift/slow  core_rst_n -> u_strip1.u_reset.stage (removal)

The top's sign-off passes the same paths (its worst hold is +0.009 ns).
The port budgets in the constraints count from the mean clock arrival of the registers, which sign-off takes over the top's own registers, the partitions being macros there.
Linked flat, the mean takes in the partitions' 11,000 registers as well, so every port budget moves with it.
The flat run therefore does not judge the top's port paths on the budgets that the top was built and signed off to, and we have not changed the script to take the top's mean instead.

The worst setup path of run 3, from ``u_combiner.u_divider.stage_tag[16][1]`` to ``u_combiner.pending_sum[16]``, lies inside the top and reads +0.008 ns flat against the top's sign-off worst of +0.306 ns.
We have not found the cause of that gap.

Both stand in ``signoff/pending`` under ``flat_timing``.
