Grade top 1: the top's changes of the 140 MHz grade
===================================================

The second step of the grade changes three things at the top: ``det_ready`` only selects between next states of the DMA queue, every region of the core domain but the register region releases from a third reset stage of its own, and each partition chain passes a retiming flop beside the top's ``scan_in`` and ``scan_out`` pins.
We laid the top out three times at 7.14 ns on the partition of run record Grade trial 1, which was rebuilt unchanged, and changed the RTL after each of the first two layouts.

Cause and fix
-------------

The first layout had the queue of release 1.4 with ``det_ready`` as a select over all 136 queue registers.
Synthesis turned that select into enable logic, and the port's path went through an input buffer, 0.53 ns of hold buffers, four gates, three repair buffers and a mux before ``u_record_buffer.u_dma.entry_data[2][8]``, with +0.006 ns at the slow corner.
The queue now keeps the words behind its output register in a three-word ring that ``det_ready`` never reaches, so the port drives about 40 registers.
The outputs were compared with those of release 1.4's queue over 16 cycles from reset with every input free, ``det_data`` and ``det_last`` while ``det_valid`` is 1, and no difference was found.

On the same layout the detector's stage also released the record buffer, which stands about 2 mm west beside its SRAMs.
That recovery path crossed the strip through 29 buffers, at +0.223 ns:

::

    u_detector_reset.stage$_DFF_PN0_/CLK      3.085   (tap strip_4)
    u_record_buffer.sram_read[1]$_DFF_PP0_/RESET_B   9.244   (tap strip_0)
    slack (MET)                                0.223

The record buffer now has ``u_record_reset``.
On the second layout the strip registers shared their partition's stage, and repair put the partition's ``core_rst_n`` behind a fanout buffer shared with 40 strip resets, where ``make port-delays`` could not time the pin.
Each strip now has ``u_strip_reset`` beside the partition's ``u_reset``, all released at the third edge.

Paths at 7.14 ns
----------------

Slow corner, from ``make path-classes`` and a session of the same set-up for the reset stages and scan ports.
The first layout was timed on the flow's extraction, the second and third on sign-off's.
The trial column is run record Grade trial 1.

