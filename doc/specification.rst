.. ============================================================================
.. specification.rst    dmttx block specification
.. ============================================================================

=============================
dmttx transmit DSP, datasheet
=============================

1 Design
========

dmttx is the transmit DSP of one DMT optical lane. A bit stream from the FEC
encoder arrives on a 32-bit AXI4-Stream port. The block maps it onto tones 1
to 127 of real DMT symbols, packs two real symbols into one 256-point complex
IFFT, adds a 16-sample cyclic prefix and drives an 8-bit DAC over a port of
eight samples a beat. The core clock is 1.125 GHz (888.8 ps). At two complex
points a cycle the lane emits 4.5 GS/s, one 272-sample symbol every 68
cycles, and the DAC port carries a beat of eight samples every other cycle.

The block is one flat level named ``dmttx`` in ASAP7 and is signed off at SS
(0.63 V, 100 C), TT and FF. The sizing parameter ``POINTS`` gives the complex
points handled each cycle, 2 or 4, and the delivered build uses 2, the size
nearest the planned 50,000 cells in the trial synthesis (51,717 cells at 2
against 67,243 at 4). The specification's goals at this size are 68 cycles a
symbol and a latency of at most 312 cycles. The same sources built at
``POINTS`` = 4 give the derivative dmttx4, with twice the throughput (34
cycles a symbol, latency at most 184 cycles), which is closed beside the
block with its own sign-off configuration, dmttx4, and its own limits. It is
signed off (run signoff-12). It was synthesized to 66,849 cells and placed with
75,761, and closes setup at +29.3 ps (func, SS) and hold at +8.5 ps (FF,
every mode). Its testbench runs the meeting case timed for four points,
because the locked case is timed for two (design review finding F11).
Figures in this document are given for both sizes where they differ.

The RTL was frozen at commit c18c647, which made two points the built size,
with the outline of 193.968 x 121.230 um (section 10). It changed at commit
cd255a2, where the run ``reset_tone`` failed (design review finding F7), and
was frozen there with the same outline. At commit eb6de08 the package took
its built size from the define ``DMTTX_POINTS`` (2 when it is not set), so
that the derivative can share the sources (design review finding F8). No
logic changed, and the block reproduced its release 1.0 figures in run
signoff-08. Revision B (release 2.0) changed the RTL for two reasons: the
output mute of section 11 moved into it from the metal-only change of
release 1.4, and the register-file wrappers gate their ports' clocks
(section 6.1), after the power report of release 1.4 found most of the
workload's power in the macros' clock pins (power document, section 9). A
later change of the RTL needs a reason from a report, a review or a
failing test.

The units form one pipeline, in the order below.

.. code-block:: text

   s_axis --> ingress --> mapper --> PAIR banks --> pass 1 --> MID banks
                 |           ^                                    |
                 |       tone table                               v
                 |       (TT0, TT1)                pass 2 <-------+
                 v                                    |
            register block                            v
                                        OUT banks --> output --> dac

2 Ports
=======

The ports are grouped by interface. Each interface has its own prefix and die
edge, as the following table gives.

=================  ========================================  =====  ===============  ==========  ================
Interface          Ports                                     Dir    Edge             Clock       Budget
=================  ========================================  =====  ===============  ==========  ================
Stream in          ``s_axis_tdata[31:0]``                    in     north            clk_core    in 355 ps
                   ``s_axis_tvalid``                         in
                   ``s_axis_tlast``, ``s_axis_tuser``        in
                   ``s_axis_tready``                         out                                 out 400 ps
DAC                ``dac_data[63:0]``, ``dac_valid``,        out    south            clk_core    out 445 ps
                   ``dac_first``
Register port      ``reg_req``, ``reg_we``                   in     west             clk_reg     4 ns in and out
                   ``reg_addr[15:0]``, ``reg_wdata[31:0]``   in
                   ``reg_ack``, ``reg_rdata[31:0]``          out
Test               ``scan_clk``, ``scan_mode``,              in     west             scan_clk    section 9
                   ``scan_en``, ``scan_in[15:0]``
                   ``scan_out[15:0]``                        out
Core clock, reset  ``clk_core``, ``rst_core_n``              in     north, east end
Register clock,    ``clk_reg``, ``rst_reg_n``                in     west
reset
=================  ========================================  =====  ===============  ==========  ================

The east edge has no pins. Budgets count from the mean clock arrival at the
block's registers. The test ports have no function in func mode, but
``scan_out`` is driven by the last flop of its chain, so the test ports are
timed against ``clk_core`` there with a quarter of the 888.8 ps period
(222 ps) as their budget, which the 1.25 GHz grade keeps in ps. In shift and
capture modes every port is timed against ``scan_clk`` with 2 ns of its 5 ns
period, in and out, because the tester drives and strobes them on that
clock. Every mode holds ``scan_en``, so its budget binds only the layout
flow and the own scan-enable check, which times it on ``scan_clk`` with
2 ns outside the block. Both resets are active low and asynchronous at the
pin, and a pulse of any width resets its domain (section 8.2). The scan
ports stand in the RTL, where ``scan_out`` is driven low. The chains
are stitched in the layout (section 9).

