Interface
=========

Winterset-RAKE takes despread symbol pairs from up to ``NUM_FINGERS`` rake fingers on its west
port and delivers one combined pair stream for 15 HS-PDSCH codes and the DPCH on its east port.
Software programs it through a 32-bit AHB-Lite slave on the south edge. This document specifies
what is seen at every port and register, including the arithmetic of every output, so that the
block can be verified from it.

``NUM_FINGERS`` is a parameter between 6 and 10 and is 6 in the delivered design. Times are in
cycles of ``clk`` unless stated.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - datapath clock, 138.24 MHz (36 times the chip rate)
   * - ``rst_n``
     - in
     - async
     - datapath reset, active low, asserted asynchronously, released through a reset synchroniser
   * - ``hclk``
     - in
     -
     - AHB clock, 40 to 80 MHz, asynchronous to ``clk`` (see `Settings and status transfer`_)
   * - ``hresetn``
     - in
     - hclk
     - AHB reset, active low, asserted asynchronously, released synchronously to ``hclk``
   * - ``desp_valid``
     - in
     - clk
     - a finger pair is offered
   * - ``desp_data[31:0]``
     - in
     - clk
     - symbol pair: s0 in bits 15:0, s1 in bits 31:16, each with I in the low byte and Q in the high byte, two's complement
   * - ``desp_finger[3:0]``
     - in
     - clk
     - finger number
   * - ``desp_code[4:0]``
     - in
     - clk
     - code tag, see `Code tags`_
   * - ``desp_ready``
     - out
     - clk
     - registered; a pair is accepted at a rising edge where ``desp_valid`` and ``desp_ready`` are both high
   * - ``comb_valid``
     - out
     - clk
     - a combined pair is offered; held with its data until accepted
   * - ``comb_data[47:0]``
     - out
     - clk
     - combined pair: s0 in bits 23:0, s1 in bits 47:24, each with I in the low 12 bits and Q in the high 12 bits, two's complement
   * - ``comb_code[3:0]``
     - out
     - clk
     - code of the combined pair, 0 to 14 for HS-PDSCH, 15 for the DPCH (data and pilot pairs)
   * - ``comb_ready``
     - in
     - clk
     - a pair is taken at a rising edge where ``comb_valid`` and ``comb_ready`` are both high
   * - ``slot_strobe``
     - in
     - clk
     - one-cycle pulse at the start of every downlink DPCH slot
   * - ``fbi_bit``
     - out
     - clk
     - feedback bit for the uplink, held until the next decision
   * - ``fbi_valid``
     - out
     - clk
     - one-cycle pulse when ``fbi_bit`` takes a new decision
   * - ``ahb_sel``, ``ahb_addr[11:0]``, ``ahb_trans[1:0]``, ``ahb_write``, ``ahb_size[2:0]``, ``ahb_ready``, ``ahb_wdata[31:0]``
     - in
     - hclk
     - AHB-Lite HSEL, HADDR, HTRANS, HWRITE, HSIZE, HREADY and HWDATA
   * - ``ahb_rdata[31:0]``, ``ahb_readyout``, ``ahb_resp``
     - out
     - hclk
     - AHB-Lite HRDATA, HREADYOUT and HRESP (0 OKAY, 1 ERROR)
   * - ``scan_en``, ``test_mode``
     - in
     -
     - scan shift enable and test mode, both low in functional operation
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - eight scan chains, 0 to 6 on ``clk`` and 7 on ``hclk``; ``scan_out`` is low until the chains are stitched

Code tags
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - ``desp_code``
     - Meaning
   * - 0 to 14
     - HS-PDSCH code, buffered
   * - 15
     - DPCH data pair, buffered as code 15
   * - 16
     - DPCH pilot pair, buffered as code 15 and marked as a pilot pair
   * - 17, 18
     - CPICH pair with antenna-2 pattern phase 0 or 1, used by the channel estimator and not buffered
   * - 19 to 31
     - invalid, dropped and counted in ``INVALID_COUNT``

A pair whose ``desp_finger`` is ``NUM_FINGERS`` or more is also invalid. The pilot and data pairs
of the DPCH share one pair count (code 15).

Despreader port
---------------

``desp_ready`` is low while ``clk`` logic is in reset, until the settings have been loaded after
that reset (``SETTINGS_LOADED``), while any running code holds four or more complete rows that
have not been read, while the output credits are used up (see `Demapper port`_), and while a pair
is held for a row that is complete but not yet read (see below). It never falls because one
finger runs ahead of the others past the skew window. Once ``desp_valid`` is high, the pair and its
tags must stay unchanged until accepted.

