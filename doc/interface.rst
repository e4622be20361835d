.. ============================================================================
.. interface.rst    dmttx ports, registers and their outcomes
.. ============================================================================

==========================
dmttx interface, datasheet
==========================

1 Design
========

dmttx has four functional interfaces: the stream input on ``clk_core``, the
DAC output on ``clk_core``, the register port on ``clk_reg`` and the test
pins. The two clocks are asynchronous. The register block on ``clk_reg``
holds the configuration and sends it to the core as one set through a
handshake, and the core reports its profile state and its events back. This
document gives what is seen at the ports and in the registers, with the cycle
counts that the crossings and reset synchronizers produce and the outcome
wherever two requests meet (section 9). Arithmetic,
formats, budgets and the schedule are given in the block specification
(dmttx transmit DSP, datasheet) and are referred to below as "specification"
with a section number.

Cycle counts are given in rising edges of the named clock. A synchronizer
passes a change in two edges when the change meets the setup time of the
first edge, and in three otherwise. Every count below that includes a
synchronizer is given for the first case, and the note "+1 per crossing"
means that each synchronizer on the path can add one edge.

Counts in ``clk_core`` edges of a path that passes a ``clk_reg``
synchronizer are given at the ``clk_core`` period of 888.8 ps, at which a
``clk_reg`` cycle is 11.25 ``clk_core`` cycles. At the 1.25 GHz grade
(``clk_core`` at 800 ps) a ``clk_reg`` cycle is 12.5 ``clk_core`` cycles, so
such a count and its addition grow there by a factor of up to 10/9. Counts
in ``clk_reg`` edges, and counts in ``clk_core`` edges that pass no
``clk_reg`` synchronizer, are the same at both periods.

2 Ports
=======

All ports are listed in the following table. Inputs are sampled and outputs
driven at the rising edge of the clock named.

=====================  =====  =====  ==========  =================================================
Port                   Dir    Bits   Clock       Function
=====================  =====  =====  ==========  =================================================
``clk_core``           in     1                  core clock
``rst_core_n``         in     1      async       core reset, active low
``clk_reg``            in     1                  register clock
``rst_reg_n``          in     1      async       register reset, active low
``s_axis_tdata``       in     32     clk_core    stream word
``s_axis_tvalid``      in     1      clk_core    word valid
``s_axis_tlast``       in     1      clk_core    last word of a symbol
``s_axis_tuser``       in     1      clk_core    mark, read on the first word of a symbol
``s_axis_tready``      out    1      clk_core    word accepted when high with ``s_axis_tvalid``
``dac_data``           out    64     clk_core    eight samples, ``[7:0]`` the earliest
``dac_valid``          out    1      clk_core    ``dac_data`` holds samples
``dac_first``          out    1      clk_core    first beat of a symbol (first prefix beat)
``reg_req``            in     1      clk_reg     transfer request
``reg_we``             in     1      clk_reg     1 for a write
``reg_addr``           in     16     clk_reg     register address (32-bit registers)
``reg_wdata``          in     32     clk_reg     write data
``reg_ack``            out    1      clk_reg     transfer done, high for one cycle
``reg_rdata``          out    32     clk_reg     read data, valid while ``reg_ack`` is high
``scan_clk``           in     1                  test clock
``scan_mode``          in     1      static      selects ``scan_clk`` for both clock trees
``scan_en``            in     1      scan_clk    shift enable
``scan_in``            in     16     scan_clk    chain inputs
``scan_out``           out    16     scan_clk    chain outputs
=====================  =====  =====  ==========  =================================================

In functional operation ``scan_mode`` and ``scan_en`` must be held low.
``scan_en`` high stops the macros and staggers the clocks of the four scan
groups, so the core and the register block do not work. ``scan_out`` is low
in the RTL and is connected to the chains in the layout.

3 Stream input
==============

3.1 Normal operation
--------------------

The stream is a standard AXI4-Stream slave. A word is taken at a
``clk_core`` edge where ``s_axis_tvalid`` and ``s_axis_tready`` are both
high, and the master must hold the word stable while ``s_axis_tready`` is
low. Symbols, pairs, bit order and marks are defined in specification 3.1 and
3.2. The pacing of ``s_axis_tready``, including the last word of a symbol that
is held on the bus while the mapper reads it, is defined in specification
3.4, and the cycle in which the mapper finishes symbol B of a pair, and
takes its last word, is the pair's start ``t0``.

``s_axis_tready`` is low from the fall of ``rst_core_n`` until the first
configuration set has landed after the release (section 7). It may rise
from the ``clk_core`` edge after the ``cfg_load`` cycle of that set.

3.2 Special cases
-----------------

The following table gives the outcome of each case in which the stream meets
the profile state or breaks the symbol format.