3 Stream format
===============

3.1 Symbols and pairs
---------------------

A symbol is a sequence of stream words. ``s_axis_tlast`` marks its last word.
A symbol takes at least one word and starts on a word boundary. Its bits are
taken from bit 0 of the first word upward, then from bit 0 of the next word,
and tone 1 takes the lowest bits. Bits of the last word that no tone uses are
padding and are dropped.

Symbols pair up in arrival order. The first symbol after a core reset is
symbol A and the next is symbol B. Symbol A becomes the real part and symbol B
the imaginary part of one complex IFFT input (section 5.3).

3.2 Profiles and marks
----------------------

A loading profile is 128 tone entries and a last-tone number. Eight profiles
are held. Tone ``k`` of the active profile has an order ``b[k]`` (bits, 0 to
6) and a gain ``g[k]`` (12 bits, unsigned). Tones above the profile's last
tone, and tone 0, carry no bits and are zero. The bits of a symbol are
therefore the sum of ``b[k]`` for ``k`` = 1 to the last tone. An order code
of 7 is mapped as order 0.

``s_axis_tuser`` on the first word of a symbol marks it. A marked symbol
copies the core's pending profile and its last tone into the active profile
and is mapped with them. The flag is read on the first word of a symbol only.
The mark applies when the mapper starts the symbol, which for a symbol of one
word is before that word is taken (section 3.4).
A mark with no change outstanding copies the pending profile again, which is
the active one. Only a ``LAST_TONE`` write to that profile since the last
mark then takes effect.

3.3 Stream errors
-----------------

=======================================  ================================================
Case                                     Outcome
=======================================  ================================================
``s_axis_tlast`` early (the symbol's     A tone whose bits are not all present, and all
words end before its last tone)          tones after it, are zero. ``SHORT`` is set.
``s_axis_tlast`` late (words remain      The words up to and including the one with
after the last tone has its bits)        ``s_axis_tlast`` are accepted and dropped. Status
                                         bit ``LONG`` is set.
``s_axis_tuser`` on a later word         Ignored.
=======================================  ================================================

The core raises ``SHORT`` when the mapper reaches the first tone whose bits
are missing, and ``LONG`` when the mapper finishes the long symbol. The
dropped words of a long symbol A do not wait for the mapper, so ``LONG`` can
be raised about one output slot after they have been taken.

3.4 Flow control
----------------

``s_axis_tready`` is paced by the mapper. A word that is not the last of its
symbol is taken once the bit buffer has room for it. The last word of a
symbol (the word with ``s_axis_tlast``) is held on the bus, with
``s_axis_tready`` low, while the mapper reads its bits. It is taken in the
cycle in which the mapper finishes the symbol. For symbol B that cycle is
also held until the pair's output slot is free (section 7.2). AXI4-Stream
keeps ``s_axis_tdata`` stable while a word waits, so no copy of the word is
needed.

The mapper finishes a symbol at its final group, the tone group of the
symbol's last tone, or group 1 when that is group 0 (section 7.1). The
cycle in which the mapper finishes symbol B is the pair's start, ``t0``. For
a well-formed symbol B it is the cycle in which its last word is taken, and
all later stages run on a fixed schedule from ``t0``.

The latency is counted from the last input bit of the pair, not from the
take of its last word, so the wait of that word on the bus is not part of it
(section 7.3).

A short symbol B (section 3.3) is a stream error. Its last word can be taken
before the mapper finishes, so its pair's latency, counted from the last bit
of that word, can exceed that of a well-formed pair by up to
``128/POINTS - 1`` cycles. For a long symbol B, ``t0`` comes before the
dropped words, which are taken from ``t0 + 1`` on. When the ingress knows
the profile's word count, the word that completes B's bits is taken at
``t0 + 1`` too, ahead of the dropped words, so the pair's first prefix beat
comes one cycle sooner after that take than after the last word of a
well-formed B.

The ingress learns a profile's word count from the last symbol mapped with
it. Until it knows the count (the first symbol after a switch), it takes a
word after the first only once the mapper has started on that word's bits,
so such a symbol is paced more slowly, but its schedule from ``t0`` is the
same.

4 Registers
===========

The register port is synchronous to ``clk_reg``. The master raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack``, which is high for one cycle and also qualifies
``reg_rdata``. ``reg_addr`` selects a 32-bit register, not a byte. The
following table gives the map. Unused bits read as zero, reads of unused
addresses return zero, and writes to them are acknowledged and ignored.

