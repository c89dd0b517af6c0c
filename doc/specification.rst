Granite-ATU specification
=========================

Granite-ATU is the decode attention unit of a phone NPU. It scores one query
token, eight heads of 64 BF16 elements, against a context whose keys and values
are cached as INT4 with a per-token FP16 scale for each head, and it returns the
BF16 attention output for all eight heads. It runs on one 1.2 GHz core clock
and takes one context token every 8/LANES cycles, which is one token every two
cycles at the planned four key lanes.

The unit is built on two levels. Eight identical hardened tiles (``atu_tile``)
each own one head. The top (``atu_top``) holds the stream ports, the query
quantizer and table builder, the sequencer, the readout chain, the normalizer
and the AXI4-Lite registers. The ports and registers are specified in the
interface document (Granite-ATU interface), and the floorplan, clocking and
power grid in Granite-ATU floorplan. This document gives the operation, every
number format with its rounding, the order of events that the result depends
on, the resets and the tile boundary.

Operation
---------

A job has three phases.

1. The query arrives on ``s_axis_query`` as 64 beats, head-major. The quantizer
   maps each head to INT8 with one power-of-two scale, and the table builder
   writes that head's subset-sum table, its element sum Q and its query
   exponent into the tile of the head.
2. Keys and values stream in on ``s_axis_key`` and ``s_axis_value``, two beats
   a token. In every tile, the key lanes score each key against the table, the
   scale unit turns the integer score into a base-2 score, and the softmax keeps
   the running maximum and sum and adds each value token, weighted, into the 64
   accumulators.
3. After the last value the sequencer reads the tiles head by head. The
   normalizer divides each accumulator by its head's running sum, rounds to
   BF16 and sends 64 beats on ``m_axis_ctx``.

A new query is taken only when the previous job's context has been sent. Keys
and values of a job are taken only after all eight tables of the job have been
written.

Query quantization
------------------

Element ``i`` of a head is a BF16 number with sign ``sg``, biased exponent
``e`` (8 bits) and fraction ``f`` (7 bits). Its mantissa is ``mant = 128 + f``,
or 0 when ``e`` is 0, so subnormal inputs count as zero. Exponent 255 carries no
special meaning and is taken as an ordinary exponent, so the host must send
finite numbers.

For each head, ``emax`` is the largest ``e`` over its 64 elements. Each element
becomes

.. code-block:: text

   sh    = emax - e + 1                              (1 or more)
   mag   = (mant + 2^(sh-1)) >> sh    if sh <= 8,  else 0
   mag   = min(mag, 127)
   q     = sg ? -mag : mag                           (INT8 in [-127, 127])

so the largest element lands in [64, 127]. The head's query scale is
``2^(emax - 133)``: a BF16 element equals ``mant * 2^(e - 134)`` and ``q`` is
``mant * 2^(e - emax - 1)`` before rounding. A head whose elements are all zero
has ``emax`` = 0 and every ``q`` = 0.

We chose a power-of-two scale over ``127 / max|x|`` because it needs no
divider and keeps the scale an exponent that the score unit adds into its
shift. It costs at most one bit of the INT8 range.

Subset-sum tables
-----------------

Group ``g`` (0 to 15) holds elements ``4g`` to ``4g+3``. For each group the
builder forms the eight mirrored entries

.. code-block:: text

   T_g(b) = sum over i = 0..3 of (2*b_i - 1) * q[4g+i]     for b = 0..7 (b_3 = 0)

as 10-bit two's complement (|T| <= 508). The other eight patterns are their
negatives, ``T_g(b) = -T_g(~b & 15)``. The builder also sends the head's
element sum ``Q`` (14-bit signed) and ``emax`` (8 bits).

Key scoring
-----------

Key element ``k`` is INT4 two's complement, ``k = -8 b_3 + 4 b_2 + 2 b_1 + b_0``
in terms of its bit planes. A lane scores one 256-bit key in eight cycles, one
bit plane of one half of the key a cycle. For plane ``p`` and group ``g`` the
four bits ``u = {b_p of elements 4g+3, 4g+2, 4g+1, 4g}`` select

