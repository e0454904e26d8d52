=========================
Sitka-CFE specification
=========================

Design
======

Sitka-CFE is the client front end of a storage muxponder. It takes sixteen
8b/10b client lanes from the SerDes row, aligns and decodes each one,
identifies the client (Fibre Channel 1G to 8G, gigabit Ethernet or ESCON),
adapts it to its nominal rate against the 1.0 GHz core clock and hands
16-character blocks to the GFP-T mapper, at most one block per core cycle.
FICON is reported as FC, since the two differ only above FC-1.

Each lane runs this pipeline::

   rx domain    capture -> comma align -> decode -> rate adapt -> EB write
                                            |
                                            +-> classifier checkers
   core domain  EB read -> block assembler -> quad arbiter -> pipe stages
                -> quad buffer -> calendar -> egress

The rx side runs one two-character word per ``rx_clk`` cycle and never
stalls. Rate adaptation happens on the read side of the elastic buffer (EB),
which reads at the nominal word rate of the client and deletes or
repeats whole fill units to hold its fill level near half. Four lanes form a
quad. The top holds one buffer per quad, a 16-slot calendar that merges the
quads into one egress stream, and the configuration unit reached by packets
from the mapper.

Levels and names
================

We harden one partition and place it four times. The names below are fixed,
because the sign-off limits use them.

===============  =============  =============================  =============  =============
level            module         instances                      planned cells  signal layers
===============  =============  =============================  =============  =============
quad partition   ``cfe_quad``   ``u_quad_0`` to ``u_quad_3``   26,000 each    M2 to M6
top              ``sitka_cfe``  one                            12,000 own     M2 to M7
===============  =============  =============================  =============  =============

M8 and M9 carry power only. Quad ``k`` takes lanes ``4k`` to ``4k+3``. Inside
a quad the lanes are numbered 0 to 3. Client ``n`` is lane ``n``, that is
quad ``n/4``, lane ``n%4``.

The only sizing parameter is ``EB_DEPTH`` (24, legal 24 to 40). It is
declared in ``cfe_quad`` and passed down, and the top instantiates the quads
without an override. Depth sets latency only.

Units per lane:

=====================  ===================  ==========  ==========
unit                   module               domain      estimate
=====================  ===================  ==========  ==========
comma aligner          ``cfe_comma_align``  rx          900
decoder                ``cfe_dec8b10b``     rx          400
classifier             ``cfe_classify``     rx, core    900
rate adapter           ``cfe_rate_adapt``   rx          450
elastic buffer         ``cfe_elastic_buf``  rx, core    2,300
block assembler        ``cfe_block_asm``    core        700
lane control           ``cfe_lane``         rx, core    400
=====================  ===================  ==========  ==========

Per quad, ``cfe_quad_arb`` passes blocks to the quad port and
``cfe_quad_csr`` serves the lane registers. The top holds ``cfe_qbuf`` (four,
``u_qbuf_0`` to ``u_qbuf_3``), ``cfe_calendar``, ``cfe_egress``, ``cfe_csr``
and ``cfe_pipe`` stages. Synchronizers, reset synchronizers, clock muxes
and SRAMs are used only through ``cfe_sync``, ``cfe_reset_sync``,
``cfe_clock_mux`` and ``cfe_sram_128x64``. The RTL holds no clock gate of its
own. Synthesis turns every register group of four or more bits with a
common enable into an ICG cell, and the scan script ties each ICG's SE to
``scan_en``. An explicit gate per EB entry made the RTL bench 2.4 times
slower in Verilator for the same netlist.

Clocks and modes
================

==============  ============  ==============================================  ======  ===================
clock           SDC period    source                                          mode    setup uncertainty
==============  ============  ==============================================  ======  ===================
``core_clk``    1.000 ns      clock synthesizer, pin at the notch corner      func    30 ps
``rx_clk_n``    2.352 ns      SerDes recovered clock of lane ``n``            func    71 ps
``scan_clk``    10.0 ns       test controller                                 shift   300 ps
==============  ============  ==============================================  ======  ===================

The rx clocks are asynchronous to ``core_clk`` and to each other. Their SDC
period covers 8GFC (425 MHz) with margin. The real rates are 425, 212.5,
106.25 and 53.125 MHz for 8, 4, 2 and 1GFC, 62.5 MHz for GbE and 10 MHz for
ESCON. Hold uncertainty is 8 ps everywhere. Timing is signed off at SS
(0.63 V, 100 C) and FF with 5% OCV. Paths through an SRAM macro are derated a
further 10% because its Liberty view is typical only, and figures on
such a path are estimates.

The modes are ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift``
(``test_mode`` = 1, ``scan_en`` = 1). In ``shift`` all registers are clocked
by ``scan_clk`` through the clock mux at their domain root.

Formats
=======

A character is 9 bits, ``{k, byte[7:0]}``. A word is two characters with
``[8:0]`` = character 0, the earlier in time, and ``[17:9]`` = character 1.
A block is 16 characters (eight words). In ``eg_data`` and ``blk_data``,
bits ``[9*i+8 : 9*i]`` carry character ``i``, and character 0 is the
earliest.

A character received with a code violation or a disparity error is replaced
by ``ERR_CHAR`` = ``9'h1FF`` (K = 1, byte ``8'hFF``). That value is not a
valid 8b/10b control code, so it cannot be confused with a received
character, and the GFP-T mapper encodes it as 10B_ERR. Note that D31.7 is
``9'h0FF`` and stays distinct.

The SerDes word ``rx_data[19:0]`` carries the first received bit in bit 0.
After alignment a 10-bit code group is ``abcdeifghj`` with ``a`` at the
lowest bit index, and code group 0 of the aligned word is the earlier one.

Lane pipeline
=============

Capture and comma alignment
---------------------------

``rx_data_i`` is captured in a register clocked by the lane's muxed rx clock
directly behind the quad port. ``cfe_comma_align`` looks at a 40-bit window
(previous and current word). A comma is the 7-bit pattern ``0011111`` or
``1100000`` in bits ``abcdeif`` of a code group, as carried by K28.1, K28.5
and K28.7. The alignment is the bit offset (0 to 19) at which a comma starts
code group 0 of the output word. The synchronization machine is a word-based
form of the IEEE 802.3 clause 36 PCS synchronization.

=======  ======  ==============================================================
state    sync    behaviour
=======  ======  ==============================================================
LOSS     0       Searches all offsets. A comma at code group 0 of some offset
                 sets the offset (the lowest such offset when several match)
                 and moves to ACQ with a count of 1.
ACQ      0       Each word with a comma in code group 0 at the locked offset
                 adds 1 to the count. A count of 3 moves to SYNC. A
                 ``word_error``, a comma at any other offset or an odd word
                 returns to LOSS.
SYNC     1       A bad word (``word_error`` or an odd word) adds 1 to a bad
                 counter (saturating at 4). Four consecutive words that are
                 not bad subtract 1. A bad count of 4 returns to LOSS with a
                 one-cycle ``sync_lost`` pulse. Commas at other offsets are
                 ignored.
=======  ======  ==============================================================

An odd word has a comma in code group 1 at the locked offset
(locked offset + 10, or - 10 for offsets 10 to 19) and none in code group 0,
and in SYNC it is not a bad word while the protocol in use is ESCON, or once
two consecutive words with commas in both code groups (ESCON idle words)
have arrived since LOSS, because ESCON idles leave the word phase open. A
single such word is what a slip that repeats a K28.5 leaves on an FC or GbE
line.

``word_error`` comes back from the decoder a fixed number of cycles after the
word left the aligner, and the machine counts the pulses as they arrive. An
odd word is counted in the cycle in which its ``word_error`` would arrive. The
aligner adds at most 3 rx cycles of latency.

A loss of sync takes effect one word after the fourth bad word. Counting
the ``rx_clk`` edge that samples the start of the fourth bad word at
``rx_data`` as edge 1, the word leaves the aligner on edge 4, the decoder
flags it on edge 5, and ``sync`` falls (with the ``sync_lost`` pulse) on
edge 6. The aligned word after the fourth bad word is therefore the last one
passed on with ``sync`` = 1 and written to the EB, and the word after that
is the first one dropped. A fill unit cut at that point is written only in
part, and the rate adapter does not tag it.

Decoder
-------

``cfe_dec8b10b`` decodes two code groups per word with the IEEE 802.3
clause 36 code tables. The running disparity starts negative after reset and
is carried from character 0 to character 1 and on to the next word.

* A code violation is a code group that is in neither column of the table,
  whatever the running disparity. This covers a 6b or 4b sub-block that is
  not in the table and valid sub-blocks that the code does not combine.
  After a code violation the running disparity is taken from the received
  sub-blocks (IEEE 802.3, 36.2.4.4).
* A disparity error is a code group that is only in the column of the other
  running disparity. After a disparity error the running disparity is taken
  from the received code group.
* A code group with a violation is counted as a code violation only. Each
  bad character becomes ``ERR_CHAR``.
* ``word_error`` is the OR of the four flags of a word.

The output is registered with 1 or 2 cycles of latency. The lane counts
characters with a code violation (CV_COUNT) and with a disparity error
(DE_COUNT) only on words that carry ``sync`` = 1, because words decoded at a
wrong offset say nothing about the line.

Classifier
----------

``cfe_classify`` runs three ordered-set checkers in the rx domain and a rate
meter that is read in the core domain. The checkers look only at words with
K28.5 in character 0 while ``rx_sync`` = 1. An FC ordered set is two words,
K28.5 Dx.y followed by Dx.y Dx.y.

FC ordered sets (FC-FS-3, ordered sets). Where two characters are given for
the second position, the first applies after negative running disparity and
the second after positive.

