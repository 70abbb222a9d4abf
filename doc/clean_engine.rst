CLEAN engine, noise floor and peak output
=========================================

The CLEAN engine (``clean_engine``) processes one range bin of the corner-turn store after the
Doppler FFT. It first runs five read-only floor passes, which give the floor of the range bin, and
then one subtract pass per further peak. Every pass sweeps the 32 words of the range bin in the same
order, so the bank schedule, the pipeline and the pass turnaround are the same for all of them. The
records go to the output FIFO (``peak_output``), which sends them on the partition's peak port.

The engine handles ``LANES`` cells per cycle through ``LANES/2`` store word ports. A pass takes
W = 64 / ``LANES`` read cycles (32 at ``LANES`` = 2, 16 at ``LANES`` = 4).

Units
-----

=========================  ==========================================================================
Module                     Contents
=========================  ==========================================================================
``clean_engine``           pass sequencer, store requests, word pipeline flags, peak and threshold
                           registers, datapath clock gate
``clean_lane``             one per lane: kernel lookup, A*K by select, subtract and saturate, magnitude
``magnitude_estimator``    max(\|I\|, \|Q\|) + ((3 min(\|I\|, \|Q\|)) >> 3), combinational
``peak_search``            lane reduction tree and the running maximum
``noise_floor``            cumulative histogram, radix select and the floor_min clamp
``peak_output``            record FIFO and the peak port pin registers
=========================  ==========================================================================

Word pipeline
-------------

A word read in cycle t moves through fixed stages. Every pass uses the same pipeline. In floor passes
the correction is forced to zero and nothing is written.

=====  ===================================================================================
Cycle  Work
=====  ===================================================================================
t      read request
t+1    SRAM output captured in the store, kernel lookup K((k - k0) mod 64) for each lane
t+2    read data from the store's bank select into the lane's read register,
       (A*K + 2^13) >> 14 selected for each lane
t+3    subtract and saturate to 16 bits
t+4    new word into the write register
t+5    write back of the new word, magnitude of each lane
t+6    lane reduction, histogram count in floor passes
t+7    compare-and-select against the running maximum, floor select at the end of a pass
t+8    running maximum final after the last word, decision
=====  ===================================================================================

The store's bank select goes into a register of its own in each lane, so the subtract starts from
flops, and a second register after the subtract makes the write-back distance D = 5, which must be
odd (see `Sweep and bank schedule`_). The magnitude is taken from that second register, so the cell
that the search finds is the cell as written.

The correction A*K depends only on the peak of the pass and on the address, not on the data read, so
it is formed before the data arrives. The kernel takes only
16384, -8192 and 0, so the lane keeps the kernel's two top bits and selects A, (~A >>> 1) + 1 (the
rounded -A/2) or 0 instead of multiplying. ``model/gen_roms.py`` refuses a kernel with any other
value, and the lane asserts it.

Sweep and bank schedule
-----------------------

Step j = 0..31 of a sweep visits word w with w4 = j4, w3 = j3, w2 = j1 ^ j3, w1 = j2 and
w0 = j0 ^ j2 ^ j4, which lies in bank j mod 4. At ``LANES`` = 4 the two ports read steps 2q and
2q + 1 in the same cycle, so one cycle reads banks 0 and 1 and the next banks 2 and 3.

A subtract pass writes each word back D = 5 cycles after its read. Since D is odd, the bank written
in a cycle always differs from the banks read in it:

=====  =====================  ======================
Cycle  Read (``LANES`` = 2)   Write (``LANES`` = 2)
=====  =====================  ======================
c      bank 0 (step 4m)       bank 3 (step 4m - 5)
c+1    bank 1                 bank 0
c+2    bank 2                 bank 1
c+3    bank 3                 bank 2
=====  =====================  ======================

At ``LANES`` = 4 the reads of a cycle take one bank pair and the writes take the other pair, for the
same reason. An even D would put the write of a cycle into a bank that is read in it, at ``LANES`` = 2
when D is a multiple of 4 and at ``LANES`` = 4 for every even D. The last write of a pass comes 5
cycles after its last read and the next pass starts reading 9 cycles after it, so no word is read
before the previous pass has written it, and no write of one pass meets a read of the next. The
store's tables of every cycle are in :doc:`corner_store` (Sweep).

