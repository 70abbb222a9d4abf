Peak spacing 1
==============

After the FFT's read register (commit b10173d) two runs of the top's bench missed by a cycle.
``+test=channel_enable`` gave a tail of 94 cycles with channel 3 left out against 92 with all four receivers, and ``make check-saturation`` found one drop more than it expected, because frame 19 of the saturation case took 70,375 cycles from its start to its trailer and frame 0 took 70,374.

Cause
-----

We traced both runs in the simulator with a monitor bound into ``slowtime`` from outside the repository, on commit 4a6b9ee at 8.0 ns.
With an empty skid buffer the credit rule holds the combiner's ready register at three cycles high and two low.
That pattern starts again at every range bin's advance and at reset, so its phase against a partition's records follows the end of the previous scan and not the partition.
A record that reaches the output FIFO in a low window waits up to two cycles.

In frame 1 of ``channel_enable`` channel 3 is left out, so the scan of every range bin starts when channel 2's end record is in, earlier than in frame 0 (range bin 62's advance 69,029 cycles after the frame's start against 69,036), and the phase moves with it.
Channel 2's last peak of range bin 63 then found ``ready_q`` low:

.. list-table::
   :header-rows: 1

   * - Event
     - Frame 0, channel 3 last
     - Frame 1, channel 2 last
   * - last peak out of the CLEAN engine
     - 70,086
     - 140,132
   * - ``ready_q`` low with the record in the FIFO
     - none
     - 140,133 and 140,134
   * - ``peak_valid`` at the pins
     - 70,088
     - 140,136
   * - ``rfft_ready`` rises
     - 70,090
     - 140,136
   * - peak into the divider
     - 70,090
     - 140,138
   * - scan decided
     - 70,109
     - 140,157
   * - first ``det_valid``
     - 70,182 (tail 92)
     - 140,230 (tail 94)

The saturation case has the same cause.
Frame 0's pattern starts at the release of the core reset and every later copy's at the previous frame's last advance, so the advance of range bin 0 came 6,228 cycles after frame 0's start and 6,229 after frame 19's, and range bin 63's at 70,047 and 70,048.
Frames 1 to 19 agreed with each other in every range bin.
The FFT register did not make the pattern, it moved the partition's records by three cycles a range bin against it.

Fix
---

The partition's peak output never sends a record in the cycle after another, so at most three records arrive in any five cycles at the combiner.
The skid buffer then keeps ready high whenever it is empty after the cycle's push and pop, and keeps the credit rule otherwise.
A record waits for ``peak_ready`` only while the combiner holds records of its own channel, and the timing of a frame no longer depends on the frames before it.
L = 3, the loop of four registers and the rule at the partition pins (``peak_valid`` only two cycles after ``peak_ready``) are unchanged, and no register was added.
An exhaustive search over the skid buffer's states, with any push and pop that the rules allow, found no overflow with the spacing and found one without it.

The end record now leaves two cycles after the last peak instead of one.
That is off the tail's path, which runs through the divider, and the worst case of the specification's tail table drops from 97 to 95 cycles because the wait for ``peak_ready`` is gone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (4a6b9ee)
     - After
   * - ``channel_enable`` tail, all four / channel 3 left out
     - 92 / 94 (fails)
     - 92 / 92
   * - ``channel_enable`` frame cycles, all four / channel 3 left out
     - 65,002 / 64,995
     - 65,002 / 64,993
   * - ``workload`` frame cycles (``bench_frame_cycles``)
     - 65,002
     - 65,001
   * - saturation, frame 0 / frame 19, start to trailer
     - 70,374 / 70,375
     - 70,374 / 70,374
   * - saturation, drops found after the read / expected, 8.0 ns
     - 3,827 / 3,826 (fails)
     - 3,822 / 3,822
   * - saturation, drops found after the read / expected, 7.14 ns
     - 3,809 / 3,808 (fails, as listed in ``signoff/pending``)
     - 3,811 / 3,811
   * - ``make check-tail``, worst tail for N = 1, 2, 16
     - 97, 95, 95 (Verification note)
     - 95, 95, 95
   * - cycles a record waited for ``peak_ready``, saturation case
     - 17 in each range bin and channel
     - 0