Every accepted pair with a valid tag falls into exactly one of the classes below, checked in this
order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Condition
     - Outcome
   * - finger disabled in ``FINGER_EN``
     - discarded, counted in ``DISCARD_COUNT``
   * - CPICH pair (code 17 or 18)
     - accumulated by the channel estimator
   * - code stopped (see `Codes`_)
     - discarded, counted in ``DISCARD_COUNT``
   * - finger retired from the code (see `Release and combining`_)
     - discarded, counted in ``DISCARD_COUNT``; the pair number does not advance
   * - late: the finger's pair number is below the code's read pointer
     - discarded, counted in ``DISCARD_COUNT``; the pair number still advances
   * - held: the finger's pair number is exactly 16 above the code's read pointer and the row at the
       read pointer is complete
     - held until that row has been read, then written to the finger's buffer at the freed row; the
       pair number advances. While a pair is held, no later pair is classified or lost, and pairs
       accepted after it are classified in their order of acceptance once it has been written.
   * - overrun: the finger's pair number is 16 or more above the code's read pointer
     - dropped, counted in ``DROP_COUNT``; the pair number still advances. At 480 or more above
       the read pointer the pair also retires from the code the enabled fingers that have not
       passed its current row.
   * - otherwise
     - written to the finger's buffer at row ``{code, pair number mod 16}``; the pair number advances

A held pair leaves the hold in one of three ways. It is written in the cycle after the read of
its row. A start or stop of its code, or a disable of its finger, discards it and counts it in
``DISCARD_COUNT``. A finger enabled with a join pair number at or below the read pointer makes the
row incomplete, and the held pair is then dropped and counted in ``DROP_COUNT``. After a finger is
enabled the release needs up to 40 cycles to know again which rows are complete. A pair exactly 16
ahead in that time waits, with ``desp_ready`` low, until the completeness of its row is known, and
is then held or dropped. A pair classified in the cycle of a start or stop of its code is never
held, and counts as an overrun of the old run.

Pairs that wait behind a held pair, CPICH pairs included, are classified against the state at the
time the hold ends, so a CPICH pair may count in the slot after the one in which it was accepted. A
waiting pair whose code is started, or whose finger is enabled, before it is classified belongs to
the old run or to the finger before its join. It is discarded and counted in ``DISCARD_COUNT``.

Pair numbers and read pointers are 10-bit counters compared modulo 1024, with the difference
taken as a signed 10-bit number. The retirement at a lead of 480 keeps every enabled finger's
lead below 512, so no pair number is seen as late because of a lag, however long a finger stays
silent.

Release and combining
~~~~~~~~~~~~~~~~~~~~~

A row of a running code is complete when at least one finger is enabled and every enabled finger's
pair number for that code is above the row's pair number. With no finger enabled nothing is read.
Complete rows are read in pair order within a code and round-robin between codes, one row every
four cycles or more (every two or more without diversity). The read advances the code's read
pointer and frees the row in every finger's buffer. A row is combined from the fingers that wrote
it and are still enabled when it is read. A disabled finger leaves the release check immediately,
and no row is granted in the cycle the disable reaches the ``clk`` side or in the next.

From a disable of any finger, or a retirement from the code, until the code is started again, a
complete row at the read pointer that no enabled finger wrote is skipped. The skip advances the
read pointer in place of a read, produces no pair on the east port and needs no output credit. It
is counted in ``SKIP_COUNT[c]``. Skips of the HS-PDSCH codes need no read spacing, and a code is
skipped at most every other cycle. DPCH skips keep the read spacing. A skipped row counts towards
``HS_PAIRS`` and ``DPCH_PAIRS`` as a read row does, its pilot mark moves the pilot field as a read
pilot pair's does, and it adds nothing to the field's sum Z. A row that no finger wrote counts as
a data row. Without a disable or retirement a row that no enabled finger wrote, which only a join
above the read pointer of a code with no other finger leaves, is read and delivered as zeros.