===============  ===================  ======  =============  ==========================================================
Address          Name                 Access  Reset          Fields
===============  ===================  ======  =============  ==========================================================
0x0000           ``ID``               RO      0x444D5431     block identifier
0x0002           ``PENDING_PROFILE``  RW      0              [2:0] profile for the next marked symbol
0x0003           ``PROFILE_STATUS``   RO                     [2:0] active profile, [3] active valid, [6:4] core's pending
                                                             profile, [8] change outstanding, [9] pending landed,
                                                             [10] core ready
0x0004           ``STATUS``           RW1C    0              [0] ``PEND_REFUSED``, [1] ``TONE_REFUSED``, [2] ``SHORT``,
                                                             [3] ``LONG``, [4] ``SAT1``, [5] ``SAT2``, [6] ``CLIP``
0x0005           ``OUT_GAIN``         RW      100            [11:0] output gain, unsigned (section 5.6)
0x0006           ``OUT_MUTE``         RW      0              [0] ``MUTE``, output mute (section 11)
0x0010 + p       ``LAST_TONE[p]``     RW      127            [6:0] last tone of profile p (p = 0 to 7)
0x1000 + 128 p   ``TONE[p][k]``       WO                     [11:0] gain, [14:12] order of tone k of profile p
+ k
===============  ===================  ======  =============  ==========================================================

The register block holds the master copy of the configuration. After every
change and after every release of the core reset, it sends the whole set to
the core by a request and acknowledge handshake (section 8.3). No register
write waits on the core.

A write of ``PENDING_PROFILE`` is refused, and sets ``PEND_REFUSED``, while
the previous write has not landed in the core, and while a change is
outstanding and a profile is active (``PROFILE_STATUS`` bit 3). Before the
first marked symbol after a core reset no profile is active, so a landed
pending profile can still be replaced then. After power-up the core's pending
profile is 0 with a last tone of 0, which loads no tone, so software writes
``PENDING_PROFILE`` before the encoder marks the first symbol. A change is outstanding from an accepted write until
the core has switched to it at a marked symbol. Bit 9, pending landed, is set
once the core holds the new pending profile. While bit 8 is set, the encoder
marks a symbol only once bit 9 is set. With bit 8 low a mark re-applies the
pending profile (section 3.2). A ``TONE`` write to the active profile or to
the core's pending profile is refused and sets ``TONE_REFUSED``. The mapper
reads the table ahead of its use, and drops at the first marked symbol after
a core reset what it read before it, which no refusal covered. Unless a mark
meets a ``PENDING_PROFILE`` write in flight (interface datasheet, section
9.2, case M4), the tone table's write port, on ``clk_reg``, therefore never
meets a core read of the same word. The tone table cannot be read back.

``SHORT``, ``LONG``, ``SAT1``, ``SAT2`` and ``CLIP`` are core events, carried
to ``clk_reg`` by toggle synchronizers and kept until written with a one.

5 Datapath arithmetic
=====================

Every value is a two's complement integer, except the tone gains and
``OUT_GAIN``, which are unsigned. The reference model computes the
same integers. Two operations are used throughout.

``rne(v, s)``
   Round ``v / 2^s`` to the nearest integer, ties to even. With
   ``q = floor(v / 2^s)`` and ``r = v - q 2^s``, the result is ``q + 1`` when
   ``r > 2^(s-1)``, or when ``r = 2^(s-1)`` and ``q`` is odd, and ``q``
   otherwise. Unbiased rounding is used because biased rounding raised the
   error on low tones (Design studies for ASIC implementations of 28 GS/s
   optical QPSK- and 16-QAM-OFDM transceivers, Optics Express 19(21), 2011,
   section 3).

``sat(v, w)``
   Clamp ``v`` to the range of a signed ``w``-bit value.

A complex product ``(a + jb)(c + jd)`` is formed exactly as
``(ac - bd) + j(ad + bc)`` before any rounding, and ``rne`` of a complex value
rounds both parts.

5.1 Constellations
------------------

A tone of order ``b`` takes the next ``b`` bits of the symbol as ``v`` (first
bit in bit 0). The in-phase axis takes ``nI = ceil(b/2)`` bits and the
quadrature axis ``nQ = floor(b/2)``, so odd orders give rectangular
constellations.

=====  ====  ====  =====================
Order  nI    nQ    Points
=====  ====  ====  =====================
0      0     0     0
1      1     0     2 (BPSK)
2      1     1     4
3      2     1     8 (4 x 2)
4      2     2     16
5      3     2     32 (8 x 4)
6      3     3     64
=====  ====  ====  =====================

The field of an axis is ``fI = v[nI-1:0]`` and ``fQ = v[b-1:nI]``. Each field
is Gray coded: ``u = gray_to_binary(f)``. The level of an axis with ``n`` bits
is ``2u - (2^n - 1)`` (odd values from ``-(2^n - 1)`` to ``2^n - 1``), and 0
when ``n`` is 0.