.. code-block:: text

   L(g, u) = T_g(u)               if u[3] = 0
           = -T_g(~u & 7)         if u[3] = 1

The lane adds the eight lookups of a half into a plane sum and accumulates

.. code-block:: text

   X = sum over planes p of w_p * sum over groups g of L(g, u(g, p)),
       w_0 = 1, w_1 = 2, w_2 = 4, w_3 = -8

in an 18-bit signed register. The integer score is exact:

.. code-block:: text

   S = (X - Q) / 2          (17-bit signed; X - Q is always even)

which equals the dot product of the INT8 query with the INT4 key. The order in
which a lane visits planes and halves is free, since the sum is exact.

Score scale
-----------

The key scale ``ks`` of the token for this head is FP16 with sign ``sk``,
exponent ``ek`` (5 bits) and fraction ``fk`` (10 bits). We use
``mk = 1024 + fk`` and ``eek = ek`` for ``ek`` > 0, and ``mk = fk``, ``eek = 1``
for ``ek`` = 0. Exponent 31 is taken as an ordinary exponent.

The score in base-2 units is ``S * ks * 2^(emax-133) * log2(e) / 8``, carried
as a 22-bit signed fixed-point number ``s`` with 10 fraction bits (range
[-2048, 2048)). With ``C = 47274``, which is ``log2(e)`` rounded to 15 fraction
bits:

.. code-block:: text

   P  = S * mk * C                                  (44-bit signed)
   P  = sk ? -P : P
   sh = emax + eek - 166
   s  = sat22(P << sh)                               if sh >= 0
      = sat22((P + 2^(-sh-1)) >>> -sh)               if sh < 0 (floor shift)

``sat22`` clamps to [-2^21, 2^21 - 1]. The rounding is half up. A right shift of
46 or more gives 0. Scores leave the scale unit in token order.

Softmax
-------

The softmax works in base 2 on blocks of 16 consecutive tokens (tokens ``16b``
to ``16b+15`` form block ``b``). The last block of a job holds the tokens that
remain and can be shorter.

Running maximum
   ``M`` has the format of ``s`` and is empty at the start of a job. Each score
   is compared with ``M`` in token order, and ``M`` takes the larger in the same
   cycle. The first score of a job sets ``M``.

Reference
   When the last score of block ``b`` has been compared, the reference
   ``R_b = ceil(M)`` is taken, a 13-bit signed integer:
   ``R_b = (M + 1023) >>> 10``. The correction of block ``b`` is
   ``d_b = R_b - R_(b-1)`` for ``b`` >= 1, never negative, and ``d_0 = 0``.
   A shift uses ``min(d, 63)``.

Weight
   A value token ``t`` of block ``b`` gets ``p = 2^(s_t - R_b)``, which is at
   most 1:

   .. code-block:: text

      x  = R_b * 1024 - s_t                 (x >= 0)
      xi = x >> 10,  xf = x & 1023
      i  = xf >> 4,  j = xf & 15
      E(n) = round(65536 * 2^(-n/64))     for n = 0..64 (E(0) = 65536, E(64) = 32768)
      pf = E(i) - (((E(i) - E(i+1)) * j) >> 4)
      p  = (xi >= 17) ? 0 : pf >> xi        (17 bits, 16 fraction bits)

   ``E`` is rounded half up. The table has 65 entries from 65536 down to
   32768.

