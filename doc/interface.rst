Interface
=========

This note specifies what is seen at the ports of ``slowtime`` and ``rx_channel``: the handshakes, the register map, what happens when requests meet on one resource, and the effect of each reset.
The numeric rules and the formats of records and detection words are in :doc:`specification`.

Top-level ports
---------------

Budgets are the specification's external delays in ``func`` mode, in ns.
In ``shift`` mode every port has 10.0 ns.
Every input is driven by sg13g2_buf_2 and held to a minimum delay of 0 ns, and every output is loaded with 20 fF with an external hold of 0 ns.
Ports that the table gives as 4.0 take the specification's default budget.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - in
     - 1
     -
     - north
     -
   * - ``host_clk``
     - in
     - 1
     -
     - north
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous assert, ``core_clk`` release
     - north
     - 4.0
   * - ``host_rst_n``
     - in
     - 1
     - asynchronous assert, ``host_clk`` release
     - north
     - 4.0
   * - ``test_mode``
     - in
     - 1
     - static
     - north
     - 4.0
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``, ``host_clk``
     - north
     - 4.0
   * - ``scan_in``
     - in
     - 20
     - ``core_clk`` [18:0], ``host_clk`` [19]
     - north
     - 10.0 (shift)
   * - ``scan_out``
     - out
     - 20
     - ``core_clk`` [18:0], ``host_clk`` [19]
     - north
     - 10.0 (shift)
   * - ``rfft{k}_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - 3.2
   * - ``rfft{k}_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - 3.2
   * - ``rfft{k}_i``, ``rfft{k}_q``
     - in
     - 16 each
     - ``core_clk``
     - south
     - 3.2
   * - ``rfft{k}_chirp``, ``rfft{k}_bin``
     - in
     - 6 each
     - ``core_clk``
     - south
     - 3.2
   * - ``det_valid``, ``det_last``
     - out
     - 1 each
     - ``core_clk``
     - north
     - 4.4
   * - ``det_data``
     - out
     - 32
     - ``core_clk``
     - north
     - 4.4
   * - ``det_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - 4.0
   * - ``reg_req``, ``reg_write``
     - in
     - 1 each
     - ``host_clk``
     - north
     - 8.0
   * - ``reg_addr``
     - in
     - 8
     - ``host_clk``
     - north
     - 8.0
   * - ``reg_wdata``
     - in
     - 32
     - ``host_clk``
     - north
     - 8.0
   * - ``reg_ack``
     - out
     - 1
     - ``host_clk``
     - north
     - 9.0
   * - ``reg_rdata``
     - out
     - 32
     - ``host_clk``
     - north
     - 9.0
   * - ``tx_frame_start``, ``tx_chirp_start``
     - out
     - 1 each
     - ``core_clk``
     - west
     - 4.0
   * - ``tx_code``
     - out
     - 2
     - ``core_clk``
     - west
     - 4.0

The index k runs from 0 to 3, and the ``rfft{k}_*`` ports of channel k lie above partition ``u_channel{k}``.
Scan bits [4k+3:4k] belong to partition k, bits [18:16] to the top's core-domain chains and bit [19] to its host-domain chain.
The top's own chains are stitched after placement, and in the RTL ``scan_out[19:16]`` is tied to 0.
Each partition chain passes a retiming flop beside its ``scan_in`` pin and another beside its ``scan_out`` pin.
Both are plain ``core_clk`` flops outside the partition, so chains 0 to 15 are two shift cycles longer at the top's ports than the partition's own chains, and a test program must count them.

Partition ports
---------------