When a pair is 480 or more ahead of its code's read pointer, every enabled finger that has not
passed the code's current row is retired from the code. The retirement takes effect at the end of
the first cycle after the far pair's lookup in which the code's flags are not being refreshed,
which is one to five cycles after the lookup, and two or more when a read of the code was granted
in the cycle of the lookup. The fingers that have not passed the current row with the pairs looked
up before that cycle are retired, and a pair looked up in that cycle or earlier is classified as
usual, so it can still be written. A retired finger leaves the code's release
check, its pairs for the code are discarded, and the code skips as after a disable. The retirement
ends when software disables the finger and enables it again, which loads its ``FINGER_JOIN`` number,
or when the code is started. After a disable or a retirement ``desp_ready`` is low for at most 8,600
cycles with ``comb_ready`` high (see the specification, Release and drop rules).

The 16 rows of a code cover a skew of 512 chips at spreading factor 16. A pair that arrives for
the code's current row while that row is complete but still waits for its read is held rather than
dropped, so every skew up to 512 chips is served without drops, whatever the order of the reads.
At exactly 512 chips the leading finger's pair and the lagging finger's pair for the same row fall
due together, and the row is complete only if the lagging pair is accepted first, so the
despreader must offer that pair first.
The DPCH, at spreading factor 32 or more, has a window of 1,024 chips or more.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A combined pair is offered on the east port at most 16 cycles after the edge that accepted the last
finger pair of its row, when no other row is waiting for the release and ``comb_ready`` is high.
While a pair is held, the row that it waits for is such a row, so the limit does not apply to
pairs accepted during a hold.
With F enabled fingers sending round-robin at one pair per cycle the block accepts
min(1, F/4) pairs per cycle in STTD and closed-loop mode 1, and min(1, F/2) without diversity.

Demapper port
-------------

Combined pairs leave in the order their rows were read. ``comb_valid`` is low during ``clk``
reset. ``comb_ready`` may stay low for any time. The output queue holds ten pairs, and a row is
read only when the queue has room for it and for every row already in flight. While the queue is
full ``desp_ready`` is low.

Arithmetic
----------

Complex values are written x = xI + j xQ. Every sum and product below is exact (no rounding) unless
it names a shift. ``>>>`` is an arithmetic right shift (rounding toward minus infinity).
sat12(x) clips each component to the range -2048 to 2047.

Channel estimator
~~~~~~~~~~~~~~~~~

The CPICH symbol is A = 1 + j on antenna 1. On antenna 2 a pair with pattern phase 0 (code 17)
carries (A, -A), and one with phase 1 (code 18) carries (-A, A) (TS 25.211 section 5.3.3.1).
Let sigma be +1 for phase 0 and -1 for phase 1. For every CPICH pair (r0, r1) of an enabled finger

* e1 = (r0 + r1)(1 - j)
* e2 = sigma (r0 - r1)(1 - j)

so that the two antennas are separated in each pair and unequal numbers of pairs of the two
phases in a slot cause no leakage. Each finger accumulates S1 = sum of e1, S2 = sum of e2 and a
pair count n (saturating at 15) between slot strobes.

At every slot strobe, for each enabled finger with n of 1 or more, the slot means are

* m = (S x R[n] + 2048) >>> 12, for each component of S1 and S2,

with R[n] = round(4096 / n) = 4096, 2048, 1365, 1024, 819, 683, 585, 512, 455, 410, 372, 341,
315, 293, 273 for n = 1 to 15. S1 and S2 stop with n, so m is the mean of the first 15 CPICH
pairs of the slot. The filtered estimates h1 and h2 (12-bit signed I and Q) are updated as

* h = sat12(h + ((m - h) >>> FILTER_SHIFT)).

The sums and the count then restart from zero. A finger with n = 0 keeps its estimates. Estimates
are zero after ``clk`` reset. When a finger is enabled its estimates are zero and its sums and
count restart. The update of all fingers is complete within 40 cycles of the strobe. A pair
entering its lane during that time uses either the old or the new estimates of its finger, and
uses one set for both of its symbols.

Lane products
~~~~~~~~~~~~~

For each finger f that contributes to a row, with the row's pair (r0, r1) and the finger's
estimates (h1, h2), conj() the complex conjugate:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - ``DIV_MODE``
     - A0, A1
     - B0
     - B1
   * - 0, no diversity
     - conj(h1) r0, conj(h1) r1
     - 0
     - 0
   * - 1, STTD
     - conj(h1) r0, conj(h1) r1
     - h2 conj(r1)
     - -h2 conj(r0)
   * - 2, closed-loop mode 1
     - conj(h1) r0, conj(h1) r1
     - conj(h2) r0
     - conj(h2) r1

