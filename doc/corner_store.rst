Corner-turn store
=================

The store holds one frame of one receiver: 64 range bins by 64 positions of
32-bit cells (16-bit I, 16-bit Q), 4096 cells in all. It is built from four
single-port banks of 512 x 64 bits (RM_IHPSG13_1P_512x64_c2_bm_bist behind the
``sram_512x64`` wrapper). A 64-bit word holds two cells of one range bin, so a
range bin fills 32 words, eight in each bank.

The store has NPORT = LANES / 2 word ports. Ingress, the Doppler FFT and the
CLEAN engine take turns on them through ``channel_control``, and only one of
them owns the ports at a time. A CLEAN pass reads and writes NPORT words in
every cycle and an FFT pass in every second cycle, which is why the bank map,
the visiting order and the write delay are designed together.

Address map
-----------

Position p (6 bits) of range bin r is stored as follows, with M = 0b010101.

============  ==============  ===========  =====================
Position      Canonical c     Lane         Bits of the word
============  ==============  ===========  =====================
p[0] = 0      c = p           0            I [31:16], Q [15:0]
p[0] = 1      c = p XOR M     1            I [63:48], Q [47:32]
============  ==============  ===========  =====================

The word is w = c[5:1]. Its bank is {w2 XOR w3, w0 XOR w1 XOR w4} and its row
inside the bank is {r[5:0], w4, w3, w1}. The bank and the three row bits
determine w, so the map is one to one. Word w holds position {w, 0} in lane 0
and position {w, 0} XOR M in lane 1.

A port address is rd_addr = wr_addr = {r[5:0], w[4:0]} (11 bits). Writes take
a lane mask: 2'b11 writes the whole word, 2'b01 lane 0 only, 2'b10 lane 1 only.
Ingress writes one cell per cycle with the mask of its lane and the cell
copied into both halves.

Ports and timing
----------------

Every port has the following signals.

=============  =========  ======  =============================================
Signal         Direction  Width   Meaning
=============  =========  ======  =============================================
rd_en          in         1       read the word at rd_addr in this cycle
rd_addr        in         11      {range bin, word}
rd_data        out        64      the word, exactly two cycles after rd_en
wr_en          in         1       write the word at wr_addr in this cycle
wr_addr        in         11      {range bin, word}
wr_data        in         64      lane 1 in [63:32], lane 0 in [31:0]
wr_lane        in         2       lane write mask
=============  =========  ======  =============================================

A read requested in cycle t reaches the bank at the edge that ends t. The bank
output is captured at the edge that ends t + 1 by a register placed directly
on A_DOUT, because the macro's clock-to-output leaves no room for a bank
multiplexer ahead of the register. The bank select follows that register, and
rd_data is valid during cycle t + 2. A write requested in cycle t is in the array
at the end of t, so a read in any later cycle returns it.

Two rules hold in every cycle:

- the banks that are read and the banks that are written are disjoint,
- no bank receives more than one access.

The store checks both with the simulation assertion ``a_single_access``. When
a read and a write meet in one bank anyway, the write is performed and the read
data of that cycle is lost.

Butterfly blocks
----------------

Positions p and p XOR M always share a word, because c is even for both. XOR
with M flips the low bit of each base-4 digit. A radix-4 butterfly of stride S
= 4^s takes the four values of digit s with the other two digits fixed, so its
image under XOR M is another butterfly of the same pass, with input m moved to
m XOR 1. The two butterflies together fill exactly four words, and the map
places these four words in four different banks in all three passes.

The FFT works on such blocks of two butterflies. Input m of the first
butterfly (base q) sits in slot m, and the word of slot m also holds input
m XOR 1 of the second butterfly (base q XOR M with digit s cleared). The first
butterfly is in lane 0 of every slot in passes 1 and 2, and in lane m[0] in
pass 3. The words of a block are visited in bank order, one in every second
cycle at P = 2 and two in every second cycle at P = 4 (banks 0 and 1, then
banks 2 and 3). The tables list the eight blocks of each pass in the order the
FFT runs them.

Pass 1, stride 16:

=====  ====  ======================================
Block  Base  Words in beat order (banks 0, 1, 2, 3)
=====  ====  ======================================
0      0     0, 16, 8, 24
1      2     17, 1, 25, 9
2      4     18, 2, 26, 10
3      6     3, 19, 11, 27
4      8     12, 28, 4, 20
5      10    29, 13, 21, 5
6      12    30, 14, 22, 6
7      14    15, 31, 7, 23
=====  ====  ======================================

Pass 2, stride 4:

=====  ====  ======================================
Block  Base  Words in beat order (banks 0, 1, 2, 3)
=====  ====  ======================================
0      0     0, 2, 4, 6
1      2     3, 1, 7, 5
2      16    12, 14, 8, 10
3      18    15, 13, 11, 9
4      32    18, 16, 22, 20
5      34    17, 19, 21, 23
6      48    30, 28, 26, 24
7      50    29, 31, 25, 27
=====  ====  ======================================

Pass 3, stride 1:

=====  ====  ======================================
Block  Base  Words in beat order (banks 0, 1, 2, 3)
=====  ====  ======================================
0      0     0, 1, 11, 10
1      8     15, 14, 4, 5
2      16    3, 2, 8, 9
3      24    12, 13, 7, 6
4      32    17, 16, 26, 27
5      40    30, 31, 21, 20
6      48    18, 19, 25, 24
7      56    29, 28, 22, 23
=====  ====  ======================================

Every pass visits each of the 32 words of the range bin exactly once.

FFT schedule
------------

The FFT has one complex rotation (three real multipliers) per store port, so
it rotates one cell per port and cycle. A block of two butterflies holds eight
cells, which gives one radix-4 butterfly every 8 / P cycles (4 at P = 2 and 2
at P = 4). We chose this rate to fit the partition into its area on the
locked die outline. Two rotations per port would double the rate but cost
about 50,000 um2 of cells at P = 2.

A pass reads a beat (the words of one block on all ports) in every second
cycle and writes each word back, in the same order, D cycles after it was
read. The word from the store's bank select goes into a read register of the
FFT, so the butterfly sums start from flops. From that register the words of a
block go into the block slots, and its last beat goes straight into the
butterfly sums. The cells then pass one per cycle through the output select,
the multipliers and a combined complex sum and round stage.

==============================  ==============  ==============
Stage                           P = 2 (cycle)   P = 4 (cycle)
==============================  ==============  ==============
reads requested                 0, 2, 4, 6      0, 2
read data into read register    2, 4, 6, 8      2, 4
read register into the slots    3, 5, 7         3
butterfly sums A, B, C, D       9               5
output select and twiddle       10 to 17        6 to 9
products                        11 to 18        7 to 10
complex sums, round, saturate   12 to 19        8 to 11
writes requested                14, 16, 18, 20  10, 12
==============================  ==============  ==============

The table follows the first block of a pass, and every later block starts
8 / NPORT cycles after the one before. The write delay is D = 6 + 8 / NPORT,
which gives D = 14 at P = 2 and D = 10 at P = 4.

Reads take the even cycles of a pass (counted from its first read), and since
D is even, so do the writes. A cycle 2n reads beat n and writes beat n - D / 2,
which is beat n - 7 at P = 2 and n - 5 at P = 4. Every block lists its words
in bank order and the blocks follow one another without a gap, so beat n lies
in bank n mod 4 at P = 2 and in bank pair n mod 2 at P = 4. The write of a
cycle then lies in the bank after the one that is read at P = 2, and in the
other bank pair at P = 4, so the bank rule holds in every pass without a
second register. It would fail for D a multiple of 8 at P = 2 or of 4 at
P = 4. The rows below show the first cycles in which each pass writes (read
and written words with their banks, S the stride). Odd cycles neither read
nor write.

P = 2 (D = 14):