Every partition port except ``core_clk``, ``core_rst_n``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out`` is registered at its pin with no logic between pin and flop.
The budget of each pin group is given and derived in :doc:`specification`, Partition port budgets.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1 each
     - north
     - clock, reset from the partition's own synchronizer stage
   * - ``test_mode``, ``scan_en``
     - in
     - 1 each
     - north
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - north
     - scan chains (``scan_out`` tied to 0 in the RTL)
   * - ``rfft_valid``, ``rfft_ready``
     - in, out
     - 1 each
     - south
     - cell handshake
   * - ``rfft_i``, ``rfft_q``
     - in
     - 16 each
     - south
     - cell
   * - ``rfft_chirp``, ``rfft_bin``
     - in
     - 6 each
     - south
     - cell tag
   * - ``seq_code_valid``
     - in
     - 1
     - north
     - one-cycle code broadcast
   * - ``seq_code_chirp``, ``seq_code``
     - in
     - 6, 2
     - north
     - chirp number and its code
   * - ``cfg_floor_rank``
     - in
     - 7
     - north
     - FLOOR_RANK from the snapshot
   * - ``cfg_floor_min``
     - in
     - 17
     - north
     - FLOOR_MIN from the snapshot
   * - ``cfg_clean_mult``
     - in
     - 8
     - north
     - CLEAN_MULT from the snapshot
   * - ``cfg_clean_iterations``
     - in
     - 5
     - north
     - CLEAN_ITER from the snapshot
   * - ``peak_valid``, ``peak_ready``
     - out, in
     - 1 each
     - north
     - record handshake
   * - ``peak_end``
     - out
     - 1
     - north
     - end record
   * - ``peak_range``, ``peak_doppler``
     - out
     - 6 each
     - north
     - range bin, Doppler bin
   * - ``peak_mag``, ``peak_floor``
     - out
     - 17 each
     - north
     - magnitude, floor
   * - ``stat_tag_error``
     - out
     - 1
     - north
     - one-cycle pulse per discarded cell
   * - ``stat_busy``
     - out
     - 1
     - north
     - high during the process phase

The frame sequencer clamps the ``cfg_*`` values when it takes the snapshot (rank to 1..64, floor_min from 0 to 1, iterations to 1..16), so the partition ports never carry a value outside those ranges.
The partition clamps them once more where it uses them, which the top's ports can't exercise.
All partition ports are in the ``core_clk`` domain.

Handshakes
----------

Range-FFT cells
~~~~~~~~~~~~~~~

A cell transfers at a rising edge of ``core_clk`` when ``rfft{k}_valid`` and ``rfft{k}_ready`` are both 1.
``rfft_ready`` is driven from a register and never depends on ``rfft_valid`` in the same cycle.
The handshake places no rule on ``rfft_valid``, which may rise and fall in any cycle, and the earliest cycle for the cells of a chirp is given under `Code broadcast`_.
Since the partition sees its inputs one cycle late, it keeps a registered copy of the ready it showed and takes every cell that transferred while that copy was 1.

While ingress waits for a frame, ``rfft_ready`` is 1 and every cell is discarded with a ``stat_tag_error`` pulse.
After the 4096th accepted cell of a frame, ``rfft_ready`` is 0 from the second cycle after that transfer at the latest, and stays 0 for the whole process phase.
It rises again in the second cycle after the CLEAN engine's ``done`` of range bin 63, because the channel control registers the end of the frame and ingress registers ``rfft_ready``.
A cell that transfers in the cycle between is discarded and counted as a tag error.
During reset ``rfft_ready`` is 0.

Code broadcast
~~~~~~~~~~~~~~

``seq_code_valid`` is a one-cycle pulse carrying ``seq_code_chirp`` and ``seq_code``.
The sequencer sends it in the same cycle as ``tx_chirp_start``, and it is registered once in the strip and again at the partition pin.
A partition stores the code for that chirp number, and a broadcast for chirp 0 ends the waiting state.

The partition writes the code and leaves the waiting state at the edge after its pin register, while a cell passes only its pin register before it is checked and decoded.
The cells of chirp n may therefore transfer from the second ``core_clk`` cycle after that chirp's ``tx_chirp_start``, and earlier cells are forbidden.
At the partition's own pins this is the cycle after ``seq_code_valid``.
A cell of chirp 0 that transfers in the first cycle after the pulse is discarded as a tag error, and so is every later cell of that frame, which then never completes.
A cell of a later chirp that transfers in that cycle is decoded with the code still stored for that chirp, which is the previous frame's, or undefined in the first frame after a reset because the code table has no reset.
The range FFT of a chirp can only follow the chirp, so the rule costs the front end nothing.

Peak records
~~~~~~~~~~~~

A record is sent as a one-cycle pulse of ``peak_valid`` with its fields.
The receiver takes every record that arrives, and the sender limits itself by the ready it has seen.
The loop between the combiner and a partition holds four registers: the combiner's ready register, a strip register, the partition's pin register (``ready_q``) and the partition's output register, followed by a strip register on the way back.