Value scale
   The value scale ``vs`` is FP16, decoded as the key scale into ``sv``,
   ``mv`` and ``eev``. The tile's value exponent ``B`` follows the weighted
   values. It is 1 at the start of a job, and a value token that the job adds
   with ``xi`` < 17 raises it to ``eev - xi`` when that is larger, before the
   token's weight is formed. Since ``p`` is at most ``2^(16 - xi)``,
   ``eev - xi`` is the exponent of ``p * vs`` to within one.
   Each token's weight is then

   .. code-block:: text

      W  = p * mv                                   (28 bits)
      k  = B - eev + 15                (-1 or more when xi < 17)
      w  = (W + 2^(k-1)) >> k    if k >= 1          (rounded half up)
         = W << -k               if k <= 0
      w  = sv ? -w : w                              (17-bit signed)

   For a token with ``xi`` < 17, ``B`` is at least ``eev - xi``, so ``|w|``
   is at most ``pf * mv / 2^15`` <= 4,094. A token with ``xi`` >= 17 has
   ``p`` = 0 and ``w`` = 0. No value scale clamps a weight. A token
   with the largest ``p * vs`` of the job keeps about 12 bits of its weight,
   and a token whose ``p * vs`` lies 2^n below it keeps about n bits fewer. A
   token dropped by a value TLAST on its beat 0 is not added and does not
   raise ``B``.

   Tokens far below the largest ``p * vs`` keep few bits, and together they
   can still carry the output when the large token has little softmax
   weight. In jobs of 64 tokens whose token 0 has 1,024 times the value
   scale of the others (which lie in [1/32, 1/16), with key scales in
   [1/8, 1/2)), the worst element of a head was off by 0.13% to 6.6% of the
   head's weighted full scale, ``8 * sum over t of pi_t |vs_t|`` with
   ``pi_t`` the token's softmax weight, over 720 heads (``python3
   model/atu_model.py --measure 30 --tokens 64 --fixed --heads value_scale
   --mode sink_high --seed S`` for ``S`` of 1 to 3).

Accumulators
   The running sum is 34 bits unsigned with 16 fraction bits. Each of the 64
   accumulators is 32-bit signed. For value token ``t`` with INT4 elements
   ``v_j``:

   .. code-block:: text

      sum   = (sum >> d) + p
      acc_j = sat32((acc_j >>> min(d + r, 31)) + w * v_j)      for j = 0..63

   where ``d`` is the correction that lands with this token (see below) and is
   0 otherwise, and ``r`` is the amount by which this token raises ``B`` (0
   when it does not). A 32-bit value shifted by 31 or more is 0 or -1, so the
   limit of 31 changes no result. The raise shifts only the accumulators,
   since the sum does not depend on the value scales.
   ``>>>`` is an arithmetic (floor) shift and ``sat32`` clamps to the 32-bit
   range. No accumulator or sum can overflow within 65,536 tokens:
   ``|w * v| <= 32,752``. The longest context is 65,536 tokens.

At the start of a job the running sum and the accumulators are zero and ``B``
is 1.

Where the correction lands
--------------------------

The result depends on where each correction falls among the value tokens,
because the shifts round. The unit fixes this order, so that the same data gives
the same result whatever the stalls on either stream:

* Every value token of block ``b-1`` is added in reference ``R_(b-1)``.
* The correction ``d_b`` is then applied to the running sum and to all 64
  accumulators.
* Every value token of block ``b`` is added in reference ``R_b``.

A raise of ``B`` is applied to the accumulators in the same way, after the
value tokens before it and before the token that brings it, and in the same
step as that token's correction when it has one.

The correction of block ``b`` is applied only if value token ``16b`` is added
later. When the value stream of a job ends before it, the accumulators and the
sum keep their values, and no later correction applies.

In time, the correction reaches the running sum and all 64 accumulators at
most 6 cycles after the last score of block ``b`` has been compared, whether or
not values are flowing. The order above is kept by holding the compare, not the
correction: the last score of block ``b`` (``b`` >= 1) is compared only once
beat 0 of value token ``16b`` has reached the tile, or the value stream has
ended. Holding it until then, rather than until the end of block ``b-1``'s
values, also settles a value TLAST on beat 0 of token ``16b``: that token is
dropped, no correction lands, and the accumulators keep block ``b-1``'s
reference. A value beat of block ``b`` enters the accumulators no earlier than the
cycle in which that correction lands, and the sequencer admits it only when the
block's last score will have been compared in time. At full rate the value
stream of block ``b`` follows that of block ``b-1`` without a gap, so the order
costs no throughput.

The bench checks each correction's timing against the block's last compare
and checks every output bit-exactly against the model.