The sums over the contributing fingers are written SA0, SA1, SB0 and SB1. ``DIV_MODE`` 3 acts as 0.

Combined symbols
~~~~~~~~~~~~~~~~

For k = 0 and 1:

* no diversity: y_k = SA_k
* STTD (TS 25.211 section 5.3.1.1.1): y_k = SA_k + SB_k
* closed-loop mode 1: y_k = W1(SA_k) + (conj(w2n) SB_k >>> 1), with W1(x) = (181 x) >>> 8 for each
  component, the 1/sqrt(2) antenna-1 weight, and w2n = (1 - 2 wI) + j (1 - 2 wQ) the antenna-2 weight
  times two for the weight index {wI, wQ} that applies to the pair (see `Weights`_).

The output symbol is s_k = sat12((y_k + 2^(OUT_SHIFT-1)) >>> OUT_SHIFT), or sat12(y_k) when
``OUT_SHIFT`` is 0.

Weights
~~~~~~~

The antenna-2 weight is w2 = w2n / 2, one of (1+j)/2, (1-j)/2, (-1+j)/2 and (-1-j)/2, named by
a two-bit index {wI, wQ} (index 0 is (1+j)/2, 1 is (1-j)/2, 2 is (-1+j)/2, 3 is (-1-j)/2,
TS 25.214 section 7.2).

Feedback bit. In closed-loop mode 1, once the slot number is loaded (see `Slots`_), each slot
strobe starts a decision for the slot that it opens, using the estimates updated at that strobe:

* X = sum over enabled fingers of conj(h1) h2
* even slot number: ``fbi_bit`` = 1 when Re X < 0, else 0 (phase 0 or pi)
* odd slot number: ``fbi_bit`` = 1 when Im X > 0, else 0 (phase pi/2 or -pi/2)

The strobe that loads the slot number starts the first decision. ``fbi_valid`` pulses once, at
most 64 cycles after the strobe. The requested weight index takes wI from the latest even-slot
bit and wQ from the latest odd-slot bit. Both are 0 after ``clk`` reset. Without closed-loop
mode, and before the slot number is loaded, ``fbi_valid`` stays low.

Verification. The DPCH pilot field of each slot carries on antenna 2 the symbols that
``PILOT2`` gives for the slot's number. For pilot pair number p of the field (p from 0) and its
symbols k = 2p and 2p + 1, the pattern symbol is q_k = (1 - 2 b) + j (1 - 2 c), with b bit 2k and
c bit 2k + 1 of the slot's ``PILOT2`` entry. Over the pilot pairs of the field the block forms

* Z = sum of conj(q_k) SB_k

from the closed-loop sums of each pilot pair. After the last pilot pair of the field (the
``PILOT_PAIRS``-th, or the last before a DPCH data pair) the verified index becomes
{Re Z < 0, Im Z < 0}, and a pilot pair after the ``PILOT_PAIRS``-th opens a new field. A field
is verified only when ``DIV_MODE`` is closed-loop mode 1 and the slot number is loaded on the
``clk`` side from the sixth cycle after its first pilot pair enters its lane until its decision.
The decision falls eight cycles after the last pilot pair enters its lane, or four cycles after
the data pair that ends a shorter field. A field during which ``DIV_MODE`` leaves closed-loop
mode 1 or a ``SLOT_LOAD`` arrives before then, or which begins before the slot number is loaded,
decides nothing, and the verified index stays as it was. A pilot pair that took another mode at
its grant adds nothing to Z, and a field whose first pilot pair, or the pair that ends it, took
another mode decides nothing. Z assumes that the patterns of the two antennas are orthogonal over the field
(TS 25.211 section 5.3.2), and the decision uses no prior probability of a feedback error.
The verified index equals the requested index after ``clk`` reset, and from the arrival at the
``clk`` side of a ``SLOT_LOAD`` command or of a ``CODE_START`` for the DPCH (code 15), until a
field concludes after it. Such an arrival abandons a field under way. The first DPCH pair after a
start has the same effect as the start.

Which weight a pair uses. A DPCH pair, data or pilot, uses the verified index in effect when it is
combined, which is the one decided from the last complete pilot field before it. A decision
applies to every pair read after the last pilot pair of its field. An HS-PDSCH pair uses the
verified index that its code took when the first pair of the pair's HS-PDSCH slot was combined.
Each code counts ``HS_PAIRS`` pairs to a slot from its start, so the weight of an HS-PDSCH code
changes only at its slot border, as the base station changes it. Software starts HS-PDSCH codes
at an HS-PDSCH slot border, all with one ``CODE_START`` write, because ``FINGER_JOIN.HS`` serves
every HS-PDSCH code and so assumes one pair count for all of them.