* At the partition pins, ``peak_valid`` can be 1 in cycle t only if ``peak_ready`` was 1 at the pin in cycle t - 2.
* ``peak_valid`` is never 1 in two cycles in a row.
* At the combiner, a record can arrive in cycle a only if the combiner's ready register was 1 in cycle a - 4.

If the ready register is first low in cycle c, records can still arrive in cycle c and in the three cycles after it.
The combiner therefore keeps a skid buffer of L = 3 records per channel and drives ready by credit.
Its ready register is loaded with 1 when the buffer will hold no record in the next cycle, or when the records it will hold, plus every record that the last four ready cycles still allow, fit in the buffer.
An empty buffer is enough because a record never follows another in the next cycle, so at most three records arrive in any five cycles.
While its buffer holds nothing, a channel's ``peak_ready`` therefore stays 1, and a record waits at the partition only while the combiner holds records of that channel.
A frame whose cells arrive in the same cycles from its start, with the same settings and no ``det_ready`` stall, then takes the same cycles from its start to its trailer, whatever came before it.
A record arriving in the cycle in which ready falls is taken on the normal path.
As a result ``peak_ready`` can fall in the middle of a range bin whenever the combiner is slower than the partition, and the partition must accept that at any record.
The combiner also lowers a channel's ready once that channel's end record for the current range bin has arrived and raises it when it moves on to the next range bin.
No record follows an end record within 64/P cycles, because CLEAN of the next range bin starts only when the output FIFO is empty and needs a full search pass before it can find a peak.

Detection records
~~~~~~~~~~~~~~~~~

A word transfers at a rising edge of ``core_clk`` when ``det_valid`` and ``det_ready`` are both 1.
``det_valid``, ``det_data`` and ``det_last`` come from registers and stay unchanged while ``det_valid`` is 1 and ``det_ready`` is 0.
``det_ready`` may change in any cycle.
``det_last`` is 1 only with the trailer word.

Transmitter outputs
~~~~~~~~~~~~~~~~~~~

``tx_chirp_start`` is a one-cycle pulse every CHIRP_PERIOD cycles (at least 80), 64 per frame.
``tx_frame_start`` pulses in the same cycle as the first ``tx_chirp_start`` of a frame.
``tx_code`` holds the code of a chirp from its ``tx_chirp_start`` until the next ``tx_chirp_start``.
All three are 0 during core reset.

Registers
---------

``reg_addr`` is the register index.
Reads of unmapped indexes return 0, and writes to them and to read-only registers are ignored.
A register holds every bit written into its field, and unused bits read as 0.
CHANNEL_ENABLE is the one exception, since a write can only clear its bits (see `Receiver enable`_).

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Bits
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - [31:8] 0x534C54, [7:0] revision
     - 0x534C5434
     - identification (see `Revision`_)
   * - 0x01
     - CONTROL
     - RW
     - [0] enable
     - 0
     - frames start only while enable is 1
   * - 0x02
     - CHIRP_PERIOD
     - RW
     - [15:0]
     - 2500
     - cycles between chirp starts, values below 80 act as 80
   * - 0x03
     - FRAME_GAP
     - RW
     - [23:0]
     - 75000
     - cycles from a frame's last chirp start to the next frame start, and the gap after a frame is the value in that frame's snapshot
   * - 0x04
     - CODE_SEED
     - RW
     - [31:0]
     - 1
     - LFSR seed, 0 acts as 1, a write makes the next frame start load it
   * - 0x05
     - FLOOR_RANK
     - RW
     - [6:0]
     - 48
     - k of the floor, clamped to 1..64 where used
   * - 0x06
     - FLOOR_MIN
     - RW
     - [16:0]
     - 1
     - lowest floor, 0 acts as 1
   * - 0x07
     - CLEAN_MULT
     - RW
     - [7:0]
     - 0x80
     - CLEAN threshold multiplier, unsigned 4.4 (8.0)
   * - 0x08
     - CLEAN_ITER
     - RW
     - [4:0]
     - 16
     - peaks per range bin, clamped to 1..16
   * - 0x09
     - DET_THRESHOLD
     - RW
     - [15:0]
     - 0x0080
     - detection threshold, unsigned 14.2 (32.0)
   * - 0x0A
     - CHANNEL_ENABLE
     - RW, clear only
     - [3:0] receiver c enabled
     - 0xF
     - a write clears every bit written as 0 and sets none, and only a core reset sets them again
   * - 0x10
     - STATUS
     - RO, W1C
     - [0] frame in progress, [1] start_delayed, [2] overflow
     - 0
     - [1] is set in the cycle of a frame start that waited for the previous trailer after FRAME_GAP expired in a cycle with CONTROL.enable 1, and is sticky and cleared by writing 1, [2] is the overflow bit of the last trailer
   * - 0x11
     - FRAME_COUNT
     - RO
     - [15:0]
     - 0
     - trailers written, wraps
   * - 0x12
     - TAG_ERRORS
     - RO
     - [31:0]
     - 0
     - {ch3, ch2, ch1, ch0}, 8-bit saturating counts of discarded cells
   * - 0x13
     - DROPPED
     - RO, cleared by a read
     - [15:0]
     - 0
     - detections dropped for a full buffer, saturating at 0xFFFF (see `Dropped detections`_)