============  ===================================
name          characters
============  ===================================
Idle          K28.5 D21.4 D21.5 D21.5
R_RDY         K28.5 D21.4 D10.2 D10.2
ARB(ff)       K28.5 D20.4 D31.7 D31.7
NOS           K28.5 D21.2 D31.5 D5.2
OLS           K28.5 D21.1 D10.4 D21.2
LR            K28.5 D9.2 D31.5 D9.2
LRR           K28.5 D21.1 D31.5 D9.2
SOFi3         K28.5 D21.5 D22.2 D22.2
SOFn3         K28.5 D21.5 D22.1 D22.1
SOFi2         K28.5 D21.5 D21.2 D21.2
SOFn2         K28.5 D21.5 D21.1 D21.1
SOFi1         K28.5 D21.5 D23.2 D23.2
SOFn1         K28.5 D21.5 D23.1 D23.1
SOFc1         K28.5 D21.5 D23.0 D23.0
SOFf          K28.5 D21.5 D24.2 D24.2
EOFt          K28.5 D21.4/D21.5 D21.3 D21.3
EOFn          K28.5 D21.4/D21.5 D21.6 D21.6
EOFa          K28.5 D21.4/D21.5 D21.7 D21.7
EOFni         K28.5 D10.4/D10.5 D21.6 D21.6
============  ===================================

Only these ordered sets are recognized. GbE ordered sets (IEEE 802.3,
36.2.4.10 and 36.2.4.12) are /I1/ K28.5 D5.6, /I2/ K28.5 D16.2, /C1/ K28.5
D21.5 with two data characters, and /C2/ K28.5 D2.2 with two data
characters. ESCON words are an idle word (K28.5 K28.5) or a sequence word,
which holds one K28.5 and one data character that is none of the second
characters above (D21.4, D21.5, D20.4, D21.2, D21.1, D9.2, D10.4, D10.5,
D5.6, D16.2, D2.2). A word that holds K28.5 and another control character
(a frame delimiter such as K28.5 K27.7) also counts as ESCON, because FC and
GbE never send K28.5 next to a control character. The two characters of
these words may come in either order, because an ESCON stream of idles gives
the aligner no word phase and a sequence can start on either character.

Checker rules:

* The FC checker scores a hit when a two-word pair matches an entry of the
  table and a miss when a K28.5 word starts a pair that matches none. The
  second word of the pair is needed because FC Idle and GbE /C1/ both begin
  K28.5 D21.x.
* The GbE and ESCON checkers score a hit for a word of their forms and a
  miss for any other word with K28.5 in character 0. The FC and GbE checkers
  look only at K28.5 in character 0.

Protocol decision (rx domain). The checkers count over windows of 256 rx
words. At the end of a window a protocol is declared when its checker has at
least 8 hits and no miss and each other checker has at least one miss. A
window with ``rx_sync`` = 0 throughout sets the result to 0 (none). While a
protocol is declared, a window in which its own checker records a miss is a
strike, and four consecutive strikes set the result to 0. A window without a
miss for the declared protocol clears the strike count. Otherwise the result
keeps its value. A window with too few hits is therefore no reason to drop a
protocol: GbE carrying 1518-byte frames at the minimum gap gives only two or
three idles a window. ``rx_protocol`` is 0 none, 1 FC, 2 GbE, 3 ESCON.

Rate meter. A 12-bit binary counter of rx words (one per ``rx_clk`` cycle)
keeps a registered Gray copy, which crosses to the core through ``cfe_sync``
(three stages) and is converted to binary in a register. The core samples it
every 4096 core cycles (a window of 4.096 us), and ``rate_count`` is the
difference modulo 4096. ``rate_valid`` is set after the first full window
since reset. ``clock_stopped`` is set when the last window counted 0. The
first window after a core-side clear counts from 0 rather than from a
sample, because the rx counter's own reset may not have crossed yet. A
sample taken too early once gave two equal counts, a rate of 0 and a false
stopped clock.

Client type (core domain), from the protocol carried over by the lane and
from ``rate_count``:

==============  ============  ================  ============
core_protocol   rate_count    client_type       nominal count
==============  ============  ================  ============
FC              120 to 326    1 (FC1G)          217.6
FC              327 to 652    2 (FC2G)          435.2
FC              653 to 1305   3 (FC4G)          870.4
FC              1306 to 2200  4 (FC8G)          1740.8
GbE             230 to 282    5 (GbE)           256
ESCON           30 to 52      6 (ESCON)         41.0
any other                     0 (unknown)
==============  ============  ================  ============

``client_type`` changes only when two consecutive windows give the same new
value.

The classifier is cleared with the rest of the lane, so identification starts
again after any lane reset. Its core part is cleared only once the handshake
has seen the rx side go down. While ``rx_clk`` is stopped that never happens,
``clock_stopped`` stays set and the lane stays down. From the cycle after
the handshake sets ``seen`` until the core side leaves DOWN, the core part is
held cleared, so RATE_COUNT and LANE_STATUS[7] read 0.

A clean lane is identified within two protocol windows, one status transfer
and two rate windows of gaining sync. That is at most 10 us for 8GFC, 18 us
for 1GFC, 17 us for GbE and 61 us for ESCON. The bound holds for a link with
at least 8 ordered sets (ESCON words) in every protocol window. A busier link
is identified one status transfer and two rate windows after the end of the
first window that holds 8.

Rate adapter and fill units
---------------------------

``cfe_rate_adapt`` follows frame, gap and link state and delays the stream by
a lookahead of at least four words, so that it can see past a fill unit. It
tags the first word of each unit that may be deleted (``delete_tag``) or
repeated (``repeat_tag``) and gives the unit length (``unit_words_code`` 0,
1, 2 for 1, 2, 4 words). It passes all words received while ``sync_in`` was
1 and drops none. The protocol it works to is the forced type when one is
set, otherwise the detected one. Protocol 0 gives no tags. The FC state
goes to "between frames" on an EOF, a primitive
sequence word, an Idle or ARB(ff), a loss of sync or a change of protocol,
and to "in a frame" on an SOF. Fill after a loss of sync is therefore tagged
before the next SOF has been seen, since a link that has lost sync carries
no frame that could be cut. Because a frame holds only data words, an Idle
or ARB(ff) in a frame follows an EOF that was corrupted or not recognized.
That first fill word stands in for the EOF and is not tagged.

.. list-table::
   :header-rows: 1
   :widths: 8 26 6 24 12 24

   * - client
     - fill unit
     - words
     - delete_tag
     - repeat_tag
     - standard
   * - FC
     - Idle or ARB(ff) between frames (8GFC ports normally fill with
       ARB(ff))
     - 2
     - only if neither of the next two FC transmission words is an SOF
     - always
     - FC-FS-3, ordered sets, primitive signals Idle and ARB(ff) as fill
       words, and the minimum number of primitive signals between frames at a
       receiver (two)
   * - FC
     - NOS, OLS, LR or LRR that is the fourth or later identical one in a row
     - 2
     - always
     - always
     - FC-FS-3, ordered sets, primitive sequences (recognized on three
       consecutive identical ones)
   * - GbE
     - /I2/ after /I1/, /I2/ or a word ending in /R/
     - 1
     - only if the next word is /I1/ or /I2/
     - always
     - IEEE 802.3, 36.2.4.12 (IDLE)
   * - GbE
     - /C1/ /C2/ pair equal to the pair before it (K28.5 D21.5 c c K28.5 D2.2
       c c)
     - 4
     - always
     - always
     - IEEE 802.3, 36.2.4.10 (Configuration) and clause 37 (auto-negotiation,
       which matches on consecutive identical /C/ sets)
   * - ESCON
     - idle word (K28.5 K28.5)
     - 1
     - always
     - always
     - ANSI X3.296 (SBCON), idle characters
   * - ESCON
     - sequence word (one K28.5 and one data character, in either order) that
       is the fourth or later identical one in a row
     - 1
     - always
     - always
     - ANSI X3.296 (SBCON), continuous sequences

The rules keep what a downstream receiver needs:

* Two FC fill words always remain before an SOF. In the minimum gap of six
  primitive signals (EOF, Idle, Idle, Idle, R_RDY, Idle, Idle, SOF) the
  three Idles before R_RDY can be deleted and the two after it cannot.
* R_RDY, EOF and SOF are never tagged, and neither is GbE /I1/, which would
  change the running disparity of the line.
* The first three words of a primitive or continuous sequence are always
  passed, so a receiver still sees three identical ones in a row.
* One /I/ always remains before a GbE /S/.

Without these units an offline or initializing link has nothing to delete,
and its EB overflows within the times given under Elastic buffer.

Note that a sequence that starts an odd number of characters after the last
idle character arrives as words of a data character followed by K28.5.
Deleting or repeating such a word still removes or adds one whole
K28.5-and-data pair of the sequence, so it is tagged in the same way.

Elastic buffer
--------------

``cfe_elastic_buf`` holds ``EB_DEPTH`` (``D``) entries of 22 bits
(``{unit_code, repeat_tag, delete_tag, word}``) in flops written in the rx
domain, each entry a register with its own write enable (one ICG per entry
after synthesis). The core
reads an entry through a mux only after the write pointer that covers it has
crossed (a qualified crossing).

**Pointers.** Both pointers count modulo ``2D`` and cross in Gray code. Let
``n`` = 6 for ``D`` up to 32 and ``n`` = 7 for ``D`` from 33 to 40, and let
``B`` = ``2^(n-1) - D``. Pointer value ``k`` (0 to ``2D-1``) is sent as the
reflected Gray code of ``B + k``. The first and last codes of this range are
mirror images in the reflected code, so they differ only in the top bit and
the cycle closes with a one-bit step. ``D`` = 32 gives ``B`` = 0, the plain
6-bit code. The storage address is ``k`` modulo ``D``. A proof or exhaustive
unit test covers each depth from 24 to 40 (one bit per step, one bit at the
wrap, Gray-to-binary conversion exact).

**Write side (rx).** The write pointer is kept in binary with a registered
Gray copy. The Gray bus crosses through ``cfe_sync`` (three stages) into the
core, where a register converts it to binary (``wr_sync``). The write
pointer therefore reaches the fill decision within five core cycles: 0.7 ns
of wire, three synchronizer stages and one conversion register.

