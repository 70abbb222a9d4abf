Top units
=========

The top level ``slowtime`` holds the four ``rx_channel`` partitions and a strip of common logic along the
north edge. The strip contains the frame sequencer with its code generator, the combiner, the threshold
detector, the record buffer with its DMA streamer, the register port and the register file. Everything but
the host side of the register port runs on ``core_clk``. The register tables are in the interface
description; this note gives the behaviour and latencies of the units behind them.

Strip registers
---------------

Each partition has its own strip block (``channel_strip``, instances ``u_strip0`` to ``u_strip3``) placed
next to its north pins. It contains one register stage for every signal that crosses the 4.4 mm of the
strip:

- the code broadcast ``seq_code_valid``, ``seq_code_chirp`` and ``seq_code``,
- the configuration ``cfg_*``, loaded through a clock gate in the cycle after a frame start,
- ``peak_valid`` and the record fields, and ``stat_tag_error``,
- ``peak_ready``.

The strip's ``peak_valid`` register loads 0 and its ``peak_ready`` register loads 1 while the receiver's CHANNEL_ENABLE snapshot bit is 0, so every record of a receiver that is left out is taken and dropped there.
The snapshot bit comes from the frame sequencer and is registered only at the strip, like the configuration that the strip copies, and the path has the whole core period.

The ``rfft{k}_*`` ports go straight to the partition pins, because the partition registers them itself.

The strip block also holds the partition's third reset stage, a ``reset_sync`` of one stage that releases
from the synchronized core reset and is cleared by the raw ``core_rst_n``. The strip's own registers take
a second stage of the same kind (``u_strip_reset``), so that the partition's reset net reaches its one
pin and nothing else. Test mode bypasses it, like every other reset
stage, so the partition reset then follows ``core_rst_n`` directly.

The frame sequencer, the combiner, the detector and the record buffer each take their reset from a stage
of the same kind at the top (``u_sequencer_reset``, ``u_combiner_reset``, ``u_detector_reset``,
``u_record_reset``). The detector and the record buffer are about 2 mm apart, since the record buffer
stands beside its SRAMs at the west end, so they have a stage each.
Only the register port's core side and the register file take the two-stage ``u_core_reset`` directly.
A recovery path therefore starts and ends in one region, and only the release itself, one register
to the next with a whole cycle, crosses the strip.

Frame sequencer
---------------

A frame starts in the first cycle in which all of these hold:

- CONTROL.enable is 1,
- no frame is outstanding, that is, the trailer of the previous frame has been written,
- FRAME_GAP cycles have passed since the last chirp start of the previous frame.

After a reset the gap counts as passed. A FRAME_GAP of 0 acts as 1. If the gap has expired while the
trailer is still missing, the start waits, and STATUS.start_delayed is set in the cycle of the start.

In the cycle of a frame start the sequencer copies all configuration registers into its snapshot. The
snapshot applies the clamps (CHIRP_PERIOD at least 80, FLOOR_RANK to 1..64, FLOOR_MIN 0 as 1, CLEAN_ITER to
1..16) and drives the chirp timing of the frame, the detector threshold and, one cycle later, the strip
copies of ``cfg_*``. A register written during a frame takes effect at the next frame start. Clearing
CONTROL.enable does not stop a frame that has started.

Chirp n of a frame starts n x CHIRP_PERIOD cycles after the frame start, for n = 0 to 63. The start
decision is registered once before the pins:

.. list-table::
   :header-rows: 1

   * - Output
     - Cycle, counted from the start decision
   * - ``tx_frame_start``, ``tx_chirp_start`` of chirp 0
     - 1
   * - ``tx_code`` of chirp n (held until chirp n + 1)
     - 1 after the decision for chirp n
   * - code broadcast at the strip register
     - 2
   * - code broadcast at the partition input register
     - 3

STATUS.frame_in_progress is 1 from the frame start until its trailer has been written.

Code generator
--------------

The generator steps the LFSR twice for each chirp and gives the two feedback bits as the code, the first
step in bit 1. At a frame start it first loads the seed if the reload flag is set. The flag is set by a
reset and by every write of CODE_SEED, and is cleared by a frame start. A seed write in the cycle of a frame
start leaves the flag set, so the next frame loads it. With the seed 1 the first four chirps of a frame
carry the codes 2, 3, 1 and 2.