=====  ===========  ============  ==========  ===========  ==========  ===========
Cycle  S = 16 read  S = 16 write  S = 4 read  S = 4 write  S = 1 read  S = 1 write
=====  ===========  ============  ==========  ===========  ==========  ===========
12     25 (2)       none          7 (2)       none         4 (2)       none
14     9 (3)        0 (0)         5 (3)       0 (0)        5 (3)       0 (0)
16     18 (0)       16 (1)        12 (0)      2 (1)        3 (0)       1 (1)
18     2 (1)        8 (2)         14 (1)      4 (2)        2 (1)       11 (2)
=====  ===========  ============  ==========  ===========  ==========  ===========

P = 4 (D = 10):

=====  ==============  =============  ==============  ============  ==============  ==============
Cycle  S = 16 read     S = 16 write   S = 4 read      S = 4 write   S = 1 read      S = 1 write
=====  ==============  =============  ==============  ============  ==============  ==============
8      18 (0), 2 (1)   none           12 (0), 14 (1)  none          3 (0), 2 (1)    none
10     26 (2), 10 (3)  0 (0), 16 (1)  8 (2), 10 (3)   0 (0), 2 (1)  8 (2), 9 (3)    0 (0), 1 (1)
12     3 (0), 19 (1)   8 (2), 24 (3)  15 (0), 13 (1)  4 (2), 6 (3)  12 (0), 13 (1)  11 (2), 10 (3)
=====  ==============  =============  ==============  ============  ==============  ==============

Boundary between FFT passes
---------------------------

The next pass reads its first word in the cycle after the last write of the
previous pass, so the two passes never overlap. This is needed anyway, because
the shift of pass p + 1 is decided by the largest I or Q magnitude that pass p
wrote, and the first block of pass p + 1 may need a word that pass p writes
last. The last read of a pass is in cycle 64 / NPORT - 2 and its last write D
cycles later, so a pass takes 64 / NPORT + D - 1 cycles: 77 at P = 2 and 41 at
P = 4. The rows show the end of pass 1 and the start of pass 2, and the end of
pass 2 and the start of pass 3, with cycles counted from the first read of the
earlier pass.

P = 2:

=====  ===========  ============  ===========  ============
Cycle  1 to 2 read  1 to 2 write  2 to 3 read  2 to 3 write
=====  ===========  ============  ===========  ============
60     7 (2)        5 (3)         25 (2)       23 (3)
62     23 (3)       30 (0)        27 (3)       30 (0)
74     none         7 (2)         none         25 (2)
76     none         23 (3)        none         27 (3)
77     0 (0)        none          0 (0)        none
79     2 (1)        none          1 (1)        none
=====  ===========  ============  ===========  ============

P = 4:

=====  ==============  ==============  ==============  ==============
Cycle  1 to 2 read     1 to 2 write    2 to 3 read     2 to 3 write
=====  ==============  ==============  ==============  ==============
28     15 (0), 31 (1)  4 (2), 20 (3)   29 (0), 31 (1)  22 (2), 20 (3)
30     7 (2), 23 (3)   29 (0), 13 (1)  25 (2), 27 (3)  17 (0), 19 (1)
38     none            15 (0), 31 (1)  none            29 (0), 31 (1)
40     none            7 (2), 23 (3)   none            25 (2), 27 (3)
41     0 (0), 2 (1)    none            0 (0), 1 (1)    none
43     4 (2), 6 (3)    none            11 (2), 10 (3)  none
=====  ==============  ==============  ==============  ==============

Since no read of pass p + 1 comes before the last write of pass p, no cell is
read before the previous pass has written it. The FFT of a range bin takes
3 x (64 / NPORT + D - 1) cycles: 231 at P = 2 and 123 at P = 4.

FFT budget
----------

With the CLEAN worst case of :doc:`clean_engine` (16 peaks in every range
bin) and five cycles of hand-over between the units, a range bin takes at
most the following number of cycles from the start of its FFT.

====================  ======  ======
Phase                 P = 2   P = 4
====================  ======  ======
FFT, three passes     231     123
floor and CLEAN       777     457
hand-over             5       5
range bin             1,013   585
frame (64 bins)       64,832  37,440
specification limit   72,000  36,000
====================  ======  ======