**Read pacing (core).** An 11-bit phase accumulator steps by the nominal rate
in 1600ths of a word per core cycle. A read is due in a cycle where the sum
reaches 1600, and the accumulator then keeps the sum less 1600. It is held at
0 during acquisition.

============  =========  ====================  ==============
client_type   client     nominal words/s       step (1/1600)
============  =========  ====================  ==============
4             FC8G       425.0 M               680
3             FC4G       212.5 M               340
2             FC2G       106.25 M              170
1             FC1G       53.125 M              85
5             GbE        62.5 M                100
6             ESCON      10.0 M                16
============  =========  ====================  ==============

**Fill decision.** In one core cycle the registered ``wr_sync`` and the read
pointer give the next read address. The fill is ``wr_sync - rd`` modulo
``2D``. The thresholds are HIGH = ``D/2 + 4`` and LOW = ``D/2 - 4`` (20 and
12 at ``D`` = 32). When a read is due:

#. If the fill is 0, or a skip would pass ``wr_sync``, the read underflows.
#. If the head word carries ``delete_tag`` and the fill is above HIGH, the
   unit (1, 2 or 4 words) is skipped and the word after it is forwarded. The
   read pointer moves by up to five and ``rd_deleted`` pulses.
#. If the head word carries ``repeat_tag`` and the fill is below LOW, the
   unit is forwarded, the read pointer goes back to the unit start once and
   the unit is forwarded again. ``rd_inserted`` pulses when the pointer goes
   back.
#. Otherwise the head word is forwarded and the pointer moves by one.

One decision is made per due read. The word forwarded after a skip and the
words of a repeated copy are not considered for deletion or repeat again.
Tags are only on the first word of a unit, and a unit is not split.

**Read image.** A skip can move the read pointer by five, which is three bits
of Gray code. The pointer that crosses to the rx side is therefore a separate
Gray register (the image) that steps one code per core cycle, the shorter way
round the cycle, toward the oldest entry still to be read. That is the read
pointer, or the start of a unit while it is being repeated. The image stops
when it gets there. Its bus changes
at most one bit per core cycle. Reads take at most 0.425 of the
core cycles, so after a skip of five the image is level again within nine
cycles. The image crosses through ``cfe_sync`` (three stages) to the rx side.

**Overflow (rx).** The write side declares an overflow when the next write
would make ``write - image_sync`` exceed ``D + 5``. It still writes the word
(the rx side does not stall) and pulses ``wr_overflow``. The check is armed
only while the read side is running, as seen through a ``cfe_sync`` copy of
``rd_running``, and gives one pulse per running period, because only a
re-centre can clear the condition. The lane counts the pulse and asks the
read side to re-centre (``rd_resync``). The 5 words allow for the image's lag, so a flag
means that the true fill has reached ``D``:

* The rx copy of the image is at most four rx edges old (three synchronizer
  stages and the conversion register; 0.7 ns of wire and one core cycle of
  settling fit inside the 2.352 ns rx period), so at most four writes land
  between the sample and the check.
* A skip moves the read pointer and not the image, so ``write - image`` does
  not change at a skip. While the image trails it loses one a core cycle and
  gains at most one an rx cycle, so it never exceeds the true fill at the
  last moment the image was level by more than one.
* The rx view therefore runs at most 5 words ahead of the true fill and is
  never behind it. A real overrun is flagged by the time the true fill
  reaches ``D + 5``, which is below ``2D`` as the modulo distance needs.

Between a true fill of ``D`` and the re-centre that the flag starts, reads
can return words that the writer has overwritten or is overwriting. The
delivered stream can therefore be wrong for about as long as the fill takes
to climb 5 words, up to 59 us at FC8G and 200 ppm.

The check on a write at rx edge ``n`` uses the image sampled on edge
``n - 4``. When reading starts at a fill of ``D/2``, the image is level and
stays there until the first read, so with no read in between the overflow
is flagged on the ``(D/2 + 6)``-th write after the one that started reading.
That write takes the fill from ``D + 5`` to ``D + 6`` (the 18th at ``D`` =
24).

The thresholds keep the true fill below ``D``. The read side's copy of the
write pointer trails by up to five core cycles, at most 3 writes at
425 MHz, and a unit is at most 4 words, so the margin ``D - HIGH - 4 - 3``
must be at least 1, which holds for every depth with ``ceil(D/2)`` of 12 or
more. ``LOW - 4`` keeps one unit above underflow.

====  ============  ================  ===========  ==========
D     HIGH / LOW    overflow level    margin high  margin low
====  ============  ================  ===========  ==========
24    16 / 8        29                1            4
32    20 / 12       37                5            8
40    24 / 16       45                9            12
====  ============  ================  ===========  ==========

**Acquisition.** After a lane reset, and on ``rd_resync``, an underflow or a
change of ``rd_client_type``, the read side is in acquisition. It holds
``rd = wr_sync - D/2``, forwards nothing and flags nothing. Reading starts
(``rd_running`` = 1) in the cycle after all of these hold:

* ``rd_client_type`` is not 0 (a rate is known, detected or forced),
* at least ``D/2`` words have been written since the lane reset ended, or
  since the last underflow if that came later (judged from ``wr_sync``),
* the image equals the read pointer.

The read side stays in acquisition for the whole time the core side of the
lane is down, so LANE_STATUS never shows the EB running while the lane is in
reset, and nothing is counted in UNF_COUNT, DEL_COUNT or INS_COUNT then.
During its own reset the read side keeps following the synchronized write
pointer and forgets that ``D/2`` words were written, so reading after a
reset always waits for ``D/2`` new words.

The underflow and overflow checks are armed from then on. After an
underflow the buffer holds only words already forwarded, so the second
condition waits for new ones. A re-centre after an overflow waits for
``D/2`` new words too. It keeps ``rd_running`` low for at least 12 rx
cycles at any rate, so the rx side always sees the drop and re-arms its
check. A re-centre of 10 ns once went unseen by a GbE lane (16 ns period),
which then never flagged again and wrapped into a false underflow.

After a rate change the words in the buffer are still good, so reading
restarts as soon as the image has reached the re-centred read pointer.
Counting the ``core_clk`` edge on which ``rd_client_type`` changes as edge
0, the read pointer re-centres on edge 1, the image steps on edges 2 to
``k + 1`` and ``rd_running`` rises on edge ``k + 2``. Here ``k`` is the
distance from the image to ``wr_sync - D/2``, for a level image and no
write during the walk. The image walks back when the fill was below
``D/2``, by at most ``D/2`` words (at a fill of 0), so reading restarts at
most ``D/2 + 2`` cycles after the change, 14 at ``D`` = 24. The accumulator
starts from 0 on edge ``k + 2``, so the first read is due
``ceil(1600 / step)`` cycles later (16 at GbE, 19 at FC1G), and ``rd_fill``
shows it two cycles after that.

**Status.** ``rd_fill`` is ``wr_sync - rd``. Underflows (UNF_COUNT) and
overflows (OVF_COUNT) are flagged and counted only while reading. Deleted and inserted
units are counted in DEL_COUNT and INS_COUNT. A loss of sync stops the writes, so a long
one ends in a counted underflow followed by a new acquisition.

At ``D`` = 24 and 200 ppm without fill units, the fill drifts from ``D/2``
to a threshold (4 words), to overflow at a true fill of ``D`` (12 words) and
to the latest overflow flag at ``D + 5`` (17 words) in these times:

=========  ==============  ============  ===========  ===========
client     drift words/s   threshold     overflow     flag
=========  ==============  ============  ===========  ===========
FC8G       85,000          47 us         141 us       200 us
FC4G       42,500          94 us         282 us       400 us
FC2G       21,250          188 us        565 us       800 us
FC1G       10,625          376 us        1.13 ms      1.60 ms
GbE        12,500          320 us        960 us       1.36 ms
ESCON      2,000           2.0 ms        6.0 ms       8.5 ms
=========  ==============  ============  ===========  ===========

Block assembler
---------------

``cfe_block_asm`` collects eight forwarded words into a block (word ``k``
gives characters ``2k`` and ``2k+1``) and holds one finished block while the
next one fills. A lane finishes at most one block per 18 core cycles
(8 / 0.425 = 18.8), and the round-robin arbiter serves each lane within four
cycles, so an overrun cannot happen. An assertion checks it.

A re-centre does not flush a partly filled block. The words forwarded after
it continue the block. A lane reset clears the assembler, so a partial block
and an untaken finished block are lost. Blocks already taken by the arbiter
are delivered even if the lane goes down afterwards.

Lane control
------------

``cfe_lane`` wires the pipeline and holds the reset handshake (see Resets),
the lane registers and counters (see the interface document), and two
toggle handshakes built on ``cfe_sync``:

* Status, rx to core. It carries ``rx_protocol``, ``sync`` and 8-bit
  saturating deltas of code-violation characters, disparity-error characters,
  sync losses and EB overflows since the last transfer. The rx side holds
  the data from request to acknowledge and starts the next transfer as soon
  as the previous one is acknowledged. A transfer with a nonzero overflow
  delta pulses ``rd_resync``. With ``rx_clk`` edges 5 ns or more apart the
  core answers each request before the next edge, so a transfer starts on
  every fourth rx edge. An overflow flagged on the write of edge ``n`` is
  carried by the first transfer that starts on edge ``n + 2`` or later, and
  OVF_COUNT and ``rd_resync`` follow within five ``core_clk`` cycles of
  that edge.
* Configuration, core to rx. It carries ``force_type`` from LANE_CTRL. The
  rx side maps 1 to 4 to FC, 5 to GbE and 6 to ESCON for the rate adapter.
  0 and 7 leave the detected protocol in use.