STATUS[0] is 1 from a frame start until that frame's trailer is written.
Clearing CONTROL.enable during a frame lets that frame finish, trailer included, and starts no further frame.

Revision
~~~~~~~~

The low byte of ID is the revision, which tells software the register map and its behaviour.

.. list-table::
   :header-rows: 1

   * - ID[7:0]
     - Release
   * - 0x31
     - 1.0 and 1.1
   * - 0x32
     - 1.2, the first with CHANNEL_ENABLE
   * - 0x33
     - 1.3, the production base
   * - 0x34
     - 1.4, a metal-only change on the base of 1.3 in which a read of DROPPED clears it, and 2.0, a new base with the function of 1.4

Software can tell a block that has CHANNEL_ENABLE by a revision of 0x32 or more, and one whose reads clear DROPPED by 0x34 or more.

Release 2.0 reads 0x534C5434, as release 1.4 does, because its register map and the registers' behaviour are those of release 1.4.
It is laid out again as a new base and also serves a 140 MHz grade, and the chip's part number, not the block, tells the base and the grade apart.

Every revision bit is driven by its own tie cell, with a tie cell of the other value beside it, so that a metal-only change flips a bit by moving one wire.
Release 1.4 read 0x34 because its metal change had moved bits 0, 1 and 2 of release 1.3's 0x33 to their other cells.
From release 2.0 the RTL sets the revision to 0x34, so synthesis wires each bit to the cell of its value.
Each later metal-only change on a base raises the revision by one.

Dropped detections
~~~~~~~~~~~~~~~~~~

DROPPED counts the detections that a frame drops because its record buffer already holds 255 (see :doc:`specification`, Combiner and detector).
The count is 0 after a core reset, saturates at 0xFFFF, and a host reset leaves it.
A read returns the count since the previous read, or since the core reset, and sets it to 0.
A write to DROPPED changes nothing.

The count is cleared in the core cycle in which the register port takes the value for the host, so no drop falls between the value read and the clear.
A drop in that same cycle is counted after the clear, and the register then holds 1.
Software therefore adds up the values that it reads, and the sum is exactly the number of drops.
Two rules follow from the clear, and software must keep to them:

* Every read clears the count, whoever makes it, a debugger's included, so only one agent should read DROPPED.
* A read whose answer is lost to a host reset loses that count. Once the core has taken the request, the read completes there and clears the count while the host never sees the value (see `Host reset alone`_).

Up to release 1.3 a read left the count, which then ran from the core reset.
Release 1.4 brought the clear as a metal-only change on the base of release 1.3, and from release 2.0 it is part of the RTL.

The count is cleared on a read rather than on a write of DROPPED (review finding MET-2).
A read followed by a clearing write would lose every drop between the two accesses.
The read's acknowledge and the write's request each cross a two-stage synchronizer at the 50 MHz host clock, so the two accesses are at least about 25 core cycles apart in the core, and in an overflow a detection can be dropped in every one of those cycles.

Receiver enable
~~~~~~~~~~~~~~~

CHANNEL_ENABLE lets software leave out a receiver whose front end has failed its own monitor, while the other three go on detecting.

