=====================
Vireo-RPU interface
=====================

Vireo-RPU talks to the lidar data hub through three streams on its south edge.
The sample stream brings one signal and one reference sample a cycle, the
packet stream brings configuration writes and readback requests from the
sequencer, and the report stream returns targets, sweep status and readback
responses. This page gives what you see at the ports and registers. The
processing behind them is given in the Vireo-RPU specification.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 8 16 48

   * - Port
     - Direction
     - Width
     - Edge
     - Budget
   * - ``clk``
     - in
     - 1
     - south, middle
     - clock, 6.944 ns (144 MHz grade) or 8.333 ns (120 MHz grade) in
       ``func``, 40 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - south, middle
     - asynchronous, active low, synchronized inside
   * - ``sample_data``
     - in
     - 24
     - south
     - input 3.3 ns (``func``)
   * - ``sample_valid``
     - in
     - 1
     - south
     - input 3.3 ns (``func``)
   * - ``sample_sweep``
     - in
     - 1
     - south
     - input 3.3 ns (``func``)
   * - ``packet_data``
     - in
     - 32
     - south
     - input 4.2 ns (``func``)
   * - ``packet_valid``
     - in
     - 1
     - south
     - input 4.2 ns (``func``)
   * - ``packet_ready``
     - out
     - 1
     - south
     - output 4.2 ns (``func``)
   * - ``report_data``
     - out
     - 64
     - south
     - output 3.8 ns (``func``)
   * - ``report_valid``
     - out
     - 1
     - south
     - output 3.8 ns (``func``)
   * - ``report_ready``
     - in
     - 1
     - south
     - input 3.8 ns (``func``)
   * - ``scan_mode``
     - in
     - 1
     - west
     - static, high in scan shift and capture, low in operation
   * - ``scan_en``
     - in
     - 1
     - west
     - input 10 ns (``shift``)
   * - ``scan_in``
     - in
     - 8
     - west
     - input 10 ns (``shift``)
   * - ``scan_out``
     - out
     - 8
     - west
     - output 10 ns (``shift``)

Budgets count from the mean clock arrival at the registers, with a minimum
delay of 0 ns on every port. Every port is driven by ``sg13g2_buf_4`` and
every output drives 20 fF. Every port of the three streams is registered at
the port, except ``report_ready``, which selects the next word of the report
output register directly. The order of the pins along the edges is given in
the Vireo-RPU integration notes.

The block comes in two speed grades from one layout, 144 MHz and 120 MHz.
The budgets above belong to the hub and the sequencer and are the same in
nanoseconds in both grades. What is left inside the block is the period less
the budget less the 0.25 ns setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 16 22 22

   * - Ports
     - Budget
     - Inside at 8.333 ns
     - Inside at 6.944 ns
   * - ``sample_data``, ``sample_valid``, ``sample_sweep``
     - 3.3 ns
     - 4.78 ns
     - 3.39 ns
   * - ``packet_data``, ``packet_valid``, ``packet_ready``
     - 4.2 ns
     - 3.88 ns
     - 2.49 ns
   * - ``report_data``, ``report_valid``, ``report_ready``
     - 3.8 ns
     - 4.28 ns
     - 2.89 ns

That share must also cover the setup of the capturing flop or the clock to
output of the launching one, and the derate. The logic and wire that remain
are given in the Vireo-RPU specification, section Timing budget per stage.

Every handshake, latency and reset length on this page is counted in cycles
of ``clk`` and is the same in both grades. Nothing changes at the ports,
cycle for cycle, from one grade to the other. Against release 1.3 only
``STATUS`` bit 2 is new.

Sample stream
=============

The hub drives a sample in every cycle that it has one. A sample counts only
when ``sample_valid`` is high, and ``sample_sweep`` counts only together with
it. The stream has no back-pressure.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal
     - Meaning
   * - ``sample_data[11:0]``
     - Signal sample, 12-bit two's complement
   * - ``sample_data[23:12]``
     - Reference-interferometer sample, 12-bit two's complement
   * - ``sample_valid``
     - The sample is valid in this cycle
   * - ``sample_sweep``
     - Sweep marker, high with the first sample of each sweep period (the
       start of a forward half sweep)

A sweep period is 2,400 valid samples, a forward half of 1,200 followed by a
reverse half of 1,200. With one sample a cycle, each grade takes one sweep
rate, the 60 kHz sweep at 144 MHz and the 50 kHz sweep at 120 MHz. The
144 MHz grade does not take the 50 kHz sweep, whose period would need more
words than the warp table holds (Vireo-RPU specification, section Record
length). Gaps in ``sample_valid`` are allowed anywhere.