===========================================  =================================================================
Case                                         Outcome
===========================================  =================================================================
Mark, no change outstanding                  The pending profile is copied into the active one again. The
                                             mapping does not change and no status bit is set.
Mark, change outstanding                     The symbol is mapped with the pending profile and its last tone.
                                             ``PROFILE_STATUS`` bit 8 falls when the copy of the core state is
                                             next updated (section 7.3).
``s_axis_tuser`` on a later word             Ignored.
Words after a core reset, before a mark      Accepted and dropped. The first word with ``s_axis_tuser`` starts
                                             symbol A.
``s_axis_tlast`` early                       As specification 3.3. ``STATUS.SHORT`` is set.
``s_axis_tlast`` late                        As specification 3.3. ``STATUS.LONG`` is set.
Order code 7 in a tone entry                 The tone is mapped as order 0: it takes no bits and is zero.
Profile with no loaded tone                  Every order is 0, or the last tone is 0. The symbol carries no
                                             bits and takes exactly one word, which must have
                                             ``s_axis_tlast``. Its tones are all zero, so its 272 samples are
                                             sent as zero with ``dac_valid`` high. Further words up to
                                             ``s_axis_tlast`` make it late (``LONG``).
Back-pressure (``s_axis_tready`` low)        Only the core applies it, by the pacing of specification 3.4. No
                                             word is lost, and the schedule from ``t0`` is unchanged.
Starvation (``s_axis_tvalid`` low)           Inside a symbol or between symbols. The mapper waits for the
                                             missing bits, and no status bit is set. The pair's ``t0`` moves
                                             later, so its output starts later, and the output of earlier
                                             pairs is not affected.
===========================================  =================================================================

4 DAC output
============

The output has no back-pressure. Each symbol is sent as 34 beats, one every
``4/POINTS`` cycles (every other cycle in the built size, with ``dac_valid``
low between beats), symbol A of a pair before symbol B, and ``dac_first`` is
high on the first beat of each symbol. The sample format is
given in specification 5.6. With no sample to send, ``dac_valid`` and
``dac_first`` are low and ``dac_data`` is zero. ``OUT_GAIN`` is taken once for
each symbol, three cycles before the cycle in which its ``dac_first`` is high,
and holds for all of its beats. A set whose ``cfg_load`` is high in cycle L
(section 7.2) therefore applies to every symbol whose ``dac_first`` is high in
cycle L + 3 or later.

5 Register port
===============

5.1 Transfers
-------------