5.2 Mapper
----------

The point of tone ``k`` is ``X[k] = rne(lI g[k], 2) + j rne(lQ g[k], 2)``.
Each part is 14 bits (at most 7166 in magnitude). Tone 0 and tones above the
last tone are zero.

5.3 Hermitian packing
---------------------

Symbols A and B of a pair give ``XA[k]`` and ``XB[k]`` for ``k`` = 0 to 127.
The IFFT input is ``Z[i]`` for ``i`` = 0 to 255:

- ``Z[i] = (re XA[i] - im XB[i]) + j (im XA[i] + re XB[i])`` for ``i`` < 128,
- ``Z[i] = (re XA[m] + im XB[m]) + j (re XB[m] - im XA[m])`` with
  ``m = 256 - i``, for ``i`` > 128,
- ``Z[128] = 0``. ``Z[0]`` is zero because tone 0 is zero.

Each part of ``Z`` is 15 bits. The IFFT output ``z[n]`` then has the samples
of symbol A in its real part and those of symbol B in its imaginary part.

5.4 IFFT
--------

The transform is ``z[n] = sum Z[i] e^(+j 2 pi n i / 256)`` with fixed scaling,
split as 256 = 16 x 16 with ``i = k1 + 16 k2`` and ``n = 16 n1 + n2``. Pass 1
computes, for each ``k1``, a 16-point transform over ``k2``, then multiplies
by ``W256^(n2 k1)``. Pass 2 computes, for each ``n2``, a 16-point transform
over ``k1``.

Twiddles are ``C(N, m) = round(8192 cos(2 pi m / N)) + j round(8192 sin(2 pi
m / N))``, rounded half away from zero. Every part lies within 14 bits except
where ``m/N`` is a multiple of 1/4, where the factor is exactly 1, j, -1 or
-j times 8192 and the product is a rotation.

Each pass has its own 16-point engine. Its inputs ``x[0..15]`` arrive in the
order ``x[4q .. 4q+3]`` for ``q`` = 0 to 3, four a cycle at ``POINTS`` = 4
and two a cycle at 2, where the engine has half the rotators. Its arithmetic
is the same at both sizes:

1. ``u[r][a] = sum over q of x[4q + r] j^(q a)`` for ``r``, ``a`` = 0 to 3
   (exact).
2. ``v[r][a] = rne(u[r][a] C(16, r a), 13)``.
3. ``y[a + 4 b] = sum over r of v[r][a] j^(r b)`` for ``b`` = 0 to 3
   (exact).

Pass 1 takes ``x[k2] = Z[k1 + 16 k2]`` and writes
``Y[k1][n2] = sat(rne(y[n2] C(256, n2 k1 mod 256), 16), 14)``, that is the
twiddle and a scaling of 1/8 with one rounding. Pass 2 takes
``x[k1] = Y[k1][n2]`` and writes ``z[16 n1 + n2] = sat(rne(y[n1], 2), 14)``.
The widths are 15 bits into pass 1 (17 after step 1, 18 after step 2, 20
after step 3) and 14 bits into pass 2 (16, 17 and 19). Step 2 grows a part by
up to the square root of 2, because a twiddle at 45 degrees adds both parts. A clamp sets ``SAT1``
or ``SAT2``.

The overall gain is 1/32 of the unnormalised transform, or twice 1/sqrt(256).
With every tone at 64-QAM and a tone gain of 1800, no clamp occurred in 400
random pairs of the reference model. At a tone gain of 2048 the second pass
clamped on 3 pairs of 400.

5.5 Cyclic prefix
-----------------

Each symbol is sent as 272 samples, its samples 240 to 255 first, then 0 to
255. Symbol A of a pair is sent before symbol B.

5.6 Output scaling
------------------

A DAC sample is ``d = sat(rne(s G, 12), 8)`` where ``s`` is the 14-bit IFFT
sample and ``G`` is ``OUT_GAIN`` (unsigned, 0 to 4095). A clamp sets
``CLIP``. ``d`` is sent in two's complement. ``dac_data[8i+7:8i]`` holds the ``i``-th sample of a beat, so
``dac_data[7:0]`` is the earliest. ``dac_first`` is high on the first beat of
each symbol (the first beat of its prefix). At ``POINTS`` = 2 a beat is sent
every other cycle, and ``dac_valid`` is low between the beats of a symbol.
At 4 the 34 beats of a symbol are consecutive. With no sample to send,
``dac_valid`` is low and ``dac_data`` is zero. ``OUT_GAIN`` is taken once for each
symbol, a few cycles before its first beat.

6 Memories
==========

6.1 Macros
----------

The fourteen macros are 1R1W register files of the kit, each behind a
wrapper that adds a register stage on the read data and on the address,
data, mask and enables it receives. The following table lists them.

