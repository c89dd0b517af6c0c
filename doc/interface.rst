Granite-ATU interface
=====================

This document says what is seen at the ports and registers of ``atu_top``, fully
enough to verify the unit from. The arithmetic behind the results is in the
Granite-ATU specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Width
     - Clock
     - Side
   * - key stream
     - ``s_axis_key_tdata``, ``_tuser``, ``_tlast``, ``_tvalid``, ``_tready``
     - 1,024, 128, 1, 1, 1
     - clk
     - west
   * - value stream
     - ``s_axis_value_tdata``, ``_tuser``, ``_tlast``, ``_tvalid``, ``_tready``
     - 1,024, 128, 1, 1, 1
     - clk
     - west
   * - query stream
     - ``s_axis_query_tdata``, ``_tlast``, ``_tvalid``, ``_tready``
     - 128, 1, 1, 1
     - clk
     - east
   * - context stream
     - ``m_axis_ctx_tdata``, ``_tlast``, ``_tvalid``, ``_tready``
     - 128, 1, 1, 1
     - clk
     - east
   * - control
     - ``s_axil_aw*``, ``_w*``, ``_b*``, ``_ar*``, ``_r*`` (no PROT)
     - 12-bit address, 32-bit data
     - axil_clk
     - south
   * - clocks and resets
     - ``clk``, ``rst_n``, ``axil_clk``, ``axil_rst_n``
     - 1 each
     -
     - ``clk`` west, in the middle channel; the others south
   * - test
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - clk
     - south

A transfer takes place on a rising clock edge where both VALID and READY are
high. The unit never lowers a VALID before its transfer and never changes data
under a VALID that is waiting. Every READY output comes straight from a flop and
is low while the logic behind the port is in reset, and for at least one cycle
before that logic resets.

Query stream
~~~~~~~~~~~~

A query is 64 beats of eight BF16 elements, head-major: head ``h`` occupies
beats ``8h`` to ``8h+7``, and element ``8j+i`` of the head is in bits
``[16i+15:16i]`` of its beat ``j``. The unit counts the 64 beats itself;
``s_axis_query_tlast`` is not checked. ``s_axis_query_tready`` is high only
when the enable bit is set and no job is in progress, so a query is taken whole
before the job's keys. Once the first query beat is taken, the other 63 are
taken whatever the enable bit.

Key and value streams
~~~~~~~~~~~~~~~~~~~~~

A context token is two beats on each stream. Beat 0 carries elements 0 to 31
of every head, beat 1 elements 32 to 63. Head ``h`` sits in
``TDATA[128h+127:128h]``, and element ``e`` of that half in bits ``[4e+3:4e]``
as INT4 two's complement. ``TUSER[16h+15:16h]`` carries head ``h``'s FP16 scale
on beat 0 and is ignored on beat 1. ``TLAST`` marks the last beat of the
context.

Keys are taken from the first beat after the job's tables are written, at most
one token every 8/LANES cycles. Value beats are taken in the order and at the
times that the specification's sequencer rules allow, so ``s_axis_value_tready``
falls whenever the value stream would run ahead of the scores. With both
streams valid on every cycle the unit takes one token every 8/LANES cycles on
each stream, apart from filling and draining.

Value beats of block ``b`` are taken only after every key of block ``b``, so
the host must present key beats without waiting for value beats to be taken.
Keys kept fewer than 16 tokens ahead of the values taken stall the unit, and
full rate needs 24.

.. list-table:: Stream errors (each sets a sticky flag in STATUS)
   :header-rows: 1

   * - Case
     - Outcome
     - Flag
   * - Key TLAST on beat 0 of a token
     - The key stream ends before that token, which is dropped. N counts
       complete tokens.
     - ``key_half``
   * - Value TLAST on a token before N-1, or on beat 0 of token N-1
     - The job's values end there. Scores of later tokens are dropped, and the
       remaining key beats up to the key TLAST are taken and dropped. A value
       TLAST on beat 0 drops that token too.
     - ``value_early``
   * - No value TLAST on token N-1
     - Token N-1 ends the job's values. Later value beats are taken and dropped
       up to and including their TLAST.
     - ``value_late``

The context is sent in every case, from the tokens whose values were added, and
the next job starts clean.

Context stream
~~~~~~~~~~~~~~

The context is 64 beats in the query's layout, head-major, with
``m_axis_ctx_tlast`` on beat 63. The unit holds each beat until it is taken.

Registers
---------

