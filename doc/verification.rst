Granite-ATU verification plan
=============================

The unit is checked at its ports by one self-checking testbench (``atu_tb``)
against a bit-exact reference model written in Python. Both are written from
the Granite-ATU specification and the Granite-ATU interface alone. The bench
generates all stimulus itself, so the committed test inputs hold only job
descriptors and expected results. Every output element is compared bit for bit
with the model and is also held to an error bound against attention computed
in double precision on the same quantized inputs.

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``model/atu_model.py``
     - Reference model, stimulus generator, double-precision attention and the
       error bound
   * - ``model/atu_cases.py``
     - The job lists of the bench runs; writes ``tests/cases/RUN.hex``
   * - ``tests/cases/*.hex``
     - Generated expected-result files, one per run
   * - ``tb/atu_tb.sv``
     - Testbench, top module ``atu_tb``, DUT instance ``dut``
   * - ``tests/virus/atu_virus_probe.sv``
     - Second top ``atu_virus_probe``, which wraps the bench and watches
       signals inside the tiles (power-virus duty, the inputs that the
       mutant proofs assume)
   * - ``tests/virus/virus.mk``
     - Make targets ``virus-duty``, ``virus-weakened`` and ``probe-runs``
   * - ``tests/formal/``
     - Mutant proofs (``mutant_proofs.py``) and the tile environment that one
       of them assumes; ``scripts/proofs.mk`` runs them

The expected-result files are regenerated with one command from the project
root::

   python3 model/atu_cases.py

Reference model
---------------

The model follows the specification step by step: query quantization to INT8
with one power-of-two scale per head, the mirrored subset-sum tables and Q,
the integer key score, the score scale with its rounding and ``sat22``, the
running maximum and the references ``R_b``, the interpolated weight ``p``, the
value exponent ``B`` that follows the values, the weight ``w`` rounded half up,
the saturating accumulators with the corrections and the raises of ``B``
placed as the specification orders them, and the normalizer with its BF16
rounding. The accumulator shift ``d + r`` is capped at 31, as in the
hardware, which gives the same result as the full shift.

Every key is scored twice, once as the direct INT8 by INT4 dot product and once
by the table and bit-plane method (plane sums of looked-up entries, weights 1,
2, 4 and -8, ``S = (X - Q) / 2``). The model stops with an assertion when the
two differ. We checked that this assertion fires when one table entry is
corrupted.

The stream rules decide which tokens are added. The key stream fixes ``N``
(complete tokens only), an early value TLAST ends the added tokens there (one
fewer when it falls on beat 0), and late value beats are ignored. The reference
``R_b`` of a block is taken over every score of the block, including scores of
tokens whose values never arrive after an early TLAST, because the sequencer
takes all keys of a block before any of its values.

Stimulus
--------

All data comes from xorshift32 generators that the model and the bench run
identically::

   x ^= x << 13;  x ^= x >> 17;  x ^= x << 5      (32 bits, the new x is the output)

A job has one 32-bit seed. Stream ``k`` (1 query, 2 key, 3 value) starts from
``seed ^ (k * 0x9E3779B9)`` (1 if that is 0) and discards four outputs. Each
head has AND and OR masks that shape its numbers, so one generator serves
realistic data, constants and the edges of every format:

* Query beat ``j`` (head ``j / 8``): eight outputs, element ``i`` is
  ``(r[15:0] & q_and) | q_or``.
* Key or value beat: 32 outputs, head by head and word by word, each forming
  ``TDATA[128h + 32w +: 32] = (r & and) | or`` with the head's nibble mask
  repeated eight times. Then eight outputs give ``TUSER[16h +: 16] =
  (r[15:0] & scale_and) | scale_or``. TUSER is generated on beat 1 as well, so
  the rule that it is ignored there is exercised.
* Power-virus jobs: the first beat of each stream is random as above, and every
  later beat is the bitwise inverse of the one before, in TDATA and TUSER. The
  key scale of head ``h`` on token ``t`` is ``{ks_or[15:10], (t >> 3)[9:0]}``
  and the value scale is ``vs_or``. The generator picks each head's sign and
  exponent so that the first score lies in (512, 1024], which makes every
  block's maximum rise by more than one unit (the generator asserts that every
  ``R_b - R_(b-1)`` is at least 1).
* Weakened power-virus jobs (``python3 model/atu_cases.py --weaken WEAKNESS
  --out DIR``) each miss one duty of the stimulus, to see its check fail.
  ``repeat_beat`` repeats value beat 4,999 as beat 5,000 instead of inverting
  it, ``flat_block`` keeps the key scales of block 100 (tokens 1,600 to 1,615)
  at the value of token 1,599, so that block's maximum does not rise, and
  ``key_gap`` makes the bench drop key TVALID for 12 cycles after key beat
  4,000. The model follows the first two, so the outputs still match.
* Sink jobs (modes 2 to 4) model a first token that the rest of the context
  does not resemble, such as an attention sink. Every beat is drawn as in a
  random job, and then the value beats of token 0 are changed. Mode 2 lowers
  the exponent field of each head's value scale on beat 0 by 5, to 0 at
  least, so that token's scale is 1/32 of what its mask gives. Mode 3 makes
  the TDATA of both beats and the TUSER of beat 0 zero, so its values are 0
  and its value scale is +0. Mode 4 raises the exponent field by 10, to 31
  at most. The key stream and the query are not changed.

Bubbles, stalls and context backpressure are drawn by the bench from
``$urandom`` seeded with ``+seed``. They differ between simulators, and the
results must not change.

Expected-result files
~~~~~~~~~~~~~~~~~~~~~

Each file is read with ``$readmemh`` as 48-bit words. Word 0 holds the job count
in [47:24] and the words per job (556) in [23:0]. Each job then has a 44-word
descriptor and 512 result words.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - ``0xA7E5`` in [47:32], seed in [31:0]
   * - 1
     - key beats sent (TLAST on the last) in [47:24], value beats sent in [23:0]
   * - 2
     - mode in [47:40] (0 random, 1 power virus, 2 to 4 sink jobs), expected
       STATUS bits in [39:32], heads under the double-precision bound in
       [31:24], ``N`` in [23:0]
   * - 3
     - scenario code in [47:40], expected ERROR_TOKEN in [39:20], tokens added
       in [19:0]
   * - 4 to 11
     - per head: ``q_and``, ``q_or``, key nibble AND and OR, value nibble AND
       and OR
   * - 12 to 19
     - per head: ``ks_and``, ``ks_or``, ``vs_and``
   * - 20 to 27
     - per head: ``vs_or`` in [47:32], ``tau`` as FP32 in [31:0]
   * - 28 to 35
     - per head: ``rho`` as FP32
   * - 36 to 43
     - per head: 1 in [32] when the head is held to its weighted full scale,
       the weighted full scale as FP32 in [31:0]
   * - 44 to 555
     - element ``64h + e``: expected BF16 in [47:32], double-precision result
       rounded to FP32 in [31:0]

The scenario code tells the bench what to do around the job (a reset, a clear,
a stall pattern). The codes are listed at the top of ``model/atu_cases.py`` and
``tb/atu_tb.sv``, and those of the weakened power-virus jobs in
``model/atu_model.py``.

Error bound against double precision
------------------------------------

For an output element ``j`` of head ``h`` the bench requires

.. code-block:: text

   |out - ref| <= (2^-8 + 2^-12 + rho_h) * |ref| + tau_h

where ``ref`` is ``softmax(S_t * qs * ks_t / 8)`` over the added tokens applied
to ``v * vs``, in double precision. The model computes ``rho_h`` and ``tau_h``
for each head from the job's data and stores them in the file. The bound is
rigorous under the preconditions below, not fitted to measurements.

Derivation
~~~~~~~~~~

Let ``sigma_t`` be the exact score in base-2 units, ``X`` the largest of them,
``F`` the last reference used, ``D_t = F - R_b`` the total correction that
token ``t`` of block ``b`` sees after it is added, ``B`` the final value
exponent, ``B_t`` the value exponent with which token ``t`` is added (after
its own raise), ``G_t = B - B_t`` the raises that come after it, and ``S`` the
final running sum as an integer.

1. Score. ``s_t = sigma_t (1 + kappa) + r_t`` with ``|r_t| <= 2^-11``, and
   ``kappa = C / (2^15 log2 e) - 1 = -4.9e-6`` from the rounded constant.
2. Weight. The interpolated table is within a relative ``eta = 5.3e-5`` of
   ``2^(-x)`` over all 1,024 fractions (evaluated exhaustively), and the final
   shift truncates by ``phi_t`` in [0, 1). With
   ``Omega_t = 65536 * 2^(sigma_t - F)`` this gives
   ``p_t 2^(-D_t) = c Omega_t (1 + lambda'_t) - phi_t 2^(-D_t)``, where
   ``c = 2^(kappa X)`` is common to all tokens and
   ``|lambda'_t| <= lambda_t = 2^(|kappa| |sigma_t - X| + 2^-11) (1 + eta) - 1``.
3. Value weight. ``w`` is rounded half up (or exact where ``k_t`` <= 0), so
   ``w_t = p_t mv_t 2^(-k_t) + psi_t`` with ``|psi_t| <= 1/2``, and
   ``mv_t 2^(-k_t) = |vs_t| 2^(10 - B_t)``.
4. Shifts. The products ``w_t v_tj`` are shifted right by ``D_t + G_t`` in
   all before the job ends, so in units of the final accumulator the error
   ``psi_t`` leaves at most ``2^(-D_t - G_t) |v_tj| / 2``. Each floor shift of
   the sum or an accumulator, by a correction, a raise or both, loses less
   than one unit, and every later nonzero shift at least halves it, so all
   shifts together lose less than 2 units. A shift capped at 31 floors a
   32-bit accumulator as the full shift would.

With ``pi_t`` the exact softmax weights, ``y_tj = v_tj vs_t``, and

.. code-block:: text

   Lambda = sum pi_t lambda_t            H_j = sum pi_t lambda_t |y_tj|
   V      = sum 2^(-D_t) + 2             U_j = sum 2^(-D_t) (|y_tj| + 2^(B-11-G_t) |v_tj|) + 2^(B-9)
   zeta   = (1 + V/S) / (1 - Lambda)

the unrounded output ``A 2^(B-10) / S`` differs from ``ref`` by at most
``zeta H_j + U_j / S + |ref| (zeta Lambda + V / S)``. The normalizer's
truncations of ``ms`` and ``r`` add less than 2^-14 relative, the BF16 rounding
at most 2^-8 relative and the FP32 copy of ``ref`` 2^-24. Hence

.. code-block:: text

   rho_h = 1.01 (zeta Lambda + V / S)
   tau_h = 1.01 max_j (zeta H_j + U_j / S)

with the factor 1.01 and the 2^-12 term covering the second-order products.

The bound applies to a head when no score is clamped by ``sat22``, no
accumulator saturates, no correction exceeds 63, ``S`` is positive and
``1 - Lambda - V/S`` is at least 0.5. The model clears the head's bit in word
2 otherwise, and the bench then checks that head bit-exactly only. The
extreme heads of the random run and the heads with wide score ranges fall in
this class. Since ``|w v| <= 32,752``, no accumulator can saturate within
65,536 tokens, but the model still checks it.

Measured tightness
~~~~~~~~~~~~~~~~~~

``python3 model/atu_model.py --measure 200 --tokens 1000 --seed 11`` runs 200
random jobs of 1 to 1,000 tokens with realistic heads (1,600 heads, 1,545 under
the bound). Each of these heads keeps one value exponent, so ``B`` rises only
with ``p``. Adding ``--mode sink_low`` or ``--mode sink_zero`` changes token 0 of
the same jobs as in the sink jobs (section Stimulus), so that ``B`` rises
after it. The three runs printed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Median
     - 99% or 90%
     - Worst
   * - largest error over the bound
     -
     -
     - 0.626 (0.611 with ``sink_low``, 0.554 with ``sink_zero``)
   * - error / head's largest ``|ref|``
     - 2.3e-3
     - 4.5e-3 (99%)
     - 6.2e-3 (5.8e-3, 5.7e-3)
   * - ``tau_h`` / head's largest ``|ref|``
     - 8.1e-3
     - 3.5e-2 (90%)
     - 0.128 (0.128, 0.128)

Before ``w`` was rounded and ``B`` followed the values, the first run printed
0.568, 1.1e-2 and 0.245 as the worst figures. The error is dominated by BF16
rounding and, for long contexts with a peaked softmax, by the rounding of
``w`` to about 12 bits. ``tau_h`` is loose for such heads because it adds
every token's rounding with the same sign.

The heads of the value-scale run (``--heads value_scale``) were measured on
jobs of 64 tokens with
``python3 model/atu_model.py --measure 30 --tokens 64 --fixed --heads
value_scale --mode MODE --seed S`` for ``S`` of 1, 2 and 3, that is 720 heads
for each mode. The weighted full scale of a head is
``8 * sum over t of pi_t |vs_t|``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst error / weighted full scale
     - ``tau_h`` / weighted full scale
     - Largest error over the bound
   * - ``random`` (equal scales)
     - 0.040% to 0.33%
     - 6.1e-4 to 8.0e-3
     - 0.574
   * - ``sink_low`` (token 0 at 1/32)
     - 0.041% to 0.32%
     - 6.1e-4 to 8.0e-3
     - 0.505
   * - ``sink_zero`` (token 0 zero)
     - 0.045% to 0.32%
     - 6.1e-4 to 8.0e-3
     - 0.531
   * - ``sink_high`` (token 0 at 1,024 times)
     - 0.13% to 6.6%
     - 4.0e-3 to 0.37 (median 1.3e-2 to 1.4e-2)
     - 0.603

Since ``B`` follows ``p * vs``, a small or zero token 0 leaves the other
tokens their full weight, and the sink modes read as equal scales do. With
``sink_high`` the other tokens' weights keep about 2 bits, and where token 0's
softmax weight is small they carry nearly all of the output. The bound holds
there, but ``tau_h`` reaches 0.37 of the weighted full scale. With the
arithmetic in which the first token fixed ``B`` and ``w`` was clamped at
65,535, the worst element of a head on the same kind of jobs was off by 0.1%
to 21.5% of the weighted full scale with ``sink_low`` and 18.5% to 80.4% with
``sink_zero`` (the model of commit 7112764 on the same stimulus, 80 heads of
each mode).

Bench
-----

``clk`` runs at ``+period_ns`` (default 0.8333 ns). ``axil_clk`` toggles on every
rising edge of ``clk``, so its rising edges coincide with every second one.
Inputs are driven with non-blocking assignments on rising edges and handshakes
are sampled on the same edges. Resets change between edges. Every run has a
cycle watchdog and ends with ``BENCH PASS`` or ``BENCH FAIL``.

For scan shift the bench stops both clocks low, at the end of a ``clk`` cycle
in which ``axil_clk`` is low, and then runs them together with aligned edges
at 100 MHz. ``scan_en`` changes only while both clocks are stopped. The
functional clocks restart with aligned rising edges, as at power-up.
While ``scan_en`` is 1 the bench judges no stream transfer, since on a netlist
the chains shift through the output flops.

Checks in every run:

* Each of the 512 outputs of a job equals the model's, and lies within the
  bound where it applies. Context TLAST is on beat 63 only.
* In a head that the descriptor marks (words 36 to 43), the largest
  ``|out - ref|`` of its 64 elements is at most 1% of the head's weighted
  full scale, ``8 * sum over t of pi_t |vs_t|``, which the model computes in
  double precision. Only the value-scale run marks heads.
* No context beat beyond the 64th of a job. The context TVALID does not fall
  and its data does not change while a beat waits.
* No stream handshake from the fourth ``clk`` edge after ``rst_n`` falls to the
  second edge after it rises, and no AW, W or AR handshake in the same window
  of ``axil_clk`` edges around ``axil_rst_n`` (B and R from the fifth edge).
* After each job: STATUS is polled until done is set and must then hold exactly
  the expected flags with busy clear, TOKENS equals ``N``, ERROR_TOKEN equals
  the expected index when a flag is set, and CYCLES equals the bench's count of
  ``clk`` edges from the first key beat to the last value beat, or one more.
  The flags are cleared by a W1C write and read back as 0.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Time
   * - ``+test=sustained``
     - One job of 2,048 tokens with both streams valid on every cycle and no
       context backpressure. Reads LANES from CONFIG and prints
       ``FIGURE lanes``, and prints ``FIGURE cycles_per_token`` (edges from the
       first key beat to the last value beat, divided by ``N``). The first
       context TVALID must come exactly 60 cycles after the last value beat.
     - 0.26 s
   * - ``+test=power_virus``
     - 4,096 tokens at full rate with inverted bits on every beat and the
       maximum rising in every block. Prints ``FIGURE virus_start_ns`` (first
       key beat) and ``FIGURE virus_end_ns`` (last value beat). Fails if an
       accepted key or value beat does not invert every TDATA bit of the
       stream's previous accepted beat, if the first context TVALID is not 60
       cycles after the last value beat, or if the last context beat comes
       after cycle 20,000. The duty inside the tiles is checked by the probe
       (section Power-virus duty).
     - 0.45 s
   * - ``+test=reset_core``
     - ``rst_n`` alone for exactly 8 cycles after query beat 20, after half the
       key beats, after context beat 30 and after the last value beat, at both
       ``axil_clk`` phases. The next job is presented during the reset, and
       TOKENS is read in the first cycle after it. STATUS and TOKENS must read
       0 and CTRL must keep the enable. Each next job is checked in full.
     - 0.18 s
   * - ``+test=reset_axil``
     - ``axil_rst_n`` alone for exactly 8 ``axil_clk`` cycles in mid-stream, with
       a write whose address was taken and whose data never comes, and 0 to 3
       cycles after a job's last context beat, at both phases. The job must
       complete and match, done must survive, CTRL must read 0 in the first
       cycle after the reset, and the query port must stay closed for 64 cycles
       until the enable is written again.
     - 0.22 s
   * - ``+test=reset_both``
     - Both resets together in mid-stream (``rst_n`` released after 8 cycles,
       ``axil_rst_n`` after 16, or both after 16), and ``rst_n`` asserted 0 to 5
       ``clk`` cycles after the data of a CTRL write and of a STATUS clear was
       taken. The write must complete, CTRL must keep the enable, and the next
       job must match. After the last of these jobs, a scan shift of 100
       cycles at 100 MHz with ``scan_en`` high and random ``scan_in``, both
       resets for 16 ``clk`` cycles, and a job that must match. The design's
       assertions stay on through the shift.
     - 0.6 s
   * - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+7``
     - The same from a random start state of every flop (Verilator's random
       initialization).
     - stops at 1 ns
   * - ``+test=stream_errors``
     - Value TLAST on token 99 of 1,000 keys, on beat 0 of token 40, at the end
       of block 0 and on beat 0 of token 0; three tokens and one beat of
       values too many; key TLAST on beat 0 of token 37, of token 16 with
       values for 17 tokens, and of token 0 with no values. Every error job is
       followed by a clean job. 10% bubbles on the input streams.
     - 0.9 s
   * - ``+test=stalls +seed=3``
     - Jobs of 1, 16, 17, 100, 250 and 400 tokens with 30% bubbles on all
       input streams and 30% context backpressure, a value stream that stops
       for 150 cycles every 97 beats, and 85% context backpressure.
     - 0.21 s
   * - ``+test=key_end_late``
     - Key TLAST on beat 0 of token ``N``, held back by the bench until the
       values of every full block have been taken, for ``N`` of 16, 32 and
       20. The values have one token too many, one beat too many, or end on
       token ``N-1``. Every such job is followed by a clean job. 10% bubbles
       on the input streams.
     - 0.3 s
   * - ``+test=axil``
     - ID, CONFIG, unmapped reads, writes to read-only and unmapped addresses,
       address and data in either order, a read and a write of CTRL presented
       together, jobs ending with and between ``axil_clk`` edges with done
       polled and TOKENS read during the end (old or new value only), a
       clear of done swept from 5 cycles before to 5 after the event, and the
       enable cleared during a job. Then six jobs with STATUS read back to
       back (ARVALID and RREADY held high) from before the query to after
       the end. In four of them the query is presented 0 to 3 ``clk`` edges
       after a read address is taken and the last context beat is taken 2
       to 5 edges after one, so that the start and the end fall at every
       position against the reads. No read may show busy and done together,
       or neither after the first query beat, or lose done, and the job ends
       must include both ``axil_clk`` phases.
     - 0.26 s
   * - ``+test=random``
     - Eight distinct heads of realistic data, and jobs with an all-zero query
       head, queries at the largest exponent, keys of -8, subnormal, huge
       (exponent 31), zero and negative scales, values of -8 at the largest
       value scale, subnormal query elements, fully random BF16 and FP16
       fields, and all-zero values. One head pairs the largest query exponent
       with key scale exponent 31, so the score shifts left past its limit.
       A job of 9,000 tokens starts two heads at value exponent 1, and their
       odd exponents raise ``B`` to 31 in 4 and 6 steps, with all values at
       -8 in one head and 7 in the other. The two full-range jobs raise it
       one to five times in 15 of their 16 heads. No run saturates an
       accumulator, since ``|w v| <= 32,752`` and no job is longer than
       65,536 tokens. 5% bubbles.
     - 1.3 s
   * - ``+test=value_scale``
     - Jobs of 64 tokens of the same kind of data in every head: query
       elements in [1/8, 2) of either sign, random INT4 keys and values, key
       scales in [1/8, 1/2) and value scales in [1/32, 1/16), each with a
       random mantissa. Token 0 has 1/32 of that value scale in three jobs
       (``sink_low``), and zero values and a value scale of +0 in three
       (``sink_zero``), so that ``B`` rises at token 1. A seventh job has
       equal scales. Each head of these seven must keep its worst element
       within 1% of its weighted full scale. An eighth job gives token 0 1,024
       times the others' value scale (``sink_high``) and is checked against
       the model and the bound only.
     - 0.4 s

Times are Verilator's for each run, from an earlier build on an idle machine.
In ``signoff run signoff/atu_top.toml --only design,bench -j 4`` at commit
c179ac1, four runs at a time on a loaded machine, the runs took 0.44 to 3.3 s
each and 10.1 s together.

The interface leaves the time from the last value beat to the first context
beat free. The bench holds it at the design's 60 cycles in the two full-rate
runs, which have no context backpressure, so that a readout that starts before
the drain wait has ended is seen (section Mutants). A change of the drain or
readout pipeline must update ``CONTEXT_LATENCY`` in the bench.

Power-virus duty
----------------

The power-virus run must keep every key lane of every tile busy, invert every
key and value bit on each beat, and raise the maximum so that every block
rescales, all in under 20,000 cycles. The bench checks the inversion and the
length at the ports. Lane activity and rescales are internal, and the sign-off
bench must not reach inside the design (it also runs on netlists), so a second
top, ``atu_virus_probe``, instantiates the bench unchanged and reads tile
signals by hierarchical reference. It runs in the four-state simulator::

   make -f tests/virus/virus.mk virus-duty        # the committed stimulus, must pass
   make -f tests/virus/virus.mk virus-weakened    # three weakened copies, each must fail its check

Both print a PASS or FAIL line for each item, and ``virus-duty`` fails unless
all 36 lines pass (16 lanes, 8 tiles' rescales, key and value inversion,
length, ``BENCH PASS`` and the 8 tiles' inputs of section Mutants).

The rules are these:

* A lane is busy in a cycle when it works on a bit plane (``active`` in
  ``atu_key_lane``). It visits eight planes a token, one a cycle. A lane
  cannot be busy on every cycle from the first key beat to the last value
  beat: its first token reaches it 4 cycles after the first key beat (6 for
  the second lane), and it runs out of keys before the values end, because a
  block's values are taken only after the block's last score. The check
  therefore requires every lane to be busy on every cycle from its first
  plane to its last, for exactly 8 cycles per token it takes, with its first
  plane at most 4 + 2l cycles after the first key beat (lane l) and its last
  plane at most 64 cycles (16 tokens at full rate) before the last value beat.
  The probe prints each lane's share of the whole window as well.
* Every accepted key and value beat is the bitwise inverse of the previous
  accepted beat of its stream, over all 1,024 TDATA bits. TUSER is not
  checked, because it carries the scales that make the maximum rise.
* A block rescales when its correction reaches the running sum with a nonzero
  shift (``stage_correct[1]`` with ``stage_shift[1]`` not 0 in
  ``atu_value_accum``). Block 0 has no earlier maximum, so each tile must
  count exactly one rescale fewer than it has blocks.
* The last context beat comes before cycle 20,000.

``make -f tests/virus/virus.mk virus-duty`` at commit c179ac1 with this
working tree (2026-12-24) printed, for every tile and lane alike::

   PASS virus key inversion: 8191 of 8191 beats invert every TDATA bit of the beat before
   PASS virus value inversion: 8191 of 8191 beats invert every TDATA bit of the beat before
   PASS virus length: last context beat on cycle 17008, under 20,000
   PASS virus lanes tile 0 lane 0: busy on 16384 of 16434 cycles of the window (99.70%), every cycle from 125 to 16508 (fill 4, tail 46)
   PASS virus lanes tile 0 lane 1: busy on 16384 of 16434 cycles of the window (99.70%), every cycle from 127 to 16510 (fill 6, tail 44)
   PASS virus rescales tile 0: 255 rescales in 256 blocks (every block after the first must rescale)

The window runs from the first key beat (cycle 121 in this simulator's count,
120 in Verilator's) to the last value beat (cycle 16,554). Each lane is idle on 50 of its 16,434 cycles, 4 or 6 at the
start and 46 or 44 at the end, and busy on every cycle between.

``make -f tests/virus/virus.mk virus-weakened`` ran the three weakened copies
and saw each fail its own check (and, for ``repeat_beat``, the bench fail)::

   repeat_beat:  virus: value beat 5000 keeps 1024 TDATA bits of beat 4999
                 FAIL virus value inversion: 8190 of 8191 beats invert every TDATA bit of the beat before, 8192 beats sent
   flat_block:   FAIL virus rescales tile 0: 254 rescales in 256 blocks (every block after the first must rescale)
                 (the same in tiles 1 to 7)
   key_gap:      FAIL virus lanes tile 0 lane 0: busy on 16384 of 16442 cycles of the window (99.65%), 16384 of 16392 cycles from 125 to 16516 (fill 4, tail 46)
                 (the same in every lane of every tile)

The outputs of the weakened jobs still matched the model, so each run failed
on its duty check alone.

Results
-------

``signoff run signoff/atu_top.toml --only design,bench -j 3`` on the RTL of
commit da2b80f passed all twelve runs (16 of 16 items), and so did the same
run of ``signoff/atu_tile.toml``, which tests the eight tiles where they
stand (15 of 15).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sustained
     - pass, ``cycles_per_token`` 4.0239, ``lanes`` 2 (product 8.05)
   * - power_virus
     - pass, window from 100.9 ns to 13,806 ns
   * - reset_core, reset_axil, reset_both, stream_errors, stalls,
       key_end_late, axil, random, value_scale
     - pass
   * - reset_both from a random start (Verilator, seed 7)
     - pass

Each test that came with the value path's new exponent, the STATUS repair and
the checks' hold-off in shift mode was seen to fail on the RTL before its
repair (commit 7112764), with ``signoff run ... --only design,bench``:

.. list-table::
   :header-rows: 1

   * - Run
     - Result on the RTL before the repair
   * - value_scale
     - fail on the bit-exact comparison, the bound and the 1% check::

         job 0 head 6: worst error 0.101533 is 0.2372 of the weighted full scale 0.427996, limit 0.01

       The other eleven runs failed bit-exactly too, since ``w`` is now
       rounded half up. With files that a scratch copy of the model wrote in
       the earlier arithmetic, all twelve passed on that RTL, so the bench's
       other checks are unchanged.
   * - axil
     - fail at a job end (the final test; 1 error in Verilator)::

         STATUS read taken on cycle 11300, 2 clk edges after the last context beat (cycle 11298), returns 00000000, neither busy nor done

   * - reset_both, and the same from a random start
     - fail, stopped in the third cycle of the scan shift by the table
       builder's assertion (``element registers change with the gate
       closed``)

The first run of the bench, at commit e43d9c0, failed two runs: the
random-start reset run, on a design assertion that judged flops before reset
had reached them, and the stream-error run, on a job with no token (N = 0)
whose context never came, and on ERROR_TOKEN, where the model had taken the
index of the TLAST token instead of the count of tokens added. The model and
the design were corrected at commits 55649f5 and 42672d0.

``make -f tests/virus/virus.mk probe-runs`` runs every run but the random-start
one in the four-state simulator under the probe, and expects 126 PASS lines.
At commit c179ac1, before the value-scale run was added, the ten runs passed
(40 s), with the tile inputs of section Mutants held in every run (117 of 117
lines). The target has not been run with the value-scale run. The
random-start run needs Verilator's own random initialization and is not among
them.

Mutants
-------

The sign-off command's mutant check, with the bench of this page, on the RTL
of commit c179ac1 (2026-12-24):

.. list-table::
   :header-rows: 1

   * - Command
     - All modules
     - Control logic
     - Time
   * - ``signoff run signoff/atu_top.toml --only mutants -j 4``
     - 30 of 30 caught (1 proved equal)
     - 19 of 20 caught (2 proved equal)
     - 780 s
   * - ``signoff run signoff/atu_tile.toml --only mutants -j 4``
     - 30 of 30 caught (1 set aside by rule)
     - 19 of 20 caught (1 proved equal)
     - 241 s

In the release-1.1 run (``make signoff`` at commit b8a69c7) the top's draw
caught 48 mutants, counted 1 as hung (``s_axil_arready`` stuck at 0, which
stalls the bench) and 4 as equivalent, among them two on the new logic: the
reset value of ``u_status.events_last`` (also proved by our own proof
``events_last_reset``) and the activity window's count-down condition stuck
at 1, which only reopens a gate. The tile's draw caught 49, set one aside
and counted one as equivalent. One mutant survived in each, the same two as
before.

The survivors are ``total_known`` stuck at 0 in the softmax at the top and
the lost reset of ``tbl_head_we_q`` at the tile (survivor 101,
``rtl/atu_tile_io.sv`` line 74, ``u_io.rst_n_q`` stuck at 1 in the logic of
``u_io.tbl_head_we_q``). Both are proved equal to the
design by our own proofs below, under assumptions on the module's inputs that
the probe checks in every run. The table gives what was run for each of the
four survivors of earlier draws.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What was run
     - Result
   * - ``state == S_READ`` stuck at 1 in the sequencer's ``word_issue``
     - Proof ``word_issue_state``, a miter of ``atu_sequencer`` and its
       patched copy with all inputs free
     - Proved equal at the ports (abc pdr, 406 s). The sign-off command's
       own proof also finished in this draw (mutant 99, equivalent)
   * - ``drain_wait[3]`` stuck at 0
     - A patched copy of the sequencer under the bench in Verilator, then the
       new context latency check
     - Not equal. The readout starts 4 cycles earlier, so the first context
       TVALID came 56 cycles after the last value beat instead of 60 in the
       sustained and power-virus runs, with every output still correct. The
       bench now requires 60, and the sign-off draw caught mutant 102 in
       ``test=sustained``
   * - ``total_known`` stuck at 0 in ``later_written || total_known`` of the
       softmax
     - Proof ``total_known_compare_shadow`` on ``atu_softmax`` with
       assumptions on its inputs
     - Proved equal at the ports under the assumptions below (k-induction
       of depth 3 on Z3, 4 s). A
       miter of two softmax copies with the same assumptions did not finish
       in 1,200 s (abc pdr) and is not used
   * - Reset of ``tbl_head_we_q`` lost (``rst`` stuck at 0 in its logic)
     - Proof ``tbl_head_we_reset_shadow`` on ``atu_tile`` with an assumption
       on its inputs
     - Q and ``emax`` proved equal to the mutant's in every cycle in which a
       lane finishes (abc pdr, 45 s). A miter of two tiles (11,541 flops) did
       not finish in 1,200 s and is not used

``make -f scripts/proofs.mk mutant-proofs`` runs the proofs in Yosys and SBY
and writes ``build/proofs/verdict.txt``. At commit c179ac1 it took
9 minutes on a loaded machine and passed all six lines. Each proof starts from
zeros in every register, as the sign-off command's analysis does, with every
input free unless an assumption says otherwise. Clock gates are taken as the
enables of the flops behind them, constants that the RTL leaves unknown are
taken as 0, and the RTL's own assertions are dropped, except where they serve
as assumptions. A survivor passes only when proved. A time-out or an error
is a failure, and so is a proof that finds no counterexample where one must
exist. Three such checks are in the target, and each must fail as it does:

* ``bad_word_issue_credit``: ``reserved < CTX_FIFO_DEPTH`` stuck at 1 in
  ``word_issue``, which lets the readout overrun the context FIFO. The miter
  found a counterexample in 17 s.
* ``bad_total_known_no_environment`` and ``bad_tbl_head_we_no_environment``:
  the two proofs below without their assumptions. Both found a
  counterexample (6 s and 59 s), so the assumptions are what the proofs rest
  on, and both mutants do differ from the design for inputs that the top
  never gives.

The two proofs at module level rest on these assumptions:

* Softmax. Every score belongs to a key token already counted (``score_valid``
  only while ``write_count`` is below ``key_count``), and neither a key token
  nor a key end comes after the key end of the job. The softmax's own checks
  (value token only after its score is prefetched, first value token of a
  block only with the block's last compare, no FIFO overflow, and the running
  maximum) are assumed as well. The design's checks fail any bench run in
  which they fire, and the probe checks the first two in every run.
* Tile. From a cycle in which the tile is in reset until ``tbl_head_we`` comes
  with the tile out of reset, ``key_valid`` is low. The probe checks this at
  every tile in every run.

The softmax proof puts the mutant's compare pointer, running maximum and
reference beside the design's in one copy of the module, sharing the score
FIFO and the key count, which do not depend on the compare. It asserts that
the four outputs that these drive (``reference_next``, ``reference``,
``reference_taken``, ``correction_start``) agree in every cycle, together
with lemmas that make this inductive: the design's compare may fire while the
mutant still holds a score that is not the last of its block, and both load
the next score in the same cycle. The other outputs (``score_ready_next``,
``head_fraction``, ``head_ceiling``) do not read the compare, which we read
in the RTL.

The tile proof adds the mutant's ``tbl_head_we_q`` (which also loads in
reset) and the mutant's Q and ``emax`` to one copy of the tile, and asserts
that these equal the tile's own whenever a lane finishes. That is the only cycle in
which the score scale takes Q and ``emax``. Its later stages depend on the
earlier stage alone, and the score reaches the softmax only with
``score_valid``, so equal Q and ``emax`` at those cycles give equal outputs.
That last step rests on reading the RTL.

The probe's tile-input checks were seen to fail with ``make -f
tests/virus/virus.mk virus-duty PROBE_BREAK=head``, which runs a copy of the
table builder that never writes the head constants, and with
``PROBE_BREAK=key_end``, a copy of the tile spine that passes a key end with
every key beat::

   FAIL tile inputs 0: 8192 key beats before the head is written after a reset, 0 scores beyond the key count, 0 key tokens or ends after the key end
   FAIL tile inputs 0: 0 key beats before the head is written after a reset, 0 scores beyond the key count, 63 key tokens or ends after the key end

The check for a score beyond the key count was not seen to fail.

Each of the bench's own checks was seen to fail once: a flipped bit in an
expected BF16 value and a reference moved by 10% in a copy of the random run's
file gave a mismatch and a bound failure, and a copy of the design with the
query ready forced high during reset tripped the reset-window check. The
power-virus checks failed on the weakened stimulus (section Power-virus
duty), and the context latency check on the ``drain_wait[3]`` mutant above. The
1% check against the weighted full scale failed on the earlier arithmetic of
the RTL at commit 7112764 (section Results).

Coverage
--------

The sign-off command's coverage check builds the bench with line and branch
coverage and adds up every run. The bar is 90% of lines and 90% of branches at
each level, where the tile level counts the tile's modules only. No part of
the RTL is excluded.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``atu_top``
     - 1,452 of 1,452 (100%)
     - 667 of 669 (99.7%)
   * - ``atu_tile``
     - 582 of 582 (100%)
     - 355 of 355 (100%)

These come from ``signoff run signoff/atu_top.toml --only
lock,design,bench,coverage,mutants`` and the same for ``signoff/atu_tile.toml``
with the eleven runs above, on the RTL of commit fd34bdd.

Before ``key_end_late`` was added, the top reached 666 of the 669 branches on
the same RTL. The third was the arm in
which the sequencer finds every sent token valued while the value stream is
still open and the key stream has just ended on beat 0 of a token, and turns
the remaining value beats into surplus. The key stream normally runs well ahead
of the values, so this needs a key end that comes after the values of a full
block. The run holds it back for that. We saw it catch a copy of the sequencer
in which that arm ends the value stream instead: the first job stopped with 33
of its 34 value beats taken, while ``stream_errors``, ``stalls`` and ``random``
still passed.

Two branches of the sequencer are not reached, and no input can reach them:

* The drain state's wait for the tiles' ``busy`` after the fixed drain wait.
  ``busy`` follows the last value beat through a pipeline of fixed length,
  and each correction rides with the first value token of its block, so none
  lands after the last beat. A probe in a scratch copy of the RTL saw
  ``busy`` high at the sequencer at most 8 cycles after the stream state
  ended, in every job of the eleven runs but the random-start one, and the
  wait ends on the 13th. This is the margin behind the ``drain_wait[3]`` mutant
  above.
* The zero arm of ``publish_cycles``. A job reaches the publish state only
  after its key TLAST has been taken, and the key beat that sets ``key_done``
  also sets ``cycles_running``, while job start and reset clear both. CYCLES
  reads 0 for a job that took no value beat because ``cycles_total`` is
  cleared at job start.

Both are counted as missed rather than excluded, since the bar holds with them
and an exclusion would have to follow every edit of the sequencer.

Flat timing across the hierarchy
--------------------------------

Sign-off times each level alone: the tile on its own layout, and the top with
every tile instance replaced by the tile's timing view. ``make flat-timing``
times the top with the tile's own logic in all eight instances, so that paths
across the tile boundary see the real cells, wires and clock tree on both
sides, and the paths inside each tile see the clock as the top delivers it.

``scripts/flat_timing.tcl`` runs in the layout tool's timer, one mode and one
corner a session, with that corner's Liberty files (SS for slow, FF for
fast). It reads the tile's final netlist and the top's, links ``u_tile_0`` to
``u_tile_7`` as instances of the tile's netlist, reads the top's SPEF at the
top and the tile's under each instance (``read_spef -path u_tile_N``), and
then the mode's constraints with the clock tree marked as built, so the 5%
derates and the uncertainties are those of sign-off. The same script times
each level alone for comparison (the top with the tile's Liberty view, and
the tile with its own constraints), which makes twelve sessions. Each writes
its reports to ``build/flat_timing/VIEW/MODE_CORNER/``.

Port budgets count from the mean clock arrival at the top's own registers, as
in the top's sign-off. In a flat session the constraints' procedure that finds that register
would take the tiles' registers into the mean, so a flat session takes the
reference registers that the top's own session of the same mode and corner
chose, and reads a copy of the constraints with those in place of that procedure.
A first run without this put the reference inside ``u_tile_0`` and read a
query input 13.6 ps later than sign-off does.

A session fails, with a FAIL line and exit code 1, when an input or Liberty
file is missing or empty, a module other than a filler, decap or tap cell is
undefined, the eight tile instances are not all there and linked as expected,
reading a SPEF gives any warning, a driver with a load has no parasitics or
only part of them, or a report holds no timed path. The summary
(``build/flat_timing/summary.txt``) fails when a session failed or a flat
session has negative setup or hold slack. We saw these fail: a missing top
SPEF, the tile's SPEF given as the top's (3,004 warnings), a top SPEF read
against an older netlist, a tile SPEF with the parasitics of 50 nets removed,
and a tile netlist without ``atu_tile`` (the last three in OpenSTA, before the
script moved to the layout tool's timer).

The figures below are from ``make flat-timing`` (33 s) on the final netlists
and SPEF files of both levels at commit 00447c1. Slack is in ps; "in" and
"out" are the worst paths through a tile input or output pin, clock pins
left out.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS flat / top alone / tile alone
     - Hold WNS flat / top alone / tile alone
     - Setup in, out (flat)
     - Hold in, out (flat)
   * - func, slow
     - 0.0 / 0.0 / 23.1
     - 17.8 / 27.5 / 17.8
     - 75.5, 0.0
     - 121.0, 69.5
   * - func, fast
     - 176.5 / 176.7 / 317.7
     - 7.7 / 9.8 / 7.7
     - 233.0, 176.5
     - 47.1, 30.6
   * - shift, slow
     - 4,315.1 / 4,315.4 / 5,639.7
     - 17.8 / 27.5 / 17.8
     - 4,315.1, 4,569.4
     - 121.0, 69.5
   * - shift, fast
     - 4,759.9 / 4,760.0 / 5,817.7
     - 7.7 / 9.8 / 7.7
     - 4,816.4, 4,759.9
     - 47.1, 30.6

Every TNS is 0. The setup WNS of 0.0 ps at func slow is a lockup latch that
borrows time, in the top alone as well. The worst slack inside any tile is
the tile's own (23.0 ps setup, 7.7 ps hold at FF), so the tile's views and its
clock pin's place in the top's tree hold up when the tile is timed in place,
and boundary paths agree with the top alone within 0.5 ps.

Flat timing here does not judge slew, capacitance or fanout limits, clock
slew or port skew, and does not time the typical corner. The timer counts the
coupling capacitance in the SPEF files as capacitance to ground.

Scan shift and reset checks
---------------------------

Two short simulations outside the bench cover what its ports cannot show.
Both run in the four-state simulator, print a PASS or FAIL line for each
item, and fail when any line fails or when a log lacks its lines.

Scan shift
~~~~~~~~~~

``make scan-shift`` writes the gate netlist of the furthest stage that each
level has reached (``3_place`` to ``6_final``, skipping a database older
than the stage before it) into ``build/scan_check`` and simulates shift mode
on it. The top runs with the tile's netlist in each of ``u_tile_0`` to
``u_tile_7``. The cells are the PDK's RVT behavioural models, copied under
the L, R and SL names with their timing sections removed. Flop and latch
outputs change 10 ps after the clock, so that a flop behind a deeper branch
of the clock tree, whose buffers have no delay here, cannot capture its
neighbour's new value. The check is functional. Shift timing, including hold
across the lockup latches, is left to timing analysis of the shift mode in
sign-off and, since release 1.2, in the flow's own shift stage, whose report
stops if any register sees no rising clock edge.

Each chain is first traced back from ``scan_out[c]`` through scan flops,
lockup latches, buffers and inverters to ``scan_in[c]``. Its flop count must
equal the length in the flow's chain report of the level (which also counts
each chain's hops between clock gates) (at the top, its own
flops plus chain c of every tile), and it must pass the tiles in the reported
order. SDFH flops have only QN, so a chain inverts when its flops and
inverters add up to an odd number.

The simulation holds ``scan_en`` at 1, drives ``clk`` and ``axil_clk`` from
one 100 MHz source and leaves every functional input at X. All chains shift
together through four segments, each as long as the longest chain: a walking
one, alternating bits, xorshift32 random bits and zeros. Bits are driven and
sampled on the falling edge. From cycle n on, where n is the reported length,
the output must equal the input of n cycles before, inverted when the chain
inverts, and must never be unknown.

Results on ``build/atu_tile/6_final.odb`` and ``build/atu_top/4_cts.odb`` at
commit 77344c3:

.. list-table::
   :header-rows: 1

   * - Chain
     - Tile flops (inverters)
     - Top flops (inverters)
     - Top output
   * - 0
     - 916 (26)
     - 9,263 (208)
     - inverted
   * - 1
     - 916 (8)
     - 9,264 (64)
     - not inverted
   * - 2
     - 917 (0)
     - 9,271 (0)
     - inverted
   * - 3
     - 916 (4)
     - 9,264 (32)
     - not inverted
   * - 4
     - 916 (2)
     - 9,264 (16)
     - not inverted
   * - 5
     - 917 (52)
     - 9,271 (416)
     - inverted
   * - 6
     - 916 (34)
     - 9,264 (272)
     - not inverted
   * - 7
     - 917 (12)
     - 9,272 (96)
     - inverted

Every top chain passes 9 lockup latches. All 16 chains passed, with each
walking one out after exactly the chain length. The whole target took 20 to
29 s, of which the simulations took 1.2 s for the tile and 17.6 s for the top.

We saw the check fail with ``make scan-shift SCAN_BREAK=3:400``. That moves
the SI pin of flop 400 of tile chain 3 to the SI net of the flop before it
in a copy of the netlist. The trace then found 915 flops against 916, and the
simulation printed::

   FAIL atu_tile chain 3: 1373 of 2752 bits wrong (0 unknown), first at cycle 917, walking one out after 915 cycles, 916 flops expected
   FAIL atu_top chain 3: 4671 of 27824 bits wrong (0 unknown), first at cycle 9264, walking one out after 9256 cycles, 9264 flops expected

Control outputs after reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make reset-x`` simulates the RTL of ``atu_top`` from an all-X start, with
the PDK's model of the clock gate. Both resets are asserted from time 0.
``rst_n`` is released after 8 ``clk`` cycles and ``axil_rst_n`` after 8
``axil_clk`` cycles, the minimum lengths in the Granite-ATU specification,
section "Clocks, resets and modes". The valid and ready inputs and
``scan_en`` are held at 0, and data, address, TUSER and TLAST inputs stay X.
From the release of the later reset, 13 outputs are sampled on every falling
``clk`` edge for 200 cycles and must be 0 or 1 in every sample. They are all
TREADY, TVALID and TLAST outputs, AWREADY, WREADY, BVALID, BRESP, ARREADY,
RVALID, RRESP and ``scan_out``. The run also fails if no output was unknown
before reset. 10 of the 13 were, and the other three are constants.

Its first run, at commit 77344c3, failed on ``m_axis_ctx_tlast``: the flop was
loaded with the context data only when a beat entered the port register and
had no reset, so it stayed unknown until the first context beat. It now has a
reset, and the check passes all 13 outputs.

We saw the check fail on a known fault with
``make reset-x RESET_X_DROP=s_axil_rvalid``, which removes the reset of
``s_axil_rvalid`` in a copy of the RTL. ``s_axil_rvalid`` was then unknown in
all 200 cycles and ``s_axil_arready`` from cycle 8 on.

Not covered by these checks: capture cycles and test patterns, shift timing,
scan on the RTL, each reset alone and random start states (the bench runs
those), and the routed top, which the scan check will read once it exists.

Clock gates of release 1.1
--------------------------

Release 1.1 gates the clocks of the top's units that hold still while keys
and values stream (Granite-ATU floorplan, clocking and power grid, section
Clocks). The function at the ports must not change, and three checks hold
it:

* Every gate that opens in a window has a simulation-only assertion beside
  its registers: while the gate is closed, each register's next value equals
  the one it holds, compared with ``===``. An assertion fails the bench run
  in which it fires, so all eleven bench runs check every gate in every
  cycle. A readout pin window of depth 1 in place of 4 failed all eleven runs.
  The activity window also asserts that its count never passes its depth.
* The lockstep run (``make lockstep``, ``tests/lockstep``) simulates the
  release-1.0 RTL and the working RTL side by side on random traffic with
  resets of every kind in mid-traffic, and compares every output port in
  every cycle, and the outputs of the gated units as well. Its known faults
  (``make lockstep-fault``) must fail it.
* A proof (``make lockstep-formal``) shows the gated readout chain equal to
  the release chain, register for register, under the top's readout timing,
  which the lockstep run checks. The normalizer's lanes and the table
  builder have no such proof; the assertions and the lockstep run stand for
  it.

The routed netlist is proved equal to the new RTL as before, and every chain
of the routed netlists is shifted (section Scan shift and reset checks).

Readings of the specification
-----------------------------

Where the documents leave room, the bench takes the plainest reading:

* ERROR_TOKEN follows the Granite-ATU interface: the number of tokens whose
  values were added for an early value TLAST, and ``N`` for a key TLAST on
  beat 0 and for the first surplus value beat. It is checked only in jobs with
  an error.
* A job whose key stream ends on beat 0 of token 0 has ``N = 0``, adds no
  values, sets only ``key_half`` and sends 64 zero beats.
* A stream beat may still be taken on the first three ``clk`` edges after
  ``rst_n`` falls, since ready falls within three cycles. The bench reports
  such beats and presents the next job's beats only from the fourth edge on.
* The AXI4-Lite responses may still complete on the fourth ``axil_clk`` edge
  after ``axil_rst_n`` falls, since only ready outputs drop a cycle early.
* A status flag becomes visible some cycles after its event. The bench polls
  STATUS for up to 16 reads before it compares the flags.
* Busy and done are the exception, because the interface defines busy from
  the first query beat taken to the last context beat taken and sets done on
  that last beat. A STATUS read whose address is taken on a later edge than
  the first query beat must therefore show busy or done, never neither, until
  done is cleared.
* For a clear of done swept across the event, the flag must read 0 when the
  event came more than one cycle before the write data was taken, and 1 when
  it came after the write response. Between the two either value passes.
* A read presented together with a write of CTRL must return the old value if
  it is taken no later than the write.
* CYCLES may count the edges between the two beats or include both ends. It is
  not checked for jobs with surplus value beats.

Not covered
-----------

* The timing of each correction against its block's last compare and the tile
  pin rules are internal and cannot be seen at the ports. The bench does not
  check them itself; the design's own assertions do, in every run.
* Contexts longer than 9,000 tokens are not run, so the running sum is never
  near its 34-bit limit.
* Partial write strobes are not exercised by this bench.
* The RTL has no scan chains, so its flops load their functional inputs
  during the bench's scan shift and ``scan_in`` reaches nothing. The chains
  themselves are shifted in the netlist check (section Scan shift and reset
  checks).
* Heads that clamp a score, a weight or an accumulator, or whose corrections
  exceed 63, are checked against the model only, not against double precision.
* Heads that clamp a score or an accumulator, or whose corrections exceed 63,
  are checked against the model only, not against double precision.
* The 1% check against the weighted full scale covers the seven marked jobs
  of the value-scale run. A token 0 with 1,024 times the value scale of the
  rest can leave a head off by up to 6.6% of its weighted full scale under the
  specification's arithmetic (section Measured tightness), so that job is
  held to the model and the bound only.
* A clear and its event cannot be forced into one ``clk`` cycle from the ports.
  The sweep covers the window around it.
* The random start state relies on the build keeping Verilator's default
  ``--x-initial unique``, so that ``+verilator+rand+reset+2`` takes effect. It
  did in the sign-off build, where the design's assertion fired from it.
* The power-virus duty and the tile inputs that the mutant proofs assume are
  checked by the probe, which runs in our own targets and not in sign-off,
  and only on the RTL. The probe does not run the random-start reset run.
* The context latency of 60 cycles is the design's, not the interface's. It
  is checked in the two full-rate runs only.
* The mutant proofs start from zeros and are made at module level. The
  step from the tile's Q and ``emax`` to its outputs, and the softmax outputs
  that do not read the compare pointer, rest on reading the RTL.