Sequencer rules
---------------

The sequencer holds back each stream as follows. All other timing is free.

* Keys are taken only when the tile's score FIFO (32 entries) has room for
  every score that can be in flight, and at most LANES tokens in any 8 cycles.
* Value beats of block ``b`` are taken only once every key of block ``b`` has
  been taken and its last score will be in the score FIFO by the time the
  value beats of block ``b-1`` have reached the tile.
* The key stream's TLAST fixes the token count ``N``. A key TLAST on beat 0 of
  a token ends the key stream before that token, which is dropped, so ``N``
  counts complete tokens only.
* A value TLAST on token ``N-1`` ends the job normally.
* A value TLAST on an earlier token ends the values of the job there. The
  scores of the later tokens are dropped, and the remaining key beats up to the
  key TLAST are taken and dropped without scoring and without FIFO space. A
  value TLAST on beat 0 of a token drops that token as well. Error flag
  ``value_early`` is set.
* Value beats after token ``N-1`` are taken and dropped up to their TLAST.
  Error flag ``value_late`` is set.
* A key TLAST on beat 0 sets error flag ``key_half``.
* A job with no complete token (``N`` = 0) takes no value beat. The host
  sends no value beats for it.
* For every job with ``N`` >= 1 the host sends a value stream that ends with
  a TLAST. The unit waits for it.

In every case the context is sent, and the next job starts clean.

Normalizer
----------

For each head the normalizer reads the running sum ``sum``, the value exponent
``B`` and the 64 accumulators ``a``. When ``sum`` is 0 every output is +0.
Otherwise:

.. code-block:: text

   es = floor(log2(sum))                          (0..33)
   ms = (es >= 15) ? sum >> (es - 15) : sum << (15 - es)     (in [2^15, 2^16))
   r  = floor(2^31 / ms)                          (in (2^15, 2^16])
   P  = a * r                                     (49-bit signed)
   E  = B - 26 - es

and the output is ``P * 2^E`` rounded to BF16. For ``P`` = 0 the output is +0.
Otherwise, with ``L = floor(log2|P|)``, the eight bits of ``|P|`` from bit ``L``
down are the mantissa, rounded to nearest with ties to even on the bits below;
a carry out of the mantissa raises ``L`` by one. The biased exponent is
``L + E + 127``. An exponent above 254 gives the largest finite BF16 of that
sign, and one below 1 gives a zero of that sign. Neither can happen with the
formats above, since the exponent stays within [68, 229].

Accuracy against double precision
---------------------------------

The reference model also computes attention in double precision on the same
quantized inputs: ``softmax(S_t * qs * ks_t / 8)`` over the tokens that the job
adds, applied to ``v * vs``. The bound that the bench enforces is given in the
Granite-ATU verification plan. It is loose for jobs in which one token's value
scale is far above the rest. In the measurement of section Value scale, with
token 0 at 1,024 times the others' scale, it held with the largest error at
0.60 of the bound, but its ``tau_h`` reached 0.37 of the head's weighted
full scale (median 0.013 to 0.014 over the three seeds).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - clk
     - ``clk``
     - 833.3 ps
     - tiles and all top datapath
   * - axil_clk
     - ``axil_clk``
     - 1,666.6 ps
     - AXI4-Lite slave and registers

``axil_clk`` is divided from ``clk`` outside the unit, and each of its rising
edges coincides with every second rising edge of ``clk``. The constraints
declare it as generated from ``clk``, so paths between the clocks are timed as
synchronous paths and need no synchronizer. In shift mode ``scan_en`` is 1 and
both clock ports run at 100 MHz with aligned edges.