The AXI4-Lite slave decodes ``s_axil_awaddr[11:2]`` and ``s_axil_araddr[11:2]``.
Every access gets response OKAY. Reads of unmapped addresses return 0, and
writes to them or to read-only bits have no effect. Bits that the table does
not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x000
     - CTRL
     - [0] enable
     - RW
     - 0
     - A new job starts only while set. Clearing it lets a running job finish.
   * - 0x004
     - STATUS
     - [0] busy
     - RO
     - 0
     - From the first query beat taken to the last context beat taken.
   * -
     -
     - [1] done
     - W1C
     - 0
     - Set when the last context beat of a job is taken.
   * -
     -
     - [2] value_early, [3] value_late, [4] key_half
     - W1C
     - 0
     - Stream errors, set during the job in which they occur.
   * - 0x008
     - CONFIG
     - [3:0] lanes, [11:4] heads, [19:12] head size
     - RO
     - LANES, 8, 64
     - Build parameters. The delivered unit has LANES = 2.
   * - 0x00C
     - TOKENS
     - [16:0]
     - RO
     - 0
     - Token count N of the last job.
   * - 0x010
     - CYCLES
     - [31:0]
     - RO
     - 0
     - ``clk`` cycles from the first key beat taken to the last value beat
       taken, of the last job (see below).
   * - 0x014
     - ERROR_TOKEN
     - [16:0]
     - RO
     - 0
     - Token index at which the last job's first stream error was seen.
   * - 0x018
     - ID
     - [31:0]
     - RO
     - 0x4154_5501
     - Identifies the unit and its register map.

TOKENS, CYCLES and ERROR_TOKEN change together, once a job, when both streams
of the job have ended (N is not known at the last value beat when the key TLAST
comes later). CYCLES is the number of the edge that takes the last value beat less that of
the edge that takes the first key beat, dropped surplus beats included.
ERROR_TOKEN holds N for ``key_half`` (the index of the dropped token), the
number of tokens whose values were added for ``value_early``, N for
``value_late`` (the first surplus token), and 0 when the job had no error. When a job
has two errors, ERROR_TOKEN holds the one detected first, which depends on
the timing of the two streams; within one cycle ``key_half`` comes before
``value_early`` and ``value_late``. CYCLES reads 0 for a job that took no
value beat.

A read is taken on the ``axil_clk`` edge that takes its address. STATUS shows
an event, busy's rise and fall included, to reads taken from the third
``clk`` edge after the edge of the event. Busy therefore shows from the third
edge after the one that takes the job's first query beat, and busy falls and
done rises together on the third edge after the one that takes context beat
63. No read sees busy and done both low at the job's end, and none sees both
high unless done of an earlier job is still set.
TOKENS, CYCLES and ERROR_TOKEN read their new values from the eighth ``clk``
edge after the edge that takes the last beat of the two streams. After a
write that clears enable, no query beat is taken from the third ``clk`` edge
after the ``axil_clk`` edge that takes the write.

Byte strobe 0 must be set for a write to CTRL or STATUS to take effect; the
other strobes are ignored. A new write address or write data is not taken
until the previous write's response has been sent. The W1C bits and the counts are on the core side and are cleared
by ``rst_n``. CTRL is on the AXI4-Lite side and is cleared by ``axil_rst_n``.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Write address and write data in different cycles, either first
     - Each is taken when it arrives. The write takes effect, and its response
       is sent, once both have been taken.
   * - A read and a write of the same register accepted in the same cycle
     - The read returns the value from before the write.
   * - A write of 1 to a STATUS flag and the event that sets it meet
     - The write takes effect on the ``axil_clk`` edge W that takes the last
       of its address and data. An event on the ``clk`` edge that coincides
       with W, or on either of the two ``clk`` edges before it, keeps its flag
       set. An event on an earlier edge is cleared. The event of ``done`` is
       the edge that takes the last context beat, of ``key_half`` the edge
       that takes the key TLAST on beat 0, of ``value_early`` the later of the
       second ``clk`` edge after the edge that takes the early value TLAST
       and the first ``clk`` edge after the edge that completes the key of
       the first token past the valued ones, and of ``value_late`` the edge
       that takes the first value beat past token N-1.
   * - A read of STATUS after the response of a clearing write
     - Sees the flag cleared, unless a new event has set it since. The write
       response waits until the core side has acted on the clear. A read
       taken on any later ``axil_clk`` edge, before the response too, sees
       the flag cleared unless a new event has set it.
   * - A clear written while ``rst_n`` is asserted
     - Completes, with no further effect, since the core side is in reset.
   * - A read of TOKENS, CYCLES or ERROR_TOKEN while a job ends
     - Returns all old or all new values of the register read.
   * - Writing enable 0 during a job
     - The job completes and its context is sent. The next query is not taken.
   * - A stream beat presented while ``rst_n`` is low
     - May still be taken on the first three ``clk`` edges after ``rst_n``
       falls, while the reset passes its synchronizer; the logic then resets
       and drops it. Not taken from the fourth edge on.
   * - A stream beat or AXI4-Lite request in the first cycle after a reset
       ends
     - Not taken. READY rises a few cycles after the reset ends.
   * - The first clock edges after power-up
     - Every flop starts unknown. The ready outputs are defined from the
       third edge of their clock with the reset low.

Job ends and the two clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event on the core side can last one ``clk`` cycle, which may fall between two
``axil_clk`` edges. Every status event is therefore held as a sticky level on the
core side until software clears it, and every command from the AXI4-Lite side
is a level that the core acts on once. A job may end in either phase of
``axil_clk`` without any effect on what software sees.