Combiner
--------

Every channel has a three-record buffer in front of the combiner (``record_skid``). Its ``peak_ready``
register reaches the partition through the strip register and the partition's own input register. A record
sent on that ready arrives in the buffer four cycles after the cycle in which the ready register was high.
The buffer keeps ready high while it is empty, or while its free entries cover every record that can
still arrive. An empty buffer is enough because the partition never sends two records in consecutive
cycles, so at most three arrive in any five cycles and the buffer never overflows. A record therefore
waits for ready only while the buffer holds records of its channel. Ready also goes low once the channel's end record for the current range bin has arrived or been taken, and
rises again when the combiner moves on to the next range bin.

A record can leave its buffer in the cycle after it arrives.
End records leave the buffers in parallel. Peak records leave one per cycle, channel 0 first, into a
pipelined divider of 17 stages that computes ``min((mag << 4) / floor, 65535)``. The divider first tests
``mag >> 12 >= floor``, which is the saturation condition and also covers a floor of 0, and then forms one
quotient bit a stage. Its result is added to the 64-entry array of 18-bit sums and 4-bit masks in a
read-modify-write that writes one cycle later. A pending write to the entry being read is forwarded, so
peaks on the same Doppler bin may follow each other in consecutive cycles. A sum that would pass
262,143 stays at 262,143.

When all four end records of a range bin have been taken, the divider is empty and the detector is ready,
the combiner scans the array from Doppler bin 0 to 63, one entry a cycle, and clears each entry as it reads
it. The range bin number of the scan counts 0 to 63 from reset and wraps after each frame. The scan is
decided in the cycle after the last sum write, once no write is pending, and reads entry 0 in the next
cycle. Each entry reaches the detector through one register. Entry 0 is therefore read 20 cycles after
the last peak record of a range bin leaves its buffer, and entry 63 reaches the detector 64 cycles
later, which is well inside the partitions' time per range bin.

A receiver whose CHANNEL_ENABLE snapshot bit is 0 counts as taken in every range bin while the frame is
open. The combiner's ``frame_open`` register is set at the frame start and cleared by the advance after the
scan of range bin 63, so a frame with every receiver left out is scanned once and writes one trailer.

Threshold detector
------------------

Each scanned entry is a detection when its mask is not zero and its sum is at least ``det_threshold << 2``.
The record is written to the current buffer at the address given by the number of detections so far, while
that number is below 255. Later detections are counted, dropped and added to DROPPED. One cycle after the
scan of range bin 63 the trailer is written behind the last stored record, and the buffer is handed to the
DMA. FRAME_COUNT and STATUS.overflow are updated in that cycle.

The detector only lets the combiner start a scan while the buffer it writes into is free. At the first range
bin of a frame this can mean a wait for the DMA to drain the other buffer. The combiner then holds the
range bin, its buffers fill, and the ready of every channel goes low, so the back-pressure reaches the
partitions and, through ``rfft{k}_ready``, the range FFT.

Record buffer and DMA
---------------------

The two ``sram_256x32`` buffers alternate by frame. Both the write and the read side drive the SRAM pins
from registers, and ``A_DOUT`` is captured in a register directly at each SRAM before the buffer select. The
DMA reads a handed-over buffer from address 0 to its trailer and streams the words through a four-word
queue, an output register that drives ``det_valid``, ``det_data`` and ``det_last`` and a ring of three
words behind it. A word is transferred at a
clock edge at which ``det_valid`` and ``det_ready`` are both 1, and the outputs hold while ``det_ready`` is 0.
The buffer is freed when its trailer has been captured.

The next state of the output register, the count and the ring pointers is built twice from registers,
once for a word that leaves and once for none, and ``det_ready`` only selects between the two. The ring's
words never depend on ``det_ready``, so the port drives about 40 registers. Its 4.0 ns input budget leaves
about 2.9 ns inside the block at 7.14 ns.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - scan entry to SRAM write
     - 2 (detector register, SRAM pin register)
   * - buffer handed over to first ``det_valid``
     - 5 (DMA start, SRAM pins, read, capture, queue)
   * - streaming rate with ``det_ready`` held high
     - 4 words in 5 cycles

Register port
-------------