Slots
~~~~~

The slot counter runs from 0 to 14 and advances at every ``slot_strobe``. After ``clk`` reset its
number is unknown. Software writes ``SLOT_LOAD`` with the number of the slot that the next strobe
opens, and ``STATUS.SLOT_LOADED`` is set at that strobe. Feedback decisions and verification are held
off until then. The frame counter advances when the slot counter wraps from 14 to 0.

The DPCH slot of a combined DPCH pair is counted from the DPCH's start: pair 0 is the first pair of
slot ``DPCH_START_SLOT``, and every ``DPCH_PAIRS`` pairs open the next slot (modulo 15). This slot
number selects the ``PILOT2`` entry.

Codes
~~~~~

A code runs from a ``CODE_START`` command until a ``CODE_STOP`` command or a ``clk`` reset. Start
clears the code's read pointer, every finger's pair number for the code and the code's stored
rows, so the next pair of every enabled finger counts as the code's pair 0. Starting a running
code restarts it. A start or stop discards the code's unread rows, and rows read before the
command arrives are still delivered. Pairs of a stopped code are discarded.

A finger that is enabled while a code runs joins it at an absolute pair number: its pair number is
set to ``FINGER_JOIN.HS`` for codes 0 to 14 and to ``FINGER_JOIN.DPCH`` for code 15, so its next
pair of the code must be that pair of the code, counted from the code's start. Rows below that pair
number are combined without the finger. A join number must lie less than 480 pairs behind the code's
other enabled fingers, because only then does the retirement keep every lead below 512. A finger
enabled together with a start, or while the code is stopped, starts at pair 0.

When every finger delivers the code at the same delay, software times the start so that it
reaches the ``clk`` side after the fingers' last pair before the code's pair 0 and before that
pair 0. When the fingers deliver the code at different delays, as after a ``clk`` reset in
mid-traffic, no such moment exists, and the fingers are aligned by a join. Only the finger whose
pair 0 comes last is enabled at the start, which reaches the ``clk`` side between that finger's
last pair before pair 0 and its pair 0. Every other finger is disabled before its own pair 0 and
is enabled after the start with ``FINGER_JOIN`` set to its next pair number of the new run.

Registers
---------

All registers are 32 bits wide at word addresses. Only word transfers (``ahb_size`` = 2) are
supported. Another size gets a two-cycle ERROR response and has no effect. Reads of unused
addresses return zero, and writes to them or to read-only registers are ignored. Every transfer
completes without wait states. Bits not listed read as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 16 48

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5241_01NN
     - NN is ``NUM_FINGERS`` in binary (0x0A for ten)
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [1:0] ``DIV_MODE`` (0 none, 1 STTD, 2 closed-loop mode 1, 3 as 0), [7:4] ``OUT_SHIFT``, [9:8] ``FILTER_SHIFT``
   * - 0x008
     - ``FINGER_EN``
     - RW
     - 0
     - [NUM_FINGERS-1:0] one enable per finger
   * - 0x00C
     - ``CODE_START``
     - WO
     -
     - [15:0] start (or restart) the codes whose bits are 1
   * - 0x010
     - ``CODE_STOP``
     - WO
     -
     - [15:0] stop the codes whose bits are 1
   * - 0x014
     - ``SLOT_LOAD``
     - WO
     -
     - [3:0] number (0 to 14) of the slot that the next ``slot_strobe`` opens
   * - 0x018
     - ``HS_CFG``
     - RW
     - 80
     - [6:0] ``HS_PAIRS``, pairs per HS-PDSCH slot (80 at spreading factor 16)
   * - 0x01C
     - ``DPCH_CFG``
     - RW
     - 0x100A
     - [6:0] ``DPCH_PAIRS`` pairs per DPCH slot (1280 / SF), [11:8] ``DPCH_START_SLOT``, [13:12] ``PILOT_PAIRS`` minus 1
   * - 0x040 + 4f
     - ``FINGER_JOIN[f]``
     - RW
     - 0
     - [9:0] ``HS``, [25:16] ``DPCH``: the finger's first pair number when it joins a running code
   * - 0x080 + 4s
     - ``PILOT2[s]``
     - RW
     - 0
     - [15:0] antenna-2 pilot symbols of DPCH slot s (0 to 14): symbol k has its I bit at 2k and its Q bit at 2k+1
   * - 0x100
     - ``STATUS``
     - RO
     - 0
     - [15:0] ``CODE_RUN``, [16] ``SETTINGS_LOADED``, [17] ``SLOT_LOADED``, [19:18] requested weight index, [21:20] verified weight index, [22] last ``fbi_bit``, [27:24] slot number
   * - 0x104
     - ``DROP_COUNT``
     - RO
     - 0
     - [15:0] overrun drops, wrapping
   * - 0x108
     - ``INVALID_COUNT``
     - RO
     - 0
     - [15:0] pairs with an invalid code or finger tag, wrapping
   * - 0x10C
     - ``DISCARD_COUNT``
     - RO
     - 0
     - [15:0] pairs discarded for a disabled finger, a stopped code or lateness, wrapping
   * - 0x110
     - ``FRAME``
     - RO
     - 0
     - [7:0] frame counter, wrapping
   * - 0x140 + 4c
     - ``SKIP_COUNT[c]``
     - RO
     - 0
     - [11:0] rows of code c (0 to 15) skipped after a disable or a retirement, wrapping