=======  ======================  =====  =================================================  ==========================
Bank     Macro                   Count  Word                                               Addresses
=======  ======================  =====  =================================================  ==========================
TT       ``fakeregfile_128x64``  2      four tones, each ``{order[2:0], gain[11:0]}``      TT0 profiles 0 to 3,
                                        at bits ``15t+14 : 15t``, ``t = k[1:0]``           TT1 profiles 4 to 7,
                                                                                           address ``{p[1:0], k[6:2]}``
PAIR     ``fakeregfile_64x64``   4      ``XA[k]`` in [27:0], ``XB[k]`` in [55:28]          32 words a frame,
                                        (real part low)                                    two frames
MID      ``fakeregfile_64x64``   4      ``Y[k1][n2]``, ``k1`` < 8 in [27:0], else [55:28]  32 words a frame,
                                        (real part low)                                    two frames
OUT      ``fakeregfile_64x64``   4      ``A[n]`` [13:0], ``B[n]`` [27:14], ``A[n+1]``      32 words a frame,
                                        [41:28], ``B[n+1]`` [55:42], ``n`` even            two frames
=======  ======================  =====  =================================================  ==========================

A request presented to a wrapper in cycle ``c`` is registered at the next
edge and reaches the macro at the edge after, so a write takes effect at the
end of cycle ``c + 1`` and read data leaves the wrapper in cycle ``c + 3``.
The wrapper holds the macro's read and write enables low while ``scan_en`` is
high. The TT write port runs on ``clk_reg`` and its read port on
``clk_core``. The other twelve macros run on ``clk_core`` alone.

Each macro port's clock passes a clock gate in the wrapper whose enable is
the port's registered enable, so a port sees an edge only in a cycle in
which it reads or writes. The address, data and mask registers of each port
sit behind a second gate, enabled by the request, and load only with it.
The read and write enable registers and the read data register load on
every edge. Both gates take ``scan_en`` on their test enable (clocking
document, section 2.5).

6.2 Bank mappings
-----------------

Frames alternate between address bit 5 (PAIR, MID and OUT), so pass and
output reads of one frame never meet writes of the other frame on one
address. Within a frame, four accesses a cycle always go to four different
banks. Every mapping below is a skewed sum of two radix-16 digits.

==========  ==========================  ==================================  ===========================
Bank        Item                        Bank index                          Address in frame
==========  ==========================  ==================================  ===========================
PAIR        tone word ``k``             ``(k[1:0] + k[5:4]) mod 4``         ``k[6:2]``
MID         ``Y[k1][n2]``               ``(k1[1:0] + n2[3:2]) mod 4``       ``{k1[2], n2[3:0]}``
OUT         word ``m = n >> 1``         ``(m[1:0] + m[6:5]) mod 4``         ``m[6:2]``
==========  ==========================  ==================================  ===========================

The access patterns below each vary the two bits that enter the sum in a
different digit, so each set of four goes to four banks.

=====================  ===========================================  =================================
Access                 Items in one cycle                           Varying bits
=====================  ===========================================  =================================
mapper writes PAIR     tones ``4c`` to ``4c+3``                     ``k[1:0]``
pass 1 reads PAIR      ``Z[k1 + 16 k2]``, four consecutive ``k2``   ``k[5:4]`` (mirrored words too)
pass 1 writes MID      one ``k1``, ``n2 = a, a+4, a+8, a+12``       ``n2[3:2]``
pass 2 reads MID       one ``n2``, four consecutive ``k1``          ``k1[1:0]``
pass 2 writes OUT      one ``n2``, ``n1 = a, a+4, a+8, a+12``       ``m[6:5]``
output reads OUT       words ``4c`` to ``4c+3``                     ``m[1:0]``
=====================  ===========================================  =================================

For ``i`` > 128, pass 1 reads word ``256 - i``, which for ``k1`` > 0 is word
``(16 - k1) + 16 (15 - k2)``. Four consecutive ``k2`` again give four
consecutive ``k2`` digits of that word, so the mirrored reads of a cycle also
go to four banks. Index 128 is not read and gives zero.

7 Schedule
==========

7.1 Stage timing
----------------

The mapper handles four tones a cycle, one tone-table word a cycle, in every
cycle at ``POINTS`` = 4 and in every other cycle at 2. It ends each symbol at
its final group, the tone group of the symbol's last tone (tones ``4g`` to
``4g + 3`` form group ``g``), or group 1 when that is group 0. A symbol whose
bits are present therefore takes ``4/POINTS`` cycles for each group up to
and including its final one, or ``128/POINTS`` cycles with a last tone of
124 or more. Groups after the final group are neither mapped nor written to
the PAIR banks, and pass 1 reads their tones as zero, for symbols A and B of
a pair separately. The tone-table reads ahead go on after the final group
with group 0 of the next symbol.

