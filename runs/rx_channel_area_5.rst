rx_channel area 5: registers the partition did not need
========================================================

The routed partition held 421,823 um2 of cells, 66.91% of its frozen core, and 13,904 um2 had to go to reach the specification's 66%.
Scan flops take about 41% of that area, so we listed all 2,742 registers of the synthesized partition and looked for ones that repeat another register, never change in operation, are wider than the values they hold, or pay for logic that the values do not need.
Eight RTL changes remove 190 registers and, more than that, the logic behind them.
On a trial copy of the RTL, with the synthesis and flow of release 1.0, the partition routes at 62.33%, and the bench, frame budget and frame tail are as in release 1.0.

Release 1.1 does not take these changes.
The synthesis changes of rx_channel area 4 (constant and equal registers may go, high effort, tie cells eight to a group) bring the routed partition to 63.51% with the RTL frozen at commit f030d2a, which closes the utilization row without an RTL change.
The changes below stay as candidates for a later release, with their verification as run on the trial copy.
Change 6 alters the FFT's read order and slot count and would need a review of the specification first.

Cause
-----

Synthesis keeps every register with its name and its copies, so a register that the RTL duplicates or ties stays in the netlist and gets a scan flop.
The release netlist had 30 flops with a tied D input: bits [12:0] of both lanes' kernel registers (26), bit 16 of both lane magnitudes, bit 15 of the ingress window weight and bit 16 of the ``peak_mag`` pin register.
The tied kernel bits cost far more than their flops, because the kernel register fed four full 16 x 16 products (8,305 um2 each in the synthesis estimate) whose other operand only ever takes 16384, -8192 or 0.

Inventory
---------

Counts are flops kept in the synthesized netlist (``synth_registers.txt``), release first and then the trial copy with all eight changes.
The register record also lists 42 rows that synthesis removed as unused (12 in ``u_clean``, 30 in ``u_ingress``), which is why a count that includes them gives 695 and 482 for those two units.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register group
     - Bits
     - Purpose
     - Verdict
   * - u_fft (854 to 771)
     - ``slot``
     - 256 to 192
     - words of a block waiting for the butterfly
     - reduced (change 6)
   * -
     - ``sum_a`` to ``sum_d``, I and Q, two butterflies
     - 272
     - butterfly sums, read over eight output cycles
     - kept
   * -
     - ``factor_i``, ``factor_q``, ``factor_sum``
     - 55
     - rotation factors ahead of the multipliers
     - kept, widths needed
   * -
     - ``twiddle_cos``, ``twiddle_sum``, ``twiddle_difference``
     - 50 to 48
     - twiddle terms of the three-multiplier rotation
     - reduced (change 4)
   * -
     - ``product_sum``, ``product_q``, ``product_i``
     - 105 to 100
     - multiplier outputs
     - reduced (change 4)
   * -
     - ``wr_data``
     - 64
     - write data, two lanes written in alternate cycles
     - kept
   * -
     - ``rd_addr``, ``wr_addr``
     - 22 to 10
     - store addresses
     - reduced (change 5)
   * -
     - ``select_*``
     - 9
     - output select one cycle ahead of the adders
     - kept, timing stage
   * -
     - sequence, ``rd_en``, ``wr_en``
     - 21
     - pass, step, range bin, shift decision, done
     - kept
   * - u_clean (683 to 627)
     - lane kernel, correction
     - 104 to 68
     - A*K of the subtract pass
     - reduced (changes 1 and 8)
   * -
     - lane ``new_cell``, ``magnitude_cell``
     - 128
     - store write data, cell aligned with its magnitude
     - kept (see below)
   * -
     - lane ``magnitude``
     - 34 to 32
     - magnitude estimate
     - reduced (change 3)
   * -
     - search keys and cells
     - 110 to 108
     - lane tree output and running maximum
     - reduced (change 3)
   * -
     - noise floor
     - 154 to 150
     - 15 cumulative counters (0 to 64), prefix, rank, floor
     - prefix reduced (change 3), counters kept
   * -
     - ``threshold``
     - 21
     - clean_mult x floor
     - kept
   * -
     - ``peak_doppler``, ``peak_i``, ``peak_q``
     - 38
     - k0 and A for a whole subtract pass
     - kept
   * -
     - ``stage``
     - 42
     - word pipeline flags
     - kept
   * -
     - sequencer, ``rd_addr``, ``wr_addr``, ``wr_en``
     - 53 to 41
     - pass control and store requests
     - addresses reduced (change 5)
   * - u_ingress (452 to 418)
     - pin registers
     - 55
     - ``rfft_*`` and ``seq_code_*`` at the pins
     - kept, specified
   * -
     - ``code_table``
     - 128
     - 64 chirp codes
     - kept
   * -
     - tag check, valids
     - 22
     - state, expected tag, ready, error, stage valids
     - kept
   * -
     - decode stage
     - 60 to 59
     - decoded cell, window weight, tag
     - reduced (change 2)
   * -
     - window product stage
     - 46
     - 17 used bits of each product, tag
     - kept
   * -
     - store write
     - 77 to 44
     - address, data, lane mask
     - reduced (change 2)
   * -
     - ``big_flags``
     - 64
     - pass-1 shift flag per range bin
     - kept
   * - u_output (438 to 421)
     - FIFO entries
     - 352
     - Doppler bin and magnitude of 16 peaks
     - kept
   * -
     - pointers, count, end flag, ``range_q``, ``ready_q``
     - 21
     - FIFO control
     - kept
   * -
     - ``floor_q``
     - 17 to 0
     - floor of the range bin
     - removed (change 7)
   * -
     - pin registers
     - 48
     - ``peak_*`` outputs
     - kept, ``peak_mag[16]`` tied but kept so that every output comes from a register
   * - u_store (264)
     - ``captured``
     - 256
     - SRAM output registers
     - kept, specified at A_DOUT before any multiplexer
   * -
     - ``capture_enable``, ``read_bank_q1``, ``read_bank_q2``
     - 8
     - capture gates and read select
     - kept
   * - u_control (51)
     - configuration copy
     - 37
     - ``cfg_*`` pin registers
     - kept, specified
   * -
     - schedule
     - 14
     - state, range bin, start pulses, status
     - kept