Packet stream
=============

Packet handshake
----------------

A word is transferred at each rising edge of ``clk`` at which both
``packet_valid`` and ``packet_ready`` are high. Once you raise
``packet_valid``, keep the word and ``packet_valid`` until it is transferred.
``packet_ready`` is registered. Behind the port register a two-entry skid
buffer holds the words. ``packet_ready`` is high in a cycle only if the port
register and the buffer together hold at most one word after the edge that
starts the cycle. For this count a word is taken as transferred at every edge
at which ``packet_ready`` was high, even with ``packet_valid`` low. While the
decoder stalls, the block therefore takes two words and then holds
``packet_ready`` low, and with one word left in the buffer and none offered,
``packet_ready`` is high in every second cycle. No transferred word is lost,
except at a reset as given below.

Packet format
-------------

Every packet begins with a header word.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 31:30
     - Opcode. 00 no-op, 01 write, 10 read, 11 illegal
   * - 29:16
     - Start word address (14 bits)
   * - 15:0
     - Count ``n``

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Opcode
     - Packet
   * - 00
     - One word, ignored.
   * - 01
     - Header followed by ``n`` data words. Data word ``i`` is written to
       address ``address + i``.
   * - 10
     - Header only. The block returns ``n`` readback responses for
       addresses ``address + i``, in order.
   * - 11
     - One word, ignored and counted in ``FRAMING_ERROR_COUNT``.

A write or read with ``n = 0`` is a one-word packet that does nothing.
Addresses wrap modulo 2**14. For example, the packet 0x50000001, 0x00000001
writes 1 to ``CONTROL`` and sets the run bit.

Readback timing
---------------

The decoder serves one read word at a time, and packet words take effect in
the order they arrive. With ``report_ready`` high, a read of registers
returns one word every 2 cycles, and a read of a table one word every 5
cycles plus any cycles in which the table waits for the datapath. An
unmapped address reads like a register, one word every 2 cycles. The
decoder takes no further packet word until the last response of a read has
passed to the report unit, so the packets behind a read wait in the skid
buffer and ``packet_ready`` falls. While the report output register holds a
word that has not been transferred, a response waits in the report unit's
holding register, and the next read word waits with it. An empty output
register takes the response without ``report_ready``.

Framing
-------

After reset the decoder expects a header, and it frames every later packet
by the count in its header. The stream has no start marker, so a packet cut
by a reset of the block is not resumed. Its remaining words, if you send
them, are read as headers after the reset. The sequencer must therefore
restart its packet stream with a new packet after every block reset.

Register map
============

Addresses are word addresses. Unused bits of a register read as 0 and are
ignored on write. A read of an unmapped address returns 0, and a write to an
unmapped or read-only address is ignored. The map is given for 256 points
(``vireo_rpu``). There the window and spectrum ranges hold 128 and 256 words,
so the upper half of each 512-point range is unmapped, and a read of 0x0500
returns 0 rather than any bin. The 512-point derivative uses both ranges in
full, as Sizes gives. The tables in SRAM keep their contents through a reset
and are unknown after power-up.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 14 16

   * - Address
     - Name
     - Bits
     - Reset
     - Access
   * - 0x0000 to 0x01FF
     - ``WARP``
     - [31:0] signed increment. Words 0 to 479 are used.
     - kept
     - R/W
   * - 0x0200 to 0x027F
     - ``WINDOW``
     - [15:0] unsigned coefficient, 128 words
     - kept
     - R/W
   * - 0x0280 to 0x02FF
     - unmapped
     - reads 0, writes ignored
     -
     -
   * - 0x0400 to 0x04FF
     - ``SPECTRUM``
     - [27:0] power, at address 0x400 + 128*bank + bin (bin 0 to 127)
     - kept
     - R
   * - 0x0500 to 0x05FF
     - unmapped
     - reads 0, writes ignored
     -
     -
   * - 0x1000
     - ``CONTROL``
     - [0] run
     - 0
     - R/W
   * - 0x1001
     - ``LOOP``
     - [3:0] kp_shift, [7:4] ki_shift
     - 0xC6
     - R/W
   * - 0x1002
     - ``THRESHOLD``
     - [27:0] peak threshold
     - 0x0010000
     - R/W
   * - 0x1003
     - ``PAIR_WINDOW``
     - [15:0] pairing window in 1/64 bin
     - 0x0200
     - R/W
   * - 0x1004
     - ``STATUS``
     - [0] running, [1] report queue full, [2] read bank
     - 0x4
     - R
   * - 0x1005
     - ``SWEEP``
     - [15:0] number of the current or last sweep
     - 0
     - R
   * - 0x1006
     - ``REF_PHASE``
     - [11:0] reference fringe phase at the start of the forward half
       sweep, 2*pi/4096
     - 0
     - R/W
   * - 0x1008
     - ``CLAMP_LOW_COUNT``
     - [15:0] samples with the step clamped at 0
     - 0
     - R, write clears
   * - 0x1009
     - ``CLAMP_HIGH_COUNT``
     - [15:0] samples with the step clamped at 2**24 - 1
     - 0
     - R, write clears
   * - 0x100A
     - ``DROP_EXCESS_COUNT``
     - [15:0] crossings dropped at record position 256 or more
     - 0
     - R, write clears
   * - 0x100B
     - ``DROP_QUEUE_COUNT``
     - [15:0] points dropped at a full point queue
     - 0
     - R, write clears
   * - 0x100C
     - ``FILL_COUNT``
     - [15:0] zero points filled
     - 0
     - R, write clears
   * - 0x100D
     - ``INVALID_COUNT``
     - [15:0] records flagged invalid
     - 0
     - R, write clears
   * - 0x100E
     - ``REPORT_LOSS_COUNT``
     - [15:0] report groups dropped
     - 0
     - R, write clears
   * - 0x100F
     - ``FRAMING_ERROR_COUNT``
     - [15:0] illegal headers
     - 0
     - R, write clears