Floor passes
------------

The floor is the k-th smallest of the 64 magnitudes (k = ``rank``), found by a radix select on the
magnitude zero-extended to 20 bits. Pass i looks at one 4-bit digit, from bits [19:16] in the first
pass down to bits [3:0] in the fifth. Only the magnitudes whose higher digits equal the prefix found
so far are counted. The lanes pass 16-bit magnitudes, so the first pass always selects bucket 0 and
leaves the prefix at 0, which ``noise_floor`` asserts. It still runs, because it also carries the
first search.

- ``noise_floor`` keeps 15 counters of 7 bits. Counter b holds the number of matching magnitudes
  whose current digit is at most b. Each cycle adds, for every counter, the number of matching lanes
  at or below its bucket.
- At the end of a pass the selected bucket is the number of counters below the remaining rank. Because
  the counters never decrease with b, this is the first bucket whose count reaches the rank. The count
  at or below the previous bucket is taken from the remaining rank, the bucket becomes the next digit
  of the prefix and the counters are cleared.
- After the fifth pass the prefix is the k-th smallest magnitude, and the next cycle gives
  floor = max(prefix, ``floor_min``).

Counting with cumulative counters makes the select one row of 7-bit compares, so it fits in one cycle.
The passes run back to back with one idle read cycle between them. That cycle lets the select of one
pass land before the first magnitude of the next pass reaches the counters.

Search and decision
-------------------

The lane tree and the running maximum prefer the larger magnitude and, between equal magnitudes, the
lower Doppler bin k = digitrev4(position). The magnitudes are compared first, and the bins, kept
inverted, decide only on a tie. Their compare runs beside the magnitude compare, so the select does
not wait for one carry chain over magnitude and bin. The tree takes one cycle and the
compare-and-select another.

The search ignores the threshold. Qualification (16 mag > ``clean_mult`` floor) grows with the
magnitude, so some cell qualifies exactly when the largest one does, and only the result of a pass
is tested. This has two effects:

- the first floor pass also carries out the first search, so the search-only pass is not needed
  (every floor pass repeats the search on the same data with the same result)
- the threshold compare is kept out of the lane tree and is done once, in the decision cycle, against
  ``clean_mult * floor``, which is registered when the floor is known

In the decision cycle the engine issues a peak record if the maximum qualifies. If fewer than
``iterations`` peaks have been recorded, it loads A (the peak cell as written by the pass that found
it) and k0, and the subtract pass starts reading in the next cycle. Otherwise it issues the end record.
The last recorded peak is never subtracted.

Turnaround
----------

The turnaround from the last read of a pass to the first read of the next is 9 cycles: SRAM read,
capture in the store, read register, subtract and saturate, write register, magnitude, lane
reduction, compare-and-select, and the decision, which also sets the next read address. The
specification's limit is 10 cycles.

After the floor passes the decision waits for the floor and the threshold, and the first subtract pass
starts reading 11 cycles after the last floor read.

Cycles per range bin
--------------------

Counted from the cycle in which ``start`` is high to the cycle in which ``done`` is high, with n the
number of peaks recorded and N = ``iterations``.

=============================  ==========================  ===========  ===========
Phase                          Formula                     LANES = 2    LANES = 4
=============================  ==========================  ===========  ===========
floor passes (read span)       5W + 4                      164          84
floor pass, one                W + 1                       33           17
CLEAN subtract pass            W + 8                       40           24
range bin, n < N               5W + 16 + n (W + 8)         176 + 40 n   96 + 24 n
range bin, n = N               5W + 17 + (N - 1)(W + 8)    777 (N=16)   457 (N=16)
=============================  ==========================  ===========  ===========

Records and done
----------------

``rec_valid`` is a one-cycle pulse per record. A peak record comes in the cycle after its decision.
The end record comes in the cycle after the last decision when no peak qualified, or one cycle after
the N-th peak record. ``done`` is high for one cycle, in the cycle after the end record. All writes
of the range bin have landed by then. In the end record ``rec_doppler`` and ``rec_mag`` are 0.

``clean_engine`` ports
----------------------

