Verification
============

The top-level testbench ``tb/slowtime_tb.sv`` drives ``slowtime`` (instance ``dut``) through its ports only, as the chip would.
It was written from :doc:`specification` and :doc:`interface`, not from the RTL.
Every expected value comes from the reference model through case files, so the bench holds no arithmetic of its own.

Bench structure
---------------

The bench runs ``core_clk`` at the period given by ``+period_ns`` (8 ns by default) and ``host_clk`` at 20 ns with a 3.3 ns phase offset, so the two clocks never share an edge.
Both resets fall 1 ns after time 0, rise again after 12 core cycles (14 at 7.14 ns) and fall a second time, then rise after their minimum lengths (8 core cycles and 4 host cycles).
``core_rst_n`` changes a quarter period after a falling edge of ``core_clk``, so that no rising edge meets a release.
The second pulse is there for runs from a random start state, where a synchronized reset can start low and a flop on a gated clock then sees no reset edge in the first pulse.
No output is judged before the second pulse has acted.
A run is chosen with ``+test=NAME`` and reads its case folder ``tests/cases/NAME/``.
The bench expects release 1.4's function, with ID 0x534C5434 and DROPPED cleared by every read, and runs at both grades (see `The two grades`_).

We sample every output at the falling edge of its clock and use the sample at the next rising edge.
The simulator may run a bench process before or after the design's flops at a shared edge, and sampling at the falling edge gives the same answer in both orders.

.. list-table::
   :header-rows: 1

   * - Part
     - What it does
   * - front end (one per channel)
     - Counts ``tx_chirp_start`` pulses and sends each chirp's 64 cells on ``rfft{k}_*``, starting 4, 10, 16 or 22 cycles after the chirp start, so the channels are never at the same place in a chirp.
       Optional random valid gaps, wrong tags, a (0,0) restart, stray cells, and cells that the case sends again right behind themselves.
   * - sequencer monitor
     - Checks ``tx_code`` against the case's code of every chirp, the chirp spacing against CHIRP_PERIOD (at least 80), 64 chirps a frame, ``tx_frame_start`` only with a chirp start, ``tx_code`` held between chirp starts, the frame gap, and that no more than three frames are open.
   * - DMA and scoreboard
     - Drives ``det_ready`` high, low or random, and compares every transferred word with the case file, frame by frame, with ``det_last`` on the trailer only.
       Checks that ``det_valid`` and the word hold until the transfer.
   * - register driver
     - Four-phase accesses on ``host_clk`` with a time-out of 64 host cycles, and a model of every register for expected read values.
   * - reset monitors
     - ``rfft{k}_ready``, ``det_valid`` and ``tx_*`` are 0 during core reset, ``reg_ack`` is 0 during host reset, and ``reg_ack`` rises only while ``reg_req`` is 1 and falls only after it.
       After a reset, ``rfft{k}_ready`` rises exactly at the fourth core edge and ``reg_ack`` no earlier than the interface's first-cycle rules allow.
   * - frame tail monitor
     - Measures every frame whose words find the DMA idle, from the first cycle in which the last partition shows ``rfft_ready`` again to the frame's first ``det_valid``, and fails a tail over 97 cycles, the limit in :doc:`specification` (Cycle budget).
       Prints ``FIGURE frame_tail_cycles`` with the worst tail of the run.
   * - watchdog
     - Ends a run after 24 ms (3,000,000 core cycles at 8 ns), and a register access after 64 host cycles without an acknowledge.

A run ends with ``BENCH PASS`` as its last line, or prints its mismatches (up to 40), ``BENCH FAIL`` and an ``$error``.

Case files
----------

``tests/gen_cases.py`` writes the case files from the reference model and checks on the model's output that each case shows what it is meant to show (for example that a frame really overflows, or that a frame's result depends on the setting written in mid-frame).
The scenes are synthesized from point targets, which carry the code of their chirp, plus Gaussian noise and interferers, which do not.
Every seed is fixed, so a second run of ``python3 tests/gen_cases.py`` rewrites the files identically.
CI runs ``python3 tests/gen_cases.py --check``, which generates the cases into a temporary folder and exits with 1 if any file in ``tests/cases`` is missing, extra or different.
The check takes about 70 s, which is the time of a full generation.
The cases take about 3.9 MB.

Each frame of a case lists the register writes made before it starts.
The bench writes frame 0's settings before it sets CONTROL.enable and writes those of frame f + 1 while frame f is in its process phase, so every run also checks that a mid-frame write applies only from the next frame.
After the last frame's cells the bench clears CONTROL.enable.
The generator follows the sequencer's rules for the LFSR (load at the first frame start after a reset or a CODE_SEED write) and for the frame number (0 after a reset).

Runs
----