The counters saturate at 65,535. A write of any value to a counter clears
it. ``STATUS.running`` is 1 from the start sample to the stop sample.
``SWEEP`` reads 0 until the first sweep starts.

``STATUS.read_bank`` is the ``SPECTRUM`` bank that the power unit is not
writing. Once a spectrum has been handed to the peak finder since the last
reset, it is the bank of the last spectrum handed, and a ``SPECTRUM`` read of
that bank returns the power of that record until the writer returns to the
bank. That happens when the next record is handed, and ``read_bank`` changes
at the same time. At 512 points a read of the whole bank lasts longer than
that, as Spectrum reads while running gives. The bit reads 1 from reset and
has no meaning until a spectrum has been handed. The first status word after
a start shows that one has. A start leaves the bit as it is. A record that
completes one to three cycles before the start pulse has swapped the banks
but is never handed, so until the first record of the new run is handed the
bit can show the bank of a record that was not reported.

Set the tables, ``LOOP``, ``THRESHOLD``, ``PAIR_WINDOW`` and ``REF_PHASE``
before you set ``run``. The use of ``REF_PHASE`` is given in the Vireo-RPU
specification, section Phase detector. The datapath starts at the first sweep marker after ``run`` is set
that finds a free record entry, as the Vireo-RPU specification states under
Pending records, and stops at the first half-sweep boundary after ``run`` is
cleared.

Sizes
=====

The derivative ``vireo_rpu_p512`` has the ports, streams, word formats and
registers of this page at 512 points a record. What you see differently at
its ports and registers is listed here.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - ``vireo_rpu`` (256 points)
     - ``vireo_rpu_p512`` (512 points)
   * - ``WINDOW``
     - 0x0200 to 0x027F, 128 words, 0x0280 to 0x02FF unmapped
     - 0x0200 to 0x02FF, 256 words
   * - ``SPECTRUM``
     - 0x0400 to 0x04FF, 0x400 + 128*bank + bin (bin 0 to 127), 0x0500 to
       0x05FF unmapped
     - 0x0400 to 0x05FF, 0x400 + 256*bank + bin (bin 0 to 255)
   * - ``CLAMP_HIGH_COUNT``
     - step clamped at 2**24 - 1
     - step clamped at 2**23 - 1
   * - ``DROP_EXCESS_COUNT``, drop flag
     - crossing at record position 256 or more
     - crossing at record position 512 or more
   * - Range and Doppler (1/128 bin)
     - up to 16,192, and -8,064 to 8,064
     - up to 32,576, and -16,256 to 16,256
   * - A half sweep that drops points of the next record at the full point
       queue (resonant sweep)
     - none
     - 234 points or fewer
   * - A whole ``SPECTRUM`` bank read while the datapath runs
     - returns the handed record in every bin
     - see Spectrum reads while running