The client type in use (LANE_STATUS, and ``rd_client_type`` of the EB) is
``force_type`` when it is 1 to 6, otherwise the classifier's
``client_type``. A LANE_CTRL write that changes the type in use reaches
``rd_client_type`` on the eighth ``core_clk`` edge after the edge that
takes the write's last word at ``cfg_req``, one edge after the access cycle
(see the interface document, Register bus timing). The core-side copies of
protocol and sync are cleared while the core side is down and are refreshed
by the first transfer after it.

A configuration transfer starts in every cycle in which the core side is up
and the previous one has been acknowledged, so ``force_type`` is sent again
every few rx cycles. Across a lane reset:

* No transfer starts while the core side is in DOWN. The core side clears its
  request toggle from the cycle after it has seen ``rx_down``, and the rx side
  clears its acknowledge and its copy of ``force_type`` while it sees
  ``core_down``. A transfer in flight at the reset is dropped.
* The first transfer after the reset starts in the cycle after the core side
  leaves DOWN and carries ``force_type`` as LANE_CTRL holds it in that cycle.
  That includes a write whose access cycle fell while the lane was down. A
  write after that cycle is carried by the next transfer.
* Until the first transfer arrives, the rate adapter follows the detected
  protocol, which is 0 after the reset. The transfer arrives within one rx
  cycle of the rx side leaving reset, and the next one within four rx and five
  core cycles after that. The aligner needs three comma words for SYNC and the
  adapter four words of lookahead, so every word written to the EB after a
  reset is tagged under a type carried by a transfer that started after the
  release.

Quad units
==========

``cfe_quad_arb`` takes one block per cycle from the four lanes, round robin,
starting after the last lane served, and drives the registered block port
(``blk_valid``, ``blk_lane``, ``blk_data``). A quad carries at most 212.5 M
blocks/s, a fifth of its port.

``cfe_quad_csr`` decodes the register bus. ``csr_addr[9:8]`` = 0 selects the
lane space, with the lane in ``[7:6]`` and the register in ``[5:0]``.
``csr_addr`` ``0x100`` is QUAD_ID. Other addresses read 0 and
ignore writes. ``csr_ack`` is a one-cycle pulse a fixed 4 cycles after
``csr_req`` is sampled at the port, with ``csr_rdata`` valid in the same
cycle.

Each quad input is registered right behind its port and each output comes
straight from a register (clocks and reset synchronizer inputs aside).

Top units
=========

Quad buffers
------------

Each ``cfe_qbuf`` holds three ``fakeregfile_128x64`` macros behind
``cfe_sram_128x64`` (``u_sram_0`` to ``_2``). Together they form 128 entries
of 192 bits with the entry address ``{client[1:0], slot[4:0]}``, which gives
32 blocks for each of the quad's four clients. The 144 data bits fill the
first two macros and the lower 16 bits of the third, whose upper 48 bits are
not written (write mask 0).

* Each client has a write pointer, a read pointer and a count (0 to 32).
* A block on the quad port is written after the top's pipeline stages and the
  buffer's input register. A block that arrives when its client's count
  is 32 is dropped whole and counted in DROP_COUNT_n. A read in the same
  cycle does not make room for it.
* A written block is visible to the calendar (count incremented) in the
  cycle after the macro edge that wrote it.
* A read request from the calendar returns data two cycles later.

The macros read and write one address on one edge with the old data
returned, but the visibility rule keeps the calendar from reading an entry
on the edge that writes it.

At 8GFC a client fills its 32 blocks after 602 ns of egress stall
(32 x 18.8 ns).

Calendar
--------

``cfe_calendar`` steps a slot counter 0 to 15, and slot ``n`` belongs to
client ``n``. In a cycle where the egress has room, the current slot's client
is served if its buffer holds a block (otherwise the slot is empty) and the
counter moves on. The egress has room when it holds a credit for each block
in flight from the buffers, so a served block always has a place. While the
egress has no room the counter holds, and back-pressure delays a slot but
does not skip it. One pass of slots 0 to 15 is a calendar frame. With
``eg_ready`` held at 1 the counter advances in each cycle.

Each client gets 62.5 M slots/s against the 53.125 M blocks/s of 8GFC. All
sixteen clients at 8GFC use 85% of the egress.

Egress
------

``cfe_egress`` drives the output registers and holds a skid buffer, because
``eg_ready`` arrives late (550 ps input delay) and is registered before it
steers anything wide. ``eg_sof`` is 1 on the first valid block of each
calendar frame and held with that block until it is accepted. A frame with
no block sends no ``eg_sof``. An empty slot is not a transfer
(``eg_valid`` = 0). The read data is registered at the buffer and again at
the egress, because the egress sits at the east edge, up to about 250 um from
the buffers.

Configuration
-------------

``cfe_csr`` parses request packets delimited by ``cfg_req_last``, answers
with packets delimited by ``cfg_rsp_last``, holds the global registers and
drives the register bus to the quads. It keeps one request outstanding. The
packet format and the ordering rules are in the interface document.

Throughput and latency
======================

* Each client sustains 850 Mchar/s, which is 53.125 M blocks/s at 8GFC.
* The workload run prints ``FIGURE client_mchar_per_s N``. For each client the
  figure is 16 characters times the blocks delivered between two of its
  deliveries at least 3,400 blocks (64 us) apart, over the time between
  them. ``N`` is the lowest client's figure, rounded to the nearest whole
  Mchar/s, and the limit is 850. The slot wait of up to 16 ns at either end
  moves it by less than 0.3. A lost character fails the run by itself.
* The EB adds about ``D/2`` words of delay, 28 ns at 8GFC and 1.2 us at
  ESCON for ``D`` = 24.

Resets
======

A register that is reset has a synchronous, active-high reset (ASAP7 has
no scan flop with an asynchronous one). The only asynchronous flops are the
three DFFASRHQNx1 in each ``cfe_reset_sync``. They assert at once, release
after three edges, are outside the scan chains and are held released while
``test_mode`` is 1. Data paths and storage have no reset.

What each reset does alone:

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - clears
     - does not touch
   * - ``core_rst_n``
     - Through ``cfe_reset_sync`` at the top, the core registers of the top
       and the quads, the configuration unit and global registers, all
       counters, the buffers' pointers (queued blocks are lost), calendar and
       egress. ``eg_valid``, ``cfg_req_ready`` and ``cfg_rsp_valid`` are 0
       from the moment ``core_rst_n`` falls, with or without a clock. Each
       lane's core side goes down and takes its rx side down through the
       handshake once that ``rx_clk`` runs.
     - The rx side of a lane whose ``rx_clk`` is stopped. That lane stays
       down.
   * - ``rx_rst_n_n``
     - Lane ``n`` on both sides through the handshake, that is the aligner,
       decoder, classifier, rate adapter, EB pointers, block assembler and
       handshake state. Deltas not yet transferred are lost.
     - Other lanes, the lane's registers and counters, blocks already
       taken by the arbiter.
   * - LANE_CTRL.lane_reset
     - Lane ``n`` on both sides as for ``rx_rst_n_n``, for as long as the
       bit is 1.
     - As for ``rx_rst_n_n``.
   * - ``clock_stopped``
     - Holds the core side of lane ``n`` down while a rate was valid and the
       last rate window counted no word. The rx side follows when its clock
       returns.
     - As for ``rx_rst_n_n``.

No port accepts a transfer while the logic behind it is in reset. The quads'
``blk_valid`` and ``csr_ack`` are 0 while the quad core is in reset, and a
lane hands no block after the first cycle of DOWN on its core side (see
Blocks in flight at a lane reset).

Lane reset handshake
--------------------

Each lane has a four-phase handshake between ``rx_down`` (rx to core) and
``core_down`` (core to rx), each through ``cfe_sync``.

===========  ======  ===========================================================
side, state  output  next
===========  ======  ===========================================================
rx RUN                DOWN on the rx reset or ``core_down_sync`` = 1
rx DOWN      1        HOLD when there is no rx reset and ``core_down_sync`` = 1
rx HOLD      0        RUN when ``core_down_sync`` = 0, DOWN on the rx reset
core RUN              DOWN on a core cause or ``rx_down_sync`` = 1
core DOWN    1        WAIT when there is no core cause, ``seen`` = 1 and
                      ``rx_down_sync`` = 0
core WAIT    0        RUN when ``rx_reset_sync`` = 0, DOWN on
                      ``rx_down_sync`` = 1
===========  ======  ===========================================================

The core causes are the core reset, LANE_CTRL.lane_reset and
``clock_stopped`` while a rate was valid. ``seen`` records
``rx_down_sync`` = 1 while the core side is DOWN. ``rx_reset_sync`` is the
rx side's reset (DOWN or HOLD) through ``cfe_sync``. The rx side is in reset
in DOWN and HOLD, the core side in DOWN.

WAIT makes the handshake complete in both directions. HOLD answers a DOWN
only once, so the core side must not enter DOWN again until the rx side has
seen the release and left HOLD. Without WAIT, a LANE_CTRL.lane_reset write
that lands in the cycle after a release raised ``core_down`` again before
any ``rx_clk`` edge sampled it low, and the lane stayed down until its next
rx reset (``test=resets``, configuration sweep). A cause that arrives in WAIT
is kept and taken as soon as WAIT ends, so a one-cycle cause is never lost.
The core side is out of reset in WAIT, and only its core reset clears its
registers there.

* A reset on either side takes both sides down, and the rx side stays
  cleared until the core side has released.
* A side clears its pointers and ignores its synchronized copy of the other
  side's pointer only while it holds the lane in reset. It leaves reset only
  after it has seen the other side in reset and then released. So no pointer
  bus changes more than one bit while the other side samples it. The same
  ordering flushes the three-stage copies of the status and configuration
  toggles, which is why ``cfe_sync`` needs no reset.
* Each side holds itself down until the handshake completes. No reset has to
  last for the handshake, and a one-cycle LANE_CTRL.lane_reset is a full lane
  reset.