``FINGER_JOIN`` has ``NUM_FINGERS`` entries. ``SKIP_COUNT`` is 12 bits wide, which holds the skips
of one disable or retirement of a code (at most 486) with room to spare, and bits 31:12 read as
zero. ``CODE_START``, ``CODE_STOP`` and ``SLOT_LOAD`` read as zero. Their writes are commands that
are carried out once.

Settings and status transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``hclk`` domain. The ``clk`` side holds its own copy, which is refreshed
by a continuous four-phase request and acknowledge transfer of a held word, one every few
``hclk`` cycles. A register write therefore takes effect in the ``clk`` domain within 20 ``hclk``
cycles. Commands travel in exactly one transfer. A command written while a transfer is in flight
goes with the next. The status registers are a snapshot that the ``clk`` side returns in the same
way, so a counter is never read torn, and a read returns a value at most 20 ``hclk`` cycles old.

The held words (the settings and commands on the ``hclk`` side, the status on the ``clk`` side)
have no reset. A transfer under way when the sending side's reset is asserted (``hresetn`` for
settings and commands, ``rst_n`` for status) completes with the word that it carries or not at
all. After a reset of its own domain each side keeps its end of both handshakes in the state that
makes the other side wait until a settling count has run, 7 ``hclk`` cycles on the ``hclk`` side
and 15 ``clk`` cycles on the ``clk`` side, and answers at the next edge. A request or acknowledge
from before the reset dies out in that time.

A two-flop synchroniser passes a change within three cycles of its clock, and the receiving side
answers at the next edge. Each of the four steps of a transfer therefore takes at most four cycles
of the clock that receives it, and one transfer takes at most 8 ``hclk`` and 8 ``clk`` cycles
(158 ns at 80 MHz). A write waits at most one transfer for the next snapshot and one step more for
the ``clk`` copy, 8 ``hclk`` and 12 ``clk`` cycles (187 ns, 15 ``hclk`` cycles). A status value is
at most 12 ``hclk`` and 8 ``clk`` cycles old when it is read (208 ns, 17 ``hclk`` cycles).

After ``rst_n`` is released, the ``clk`` side answers within 19 ``clk`` cycles, up to 3 in the
reset synchroniser and 16 for the settling count and the answering edge. The first settings
transfer then takes one step to ``hclk`` and one back, 4 ``hclk`` and 4 ``clk`` cycles, and sets
``SETTINGS_LOADED``. The next status snapshot follows within one transfer and reaches ``hclk`` one
step later. ``STATUS`` therefore shows the new ``SETTINGS_LOADED`` at most 31 ``clk`` and 16
``hclk`` cycles after the release, 424 ns or 34 ``hclk`` cycles.