The host side takes a request when ``reg_req`` is high, ``reg_ack`` is low, the acknowledge level of the
previous access has returned to 0 and the core is out of reset. It copies ``reg_write``, ``reg_addr`` and
``reg_wdata`` into holding registers and raises its request level. The core sees the level after its
two-stage synchronizer, performs the access in one cycle, captures the read data and raises its acknowledge
level. The host raises ``reg_ack`` two host cycles after that, with ``reg_rdata`` from a host register, and
drops it in the cycle after ``reg_req`` is low. The holding registers have no reset.

An access takes about three core cycles and four host cycles to ``reg_ack``, and the port is free again
about three core cycles and three host cycles after ``reg_req`` falls.

A reset of one domain alone has this effect on an access in flight:

- Host reset. ``reg_ack`` is 0 at once and stays 0 until the reset ends. An access whose request level has
  reached the core's synchronizer is still performed with the held address and data. Otherwise it is lost.
  After the reset the port waits until the core's acknowledge level is back at 0.
- Core reset. An access that has not yet been performed waits and is performed once after the reset. For
  an access that was performed, the host side holds its request level until the acknowledge level has come
  back, so when the reset clears the acknowledge before the host side samples it, the core sees the request
  again after the reset and performs the access a second time. ``reg_ack`` rises once either way. A read
  returns the value read before the reset or the reset value, and a write leaves the register at its reset
  value or at what the write makes of it, order free (0xF or 0xF AND the written bits for CHANNEL_ENABLE).

Register file
-------------

The register file performs an access in the core cycle in which the register port presents it
(``access_valid``). A read of DROPPED in that cycle loads the counter with that cycle's drop, 0 or 1, and
otherwise a drop adds 1 until the count reaches 0xFFFF. The clear therefore takes priority over the
increment and over saturation, and a write of DROPPED leaves the counter alone. The clear came in release
1.4 as a metal-only change of the routed top, mapped onto 38 spare cells with a MUX2 on bit 0 (whole sign-off
7), and from release 2.0 it is part of the RTL.

Receiver enable
---------------

CHANNEL_ENABLE came in release 1.2 as a functional change of the routed top, so it was built from as few
registers as the function allows. From release 1.3 it is part of the RTL and goes through synthesis and
layout with the rest of the top. Each entry below is a register, or a group of them, whose next-state
function release 1.2 added or changed against release 1.1.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Change
   * - ``u_register_file.channel_enable[3:0]``
     - 4 added
     - the register, set at a core reset and cleared bit by bit by a write, on the unit's ungated clock
   * - ``u_frame_sequencer.cfg_channel_enable[3:0]``
     - 4 added
     - its frame-start copy, behind the snapshot clock gate
   * - ``u_combiner.frame_open``
     - 1 added
     - set at a frame start, cleared after the scan of range bin 63
   * - ``u_combiner.scanning``
     - 1 changed
     - the scan start counts a receiver that is left out as done while the frame is open
   * - ``u_strip{k}.record_valid``, ``u_strip{k}.peak_ready``
     - 8 changed
     - records of a receiver that is left out are dropped and its ready held at 1
   * - ``u_register_port.core_read_data[3:0]``
     - 4 changed
     - the read of index 0x0A, and the ID's two low bits

Revision ties
-------------

The low byte of ID comes from eight ``revision_tie`` instances in the register file,
``u_register_file.gen_revision[N].u_revision`` for bit N. Each holds a tie-high cell (``u_tie_high``,
sg13g2_tiehi) and a tie-low cell (``u_tie_low``, sg13g2_tielo), and the bit is wired to the one that its
revision value selects. The other cell has no load. Synthesis and layout keep both, so that a metal-only
change can move the bit's wire to the other cell without a new cell.

.. list-table::
   :header-rows: 1

   * - Bit
     - 7
     - 6
     - 5
     - 4
     - 3
     - 2
     - 1
     - 0
   * - Revision 0x34
     - 0
     - 0
     - 1
     - 1
     - 0
     - 1
     - 0
     - 0
   * - Cell with the load
     - low
     - low
     - high
     - high
     - low
     - high
     - low
     - low

The base of release 1.3 was laid out with 0x33, and the metal change of release 1.4 moved the wires of bits
0, 1 and 2 to their other cells to read 0x34. From release 2.0 the RTL's ``REVISION`` is 0x34, so synthesis
connects each bit as the table shows. A next metal-only change to 0x35 moves bit 0 to its tie-high cell.