* A core reset alone with a stopped ``rx_clk`` leaves the core side in DOWN,
  which is the wanted result. If ``rx_clk`` stops between a release and the
  rx side's answer, the core side stays in WAIT with the rx side held in
  HOLD, and a cause waits until the clock runs again.

Blocks in flight at a lane reset
--------------------------------

An rx reset reaches the block assembler in a fixed number of edges, counted
from the fall of ``rx_rst_n_n``:

#. ``cfe_reset_sync`` asserts the lane's rx reset at once.
#. The next rising edge of the lane's ``rx_clk`` puts the rx side in DOWN
   (``rx_down`` = 1).
#. ``cfe_sync`` carries ``rx_down`` to the core side in three ``core_clk``
   edges, and the fourth edge puts the core side in DOWN.
#. The fifth edge clears the block assembler. The arbiter can still take a
   finished block on that edge, but on no later one.

The blocks of the lane that can leave egress after ``rx_rst_n_n`` falls are
therefore exactly those that the quad arbiter has taken up to and including
the fifth ``core_clk`` edge after the first ``rx_clk`` edge. They are in the
arbiter's output register, the top's pipeline stage (quads 0 and 1), the
buffer's input register, the quad buffer or the egress. A lane reset flushes
none of these, so every one of them leaves, in order and ahead of the first
block formed after the release, unless the buffer was full and dropped it
(DROP_COUNT_n). The partial block, and a finished block that the arbiter has
not taken by the fifth edge, are lost.

How many that is depends on the egress:

* With ``eg_ready`` at 1 and the buffers at their steady level, a taken block
  leaves within 26 cycles: 1 to 2 to reach the buffer's input register, 1 to
  be written and counted, up to 15 waiting for its slot, 4 for the request
  and the read, and 3 through the egress. A lane finishes at most one block
  per 18 cycles, and the fifth edge comes at most one ``rx_clk`` period and
  five cycles after ``rx_rst_n_n`` falls (under 8 ns at 8GFC, even 20% slow).
  The block taken two before the last one has therefore left before the
  reset starts, and at most two blocks of the lane leave after it.
* While ``eg_ready`` is 0 nothing leaves, and every block of the lane not
  yet out when it fell, or taken after, waits in the egress or the quad
  buffer until ``eg_ready`` returns to 1. The egress holds up to 8 blocks
  (its credits), those it held when the stall began and then the first ones
  the calendar serves. The buffer holds the rest, up to 32 per client. If
  ``eg_ready`` stays 0 until BUF_LEVEL_n is read at least three cycles after
  the fifth edge, when the last block taken has reached the buffer, exactly
  the client's blocks in the egress and BUF_LEVEL_n leave after the reset.
  With no other client delivering, the egress is full of the client's
  blocks once BUF_LEVEL_n has been above 0 for 20 cycles (the calendar
  offers a slot once in 16 cycles and the read takes 4), and the count is
  then 8 + BUF_LEVEL_n. With BUF_LEVEL_n at 0 it is the client's share of
  the egress, 0 to 8, which no register shows, and a lane that handed no
  block since the stall began leaves none.
* Otherwise the bound is the storage behind the assembler, 41 blocks (one
  in the arbiter and pipeline, 32 in the buffer, 8 in the egress).

LANE_CTRL.lane_reset acts in the same way, with the core side in DOWN within
two cycles of the access cycle and the assembler cleared one cycle later. A
lane whose ``rx_clk`` stops still reads out its EB, up to 29 words with 7 more
in the assembler, before the underflow stops it, so 4 more blocks can follow.
A core reset empties the buffers and the egress, and no block from before it
leaves.

Minimum reset lengths
---------------------

Each reset is given in cycles of a running clock of the domain it clears.
The deepest path from a reset input to a register it clears is three edges:

=====================================================  ========  ======
step                                                   core      rx
=====================================================  ========  ======
``cfe_reset_sync`` output asserted                     0         0
quad input register (core) or rx handshake to DOWN     1         1
registered fan-out of the quad or lane reset           2         2
unit registers cleared (lane core side DOWN and the    3         3
units behind it)
=====================================================  ========  ======

We do not count on the three-edge release stretch of ``cfe_reset_sync``,
and we keep five edges in hand for fan-out stages added during timing
closure. Hence:

=========================  =================================================
reset                      minimum length while low
=========================  =================================================
``core_rst_n``             8 ``core_clk`` cycles (8 ns)
``rx_rst_n_n``             8 cycles of that lane's ``rx_clk`` (800 ns at
                           ESCON's 10 MHz, the slowest client)
LANE_CTRL.lane_reset       one register write (any length)
=========================  =================================================

At power-up every register, the handshake's included, starts unknown, and
the rx side clears only on ``rx_clk`` edges. Each ``rx_rst_n_n`` must
therefore be low together with ``core_rst_n``, and ``core_rst_n`` must stay
low until every ``rx_clk_n`` has run 8 cycles with its ``rx_rst_n_n`` low
(800 ns at ESCON). The rx side is then in DOWN and its ``rx_down`` has
crossed before the core side can leave reset. A core side released earlier
can take ``seen`` from a random synchronizer state, leave DOWN before the
rx side has been reset and capture one status transfer of random counts.
A lane whose ``rx_clk`` does not run at power-up is undefined until it gets
an rx reset with its clock running.

The quads leave reset one register stage after the top. ``cfe_csr`` needs
more cycles than that to take a header, decode it and reach a quad, so the
first request after a reset finds the quads running. The interface document
gives when the first request is taken.

Clock-domain crossings
======================

All crossings are inside the quad apart from the top's reset synchronizer.
Each crossing is constrained by ``set_max_delay 0.7 -ignore_clock_latency``
with ``set_false_path -hold``. The bits of each Gray bus must also arrive
within 200 ps of each other at the first synchronizer stage.

.. list-table::
   :header-rows: 1
   :widths: 28 16 34 22

   * - signal
     - direction
     - scheme
     - bits
   * - EB write pointer
     - rx to core
     - Gray, ``cfe_sync`` (3 stages), Gray-to-binary register
     - 6 (7 for ``D`` > 32)
   * - EB read image
     - core to rx
     - Gray stepping one code per cycle, ``cfe_sync`` (3 stages)
     - 6 (7 for ``D`` > 32)
   * - EB storage
     - rx to core
     - qualified by the write pointer
     - ``22 x D``
   * - rate meter count
     - rx to core
     - Gray, ``cfe_sync`` (3 stages), binary register
     - 12
   * - status request and acknowledge
     - both
     - toggles through ``cfe_sync``
     - 1 each
   * - status data
     - rx to core
     - qualified by the toggle handshake, held from request to acknowledge
     - 35
   * - configuration request and acknowledge
     - both
     - toggles through ``cfe_sync``
     - 1 each
   * - configuration data (``force_type``)
     - core to rx
     - qualified by the toggle handshake
     - 3
   * - ``rx_down``, ``core_down``
     - rx to core, core to rx
     - level through ``cfe_sync``
     - 1 each
   * - ``rx_reset`` (ends the core side's WAIT)
     - rx to core
     - level through ``cfe_sync``
     - 1
   * - ``rd_running`` (arms the overflow check)
     - core to rx
     - level through ``cfe_sync``
     - 1
   * - ``rx_rst_n_n``
     - asynchronous to rx
     - ``cfe_reset_sync`` on the lane's muxed clock
     - 1
   * - ``core_rst_n``
     - asynchronous to core
     - ``cfe_reset_sync`` at the top, then a synchronous input of each quad
     - 1

No scan chain ends on the first stage of a synchronizer.

Floorplan
=========

The die is an L, the bounding box W by H less a northwest notch of 0.45 W by
0.5 H that holds the clock synthesizer. It is written as a rectilinear die
area. If a flow step cannot take a rectilinear die, the notch becomes a hard
placement and routing blockage of the bounding box, and the README says so.

* The four quads sit in one row on the south edge, quad 0 at the west, with
  plain channels of at most 12 um between them and no rows in the channels.
  They stand 1.35 um above the core's south edge. The three rows under them
  hold the rx port buffers, each between its die pin and the quad pin above
  it, because sign-off wants a buffer at every switching port and takes a
  hardened block's pin for logic. An M6 supply pair runs along those rows.
* Each lane's pins sit directly under its lane, in the SerDes row's lane
  order from west to east, so an rx clock runs only a few microns from the
  die pin to its quad.
* Inside a quad the lanes are columns, with rx logic at the south edge, EB
  storage in the middle, EB read side and assembler to the north, and the
  arbiter, register slave and port registers along the north edge, where the
  core-side pins are.
* A bus channel runs across the die above the quad row. Under the notch it
  carries the ports of quads 0 and 1 east, with their extra pipeline stage
  near the inner corner. Quads 2 and 3 lie under the east arm and turn north
  directly.
* The east arm holds the four quad buffers in a row along its south side,
  buffer 0 at the inner corner and buffer 3 at the east, so bus ``k`` turns
  north into buffer ``k`` and no two buses cross. The calendar sits above the
  buffers, and the egress and configuration unit at the east edge with their
  pins.
* Each macro's pins (all on its west M4 edge) face a logic channel that holds
  the macro's registers and has room for about five hold buffers per pin.
* ``core_clk`` and ``core_rst_n`` enter at the notch's inner corner, egress
  and configuration leave on the east edge, and the test pins sit on the
  north edge of the east arm.
* The top places a register stage for each quad port (block port and
  register bus) in the bus channel beside the quad. Each block port is
  registered again beside its buffer.

Size estimate
-------------

The quad's core area is the cell area of the scan-swapped netlist, before the
clock tree and repair, over 0.58. Measuring before the scan swap would
understate it, because a DFFHQNx1 (1.08 um) becomes an SDFHx1 (1.35 um). The
first estimate, to be replaced by the first synthesis:

==================================================  ===========
item                                                value
==================================================  ===========
registers (EB storage 2,816, others about 2,800)    5,600
register area at 1.35 x 0.27 um                     2,041 um2
other cells (26,000 less registers) at 0.095 um2    1,938 um2
cell area                                           3,979 um2
core area at 58%                                    6,860 um2
quad outline (1,630 sites x 289 rows)               88.02 x 78.03 um
==================================================  ===========

Sizes are snapped to the row (0.27 um) and site (0.054 um) grids. Each
lane column is 22 um wide and carries its 22 rx pins.

The first synthesis (run P1, ``EB_DEPTH`` = 32) replaced this estimate. The
quad came to 32,818 cells and 7,851 registers, 4,542 um2 of cells, and
5,103 um2 after the scan swap. Its core is therefore 99.63 x 88.56 um, and the
outline 101.95 x 90.72 um once the width is snapped to 0.432 um, the common
pitch of sites and M5 tracks. The top's own logic placed at 14,421 cells
(run P2). Four quads and the top came to about 141,000 placed cells against
the requirements' 116,000. Depth moves the count by about 410 cells a lane,
so the nearest legal depth is the smallest, and ``EB_DEPTH`` is 24. At that
depth the quad has 7,159 registers and 4,742 um2 of scan-swapped cells, so
its outline is 98.496 x 87.750 um. The outline figures below keep the first
estimate's derivation. The die that the flow builds from the real quad is
432.864 x 227.340 um with a notch of 194.832 x 113.670 um (run R1). It is
wider than four quads and three channels need, because the twelve SRAMs
with their logic channels must fit along the east arm.

Top outline (first estimate):

* W = 4 x 88.02 + 3 x 12 = 388.1 um of quads and channels, about 390 um
  with the edge margins. The notch is 175.5 um wide.
* The south half holds the quad row (78 um) and a 20 um bus channel, so
  H = 2 x 98 = about 196 um and the notch is 98 um tall.
* The bus channel has 416 M4 and 312 M6 tracks across its 20 um. Quads 0
  and 1 send 448 signals east (two block ports of 147 and two register
  buses of 77), about 62% of them, which leaves room for the clock trunk and
  the pipeline stage.
* The east arm is 214.5 by 98 um. The macro row takes 12 x (8.36 + 8.0) =
  196.3 um with an 8 um logic channel beside each 8.36 x 33.6 um macro.
  A channel is 269 um2. It holds about 80 input and 64 output registers
  (52 um2) and five HB1xp67 hold buffers on each of the 80 driven input pins
  (23 um2).
* The east arm has more room than the top's own cells need, because the
  notch fixes its share of the die.

At ``EB_DEPTH`` = 24 the signed-off layouts of run M5 hold 159,497 cells,
not counting taps, edge cells, fill, decaps, macros and the quads at the
top: 33,570 in each quad and 25,217 of the top's own (R3 and R10, the
layouts before the lane handshake fix, held 33,516 and 24,522). The figure
of about 148,000 that we gave before came from run R1, with the quad
counted at global route (32,480) and the top at 18,016, before later runs
raised its hold margin to 35 ps. R1's top had 2,323 hold buffers and M5's
has 8,947. The table sets each unit against the estimate. Its synthesized
column is run S2, which repeats run S1's method on the RTL of M5.