The passes each read ``POINTS`` words a cycle for ``256/POINTS`` cycles. At
``POINTS`` = 2 a pass reads two consecutive ``k2`` (pass 1) or ``k1`` (pass
2) a cycle, and writes ``n2`` (pass 1) or ``n1`` (pass 2) equal to ``a + 4h``
and ``a + 4h + 8`` for ``h`` = 0 and 1, so the two accesses of a cycle are
two of the four of section 6.2 and go to two banks. The output sends eight
samples every ``4/POINTS`` cycles. The following table gives the schedule of one pair from its start ``t0``, as
measured in simulation, with the bound that the latency budget sets.

=====================================================  =========  =========  ==========
Event (cycles after ``t0``)                            4          2          Bound at 4
=====================================================  =========  =========  ==========
last PAIR write of the pair presented                  3          3          6
pass 1 presents its first PAIR read                    7          7          7
pass 1 presents its last PAIR read                     70         134
pass 1 presents its last MID write                     88         154        89
pass 2 presents its first MID read                     89         155
pass 2 presents its last OUT write                     167        299        172
``out_start``, first OUT read                          168        300
first prefix beat of symbol A, ``dac_first``           174        306        180
=====================================================  =========  =========  ==========

7.2 Output slots
----------------

A pair occupies the output for ``272/POINTS`` cycles (136 at 2, 68 at 4).
The start of a pair waits until ``t0`` is at least that many cycles after the
previous pair's ``t0``. Because every later stage is a fixed delay from
``t0``, pairs never queue between stages, the schedule after ``t0`` is the
same for every pair whatever its loading, and the output of one pair ends
before that of the next begins. A full 64-QAM pair needs ``256/POINTS``
mapper cycles, so sustained traffic is limited by the output at
``136/POINTS`` cycles a symbol (68 at 2, 34 at 4).

The mapper may present its first PAIR write of a pair only after the pass
that last read that frame has presented its last read (``t0 + 7 +
256/POINTS`` of the pair two before). The passes and the output obey the
same rule on MID and OUT, which follows from the slot spacing and is asserted
in the RTL.

7.3 Latency
-----------

The latency is counted from the last input bit of a pair to the first
prefix beat of its symbol A, against the specification's limit of
``56 + 512/POINTS`` cycles (312 at ``POINTS`` = 2 and 184 at 4). A bit of the
held last word of symbol B is input once the mapper has read it (section
3.4). By the schedule above the first prefix beat comes 306 cycles after
``t0`` at ``POINTS`` = 2 and 174 at 4.

For a profile whose ``LAST_TONE`` is its last loaded tone, the mapper reads
the last bits of a well-formed symbol B in its final group, which it maps in
the cycle ``t0``. With a last tone of 1 to 3 the bits lie in group 0 and the
final group, group 1, carries none, so group 0 of symbol B waits for the
output slot (section 7.2) as group 1 does, and is mapped at most one tone
step before ``t0``. The latency of every well-formed pair of such a profile
is therefore at most 312 cycles at ``POINTS`` = 2 and 184 at 4. A
``LAST_TONE`` above the last loaded tone can add ``4/POINTS`` cycles for each
group after that of the last loaded tone, and a short symbol B, a stream
error, can take longer (section 3.4).

8 Clocks, resets and modes
==========================

8.1 Clocks and modes
--------------------

The following table gives the clocks. The SDC files create clocks under these
names only.

============  ========  ================  ============================================
Clock         Period    Modes             Source
============  ========  ================  ============================================
``clk_core``  888.8 ps  func              module clock divider, north edge, east end
``clk_reg``   10 ns     func              asynchronous to ``clk_core``
``scan_clk``  5 ns      shift, capture    test pin, west edge
============  ========  ================  ============================================

The modes are set by two pins.

=========  =============  ===========  ============================================
Mode       ``scan_mode``  ``scan_en``  Clocks at the registers
=========  =============  ===========  ============================================
func       0              0            ``clk_core`` and ``clk_reg``, asynchronous
shift      1              1            ``scan_clk``, one group at a time
capture    1              0            ``scan_clk``, all groups on the same edge
=========  =============  ===========  ============================================

Each tree root is a clock multiplexer behind a wrapper, selecting
``clk_core`` or ``scan_clk`` (core tree) and ``clk_reg`` or ``scan_clk``
(register tree) by ``scan_mode``. Each tree has four group gates after its
root, enabled by one phase decode (section 9). Functional clock gates follow
the group gates and take ``scan_en`` on their test enable.

8.2 Resets
----------

``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Datapath registers
have no reset. Control registers take the synchronized reset synchronously
through a pipelined reset tree, because no ASAP7 scan flop has an
asynchronous reset. A pulse of any width resets its domain, including one
that spans no edge of its clock. The stream port and the register port
refuse transfers from the fall of their domain's pin, before the tree has
reached the logic behind them, so neither accepts a transfer while that
logic is in reset. The following table gives the outcome of each reset
alone.