A half sweep of 234 points or fewer (after an early marker, a lost reference
or a stop) makes more than 64 points of the next half sweep wait behind its
fill at 512 points. The points that find the queue full are dropped and
counted in ``DROP_QUEUE_COUNT``, and the next record is flagged invalid,
counted once in ``INVALID_COUNT`` and gives no target. The Vireo-RPU
specification derives the limit (The 512-point derivative, Point queue
depth).

The RTL also takes ``POINTS_LOG2`` = 10 (1,024 points), which is not built as
a block. There ``WINDOW`` is 0x0200 to 0x03FF (512 words), ``SPECTRUM`` is
0x400 + 512*bank + bin (0x0400 to 0x07FF), the step clamps at 2**22 - 1, a
crossing at record position 1,024 or more is dropped, and the FFT's pipeline
depth P is 24.

Spectrum reads while running
----------------------------

A ``SPECTRUM`` word returns the power written to it last before the word is
read. When record r is handed to the peak finder (``STATUS.read_bank``
changes), its bank keeps record r until record r + 2 writes it again. Record
r + 2 writes bin k in the enabled FFT step N + 1 + p after the completion of
record r, where N is the record length and p the bin's output position, and
the power reaches the memory three cycles after that step.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Length
     - Output position p of bin k
     - Step of the rewrite after the completion of record r
   * - 256 points
     - bitreverse8(k)
     - 257 + p
   * - 512 points
     - 2*bitreverse8(k)
     - 513 + 2*bitreverse8(k)

A read of bin k made before that write returns record r's power, and one made
after it returns record r + 2's. A read in the cycle of the write returns
undefined data. The steps follow the resampled points, about 1,200 cycles
for the 513 steps to bin 0 at the sweep's nominal rate.

At 256 points a read of the whole bank requested at the hand-over ends about
770 cycles later, before record r + 2 writes bin 0, so every bin returns
record r. At 512 points the same read takes at least 1,280 cycles after the
peak finder's 256 bin reads, and it is still under way while record r + 2
rewrites the bank. With the resonant sweep at 1,200 cycles a record and
``report_ready`` high, a read of the whole bank requested at the hand-over
returns record r in bins 0 to 191. Above them it returns record r + 2's power
in 23 to 26 of the even bins from 192 up, depending on the record's point
timing, and record r in the others. A bin with a large output position (an
odd bin) is rewritten late and keeps its record. To read a whole record at 512
points, stop the datapath first. The bank then keeps the last record handed
until the first record of the next run is handed, unless the start follows
so soon that a record completes one to three cycles before its pulse (see
``STATUS.read_bank``).

Report stream
=============

Report handshake
----------------

A word is transferred at each rising edge of ``clk`` at which both
``report_valid`` and ``report_ready`` are high. ``report_data`` and
``report_valid`` come from the report output register. It loads at every
rising edge at which ``report_ready`` is high or ``report_valid`` is low, so
an empty register takes the next word without ``report_ready``. While
``report_valid`` is high and ``report_ready`` is low, ``report_data`` and
``report_valid`` hold. You can raise ``report_ready`` before a word is
offered, or wait for ``report_valid`` first. Both keep every word, in order,
exactly once.

Word formats
------------

Bits 63:62 give the kind of word. Fields marked 0 are always 0.

.. list-table:: Target word
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 63:62
     - 01
   * - 61:58
     - 0
   * - 57:56
     - Target number in its group, 0 to 3
   * - 55:40
     - Sweep number
   * - 39:24
     - Range, unsigned, 1/128 bin
   * - 23:8
     - Doppler, signed, 1/128 bin
   * - 7:0
     - Bits 27:20 of the forward peak's power

.. list-table:: Status word
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 63:62
     - 10
   * - 61
     - Report loss. One or more groups were dropped since the previous
       status word that entered the queue.
   * - 60:58
     - 0
   * - 57:55
     - Target count, 0 to 4
   * - 54:52
     - Forward peak count, 0 to 4
   * - 51:49
     - Reverse peak count, 0 to 4
   * - 48
     - 0
   * - 47
     - Forward peak overflow. The forward record held more than four peaks,
       so at least one was not reported. 0 when no forward record is held
       for the sweep.
   * - 46
     - Reverse peak overflow, the same for the reverse record.
   * - 45:42
     - Forward record flags
   * - 41:38
     - Reverse record flags
   * - 37:32
     - 0
   * - 31:16
     - Sweep number
   * - 15:0
     - 0

.. list-table:: Readback word
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 63:62
     - 11
   * - 61:46
     - 0
   * - 45:32
     - Word address
   * - 31:0
     - Data, as given in the register map

