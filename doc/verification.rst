Hatfield-STSV verification
==========================

The design is verified against a reference model in Python (``model/stsv_model.py``), which computes the windows,
first paths, phases, verdicts and accepted-segment sums of the interface page from a compact description of each
frame. The generator ``tests/cases/gen_cases.py`` writes those descriptions, with the model's expected results, into
the case files under ``tests/cases/``. The self-checking testbench ``tb/stsv_tb.sv`` reads a case file, builds the
beats and the polarity stream of every frame from the same description, drives the block and compares what it sees
at the ports and over AXI4-Lite with the expected results.

Stimulus
--------

Both the model and the testbench build the stimulus from the rules below, so a case file stays small even for
full 4,096-pulse segments.

**Random numbers.** Every sequence comes from 32-bit xorshift, with a non-zero seed. One step is

.. code-block:: text

   x = x ^ (x << 13)      (kept to 32 bits)
   x = x ^ (x >> 17)
   x = x ^ (x << 5)       (kept to 32 bits)

and its result is the next value. The first value used is the result of the first step, never the seed itself.

**Polarity.** Word ``w`` of a frame's polarity stream is the ``w + 1``-th value of the sequence seeded with the
frame's polarity seed, for ``w`` from 0 to ``4 * L / 32 - 1``. A seed of 0 gives a stream of zero words, in which
every sign is -1, for the full-scale case of the accumulator range. A foreign sign sequence (an attacker's pulses) is
built the same way from its own seed.

**Samples.** The beats of antenna ``a`` are numbered from its ``sof`` (beat 0), and the frame sends beats 0 to
``S + 3 * G + 4 * L + 15``, or only to its last tail beat ``S + 3 * G + 4 * L + 7`` when the next frame follows it.
Chip ``k`` of beat ``b`` is chip ``n = 8b + k``. Its I sample is

.. code-block:: text

   I(n) = clamp(noise_I(n) + sum over paths of path_I(n), -32, 31)

and Q alike. A path has a delay ``d`` in chips (0 to 63), a sign source (the frame's polarity, or a foreign
seed), and an I and a Q amplitude for each segment, ``amp_I[s]`` and ``amp_Q[s]``. With ``m = n - 8S - c - d``,
the path adds nothing unless ``m >= 0`` and ``m`` is a multiple of 8. Then ``p = m / 8``, ``s = p div (L + G)`` and
``q = p mod (L + G)``, and when ``s < 4`` and ``q < L`` it adds ``sign * amp_I[s]`` to I and ``sign * amp_Q[s]``
to Q, where ``sign`` is +1 for bit ``s * L + q`` of its sign source equal to 1 and -1 otherwise.

**Noise.** Antenna ``a`` has a noise seed and a noise amplitude ``A`` (0 to 31). For every chip in beat order, and
chip order within a beat, one value ``r`` of the noise sequence is drawn, also when ``A`` is 0:

.. code-block:: text

   noise_I = (r & 0xFF) mod (2A + 1) - A
   noise_Q = ((r >> 8) & 0xFF) mod (2A + 1) - A

Case files
----------

A case file is read with ``$readmemh`` as 32-bit words, one per line. Numbers that can be negative (amplitudes) are
written in 32-bit two's complement. A header of 16 words is followed by one block of 512 words per frame, and
frame ``i`` starts at word ``16 + 512 i``. Unused words are 0.

.. list-table:: Header
   :header-rows: 1

   * - word
     - content
   * - 0
     - 0x53545343
   * - 1
     - layout version, 1
   * - 2
     - number of frames
   * - 3, 4, 5
     - values written to ``SEG_CFG``, ``TEST_CFG`` and ``ARM_CFG`` before the first frame
   * - 6
     - ``rxN_clk`` period in ps (0 means 16,020)

.. list-table:: Frame block
   :header-rows: 1

   * - offset
     - content
   * - 0
     - frame number (0 to 15)
   * - 1
     - polarity seed
   * - 2
     - 1 when the generator sends this frame's polarity, 0 when it leaves the frame out
   * - 3
     - frame number that the generator puts on ``pol_frame``
   * - 4
     - event: 0 none, 1 ``rxN_rst_n`` of one antenna, 2 ``core_rst_n``, 3 ``axi_aresetn``, 4 polarity held back,
       5 beats of one antenna stop
   * - 5
     - antenna of the event (for kinds 1 and 5)
   * - 6
     - beat of antenna 0 at which the event starts
   * - 7
     - length of the event in cycles of the clock of that reset (for kind 4, the beats of antenna 0 for which the
       generator withholds the frame's first polarity word)
   * - 8
     - 1 when the frame follows the one before it: that frame ends at its last tail beat, and this frame's ``sof``
       comes in the next ``rxN_clk`` cycle, without waiting for the verdicts and sums of the frame before. 2 when
       the frame before is cut right after the last tail beat of its segment 0 by beats that overflow its FIFO (the
       test plan gives their timing), and this frame's ``sof`` comes right after the cut. 3 when this frame's
       ``sof`` ends the frame before after the beats that word 11 of that frame gives
   * - 9
     - 0, or 1 plus the antenna that paces the polarity words: every word after the first is held until that
       antenna sends the beat of the word's first pulse
   * - 10
     - 0, or the frame's own ``SEG_CFG``, which the testbench writes before the frame. A frame that follows the
       one before it has the same value
   * - 11
     - 0, or the number of beats after which the next frame's ``sof`` ends this frame (word 8 of the next frame is
       3)
   * - 12
     - bit ``a`` set when the testbench reads every sum of antenna ``a`` back in full while frames follow one
       another
   * - 16 + 120 a
     - block of antenna ``a``, below

.. list-table:: Antenna block
   :header-rows: 1

   * - offset
     - content
   * - 0
     - bit 0: beats are sent; bit 1: preamble timing is sent
   * - 1, 2
     - STS start beat ``S``, chip offset ``c``
   * - 3
     - ``rxN_clk`` cycles by which this antenna's ``sof`` follows that of antenna 0
   * - 4, 5
     - noise seed, noise amplitude
   * - 6
     - number of paths (0 to 4)
   * - 7
     - beat of this antenna after which ``preN_valid`` is given
   * - 8 + 10 k
     - path ``k``: delay, foreign seed (0 for the frame's polarity), ``amp_I[0..3]``, ``amp_Q[0..3]``
   * - 48
     - expected: bit 0 a verdict is given, bit 1 its value, bit 2 the antenna's 64 words of top bank
       ``frame % 2`` are known after this frame
   * - 49, 50, 51
     - expected first path, phase, accepted segments
   * - 52 to 55
     - expected first path of each segment (for reports only, not visible at the ports)
   * - 56 + t
     - expected word ``t`` of the antenna's area in top bank ``frame % 2`` after this frame

Reference model
---------------

``model/stsv_model.py`` computes the samples, windows, bank words, segment results, verdict, phase and
accepted-segment sum of every antenna from the frame description. Its ``TAPS`` is 40, the default of ``stsv_corr``,
and ``tests/test_model.py`` fails when the two differ. Taps 40 to 63 are 0 in every bank word and sum that the model
writes. It needs Python 3 and NumPy, and a frame of four antennas with 4,096-pulse segments takes about half a
second. The command ``python3 model/stsv_model.py tests/cases/NAME.hex --frame N`` prints the results of frame ``N``
and compares every word of the file with the model, with exit status 1 on a difference.
``python3 tests/cases/gen_cases.py`` writes the case files again from fixed seeds, and
``python3 tests/test_model.py`` runs the model's own checks.

The model also decides which antennas give a verdict. An antenna gives none when it has no beats or no preamble
timing, when its timing comes 16 beats or more after its ``S`` (the timing is refused), when its receive reset comes
before its preamble timing (no ``sof`` has been read since) or while it is armed, when its beats stop while it is
armed (its FIFO stays empty), when a core reset falls in the frame, when the next frame cuts it after segment 0, and
when the frame's first polarity word reaches it 12 beats or more after its ``S``, because its FIFO then overflows. A
frame whose polarity the generator leaves out is the last of these cases. An AXI reset changes no verdict. For the
broadcast's join window we take the core clock period as 7,143 ps. The window ends 48 beats after the earliest ``S``
of the armed antennas (or after the end of a polarity hold, if that is later), and an antenna that arms after it gives
no verdict. Every case keeps these times at least 16 core cycles from the boundary that decides the outcome, so that
no result depends on a latency the implementation may choose, and the model refuses a case that does not. For the
preamble timing this means an ``S`` at least 9 beats after the timing's own beat.

A frame that the next frame's ``sof`` ends gives no verdict. The model refuses such a frame unless each antenna with a
timing has it at beat 4 or later and at least 8 beats before that ``sof``, has its ``S`` after it, and, when its
receive reset ends the frame first, gets that reset at least 8 beats after the timing and at least 16 beats plus its
length before that ``sof``. When the frame follows a complete one, an end that falls in the complete frame's segment 3
writeback leaves that frame's verdict and sum as they are (interface page, Ending early).

The cut frames of ``wb_abort`` get their timing at beat 3, about 8 core cycles after the ``sof`` is captured and 4
after the partition has read it. The generator judges them with the timing at beat 4, the earliest that the model's
rule allows, and writes beat 3 into the case. The expected verdicts of ``arm_silent`` and ``arm_skew`` come from the
frame protocol of the integration notes rather than from the model's join window, since the join window is what those
runs check: an antenna with beats and a timing gives a verdict when the timing reaches the block at least 24 beats
before its ``S`` and the STS reaches every such antenna within 64 beats of the first. The generator counts one beat
more on each rule and refuses a case that breaks either. The model still computes their windows and sums.

Each frame is computed with its own ``SEG_CFG`` where it has one. The model refuses a case whose ``SEG_CFG`` the
register would refuse (a gap under 40 beats, or one-word segments with a gap under 104) and a frame that follows
one of another ``SEG_CFG``.

A top bank area becomes known when a verdict of that antenna writes it, and stays known through later frames of the
case. A core reset makes every area unknown again, because it may cut a sum short. Bit 2 of word 48 reports this,
and words 56 to 119 then hold the last value written.

.. list-table:: Case files
   :header-rows: 1

   * - case
     - frames
     - what it covers
   * - ``workload``
     - 2
     - full segments on all antennas with multipath and noise, the power activity
   * - ``rate``
     - 2
     - ``rxN_clk`` at 14,280 ps, and with polarity seed 0 the accumulator range and the full-scale accepted sum.
       Frame 1 follows frame 0 with its STS 28 beats after its ``sof``
   * - ``offsets``
     - 11
     - every chip offset on every antenna, first paths near tap 0 and tap 39, and one path on every antenna
       beyond the window, so that each delay from 40 to 63 is used and must read as 0. Frames 8 and 9 put -32 on
       every I and Q lane of every antenna, and frame 10 reads a weak window right after full-scale taps
   * - ``attacks``
     - 7
     - early-tap energy, cicada, moved first path, amplitude ratio, phase flip, a clean frame, and amplitude ratios
       just above and just below the limit
   * - ``rx_resets``
     - 4
     - ``rx2_rst_n`` alone in the middle of frame 0, and between ``sof`` and the preamble timing in frame 2
   * - ``rst_core``, ``rst_axi``
     - 3, 3
     - each reset alone in the middle of a frame (frame 0, and frame 1 for the AXI reset, so that ``EVENT`` bits
       are pending)
   * - ``silent``
     - 7
     - a silent antenna, a missing preamble timing, a frame without polarity, an antenna whose beats stop in
       segment 1, and a preamble timing 40 beats after ``S``, all with a gap of 57 beats
   * - ``polstall``
     - 14
     - ``sof`` of the antennas up to 60 cycles apart while ``pol_valid`` stays high, a frame paced by antenna 1, a
       frame that follows it, five frames back to back with two-word segments and a gap of 40, and five with
       one-word segments and a gap of 104 (frames 9 to 13, with their own ``SEG_CFG``)
   * - ``axi``
     - 8
     - AXI4-Lite traffic against verdicts and bank writes
   * - ``loss``
     - 4
     - a held first polarity word, so every FIFO overflows in frame 0, and frame 2 cut by lost beats after its
       segment 0, with frame 3 right after it
   * - ``abort_bank``
     - 25
     - two-word segments with a gap of 40, rows of a frame, a frame that arms and is cut by the next ``sof`` eight
       beats after arming, and two more frames back to back, once with an ``rx1_rst_n`` pulse in place of the ``sof``
   * - ``arm_silent``
     - 1
     - four-word segments, three antennas whose timings come in one core cycle and one with beats but no timing
   * - ``arm_skew``
     - 3
     - four-word segments, the STS of four antennas 63 beats apart in both orders with every timing 30 beats before
       ``S``, and a frame with small skews after them
   * - ``seg_cfg``
     - 12
     - one antenna per frame in turn, each frame with its own ``SEG_CFG`` (words 2 to 6, gap 40 to 80, every shift
       unlike the one before), chosen so that segment 3 scaled with the next frame's shift would change its verdict
       or its accepted-segment sum
   * - ``wb_abort``
     - 27
     - two-word segments with a gap of 40, complete frames each followed at once by a frame that antenna 0 arms in
       their segment 3 writeback and that the next ``sof`` ends 20 to 29 beats after its own, once ``rx0_rst_n`` at
       beat 24 and twice after the writeback

``rx_resets`` holds the frames of ``rst_rx`` and then those of ``prereset``, word for word. The generator still
writes those two files, and no run reads them on their own.