Changes
-------

Each change was made on its own on the trial copy, verified by the bench, proved equal to its synthesized netlist and placed before the next one.
Synthesized area is the synthesis figure of cell area, and placed area is the cells in the placed layout by ``scripts/area_breakdown.py``.

1. CLEAN lanes register kernel bits [15:13] and a 16-bit correction (the rounded A*K lies within 16 bits), so A*K becomes a 16 x 3 product.
2. Ingress registers one copy of the windowed cell (the word held it twice and the lane mask picks one), one lane bit instead of two complementary ones, and a 15-bit weight.
3. The lane magnitude, the search keys and the floor prefix drop bit 16, because no magnitude reaches 2^16 (the largest is 45,056). The floor asserts that its first pass selects bucket 0.
4. The Doppler FFT's twiddle sums take 16 bits (cos +- sin stays within 23,170) and its products 34 and 33 bits (cos stays within 2^14).
5. The read and write addresses of the FFT and CLEAN take their range bin from the unit's own ``range_q``, which holds for the whole range bin.
6. The FFT reads a block's words in slot order instead of bank order and holds three slots. Writes keep the bank order, so reads and writes still take alternate cycles and the pass length is unchanged, and the slot of a read no longer depends on pass and block.
7. The output sends the engine's floor instead of its own copy. The engine holds its floor until its next start, which waits for an empty FIFO, and the output asserts that ``rec_floor`` holds while the FIFO is not empty.
8. The lanes select A, (~A >>> 1) + 1 or 0 by a two-bit kernel code instead of a product, and assert that the kernel ROM gives only 16384, -8192 and 0.

.. list-table::
   :header-rows: 1

   * - Change
     - What
     - Flops
     - Synthesized um2
     - Placed um2
   * - release
     -
     - 2,742
     - 337,537
     - 400,679
   * - 1
     - kernel bits and correction
     - 2,708
     - 303,244 (-34,293)
     - 362,954 (-37,725)
   * - 2
     - ingress write copy
     - 2,674
     - 300,139 (-3,105)
     - 358,406 (-4,548)
   * - 3
     - magnitude bit 16
     - 2,666
     - 299,009 (-1,130)
     - 356,887 (-1,519)
   * - 4
     - FFT widths
     - 2,659
     - 295,943 (-3,066)
     - 352,659 (-4,228)
   * - 5
     - address range bins
     - 2,635
     - 295,262 (-681)
     - 351,934 (-725)
   * - 6
     - FFT slots
     - 2,571
     - 284,809 (-10,453)
     - 340,897 (-11,037)
   * - 7
     - output floor copy
     - 2,554
     - 282,263 (-2,546)
     - 340,917 (+20)
   * - 8
     - kernel select
     - 2,552
     - 277,204 (-5,059)
     - 337,529 (-3,388)