* A write stores the AND of the register and ``reg_wdata[3:0]``, so it can clear bits but never set one.
  A receiver that was left out may have lost step with the others, and only a core reset, which restarts every partition together, sets the bits to 1 again.
* The register is copied into the frame-start snapshot with the other configuration registers, so a write applies from the next frame start.
* For a receiver whose snapshot bit is 0, every peak record that its partition sends is taken and dropped at the strip register next to the partition, whenever it arrives, so that partition's ``peak_ready`` stays 1.
  The combiner counts that receiver as done in every range bin of an open frame, from the frame start to the scan of range bin 63.
  The receiver adds nothing to any sum and its bit never appears in a detection's channel mask.
* A receiver that is left out therefore holds up no range bin, trailer or frame start, even if its front end has stopped streaming.
* A Doppler bin whose mask is 0 is never a detection, so a frame with every bit 0 writes its trailer alone, once, after the combiner has scanned the 64 range bins from the frame start (about 4,200 cycles).
* Every frame start gives exactly one trailer, whatever the bits.
* A frame with a receiver left out takes no longer, and its tail is no longer, than the same frame with all four receivers enabled.
  Both are then measured over the enabled receivers' partitions only (see :doc:`specification`, Cycle budget).
* TAG_ERRORS, DROPPED, the trailer, ``tx_*`` and the partitions' ``cfg_*`` ports are unchanged.

A partition that is left out keeps to its port handshakes and nothing more.
It goes on taking cells and processing frames as before, its TAG_ERRORS count still runs, and its records are dropped.
Because the trailer no longer waits for it, the next frame can start while it is still processing, and it then discards that frame's cells as tag errors until it sees a chirp-0 broadcast again.
With every bit 0 the same holds for all four partitions.

The block does not tell which receiver has failed.
The choice comes from the front end's own monitor, outside the block.
A receiver that stops streaming while its bit is 1 holds up its frame as before, because a write applies only from the next frame start.
The recovery is then:

1. Reset the core with ``core_rst_n`` low for at least 8 ``core_clk`` cycles, which sets every CHANNEL_ENABLE bit and every other register to its reset value (see :doc:`integration` for the reset control that the chip must provide).
2. Write the configuration registers again.
3. Clear the failed receiver's CHANNEL_ENABLE bit.
4. Set CONTROL.enable.

The first frame then runs without that receiver.

Register protocol
~~~~~~~~~~~~~~~~~

The register port is a four-phase handshake on ``host_clk``:

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
2. The block raises ``reg_ack``, and for a read ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack``.

The host keeps ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from step 1 to step 3 and starts the next request only after ``reg_ack`` is 0.
``reg_rdata`` has no defined value outside step 2 of a read.

Inside, the request crosses to the core as a level through ``sync_2ff`` and the acknowledge returns the same way.
The address, write data and read data are held in registers without reset, so a level that the other domain still sees after a reset carries valid data.
The latency is not fixed.
With the core out of reset ``reg_ack`` rises within about 8 ``host_clk`` cycles, and a testbench time-out of 32 ``host_clk`` cycles is safe.
A write takes effect in the core before ``reg_ack`` rises.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - register write in the core cycle of the frame-start snapshot
     - the snapshot takes the old value, the new value applies from the next frame start
   * - CHANNEL_ENABLE write in the core cycle of the frame-start snapshot
     - the same rule, so the frame that starts keeps the old bits and the cleared bits apply from the next frame start
   * - CHANNEL_ENABLE write of 1 to a bit that is 0
     - the bit stays 0 until a core reset, and bits written as 1 that are 1 stay 1
   * - core reset while a CHANNEL_ENABLE write is in flight
     - as for every register (see `Core reset alone`_): a write that the core had not yet taken waits and is performed once after the reset, so the register holds 0xF AND the written bits, and a write that the core had taken leaves 0xF or 0xF AND the written bits, order free
   * - CODE_SEED write in the core cycle of a frame start
     - counts as after that frame start, so the LFSR loads the new seed at the next frame start
   * - CONTROL.enable cleared in the core cycle of a frame start
     - the frame starts and runs to its trailer
   * - STATUS write of 1 to start_delayed in the cycle the flag sets
     - set wins, the flag stays 1
   * - host read of FRAME_COUNT or TAG_ERRORS in the cycle it increments
     - either the old or the new value, order free
   * - host read of DROPPED in the cycle of a drop
     - the read returns the count without that drop, and DROPPED holds 1 afterwards
   * - host read of STATUS in the cycle a bit changes
     - either the old or the new value, order free
   * - discarded cells in several channels in one cycle
     - each channel's count increments, and the counts are independent
   * - peak records from several channels in one cycle
     - all are taken, and the order in which the combiner adds them is free because the sum is the same
   * - a frame's detections begin before the DMA's queue holds the last word of the buffer that the frame writes into
     - the detector waits and back-pressure reaches the partitions through ``peak_ready``, no record is lost
   * - a (0,0) tag in the middle of an ingest phase
     - the frame restarts at that cell
   * - a cell before the first chirp-0 broadcast after reset or after a frame
     - discarded with a ``stat_tag_error`` pulse
   * - gap expired while the previous trailer is outstanding
     - the start waits for the trailer, and STATUS.start_delayed is set in the cycle of that start