All runs use FRAME_GAP 16, so every frame start after the first waits for the previous trailer.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - Three frames back to back with targets, noise and interferers in all four channels, ``det_ready`` high.
       The third frame uses CLEAN_MULT 0.5, so more than 90% of the range bins run all 16 CLEAN iterations, which is the slowest frame.
       Prints ``FIGURE frame_cycles`` (worst frame, from the last cell taken on any ``rfft`` port to the trailer's transfer) and ``FIGURE lanes 2``, and fails if their product exceeds 144,000.
       Its activity is used for power.
     - frame time goal, DR-5
   * - ``+test=regs``
     - Reset value of all 256 indexes, four patterns written and read back in every setting, writes to read-only and unmapped indexes ignored, STATUS.frame_in_progress during a frame, start_delayed set and cleared by writing 1 (a write of 0 to it leaves it set), FRAME_COUNT, and CHIRP_PERIOD 5 acting as 80.
     - register map, DR-12
   * - ``+test=backpressure``
     - Random valid gaps (25%) on every ``rfft`` port and ``det_ready`` held low until both record buffers are full and the third frame has stalled, then random (35%).
       Every partition must still hold ``rfft_ready`` low 60,000 cycles after the third frame's last cell, which shows that the stall reached it through ``peak_ready`` (the same frames take about 35,000 cycles from last cell to trailer with ``det_ready`` high).
       Every record must match.
     - DR-5, DR-13
   * - ``+test=overflow``
     - A frame of more than 300 detections gives the first 255 records and a trailer with the overflow bit and the full count, then DROPPED and STATUS.overflow are read.
       A second frame without overflow clears STATUS.overflow and finds DROPPED cleared by the first read.
       Three more frames read DROPPED while detections are dropped, write it, and lose a read of it to a host reset (see `Release 1.4: DROPPED cleared by a read`_).
     - record buffer limit, MET-2
   * - ``+test=tags``
     - 260 stray cells before the first code broadcast in channel 3 (counter saturates at 255) and 3 in channel 2.
       Channels 0, 1 and 2 also get the tags (0,0) to (0,3) in order before that broadcast, which a waiting channel must discard as well.
       Then a (0,0) restart in channel 0 after 1,297 cells of large values (through chirp 20, where the window lets them set the shift flag), wrong, repeated and out-of-order tags in channels 0, 1 and 3, a cell right behind the 4096th in channel 2, and stray cells between two frames.
       In frame 1, the cell (32,33) of channel 2, which holds a target, is sent again in the next beat with the same tag and the raw values (-30000, 27000), where the window is at its peak.
       TAG_ERRORS is checked per channel and both frames must match.
     - DR-14
   * - ``+test=midframe``
     - Frame 1's settings (FLOOR_RANK 0, CLEAN_ITER 17, FLOOR_MIN 3, a new CLEAN_MULT and CHIRP_PERIOD) are written during frame 0's ingest, frame 2's (FLOOR_RANK 100, CLEAN_ITER 0, FLOOR_MIN 0) during frame 1's processing.
       Each frame matches the model with its own clamped settings, and the registers read back what was written.
     - DR-12, DR-16
   * - ``+test=resets``
     - A host reset of 4 host cycles in the middle of a read while a frame comes in (the frame must still match), a core reset of 8 core cycles while the channels are at different places in chirp 25, and both resets together in a later frame.
       After each reset a read starts in the first host cycle, and the registers, FRAME_COUNT and TAG_ERRORS are checked.
       The last frame must match, with frame number 0 and codes that start again from the seed.
     - DR-11, DR-14, reset lengths
   * - ``+test=reset_sweep``
     - Each reset at its minimum length asserted in every core cycle of a read and of a write of CODE_SEED (22 offsets each), then a read in the first host cycle after the reset and a check of every setting.
       Read data and the written register must take one of the outcomes that :doc:`interface` allows for the state of the access.
       Then five trials of two core resets: a write of FLOOR_RANK goes out in the first host cycle after the first reset ends, and the second reset is asserted 8 core cycles after that rise.
       The first reset lasts 8 to 12 core cycles, so its end meets every phase of ``host_clk``.
       The write must land and be acknowledged once (see below).
     - DR-11
   * - ``+test=single_target``
     - Frame 0 (noise): an on-bin target at -6 dBFS gives exactly one detection (DR-4), a target 50 dB above its floor gives one record (DR-6), targets 30, 45 and 60 dB above the floor give rising amplitudes (DR-8).
       Frame 1: a noiseless target with FLOOR_MIN 1 gives exactly one detection (DR-7).
       Frame 2, CLEAN_ITER 1: two peaks of exactly equal magnitude at Doppler bins 2 and 4 give a detection at bin 2 only (DR-9), and four ratios of 100.0 give an amplitude of 400.0 (DR-8).
     - DR-4, DR-6, DR-7, DR-8, DR-9
   * - ``+test=review_cases``
     - Frame 0 has CODE_SEED 0 and channels that record 0 to 4 peaks in each range bin, with the counts differing between channels (DR-5).
       FLOOR_RANK 0 is written in frame 0 and applies with k = 1 to frame 1 (DR-12).
       ``det_ready`` is low for three frames, so the sequencer must wait for trailers (DR-13), and is then random.
       Channel 3 holds back the last cell of frame 2 while frame 3's settings are written (DR-16).
       Every frame must send more than one code, and frame 1's codes continue the LFSR (DR-15).
     - DR-5, DR-12, DR-13, DR-15, DR-16

The generator checks the review claims on the model as well: exactly one detection per case bin in ``single_target``, equal magnitudes for DR-9 (a run with CLEAN_ITER 2 gives two detections of equal amplitude), an overflow of more than 300 detections, and that the frames of ``midframe`` and ``review_cases`` would give other words with the previous frame's settings or without the clamps.
It also checks that a store which took the repeated cell of ``tags`` in place of the real one would give other words for frame 1.

Partition bench
---------------

``tb/rx_channel_tb.sv`` drives one ``rx_channel`` (instance ``dut``) through its own ports, for a setting that the top never gives it.
The partition's sign-off runs it as an extra bench with ``+test=floor_min``, next to the ten runs of the top's testbench, which makes eleven runs of the twelve allowed.
Its mutant and coverage checks count the extra bench, but a release does not.

The bench sends three frames whose cells are all 0, each after a code broadcast for the 64 chirps, with ``cfg_floor_min`` held from the frame's first cell to its last record.
FLOOR_RANK, CLEAN_MULT and CLEAN_ITER stay at their reset values.
Every range bin then has a k-th smallest magnitude of 0 and no cell that qualifies, so each frame must give exactly 64 end records in range order, with Doppler bin 0, magnitude 0 and the floor max(FLOOR_MIN, 1) of :doc:`specification` (Magnitude and floor).
No model is needed for these values.

.. list-table::
   :header-rows: 1

   * - Frame
     - ``cfg_floor_min``
     - ``peak_floor`` expected
   * - 0
     - 0
     - 1
   * - 1
     - 0x1FFFF
     - 0x1FFFF
   * - 2
     - 2
     - 2

``peak_ready`` is high in a random 60% of cycles, and the bench fails a ``peak_valid`` that does not come two cycles after a high ``peak_ready`` (:doc:`interface`, Peak records).
It also fails any ``stat_tag_error``, a frame in which ``stat_busy`` never rises, and ``stat_busy`` high or ``rfft_ready`` low 20 cycles after a frame's last end record.
The run takes about 91,000 core cycles and 0.3 s, and its watchdog ends it after 400,000 cycles.

Results
-------

The runs below were made on the RTL with Verilator 5.046, the kit's SRAM models (``FUNCTIONAL``) and a behavioural model of sg13g2_slgcp_1.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Core cycles
     - Result
   * - ``workload``
     - 3
     - 135,326
     - pass, frame_cycles 62,761
   * - ``regs``
     - 2
     - 81,896
     - pass
   * - ``backpressure``
     - 3
     - 181,581
     - pass
   * - ``overflow``
     - 2
     - 78,506
     - pass
   * - ``tags``
     - 2
     - 68,931
     - pass
   * - ``midframe``
     - 3
     - 135,476
     - pass
   * - ``resets``
     - 5 (2 cut short)
     - 98,031
     - pass
   * - ``reset_sweep``
     - 0
     - 32,691
     - pass
   * - ``single_target``
     - 3
     - 94,471
     - pass
   * - ``review_cases``
     - 4
     - 168,211
     - pass

The ten runs take between 9.3 s and 18.4 s together (the sign-off command's ``rtl_simulation_s``), depending on the load of the machine, against the budget of 40 s.
Cycle counts of the runs with random ``det_ready`` move by a few hundred cycles with the random seed.
The worst frame takes 62,761 cycles at P = 2, so frame_cycles x lanes is 125,522 against the bound of 144,000.

With a copy of the RTL whose ``LANES`` default was set to 4, all ten runs passed and the worst frame took 35,369 cycles (141,476 cycle-lanes against 144,000).
The bench still prints ``FIGURE lanes 2`` in that case, because it states the default that the design files use.

We also ran all ten runs from a random start state (``--x-initial unique`` and ``+verilator+rand+reset+2`` with seeds 3, 5 and 11) and from all ones (``+verilator+rand+reset+1``), and all passed.

Line coverage of the RTL over the ten runs, measured with Verilator's line coverage, leaves these lines unreached:

* the saturation of the FFT pass outputs (``doppler_fft``) and of the CLEAN subtraction (``clean_lane``), which a random search of 1,500 near-full-scale inputs through the model did not reach either, because the window keeps every pass input well inside the range
* the default branch of the CLEAN state machine
* 33 of the 64 twiddle ROM entries, whose exponents no pass uses

To see that the runs can fail, we built the bench against copies of the RTL with one fault each.
Every fault below was caught, with the first mismatch shown.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run
     - First mismatch
   * - shift flag not restarted by a chirp-0 cell
     - ``tags``
     - frame 0 word 0, amplitude 3545 instead of 3509
   * - settings snapshot taken in every cycle
     - ``midframe``, ``review_cases``
     - chirp spacing 92 instead of 84, then wrong detections
   * - LFSR loaded at every frame start
     - ``workload``, ``review_cases``
     - frame 1 chirp 0 code
   * - CLEAN_ITER 0 taken as 16
     - ``midframe``
     - frame 2 word 0 channel mask and amplitude
   * - write-data holding register cleared by the host reset
     - ``reset_sweep``
     - CODE_SEED reads 0 after a host reset 4 core cycles into a write

An acknowledge taken from the synchronizer without the host's own request flag was not caught.
It would rise without a request only if the core's acknowledge outlived a host reset, which the minimum reset length rules out.

Frame tail
----------

We ran the top's bench with the exact bound (``signoff run signoff/slowtime.toml --only lock,design,bench``, on the bench of commit 07abd17), and the partition's sign-off bench, which runs the same testbench, with ``signoff/rx_channel.toml``.
The top's bench passed 14 of 14 items and the partition's 13 of 13.
The top's run recorded ``bench_frame_tail_cycles`` 92 (the workload run), with 75 to 92 over the runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Tails measured (cycles)
     - ``FIGURE frame_tail_cycles``
   * - ``workload``
     - 75, 75, 92
     - 92
   * - ``midframe``
     - 75, 92, 92
     - 92
   * - ``overflow``
     - 76, 75
     - 76
   * - ``tags``
     - 76, 75
     - 76
   * - ``regs``, ``backpressure``
     - 75, 75
     - 75
   * - ``resets``, ``single_target``, ``review_cases``
     - 75, 75, 75
     - 75
   * - ``reset_sweep``
     - none (no frame)
     -

A tail of 75 cycles is a range bin 63 whose peaks all left before its end records, and 76 is the same with one cycle of wait for ``peak_ready``.
A tail of 92 is one channel's N-th peak of range bin 63 with ``peak_ready`` high and no other peak ahead of it in the combiner, 5 cycles under the worst case.

To see the monitor fail, we set the bound to 91 cycles in a local copy of the bench, one under the worst measured tail, and ran the top's bench again.
The ``workload`` and ``midframe`` runs failed (12 of 14 items passed) with::

    ERROR: first word of a frame 92 cycles after the last partition finished, limit 91

The bound was then set back to 97.

No bench frame has all four channels' last peaks in one cycle, so the bench does not reach the worst case.
``make check-tail`` runs a sweep for it (``scripts/frame_tail/``), in which a model of the four CLEAN engines sends records into the RTL of the peak output, strip, combiner, detector and record buffer.
Range bins 0 to 62 send only end records, and range bin 63 sends N peaks 38 cycles apart (one subtract pass at P = 2) with the N-th two cycles before ``done``.
Each channel's ``done`` takes an offset of 0 to 3 cycles from a base that moves over ten cycles, which covers every order of the four last peaks and every phase of the credit ready against the last ``done``.
The three settings of N took about 6 minutes together.

.. list-table::
   :header-rows: 1

   * - N
     - Trials
     - Worst tail (cycles)
   * - 1
     - 2,560
     - 95
   * - 2
     - 2,560
     - 95
   * - 16
     - 2,560
     - 95

Every setting reaches the 95 cycles of the Frame tail table and no more (run record Peak spacing 1), because the last peak finds its channel's buffer empty and ``peak_ready`` high.
Before the peak records were spaced, N = 1 reached 97 cycles, where the last peak met the two low cycles of the credit ready.
The sweep takes the partition's ``rfft_ready`` rise as two cycles after ``done`` and does not run the partitions themselves.
With its limit set to 96 cycles in a local copy, the sweep of that earlier RTL failed for N = 1 (worst tail 97 cycles over 2,560 trials) and exited with 1.

Mutants
-------

The sign-off command draws 30 mutants over all modules and 20 more in control logic, with the default seed.
The bench catches 27 of the 30 (90%, bar 85%) and 19 of the 20 (95%, bar 70%) in the top's sign-off run 2, and the top's runs of whole sign-off 2 (release 1.0) and whole sign-off 3 (release 1.1) give the same figures and survivors.
Line coverage is 96.8% and branch coverage 93.6%.

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught before
     - Caught now
     - Bar
   * - all
     - 25 of 30
     - 27 of 30
     - 26 of 30
   * - control
     - 19 of 20
     - 19 of 20
     - 14 of 20

Four checks were added for mutants that survived earlier draws.
The last two, on the frame tail and on the host side's exit from reset, took the full draw from 25 to 27.

* The synchronizer that carries the core's reset state into the host domain, with its first stage stuck at 1, lets an access leave the host side while the core is still in reset.
  The ``reset_sweep`` run now writes FLOOR_RANK in the first host cycle after a core reset and asserts a second core reset 8 core cycles after the first one ends.
  The host cannot see the core leave reset before two core edges and then two host edges, and the request needs two core edges after that, so the access is always still waiting when the second reset asserts and the write must survive it.
  With the fault the write lands between the two resets and is cleared, which three of the five phases show.
* A code broadcast valid inverted at one partition's strip ends that partition's waiting state right after reset.
  The ``tags`` run now sends the tags (0,0) to (0,3) in order to channels 0, 1 and 2 before the first broadcast, and TAG_ERRORS must count them.
* A combiner whose scan flag is not held restarts the scan for every Doppler bin and takes 3 cycles per bin instead of 1.
  Every run now measures the tail of each frame whose words find the DMA idle, from the cycle in which the last partition raises ``rfft_ready`` again at the end of its process phase to the frame's first ``det_valid``.
  The bound was 128 cycles when the check was added, from the rough figures then in the documents, and it is now the exact 97 cycles of the Frame tail table in :doc:`specification` (Cycle budget).
  The RTL takes 75 to 92 and the slow scan 201 to 220, which nine of the ten runs show.
* A host reset synchronizer whose first stage misses its reset lets the host side out one ``host_clk`` edge early.
  :doc:`interface` (First cycle after a reset) states that a request waiting at the rise of ``host_rst_n`` is taken at the fifth host edge and acknowledged at the eighth at the earliest, and a monitor now fails an earlier ``reg_ack``.
  The ``reset_sweep`` run catches the fault.
  The host resets of ``reset_sweep`` at offset 0 rise in the same time step as a ``host_clk`` edge, and the monitor counts that edge as the first whichever process the simulator runs first, because the synchronizer may take the release there.

The three survivors of the full draw change nothing that :doc:`interface` and :doc:`top_units` let a testbench see at the ports.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports cannot show it
   * - ``clean_engine`` write enable taken without the subtract flag
     - The floor passes then write each word back three cycles after its read, and with no subtraction the data is the word read.
       The sweep order puts the write in another bank than the read, so no read is displaced.
       The workload run gives the same words in the same cycles.
   * - ``record_skid`` entry valid of slot 1 in channel 3 cleared after one cycle
     - It only shortens the time for which a held end record keeps ``peak_ready`` low.
       Peak records leave the buffers one a cycle, so an end record is taken within about 64 cycles of its arrival.
       The partition's next record comes only after the three FFT passes and five floor passes of its next range bin, and a record that arrived early would wait behind the end record anyway.
       The workload run gives the same words in the same cycles.
   * - ``channel_strip`` code broadcast valid of channel 1 without reset
     - The flop loads the sequencer's valid, which is 0 in reset, at every core edge, and a core reset lasts at least 8 of them.
       The partition's own reset stage is held by the raw pin for that time, so the partition never sees the old value.

In the control draw, the detector's record-dropped pulse without reset survives for the same reason as the strip's valid.
It loads 0 at every core edge in reset, and DROPPED is held in reset for all of them.

Partition mutants
~~~~~~~~~~~~~~~~~

The partition's draw runs the same testbench, with the four partitions inside the top, and now also the partition bench.
In whole sign-off 2 and again in whole sign-off 3 it caught 28 of 30 in the full draw (one more was proved equivalent) and 19 of 20 in control logic, and both reports name the same three survivors::

    survivor 6 (all): rtl/rx_channel/channel_control.sv:148: 'state == FFT_START' stuck at 0 in '(state == FFT_START) || (state == FFT_RUN)', in the logic of u_control.owner_fft
    survivor 29 (all): rtl/rx_channel/channel_control.sv:73: 'floor_min_pin == 17'd0' stuck at 0, in the logic of u_clean.u_noise_floor.floor_min
    survivor 97 (control): rtl/rx_channel/channel_control.sv:160: u_ingress.wr_en stuck at 1 in 'owner_ingress && ingress_wr_en', in the logic of u_control.store_wr_en

The sign-off's proof left mutants 6 and 29 undecided at its depth limit, and found mutant 97 different from the original at once.
The bench passed with each of the three.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the ports can show
     - Verdict
   * - 6, the FFT loses the store ports in the ``FFT_START`` cycle
     - The FFT is idle in that cycle. Its read and write enables are registered from its running flag, which has been low since its previous range bin, and it starts only on the ``fft_start`` pulse that this state raises.
       The mutant therefore only forces to 0 an address and data that no enable uses.
       The store registers the bank of the read address in every cycle, but only to select read data two cycles later, and no read is issued in this cycle.
     - equivalent at the partition's ports and at the SRAM pins, so no test can catch it
   * - 29, the floor minimum without its clamp from 0 to 1
     - With ``cfg_floor_min`` at 0, a range bin whose k-th smallest magnitude is 0 (a noiseless bin) gets a floor of 0 instead of 1, which ``peak_floor`` shows.
       Inside the block the pin never carries 0, because the frame sequencer clamps FLOOR_MIN from 0 to 1 when it takes the frame's snapshot, and the strip resets the pin to 1.
     - equivalent at the block's ports, caught by the partition bench at the partition's own ports
   * - 97, the store's write enable held at 1 in the ingest phase
     - Port 0 of the store then writes in every ingest cycle whatever the ingress's write registers hold.
       Those registers move on every tick of the ingress datapath clock, which runs for three cycles after each accepted cell, so besides the real writes they carry the pins' samples of the two beats after an accepted cell.
       In an idle beat the bench holds the last cell on the pins, and the same word goes to the same place again.
       A rejected cell in one of those beats is written at the address that its tag names, so a copy right behind a real cell replaces it.
       The older repeated tag of the ``tags`` run, the cell tagged (46,55) behind the real cell (46,55) in channel 1, lies in a range bin without a target, and the word it replaces leaves that bin's detections as they were.
     - caught by the ``tags`` run since the repeated cell of frame 1

For mutant 97, frame 1 of the ``tags`` run now has a target at range bin 33 (Doppler bin 20, amplitude 3000), and the cell (32,33) of channel 2 is sent again in the next beat with the raw values (-30000, 27000).
The original discards the copy and counts it in TAG_ERRORS.
On the model, a store that takes the copy raises channel 2's floor of range bin 33 from 27 to 1355, so its peak no longer qualifies, and the detection of bin 33 loses channel 2.
``tests/gen_cases.py`` checks that difference on the model whenever it writes the cases.
The copy is carried by a ``repeat`` line of the case's manifest, so its values come from the generator and not from the bench.

For mutant 29, the partition bench (see `Partition bench`_) drives ``cfg_floor_min`` to 0 with frames of zeros and expects a floor of 1 in every record.
The partition's sign-off runs it as an extra bench.

We confirmed both paths by simulation, on copies of the repository with the one line of the mutant changed:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - bench run of the mutated copy, mutant 97 (``signoff run signoff/rx_channel.toml --only design,bench``)
     - bench 12 of 13 items, ``tags`` fails with ``frame 1 word 17: expected range 33 doppler 20 mask 1111 amp 7216 (0x854f1c30), got range 33 doppler 20 mask 1011 amp 5350 (0x854b14e6)``, the word that the model gives for a stored copy
   * - bench run of the frozen RTL with the new case
     - bench 13 of 13 items, ``tags`` passes with 68,931 core cycles
   * - partition bench on the mutated copy, mutant 29 (built as the sign-off builds its benches)
     - ``frame 0 range 0: peak_floor 0 with cfg_floor_min 0, expected 1``, 64 errors and ``BENCH FAIL``
   * - coverage run of the mutated copy, mutant 29 (``signoff run signoff/rx_channel.toml --only design,coverage``)
     - coverage fails with ``run test=floor_min of rx_channel_tb does not pass``
   * - partition bench on the frozen RTL
     - ``BENCH PASS``, also from three random start states and from all ones

The partition's mutant run with the new tests (``signoff run signoff/rx_channel.toml --only design,bench,mutants,coverage -j 4``) passed bench, coverage and mutants, with mutant 6 as the only survivor and mutant 23 proved equivalent.
Mutant 29 was caught by the partition bench, and every other caught mutant, mutant 97 included, by a run of the top's testbench.

.. list-table::
   :header-rows: 1

   * - Draw
     - Whole sign-off 3
     - Mutant run, all benches
     - Top's testbench alone, which binds at a release
     - Bar
   * - all
     - 28 of 30
     - 29 of 30 (96.7%)
     - 28 of 30 (93.3%)
     - 26 of 30 (85%)
   * - control
     - 19 of 20
     - 20 of 20 (100%)
     - 20 of 20 (100%)
     - 14 of 20 (70%)

An extra bench does not count at a release, and the sign-off refuses ``--release`` together with ``--only``, so the release column is read from the run's per-mutant verdicts and agrees with the run's own note for the design's bench alone.
At a release the full draw therefore keeps mutant 29 as a survivor, and the control draw gains mutant 97 either way.

The same run measured 95.2% of the partition's lines (855 of 898) and 90.9% of its branches (409 of 450), with and without the partition bench.
The partition bench adds no branch, because the top's runs already evaluate the clamp's arm while the pin register still holds 0 at start-up, where no record uses it.
The top's mutants were not run again with the new case.

The top's bench run with the new case (``signoff run signoff/slowtime.toml --only design,bench``) passed 14 of 14 items, in 17.1 s of simulation.

Release 1.2: receiver enable
----------------------------

The receiver enable came in release 1.2 with changes of its own to the model, the cases and the bench, which were then patches beside the RTL patch.
From release 1.3 they are part of ``model/``, ``tests/`` and ``tb/``.
The model gains CHANNEL_ENABLE, ``tests/gen_cases.py`` gains two runs with their case files, and the bench gains the two tests and what they need.
The top's design file lists twelve runs, the ten of release 1.1 and the two below.
The bench reads its cases from ``tests/cases`` unless ``+cases=DIR`` names another folder.

The ``regs`` run expects the ID of :doc:`interface` and reads CHANNEL_ENABLE back as 0xF after a write of all ones.
Every run that reads back the settings reads CHANNEL_ENABLE as well, and a core reset sets it to 0xF in the bench's register model.
The other nine runs are otherwise unchanged, and the generator writes their case files exactly as it did in release 1.1.

Model
~~~~~

``Config`` has a ``channel_enable`` field (reset 0xF), and its ``write`` stores the AND of the field and the value written.
``RegisterFile`` holds the configuration registers as the host sees them, reads ID as :doc:`interface` gives it, sets every register back at a core reset, and gives the frame's ``Config`` as a copy at the frame start.
The combiner skips a receiver whose snapshot bit is 0: it adds no sum, sets no mask bit, and the receiver's records may be missing.
Three checks were added to ``python3 -m model.selftest``, and ``--verify-injections`` shows each of them failing with its rule broken.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
     - Broken rule
   * - ``channel_enable_register``
     - reset 0xF, writes of 0xB, 0xFFFFFFFF and 0x6 read 0xB, 0xB and 0x2, a core reset gives 0xF, ID reads the release's value
     - a write stores the value
   * - ``receiver_left_out``
     - with channel 1 left out, a bin that all four fill gives mask 0xD and three ratios, a bin that only channel 1 fills gives nothing, the same with channel 1's records missing, and every receiver left out gives the trailer alone
     - the combiner ignores CHANNEL_ENABLE
   * - ``snapshot_at_frame_start``
     - a write after a frame's snapshot leaves that frame's mask as it was and applies to the next snapshot
     - the snapshot is the live register

Bench additions
~~~~~~~~~~~~~~~

* A frame of a case may hold ``stop CHANNEL CELLS``, after which that front end sends nothing until a core reset, and ``early`` or ``late`` writes, which the bench lands in the core cycle before the frame start or in the cycle of the start.
  The generator fails a case in which a stopped front end belongs to an enabled receiver.
* The checks that a frame's cells were all taken, and the waits for them, skip a front end that does not send the frame's last cell.
* A core reset is reported as cutting a frame short only while that frame's words are still expected.
* A frame may also hold ``receivers MASK``, its CHANNEL_ENABLE snapshot where that is not 0xF.
  As the specification asks (Cycle budget), the frame time and the frame tail are measured over the enabled receivers' partitions only, and a frame with every receiver left out has no tail.
  The tail of each frame is kept for the comparison below.
* One low phase of ``host_clk`` can be stretched, which puts a host edge at any chosen time against ``core_clk``.
  The sequencer monitor can take either of two CHIRP_PERIOD values for a frame whose start a write is racing, and says which one it saw.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What it checks
   * - ``+test=channel_enable``
     - Frame 0 is the workload's slowest frame (CLEAN_MULT 0.5) with all four receivers.
       Channel 3 is cleared in frame 0's process phase, and frame 0 must still match the model with channel 3 in it.
       Frame 1 is the same frame with the same codes and channel 3 left out, and it must match the model without channel 3 and take no more cycles than frame 0 from the last cell of an enabled receiver to the trailer (``FIGURE frame_cycles_all_receivers`` and ``FIGURE frame_cycles_receiver_left_out``), with a tail no longer than frame 0's.
       Frame 2's writes hold a 1 for channel 3, which must stay 0.
       In frame 2 channel 3's front end stops after 2,500 cells and sends nothing more (ECO-1), and the frame must end with its trailer and the other three receivers' detections.
       Channel 2 holds back its last cell meanwhile, and frame 3's write clears channel 2 while channel 2 is still ingesting, so frame 2's range bins must wait for channel 2.
       Frame 3 leaves out channels 2 and 3 (channel 3 silent, channel 2 streaming), and a host reset alone in its ingest leaves CHANNEL_ENABLE at 0x3.
       A core reset alone in frame 4's ingest sets it to 0xF, and frame 5 counts channel 3 again, including bins that only channel 3 fills.
   * - ``+test=channel_snapshot``
     - Reset value 0xF, a write of 0xB, then 0xFFFFFFFF reads 0xB (a 1 never sets a cleared bit, upper bits read 0), a host reset alone keeps 0xB and a core reset gives 0xF.
       A core reset is asserted in each of the 22 core cycles of a write of 0x5. If ``reg_ack`` had risen the register must read 0xF, and before that 0xF or 0x5, and the run prints how often each came.
       A write of 0x6 that waits through a second core reset must leave 0x6 (five phases).
       Nine frames with every receiver left out and no cells each give the trailer alone and set the place of a write against the frame start (see below).
       Then channel 3 alone is enabled while the other front ends stop after 1,000, 2,000 and 3,000 cells.
       A write clearing channel 3 lands in the core cycle of the next frame start, and that frame must keep channel 3 while the one after it is the trailer alone.
       After a core reset the same write lands one cycle earlier, and the next frame must be the trailer alone.
       With every receiver left out, 20,000 more cycles must bring no further trailer and FRAME_COUNT must stay at 2.

The bench cannot see the cycle in which a write lands in the core, so it places the CHANNEL_ENABLE writes against a register whose rule in that cycle is the same and whose effect shows within one chirp.
In the nine frames without receivers, each frame starts FRAME_GAP (200) cycles after the last chirp start, so the start is known in advance.
A CHIRP_PERIOD write of 80 or 88 is launched at a distance before the start, and the first chirp interval shows whether the snapshot took it.
Seven halvings between 1 ns and 201 ns found the edge: the write was taken when launched 52.56 ns or more before the start and missed at 51.00 ns.
A write launched 3 ns inside the missed side therefore lands in the start cycle, and one 3 ns outside the taken side lands one cycle before it.
The CHANNEL_ENABLE writes went out at 48.00 ns and 55.56 ns.
Every predicted frame start was checked against the one seen.
This assumes that the cycle in which a write lands does not depend on the register that it addresses.

Results
~~~~~~~

The runs in this part were made in release 1.2 on the patched sources.
``signoff run signoff/slowtime_eco1.toml --only design,bench`` passed 14 of 14 design items and 16 of 16 bench items, with the twelve runs taking 23.8 s together (``rtl_simulation_s``, 20.9 s to 25.1 s over the runs of this work on a shared machine).
The run with mutants and coverage (``--only design,bench,mutants,coverage -j 4``) passed every item again.
``signoff run signoff/slowtime.toml --only design,bench`` on the frozen sources passed 14 of 14 and 14 of 14.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Core cycles
     - Result
   * - ``channel_enable``
     - 6 (1 cut short)
     - 236,456
     - pass
   * - ``channel_snapshot``
     - 14
     - 182,084
     - pass

.. list-table:: Slowest workload frame, ``channel_enable`` run
   :header-rows: 1

   * - Receivers
     - Last cell to trailer (cycles)
     - Tail (cycles)
   * - all four
     - 62,762
     - 92
   * - channel 3 left out
     - 62,753
     - 92

Of the 22 core resets in a CHANNEL_ENABLE write, the 8 asserted after ``reg_ack`` had risen all left 0xF.
Of the 14 asserted before it, 9 kept the write (0x5) and 5 left 0xF.
A copy of the bench that printed each trial showed that the write was kept by the resets asserted up to 8 core cycles after the request rose, so the 5 lost writes had been performed in the core but not acknowledged when the reset came.
The table of accesses in flight (Interface, Core reset alone) allows that outcome, and the register port of release 1.1, which the release does not change, behaves so for every register.
The row for CHANNEL_ENABLE (Interface, Requests that meet) and the Top units note (Register port) said at first that such a write is performed once more after the reset, and they now give both outcomes.
The bench accepts either before ``reg_ack`` and requires 0xF after it.
A copy of the bench that asked for 0x5 before ``reg_ack`` failed the ``channel_snapshot`` run at exactly those five resets.

Mutants and coverage, from the run with mutants:

.. list-table::
   :header-rows: 1

   * - Draw
     - Caught
     - Bar
   * - all
     - 27 of 30 (1 more proved equivalent, 1 set aside)
     - 26 of 30
   * - control
     - 19 of 20
     - 14 of 20

The survivors are the four of release 1.1: the ``clean_engine`` write enable taken without the subtract flag, slot 1 of channel 3's ``record_skid`` cleared after one cycle, the code broadcast valid of strip 1 without reset, and in the control draw the detector's record-dropped pulse without reset.
No mutant of the draw falls in the logic that the release adds.
Line coverage is 96.854% (1,324 of 1,367) and branch coverage 93.658% (635 of 678), and every line and branch of the release's own RTL is reached.

Faults
~~~~~~

Because the draw missed the new logic, we built the patched bench against copies of the patched RTL with one fault each, and against the RTL of release 1.1.
Each copy ran ``regs``, ``channel_enable`` and ``channel_snapshot``, and the copy of release 1.1 ran all twelve runs.
With the RTL of release 1.1 the five runs that read no setting back (``workload``, ``backpressure``, ``overflow``, ``tags`` and ``single_target``) passed, and every other run failed.

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Fault
     - Runs that failed
     - First mismatch
   * - RTL of release 1.1
     - ``regs``, ``reset_sweep``, ``midframe``, ``resets``, ``review_cases``, ``channel_enable``, ``channel_snapshot``
     - ID reads 0x534C5431; in ``channel_enable`` frame 1 has mask 1111 where 0111 is expected and frame 2 never ends (watchdog), in ``channel_snapshot`` the first frame without receivers never ends
   * - a write stores the value instead of the AND
     - ``channel_enable``, ``channel_snapshot``
     - CHANNEL_ENABLE reads 0xF after a write of 1 to a cleared bit, 0x7 expected
   * - reset value 0x7
     - ``regs``, ``channel_enable``, ``channel_snapshot``
     - CHANNEL_ENABLE reads 0x7 after reset, and frame 0 lacks channel 3
   * - no read-back
     - ``regs``, ``channel_enable``, ``channel_snapshot``
     - CHANNEL_ENABLE reads 0
   * - write decoded from address bits [3:0] only
     - ``regs``
     - CHANNEL_ENABLE reads 0xE after the writes to unmapped indexes
   * - snapshot reset value 0
     - none
     - (see below)
   * - strip passes a left-out receiver's records
     - ``channel_enable``
     - frame 1 word 0 has mask 1111, 0111 expected
   * - strip's ``peak_ready`` not held at 1
     - none
     - (see below)
   * - combiner waits for a left-out receiver (ECO-1 open)
     - ``channel_enable``, ``channel_snapshot``
     - frame 2, whose channel 3 stopped, never ends (watchdog)
   * - left-out receiver counted as done outside a frame
     - ``channel_snapshot``
     - a trailer with no frame start after the last frame without receivers
   * - combiner takes the register instead of the snapshot
     - ``channel_enable``, ``channel_snapshot``
     - frame 2 word 0 has mask 0011, 0111 expected, after channel 2 was cleared in mid-frame
   * - strip 3 takes the register instead of the snapshot
     - ``channel_enable``, ``channel_snapshot``
     - frame 0 never ends after channel 3 is cleared in its process phase (watchdog)
   * - a write in the cycle of the frame start reaches the snapshot
     - ``channel_snapshot``
     - frame 10 is the trailer alone, channel 3's detections expected

Two faults pass every run, and neither shows at the block's ports.
With the strip's ``peak_ready`` not held at 1, a left-out partition sees the credit ready of an empty skid buffer, which lets every record through within two cycles, and its records are dropped either way.
With the snapshot's reset value at 0, the combiner counts no receiver as done until a frame opens, and the first frame start after a reset loads the snapshot before any record arrives.

Limits of these tests
~~~~~~~~~~~~~~~~~~~~~

* The write in the cycle of the frame start is checked against CHIRP_PERIOD's edge, so a fault that moved the landing cycle of every register alike would pass. No run checks the same rule for CHIRP_PERIOD on its own.
* ``peak_ready`` of a left-out partition and the snapshot's reset value are not visible at the ports, as above.
* The frame time and tail are compared on one frame, the workload's slowest, with channel 3 left out.
* In a copy of the bench that printed the trailer's cycle, every frame of the ``channel_snapshot`` run with every receiver left out had its trailer transferred 4,231 cycles after its start, which agrees with the Interface note's "about 4,200 cycles".
  That is before the frame's last chirp start (5,040 or 5,544 cycles), so FRAME_COUNT and STATUS[0] change while the frame's chirps still go out.
  The bench checks that exactly one trailer comes per frame start, not when.
* The bench cannot see whether the core had performed a CHANNEL_ENABLE write when a core reset came before ``reg_ack``, so it accepts 0xF or the written bits there. A design that lost a write the core had not yet taken would pass it.

Release 1.3: folded sources
---------------------------

Release 1.3 takes the receiver enable into the RTL, the model, the bench and the cases, and drives the revision byte of ID from tie cells (see :doc:`top_units`, Revision ties).
No test was changed or removed for it.
The bench's expected ID, the model's ID and the model check that reads it follow the new value, and the bench reads its cases from ``tests/cases``.

Comparison with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At release 1.3, ``scripts/compare_fold.py`` took the sources and patches of release 1.2 from its release commit, applied the patches as release 1.2's make did, and compared the result with the folded sources and the top's design file.
Release 2.0 rewrites it for the fold of release 1.4 (run record Fold comparison 2), so this version stands in commit 5d222f5.
It exited with 1 on any difference besides the ID, the revision ties and the bench's default case folder, which in release 1.2 pointed into the patched copy, and also when one of those was missing.
The run record "Fold comparison 1" gives its output and the inputs on which it was seen to fail.

Results
~~~~~~~

The runs below were made on commit 0a99d5a (the sign-off runs on its working tree, with four threads).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - ``signoff run signoff/slowtime.toml --only lock,design,bench -j 4 --out build/function/signoff_bench``
     - lock 2 of 2, design 14 of 14, bench 16 of 16 items, twelve runs in 16.6 s (``rtl_simulation_s``)
   * - ``signoff run signoff/slowtime.toml --only design,coverage -j 4 --out build/function/signoff_coverage``
     - coverage 3 of 3 items
   * - ``signoff run signoff/slowtime.toml --only design,mutants -j 4 --out build/function/signoff_mutants``
     - mutants 2 of 2 items, 418 s
   * - ``signoff run signoff/rx_channel.toml --only design,bench -j 4 --out build/function/signoff_rx_bench``
     - design 14 of 14, bench 13 of 13 items (the ten runs of release 1.1 and the partition bench)
   * - ``python3 -m model.selftest`` and ``--verify-injections``
     - 12 checks pass, and each fails with its rule broken
   * - ``python3 tests/gen_cases.py --check``
     - every case file matches the generator
   * - ``scripts/fourstate/run.py --rtl-root`` of both levels at the repository root, with the synthesized netlists of ``build/slowtime`` and ``build/rx_channel``
     - 4 passed, RTL and netlist of each level
   * - ``scripts/frame_tail/run.py --rtl-root .``
     - worst tail 97, 95 and 95 cycles for 1, 2 and 16 peaks over 2,560 trials each, limit 97

Every run of the bench took the same number of core cycles as in the record run of release 1.2's ECO (``slowtime_eco1``, SIGNOFF PASS), whose folders are kept with release 1.2's build.
The release-1.2 figures below come from that run.

.. list-table::
   :header-rows: 1

   * - Run
     - Frames
     - Core cycles, release 1.2
     - Core cycles, release 1.3
   * - ``workload``
     - 3
     - 135,326
     - 135,326
   * - ``regs``
     - 2
     - 81,976
     - 81,976
   * - ``backpressure``
     - 3
     - 181,611
     - 181,611
   * - ``overflow``
     - 2
     - 78,506
     - 78,506
   * - ``tags``
     - 2
     - 68,931
     - 68,931
   * - ``midframe``
     - 3
     - 135,496
     - 135,496
   * - ``resets``
     - 5
     - 98,071
     - 98,071
   * - ``reset_sweep``
     - 0
     - 34,571
     - 34,571
   * - ``single_target``
     - 3
     - 94,471
     - 94,471
   * - ``review_cases``
     - 4
     - 168,206
     - 168,206
   * - ``channel_enable``
     - 6
     - 236,456
     - 236,456
   * - ``channel_snapshot``
     - 14
     - 182,084
     - 182,084

The frame figures are those of release 1.2 as well: frame_cycles 62,761 at 2 lanes, a worst tail of 92 cycles (75 to 92 over the runs), and 62,762 and 62,753 cycles for the slowest workload frame with all four receivers and with channel 3 left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Bar
   * - mutants, all
     - 27 of 30
     - 27 of 30 (1 more proved equivalent, 1 set aside)
     - 26 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
     - 14 of 20
   * - line coverage
     - 96.854% (1,324 of 1,367)
     - 96.857% (1,325 of 1,368)
     - 90%
   * - branch coverage
     - 93.658% (635 of 678)
     - 93.676% (637 of 680)
     - 90%

The draw and every verdict are release 1.2's, with the same four survivors (see `Mutants`_).
Only the line numbers of three caught mutants in ``register_file`` moved, by the 13 lines that the revision adds above them.
The unreached lines and branches are release 1.2's 43, and the one line and two branches that the release adds, the select in ``revision_tie`` with both arms, are reached.

Revision faults
~~~~~~~~~~~~~~~

No mutant of the draw falls in the revision logic, so we ran the bench against three copies of the RTL with one fault each.
Each copy had its own design file and sign-off configuration under ``build/function/faults``, and ran ``--only design,bench -j 4``.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Fault
     - Runs that failed
     - First mismatch
   * - REVISION 0x32
     - ``regs``, ``midframe``, ``resets``, ``reset_sweep``, ``review_cases``, ``channel_enable``, ``channel_snapshot``
     - ID reads 0x534c5432, expected 0x534c5433
   * - tie cells swapped in ``revision_tie``
     - the same seven
     - ID reads 0x534c54cc
   * - ID bit 2 read as 1
     - the same seven
     - ID reads 0x534c5437

The five runs that read no setting back passed with every fault.

Limits of these tests
~~~~~~~~~~~~~~~~~~~~~

* The bench and the gate-level runs see the revision only through its value at ``reg_rdata``. The unused tie cell of each bit has no load, so no function check shows whether it is still in the layout.
* The model's ID check compares with a constant of its own, and no injection breaks it.
* The partition's sign-off runs the ten runs of release 1.1 through the top's testbench, so the two receiver-enable runs count only in the top's sign-off.
* The sign-off runs were made on a working tree in which other files of the release were still changing. The comparison was made on a ``git archive`` of commit 0a99d5a as well, with the same result.

Release 1.4: DROPPED cleared by a read
--------------------------------------

Release 1.4 changes the register file alone. Every read of DROPPED returns the count and clears it, and ID reads 0x534C5434 (see :doc:`interface`, Dropped detections).
The RTL change is a patch that the build applies to a copy of ``rtl/``, and ``rtl/`` stays at release 1.3.
One bench serves both releases.
Built without a define it expects release 1.3 as before.
Built with ``RELEASE_1_4`` defined it expects ID 0x534C5434, and its register model clears the expected DROPPED at every read of DROPPED that is acknowledged.
Nothing else in the bench depends on the release, so every run runs under both, and release 1.4's design file gives the bench the define.
From release 2.0 the RTL holds release 1.4's function and the bench has no release switch (see The two grades).

The new cases are in the ``overflow`` run, which keeps its first two frames and their checks and gains three frames after them, so the top's design file still lists twelve runs.
Of the existing reads of DROPPED, the one at the end of frame 1 expects 0 on release 1.4, because the read after frame 0 took frame 0's 84 drops.

Cases
~~~~~

Frames 2 to 4 are built from full range bins.
In a full range bin channel c holds 16 on-bin tones at the Doppler bins k = c mod 4 and nothing else, so its 16 CLEAN passes record one tone each and all 64 Doppler bins detect.
Range bins 0 to 3 give 256 detections, so the last of them, Doppler bin 63 of range bin 3, is the first drop.
Every later full range bin is then dropped whole, one detection a cycle for the 64 cycles of its scan.
``tests/gen_cases.py`` checks on the model that exactly the listed range bins detect, in every Doppler bin, and the number of drops.
With CLEAN_ITER 8 added to frame 2's writes in a local trial, so that each channel records only 8 tones, the check failed with ``frame 2: range bins other than (0, 1, 2, 3, 12, 13, 28, 29, 44, 45, 60, 61) detect, or not in every Doppler bin``.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 50

   * - Frame
     - Full range bins
     - Drops
     - Used for
   * - 2
     - 0 to 3, 12, 13, 28, 29, 44, 45, 60, 61
     - 513
     - reads during the drops, a drop in the cycle of a read
   * - 3
     - 0 to 3, 33
     - 65
     - writes to DROPPED
   * - 4
     - 0 to 3, 33
     - 65
     - a read lost to a host reset

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Release 1.3
     - Release 1.4
   * - Reads back to back from the end of frame 2's ingest to its trailer, then once more
     - each read returns the total since the core reset, and the last one the total that the trailers give
     - the values read add up to frame 2's drops
   * - Drops found by one read (its value on release 1.4, the rise since the previous read on release 1.3)
     - never more than the core cycles since the previous read, and at least one read finds that many
     - the same, which needs the drop in the previous read's own cycle to be counted after that read's clear
   * - Writes of 0xFFFFFFFF and 0 to DROPPED after frame 3, then a read
     - the total since the core reset
     - frame 3's 65 drops
   * - A read of DROPPED after frame 4 with a host reset 1 ns after ``reg_ack`` rises, before the host side samples it, then a read
     - no acknowledge, then the total since the core reset
     - no acknowledge, then 0
   * - A read at saturation (0xFFFF), see `Saturation`_
     - 0xFFFF, and every later read 0xFFFF
     - 0xFFFF in the cycle of a drop, then the drops since, starting with 1 for that drop

The bench cannot see ``record_dropped`` or the cycle in which the core takes a read, so it lines the reads up against the drops from the ports.
Each request of frame 2's reads rises at an even ``host_clk`` edge, 40 ns or 5 core cycles apart, so every request meets ``core_clk`` in the same phase and the core takes two reads exactly as many core cycles apart as their requests rose, 20 here.
The detector drops at most one detection a cycle (see :doc:`specification`, Combiner and detector), so a read finds at most 20 drops.
A read finds 20 only if every cycle from the previous read's to its own, the previous read's included, had a drop.
On release 1.4 that means the drop in the cycle of the previous read was counted after the clear, so the register held 1, and with that drop lost a read finds at most 19.
The host reset case relies on the acknowledge crossing a two-stage synchronizer, so once ``reg_ack`` has risen the core has performed the read.

Saturation
~~~~~~~~~~

DROPPED reaches 0xFFFF only after 65,535 drops.
A frame drops at most 3,841 detections (4,096 less 255), and only if every Doppler bin of every range bin detects.
Eighteen such frames are needed, and the twelve sign-off runs would then go from 1.6 to about 3 million core cycles, too long for the budget of 40 s.
The case therefore has a run of its own, ``+test=saturation``, which ``make check-saturation`` ran on both releases at release 1.4 (see Saturation results) and now runs on ``rtl/`` at both periods.

The case ``saturation`` holds a single frame in which all 64 range bins are full, with the settings of frame 2 of ``overflow`` and a CODE_SEED write.
Its manifest asks for 20 copies (``copies 20``), and the bench runs the frame 20 times from the one cell file, writing the frame's settings again before each copy.
The CODE_SEED write reloads the LFSR at every frame start, so every copy takes the same codes and gives the same words, with the frame number of its trailer counting up.
``tests/gen_cases.py`` checks on the model that every range bin detects in every Doppler bin, that a second copy gives the same codes and words, and that the 18 copies between the first and the last reach 0xFFFF in the last of them (17 give 65,297 drops, 18 give 69,138).
The bench now holds 20 frames instead of 16.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Frames
     - What the bench does
     - Expected
   * - 0
     - reads DROPPED back to back through the frame's drops, as in frame 2 of ``overflow``, and keeps the core cycle of every request from the frame's start
     - the reads add up to 3,841, and 132 of them find a drop in every cycle since the previous read
   * - 1 to 18
     - no read of DROPPED
     - the trailers give 0xFFFF or more drops since the last read
   * - 19, ingest
     - writes 0xFFFFFFFF and 0 to DROPPED
     - nothing changes
   * - 19, process phase
     - one read in the cycle of a drop, then reads back to back until the trailer, and once more
     - release 1.3: every read 0xFFFF. Release 1.4: the first read 0xFFFF, the second exactly the core cycles since the first, and the later ones add up to the rest of the frame's drops

Every copy takes the same core cycles from its start to its trailer (68,134 on release 1.4, 70,374 in run record Peak spacing 1), because a frame's timing does not depend on the frames before it (see :doc:`interface`, Peak records), so frame 0's reads show where the drops of frame 19 fall.
The read at saturation goes out 12 cycles before the middle one of three reads of frame 0 in a row, of which the last two found a drop in every cycle since the read before.
Requests rise only at even ``host_clk`` edges, every 5 core cycles, so the read is taken 8 to 12 cycles into those 40 cycles of drops, and the read after it is taken 20 cycles later, still inside them.
The bench checks afterwards that both requests lay inside that stretch.
On release 1.4 the second read then finds 20 drops only if the drop in the cycle of the read at saturation was counted after the clear, so the register held 1.
The drops of frame 19 before the read at saturation are known from frame 0's reads (14 in the run below), so the reads after it must find the other 3,827.

The bench makes each kind of register access of this run in one place, and loads the case for every run in one place.
Every task call is inlined into the coroutine of the main block, and with a call per site that function grew from 125,000 to 156,000 lines of C++, whose compile went from about 25 s to about 4 minutes.
With the changes it has 120,000 lines.

The model's check ``dropped_register`` covers saturation in both releases as well.

Model
~~~~~

``RegisterFile`` takes the release, ``"1.3"`` by default or ``"1.4"``, reads that release's ID and holds DROPPED.
``drop()`` counts drops up to 0xFFFF, a write to DROPPED is ignored, and in release 1.4 ``read()`` of DROPPED returns the count and clears it, so a drop in the cycle of the read is ``read()`` followed by ``drop()``.
The check ``dropped_register`` in ``python3 -m model.selftest`` runs both releases through reset, 300 drops, two writes, a read, a drop after the read, saturation and a core reset, and the injection makes release 1.4's read keep the count.
The check ``channel_enable_register`` reads ID of the default release, 1.3.

Faults
~~~~~~

``tests/faults/`` holds four patches that apply with ``patch -p1`` in the root of the patched copy (the folder that holds ``rtl/``), on top of release 1.4's RTL patch.
We built the release 1.4 bench against a copy with each, and ran all twelve runs.
Each fault failed the ``overflow`` run alone, and the other eleven runs passed.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Fault
     - First mismatch in ``overflow``
   * - ``dropped_clear_ignored``, a read does not clear
     - DROPPED reads 0x54 at the end of frame 1, 0 expected, then every read of frame 2 finds more drops than cycles
   * - ``dropped_same_cycle_lost``, a drop in the cycle of a read is lost
     - the reads of frame 2 find 488 drops where the trailer gives 513, at most 19 by one read, and no read finds a drop in every cycle
   * - ``dropped_wrong_address``, a read of TAG_ERRORS (0x12) clears
     - read 407 of frame 2 finds 25 drops in 20 core cycles. The check at the end of frame 1 passes, because the read of TAG_ERRORS just before it clears the count
   * - ``dropped_clear_on_write``, a write clears instead of a read
     - as a read that does not clear

The bench was also built both ways against the other release.
The release 1.4 bench on release 1.3's RTL, and the release 1.3 bench on the patched RTL, each failed eight runs: the seven that read ID (``regs``, ``midframe``, ``resets``, ``reset_sweep``, ``review_cases``, ``channel_enable`` and ``channel_snapshot``) and ``overflow``, on DROPPED at the end of frame 1.
The other four passed.

Results
~~~~~~~

The runs were built as the sign-off builds its bench (Verilator 5.046 with ``--timing``, the kit's SRAM models with ``FUNCTIONAL``, a behavioural clock gate, ``--x-initial unique``) and run one after the other from the repository root with ``+period_ns=8``.
Release 1.3 ran on ``rtl/`` without a define, release 1.4 on a copy of ``rtl/`` with release 1.4's RTL patch and ``-DRELEASE_1_4``.
Every run of both releases ended with ``BENCH PASS``, and the eleven runs besides ``overflow`` took the same core cycles as in release 1.3's record.
The times are two passes of each release, at a machine load of 7 to 10.

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Release 1.3 (s)
     - Release 1.4 (s)
   * - ``workload``
     - 135,326
     - 1.46, 2.37
     - 2.30, 1.88
   * - ``regs``
     - 81,976
     - 1.45, 1.43
     - 0.84, 0.94
   * - ``backpressure``
     - 181,611
     - 2.66, 2.20
     - 2.50, 2.00
   * - ``overflow``
     - 185,751 (78,506 before)
     - 2.14, 2.07
     - 2.48, 2.45
   * - ``tags``
     - 68,931
     - 0.94, 1.19
     - 1.26, 1.32
   * - ``midframe``
     - 135,496
     - 1.48, 1.75
     - 1.49, 1.88
   * - ``resets``
     - 98,071
     - 1.05, 1.47
     - 1.57, 1.06
   * - ``reset_sweep``
     - 34,571
     - 0.36, 0.59
     - 0.51, 0.59
   * - ``single_target``
     - 94,471
     - 1.05, 1.34
     - 1.17, 1.45
   * - ``review_cases``
     - 168,206
     - 1.91, 1.90
     - 1.96, 2.08
   * - ``channel_enable``
     - 236,456
     - 2.81, 2.92
     - 2.98, 2.92
   * - ``channel_snapshot``
     - 182,084
     - 2.28, 2.02
     - 1.94, 1.78
   * - all twelve
     - 1,602,950
     - 19.59, 21.25
     - 21.01, 20.36

Both releases print the same line for frame 2::

    DROPPED read 1664 times through frame 2: 513 drops found, at most 20 by one read, 18 reads found a drop in every cycle since the previous read

``signoff run signoff/slowtime.toml --only design,bench -j 4`` on release 1.3 with the new bench passed design 14 of 14 and bench 16 of 16 items, with the twelve runs taking 24.4 s (``rtl_simulation_s``) at a machine load of about 10.
The model's checks (13) pass and each fails with its rule broken, and ``python3 tests/gen_cases.py --check`` finds every case file as generated.

Saturation results
~~~~~~~~~~~~~~~~~~

``make check-saturation`` builds the bench twice into ``build/checks/saturation/``, as the sign-off builds its bench (Verilator 5.046 with ``--timing``, ``--x-initial unique``, the kit's SRAM models with ``FUNCTIONAL``, and behavioural models of the clock gate and tie cells).
Release 1.3 is built on ``rtl/`` without a define, release 1.4 on the patched copy with ``-DRELEASE_1_4``.
Both builds run side by side with two compile jobs each, and then each bench runs ``+test=saturation +period_ns=8``.
The target fails unless both runs exit with 0 and end with ``BENCH PASS``, and a build that fails or a run over 300 s fails it too.
The watchdog of the run is 2,000,000 core cycles.

.. list-table::
   :header-rows: 1

   * - Release
     - Core cycles
     - Run (s)
     - Result
   * - 1.3
     - 1,357,081
     - 11.77
     - pass, every read 0xFFFF
   * - 1.4
     - 1,357,081
     - 12.60
     - pass, 0xFFFF, then 20, and 3,827 drops in all after the read at saturation

The times are Verilator's wall time of each run, at a machine load of about 1.5, and earlier runs of the same benches took 10.6 s to 13.2 s.
The whole target took 2 minutes 46 s, most of it in compiling the main block's coroutine.
Both runs printed::

    DROPPED read 3142 times through frame 0: 3841 drops found, at most 20 by one read, 132 reads found a drop in every cycle since the previous read
    DROPPED read at saturation 10053 cycles from the start of frame 19, after 14 of its drops, then 2905 times

With the changed bench, ``signoff run signoff/slowtime.toml --only bench -j 4`` passed 16 of 16 items, and each of the twelve runs took exactly the core cycles of the Results table above (``rtl_simulation_s`` 16.0 s, against 19.6 s for the bench before the change at a higher load).
``signoff run signoff/slowtime_eco2.toml --only bench,coverage -j 4`` passed bench 16 of 16 and coverage 3 of 3 items, with ``rtl_simulation_s`` 16.2 s and line coverage of 96.9%.

To see the target fail, we ran it with ``ECO_DIR`` pointing at copies of the patched tree with one fault each.
Release 1.3's run passed both times and release 1.4's failed, so the target exited with 2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fault
     - First mismatch in ``saturation``
   * - ``dropped_clear_ignored``, a read does not clear
     - ``read 237 of DROPPED found 22 drops in 20 core cycles`` in frame 0, and no read finds a drop in every cycle, so the read at saturation has nothing to line up with (2,909 errors)
   * - a count that wraps instead of saturating
     - ``DROPPED reads 0x00000e20 at saturation, expected 0x0000ffff``, which is 69,138 + 14 drops modulo 65,536

Limits of these tests
~~~~~~~~~~~~~~~~~~~~~

* Saturation at 0xFFFF is covered by ``make check-saturation`` only, not by the sign-off runs (see Saturation).
* The read at saturation relies on every copy of the saturation frame taking the same core cycles. A change that moves the drops of the last copy against those of frame 0 fails the run on its alignment check rather than on a wrong value.
* The line-up of frame 2's reads assumed that two ``host_clk`` periods are a whole number of core periods, which holds at ``+period_ns=8`` (40 ns = 5 periods). At 7.14 ns the distance check was off by one cycle, which The two grades mends.
* A host reset before the core has taken a read of DROPPED may leave the read done once or not at all (see :doc:`interface`, Host reset alone). The bench checks only the reset after ``reg_ack`` has risen, where the outcome is certain.
* The bench cannot tell a debugger's read from the host's, so "any read clears" is covered only as every read of the bench's own.
* At release 1.4, ``scripts/compare_fold.py`` held for release 1.3's commit. Run on release 1.4's sources it failed with 218 differences, all of them in the files that this part changes or adds (the bench, the model, the generator, the ``overflow`` cases and ``tests/faults/``).
* The ``overflow`` run now takes 185,751 core cycles instead of 78,506, which also lengthens the sign-off's gate-level runs of it.

The two grades
--------------

From release 2.0 the block has a 125 MHz and a 140 MHz grade, and the bench describes release 1.4's function at both.
The sign-off configurations of each grade run it with ``+period_ns`` set to the grade's ``core_clk`` period, 8.0 ns or 7.14 ns, while ``host_clk`` stays at 20 ns.
Release 1.4's bench (commit 9cea832, built with ``RELEASE_1_4``) assumed in several places that two host periods are exactly five core periods.
At 7.14 ns its ``overflow`` run failed three times with ``read 1048 of DROPPED found 23 drops in 22 core cycles``, and the saturation run failed on the same check, because a request that rises at a host edge meets ``core_clk`` in a phase that no longer repeats every two host periods.
Every such figure is now derived from the period in the bench's PERIOD RATIOS block, and each keeps its old value at 8 ns.

Period assumptions
~~~~~~~~~~~~~~~~~~

Line numbers are those of ``tb/slowtime_tb.sv`` at the commit that made the change, and the release 1.4 line is that of commit 9cea832.

.. list-table::
   :header-rows: 1

   * - Place (now, release 1.4)
     - Release 1.4's figure
     - Now
     - 8 ns
     - 7.14 ns
   * - DROPPED reads, distance between two reads (1491, 1395)
     - cycle count at the host edge at which the bench raised the request, exact only where two host periods are whole core periods
     - cycle count at the host edge that samples the request (``sampled_cycle``, set at 1116), from which the core takes it two core edges later at any period
     - same distances
     - exact
   * - read at saturation, lead (1632, 1467)
     - ``SATURATION_LEAD`` 12 cycles
     - half of the measured run plus the window over which an even-edge request can be sampled, (run + window - 1)/2, window 5 where two host periods are whole core periods and one more otherwise
     - 12 (run 20, window 5)
     - 13 to 14 (run 22 to 23, window 7)
   * - read at saturation, wait for the target (1642, 1551)
     - request raised at the first even host edge at or after the target cycle
     - sampling edge at or after the target, taking the whole core cycles of one host period (2 at both grades) as the least lead of the sampling edge
     - same edges
     - derived
   * - double-reset trials, second reset (1952 and 2255, 1866 and 2169)
     - 8 core cycles after the first reset ends
     - the last whole cycle before the earliest legal take of the request, four core periods and two host periods after the rise
     - 8
     - 9
   * - double-reset trials, lengths of the first reset (1995 and 2305, 1909 and 2219)
     - 5 lengths
     - core cycles that cover two host periods, so the rise moves through every phase of ``host_clk``
     - 5
     - 6
   * - first reset pulse and the gap after it (2422 and 2425, 2331 and 2334)
     - 12 core cycles
     - core cycles that cover the host reset's minimum of 4 host periods, plus 2
     - 12
     - 14
   * - host reset in the middle of a read, ``resets`` run (1797, 1712)
     - 5 core cycles after the request
     - core cycles that cover two host periods
     - 5
     - 6
   * - earliest ``reg_ack`` after ``host_rst_n`` rises (1004, 977)
     - host edge 8
     - 7 plus the host periods that two core periods span, rounded up
     - 8
     - 8
   * - race writes of ``channel_snapshot`` around the frame start (2357 to 2397, 2279 to 2307)
     - 3.0 ns beyond the interval that the calibration left
     - half of what the core period leaves beside that interval, so the two writes lie exactly one core period apart, each in the middle of its cycle
     - 3.22 ns
     - 2.79 ns
   * - watchdogs (55, 1562, 2125, 2280; 55, 1473, 2039, 2194)
     - 3,000,000, 2,000,000, 500,000 and 400,000 core cycles
     - 24, 16, 4 and 3.2 ms, so the host-clock parts of a run, which take more core cycles at a shorter period, never reach them first
     - same cycles
     - 12% more cycles
   * - release of ``core_rst_n`` (1198 and 1205, every ``core_rst_n <= 1'b1``)
     - at a rising edge of ``core_clk``, where the simulator may let the synchronizer take it at that edge or the next
     - a quarter period after a falling edge, whatever the period, so the edges after the rise are counted alike in every simulator
     - low 8 whole periods
     - low 8 whole periods

The rest of the bench counts core cycles of work that the core does at any period (frame processing, chirp spacing, waits before register writes, the 60,000-cycle stall and the 20,000-cycle bound on a frame with no receiver), or host cycles of host work (the access time-out), or measures the access length in core cycles as it runs (the offsets of the reset sweeps).
The partition bench has no host clock and no figure that depends on the period.

Reset exit and the reset minimum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface derives the minimum of ``core_rst_n`` again for both grades (see :doc:`interface`, Minimum reset lengths) and keeps 8 cycles, because the core's reset state stays visible to the host for two core periods after the pin rises.
The bench resets the core for exactly 8 cycles in every run.
Two monitors hold the release edges that the ports show (see :doc:`interface`, First cycle after a reset):

* ``rfft{k}_ready`` is 0 until the fourth core edge after ``core_rst_n`` rises and 1 from there, checked edge by edge up to the sixth.
* ``reg_ack`` of a request that rises after ``core_rst_n`` rose, with no reset since, does not rise before the sixth host edge after the third core edge, where the register region sets the core-alive level.

The second monitor fails a host side that starts an access before it has seen the core leave reset, and with it a reset too short for the host to see.
The double-reset trials put the second reset in the last cycle before the earliest legal take, so a request that starts too early is performed between the resets and lost.
Both monitors are bounds that the regions moving to the third edge cannot break.

Checks for the second step
~~~~~~~~~~~~~~~~~~~~~~~~~~

* Bank collisions (GRADE-2). The store already checks at its bank interface, with the concurrent assertion ``a_single_access`` in ``rtl/rx_channel/corner_store.sv``, that no bank gets a read and a write, or two accesses, in one cycle, so this step adds no RTL. The CLEAN engine has its own ``bank_rule`` on its ports. The simulator honours both in the sign-off's bench build, whose command line has no assertion option (a failed assertion ends the run with an error), and synthesis drops them, so gate-level runs can't see a collision. A fault that writes CLEAN's words back four cycles after their read, with ``bank_rule`` taken out, failed ``workload`` at 7.14 ns on ``a_single_access`` in ``u_channel0.u_store.g_check[0]``.
* Frame tail. The bench already fails a frame whose tail exceeds 97 cycles (see `Frame tail`_), and the monitor was seen failing with its bound set to 91. It counts core cycles and is the same at both grades. Its runs reach 92 cycles at most, so an added register stage shows only in the tail sweep, as the Limits below say.
* ``peak_*`` ready latency. The partition's ``peak_*`` ports are internal at the top, so the top's bench can't see them, and a record that a partition sends past its ready would show there only if the skid buffer lost it. The check stands in the partition bench, which drives ``rx_channel`` directly and fails any ``peak_valid`` in cycle t without ``peak_ready`` in cycle t - 2, the rule at the partition's pins. Its runs are core cycles alone and pass at both periods. The combiner's own credit rule (L = 3 at the skid buffer) is inside the top and is held by the skid buffer's overflow assertion in ``record_skid``.

Faults
~~~~~~

Each fault below is a patch in ``tests/faults/`` that the sign-off configuration applies to ``rtl/`` in its copy of the project, and it must fail the bench.
The four faults of the DROPPED clear moved from release 1.4's change configuration to the top's configurations, since the clear is now part of ``rtl/``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Configuration
     - Caught by
   * - ``dropped_clear_ignored``, ``dropped_same_cycle_lost``, ``dropped_wrong_address``, ``dropped_clear_on_write``
     - slowtime, slowtime_140
     - the DROPPED reads of ``overflow`` and the register checks
   * - ``partition_reset_early`` (partition reset without its third stage)
     - slowtime, slowtime_140
     - ``rfft0_ready 1 after core_clk edge 3 from the core reset's end, rises at edge 4``
   * - ``partition_reset_late`` (two stages in the strip)
     - slowtime, slowtime_140
     - ``rfft0_ready 0 after core_clk edge 4 from the core reset's end, rises at edge 4``
   * - ``core_alive_ignored`` (host side starts an access without the core-alive level)
     - slowtime, slowtime_140
     - the sign-off stops at its first failing run, ``overflow``, on the host reset exit check (``reg_ack rose at host edge 6 after host_rst_n rose, not before 8 expected``). The new check fails in ``resets``, ``channel_enable`` and ``channel_snapshot`` with ``reg_ack rose at host edge N after the core-alive edge, not before 6 expected`` (21 times in those three runs at 7.14 ns)
   * - ``store_bank_collision`` (CLEAN write-back at D = 4)
     - rx_channel, rx_channel_140
     - ``a_single_access``

Every fault failed the bench in the sign-off's fault check at both grades (run record Bench grades 1).

Comparison with release 1.4's bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every run of release 1.4's bench is still there, with the same plusargs, cases and design files:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4
     - Now
   * - ``workload``, ``regs``, ``backpressure``, ``overflow``, ``tags``, ``midframe``, ``resets``, ``reset_sweep``, ``single_target``, ``review_cases``
     - both levels' design files
     - both levels' design files, at both grades
   * - ``channel_enable``, ``channel_snapshot``
     - the top's design file
     - the top's design files, at both grades
   * - ``saturation``
     - outside the sign-off runs, 8 ns only
     - outside the sign-off runs, at 8 ns and 7.14 ns
   * - partition bench ``floor_min``
     - extra bench of the partition
     - extra bench of the partition, at both grades

Release 1.4's bench calls ``report_error`` at 78 sites, one ``BENCH FAIL`` in ``finish_failed`` with its ``$error``, and no assertion of its own.
It still does, with the same ``finish_failed``.
Against release 1.4's build, each site keeps its message, condition and bound, except these:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Now
   * - watchdog
     - ``watchdog expired after N core cycles``
     - ``watchdog expired after N ns (M core cycles)``, the same cycles at 8 ns
   * - ``read N of DROPPED found N drops in N core cycles``
     - distance from the raising host edge
     - distance from the sampling host edge, the same at 8 ns and exact at 7.14 ns
   * - the read at saturation and the reads after it
     - lead of 12 cycles
     - lead from the run, 12 at 8 ns, and the same checks of value, distance and sum
   * - ``reg_ack rose at host edge N after host_rst_n rose``
     - bound 8
     - bound derived, 8 at both grades
   * - ``DROPPED reads N after frame N, the trailers give N`` and ``read N after the read at saturation: DROPPED ..., expected 0x0000ffff``
     - compiled only without ``RELEASE_1_4``, the release 1.3 checks
     - gone with release 1.3, as in release 1.4's build
   * - ``rfft{k}_ready ... from the core reset's end``
     - none
     - new
   * - ``reg_ack rose at host edge N after the core-alive edge``
     - none
     - new

The double-reset trials gained a length at 7.14 ns and put their second reset one cycle later there, and the race writes of ``channel_snapshot`` moved by 0.22 ns at 8 ns to the middle of their cycles.
With ``core_rst_n`` now changing a quarter period after a falling edge, the CHANNEL_ENABLE reset trials at 8 ns split 8 of 13 kept and 9 of 9 cleared, against 9 of 14 and 8 of 8 before, over the same span of offsets.
Apart from that, every run at 8 ns printed the same figures as release 1.4's bench on the folded RTL, and each run's total of core cycles moved by 0 to 35 cycles (``reset_sweep``) with the later reset edges.
The partition bench is unchanged.

Results at both grades are in run record Bench grades 1: every run of both benches passes at 8 ns and at 7.14 ns, and mutants and coverage meet the release bars at both.

Limits
------

* The partitions' ``peak_ready`` is not visible at the top, so the backpressure run shows the stall through ``rfft_ready`` staying low.
  The partition bench drives random ``peak_ready`` at a partition's own pins, but its frames give end records only.
* The tie rule of DR-9 is seen only through CLEAN_ITER 1, because the detector sorts detections by Doppler bin.
* The reset sweep uses one register (CODE_SEED) as the target of the access, and the trials with two core resets use FLOOR_RANK.
  Every other setting is checked after each trial.
* At 8 ns the host clock runs at exactly 2.5 core periods, so the sweep sees only two phase relations between the clocks. At 7.14 ns (2.8 periods) it sees many more.
* The bench's frames reach a tail of 92 cycles at most, so a fault that slows the tail of those frames by up to 5 cycles passes.
  The worst case of 95 cycles needs all four channels' last peaks in one cycle, which only the frame tail sweep reaches.
* Gate-level runs from a random start state are made by the sign-off command, not by the bench itself.
* Apart from ``cfg_floor_min`` at 0 in the partition bench, the partition is tested only through the top, so its own clamps of ``cfg_floor_rank`` and ``cfg_clean_iterations`` are not tested.
  A frame of zeros can't show them, and their out-of-range arms are among the partition's unreached branches.
* In frame 0 of the ``tags`` run, the cell injected in channel 3 before the real cell (62,32) carries that cell's own tag, so the partition keeps the injected cell and discards the real one as the repeat.
  The case files assume the real cell. On the model this changes only channel 3's floor of range bin 32 (27 to 48), which has no target, so the frame's words are the same.