* Synthesized cells (runs S1 and S2) are each module synthesized alone, as the top,
  with the flow's synthesis script and settings and the parameters it has
  in the design. ``cfe_lane`` and ``cfe_quad`` own logic and the top's
  shared logic are their modules with the units below them left as black
  boxes.
* Placed cells are counted in the routed databases by instance path.
  Registers and the cells that the RTL instantiates keep their unit's path
  in their names (for example ``gen_lane[0].u_lane.u_buffer``). The other
  synthesized cells lose their names when synthesis flattens the design, so
  each is counted with the unit of the registers, macro pins and ports that
  it drives, at their deepest common path. A cell that drives several units
  goes to the level above them. Cells added by the flow are known by their
  names and listed by the step that added them.
* Lane units are given per lane. Their placed figures are the mean of a
  quad's four lanes.

=================================================  ========  ================  ================
unit                                               estimate  synthesized (S2)  placed (M5)
=================================================  ========  ================  ================
comma aligner ``cfe_comma_align``, per lane        900       818               742
decoder ``cfe_dec8b10b``, per lane                 400       523               390
classifier ``cfe_classify``, per lane              900       997               825
rate adapter ``cfe_rate_adapt``, per lane          450       513               414
elastic buffer ``cfe_elastic_buf``, per lane       2,300     2,870             2,602
block assembler ``cfe_block_asm``, per lane        700       581               450
lane control, ``cfe_lane`` own logic, per lane     400       1,619             1,416
one lane                                           6,050     7,921             6,840
four lanes                                         24,200    31,684            27,360
``cfe_quad_arb``                                             1,018             729
``cfe_quad_csr``                                             420               203
arbiter and register slave together                1,800     1,438             932
``cfe_quad`` own logic (note 1)                              289               342
quad logic, sum of the units                       26,000    33,411            28,634
quad logic, ``cfe_quad`` synthesized whole                   30,631
quad clock tree, with its dummy loads                        0                 1,553
quad hold buffers                                            0                 2,237
quad slew and timing repair buffers                          0                 824
quad port buffers (16 of them on scan ports)                 0                 282
quad scan output gates                                       0                 8
quad tie cells                                               2                 32
quad cells without a class                                                     0
quad total                                         26,000    30,631            33,570
quad taps, edge cells, fill, decaps (not counted)                              33,969
``cfe_qbuf``, four                                 4,000     4,260             3,774
``cfe_calendar``                                   2,500     167               135
``cfe_egress``                                     1,500     4,744             3,543
``cfe_csr``                                        2,500     3,312             2,874
``cfe_pipe`` stages (note 2)                                 1,856             884
top clock mux, reset synchronizer, shared logic              17                590
pipeline, reset and test together                  1,500     1,873             1,474
top logic, sum of the units                        12,000    14,356            11,800
top logic, ``sitka_cfe`` synthesized whole                   12,611
top clock tree, with its dummy loads                         0                 848
top hold buffers                                             0                 8,947
top slew and timing repair buffers                           0                 2,017
top port buffers (8 of them on scan ports)                   0                 605
top scan output gates                                        0                 36
top tie cells                                                2                 964
top cells without a class                                                      0
top total                                          12,000    12,611            25,217
top taps, edge cells, fill, decaps (not counted)                               114,793
design, four quads and the top                     116,000   135,135           159,497
=================================================  ========  ================  ================


Note 1: the rx capture registers, core port registers, clock muxes and reset
synchronizers. Note 2: two stages of 146 bits, eight of 43 and eight of 32.

* The units synthesized alone come to more than their modules synthesized
  whole (33,411 against 30,631 in the quad, 14,356 against 12,611 at the
  top, run S2). Alone, a unit keeps every output, with an inverter behind each
  registered output bit because DFFHQNx1 has only QN, and no constant
  crosses its boundary. In the flattened quad, for example, the rate adapter
  keeps 107 of its 143 registers. Synthesized whole, both modules gave
  exactly the flow's netlists of R3 and R10 in run S1.
* Placement removed the 1,955 buffers that synthesis put into the quad (809
  at the top, R3 and R10) before it buffers again. The placed logic is therefore the
  netlist less those buffers and the two tie cells, and every buffer of the
  flow is in the rows below it.
* Of R3's 2,276 hold buffers in the quad, 1,082 stood before its core-side
  outputs, whose minimum external delay is 0, and 640 delay the 80 rx data
  bits to their capture registers (see Clock trees). Of R10's 8,260 at the
  top, 2,566 led into ``cfe_egress``, 1,825 into the quad buffers' registers,
  547 to SRAM pins and 1,005 into ``cfe_csr``. The estimate named only the
  hold buffers at the macro pins, under ``cfe_qbuf``, without a figure of
  their own.
* Scan changes few counts. The swap to SDFH is one for one, and each quad
  adds 426 slew buffers on ``scan_en`` and ``test_mode``, 16 port buffers
  and 8 output gates.

The estimate was short by 43,497 placed cells (M5). Three quarters of that
are the flow's own cells (33,161, of them 17,895 hold buffers), which the
estimate left out. The rest is in the logic, and not in the synthesis
settings, since ABC's area script or the smallest cells would save only 1%
to 5% of the netlist (trials of run S1). The estimate counted one cell a
register bit and about 2,800 registers a quad outside the EB storage, but
R3's quad had 5,047 beside its 2,112 storage bits, and as DFFHQNx1 has only
QN, its netlist held 4,746 inverters beside its 7,171 registers. By unit,
lane control is the largest miss (1,619 cells a lane against 400, for its
eight 16-bit event counters, status crossings and read mux), then
``cfe_egress`` (4,744 against 1,500, for the eight 144-bit blocks of its
FIFO and output pair) and the EB (2,870 against 2,300 even at depth 24),
while ``cfe_calendar`` needs 167 cells against 2,500.

Clock trees
===========

``core_clk`` enters at the notch's inner corner and drives the top's mux,
then a trunk along the bus channel that branches with equal length to the
four quads' ``core_clk`` pins on their north edges and to the east arm. The
top balances its registers and the macros to the quads' internal latency.

==========================  ==============  ============
part                        insertion       skew
==========================  ==============  ============
top mux and trunk to pin    up to 295 ps    50 ps
quad tree                   up to 300 ps    50 ps
total (limit)               595 ps          100 ps
==========================  ==============  ============

* The quads' branches are a balanced tree of BUFx12 repeaters in the bus
  channel: a trunk from the root to the middle of the quad row, two equal
  arms to the middle of each pair of quads and four equal legs to the pins.
  Each quad then sees the same wire and the same cells at every corner.
* The macros' clock pins hang on the register tree, not a separate macro
  tree, at a tap about 40 ps before their registers at SS (about 27 ps at
  FF). The registers' clock-to-output covers most of the macro's 50 ps hold,
  and the lead is set at SS, where skew across both levels is tightest.