The four record flags are, from bit 0: drop (a crossing at position 256 or
more, 512 or more in the derivative), fill (zeros were filled), clamp (a step was clamped) and invalid (a
point was dropped at a full queue, or a half-sweep boundary was ignored
because three records were waiting). If no forward record was held for the
sweep, the forward flags are 1000 (binary) and the forward count is 0. The
overflow bits are set as the Vireo-RPU specification states under Peak
overflow.

Groups
------

Every sweep with a reverse record gives one group, made of its targets in
forward order, numbered from 0, and then its status word. A group has 1 to 5 words. The
words of a group leave in that order, and groups leave in sweep order. The
groups after a start hold no record from before it, as the Vireo-RPU
specification states under Stop and restart.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - A table write or readback and the datapath's use of that table
     - The datapath always wins. The access waits for a cycle in which the
       datapath does not access that table, then happens. Meanwhile the
       decoder stalls and ``packet_ready`` falls once the skid buffer fills.
   * - A table write and the datapath's read of the same word
     - Order free. A datapath read in the same sweep may see the old or the
       new word.
   * - A ``SPECTRUM`` readback and the write of the same word by the
       datapath in the same cycle
     - Undefined data, because the macro has no collision handling. A
       readback of the bank that holds the last reported record returns its
       power until the next record completes, since that bank is not
       written in between. At 512 points a read of the whole bank outlasts
       that, as Spectrum reads while running gives.
   * - A write to ``LOOP``, ``THRESHOLD``, ``PAIR_WINDOW`` or ``REF_PHASE``
       while the datapath runs
     - The new value takes effect in the next cycle. Each computation then
       uses whichever value it sees, so results of sweeps in flight may mix
       the two. Change these registers only while the datapath is stopped.
       After a stop the last records of the run are still searched with
       ``THRESHOLD`` and paired with ``PAIR_WINDOW``, so change those two
       only 1,020 cycles or more after ``STATUS.running`` falls (1,920 at
       512 points, 3,720 at 1,024), as the Vireo-RPU specification derives
       under Stop and restart.
   * - A write to ``CONTROL`` while the datapath runs
     - Clearing ``run`` stops the datapath at the next half-sweep boundary.
       Setting it again before that boundary cancels the stop. With the
       decoder idle, a sample captured at the edge after the one that
       transfers the data word, or later, sees the new run bit.
   * - An event and a write that clears its counter
     - The write wins. The event strobes are registered once before the
       counters, so the event lost is the one that its unit signals in the
       cycle before the clearing write reaches the counter. An event
       signalled in the cycle of the write is counted after the clear, and
       the counter then reads 1.
   * - Several events in one cycle
     - Each counter counts its own event.
   * - A readback of a counter or status register that changes in the same
       cycle
     - Order free. The response holds the value before or after the change.
   * - Targets and a readback response both waiting for the output register
     - The readback response goes first. A readback response can appear
       between the words of a group. The words of each stream keep their
       own order.
   * - Report back-pressure with readback responses and targets both
       waiting
     - Readback responses are never dropped. While one waits, the decoder
       issues no further read, and the packet stream stalls. A group is
       accepted only if all its words fit in the free entries of the
       eight-word queue in the cycle in which its first word is offered,
       counted before that cycle's transfer. Otherwise the whole group is
       dropped, counted in ``REPORT_LOSS_COUNT`` and flagged in the next
       status word that is accepted. The queue never holds part of a group.
   * - A packet cut by reset
     - Words transferred at the three rising edges from the first one that
       samples ``rst_n`` low are discarded. Words that still wait in the
       skid buffer when the internal reset asserts are discarded too. The
       packet is not resumed and its remaining words are read as headers
       after the reset.
   * - A table write under way when reset asserts
     - The table word is either written whole or not at all. The memories
       are disabled one cycle before the internal reset asserts.
   * - Report words at reset
     - Words waiting in the queue, the holding register and the output
       register are cleared. ``report_valid`` falls with the internal reset.

Reset at the ports
==================

``packet_ready`` and ``report_valid`` are low while the internal reset is
asserted and for 2 cycles after it releases. They fall, and ``report_data``
clears, at the third edge at which ``rst_n`` is sampled low, through the
asynchronous clear of their port registers, and they meet the output budgets
of both grades then as at any other edge. With the synchronizer of three
flops, ``packet_ready`` is high again after the fifth rising edge at which
``rst_n`` is sampled high, so the first word after a reset can be transferred
at the sixth. The minimum reset length and the full timeline are given in
the Vireo-RPU specification, section Reset.