Resets
------

Both resets are active low and asserted asynchronously.
Each is released through a two-stage ``reset_sync`` in its own domain, and every region of the core domain but the register region adds a third stage.
While a domain is in reset its outputs are at their reset values and no port of that domain accepts a transfer: ``rfft{k}_ready``, ``det_valid``, ``tx_*`` and ``reg_ack`` are 0.
The core's reset state is synchronized into the host domain.

Core reset alone
~~~~~~~~~~~~~~~~

A frame in flight is abandoned.
No trailer is written for it, ``det_valid`` falls without ``det_last``, both record buffers are emptied, FRAME_COUNT and the frame number return to 0, and all registers return to their reset values, so CONTROL.enable is 0 and CHANNEL_ENABLE and its snapshot are 0xF.
After the reset the partitions wait for a chirp-0 broadcast, and the first frame start after enable is set loads the LFSR.

.. list-table:: Register access in flight at a core reset
   :header-rows: 1

   * - State of the access when ``core_rst_n`` asserts
     - Outcome
   * - request not yet through the core's synchronizer
     - the access waits while the core is in reset, then runs once on the reset values and is acknowledged once
   * - request taken by the core
     - order free, with read data either the value read before the reset or the reset value, and the written register holding either the written value or its reset value (``reg_ack`` rises once)

Every register that the access does not address holds its reset value after a core reset.
Every write is idempotent, and the one read with a side effect, a read of DROPPED, clears a count that the core reset has cleared as well.
An access that the core repeats after the reset therefore leaves the same state as one run.

Host reset alone
~~~~~~~~~~~~~~~~

The core domain and any frame in flight are not affected, and CHANNEL_ENABLE keeps its value.
``reg_ack`` is 0 during the reset and never rises while the host domain is in reset.

.. list-table:: Register access in flight at a host reset
   :header-rows: 1

   * - State of the access when ``host_rst_n`` asserts
     - Outcome
   * - request not yet through the core's synchronizer
     - the access is done once or not at all in the core, with no acknowledge
   * - request taken by the core
     - the access completes in the core (a write lands, read data is discarded) with no acknowledge
   * - ``reg_req`` still 1 when the host domain leaves reset
     - the access is taken again and acknowledged once

No register other than the one addressed changes.
A read of DROPPED that the core has taken clears the count although its value never reaches the host, and a read that is taken again then returns only the drops since the first one.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum
     - Reason
   * - ``core_rst_n``
     - 8 ``core_clk`` cycles at both grades
     - the host domain must see the core in reset through its two-stage synchronizer, which needs the reset state for 3 host_clk periods (60 ns in ``func``, 120 ns in ``shift``), see below
   * - ``host_rst_n``
     - 4 ``host_clk`` cycles
     - the core must see the request level fall (3 ``core_clk`` periods through its synchronizer) and drop its acknowledge register (1 period) before the host side reads the acknowledge again, which is 4 core periods (32 ns at 8 ns and 28.6 ns at 7.14 ns in ``func`` against 4 x 20 ns = 80 ns, 160 ns in ``shift`` against 4 x 40 ns = 160 ns)