The testbench's workload records 16 peaks in every range bin at P = 2, and
the sign-off bench runs of both periods give it 65,001 cycles from the last
accepted cell to the trailer (``FIGURE frame_cycles``), against 62,761 before
the read registers of the FFT and the CLEAN lanes and the CLEAN write register.
P = 4 now misses the limit by about 4%, and the instances stay at P = 2.

Sweep
-----

The floor and CLEAN passes visit the words in sweep order. Step j (0 to 31)
visits the word with w4 = j4, w3 = j3, w1 = j2, w2 = j1 XOR w3 and
w0 = j0 XOR w1 XOR w4, which is in bank j mod 4. At P = 4 a cycle visits steps
j and j + 1 with j even, so the banks are {0, 1} or {2, 3}. Floor passes only
read. A CLEAN subtract pass writes each word back D = 5 cycles after its read
(a read register and a write register in each lane, see :doc:`clean_engine`).
The write of a cycle then lies in the bank after the one read at P = 2, and in
the other bank pair at P = 4, so an odd D keeps reads and writes apart. An even
D would not: D = 4 puts the write into the bank that is read at P = 2, and any
even D puts it into the pair that is read at P = 4.

P = 2:

=====  =================  ====================
Cycle  Read words (bank)  Written words (bank)
=====  =================  ====================
4      3 (0)              none
5      2 (1)              0 (0)
6      7 (2)              1 (1)
7      6 (3)              4 (2)
8      12 (0)             5 (3)
9      13 (1)             3 (0)
=====  =================  ====================

P = 4:

=====  =================  ====================
Cycle  Read words (bank)  Written words (bank)
=====  =================  ====================
4      12 (0), 13 (1)     none
5      8 (2), 9 (3)       0 (0), 1 (1)
6      15 (0), 14 (1)     4 (2), 5 (3)
7      11 (2), 10 (3)     3 (0), 2 (1)
8      17 (0), 16 (1)     7 (2), 6 (3)
9      21 (2), 20 (3)     12 (0), 13 (1)
=====  =================  ====================

Boundary between sweep passes
-----------------------------

The next CLEAN pass needs the peak that the previous pass found, so its first
read comes 9 cycles after the last read of the previous pass, after the
previous pass's last write (5 cycles after its last read). The rows below show
the end of one subtract pass and the start of the next, counted from the first
read of the earlier pass.

P = 2:

=====  =================  ====================
Cycle  Read words (bank)  Written words (bank)
=====  =================  ====================
30     26 (2)             28 (1)
31     27 (3)             25 (2)
32     none               24 (3)
33     none               30 (0)
34     none               31 (1)
35     none               26 (2)
36     none               27 (3)
40     0 (0)              none
=====  =================  ====================

P = 4:

=====  =================  ====================
Cycle  Read words (bank)  Written words (bank)
=====  =================  ====================
14     30 (0), 31 (1)     21 (2), 20 (3)
15     26 (2), 27 (3)     18 (0), 19 (1)
16     none               22 (2), 23 (3)
17     none               29 (0), 28 (1)
18     none               25 (2), 24 (3)
19     none               30 (0), 31 (1)
20     none               26 (2), 27 (3)
24     0 (0), 1 (1)       none
=====  =================  ====================

The floor passes write nothing, so the boundary from the last floor pass to the
first subtract pass (11 cycles) and the one-cycle gaps between floor passes
have no write to meet.

Note that a shorter sweep turnaround that lets the next pass start while the
previous one is still writing is safe at P = 2 for any value, but at P = 4 it
must be odd, or the next pass reads the pair of banks that is being written.

Boundaries between units
------------------------

The port owner changes only at an edge after the outgoing unit has requested its
last write:

- ingress raises ``frame_done`` in the cycle of the write of the 4096th cell,
  and the FFT of range bin 0 requests its first read four cycles later,
- ``doppler_fft`` raises ``done`` in the cycle of its last write, and the CLEAN
  engine reads at the earliest three cycles later,
- the CLEAN engine raises ``done`` after its last write has landed, and the FFT
  of the next range bin starts after it.

No two units access the store in the same cycle, so the rules above hold at
every boundary.