These figures hold for ``hclk`` from 40 to 80 MHz, and in ``hclk`` cycles they are smaller at the
lower rates. The block is timed at 80 MHz. The lower limit comes from the settling count of the
``clk`` side. After ``rst_n`` is asserted, the ``hclk`` side's answer to the last request ends
within 4 ``hclk`` cycles and reaches the ``clk`` side within 3 ``clk`` cycles more. It must have
done so before the ``clk`` side leaves its waiting state, at least 17 ``clk`` cycles after the
assertion (one in the reset synchroniser, then the settling count and the answering edge). Four
``hclk`` and three ``clk`` cycles fit in 17 ``clk`` cycles for an ``hclk`` period of up to 3.5
``clk`` periods (25.3 ns, 39.5 MHz). The ``hclk`` side leaves its waiting state 8 ``hclk`` cycles
after ``hresetn`` is released, which outlasts the answer of the ``clk`` side, 4 ``clk`` and 3
``hclk`` cycles after the assertion, at every rate up to 80 MHz.

Requests meeting on one resource
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - write and read of one row in one cycle
     - cannot occur: a row is written only after the read that frees it, and read two edges after its last write
   * - two codes complete in the same cycle
     - both are read, in round-robin order, the later one at least four cycles after the earlier (two without diversity)
   * - a drop and a read of the same row
     - the dropped pair is not written; the row read keeps its earlier pair, and the dropping finger's row is combined without it when its turn comes
   * - finger disable and a read of a row it wrote
     - a row read at or after the cycle the disable reaches the ``clk`` side excludes the finger; rows read before include it
   * - finger disable and a grant
     - no grant in the cycle the disable reaches the ``clk`` side or in the next, so a row that only the disabled finger wrote is skipped, never read as zeros
   * - skip and a write to the skipped row
     - cannot occur: every enabled finger has passed a complete row, and a write command in flight to it counts as written
   * - skip and a pair held for the skipped row
     - the skip frees the row like a read, and the held pair is written in the next cycle
   * - retiring pair and a start or stop of its code
     - no retirement; the pair counts as an overrun of the old run
   * - pair 480 or more ahead and a read of its code granted in the cycle of its lookup
     - the read goes first, and the fingers that have not passed the row after it are retired
   * - retirements of several codes in one cycle
     - all take effect
   * - AHB write and a settings transfer
     - the write lands in the register at once; the ``clk`` copy takes it with the next transfer, never with half a word
   * - ``CTRL`` change and pairs being combined
     - a pair takes ``DIV_MODE`` in the cycle its row is granted for reading, which also sets the spacing to the next read, and each symbol takes ``OUT_SHIFT`` when it is rounded and is shifted by that same value, so the two symbols of one pair may use different values
   * - ``CTRL`` or ``FINGER_EN`` change reaching the ``clk`` side during an estimate update (up to 40 cycles after a strobe) or a feedback decision (up to 64 cycles)
     - the update and the decision of that strobe may use the old value for some fingers and the new one for others
   * - start command and pairs of that code in the write pipeline
     - pairs accepted before the start takes effect count for the old run and are discarded by it; pairs accepted after count from pair 0
   * - ``CODE_START`` and ``CODE_STOP`` of one code in one transfer
     - stop wins
   * - ``slot_strobe`` in the cycle ``SLOT_LOAD`` arrives
     - the loaded number applies to the next strobe after the command, not to this one

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register clears: codes stop, buffers, estimates, weights, the slot number and the output queue are lost, and ``desp_ready`` and ``comb_valid`` are low. After release the ``clk`` side loads the settings from the registers with the first transfer (commands in that transfer are discarded), then raises ``desp_ready``. Codes stay stopped, and their pairs are discarded, until software starts them again. In mid-traffic the fingers then deliver a code at different delays, and the start aligns them with a join (see `Codes`_). The slot number must be loaded again. The registers keep their values. While ``rst_n`` is low the status registers hold the last snapshot. The first status transfer after release shows ``CODE_RUN`` = 0, ``SETTINGS_LOADED`` = 0 and ``SLOT_LOADED`` = 0, and ``SETTINGS_LOADED`` reads the new load at most 34 ``hclk`` cycles after ``rst_n`` is released (see `Settings and status transfer`_). Commands written before the first settings transfer after release are discarded, so software writes commands only once ``SETTINGS_LOADED`` reads the new load.
   * - ``hresetn`` alone
     - Every register returns to its reset value and AHB transfers are ignored until release. The first transfer after release is accepted. The ``clk`` side keeps running. A settings transfer under way when ``hresetn`` is asserted may still bring it the settings and commands written before the reset, and commands that had not left with a transfer are lost. The ``clk`` side takes the reset values with the next transfer, so with ``FINGER_EN`` at zero every pair is discarded until software programs the block again. Codes keep their run state.
   * - both
     - as both rows above