The core's reset state reaches the host as the core-alive level of the register port, which the pin clears at once and the register region sets again at its first active edge, the third ``core_clk`` edge after ``core_rst_n`` rises (see the table below).
The host side catches the low level at one of its edges, whatever their phase, and passes it through two stages, so it needs the level for 3 host periods.
The level stays low for the pin's low time and then until that third edge, which comes at least two core periods after the rise, because a rise that just meets the first edge's recovery time has the third edge two periods later.
For N cycles of reset the host therefore sees (N + 2) core periods:

.. list-table::
   :header-rows: 1

   * - Grade
     - ``core_clk`` period
     - Reset state seen at N = 8
     - Smallest N for 60 ns
   * - 125 MHz
     - 8.0 ns
     - 80.0 ns
     - 6 (N >= 60/8 - 2 = 5.5)
   * - 140 MHz
     - 7.14 ns
     - 71.4 ns
     - 7 (N >= 60/7.14 - 2 = 6.4)

Eight cycles of the pin alone are 57.1 ns at 7.14 ns, short of 60 ns, but the two periods after the rise bring the reset state to 71.4 ns, so the minimum stays 8 ``core_clk`` cycles at both grades.
The count holds as long as the register region releases at the second edge, as the table below states.
In ``shift`` mode ``test_mode`` bypasses the synchronizer stages, and 8 x 40 ns = 320 ns covers the 120 ns.
The testbench resets the core for exactly 8 cycles at both grades and checks the host's view of the release (see below).

Both resets together, at these lengths, return the whole block to its reset state.

First cycle after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

After ``core_rst_n`` rises, each region of the top leaves reset at a stated ``core_clk`` edge, counted from the first edge after the rise.
Two regions show their edge at a port and keep it.
The other regions show no edge at a port, because their outputs stay at reset values until a register write has set CONTROL.enable, and each of them takes the third edge from its own local synchronizer stage, cleared by ``core_rst_n`` and bypassed by ``test_mode`` like every other stage.

.. list-table::
   :header-rows: 1

   * - Region
     - Instances
     - Release edge
     - Seen at a port
   * - register region
     - ``u_register_port`` (core side), ``u_register_file``
     - second (``u_core_reset``)
     - the core-alive level rises at the third edge, so ``reg_ack`` of a request that rises after ``core_rst_n`` rises can rise at the sixth ``host_clk`` edge after that third edge at the earliest
   * - partition k
     - ``u_channel{k}``
     - third (``u_strip{k}.u_reset``)
     - ``rfft{k}_ready`` is 0 until the fourth edge and rises there, at the partition's first active edge
   * - strip k
     - ``u_strip{k}`` (code broadcast, ``peak_ready``, records, configuration copy)
     - third, from ``u_strip{k}.u_strip_reset`` (second in release 1.4)
     - none
   * - frame sequencer
     - ``u_frame_sequencer``
     - third, from ``u_sequencer_reset`` (second in release 1.4)
     - none, ``tx_*`` stay 0
   * - combiner
     - ``u_combiner``
     - third, from ``u_combiner_reset`` (second in release 1.4)
     - none
   * - detector
     - ``u_threshold_detector``
     - third, from ``u_detector_reset`` (second in release 1.4)
     - none
   * - record buffer
     - ``u_record_buffer``
     - third, from ``u_record_reset`` (second in release 1.4)
     - none, ``det_*`` stay 0

The testbench holds the two edges that ports show: ``rfft{k}_ready`` exactly, and ``reg_ack`` as a lower bound, which the regions that move to the third edge cannot break.
The sixth host edge comes from the host's two synchronizer stages, the host edge that starts the access, two core edges for the request to cross, which end before the next host edge while two core periods are shorter than a host period, and two host edges for the acknowledge.
A cell offered in the first cycle after the rise is not transferred, because ``rfft_ready`` is still 0.
Once ``rfft_ready`` rises, cells are discarded until the first chirp-0 broadcast.
A register access whose ``reg_req`` rises in the first host cycle after the core reset ends waits until the host domain sees the core out of reset, then runs once on the reset values.

After ``host_rst_n`` rises, the host side leaves reset two ``host_clk`` edges later.
Its synchronizers of the core's reset state and of the acknowledge restart from reset with it, so a request that is waiting at the rise is taken at the fifth ``host_clk`` edge after the rise, and ``reg_ack`` rises at the eighth edge at the earliest.
A ``reg_req`` that is 1 in the first cycle after the rise is taken as a level once the host side is out of reset, runs once and is acknowledged normally.