Placement repair moves the placed figure by about 1,000 um2 from one netlist to the next, which hides change 7 at placement.
Change 5 saves less than its 24 flops suggest, and we kept it because it also pays at placement.

Results
-------

The trial copy with all eight changes was taken through the flow's clock tree, route and finish stages with the flow unchanged (``build/rx_channel``), and the routed layout was checked with ``signoff run signoff/rx_channel.toml --only slack,electrical`` (``build/so_rx_slack``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release
     - Changes 1 to 8
   * - flops
     - 2,742
     - 2,552
   * - synthesized cells, um2
     - 337,537 (24,497 cells)
     - 277,204 (18,822 cells)
   * - placed cells, um2
     - 400,679 (65.53%)
     - 337,529 (61.39%)
   * - routed cells, um2
     - 421,823 (66.91%)
     - 351,899 (62.33%)
   * - synthesis estimate of the layout
     - met by 0.18 ns
     - met by 0.10 ns
   * - routed setup and hold, flow report (ns)
     - +0.466, +0.102
     - +0.602, +0.088
   * - routed setup and hold, sign-off (ns)
     - +0.466, +0.114
     - +0.603, +0.094

::

    utilization 62.33% (limit 66.0%, cells may take 407919 um2, -56019 um2 against that)
    figures: period_ns=8 setup_slack_ns=0.60269 hold_slack_ns=0.093611

The latest path at synthesis now runs from the store's read select ``u_store.read_bank_q2[0]`` into the FFT's butterfly sums.
Of the 30 tied flops only ``u_output.peak_mag[16]`` is left.

Verification
------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - bench, ten runs, after every change
     - pass, ``FIGURE frame_cycles 62761`` x 2 lanes = 125,522, bench tail 92 cycles
     - ``build/so_bench_1`` to ``build/so_bench_8``
   * - bench with ``LANES`` = 4 (copy of change 6)
     - pass, 35,369 frame cycles
     - copy outside the repository
   * - frame tail, ``make check-tail``
     - worst 97 cycles over 2,560 trials at 1 peak, 95 at 2 and 16, limit 97
     - ``build/checks/frame_tail``
   * - synthesized netlist against the RTL, ``make equiv-rx_channel``
     - equivalent after every change
     - ``build/equiv/rx_channel``
   * - routed netlist against the RTL, ``make equiv-final-rx_channel``
     - equivalent
     - ``build/equiv/final-rx_channel``
   * - sign-off ``rtl``, ``structure``, ``equiv``
     - pass, 206 of 8,843 compare points rest on random cycles (285 of 9,413 in the release)
     - ``build/so_rx_rtl``
   * - coverage, lines and branches
     - 95.3% and 90.9% (bars 90%)
     - ``build/so_mut``
   * - mutants, all and control
     - 29 of 30 and 18 of 20 (bars 85% and 70%)
     - ``build/so_mut``
   * - four-state, both levels, RTL and netlists
     - 4 passed
     - ``build/checks/fourstate``
   * - scan shift, partition
     - 4 chains of 638 flops, pass
     - ``build/checks/scan_shift``

The mutant survivors are the FFT_START term of the FFT's store ownership, the ingress write enable held high in the ownership mux, and ``floor_valid`` held high as the threshold enable.

Not done
--------

These registers could also go, and we left them:

* The lane ``magnitude`` and ``magnitude_cell`` registers (98 flops) could give way to one register after the lane tree, but that moves the magnitude stage of the specification's pass turnaround and the floor's count and select, so it needs a design review.
* The FFT's and the engine's ``range_q`` (12 flops) repeat the control's ``range_bin`` while the unit runs, but the units' ports take the range bin only with ``start``.
* The ingress decode stage's tag (12 flops) equals the expected tag less one, worth about 450 um2 net of the decrement.
* Saturating ``threshold`` above bit 19, the FIFO count and the store's capture enables would each save 3 or 4 flops.

Not checked on the trial copy: the scan shift of the top, the top's layout and flat timing with the new partition, DRC and LVS of the new layout, and a whole sign-off.
The top's four-state run used the new partition netlist inside a top synthesized with the partition as a black box.