Both resets are active low and asynchronous at the pins. Each passes a
two-flop synchronizer in its own clock domain, on assertion as well as release,
so no flop sees a reset edge between clock edges. The synchronized reset first
drops every ready output of its domain from a flop, and one cycle later resets
the logic behind it, so no transfer into the unit completes on the edge where that logic
resets. This rule concerns the ready outputs. The top passes the core reset to the tiles through a register stage.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - What it does
     - Minimum length
   * - ``rst_n``
     - Abandons the current job. Stream ready outputs fall within three
       ``clk`` cycles. The context TVALID falls on the fourth ``clk`` edge
       after ``rst_n`` falls, so a context beat can still complete on that
       edge. The sequencer, the
       tiles' job state, the sticky status bits and the last job's counts are
       cleared. The AXI4-Lite side keeps running, and its control register is
       kept.
     - 8 ``clk`` cycles
   * - ``axil_rst_n``
     - Resets the AXI4-Lite slave and the control register, so the enable
       clears and no new job starts. A running job completes and its context is
       sent. The sticky status bits live on the core side and are kept. An
       AXI4-Lite transaction in progress is abandoned.
     - 8 ``axil_clk`` cycles

Tables, key buffers and accumulators have no reset. Every job clears what it
needs when it starts.

Tile boundary
-------------

Every tile pin is on the tile's west edge, which faces the spine. Every input
is registered directly behind its pin and every output comes from a flop, so
each path between the levels is a flop, a short wire and a flop. ``scan_en`` is
the exception: it reaches the scan enables and the clock gates' test enables
through a buffer tree and passes no flop.

.. list-table::
   :header-rows: 1

   * - Pins
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - 1, 1
     - Core clock; synchronous reset, active low, from a spine register
   * - ``job_start``
     - 1
     - One-cycle pulse after the job's table is written and before its first
       key beat. Clears the lanes, the score FIFO, the maximum, the
       reference, the running sum and the accumulators, and sets the value
       exponent to 1.
       It may come in the cycle after the last table write, and the first
       key beat in the cycle after it.
   * - ``key_valid``, ``key_beat``, ``key_end``
     - 1, 1, 1
     - A key beat (``key_beat`` 0 or 1). ``key_end`` marks the last key beat
       of the job, and can also come alone (``key_valid`` low) when the key
       stream ends without a beat to pass on.
   * - ``key_data``, ``key_scale``
     - 128, 16
     - The head's slice of the key beat; its FP16 scale, on beat 0
   * - ``val_valid``, ``val_beat``, ``val_end``, ``val_data``, ``val_scale``
     - 1, 1, 1, 128, 16
     - The same for values. ``val_end`` marks the last value beat that the
       tile gets in the job, on beat 1, or comes alone.
   * - ``tbl_we``, ``tbl_pair``, ``tbl_entries``
     - 1, 3, 160
     - Writes groups ``2*tbl_pair`` (bits [79:0]) and ``2*tbl_pair+1``
       (bits [159:80]); entry ``b`` of a group in bits ``[10b+9:10b]``
   * - ``tbl_head_we``, ``tbl_qsum``, ``tbl_qexp``
     - 1, 14, 8
     - Writes the head's Q and ``emax``
   * - ``rd_sel``, ``rd_addr``
     - 1, 4
     - Readout request
   * - ``rd_data``
     - 256
     - Two cycles after a request at the pins: for ``rd_addr`` 0 to 7,
       accumulator ``8*rd_addr+i`` in bits ``[32i+31:32i]``; for 8, the
       running sum in [33:0] and ``B`` in [38:34]. Zero when ``rd_sel`` was
       low. A read may come at any time. During a job it returns the current
       values and does not disturb the job.
   * - ``score_ready``
     - 1
     - One-cycle pulse for each block whose last score has entered the score
       FIFO (the last, short block included)
   * - ``busy``
     - 1
     - High while a value beat taken by the tile has not yet reached the
       accumulators or a correction is pending. It covers a value beat from
       the second cycle after the one in which the beat is at the pins.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 8, 8
     - Scan; eight chains a tile

The sequencer keeps to these rules at the tile pins:

* Value tokens reach the tile whole: a beat 0 is always followed by its
  beat 1.
* Beats of a token arrive in order, beat 0 then beat 1, with gaps allowed, and
  beat 0 of token ``t + LANES`` arrives no earlier than 8 cycles after beat 0
  of token ``t``.