==========================  ============================================================  ============================================================
Event                       Core reset alone                                              Register reset alone
==========================  ============================================================  ============================================================
in-flight data              The pipeline empties. A partly received pair is dropped.       Not affected.
``s_axis_tready``           Low from the fall of ``rst_core_n`` until the first            Not affected.
                            configuration set has landed after the release.
``dac_valid``               Low during the reset, until the next pair's first beat.        Not affected.
registers, tone table       Kept.                                                          Registers return to their reset values. Tone table kept.
active profile              Lost. Words are dropped until one has ``s_axis_tuser`` set,    Kept, with its last tone. An outstanding change (the core's
                            which starts symbol A on the pending profile.                  pending profile and its last tone) is kept as well.
``reg_ack``                 Not affected. Writes during the reset are acknowledged.        No transfer is accepted from the fall of ``rst_reg_n`` until
                                                                                           the port reopens (interface datasheet, section 8.2). A
                                                                                           request held through the reset is accepted then.
configuration set           Resent by the register block when the core reset ends.         Resent by the register block when its reset ends, marked
                                                                                           as defaults so that the core keeps its pending profile.
==========================  ============================================================  ============================================================

8.3 Configuration handshake
---------------------------

The register block drives the set (pending profile, a change sequence bit, a
defaults flag, eight last tones, ``OUT_GAIN`` and ``MUTE``), holds it stable
and raises a request. The core synchronizes the request, takes the set,
and returns an acknowledge, which the register block synchronizes before it
lowers the request. A newer change waits for the acknowledge and is then sent in turn.
The core reports its active profile, its pending profile, whether a change
is outstanding, whether it is ready, and the sequence bit it last applied,
through synchronizers into ``PROFILE_STATUS``.

The register block toggles its sequence bit on every accepted write of
``PENDING_PROFILE``, and returns it to 0 with a register reset. It sets the
defaults flag of every set it sends from a register reset until the next
accepted write of ``PENDING_PROFILE``, so that a later write of another
register does not replace the core's pending profile with the reset value. It treats a
change as outstanding while its sequence bit differs from the one that the
core last applied, or while the core reports a change outstanding. Pending
landed is the case where the two bits are equal and the core reports a
change outstanding.

8.4 Core profile state
----------------------

The core holds the active profile and its last tone, the pending profile and
its last tone, the sequence bit last applied, and a change-outstanding flag.
A core reset clears them, and ``s_axis_tready`` stays low until the first
set has landed after it. A set that lands is applied as follows.

========================================  ===================================================================
Set                                       Action
========================================  ===================================================================
defaults flag clear                       The pending profile and its last tone are taken from the set. The
                                          flag is raised if the sequence bit differs from the one last
                                          applied, or if this is the first set since a core reset.
defaults flag set                         Only the sequence bit, the last tones, ``OUT_GAIN`` and ``MUTE``
                                          are taken. The pending profile, its last tone and the flag are
                                          kept.
========================================  ===================================================================

A marked symbol copies the pending profile and its last tone into the active
ones, sets active valid and clears the flag. After a core reset, stream words
are accepted and dropped until a word with ``s_axis_tuser`` set, which
starts symbol A. The last tones of other profiles in the set are used only
when their profile is sent as pending, so a change of ``LAST_TONE`` never
alters the symbol being mapped.

9 Test
======

Scan is full, with 16 chains in four groups of four and chain lengths within
2%. ASAP7 scan flops have only QN, so chains invert. A chain never crosses
groups. A lockup latch sits wherever a chain passes between the core tree
and the register tree.

The shift edges are staggered by whole test-clock cycles. A two-bit phase
counter, clocked by the ungated output of the core root multiplexer and
cleared while ``scan_en`` is low, enables one group gate at each edge, so
group ``g`` shifts on edges ``4m + g``. Each group shifts at 50 MHz, and its
edges lie 5 ns from the next group's. A group gate's enable is ``!scan_en``
or its phase, so in func and capture modes every gate is open. The phase
counter and the gate enables are not in the chains. A delay line could not
keep a 1.25 ns offset between 1.0 and about 1.3 ns at both corners, because a
BUFx2 is 1.9 times slower at SS than at FF.

Scan flops replace plain flops after floorplanning, and the chains are
stitched by location after a first global placement. The hand-off netlist
lists each chain's order and group.

10 Floorplan and power
======================

The outline is a 1.6:1 rectangle, long edges north and south, at 53%
starting utilization of the core area left after the macros and their
keep-outs, with the cell area taken after the scan swap. Each macro keeps a
6 um channel on its pin side and a 2 um halo elsewhere. The following table
gives the outline of both sizes. The floorplan
document derives both.