The before figures at 8.0 ns come from the traced bench, and the after figures from the sign-off runs and ``make check-saturation`` and ``make check-tail`` on commit 5466f02.
``make check-saturation`` printed::

    frame 0 takes 70374 cycles from its start to its trailer, frame 19 70374
    period 8.0 ns (designs/slowtime.json): PASS
    frame 0 takes 70374 cycles from its start to its trailer, frame 19 70374
    period 7.14 ns (designs/slowtime_140.json): PASS

Sign-off runs
-------------

Each configuration ran ``signoff run signoff/CONFIG.toml --only lock,design,bench -j 4`` with its own ``--out`` under the build folder, and the two top configurations ran ``--only lock,design,bench,coverage,mutants`` as well.
Every check passed, with the verdict SIGNOFF PARTIAL for the checks left out.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Period
     - Bench items
     - Lines
     - Branches
     - Mutants, all
     - Mutants, control
   * - rx_channel
     - 8.0 ns
     - 13 of 13
     - not run
     - not run
     - not run
     - not run
   * - rx_channel_140
     - 7.14 ns
     - 13 of 13
     - not run
     - not run
     - not run
     - not run
   * - slowtime
     - 8.0 ns
     - 16 of 16
     - 96.9%
     - 93.8%
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)
   * - slowtime_140
     - 7.14 ns
     - 16 of 16
     - 96.9%
     - 93.8%
     - 28 of 30 (93.3%)
     - 19 of 20 (95%)

The release bars are 90% of lines and branches, 85% of all mutants and 70% of the control draw.
The survivors are the same at both periods and none lies in the changed lines: ``record_skid``'s entry valid stuck at 0 after a pop (channel 3), ``u_strip3.seq_code_valid`` inverted, and ``record_dropped`` not reset.
The first run of ``slowtime`` failed only its bench check's pending item, because nothing failed under the two ``channel_enable`` rows any more, and passed once they were removed.

The planted faults still apply and fail: ``signoff run signoff/slowtime.toml --only faults`` passed 7 of 7 items and ``signoff run signoff/rx_channel.toml --only faults`` 1 of 1.

Synthesis and equivalence
-------------------------

Both levels were synthesized with ``make synth-rx_channel`` and ``make synth-slowtime`` at 7.14 ns, the top with the partitions as black boxes, since this build folder holds no partition views.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Area (um2)
     - Estimate of the layout
     - Equivalence
   * - rx_channel
     - 20,082
     - 2,813
     - 299,606
     - 7.14 ns missed by 0.02 ns, on the store's ``A_DOUT`` capture
     - ``make equiv-rx_channel``: equivalent
   * - slowtime
     - 12,058
     - 4,294
     - 283,693
     - met with 0.06 ns to spare
     - undecided (exit 2)

The partition keeps its 2,813 flops, the count that the specification gives for the RTL with both stages, so the spacing added no register.

``make equiv-slowtime`` ended undecided with exit 2 at its budget of 3,600 s, and two copies of its job, one without the synthesis hints (2,400 s) and one with ``unset_registers: chosen_after_reset`` (1,800 s), ended the same way.
Each found no run in which the designs part and no relation between the registers, with 128 registers of the reference left unknown and the open points in the divider's first stage (``u_combiner.u_divider.stage_valid[0]``), which is the outcome that run record Equivalence trial 1 reports for synthesized tops of release 1.4.
The top's change is therefore not proved by equivalence in this record, and the partition's is.

Not run
-------

* Layouts of either level with the change, gate-level runs, and any sign-off check beyond lock, design, bench, coverage, mutants and faults.
* Coverage and mutants of the partition configurations.
* ``make equiv-slowtime`` on the commit before the change, which would show whether the undecided end comes with the change or before it.
