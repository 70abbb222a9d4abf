Design review
=============

The plan was reviewed against the requirements by reviewers who had no part in it, each looking for one kind of fault: ordinary operation, limits and mode changes, and budgets.
Every finding came with a failing case, and the plan was fixed before design work started.
A second review of the frame flow gave DR-13 to DR-16.

The last column gives the test or run that covers each finding and its state.
Testbench tests are named by their plusarg, model checks by their name in ``python3 -m model.selftest``.
"Open" means the test or run has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - At a realistic 17 to 20 um2 per cell (63.5 um2 scan flops, no full adder) the first outline grows to 7.4 to 7.9 mm2, over the 7 mm2 limit, and four lanes of multipliers take half a partition.
     - high
     - Partition budgeted by area (0.355 mm2 synthesized in a 1236 um square), LANES chosen among the values that fit, flop-heavy structures avoided.
     - trial synthesis at P = 2 and P = 4 (passing, P = 2 chosen), die_area_um2 goal of the top's sign-off runs 2 and 3 (passing, 6.938 mm2)
   * - DR-2
     - A 33-row strip leaves about 6 um beside the record SRAMs for halos and pins, and an SRAM sat over a partition's clock drop.
     - high
     - 38-row strip, record SRAMs in R0 against the north edge with pins south, each over a partition's SRAM column and clear of the clock, channels narrowed to 10.08 um.
     - placed floorplan check (passing); top global route still has 40 gcells over full capacity around the east record SRAM, cleared by the detailed router with no violation (open)
   * - DR-3
     - The SRAM read (7.1 ns with derates) fails by 0.2 ns through a bank mux, SRAM input hold needs about 550 delay cells per partition, and the record SRAM cannot drive ``det_data`` in its budget.
     - medium
     - A_DOUT captured at the pins before the bank select, SRAM clocks 0.5 to 0.8 ns early, ``det_data`` from a register.
     - partition sign-off slack at three corners in both modes (passing, setup +0.437 ns, hold +0.034 ns), SRAM clocks 0.76 and 0.80 ns early
   * - DR-4
     - With a fixed shift of 1 per pass an on-bin tone of 12,000 grows to 48,000 and clips, and CLEAN then reports the clipped residue at the neighbours as targets.
     - high
     - Block floating point per range bin, each pass shifting by 1 or 2 from the previous pass's largest value.
     - ``block_scaling``, ``+test=single_target`` (passing)
   * - DR-5
     - With ``peak_valid`` and ``peak_ready`` both registered at the pin a record is taken twice when a channel resumes and lost when it pauses.
     - high
     - Handshake with a fixed ready latency (L = 3) and a skid buffer per channel at the combiner.
     - ``+test=backpressure``, ``+test=workload`` with a scoreboard of every record (passing)
   * - DR-6
     - A window symmetric about 31.5 has a complex DFT, so a real CLEAN kernel leaves a residue 32 dB below the peak, which strong targets turn into ghosts.
     - medium
     - Periodic window, w(n) = w((64 - n) mod 64), 33 stored values.
     - ``window_dft_real``, ``kernel_values``, ``+test=single_target`` with a target 50 dB above the floor (passing)
   * - DR-7
     - A noiseless tone leaves most cells at 0, so the floor is 0, every residue passes CLEAN and every ratio divides by 0.
     - medium
     - Floor raised to at least FLOOR_MIN (reset 1) before both uses.
     - ``floor_min``, ``+test=single_target`` noiseless case (passing)
   * - DR-8
     - An 8.8 ratio saturates at 256 and a 16-bit 8.8 sum of four such ratios wraps, so 400.0 reads as 144.0 and strong targets can fall below the threshold.
     - medium
     - Ratio unsigned 12.4 saturating, sum kept in 18 bits and compared whole, amplitude reported as 14.2 saturating at 0xFFFF.
     - ``ratio_saturation``, ``+test=single_target`` at 30, 45 and 60 dB (passing)
   * - DR-9
     - Because the sweep runs in digit-reversed order, keeping the first maximum picks Doppler bin 4 (address 4) over bin 2 (address 32).
     - low
     - Compare the magnitude, then the lower Doppler bin.
     - ``tie_rule``, ``+test=single_target`` two-target case (passing)
   * - DR-10
     - The per-partition reset copies were scan flops after the ``test_mode`` bypass, so scan shift could reset a whole partition, and assertion waited for a clock edge.
     - high
     - Third synchronizer stage cleared by the raw reset, bypassed by ``test_mode`` and kept out of the chains, with reset, test and scan pins not registered at the partition.
     - scan shift simulation with a 0011 pattern through every chain, four-state simulation with reset before the first clock edge (passing on the routed partition and, with the scan-output fix, on the top)
   * - DR-11
     - A core reset during a read cleared the acknowledge and read data while the host already held the acknowledge, and a host reset during a write made the core write 0 to index 0.
     - high
     - No reset on the address, write-data and read-data holding registers, an access that reached the core completes, ``reg_ack`` never rises in host reset, an access waits out a core reset.
     - ``+test=resets``, ``+test=reset_sweep`` (passing)
   * - DR-12
     - A seed of 0 locks the codes at 0, out-of-range rank and iteration counts are accepted, and a write between two channels' range bins mixes floors of two ranks.
     - medium
     - Seed 0 acts as 1, rank and iterations clamped, settings sampled once per frame.
     - ``code_generator``, ``+test=regs``, ``+test=midframe`` (passing)
   * - DR-13
     - When a ``det_ready`` stall delays a trailer past the frame gap, the next frame's code broadcasts overwrite the single code table while the partitions still hold the previous frame, and its cells are refused.
     - high
     - The sequencer starts a frame only after the previous trailer is written, and STATUS.start_delayed records the wait.
     - ``+test=review_cases``, ``+test=backpressure`` (passing)
   * - DR-14
     - A partition leaving reset in the middle of a frame takes cells whose codes it never received and whose tags it cannot align.
     - medium
     - Ingress discards cells until the first chirp-0 broadcast, and a (0,0) tag always restarts the frame.
     - ``+test=tags``, ``+test=resets``, ``+test=review_cases`` (passing)
   * - DR-15
     - The plan did not say when the LFSR loads. Reloading every frame repeats one code sequence in every frame, and never reloading ignores a seed write.
     - medium
     - The LFSR loads at the first frame start after a reset or a CODE_SEED write and otherwise runs on.
     - ``code_generator``, ``+test=review_cases`` (passing)
   * - DR-16
     - With each unit copying settings at its own boundary, a write during a frame gives partitions, combiner and detector different settings for the same frame.
     - medium
     - One snapshot of all settings in the top at each frame start drives ``cfg_*``, the combiner and the detector.
     - ``+test=midframe``, ``+test=review_cases`` (passing)

A ``det_ready`` stall of about two frame periods keeps ``rfft_ready`` low into the next frame.
The review noted it without a fault, since it is the intended back-pressure.

Changes after the review
------------------------

The first synthesis changed one part of the architecture, and the change was checked against the same budgets.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-17
     - At P = 2 the partition synthesized to 345,959 um2 without scan flops, and with scan flops it would need a 1253 um side, which puts the die at 7.12 mm2.
     - high
     - The Doppler FFT shares one complex rotation (three multipliers) per store port, so it runs one radix-4 butterfly each 8/P cycles. The worst frame (16 peaks in every range bin) then takes 62,597 cycles at P = 2 against the bound of 72,000, and the bank schedule was checked again for every pass.
     - schedule checker and ``+test=workload`` frame_cycles (passing); the project's synthesis gives 339,662 um2 before scan (sizing run 292,029 um2 without the register keep settings), so the routed partition takes 66.6% of its core against 66% in sign-off run 4, and the outline is frozen at the 1236 um side because 66% would put the die at 7.013 mm2 (open)