==========================================  ========================  ========================
Quantity                                    ``POINTS`` = 2 (dmttx)    ``POINTS`` = 4 (dmttx4)
==========================================  ========================  ========================
cells after the scan swap                   8,080.2 um2               10,515.5 um2
macro keep-outs                             7,512.5 um2               7,512.5 um2
core                                        191.808 x 119.070 um      209.952 x 130.410 um
die                                         193.968 x 121.230 um      212.112 x 132.570 um
bumps (VDD and VSS)                         6 and 6                   6 and 6
==========================================  ========================  ========================

The cell areas in the table are those from which the outlines were derived.
The routed databases hold 8,810.6 um2 of cells in run signoff-05 and
11,097.8 um2 in run signoff-10.

The twelve 64x64 banks stand in three rows of four in the west (PAIR north,
MID in the middle, OUT south) with their pins facing east, the engines in
the centre, TT0 and TT1 in the north-east with their pins facing west, the
ingress and mapper under the stream pins and the output stage above the DAC
pins. Signals route on M2 to M7. The grid has M1 and M2 rails, M5 straps over
the macros, M6 and M7 straps, and M8 and M9 straps fed only at the bumps,
which stand on a 50 um grid with centres at (12.5 + 50i, 12.5 + 50j) um from
the die's lower-left corner, VDD and VSS alternating. With this offset three
rows of bumps fall on the die at either size, where the plan's offset of
25 um left only two on the 121 um die of ``POINTS`` = 2. The static drop
limit of 3% per rail at 1.25 times the power is 2.4% at the power itself,
because the drop is linear in current.

11 Output mute
==============

11.1 Function
-------------

The output mute stops the lane's samples without a core reset, so the
configuration, the active profile and the stream's pacing are kept. It is
bit 0 (``MUTE``) of the read-write register ``OUT_MUTE``, which the
following table gives as it stands in the map of section 4.

===============  ===================  ======  =============  ==========================================================
Address          Name                 Access  Reset          Fields
===============  ===================  ======  =============  ==========================================================
0x0006           ``OUT_MUTE``         RW      0              [0] ``MUTE``: the DAC port sends no samples
===============  ===================  ======  =============  ==========================================================

A write stores ``reg_wdata[0]`` and ignores the other bits, which read as
zero. ``MUTE`` is part of the configuration set (section 8.3), beside
``OUT_GAIN``, and a write of ``OUT_MUTE`` is a change that sends a set, as a
write of ``OUT_GAIN`` does. The core takes it from every set that lands,
with the defaults flag set or clear (section 8.4). The first symbol that a
write mutes or unmutes is given in the interface datasheet, section 10.1.

The output takes the core's copy of ``MUTE`` once for each symbol, in the
same cycle as ``OUT_GAIN`` (section 5.6), so a symbol is muted whole or not at
all. The beats of a muted symbol go out as beats with no sample:
``dac_valid`` and ``dac_first`` are low and ``dac_data`` is zero in the cycles
that its beats would take. The rest of the pipeline runs on unchanged. The
stream input and its pacing, the schedule, the latency, the output slots and
a profile switch at a marked symbol are the same with or without the mute,
and the symbol after an unmuted one comes out in its usual slot.

11.2 Events
-----------

``CLIP`` is raised only by a beat that is sent, so a muted symbol never sets
it. ``SHORT``, ``LONG``, ``SAT1`` and ``SAT2`` come from the stages ahead of
the output, and are raised during a muted symbol as without the mute.

11.3 Resets
-----------

A register reset returns ``MUTE`` to 0 in the register block, and the
defaults set that follows the reset carries it to the core, so the lane
sends samples again from the first symbol that takes that set. A core reset
clears the core's copy and the output's copy to 0. The register block then
resends the whole set with ``MUTE`` as the register holds it, and because
``s_axis_tready`` stays low until a set has landed, no symbol reaches the
output before that. While ``MUTE`` is 1 in the register block, every symbol
after a core reset is therefore muted. The following table adds the mute to
the table of section 8.2.

==========================  ============================================================  ============================================================
Event                       Core reset alone                                              Register reset alone
==========================  ============================================================  ============================================================
``MUTE`` in the register    Kept.                                                         Returns to 0.
``MUTE`` in the core        Returns to 0, then takes the register's value from the        Kept until the defaults set lands, then 0.
                            resent set, before any symbol can reach the output.
==========================  ============================================================  ============================================================

11.4 Test
---------

The mute has four registers: ``MUTE`` (``out_mute``), its copy in the held
set (``send_out_mute``), the core's copy (``cfg_out_mute``) and the output's
copy for the current symbol (``mute_held``). Each is a scan flop on a chain
of the group that clocks it, as every register of its tree is (section 9).
``MUTE`` and the copy in the held set are reset by the register reset, and
the core's copy and the output's copy by the core reset. The copy in the
held set is the only register of that set with a reset, so that a mute left
unknown by a test pattern cannot reach the core. Functional use after a
test must start with both resets, which return the mute to 0.