======================  =========  ==============================================================
Port                    Direction  Meaning
======================  =========  ==============================================================
``clk``, ``rst_n``      in         core clock, asynchronous reset
``scan_en``             in         test enable of the clock gates
``start``               in         one-cycle pulse, taken only while the engine is idle
``range_bin[5:0]``      in         sampled with ``start``
``rank[6:0]``           in         k, 1..64, sampled with ``start``
``floor_min[16:0]``     in         at least 1, must hold until ``done``
``clean_mult[7:0]``     in         unsigned 4.4, must hold until ``done``
``iterations[4:0]``     in         1..16, must hold until ``done``
``rd_en``, ``rd_addr``  out        per port, address {range bin, word}, data expected 2 cycles later
``rd_data``             in         per port, valid exactly 2 cycles after ``rd_en``
``wr_en``, ``wr_addr``  out        per port, 5 cycles after the read of the same word
``wr_data``             out        per port, lane 1 in [63:32], lane 0 in [31:0], I above Q
``wr_lane``             out        always 2'b11
``rec_valid``           out        one-cycle pulse per record
``rec_end``             out        end record
``rec_doppler[5:0]``    out        k0 of a peak record
``rec_mag[16:0]``       out        magnitude of a peak record
``rec_floor[16:0]``     out        floor of the range bin
``done``                out        one-cycle pulse after the end record
======================  =========  ==============================================================

The store ports are packed arrays with ``LANES/2`` entries. The datapath runs on a clock gated off
while the engine is idle. ``noise_floor`` gates its counters separately, so they only clock during
the floor passes.

Peak output
-----------

``peak_output`` holds the records of one range bin. The channel control starts the engine only when
``empty`` is high, so every record in the FIFO shares the range bin and the floor, and the end record
is always the last one. The FIFO therefore stores the Doppler bin and magnitude of up to 16 peaks and
a pending end flag, with the range bin in a register that is loaded with every record. The floor pin
register loads ``rec_floor`` directly, because the engine changes its floor only after its next start,
which waits for an empty FIFO. An entry is 22 bits wide, because bit 16 of a magnitude is never set and is not stored. Each FIFO entry
has its own clock gate.

The port has a fixed ready latency of 3. ``peak_ready`` is registered at the pin. In a cycle in which
that register is 1 and a record is waiting, the output registers are loaded, so ``peak_valid`` is high
in the next cycle for exactly one cycle with that record. Peak records leave in the order found, then
the end record. A record never leaves in the cycle after another, so one record can leave every second
cycle while ``peak_ready`` stays high, and the top can keep ``peak_ready`` high while its buffer is
empty (see :doc:`interface`, Peak records). ``peak_valid`` is high in cycle c only if ``peak_ready``
was high at the pin in cycle c - 2 and ``peak_valid`` was low in cycle c - 1.

=====================  =========  ================================================================
Port                   Direction  Meaning
=====================  =========  ================================================================
``range_bin[5:0]``     in         must hold from the engine's ``start`` to its ``done``
``rec_*``              in         records from the engine
``empty``              out        no peak and no end record waiting, combinational from registers
``peak_ready``         in         pin, registered
``peak_valid``         out        pin register, one cycle per record
``peak_end``           out        pin register, 1 in the end record
``peak_range[5:0]``    out        pin register
``peak_doppler[5:0]``  out        pin register, 0 in the end record
``peak_mag[16:0]``     out        pin register, 0 in the end record
``peak_floor[16:0]``   out        pin register
=====================  =========  ================================================================

``empty`` rises in the cycle in which the end record appears on the pins. Every pin register is reset
to 0.

Checks in the RTL
-----------------

- ``clean_engine`` asserts that no cycle reads and writes one bank across its ports.
- ``peak_output`` asserts that no peak is pushed into a full FIFO, that no pushed magnitude has bit 16
  set, that no end record arrives while one is still waiting and that ``rec_floor`` holds while a
  record is pushed or waits.
- ``clean_lane`` asserts that every kernel value is 16384, -8192 or 0.
- ``noise_floor`` asserts that the first select pass picks bucket 0.

Note that the largest magnitude is 45,056, so the lanes keep 16 bits of it and ``rec_mag`` bit 16 is always 0.