* Value beats of block ``b`` arrive only after the tile has pulsed
  ``score_ready`` for block ``b``, counted at the sequencer.
* The number of tokens whose key has been sent and whose value has not, or
  which have not been dropped, never exceeds 32.
* Tables are written only between jobs, before ``job_start``.
* After a job's ``val_end`` the sequencer waits until ``busy`` is low before
  it reads the tile.

Tile clock gates
----------------

A register that loads only in known cycles sits behind a clock gate of the
kit (``atu_clock_gate``), whose test enable is ``scan_en``, so that every
gated flop shifts in scan mode. In function, after a reset, a gate changes no
pin's behaviour: its enable covers every cycle in which the register would
load a value other than the one it holds, or one that is later read. After
scan shift the registers hold what was shifted in, so both resets are
applied before a job, as the integration notes require. The readout and
table-input gates each have an assertion in the RTL that a closed gate holds
what the ungated register would load, or that the table reads the bus of its
write flag's cycle; the other gates open on their registers' own load
conditions. These assertions, like every check in the RTL, are off while
``scan_en`` is 1 and wait 16 edges of their clock after it falls, as after
power-up, so that they never judge state that the shift left before the resets
clear it.

.. list-table::
   :header-rows: 1

   * - Registers
     - Flops a tile
     - Gates
     - Enable, in the cycle before the edge
   * - Key buffer halves of each lane
     - 144 + 128 a lane
     - 2 a lane
     - The lane's beat 0 or beat 1 write
   * - Table groups, table head
     - 1,280 + 22
     - 16 + 1
     - ``tbl_we`` for the group's pair; ``tbl_head_we``
   * - Score FIFO entries of the softmax
     - 22 an entry
     - 32
     - A score is written to the entry
   * - Accumulators
     - 2,048
     - 16, four accumulators each
     - The half's add, its shift for a correction, or the clear after
       ``job_start``
   * - Readout register ``rd_data``
     - 256
     - 2, on one enable
     - ``rd_sel`` registered, the cycle after it (which loads the zeros
       back), or reset
   * - Table inputs ``tbl_pair``, ``tbl_entries``, ``tbl_qsum``, ``tbl_qexp``
     - 185
     - 2, on one enable
     - ``tbl_we`` or ``tbl_head_we`` at the pins

The readout register loads zeros whenever the tile is not selected. Its
gate opens while the registered ``rd_sel`` is high, in the next cycle, which
loads the zeros, and throughout reset, which takes it to zero once the
registered ``rd_sel`` has cleared (reset lasts at least 8 cycles). While
another tile is selected the register holds zero with its gate shut. The
table inputs are read by the table only in the cycle after one of the write
flags, so their gate opens on the flags as they reach the pins, and between
writes they hold the bus of the last write rather than its current value.
Gates that share an enable split a register whose clock tree below a single
gate would take three levels of buffers.

IR-drop hot spots
-----------------

The static IR limit and its shares between the tile and the top are given in
Granite-ATU floorplan, section Power grid and IR drop. A hot spot is a local
excess of drop over a level's own grid. It is judged from the sign-off run's
voltages at the supply pins, at power-virus activity, for each level and rail.

A window is a square of 5.4 um, stepped by 2.7 um over the level's cell area.
Its drop is the mean drop at the supply pins of the cells in it, and a window
with fewer than 20 supply pins does not count. A hot spot is a window whose
drop is at least 2.5 times the median window drop of that level and rail.
Windows of a hot spot that touch or overlap count as one.

The window is one strap pitch of the tile's M5 and M6 straps and of the top's
M7, which is about the area that one added strap or one moved buffer
relieves. A smaller window mostly measures single cells at the ends of their
own rail stubs. The median stands for the level's regular drop, which at the
top includes the rise between bumps. On the routed top that rise stays below
2.4 times the median, so 2.5 times flags local causes only.

Every hot spot is cleared before sign-off, and its drop before and after is
kept in the run records. Clearing hot spots lowers the median itself, so the
runs after a fix are judged against the threshold in millivolts of the run
that found the hot spots.