* Each ``rx_clk_n`` goes from its pin through the lane's mux to a tree over
  that lane's rx region only, within 595 ps insertion and 80 ps skew. We aim
  at 200 ps. The capture registers are timed against the clock at the pin, so
  each picosecond of insertion comes back as hold delay on each of the 20
  data bits. At 200 ps each bit needs about 120 ps of delay, while setup
  keeps more than 1.3 ns in hand.
* Sign-off holds each port register within 50 ps of the mean clock arrival
  (118 ps for an rx clock), so no port register may sit on an early tap.
* The register tree is balanced on the placement estimate, which reads a
  long, heavily loaded tree net at a third of its routed delay. At global
  route the port registers are measured again, and any leaf that holds one
  more than 30 ps after the mean at SS or FF moves to a copy of its parent
  net's driver, placed among those leaves. A leaf whose clock pins read
  over 60 ps of slew at SS gives its far half to a copy of its own driver.
* Our script measures each clock's insertion and skew flat,
  across both levels.

Port budgets
============

The top budgets are set by the requirements. ``rx_data_n`` is timed against
``rx_clk_n`` at the pin. The egress and configuration budgets count from the
mean arrival of ``core_clk`` at our registers, because the mapper's
registers sit on the same balanced chip clock, so the insertion cancels.

====================  =========================  =============================
port                  budget                     reference
====================  =========================  =============================
``rx_data_n``         input 0.10 to 1.06 ns      ``rx_clk_n`` at the pin
``eg_*`` outputs      output 0.50 ns             mean ``core_clk`` arrival
``eg_ready``          input 0.55 ns              mean ``core_clk`` arrival
``cfg_*``             0.45 ns each way           mean ``core_clk`` arrival
====================  =========================  =============================

Each port has a BUFx4 driver and a 5 fF load.

The quad's budgets follow from the top floorplan. Each quad port is
registered inside the quad, and each core-side port meets a top register
placed in the bus channel within about 30 um. The external part of a path is
that wire with one buffer (about 40 ps), the far register's setup (25 ps),
uncertainty (30 ps) and the skew between the two registers (up to 100 ps),
195 ps in all. We give it 0.30 of the core period.

==============================  ============================  ================
quad port                       external delay                reference
==============================  ============================  ================
core inputs (``csr_*``,         max 0.30 T (0.30 ns), min 0   mean ``core_clk``
``core_rst_n``)                                               arrival
core outputs (``blk_*``,        max 0.30 T (0.30 ns), min 0   mean ``core_clk``
``csr_ack``, ``csr_rdata``)                                   arrival
``rx_data_i``                   0.043 to 0.45 T_rx            ``rx_clk_i`` at
                                (0.10 to 1.06 ns)             the pin
``scan_in_k``, ``scan_out_k``   0.30 T_scan (3.0 ns)          ``scan_clk``,
                                                              shift only
==============================  ============================  ================

That leaves 0.70 ns inside the quad for a port path, plus the top's register
stage outside. ``rx_data_i`` keeps the top's budget, because the quad pins
sit directly above the die pins and the top adds a few microns of wire.

Power
=====

* Quad: M1 and M2 rails, M5 and M6 straps, supply pins on M6.
* Top: the same rails below M7, vertical M7 straps over the whole die, and an
  M8/M9 mesh fed from bump positions (``power.sources``). The 16 um bumps
  stand on a 21.6 um lattice, every other site for each rail and every site
  over the macro row. M9 straps are 2.0 um wide, one pair under each bump
  column, and M8 straps 2.0 um wide every 10.8 um for each net, placed so
  that each bump's feed lies on a crossing of its own net. M6 and M8 both run
  horizontally, so M8 reaches a quad's M6 pins only through the M7 straps.
* Each macro counts as 3 mW, 36 mW (57 mA at 0.63 V) in one row.
* The 3% static drop is split as 0.5% for the quad (3.2 mV at 0.63 V), whose
  grid is short and dense, and 2.5% for the top (15.8 mV), because the
  drops of the two levels add.
* SLVT is at most 32% of cells, counted by our script.

Test
====

All registers are scan flops (SDFH, which has only QN, so chains invert),
swapped and stitched by our odb script. The ``cfe_reset_sync`` flops are
left out.

==========  =====================================  ==========================
level       chains                                 top ports
==========  =====================================  ==========================
quad ``q``  chain ``c`` (0 to 3) for the rx        ``scan_in/out_(4+8q+c)``
            domain of lane ``c``, chains 4 to 7
            for the core domain, split by
            location
top         chains 0 to 3 for the top's core       ``scan_in/out_0`` to ``3``
            domain
==========  =====================================  ==========================

No chain crosses from one clock tree to another or ends on a synchronizer's
first stage. Each domain root has a ``cfe_clock_mux`` (the top's for
``core_clk``, one per lane for ``rx_clk_i``). Each clock gate's SE is tied to
``scan_en``. The RTL ties ``scan_out`` to 0, and the scan script rewires it.
A scan shift simulation flushes all chains.

Verification plan
=================