A transfer is accepted at the first ``clk_reg`` edge at which ``reg_req`` is
high, ``reg_ack`` is low and the port is open. ``reg_ack`` is high in the
cycle after that edge, for exactly one cycle, and ``reg_rdata`` holds the read
data in that cycle. ``reg_rdata`` is zero in every other cycle and after a
write. The master must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` from
the cycle in which it raises ``reg_req`` until it sees ``reg_ack``, and
``reg_req`` may stay high for one cycle after ``reg_ack`` because a request is
never accepted while ``reg_ack`` is high. A new transfer can therefore be
accepted every second cycle. No transfer waits on the core.

The port is closed from the fall of ``rst_reg_n`` until a few cycles after
its release (section 8.2). It is never closed by a core reset.

5.2 Timing of effects
---------------------

The following table gives when a transfer accepted at edge E takes effect.

============================================================  ==============================================================
Transfer                                                      Effect
============================================================  ==============================================================
read                                                          Returns the state before edge E.
write of a read-write register                                Readable by a transfer accepted at edge E+2 or later.
write of ``STATUS``                                           Bits written with 1 are clear from edge E. A bit set at edge E
                                                              stays set.
write of ``PENDING_PROFILE``, ``OUT_GAIN`` or ``LAST_TONE``   The register changes at edge E. The set that carries it is sent
                                                              at edge E+1 when no set is in flight, else when the handshake
                                                              is next idle (section 7.1).
accepted write of ``TONE``                                    The tone table word is written at edge E+2.
============================================================  ==============================================================

6 Registers
===========

6.1 Register map
----------------

The map is given in specification 4. Unused bits read as zero, reads of
unused addresses and of ``TONE`` return zero, and writes to unused addresses
and to read-only registers are acknowledged and ignored. Writes of
``PENDING_PROFILE``, ``OUT_GAIN`` and ``LAST_TONE`` store the low bits of
``reg_wdata`` and ignore the rest.

The fields of ``PROFILE_STATUS`` are computed by the register block from its
copy of the core state (section 7.3), as the following table gives.

=====  ====================  ================================================================
Bit    Name                  Value
=====  ====================  ================================================================
2:0    active profile        core's active profile
3      active valid          a profile is active (a marked symbol has arrived since the last
                             core reset)
6:4    core's pending        core's pending profile
8      change outstanding    the register block's sequence bit differs from the one the core
                             last applied, or the core reports a change outstanding
9      pending landed        the two sequence bits are equal and the core reports a change
                             outstanding
10     core ready            the core holds a configuration set (``cfg_ready``)
=====  ====================  ================================================================

A ``TONE`` write at ``0x1000 + 128 p + k`` stores ``reg_wdata[14:0]``
(``{order, gain}``) as tone ``k`` of profile ``p``, in the table word and slot
given in specification 6.1. Bits 31:15 are ignored.

6.2 Refusals
------------

A refused write is acknowledged like any other, changes nothing else, and
sets its ``STATUS`` bit. The following table gives the two refusals.

===========================  =============================================================  ================
Write                        Refused when                                                   Sets
===========================  =============================================================  ================
``PENDING_PROFILE``          the previous write has not landed (sequence bits differ), or   ``PEND_REFUSED``
                             ``PROFILE_STATUS`` bits 8 and 3 are both high
``TONE[p][k]``               ``p`` is the active profile (with bit 3 high) or the core's    ``TONE_REFUSED``
                             pending profile (bits 6:4)
===========================  =============================================================  ================

The refusals use the values that ``PROFILE_STATUS`` would return at the same
edge. Because the copy trails the core (section 7.3), a refusal can outlast
the state that caused it by that delay. The core maps with its active
profile, changes it only to its pending profile at a marked symbol, and takes
a new pending profile only from a set of the register block, so the copy
covers every profile that the core maps with as long as no mark meets a
``PENDING_PROFILE`` write in flight (case M4). A ``TONE`` write to a profile
that was just written to ``PENDING_PROFILE`` is accepted until the copy shows
it as the core's pending profile, and it is in the table by the end of the
``reg_ack`` cycle of the first read that shows bit 9 for that profile.
Section 9.1 gives the cases in which an accepted write can still meet a core
read.

6.3 Status bits
---------------

``STATUS`` bits are sticky and are cleared by writing 1. The two refusal bits
are set at the edge of the refused write. The five event bits come from the
core. The following table gives the delays of an event bit, from the
``clk_core`` edge at which the core raises the event (specification 3.3
gives that edge for ``SHORT`` and ``LONG``).

==========================================  ===================================================
Case                                        ``STATUS`` bit set at
==========================================  ===================================================
single event                                4th ``clk_reg`` edge (+1 per crossing)
event while one of its kind is crossing     after the earlier one has returned to the core, at
                                            most the 8th ``clk_reg`` edge (+3)
==========================================  ===================================================

Events of one kind that follow each other within that time are merged into
one setting of the bit, and none is lost. Because of the merge, a bit cleared
within 8 ``clk_reg`` cycles after a burst of events can be set once more by
the end of the burst. A core reset sets no event bit, and an event raised
shortly before it may be lost (section 8.1).

7 Configuration and status crossings
====================================

7.1 Configuration set
---------------------

The set (pending profile, sequence bit, defaults flag, eight last tones,
``OUT_GAIN`` and ``MUTE``) is defined in specification 8.3 and applied by
the core as specification 8.4 gives. The register block sends a set when one of its
registers has changed, after a register reset, and whenever it sees
``PROFILE_STATUS`` bit 10 low while the handshake is idle, which is how it
sees a core reset. The defaults flag is set in every set from a register
reset until the next accepted ``PENDING_PROFILE`` write.

A set carries the register values at the ``clk_reg`` edge at which it is
sent. The handshake takes one set at a time, and the following table gives
its cycle counts.

================================================  =====================================================
Step                                              Count
================================================  =====================================================
set sent to ``cfg_load`` high in the core         after the 3rd ``clk_core`` edge that follows the send
                                                  edge (+1 per crossing)
set sent at edge S to the next set sent           edge S+6 at the earliest (+2)
change while a set is in flight                   sent at the first idle edge
several changes while a set is in flight          merged into one set with the last values
================================================  =====================================================

A write accepted at edge E is therefore in the core by the 3rd ``clk_core``
edge after ``clk_reg`` edge E+6 (+3 edges), and the core always ends with the
last values written.

7.2 Core side
-------------

``cfg_load`` is high for one ``clk_core`` cycle when a set lands, and the set
is valid in that cycle and stable until the next ``cfg_load``. ``cfg_ready``
rises with the first ``cfg_load`` after a core reset and stays high until the
next core reset.

7.3 Copy of the core state
--------------------------

The core's active profile, pending profile, change-outstanding flag and
applied sequence bit return to the register block through a continuous
handshake that takes a new snapshot every 6 ``clk_reg`` cycles (+2). All
fields of a snapshot enter the copy at one edge. A change in the core
appears in ``PROFILE_STATUS`` at the 3rd to the 9th ``clk_reg`` edge after it
(+3), depending on where it falls in the snapshot cycle. Bit 10 (core ready)
has its own synchronizer and follows ``cfg_ready`` by 2 ``clk_reg`` edges
(+1). The snapshot keeps running through a core reset and
carries the core's reset state.

8 Resets
========

8.1 Core reset alone
--------------------

The following table gives the effect of ``rst_core_n`` alone, with the
cycle counts of the reset synchronizer (two stages) and the core reset tree
(two stages). The outcome for data, registers and profiles is given in
specification 8.2.

====================================================  ========================================================
Event                                                 Seen at the ports
====================================================  ========================================================
``rst_core_n`` falls                                  ``s_axis_tready`` is low from the fall, so no word is
                                                      taken from then on. A pulse of any width resets the
                                                      core, including one that spans no ``clk_core`` edge. The
                                                      core's control registers take the reset at the 3rd
                                                      ``clk_core`` edge after the fall. ``dac_valid`` and
                                                      ``dac_first`` are low from that edge, and ``dac_data`` is
                                                      zero. A DAC symbol in progress is cut short.
during the reset                                      Register transfers are accepted as usual. Register writes
                                                      are kept and reach the core after the reset. ``TONE``
                                                      writes go to the table. ``PROFILE_STATUS`` bit 10 falls 2
                                                      ``clk_reg`` edges after the reset reaches the core (+1),
                                                      and bits 3 and 8 follow the core's reset state within 9
                                                      ``clk_reg`` edges (+3).
core events near the reset                            Events raised within 8 ``clk_reg`` cycles before the
                                                      reset may be lost (case R4). The reset itself sets no
                                                      ``STATUS`` bit.
``rst_core_n`` rises                                  The core leaves reset at the 5th ``clk_core`` edge (+1).
                                                      The register block then resends the whole set, and the
                                                      first ``cfg_load`` comes 30 to 41 ``clk_core`` edges after
                                                      ``rst_core_n`` rises (+3). With a set in flight when the
                                                      reset reaches the core (R1), the register block first
                                                      completes that handshake, and the first ``cfg_load``
                                                      after the reset comes by the 73rd ``clk_core`` edge after
                                                      ``rst_core_n`` rises (+4).
stream access in the first cycle after the reset      The word waits with ``s_axis_tready`` low until the set
                                                      has landed (section 3.1), with a set in flight at the
                                                      reset by the 75th ``clk_core`` edge after ``rst_core_n``
                                                      rises (+4). It is then accepted and dropped unless it
                                                      has ``s_axis_tuser`` (section 3.2).
register access in the first cycle after the reset    Accepted as usual.
====================================================  ========================================================

8.2 Register reset alone
------------------------

The following table gives the effect of ``rst_reg_n`` alone, with the cycle
counts of the reset synchronizer (two stages) and the register reset tree (one
stage). The outcome for registers and profiles is given in specification 8.2.

====================================================  ========================================================
Event                                                 Seen at the ports
====================================================  ========================================================
``rst_reg_n`` falls                                   No transfer is accepted from the fall until the port
                                                      reopens, and ``reg_ack`` is low from the 1st ``clk_reg``
                                                      edge after the fall (R6). A pulse of any width resets
                                                      the register block, including one that spans no
                                                      ``clk_reg`` edge. The register block takes the reset at
                                                      the 2nd ``clk_reg`` edge after the fall.
during the reset                                      The core runs on with its profiles and its last set.
                                                      Stream and DAC traffic are not affected. Events raised in
                                                      the core are lost.
``rst_reg_n`` rises                                   The register block leaves reset at the 4th ``clk_reg``
                                                      edge (+1) and sends a set of reset values with the
                                                      defaults flag at that edge. The core keeps its active and
                                                      pending profiles and takes the reset values of
                                                      ``LAST_TONE`` and ``OUT_GAIN``, so ``OUT_GAIN`` is back to
                                                      its reset value from the next symbol that starts after
                                                      that ``cfg_load``.
register access in the first cycle after the reset    The port opens once a copy of the core state has arrived
                                                      and the sequence bits agree. A transfer held from the
                                                      first cycle, or through the reset, is accepted at the
                                                      8th or the 9th ``clk_reg`` edge after ``rst_reg_n`` rises
                                                      (+2), or by the 14th (+4) when the core had applied
                                                      sequence bit 1 and the defaults set has to realign it.
                                                      These counts hold for a pulse of any width. The
                                                      transfer then behaves as any transfer, and is never
                                                      refused because of the reset.
stream access in the first cycle after the reset      Not affected.
====================================================  ========================================================

8.3 Both resets
---------------

With both resets asserted together, as at power-up, each side behaves as
above. The first set after release carries the defaults flag, so the core's
pending profile is profile 0 with a last tone of 0, which loads no tone.
Software must therefore write ``PENDING_PROFILE`` and wait for bit 9 before
the encoder sends the first marked symbol.

9 Meeting requests
==================

Requests from the register port, the stream and the two resets meet at three
places: the tone table, the core profile state, and the register block with
its crossings. The outcome of every such meeting is given below, or the order
is stated to be free. Each case has a name for the coverage table in section
9.5.

9.1 Tone table
--------------

The table has one write port on ``clk_reg`` and one read port on
``clk_core``. A ``TONE`` write accepted at edge E writes its word at edge
E+2. The mapper reads the table up to nine tone groups ahead of its use, and
keeps what it has read until it uses it or a marked symbol on another
profile, or with its last tone in another tone group, restarts it. The first
marked symbol after a core reset, power-up included, always restarts the
reads. A read that meets a write of the same word returns an undefined
word to the mapper, and the write completes. The following table gives the
outcome of each case.

====  ==========================================  ==============================================================
Case  Meeting                                     Outcome
====  ==========================================  ==============================================================
T1    ``TONE`` write to the active profile (bit   Refused, and ``TONE_REFUSED`` is set (section 6.2). Reads of
      3 high) or to the core's pending profile    these profiles never meet a write.
      (bits 6:4)
T2    ``TONE`` write to any other profile         Accepted and written at E+2. The core reads that profile only
                                                  after a marked symbol switches to it.
T3    ``TONE`` write to a profile just written    Accepted. The word is in the table by the end of the
      to ``PENDING_PROFILE``, before the copy     ``reg_ack`` cycle of the first read that shows bit 9 for that
      shows it as pending                         profile, so a symbol marked after that read maps it.
T4    ``TONE`` write to any profile after a core  Accepted or refused as T1 to T3. The reads that the mapper made
      reset and before the first marked symbol    ahead before the mark are dropped at the mark, so the symbol is
                                                  mapped with the table as written, as T3 gives.
T5    ``TONE`` write to a new pending profile     The order is free. The symbol can be mapped with the new profile
      while the encoder marks a symbol without    and miss the write, or take an undefined word for that tone.
      bit 9 (case M4)
====  ==========================================  ==============================================================

After every core reset, power-up included, the mapper reads words 0 and 1 of
profile 0 (tones 0 to 7) in turn, nine reads in all, because the core's
pending profile in reset is profile 0 with a last tone of 0, whose final
group is group 1. The reads come at the 7th to the 15th ``clk_core`` edge
after ``rst_core_n`` rises (+1), before the first set has landed. The
refusals do not cover those reads, so the first marked symbol after the reset
restarts them whatever its profile, and they are made again once the mark
has applied.

9.2 Profile state
-----------------

The core's pending profile is written by sets from the register block and
read by marks from the stream (specification 8.4). A mark applies in the
``clk_core`` cycle in which the mapper starts the marked symbol, at its first
tone group, and the pending profile in the core at that cycle decides the
outcome. For a symbol of one word that cycle comes before the word is taken,
because the word is held until the mapper finishes the symbol (specification
3.4). The following table gives the outcome of each case.

====  ==========================================  ==============================================================
Case  Meeting                                     Outcome
====  ==========================================  ==============================================================
P1    ``PENDING_PROFILE`` write while the         Refused, and ``PEND_REFUSED`` is set. The register and the core
      previous one has not landed (sequence bits  are unchanged, and no set is sent.
      differ)
P2    ``PENDING_PROFILE`` write with a change     Refused as P1.
      landed and a profile active (bits 8 and 3
      high)
P3    ``PENDING_PROFILE`` write with a change     Accepted. The new profile replaces the landed one. Bit 9 falls
      landed and no profile active (after a core  and rises again once the new set has landed.
      reset, before the first mark)
P4    ``PENDING_PROFILE`` write after a mark has  Refused as P2 until the copy shows the mark (section 7.3), and
      applied the change, while the copy still    accepted after that. After the first mark that follows a core
      shows it outstanding                        reset the copy can still show no profile active, and the write
                                                  is then accepted as P3 and becomes a new change outstanding.
M1    set lands before the mark applies           The mapper restarts its reads, and the symbol is mapped with the
                                                  new pending profile and its last tone. After the mark no change
                                                  is outstanding.
M2    set lands in the cycle in which the mark    The mark takes the pending profile and last tone held before the
      applies, or after it                        set. The set's pending profile is pending after the mark, and if
                                                  the set carries a new sequence bit the change stays outstanding
                                                  (bits 8 and 9 high).
M3    ``LAST_TONE`` write of the core's pending   As M1 and M2 for the last tone. A set with an unchanged sequence
      profile landing with a mark                 bit raises no change, so a last tone that misses the mark waits
                                                  for the next marked symbol.
M4    symbol marked without bit 9 while a         The order is free. The symbol takes the old pending profile (M2)
      ``PENDING_PROFILE`` write is in flight      or the new one (M1). An encoder that marks by the rule of
                                                  specification 4 meets this case only when a write is accepted
                                                  after the read of ``PROFILE_STATUS`` on which the mark was
                                                  decided.
====  ==========================================  ==============================================================

9.3 Register block and status
-----------------------------

The register port takes one transfer at a time, so two transfers never meet.
A transfer can meet a core event, a new snapshot of the core state, or an
earlier write of its register that is still crossing. The following table
gives the outcome of each case.

====  ==========================================  ==============================================================
Case  Meeting                                     Outcome
====  ==========================================  ==============================================================
S1    request held in the cycle of ``reg_ack``    Not accepted in that cycle (section 5.1).
S2    ``STATUS`` write of 1 at the edge at which  The bit stays set.
      an event sets that bit
S3    ``STATUS`` read at the edge at which a bit  Returns the value before that edge. The next read shows the bit.
      is set
S4    ``PROFILE_STATUS`` read at the edge at      Returns the previous snapshot. Bits 2:0, 3 and 6:4 always come
      which a snapshot enters the copy            from one snapshot. Bit 10 has its own synchronizer and can change
                                                  before the snapshot does, and bits 8 and 9 also follow the
                                                  register block's sequence bit, which changes at the edge of an
                                                  accepted ``PENDING_PROFILE`` write.
S5    two events of one kind within the crossing  Merged into one setting of the bit (section 6.3).
      time
S6    events of different kinds together          Each sets its own bit. The crossings are independent.
S7    ``OUT_GAIN`` or ``LAST_TONE`` write while   Merged into the next set, which carries the last values (section
      a set is in flight                          7.1).
S8    ``PENDING_PROFILE`` write while its         Refused as P1.
      previous write is crossing
S9    ``TONE`` writes back to back                Each word is written at its own E+2. No crossing is involved.
S10   set with a new ``OUT_GAIN`` landing near    A symbol takes the new value only if its ``dac_first`` comes 3 or
      the start of a symbol                       more cycles after ``cfg_load`` (section 4). All beats of a symbol
                                                  use one value.
====  ==========================================  ==============================================================

9.4 Resets and crossings
------------------------

Each reset acts on its own side of the crossings. The synchronizers have no
reset, and a handshake side in reset holds its acknowledge high or drops its
request, so a reset alone never delivers a set or an event to the other side.
The following table gives the outcome of a reset that meets a transfer in a
crossing.

====  ==========================================  ==============================================================
Case  Meeting                                     Outcome
====  ==========================================  ==============================================================
R1    ``rst_core_n`` while a set is in flight     The set is not taken. The register block completes the
                                                  handshake, sends no further set while the core is in reset, and
                                                  then sends the whole set with the values that it holds (section
                                                  8.1).
R2    set requested shortly before the core       The set can be taken after the reset. The register block may
      leaves reset                                still see bit 10 low and send one more set, and the core ends
                                                  with the values of the later set.
R3    ``rst_core_n`` during the status crossing   The snapshots go on and carry the core's reset state. Bit 10
                                                  falls 2 ``clk_reg`` edges after the reset reaches the core (+1)
                                                  and the other fields follow as section 7.3 gives, so a read in
                                                  between can show bit 10 low with the profile bits from before
                                                  the reset.
R4    ``rst_core_n`` during an event crossing     An event raised within 8 ``clk_reg`` cycles before the reset may
                                                  be lost. The reset returns the event toggles to 0. From the 1st
                                                  ``clk_reg`` edge after ``rst_core_n`` falls until the 6th after
                                                  it rises, the register block ignores a toggle that falls and
                                                  takes one that rises as an event, so the reset sets no bit,
                                                  whatever its width. An event that makes its toggle fall (the
                                                  second, fourth or any even-numbered event of its kind to cross
                                                  since the last core reset) is therefore lost when it is raised
                                                  within about 3 ``clk_reg`` cycles before the reset.
R5    ``rst_reg_n`` while a set is in flight      The set stays stable, and the core takes it whole or not at all.
                                                  The defaults set follows after the reset. A new pending profile
                                                  in the interrupted set is pending in the core only if the core
                                                  took that set, and ``PROFILE_STATUS`` shows which. The order is
                                                  free.
R6    ``rst_reg_n`` meeting a transfer            No transfer is accepted from the fall of ``rst_reg_n`` until the
                                                  port reopens, so a request raised or held as the pin falls is
                                                  not acknowledged, and a ``TONE`` write there is not written. A
                                                  request still held then is accepted when the port reopens
                                                  (section 8.2). A transfer accepted at the last ``clk_reg`` edge
                                                  before the fall is acknowledged.
R7    ``rst_reg_n`` during the status crossing    The copy is cleared, and the port stays closed until a new
                                                  snapshot has arrived and the sequence bits agree (section 8.2).
R8    ``rst_reg_n`` during an event crossing      An event whose crossing ends while the register block is in reset
                                                  is lost. One that ends after the reset sets its bit, and the
                                                  reset itself sets no bit.
R9    register write while a set is resent        A write accepted at or after the send edge of that set follows
      after a reset                               in the next set. The order is free, and both end in the same core
                                                  state.
R10   ``rst_core_n`` after ``rst_reg_n``, with    The defaults set keeps the core's pending profile at its reset
      no ``PENDING_PROFILE`` write between        state, profile 0 with a last tone of 0, which maps no tone. Bits
                                                  8 and 9 stay low until software writes ``PENDING_PROFILE``.
====  ==========================================  ==============================================================

9.5 Coverage by the testbench
-----------------------------

The following table gives, for each case, the testbench runs that exercise it
and check its outcome. The run ``meetings`` sweeps each request across the
cycle at which it meets the other, one cycle a trial, and accepts either
outcome only where this section leaves the order free. It is an extra run of
the testbench, which the sign-off command counts for coverage and mutants
but does not simulate on the netlists. Where a case is marked partial, the
run exercises it but cannot tell every outcome apart at the ports.

At four points (dmttx4) the run is ``meetings4``, which the case generator
writes from the same steps for that size. Two sweeps are timed by the size.
The delays of S10 follow the latency and the symbol length, so that each of
its outcomes still occurs, and the pair after a trial waits for the write
where the bounds of section 7.1 do not clear it by a register period. The
waits of R8 follow the mapper's cycles a symbol. The table below holds for
both runs.

=====  ==========================================  =====  ==========================================
Case   Run                                         Case   Run
=====  ==========================================  =====  ==========================================
T1     profiles, registers, mixed_1, mixed_2       S5     events
T2     profiles, sparse, mixed_1, mixed_2          S6     events
T3     meetings                                    S7     every run
T4     reset_tone                                  S8     profiles, registers
T5     meetings (free order)                       S9     every run
P1     profiles, registers                         S10    meetings
P2     meetings                                    R1     core_reset
P3     profiles, reset_tone                        R2     meetings
P4     meetings                                    R3     core_reset
M1     core_reset, meetings                        R4     meetings (partial)
M2     meetings                                    R5     meetings (one outcome seen)
M3     meetings                                    R6     meetings
M4     meetings (free order)                       R7     reg_reset
S1     every run                                   R8     meetings
S2     meetings                                    R9     meetings
S3     meetings                                    R10    meetings
S4     meetings (partial)
=====  ==========================================  =====  ==========================================

In S4 every read is checked to be one whole snapshot, but the run cannot
tell which read met the snapshot edge, and bits 8 to 10 are left out. In R4
the run checks that a core reset right after an event sets no other bit,
whether or not the event's own bit is set. In R5 the core took the set in
every trial, so the other allowed outcome was never seen. In M2 and S10 the
sweep passes through the meeting cycle, but the ports do not show which
trial hit it, so the run checks that every trial gives one of the two
outcomes and that the outcome never goes back as the request moves later.

10 Output mute
==============

The output mute stops the lane's samples at the DAC port while the rest of
the pipeline runs on. Its function is given in specification 11.

10.1 Register and timing of effects
-----------------------------------

``OUT_MUTE`` (0x0006, read-write, reset 0) holds ``MUTE`` in bit 0. A write
stores ``reg_wdata[0]`` and ignores bits 31:1, and a read returns ``MUTE`` in
bit 0 and zero above it. Its write takes effect as a write of ``OUT_GAIN``
(section 5.2): the register changes at the accepting edge E, is readable from
edge E+2, and the set that carries it is sent at edge E+1 when no set is in
flight, else when the handshake is next idle.

The output takes ``MUTE`` with ``OUT_GAIN``, three cycles before the cycle in
which a symbol's first beat goes out (its ``dac_first`` cycle when it is
sent). A set whose ``cfg_load`` is high in cycle L therefore mutes, or
unmutes, every symbol whose first beat falls in cycle L + 3 or later, and
no symbol before. Because the schedule is fixed from ``t0``, a muted
symbol's beats keep their cycles, and ``dac_valid``, ``dac_first`` and
``dac_data`` are low in each of them.

``cfg_load`` cannot be seen at the ports. Counted from the ``clk_reg`` edge E
that accepts the write, the set lands by the bounds of section 7.1. With no
set in flight it is sent at E+1 and lands after the 3rd ``clk_core`` edge
that follows that send edge (+1), as in section 7.1. With a set in flight, which can be a set that the
register block resends on its own after a reset, it is sent at the first
idle edge, up to E+8, and lands 3 ``clk_core`` edges (+1) after that. A
symbol whose first beat comes before the earliest landing plus 3 cycles
keeps the old value, one whose first beat comes after the latest landing
plus 3 cycles takes the new one, and a symbol in between takes either. The
outcome is ordered: once a symbol has taken the new value, every later one
does.

10.2 Meeting cases
------------------

The following table adds the cases of the mute to section 9. Where the
window of section 10.1 leaves the outcome of a symbol free, it is ordered as
in case S10.

====  ==========================================  ==============================================================
Case  Meeting                                     Outcome
====  ==========================================  ==============================================================
U1    set with a new ``MUTE`` landing near the    The symbol is muted or sent as the set's value gives only if
      start of a symbol                           its first beat comes 3 or more cycles after ``cfg_load``. All
                                                  beats of a symbol take one value. At the ports the outcome
                                                  is free and ordered inside the window of section 10.1.
U2    ``MUTE`` and ``OUT_GAIN`` changed together  Both apply from the same symbol only when one set carries
                                                  both, that is when both writes are accepted before that set
                                                  is sent. A later write follows in the next set (S7), so
                                                  symbols between the two landings take the new ``MUTE`` with
                                                  the old gain. To unmute with a new gain, software writes
                                                  ``OUT_GAIN`` first and ``OUT_MUTE`` after it.
U3    ``OUT_MUTE`` written twice while a set is   Merged into the next set, which carries the last value (S7). A
      in flight                                   value written and overwritten before a set is sent never
                                                  reaches the core.
U4    muted symbols across a profile switch       A muted marked symbol switches the profile as it would if sent.
                                                  The first symbol sent after the mute is mapped with the profile
                                                  that is active then.
U5    ``rst_core_n`` with ``MUTE`` set            The symbol in progress is cut short (section 8.1). The core's
                                                  copy returns to 0 and is set again by the resent set before the
                                                  first symbol of the new traffic reaches the output, so every
                                                  symbol after the reset is muted.
U6    ``rst_reg_n`` with ``MUTE`` set             ``OUT_MUTE`` reads 0 once the port opens. The defaults set
                                                  carries 0, and every symbol whose first beat comes 3 or more
                                                  cycles after its ``cfg_load`` is sent. The set in flight at
                                                  the reset may still be taken (R5), so the outcome is free and
                                                  ordered inside the window of section 10.1.
U7    ``OUT_MUTE`` write held from the fall of    Not accepted while the port is closed. Accepted when the port
      ``rst_reg_n``, or from the first cycle      opens (section 8.2), then as any write. The defaults set may
      after it rises                              still be in flight, and the write then follows in the next set.
U8    ``OUT_MUTE`` write of 1 held from the       Accepted at the first edge, before the register block resends
      first cycle after ``rst_core_n`` rises      the set, except where a set sent just before the release is
                                                  taken after it (R2). The set that carries the write lands by
                                                  the 150th ``clk_core`` edge after ``rst_core_n`` rises. The
                                                  first set can land from about the 8th edge (R2). A first beat
                                                  then needs two symbols in the mapper, of at least two tone
                                                  groups each (specification 7.1), and the schedule after
                                                  ``t0``, so it comes at edge 8 + 16/POINTS + 306 = 322 at two
                                                  points or 8 + 4 + 174 = 186 at four at the earliest. Every
                                                  symbol after the reset is therefore muted.
U9    test modes                                  The four registers of the mute are scan flops on the chains of
                                                  their groups, so a test leaves them in an arbitrary state. The
                                                  resets that must follow a test return the mute to 0 before
                                                  functional use (specification 11.4).
====  ==========================================  ==============================================================

10.3 Coverage by the testbench
------------------------------

The locked testbench counts a pair from its stream words and expects its
beats in order. A pair whose beats are muted therefore stays counted as
received until a core reset clears the count, and a pair with only one
symbol muted is judged a gap. The run ``mute`` (``mute4`` at four points) is
written within those bounds. Every mute change lands between two pairs and
outside the window of section 10.1, and every muted stretch ends with a core
reset. The case generator writes it, and its DAC data come from the
reference model. It is a bench run, on the RTL and on the netlists, and the
metal-only changes document, section 7.5, lists its steps. It exercises U1
to U3, U5 to U8 and the switch of U4.

The directed mute testbench (``tb/dmttx_mute_tb.sv``, cases written by
``tests/gen_mute_directed.py`` from the reference model) judges the DAC
port in every core cycle. It covers what the locked testbench cannot: a
mute and an unmute that land inside a pair, an unmute with muted pairs in
flight, the mapping after a muted profile switch (U4), ``OUT_GAIN`` writes
in flight, a write in the first cycle after each reset, and both resets
after a test pattern (U9). Every landing is placed at least four core
cycles clear of its window, so each symbol has exactly one outcome. It runs
as an extra bench run of both sizes on the RTL, and on each final netlist
among the own checks.