.. list-table::
   :header-rows: 1

   * - Path
     - Trial (ns)
     - First layout (ns)
     - Second layout (ns)
     - Third layout (ns)
   * - ``det_ready`` into the DMA queue
     - +0.231
     - +0.011
     - +0.654
     - +0.548 (to ``out_last``)
   * - recovery from ``u_core_reset``
     - +0.837 (across the strip)
     - not timed
     - +3.110
     - +2.940 (``u_register_port.core_alive``)
   * - worst recovery from a region's third stage
     - none
     - +0.223 (detector stage to record buffer)
     - +1.077 (combiner)
     - +1.102 (``u_record_reset`` to ``sram_enable[0]``)
   * - ``scan_in[15:0]`` into their retiming flops
     - +0.565 (into the partitions)
     - +1.232
     - +1.358
     - +1.260
   * - retiming flops to ``scan_out[15:0]``
     - +0.789 (from the partitions)
     - not timed
     - +1.481
     - +1.476
   * - top's own chains, ``scan_in[19:16]`` and ``scan_out[19:16]``
     - not given
     - +0.468, +1.063
     - +0.600, +0.983
     - +0.722, +1.179
   * - top, worst setup at route (flow's extraction)
     - +0.231
     - +0.006
     - +0.597
     - +0.535

The worst recovery of every other stage on the third layout is between +1.391 ns (detector) and +2.794 ns (sequencer), and the raw ``core_rst_n`` reaches the stages with +1.648 ns under its one-period bound.
Every recovery path starts and ends in one region.
Flat timing (``make check-flat``) passes both grades on the third layout, with +0.020 ns at 140 MHz in ``func`` at the slow corner, the partition's FFT path, and no scan pin among the worst boundary crossings.

Partition scan budgets
----------------------

``make port-delays`` on the third layout, against the partition's budgets of Grade trial 1:

::

    pins              worst top delay  budget  margin  worst pin
    scan_in                     2.608     5.9   3.292  u_channel3/scan_in[1]
    scan_out                    2.108     5.8   3.692  u_channel3/scan_out[0]
    core_rst_n                  1.396     3.0   1.604  u_channel0/core_rst_n

The top's delay to ``scan_in`` runs from 0.82 ns (``u_channel1``) to 2.61 ns (``u_channel3``), and from ``scan_out`` from 1.08 ns to 2.11 ns.
With the 0.4 ns that one layout of the top moved from the next, we propose 3.0 ns for ``scan_in`` and 2.5 ns for ``scan_out``, which leaves the partition 3.90 and 4.40 ns at 7.14 ns in place of 1.00 and 1.10 ns.
``test_mode`` and ``scan_en`` keep 5.9 ns, since they still come straight from the top's ports.

We laid the partition out once with these budgets, outside the committed constraints.
It routes with +0.020 ns setup and +0.222 ns hold at the slow corner, and ``signoff run signoff/rx_channel_140.toml --only parasitics,slack`` gives +0.020 ns setup (the FFT path) and +0.073 ns hold, so ``scan_in[0]`` no longer misses.
Its worst port paths are then ``rfft_chirp[1]`` at +0.495 ns and ``rfft_ready`` at +0.833 ns.
That run fails only on the pending row ``rx_channel_140:slack``, under which nothing fails any more, so the budgets go in together with that row and ``flow_rx_channel_setup``, and are not committed here.

Scan shift
----------

``make check-scan`` passes both routed levels.
The partition's chains hold 662, 662, 662 and 663 flops, the top's chains 0 to 15 the same plus two retiming flops each (664 and 665), chains 16 to 18 hold 1,392 flops each and chain 19 holds 79.
The ``retiming-bypass`` fault fails the trace on chains 0 to 3.

Commands
--------

::

    make rx_channel-gds rx_channel-views PNR_THREADS=4 TOOL_THREADS=4
    make slowtime-gds PNR_THREADS=4 TOOL_THREADS=4
    signoff run signoff/rx_channel.toml --only parasitics --out build/signoff/rx_channel
    signoff run signoff/slowtime.toml --only parasitics --out build/signoff/slowtime
    make path-classes PATH_STAGE=final PATH_SPEF_rx_channel=build/signoff/rx_channel/parasitics/slow_1p08V_125C.spef \
        PATH_SPEF_slowtime=build/signoff/slowtime/parasitics/slow_1p08V_125C.spef
    make check-flat port-delays check-scan
    python3 scripts/scan_shift/run.py slowtime --fault retiming-bypass --netlist slowtime=build/slowtime/final.v

Function and checks
-------------------

On the RTL of commit 207920b, ``signoff run --only lock,design,bench,coverage,mutants`` (with ``faults`` at 125 MHz, as CI runs them):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bench
     - Lines, branches
     - Mutants (all, control)
     - Faults
   * - ``slowtime``
     - 16 of 16
     - 96.91%, 93.84%
     - 27 of 30, 19 of 20
     - 7 of 7
   * - ``slowtime_140``
     - 16 of 16
     - 96.91%, 93.84%
     - 27 of 30, 19 of 20
     - not run (CI runs them at 125 MHz)

The survivors are the same at both grades: ``u_channel2.u_clean.stage[32]`` stuck at 1 (clean_engine.sv:288), ``u_combiner.g_channel[3].u_skid.entry_valid`` after its clear stuck at 0 (record_skid.sv:71), ``u_strip3.seq_code_valid`` inverted (channel_strip.sv:74) and, among control mutants, ``u_threshold_detector.record_dropped`` never reset.
The bench's frame tail figure is 92 cycles.
``make check-tail`` gives a worst tail of 97 cycles with one peak, 95 with two and 95 with sixteen, against the limit of 97, and ``make check-saturation`` passes at 8.0 ns and 7.14 ns.

``make check-fourstate`` passes RTL and synthesized netlist, ``make equiv-final-slowtime`` and ``make equiv-final-rx_channel`` prove the routed netlists equal to the RTL (exit 0 after 22 s and 30 s) and ``make equiv-final-mutant-slowtime`` finds its planted difference.

Not run
-------

* The grounded-fill estimate (``make fill-timing``) on the third layout, so the det_ready margin after fill is not known.
* Whole sign-off runs, and every layout check of sign-off (DRC, LVS, antenna, IR, electrical, clocks) on these layouts.
* Flat timing and ``make port-delays`` with the partition laid out to the proposed budgets, which the top's layout did not read.