The self-checking top-level testbench is written from this specification by
an engineer other than the RTL's author. Its scoreboard compares, per client,
the delivered characters with the sent stream after decoding (bad characters
as ``ERR_CHAR``), and allows only the deletion or repetition of whole fill
units where the rules above allow them. Comparison starts at the first
delivered block, because acquisition may start anywhere in the stream. It
also checks block order per client, that no block assembled after a lane went
down is delivered, and that the outputs are stable while valid and not ready.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - checks
   * - ``test=workload``
     - All 16 clients at 8GFC, each rx clock within 100 ppm of 425 MHz, FC
       frames with ARB(ff) and Idle fill, ``eg_ready`` held at 1, at least
       70 us of running lanes. Prints ``FIGURE client_mchar_per_s`` (at
       least 850), loses no character, and checks ``eg_sof`` on the first
       valid block of each frame. Gives the activity for power.
   * - ``test=protocol_mix``
     - 1, 2, 4 and 8GFC, FICON, GbE and ESCON at 10 MHz across the lanes.
       LANE_STATUS client type read over the configuration link, and data
       checked.
   * - ``test=rate_adapt``
     - Offsets of +200 and -200 ppm with ARB(ff) fill, FC primitive sequences,
       GbE auto-negotiation (/C1/ /C2/ only), GbE /I2/ gaps, ESCON idles and
       ESCON continuous sequences longer than the drift time, and the FC
       minimum gap (EOF, Idle, Idle, Idle, R_RDY, Idle, Idle, SOF). Only fill
       units are added or removed, at least two fill words remain before
       each SOF, and the error counters stay 0. The run with ``+seed=2``
       swaps the lane plan, so that each lane adapts FC units under one seed
       and GbE or ESCON units under the other.
   * - ``test=line_errors``
     - From power-up with comma-free data at bit phases 1 to 16, exactly
       three GbE idles must bring each lane to SYNC, and six more must leave
       the protocol at 0 after the first window. Then code violations,
       disparity errors, loss of sync and realignment after a bit slip.
       CV_COUNT, DE_COUNT and LOS_COUNT read back, and ``ERR_CHAR`` in place
       of each bad character. Groups of seven idles every 280 words never
       declare GbE, a pattern of three bad, four good and one bad word keeps
       sync, every lane keeps its protocol after one window with a
       miss, and LANE_STATUS shows no sync on a silent line. Each lane is
       then reset on comma-free data and gains sync on K28.1 words,
       which no checker counts. Seven FC Idle sets in its first window must
       leave the protocol at 0, and eight must declare FC. Four bad words
       three good words apart must then cost exactly one loss of sync.
       Lane 13 is then reset and holds sync at offset 10 until four bad
       words drop it. One extra code group in the comma-free words that
       follow moves its commas to offset 0, where it locks on K28.5 D21.4
       and sees a single word with commas in both code groups. Four odd
       words must then cost a second loss of sync, so LOS_COUNT reads 2.
       Next, each FC lane gets the same four bad words with the fourth in
       the second word of an R_RDY after an EOF, so that sync drops right
       after the first word of an Idle, and comma-free data then drains the
       buffer.
       That word is no whole fill unit, so LOS_COUNT, CV_COUNT and
       UNF_COUNT must read 1, 4 and 1 with INS_COUNT at 0. Then every lane
       is reset with its rx clock stepped one edge at a time while the line
       carries K28.5 D21.4 words, which the character path still holds at
       the release. K28.1 words and eight FC Idle sets follow, and FC must
       be declared from the first window. After that, every lane but three
       takes a K28.5 on an odd character (D3.3 K28.5) in two rounds, each at
       its own bit phase from 1 to 13 and after either disparity, once after
       four words with a violation in character 0 and 40 comma-free words,
       and once as the first comma after an rx reset. Each must show sync 24
       words and 100 ns after the odd comma and run 1 us later, with
       LOS_COUNT 1 and CV_COUNT 4 after the first. Four FC lanes take six
       frame data words of valid sub-blocks in neither column (101101 1101
       with 010010 0010, or 111000 0100, or their mirror images), nine code
       groups in all, and two disparity errors, so CV_COUNT and DE_COUNT must
       read exactly 9 and 2. Then 8GFC lanes with ARB(ff) or Idle fill and
       GbE lanes, 3,000 to 5,000 ppm off nominal, lose or gain one code
       group. Each must count exactly one loss of sync and no overflow,
       deliver no word with K28.5 in character 1 from 3 us after the slip,
       and on 8GFC delete or repeat fill within 6 us. Three forced ESCON
       lanes, 10% or 20% off, on continuous sequences or on idles, sequences
       and frames, slip in the same way. They must keep sync with LOS_COUNT,
       OVF_COUNT and UNF_COUNT at 0 and at most two bad characters, and
       delete or repeat fill units in both word phases. Last, each FC lane
       sends the code group of the K28.5 that opens one fill word twice. The
       aligner sees one word with a comma in both code groups and then its
       commas in code group 1. A single such word leaves the word phase
       fixed, so the lane must lose sync once and realign, with CV_COUNT,
       DE_COUNT and LOS_COUNT at 0, 1 and 1, and deliver no word with K28.5
       in character 1 from 2.5 us after the repeat.
   * - ``test=resets``
     - Each reset alone in mid-traffic at its minimum length
       (``core_rst_n``, one ``rx_rst_n_n``, LANE_CTRL.lane_reset), a stopped
       ``rx_clk`` (that lane down and staying down, others unaffected), and
       an access in the first cycle after each reset ends. ``eg_valid``,
       ``cfg_req_ready`` and ``cfg_rsp_valid`` are 0 from the moment
       ``core_rst_n`` falls, also with ``core_clk`` stopped. LANE_STATUS
       never shows the EB running while the lane is down. Then every rx
       clock stops once its lane has a valid rate, and within 9 us each lane
       must show ``[0]`` and ``[7]`` set and ``[6]`` clear. Each lane must
       run again with ``clock_stopped`` clear once its clock returns. At the
       end, lane 0 is held down by LANE_CTRL.lane_reset, its ``rx_clk`` is
       stopped in HOLD and a LANE_CTRL write releases it, so its core side
       stays in WAIT. A second cause then arrives, either ``core_rst_n``
       reaching the lane in each of cycles 1 to 4 after the release (one
       cycle later if the reset path has all three stages of the reset
       table), or a lane_reset write at the closest spacing the link allows
       and 1 to 3 cycles later. LANE_STATUS ``[0]`` must read 1 while the
       cause waits, and the lane must run and deliver once its clock
       returns.
   * - ``test=reset_stress``
     - Resets at their minimum lengths, alone and together, asserted at
       every cycle offset within a reset handshake and a status transfer,
       from a random start state. Each lane recovers and its data is intact
       afterwards.
   * - ``test=config_link``
     - Reads and writes of global and quad registers, short, long and
       malformed packets (bad opcode, bad address) followed by good ones,
       CFG_ERR_COUNT, random ``cfg_rsp_ready`` back-pressure, and the
       clear-on-read rule. Eight lanes then see commas of one running
       disparity only while their line slips one bit at a time through all
       20 offsets. Each must be in sync 400 ns after every slip, and
       LOS_COUNT must read exactly 20. The same sweep then runs on all 16
       lanes three times, with RD- commas alone, with RD+ commas alone and
       with K28.5 D8.4 words, whose bits beside each comma hold six
       patterns one bit away from a comma. Each lane must end in sync with
       LOS_COUNT at exactly 20 after each sweep. Last, every lane carries
       K28.7 D12.1 words at negative disparity, whose second comma lies
       five bits after the first. A silence and a one-bit slip come before
       each of the 20 offsets. Only the first silence may cost a loss of
       sync, because no lane may regain sync on these words, so LOS_COUNT
       reads exactly 1.
   * - ``test=egress_backpressure``
     - ``eg_ready`` low long enough to fill client buffers to 32 blocks and
       drop (DROP_COUNT read back), recovery, random ``eg_ready``, ``eg_sof``
       on the first valid block of each frame and held until accepted, and no
       transfer for an empty slot. Then test mode (``test_mode`` = 1,
       ``scan_en`` = 0) with ``scan_clk`` at 10 ns and the rx clocks running
       at their own rates: every lane must delete at least four units in
       2 us, so its rx side runs on ``scan_clk``, and every ``rx_rst_n_n``
       pulsed in test mode must leave the lane running with zero error
       counts. For the first 2 us ``core_clk`` keeps running at 1.3 ns
       beside ``scan_clk``, and no lane may count an underflow.
       Before test mode, every lane is forced to ESCON and its rx clock is
       stopped, so that words are written one at a time over five rounds.
       After an underflow, 11 words leave the lane in acquisition at a fill
       of 12. The 12th starts reading, and 17 more give a fill of exactly
       29, which LANE_STATUS shows before the first read is due. A change
       to 8GFC must then restart reading at once and drain the buffer with
       exactly seven repeats, one at each fill from 7 to 1. UNF_COUNT,
       OVF_COUNT, INS_COUNT and DEL_COUNT read back exactly. Last, the fill
       is held at 8 for every read, where nothing may be repeated, and a
       change to 1GFC at a fill of 7 or 8 must show the EB running in the
       first LANE_STATUS read after the LANE_CTRL write. At the end of the
       run every lane drains at ESCON twice more, and a change to 1GFC once
       its fill steps down to 2, and then to 1 (or to the next step for a
       lane that is late), sends the image 10 to 12 words back. LANE_STATUS
       reads taken at set cycles after the write must show the lane in
       acquisition one cycle before the restart given under Elastic
       buffer, and its first 1GFC read in the first cycle ``rd_fill`` can
       show it. Then each lane starts reading at a fill of 12 with its rx
       clock stepped 5 ns an edge, so that its status transfers start on
       every fourth edge. OVF_COUNT must show the overflow exactly when the
       transfer two edges after the 18th write carries it, and not when a
       transfer one edge after that write could. Last, still stepped, each
       lane is sent one code violation at the point of its transfer cycle
       where an earlier one was seen to reach CV_COUNT. The core clock is
       stopped two edges before the transfer due to carry it, and an rx
       reset is taken on the next edge. The count was not transferred before
       the reset, so CV_COUNT must read 0 once the core clock runs again.
       Once traffic is back, lanes 0 to 3 restart on one rx clock and one
       word stream at 8GFC, so that all four finish each block in the same
       cycle and the arbiter takes them in one rotation. Over 64 blocks
       with ``eg_ready`` at 1, every pair of neighbouring clients of quad 0
       but at most one must leave egress in consecutive cycles.
   * - ``test=cold_start``
     - Each client type started cold, a forced 8GFC with a lane reset (no
       stale data, no underflow or overflow counted), a change from 4GFC to
       8GFC, and zero error counts after each start.
   * - ``test=ordered_sets``
     - Every FC ordered set on all 16 lanes with fill deleted and then
       repeated at 0.75%, the client type held while each set stands, a
       silence of half a rate window (one LOS, underflow and re-centre count
       each, no overflow), NOS, OLS, LR and LRR sequences 3% fast or slow,
       ESCON words mixed with every excluded character and held through
       three windows with misses, ESCON at 57 to 58 words a rate window
       (client type 0 with protocol 3), /C1/ /C2/ at 7.5% and 8% off rate
       with one or two /I2/ after short runs of pairs, and GbE frames at
       3%. LANE_STATUS shows no sync during the silence. The lanes then
       return to ESCON, and a violation beside the K28.5 that opens every
       idle run must take the protocol from 3 to 0 within seven windows.
       Then the lanes return to FC with an LR whose third character is
       D10.2 in every gap, which no FC entry matches, and the protocol must
       go from 1 to 0 within seven windows.
   * - ``test=frame_faults``
     - 8GFC on all 16 lanes at +2.5% and then -2.5%. Each frame carries an
       unknown ordered set that ends like an EOF (for example K28.5 D10.4
       D21.3 D21.3) followed by Idle or ARB(ff) words. FC frame content is
       data words only, so these words lie between frames and may be deleted
       or repeated, while two fill words still stand before every SOF. Its
       payload ends with six NOS, OLS, LR or LRR sets with D28.5 in place of
       K28.5, which are data and pass untouched. The link opens with groups
       of two commas and a data word, and each lane must be running within 6
       us. DEL_COUNT and INS_COUNT are non-zero and match the egress stream
       within 2. Then 260 code violations and 130 words with two disparity
       errors a lane, and fill at 20% fast and slow, so that CV_COUNT,
       DE_COUNT, DEL_COUNT and INS_COUNT pass 255 and read back exactly. This
       stays out of ``test=workload``, whose clocks must run at the
       signed-off periods for the power check. Then short FC frames with a
       foreign set in every gap must take the protocol from 1 to 0 within
       eight windows. Then each lane sends SOFi3, 40 data characters and an
       EOFt with a code violation in one of its four characters, followed by
       fill alone at 2.5% fast or slow for 4.5 us. That fill must be deleted
       or repeated, with DEL_COUNT or INS_COUNT matching the egress within 2,
       no loss of sync, overflow or underflow, and CV_COUNT at exactly 1.
       Last, frames of 16 data words end with K28.5 D21.1 D21.6 D21.6, one
       Idle and one ARB(ff) before the next SOF, 2.5% slow for 4 us. The
       Idle stands in for the EOF and may not be repeated. INS_COUNT must be
       non-zero and match the egress within 2, with the other counters at 0.

The drift times under Elastic buffer are long for simulation. In
``test=rate_adapt`` each stream of fill units is held for longer than its
lane's overflow time. To keep the run short, a lane that carries only fill
(idles, or a primitive or continuous sequence) may run at a larger offset
than 200 ppm, because after the first three words each word of such a stream
is a fill unit.

Further checks outside the testbench:

* the EB unit bench, with skips at full rate and an assertion that each
  crossing Gray bus changes at most one bit per launch-clock cycle,
* the Gray-code proof over all depths from 24 to 40,
* unit benches of the aligner, decoder, classifier and rate adapter,
* a four-state simulation (Icarus) in which no control output is unknown
  after reset,
* a scan shift simulation through all chains,
* the sign-off runs on RTL and netlists, with our measurement of Gray-bus
  spread and delay, clock insertion and skew, and SLVT share.

References
==========

* Sitka-CFE requirements.
* Fibre Channel Framing and Signaling - 3 (FC-FS-3), INCITS 470-2011,
  clause on ordered sets (primitive signals, fill words, primitive sequences,
  frame delimiters).
* IEEE 802.3, clause 36 (1000BASE-X PCS, with its code tables,
  synchronization, 36.2.4.10 Configuration and 36.2.4.12 IDLE) and clause 37 (Auto-Negotiation
  function, type 1000BASE-X).
* ANSI X3.296, Single-Byte Command Code Sets Connection architecture
  (SBCON), idle characters and continuous sequences.
