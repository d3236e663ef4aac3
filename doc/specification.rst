Specification of gemsbok-pcs
============================

gemsbok-pcs is the legacy Thunderbolt 3 PCS of a four-port USB4 host router,
closed on ASAP7 at 1.03125 GHz. Each port runs two bonded lanes at
20.625 Gb/s in each direction, with a Reed-Solomon FEC, 64b/66b coding, lane
bonding and the legacy link training. The PHY hands over 20 bits per lane per
cycle after its elastic buffer, and the fabric moves packets of 64-bit
words.

The design has two levels. ``pcs_port`` is one port: two lanes with their
decoders, bonding, training and registers, on ``pcs_clk`` alone. It is
hardened once and placed four times (``u_port0`` to ``u_port3``). ``pcs_top``
holds the four partitions, the transport framing of each port, eight packet
buffers between ``pcs_clk`` and ``fab_clk``, and the decoder of in-band
configuration packets. What is seen at the ports and registers of both levels
is given in *Interface of gemsbok-pcs* (the interface document), which this
specification does not repeat. Here we describe how the block works inside,
how it is floorplanned and clocked, and where its sizes and margins come from.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Level
     - Function
   * - ``rx_lane``
     - port, per lane
     - receive gearbox, block and codeword lock, codeword delay ring in the
       lane's SRAM, ``rs_decoder``, descrambler and 64b/66b decoder
   * - ``rs_decoder``
     - port, per lane
     - syndromes, key equation, Chien search and Forney with the correction
   * - ``tx_lane``
     - port, per lane
     - 64b/66b encoder, scrambler, ``rs_encoder`` for the FEC block, transmit
       gearbox
   * - ``rx_bond``
     - port
     - lane alignment, read start of both rings, merge to ``tp_rx``, pair
       verdict
   * - ``tx_stripe``
     - port
     - striping buffer of ``TX_CREDITS`` entries and credit return
   * - ``link_training``
     - port
     - training state machine, timeout and restart
   * - ``port_regs``
     - port
     - register bus, control, status, counters and the revision straps
   * - receive framing
     - top, per port
     - packet delineation, header check, commit against the pair verdicts
   * - transmit framing
     - top, per port
     - header recognition, HEC insertion, configuration requests
   * - packet buffers
     - top, per port
     - one receive and one transmit buffer between the two clocks
   * - reset handshake
     - top
     - clears the buffers of all ports after a reset of either domain

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Enters at
     - Drives
   * - ``pcs_clk``
     - 969.697 ps
     - top south edge, middle channel
     - all of ``pcs_port``, the PCS side of ``pcs_top``
   * - ``fab_clk``
     - 1250 ps
     - top north edge, middle
     - the fabric side of ``pcs_top``

The two clocks are asynchronous. They meet only in the packet buffers (data in
the macros, Gray pointers and the transmit buffer's end marks in flops), in
the read response's way to the fabric and in the reset handshake, all inside
``pcs_top``. ``pcs_port`` is a single-clock block. Each control signal that
crosses goes through ``sync_2ff`` and is a Gray pointer, a handshake state
that changes one bit at a time, or the request or acknowledge of a read
response. Data words and end marks are read only after a synchronized
pointer has shown them written, and a response header only after the
synchronized request has shown it held. By then they have been stable for
two cycles or more. Each path into a synchronizer's first stage, each end
mark's path into the read side's ``head_end`` register, and each response
header bit's path into the fabric output register carries a maximum delay of
0.9 ns and no hold check. The bound is less than one period of either clock,
so a Gray pointer is never seen with bits from two different cycles.

Resets
------

Each domain has an active-low reset pin (``pcs_rst_n``, ``fab_rst_n``). The
pin goes through ``reset_sync`` on its domain's clock, which samples it like
any asynchronous input on both edges of the reset. All flops get a synchronous
active-high ``rst`` from it. The whole internal reset net is therefore timed,
and no flop needs an asynchronous clear (no scan flop of the kit has one). The
only untimed path is the pin into the synchronizer's first flop.

As built, the synchronizer asserts ``rst`` at the third rising edge after the
pin falls and releases it at the fourth edge after the pin rises, one edge
later in each case when the first stage resolves late. The extra release edge
stretches a one-cycle glitch into a two-cycle internal reset rather than a
runt.

``pcs_top`` routes its ``pcs_rst_n`` pin unchanged to the pins of the four
partitions, and each partition synchronizes it separately. The partitions and
the top's PCS side can therefore leave reset one cycle apart. This is harmless
because no transfer crosses between them for many cycles after a reset. No
transport block flows while ``tp_link_active`` is low, which lasts until
training completes, and a configuration request needs a packet written by the
fabric and passed through a buffer before it reaches a register bus.

What a reset clears
~~~~~~~~~~~~~~~~~~~

A ``pcs_clk`` reset returns all four partitions to their reset state. Training
restarts in lock, the counters and ``CONTROL`` take their reset values, the
rings and the striping buffer are empty and ``tp_link_active`` is low. The
macros keep their contents, and nothing reads a word that was not written
after the reset. In ``pcs_top`` the framing state, the configuration decoder
and the top's counters are cleared.

A reset of either domain also empties both packet buffers of all ports and
drops a held read response, through the handshake described under `Reset
handshake`_. The handshake also holds the top's framing and configuration
decoders in their reset state, even when only ``fab_clk`` was reset. A
``fab_clk`` reset leaves the partitions, the top's counters and the transmit
credit counts alone. No port accepts a transfer while the logic behind it is
in reset.

* ``pcs_port`` ignores ``phy_rx_data``, ``tp_tx_valid`` and
  ``reg_req_valid`` in any cycle in which its input register is sampled
  under reset. A register request sampled then gets no response, and a
  transmit block sampled then returns no credit. At the top this cannot
  happen, since the top's PCS side is reset with the partition.
* ``pcs_top`` holds ``fabN_tx_ready`` and ``fabN_rx_valid`` low from the
  cycle in which the handshake's ``fab_clk`` side leaves run until both
  domains are out of reset and both sides have passed through cleared.

The first cycle after a reset is an ordinary cycle. A register request whose
input-register sample falls after the internal release is answered normally,
and the fabric ports become ready at the end of the handshake.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The interface document gives the minimum assertion of each pin. The lengths
must cover the synchronizer, one cycle for the clock gates to open (their
latch passes the ORed enable in the low phase), and, at the top, the first
half of the buffer handshake. The handshake must see the synchronized reset,
the other side must see the flush bit through its ``sync_2ff`` and answer
with its own, and that answer must cross back before the clear. The second
half runs after the release and only keeps the fabric ports closed a little
longer.

Each crossing is counted as one launching register plus up to three edges of
the receiving clock (the phase of the first sample, two synchronizer stages,
and one more for a late resolution).

.. list-table:: Worst case from the pin falling until both sides are clear
   :header-rows: 1

   * - Step
     - ``pcs_clk`` reset alone
     - ``fab_clk`` reset alone
   * - synchronizer, with a late first stage
     - 4 pcs
     - 4 fab
   * - handshake state to hold
     - 1 pcs
     - 1 fab
   * - flush bit through the other side's ``sync_2ff``, its state to hold
     - 4 fab (5.0 ns, 6 pcs)
     - 4 pcs (3.9 ns, 4 fab)
   * - the other side's flush bit through ``sync_2ff``
     - 3 pcs
     - 3 fab
   * - state to cleared
     - 1 pcs
     - 1 fab
   * - pointers cleared
     - 1 pcs
     - 1 fab
   * - total
     - 16 pcs cycles
     - 14 fab cycles

The side that was not reset clears its pointers two cycles after its own
hold, within the return crossing. Both pins asserted together take no longer
than either alone. Neither does a start from any power-up value of the
handshake's flops, because a side's reset sets its flush bit in the next
cycle whatever its state. The minimum lengths of the interface document are
at least four times these totals, so the first half of the handshake is over
well before the release, whatever state the transfers between the clocks
were in when the pin fell.

For ``pcs_port`` alone the minimum has to cover the synchronizer (at most four
cycles), the gate latch (one) and the clearing edge (one), six cycles, and the
interface document's figure leaves ten to spare. The partition has no
handshake. Its counterpart at the top is reset by the same pin.

Modes
-----

There are two modes, ``func`` and ``shift``. In ``func``, ``scan_en`` is 0 and
the clocks run at the periods above. In ``shift`` both clocks run at 10 ns and
``scan_en`` is 1. All flops are scan flops (``SDFH``, swapped in after
synthesis) and the chains are stitched after placement in placement order. No
chain mixes clock domains. A partition's eight chains are all on ``pcs_clk``,
and the top's remaining chains are four on ``pcs_clk`` and four on
``fab_clk``. The chain ports are on the north edge of both levels.

Clock gating
~~~~~~~~~~~~

Each gate is a ``clock_gate`` (an ``ICGx1`` inside) with its test enable on
``scan_en``, which opens it in ``shift`` mode. Each gate's enable is ORed with
the reset that its flops see (``rst``, or the lane reset inside a lane) to
give them clock edges while they are in reset. Every gate inside a lane sits
behind that lane's gate.

A lane takes or gives one 66-bit block about every 3.3 cycles, so most of its
block registers hold on two cycles in three. We gate a register bank only
when it has at least 32 flops and loads on fewer than half of the cycles of
the workload run, because each gate adds a branch that the clock tree must
balance. The enable is the bank's own load condition, or a superset of it, so
the gated bank behaves exactly as it would on the free clock.

.. list-table::
   :header-rows: 1

   * - Gate
     - Turns off (flops per lane)
     - Enable
   * - lane gate, one per lane in ``pcs_port``
     - ``rx_lane`` and ``tx_lane`` of that lane
     - ``port_enable``, or ``rst``
   * - decoder gate, one per ``rs_decoder``
     - key equation, Chien search, Forney and correction
     - FEC on for a codeword in the key equation, waiting for its pass or in
       its pass, or ``rst``
   * - header gate (``u_head_gate``), ``rx_gearbox``
     - ``head_sync`` and ``head_payload`` (34)
     - ``start_extract``, or the lane reset
   * - write gate (``u_write_gate``), ``rx_ring``
     - SRAM write address and data registers (70)
     - ``word_done``, or the lane reset
   * - read gate (``u_read_gate``), ``rx_ring``
     - ``read_word`` and ``current_word`` (128)
     - ``rd_returned`` or ``shift``, or the lane reset
   * - block gate (``u_block_gate``), ``rx_block_regroup``
     - ``block`` and ``block_index`` (71)
     - ``block_done``, or the lane reset
   * - payload gate (``u_payload_gate``), ``rx_descrambler``
     - ``state``, ``data_index``, ``data_sync`` and ``data_payload`` (129)
     - a payload block is valid, or the lane reset
   * - block gate (``u_block_gate``), ``block_decoder``
     - ``blk_kind``, ``blk_index`` and ``blk_data`` (72)
     - ``data_valid``, or the lane reset
   * - block gate (``u_block_gate``), ``block_encoder``
     - ``block`` and ``block_index`` (71)
     - ``slot_valid``, or the lane reset
   * - state gate (``u_state_gate``), ``tx_scrambler``
     - ``state`` (58)
     - a payload block is valid, or the lane reset
   * - even and odd gates (``u_even_gate``, ``u_odd_gate``), ``tx_fec_insert``
     - the even and the odd block buffer (66 each)
     - a block of that parity is valid, or for the odd buffer
       ``parity_valid``, or the lane reset

The header, write port, regrouped block, descrambler output and decoded
block registers load only with their strobe. Their contents between strobes
are never read, because every reader qualifies them with the matching valid
bit (``head_valid``, ``wr_en``, ``block_valid``, ``data_valid`` and
``blk_valid``). Banks that load on most cycles stay on the free lane clock,
for example the word history of the receive gearbox, the transmit gearbox,
the symbol window of ``tx_fec_insert``, the syndromes and the parity
remainder.

The syndrome unit and the verdict logic stop only with their lane when the
port is disabled. They run with FEC off because they still count errored
codewords and feed the verdict. ``rx_bond``, ``tx_stripe``,
``link_training``, ``port_regs``, the port's input and output registers, and
the top's framing, configuration path and buffer pointer logic are never
gated.

A write that clears ``port_enable`` closes both lane gates in the next cycle,
so the lanes keep the state they had. The lane reset is held while the port is
disabled and for five cycles after it is enabled again, and everything the
lanes give to ``rx_bond``, ``link_training`` and ``port_regs`` is masked while
it is held. This is needed because a stopped lane leaves its last outputs
standing. The gates open with the enable, so the lanes see clock edges
during those five cycles and restart from their reset state, and both
transmit lanes leave reset together. The gates inside a lane are open as
well for those cycles, because the lane reset is part of their enables.

Line format
-----------

The line format is fixed in the interface document (Line format, Codewords,
Lanes and bonding), including the block layout, the control block types, the
training blocks, the codeword and symbol order, the field polynomial
x^8 + x^4 + x^3 + x^2 + 1, the generator roots alpha^0 to alpha^3 and the
scrambler. In short, a codeword is 24 blocks, 1584 bits, 198 symbols, and
takes 79.2 cycles of one lane. Blocks 1 to 23 carry data, control and
training blocks with scrambled payloads. Block 24 is the unscrambled FEC
block, with its marker (type ``0x5A``, lane, sequence number) in symbols 190
to 193 and the parity in symbols 194 to 197. Both lanes start codewords in
the same cycle with the same sequence number, and the bonded stream of a pair
alternates lane 0 and lane 1.

The line payload is 40 x 64/66 x 23/24 = 37.17 bits per cycle per port, or
38.3 Gb/s. The fabric moves one 64-bit word per ``fab_clk`` cycle, 51.2 Gb/s,
which is 1.34 times the line. In blocks, the line takes
2 x 20/66 x 23/24 = 0.58 blocks per cycle per port each way.

Receive lane
------------

Each lane's receive path is a straight pipeline from the PHY register to a
stream of decoded blocks. The raw aligned codeword goes into the lane's SRAM
and, at the same time, into the syndrome unit. When the codeword's last symbol
is in, the key equation runs while the ring is read back, and each group of
symbols is corrected as it comes out of the ring.

Gearbox and block lock
~~~~~~~~~~~~~~~~~~~~~~

``rx_gearbox`` takes the registered 20-bit PHY word and assembles 66-bit
blocks at a bit offset that block lock selects. The offset register (the shift
select) is registered and applied by a one-cycle barrel shift, with no
multicycle path. The shift picks 66 bits out of an 86-bit window at one of 66
offsets, about seven levels of 2:1 selection, which fits one cycle with the
select coming straight from a flop.

Block lock looks at the sync header of each block. While unlocked, an invalid
header slips the offset by one bit. Lock is gained and lost by the counts in
the interface document. A loss of block lock is counted in ``LOCK_LOSS``
and clears codeword lock.

Codeword lock
~~~~~~~~~~~~~

Codeword lock finds the FEC block (type ``0x5A`` with the lane's number)
and then predicts each following one: 24 blocks later, with the sequence
number plus one. The lane uses the predicted position and sequence number
from then on, never the raw marker, so a marker hit by a correctable error
changes nothing but the ``MARKER_MISMATCH`` count. Lock is gained and lost by
the rules in the interface document. The first block after block or codeword
lock is gained, the first time after a reset included, is sent as errored.

Once in codeword lock, the gearbox marks the first and last symbol of each
codeword and hands the aligned stream to the decoder at up to three symbols
per cycle (20 bits a cycle is two or three whole symbols). The lane reports
``cw_begin`` when symbol 0 enters the decoder and ``cw_arrived`` when symbol
197 does, each with the predicted sequence number. The cycle of
``cw_arrived`` is called T below. It is at most three cycles after the
codeword's last bit is at the pins (one for the input register, two for the
gearbox).

Codeword delay ring
~~~~~~~~~~~~~~~~~~~

The aligned raw stream, sync headers included, is packed into 64-bit words and
written into the lane's ``sram_2p_64x64`` as a ring. Each codeword starts a new
word and takes 25 words, the last one holding bits 1536 to 1583 in its low 48
bits. A word is written every 3.2 cycles on average.

``rx_bond`` starts the read of both lanes' codewords of one sequence number in
the same cycle (``read_start``), one cycle after the later lane's
``cw_arrived`` at the earliest. The earlier lane waits up to 32 cycles of skew
for the later one, and at most 40 cycles in all. The read runs at up to one
word per cycle. The read data is registered first, then cut into groups of
``RS_P`` symbols, and group 0 is given to the correction in T+6.

At a read start the ring holds the whole codeword (25 words) and at most 40
cycles of the next one (800 bits, 13 words). That is 38 of its 64 words.
The previous codeword's pass always ends before the next read starts, because
a pass, verdict included, takes 74 cycles and codewords arrive every 79.2
cycles at a fixed skew.

Each lane keeps at most one arrived codeword waiting for its read start. A
codeword still waiting when the next one arrives was never paired by
``rx_bond``, so the new one takes its place and the old one is never read.
The first block of the new one is then sent as errored, because the
descrambler has missed the dropped codeword's last bits.

Decoder
~~~~~~~

``rs_decoder`` decodes RS(198,194) with two-symbol correction at ``RS_P``
symbols per cycle (``RS_P`` = 3, a package constant, 4 allowed). It has three
parts, and the latency table below depends on each part's cycle count.

Syndromes
  S0 to S3 are evaluated by Horner's rule on the aligned stream as it
  arrives, 0 to 3 symbols a cycle. For n symbols in a cycle each S_j is
  multiplied by alpha^(j n) and the new symbols are added with constant
  weights. The syndromes are final and registered in T+1. This unit is not
  behind the decoder gate.

Key equation
  A five-stage pipeline in Peterson form, usable in T+6. We keep the locator
  unnormalized, so a single inverse per codeword serves all positions. The
  pipeline computes, in this order:

  1. D = S1^2 + S0 S2, N1 = S0 S3 + S1 S2 and N2 = S1 S3 + S2^2. The locator
     is proportional to D + N1 x + N2 x^2.
  2. The inverse of N1, by table, beside the products that it will scale. It
     is the only inverse. For t = 2 the error-value denominator is
     Lambda1 = N1 / D, and the D cancels against the numerators.
  3. The case. No error when all S_j are zero. Two errors when D, N1 and N2
     are not zero, with the error value A X + B at locator X, where
     A = S0 D / N1 and B = S1 D / N1 + S0. One error when D and N1 are zero
     and S0 and S1 are not, with the locator S0 + S1 x, A = 0 and B = S0.
     Anything else is uncorrectable.
  4. The start values for position 0: the locator terms at alpha^(-197) and
     alpha^(-394), A times alpha^197, B, and the expected number of roots.

  No stage is deeper than one GF(2^8) multiply (about four XOR levels) and an
  addition, or the table, within the ten to twelve levels that the clock
  allows. The stages beyond the arithmetic hold the results of the codeword
  whose pass is starting and of at most one waiting codeword. A waiting
  codeword that has not started when the next one arrives was never paired
  by the bonding logic, so the new one replaces it.

Chien search, Forney and correction
  One group of ``RS_P`` positions per cycle, in step with the ring read. For
  position m the locator is evaluated at alpha^(m-197) from two registers
  that advance by alpha^RS_P and alpha^(2 RS_P) per cycle, with constant
  multipliers inside the group. The error value is A alpha^(197-m) + B,
  from one register that steps by alpha^(-RS_P). Where the locator is zero
  the value is XORed into the symbol, and the group is registered. Group g is
  given in ``corr_start`` + 2 + g and leaves corrected in ``corr_start`` + 3 +
  g. Each position costs a constant multiply, a three-input XOR, a zero test,
  and the XOR into the data, about ten levels.

``corr_start`` is ``read_start`` plus three, which is T+4 at the earliest, and
group 0 is corrected in T+7. Symbols 0 to 8, which contain block 1, are
corrected in T+9. The pass takes 66 groups at ``RS_P`` = 3 (50 at 4, where
the last group's positions beyond 197 are not corrected).

The verdict comes at most two cycles after the last group. With FEC on, a
codeword is bad when it is uncorrectable, or when the number of roots found in
positions 0 to 197 differs from the expected number. With FEC off nothing is
corrected, and a codeword is bad when any syndrome is non-zero. The verdict
also gives the number of symbols corrected (0 to 2), which feeds
``CW_CORRECTED`` and ``SYMBOLS_CORRECTED``.

Note that about 30% of random three-symbol error patterns lie within two
symbols of another codeword (there are 1.27 x 10^9 error patterns of up to
two symbols in 198 against 2^32 syndromes). Those are corrected into the
wrong codeword and no decoder of this code can see it. Error tests that expect
a bad verdict therefore use patterns that the decoder reports as
uncorrectable, and check the others only for a consistent count.

A second codeword can arrive while a pass runs, and a codeword can wait up to
T+45 for its pass when the skew is at its limit.

Descrambler and decoder
~~~~~~~~~~~~~~~~~~~~~~~

After correction the symbols are regrouped into 66-bit blocks (one cycle), the
payload of blocks 1 to 23 is descrambled (one cycle) and the block is decoded
(one cycle). Block position 0 is out in T+12. The descrambler is the parallel
form of x^58 + x^39 + 1, two XORs per bit. It skips the sync headers and the
FEC block, and its state runs on from block 23 of one codeword to block 1 of
the next.

The decoder classifies each block as data, start, end, idle, training or
errored. A block is errored when it is invalid, when it is the first block
after lock is gained, and when it is the first block of a codeword whose
predecessor on the same lane was bad or was dropped unread. The last case
exists because the descrambler spreads the last 58 bits of the previous
codeword into the next codeword's first block. Every block of a codeword
during which codeword lock was lost is errored too, and that codeword's
verdict is bad. Errored blocks are counted in ``ERROR_BLOCKS``.

FEC setting
~~~~~~~~~~~

Each lane samples the FEC setting that ``rx_bond`` gives it at its own
``cw_begin``, and the setting travels with the codeword through the ring and
the decoder. ``rx_bond`` loads ``CONTROL.fec_enable`` into that setting at the
later lane's ``cw_begin`` of a sequence number, after both lanes have sampled
the old value, so both lanes switch at the next pair. The new ``CONTROL``
value is visible two cycles after the write request is at the pins, and
``cw_begin`` is two to three cycles after the codeword's first bit is at the
pins. A pair whose later lane's first bit is at the pins in the cycle of the
write request or later therefore loads the new setting and the next pair
uses it. A pair whose later lane started two or more cycles earlier loads the
old one, and one in between may load either. While the lanes are held in
reset the setting follows ``CONTROL`` directly.

Bonding and merge
-----------------

``rx_bond`` aligns the lanes by the rule of the interface document (Lanes and
bonding), comparing predicted sequence numbers only. Loss of codeword lock on
either lane ends the alignment. Once aligned, it starts the reads of each pair
as described above. Because both lanes produce block position j in the same
cycle, and consecutive positions are at least two cycles apart, the merge
sends lane 0's block j and then lane 1's block j in the next cycle, so
``tp_rx`` carries the pair's 46 blocks in bonded order.

The merge drops idle, training and FEC blocks (training contents go to
``link_training``) and forwards data, start, end and errored blocks through
one merge register and the output register. One cycle after the pair's last
block position, it sends the pair verdict. The pair is good when both lane
verdicts are good and no block of the pair was errored. With ``corr_start`` in
T+4, each lane gives its verdict at a fixed step of the pass, in T+75, and
lane 1's last block is on the pins in T+76. The pair verdict in T+77 therefore does not wait for the decoder.

Receive latency
---------------

The interface document defines the latency and its limit. We count it in whole
cycles for the worst block, which is lane 1's first block of a codeword whose
first bit is at a word offset of 17 to 19, so that its last bit is in the 81st
PHY word (the codeword spans 1601 to 1603 bit times of the lane). Lane 1's
block leaves one cycle after lane 0's. Later blocks of a lane arrive 3.3
cycles apart but leave 2.75 cycles apart on average (two or three cycles, as
the symbol groups fall). No later block is therefore worse than the first. The
cycle counts rest on the unit timing above, with T the cycle of
``cw_arrived``.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Total
   * - codeword arriving, first bit to last word at the pins
     - 80
     - 80
   * - input register and gearbox (T)
     - 3
     - 83
   * - syndromes final (T+1)
     - 1
     - 84
   * - key equation with the inverse, first ring read issued (T+6)
     - 5
     - 89
   * - Chien, Forney and correction of symbols 0 to 8 (T+9)
     - 3
     - 92
   * - regroup to blocks, descramble, decode (T+12)
     - 3
     - 95
   * - merge and output register
     - 2
     - 97
   * - lane 1's first block behind lane 0's
     - 1
     - 98

This leaves two cycles against the limit. A register stage added anywhere on
this path must be taken out of the table. With skew, the earlier lane's blocks
wait for the later lane, and that wait is not counted.

Successive codewords start 1584 bits apart, which moves the word offset by 4
bits each time. A lane thus sees five word phases in turn. They include 17, 18
or 19 only when the lane's bit alignment is not a multiple of four. The
latency run therefore offsets the stream by a bit count that is not a multiple
of four, and takes the worst block over five consecutive codewords or more.

Transmit path
-------------

The top sends blocks on ``tp_tx`` with credits. ``tx_stripe`` holds up to
``TX_CREDITS`` (8) blocks, presents the next two to the lanes, and returns a
credit on ``tp_tx_credit`` for each entry freed. An empty slot gets an idle
block. Both ``tx_lane`` instances leave reset in the same cycle and stay in
lockstep. They take blocks in the same cycles, lane 0 the even blocks of the
bonded stream and lane 1 the odd ones, 23 per codeword each. After the 23rd,
each lane inserts its FEC block with its lane number, the sequence number (0
for the first codeword after reset) and the parity.

Per lane, the encoder builds the sync header and type byte for each kind, the
scrambler scrambles the payload of blocks 1 to 23 (starting at all ones after
reset), ``rs_encoder`` computes the parity over symbols 0 to 193 as they pass,
and the 66-to-20 gearbox shifts the blocks out. The parity is ready one cycle
after symbol 193, in time for symbols 194 to 197 of the FEC block.

The credit loop is four cycles long: the top's output register, the
partition's input register, the partition's credit register and the top's
input register. Eight credits cover it twice over, and the top does not wait
for credits while the line has room. Because both lanes can free an entry in
the same cycle, the partition keeps a count of freed entries and returns them
one per cycle, which is ahead of the line's 0.58 blocks per cycle.

When ``tp_link_active`` falls, the partition discards the blocks it holds and
those that arrive while the link is down, and returns one credit for each. The
top's count is full again about ten cycles after it sees the fall.

While the link is not active, ``tx_stripe`` presents a training block on
each lane in every slot instead of its queue, with the code of the training
state.

Link training
-------------

``link_training`` implements the state machine of the interface document (Link
training) on the merged stream of training blocks. It counts received training
blocks per state, checks that each lane-identification block carries the
number of the lane it arrived on, and records the partner's FEC request for
``STATUS``. The timeout counter runs from the entry into lock and counts in
units of 256 cycles against ``TRAIN_TIMEOUT``. Training returns to lock on
loss of alignment, on a lock block received while active, on
``CONTROL.restart`` and while the port is disabled. A ``TRAIN_TIMEOUT`` of
zero turns the timer off. ``tp_link_active`` is
driven from a register that is set while the state is active and clear
otherwise.

The blocks sent follow a new state one block slot late at most. ``tx_stripe``
registers the blocks it presents from the state register in every cycle, and
a lane's encoder takes the presented block in the cycle of its slot. A slot
in the first cycle of a new state therefore takes the block of the state
before, and every later slot takes the new state's block. A lane's slots are
three or four cycles apart, so at most one block per lane carries the old
state. This is the figure that the interface document gives for the port and
asks of its partner.

The FEC applied on receive follows ``CONTROL.fec_enable`` at a pair boundary.
The partner's request is reported in ``STATUS`` and changes nothing by itself.

Port registers
--------------

``port_regs`` implements the register map of the interface document. A request
is taken from the input register, decoded, and the read data or write
acknowledge is registered into the response output register. The response is
then on the pins ``REG_RESPONSE_CYCLES`` after the request. Events from both
lanes that arrive in one cycle are all counted. ``SYMBOLS_CORRECTED`` can add
up to four and the other counters up to two in a cycle. A loss of block lock
that also ends codeword lock counts once in ``LOCK_LOSS``.

A ``CONTROL`` write takes effect when its response is registered.
``port_enable`` applies at once (see `Clock gating`_), and ``fec_enable``
at a pair boundary (see `FEC setting`_).

The partition is revision ``0x7B05``. ``ID`` reads ``PORT_ID_VALUE`` of
``pcs_pkg``, whose high byte is a constant of the read multiplexer. Its low
byte comes from ``revision_strap``, in which each bit has one
``TIEHIx1_ASAP7_75t_R`` and one ``TIELOx1_ASAP7_75t_R`` of the kit. The bit's
net runs from the cell that gives its value to the read multiplexer. In the
RTL the other cell's output is open, and after synthesis the flow puts it on
a net of its own (``u_port_regs/revision_open[N]``), so that a metal-only
change swaps two nets within the pair. The multiplexer takes the eight nets as signals,
so synthesis can't fold the value into its gates, and a later revision can
move a net to the other cell of its pair in metal alone. Both cells carry
``keep``, which stops synthesis from removing the unloaded one. The cells are
named by bit N (0 to 7):

.. list-table:: Revision strap cells of ``pcs_port``
   :header-rows: 1

   * - Instance
     - Cell
     - Output
   * - ``u_port_regs/u_revision_strap/gen_bit[N].gen_pair.tie_high``
     - ``TIEHIx1_ASAP7_75t_R``
     - ``H``, on ``u_port_regs/revision[N]`` for bits 0 and 2, on
       ``revision_open[N]`` for the others
   * - ``u_port_regs/u_revision_strap/gen_bit[N].gen_pair.tie_low``
     - ``TIELOx1_ASAP7_75t_R``
     - ``L``, on ``u_port_regs/revision[N]`` for bits 1 and 3 to 7, on
       ``revision_open[N]`` for bits 0 and 2

The flow must keep all sixteen cells under these names. Note that the
floorplan's tie fanout repair would otherwise replace each loaded cell by a
new one beside its load, so the cells and nets are dont_touch from the end of
synthesis.

Lock loss flag
~~~~~~~~~~~~~~

``STATUS.lock_lost`` is one register in ``port_regs``:

.. code-block:: systemverilog

   lock_lost <= (lock_loss_step != '0) || (lock_lost && !read_status);

with a synchronous reset, ``read_status`` the decoded read of ``STATUS``, and
``lock_lost`` as bit 11 of the read multiplexer. ``lock_loss_step`` is the
lanes' loss count ahead of the counter hold, so a loss sets the flag whatever
the hold. Release 1.5 made the same revision in metal alone on release 1.4's
routed partition, from spare cells. Its scripts and patches are kept in
``eco/`` and run at its own commit, 07ad7c5.

Transport framing at the top
----------------------------

Each port has its framing and buffers in a column above its partition.
The receive side writes packets into the receive buffer on ``pcs_clk`` and the
fabric reads them on ``fab_clk``. The transmit side goes the other way, and
configuration packets leave it for the port's register bus.

Receive framing and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive framing takes all blocks from ``tp_rx``. A start block opens a
packet, the next data block is its header, and the payload follows until the
end block. Only the header and payload words are written into the buffer.
The drop rules and counters are in the interface document. In addition, a
start block inside an open packet drops the open packet as a framing error
and opens a new one, and data, end and errored blocks outside a packet are
ignored.

A header whose length field is above 32 is a framing error. Space is checked
at every word. A header or payload word that finds the buffer full drops its
packet as an overflow, and the write pointer goes back to the end of the last
complete packet. The check compares against the synchronized read pointer,
which lags the fabric side, so it errs towards full.

Commit uses the order of the verdicts. A verdict comes one cycle after its
pair's last block, and all earlier pairs have had their verdicts by then. So
any complete packet that is still uncommitted ended in this pair, and the
open packet may have taken blocks from it.

* On a good verdict, the commit point moves to the end of the last complete
  packet, which is the write pointer unless a packet is open.
* On a bad verdict, the write pointer is rewound to the commit point, and the
  uncommitted packets, the open one included, are dropped and counted in
  ``RX_DROPPED``. The open packet is dropped even when it took no block in
  that pair (the far end sent idles inside it), since the framing does not
  track which pairs it touched. The framing then ignores blocks until the next
  start block.

When ``tp_link_active`` falls, the framing acts as on a bad verdict. After the
link is active again, it opens no packet until the first verdict has arrived.
A start block before that verdict is dropped and counted in ``RX_DROPPED``.

Packet buffers
~~~~~~~~~~~~~~

Each buffer is an ``sram_2c_128x64`` written on one clock and read on the
other. Its pointers are 8 bits (the 7-bit address and a wrap bit) and cross
in Gray code through ``sync_2ff``. Each published Gray pointer changes by at
most one bit per cycle, and an RTL assertion checks this for each of them.

In the receive buffer, the write side keeps the write pointer and the commit
pointer, and publishes a third pointer that walks one step per cycle from its
value toward the commit point (the commit walker). The fabric side can read a
word once the walker has passed it. The walker moves 1.29 times as fast as the
fabric side reads, so a committed packet does not run dry on ``fabN_rx``, and
a 33-word packet is fully exposed 33 cycles after its commit. The fabric side
publishes its read pointer, which moves by one word per ``fab_clk`` cycle.
Packets in the receive buffer are always consistent with their length field,
so the fabric side derives ``start`` and ``end`` from the header length. A
two-entry output queue covers the macro's read latency and lets one word leave
per cycle.

The transmit buffer publishes its write pointer after each word, since a
packet can start on the line before it is complete (idle blocks fill the slots
if the fabric falls behind, and the far end's partition drops idles). The
fabric's packet boundaries must reach the line unchanged, and the 64-bit word
has no room for them. The write side keeps a packet-open flag, so only the end
needs storing, in a flop array of one bit per entry beside the macro. A word
outside a packet that is not marked ``start`` is dropped, and a ``start`` mark
inside an open packet is ignored, so that word is stored as payload. The end
marks are written on ``fab_clk`` and read into ``head_end`` on ``pcs_clk``
only for entries that the synchronized write pointer has exposed, by which
time the flops are stable. The constraints bound that path like a crossing
(see `Clocks`_).

A reset of either domain empties both buffers of all ports (see `Reset
handshake`_). The uncommitted packets lost then are not counted. A packet
that was being delivered on ``fabN_rx`` stops without an end word or
``fabN_rx_error``, and the fabric next sees a ``start``. A packet that the
fabric was writing on ``fabN_tx`` loses its remaining words, up to the next
``start``.

Transmit framing
~~~~~~~~~~~~~~~~

On ``pcs_clk``, the transmit side reads the buffer and judges each packet by
its header type. Types 2 and 3 are configuration packets and go to the
configuration decoder. Type 1 is a link packet. While the link is active, a
link packet is sent on ``tp_tx`` as a start block, the header with its HEC
recomputed, the payload as data blocks, and an end block, within the credits.
While the link is not active, link packets are read and discarded at one word
per cycle and counted in ``TX_DISCARDED``, so configuration packets do not
wait behind them. Packets of any other type are discarded and counted in the
same way at all times. When the link falls in the middle of a packet, the
rest of that packet is discarded and counted once.

The handshake after a reset of either domain returns the transmit framing to
its reset state, but its credit count is reset only by a ``pcs_clk`` reset,
because blocks already sent still return their credits. A packet that was on
the line then gets no end block. The far end drops it when the next start
block arrives (a framing error), or at the next bad verdict or fall of the
link.

Configuration decode and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A configuration packet becomes one request, at its header. Addresses ``0x00``
to ``0x0F`` go to the port's register bus, ``0x10`` to ``0x1F`` are answered
by the top's registers, and the rest is answered directly with the error bit
for a read, as the interface document states. Writes get no response. The
header's HEC is not checked on this path, because the fabric is on the same
die. Requests are carried out one at a time and in order. A write can be
taken while a read response is held, but the decoder takes the next read
only once the previous response has been handed over, so the transmit
buffer's read side stalls at that read, with the link packets behind it,
only while the previous response is held.

A read response does not pass through the receive buffer. The decoder keeps
its fields (address, read data, tag and error bit) on ``pcs_clk``, and
``response_holding`` builds the header-only packet of type 4 with its HEC
from them and raises a request flop, which crosses to ``fab_clk`` through
``sync_2ff``. The fabric side puts the header into the fabric output register
as one word, with ``start`` and ``end`` both 1 and ``fabN_rx_error`` from bit
56, in a cycle in which that register is free or being taken and the next
word from the buffer would be a header. The read stage holds its word
meanwhile, so the response goes between two packets, ahead of any committed
packet that has not begun on ``fabN_rx``. The fabric side then raises its
acknowledge, which crosses back through a second ``sync_2ff``, and request
and acknowledge return to zero in the same way (a four-phase handshake). The
response is held from the decoder's load until the acknowledge has fallen
again. The fields do not change in that time, so the header is settled when
the synchronized request lets it into the output register.

Committed packets always end, because a packet is committed only when it is
complete and the commit walker outruns the fabric side. The response
therefore waits at most for the packet that is part-way out on ``fabN_rx``,
whatever the link partner sends, and the line's blocks, verdicts and link
state do not delay it. A fabric that holds ``fabN_rx_ready`` low holds it
back, and the next read waits behind it. A reset of either domain drops a
held response (see `What a reset clears`_).

The interface document bounds the response time from the cycle in which the
request's last word is taken on ``fabN_tx``, with nothing ahead of it in the
transmit buffer, to the response word on ``fabN_rx``, with the fabric taking
every word. We read its two figures as a sum, 273.9 ns. The path is the
transmit buffer's write pointer crossing to ``pcs_clk``, the transmit
framing, the decoder, the register bus round trip, the request crossing to
``fab_clk``, at most 32 more words of the packet that is part-way out, and
the output register.

Counted stage by stage from the fabric's side, a read of a partition register
takes at most 12 ``pcs_clk`` plus 38 ``fab_clk`` cycles (59.1 ns) with the
transmit framing idle, of which 32 ``fab_clk`` cycles are the packet part-way
out. A read of the top's own registers takes 4 ``pcs_clk`` cycles less. The
rest of the bound covers a link packet that the transmit framing is still
sending when the read arrives, whose blocks leave at the line's rate.

.. list-table:: Response path, worst case
   :header-rows: 1

   * - Stage
     - ``pcs_clk``
     - ``fab_clk``
   * - input register to the buffer write and its pointer
     -
     - 1
   * - write pointer through ``sync_2ff``, then Gray to binary
     - 4
     -
   * - SRAM read into the head, transmit framing's request register
     - 2
     -
   * - decoder's bus request register
     - 1
     -
   * - partition's response and the top's input register
     - 3
     -
   * - decoder's read data into the fields, request flop
     - 2
     -
   * - request through ``sync_2ff``
     -
     - 3
   * - rest of a packet part-way out, 32 payload words
     -
     - 32
   * - response into the output register, taken by the fabric
     -
     - 2

Reset handshake
~~~~~~~~~~~~~~~

One handshake serves all eight buffers. Each domain has a ``reset_handshake``
whose state is two bits, flush and cleared, which the other side reads
through ``sync_2ff``. The states are run (00), hold (10), cleared (11) and
exit (01), and every step changes one bit. The state machine takes its
domain's reset as an input rather than as a clear, which lets it step
through the states while that domain is in reset. Transfers on a side run
only in run with its reset released.

1. Run goes to hold on the side's own reset, or on any flush of the other
   side (hold or cleared). In hold the side stops its transfers and keeps
   the pointers it publishes.
2. Hold goes to cleared once the other side flushes. In cleared the side
   clears its published pointers of all eight buffers, and its synchronized
   copies of the other side's pointers are cleared while it is stopped.
   Half-read and half-written packets are dropped.
3. Cleared goes to exit once the side is out of reset and the other side is
   cleared (cleared or exit).
4. Exit goes to run once the other side has left cleared, and the side's
   transfers resume. Exit returns to cleared on the side's own reset, or when
   the other side is back in hold.

The reset sets the flush bit in every state. From any power-up value, with
both pins held for their minimum, both sides therefore pass through cleared
before either opens its ports. After every reset, the fabric ports stay
closed until both domains are out of reset and both sides have passed
through cleared. A side clears its pointers only after the other side has
stopped using them, and neither side runs again before the other has passed
through cleared, so each side reads a settled zero when it reopens. Each pin
must be held for its minimum. A shorter pulse is not allowed, and the
handshake's guarantees do not hold for it.

Floorplan
---------

Partition
~~~~~~~~~

The core of ``pcs_port`` is a 2:1 rectangle at 52% utilization of cells and
macros, padding not counted. The first figure is 127 x 64 µm:

* cells: about 25,000 at 0.15 µm² on average, 3,750 µm²,
* two ``fakeregfile_64x64`` at 8.36 x 28.0 µm, 468 µm²,
* total 4,218 µm², which at 52% needs a core of 8,112 µm², or
  127.4 x 63.7 µm.

The 0.15 µm² average is taken as the scan netlist's, with the swap to
``SDFHx1`` (0.365 µm² against 0.292 for ``DFFHQNx1``) included. Each thousand
flops swapped adds 73 µm², about 0.9% on this core. If the average came from
the netlist before the swap, the roughly 5,000 flops we expect would add
365 µm² and give about 133 x 66 µm. The outline is therefore fixed from the
scan netlist's cell area, with the same ratio and utilization, and the top's
die width follows it.

The 52% holds for the routed partition, so the scan netlist's cells are scaled
by the growth that the clock tree, hold repair and resizing added on the last
routed run. The first routed run grew 4,802 µm² of synthesized cells to
5,096 µm² with taps (6.1%), about 100 µm² of it hold buffers on shift paths
that the mode-split repair no longer inserts, so the scale is 1.040
(``PORT_ROUTED_GROWTH`` in the Makefile, applied by
``flow/scripts/size_core.tcl``). At 4,807 µm² of scan netlist cells this gives
a core of 145.152 x 72.900 µm, 1.08 µm in from a die of 147.312 x 75.060 µm
(11,057 µm², inside the locked outline's 10,500 to 11,500 µm²).

In run ``clean-3`` the partition has 34,848 cells after synthesis and 35,559
placed. Routed, it reads 51.56% (4,953.5 µm² of cells, 34.0 µm² of taps and
468.2 µm² of register files, with padding, fill and decap not counted).

Hold is repaired by mode (``flow/scripts/repair_modes.tcl``). The flow's main
repair sets aside hold from registers to scan inputs, with a 15 ps margin on
the rest, and then all hold is repaired at ``SHIFT_HOLD_SLACK_MARGIN`` (5 ps
in the partition, 10 ps at the top). The scan input ports keep the full
margin. The partition's routed database carries 1,018 hold buffers before the
ECO, against 2,743 in the previous pass. The ECO
then repairs hold under 5 ps on the routed database (14 buffers in
``clean-3``) and one slew net.

Lane 0 occupies the west half and lane 1 the east half. In each half the
receive column sits beside the transmit column, from the PHY pins at the south
to ``rx_bond``, ``tx_stripe``, ``link_training`` and ``port_regs`` in the
middle of the north side. Each lane's SRAM is flush with its outer core edge,
centred on the half height, with its M4 pins facing the lane's receive logic
(``MY`` on the west, ``R0`` on the east). The macros have a 2 µm halo.

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - south, lane 0 west half and lane 1 east half
     - ``phy_rx_data``, ``phy_tx_data``
     - 80
   * - north
     - ``tp_rx_*``, ``tp_tx_*``, ``tp_link_active``, ``reg_*``, ``scan_*``,
       ``pcs_clk`` (centre), ``pcs_rst_n``
     - 200

Pins are on M5. The north edge has about 2,600 M5 tracks for 200 pins. Signals
route on M1 to M6. One M6 track in three (391 of the 1,173 across the
partition in run ``clean-3``) is a routing blockage over the whole partition,
and the abstract leaves those tracks and M7 open to the top, except the M7
power pads, which it carries as obstructions.

Top
~~~

The four partitions sit in a row along the south edge, all ``R0``, at
x = 2.16 + 152.928 n µm (152.496 µm before release 1.4) and y = 6.912 µm, with 5.184 µm channels and the
strip south of them for the PHY port buffers. Each
port's column above its partition holds its framing, its two
``fakeregfile_128x64`` (8.36 x 33.6 µm) and its configuration path, with the
fabric pins on the north edge directly above. The receive buffer is west of
the column's centre line (``MY``) and the transmit buffer east of it
(``R0``), both with pins facing the centre. The ``pcs_clk`` logic sits in the
south of the column, near the partition's transport pins, and the
``fab_clk`` logic in the north, near the fabric pins.

The plan's first figure for the die was about 540 x 110 µm, from the first
partition outline. With the partition at 147.312 x 75.060 µm the die is
609.120 x 133.920 µm (81,573 µm², against a goal of at most 85,000 µm²), with
a core of 606.960 x 131.760 µm, as built in run ``clean-3``. Its width is four
partitions at a pitch of 152.496 µm (the partition and one 5.184 µm channel)
less one channel, and 2.16 µm at each side. Its height is the 6.912 µm south
strip, the partitions (75.060 µm), and 51.948 µm for the columns, which is a
buffer macro with its halo and the fabric pin buffers. Release 1.4's
partition is 0.432 µm wider with its spare groups (147.744 x 75.060 µm), so
the pitch is 152.928 µm and the die 610.848 x 133.920 µm (81,805 µm²), with a
core of 608.688 x 131.760 µm (run ``clean-15``). The plan's 12,000 top
cells (about 1,800 µm²) and the eight macros (2,247 µm²) use about 11% of the
area left beside the partitions, which leaves the channels and the north-edge
strip free for the clock trunk and the 64-bit buses. Top pins are on M5, as
in the partition (the plan put them on M7), and top signals route on M1 to
M7.

Clock structure
---------------

In each partition, the clock pin is at the centre of the north edge. The tree
branches from there to the lane clusters, with the lane and decoder gates at
the roots of their subtrees and the lanes' block gates (see `Clock gating`_)
at the roots of subtrees below their lane gate. Trunk nets route on M5 and
M6. The register files' clock pins get leaf buffers of their own beside the
register tree's leaves, so that they are clocked with the registers around
them.

The tree is built from small buffers at both levels: ``BUFx4`` leaves of up
to 20 registers within a cluster diameter of 50 (5 at the top, see the top's
flow settings), and ``BUFx4`` to ``BUFx12`` branches (``BUFx16`` at the top).
After the tree every buffer is set to the smallest size that keeps its net's
slew under 55 ps at the slow corner, which is about 40 ps at the typical
corner against the 60 ps limit. Release 1.1 built its tree from ``BUFx24``
alone, which drew a quarter of the partition's power
(``runs/power_recovery.rst``).

The clock gates are placed with their sinks. Before the tree each gate moves
to the middle of the registers and gates it clocks and takes the drive of its
load in LVT, ``ICGx4`` for the two lane gates and ``ICGx3`` for the register
gates (``flow/scripts/clock_gates.tcl``). The RTL's ``ICGx1`` gave 110 ps edges
and 68 ps of delay at the lane gates. The tree builder balances the gated
branches only coarsely, with delay buffers on nets that several branches
share, so after the tree the partition takes them out and gives each branch a
chain of its own right after its gate or the clock port, up to the latest
branch's mean arrival at the slow corner (``flow/scripts/branch_balance.tcl``).
The chains are ``BUFx24`` for the trunk's via stacks, and their stages, the
branch's gate and its first buffers then move between the SLVT, LVT and RVT
flavours of one outline, a few picoseconds a step, until each branch is
within 2 ps of the target. At the top, the delay chain that puts the top's
registers level with the partitions' is tuned by the same steps
(``flow/scripts/post_cts.tcl``). After the tree each scan chain takes the
flops of one leaf together, starting on the leaf nearest its scan input and
ending on the one nearest its scan output, so that a shift path crosses
between leaves once per leaf (``flow/scripts/scan_reorder.tcl``). The top's
spare flops in the south strip, which have no design register within 30 µm,
are hung on a leaf buffer of their own for each group beside the nearest
leaf, so that no trunk crosses the partitions.

Trunk nets are laid before the detailed router runs, at both levels. After the
clock tree, a cell with a trunk pin under the power grid (an M5 strap, or the
grid's via stack from M2 to M5) moves along its row, or to a row beside it,
to the nearest place where a stack fits, and the trunk cells are then held in
place. Before detailed routing the flow draws a via stack straight above each
trunk pin on M1: the vias up to M4, on each layer between two vias a segment
that brings the landing to the layer's minimum area, and on M4 (at the top
also on M5) a step onto the next layer's track, all within the allowance of
the trunk rule. A router pass in a session of its own then routes the trunk
nets alone between the stacks' top pads, with its routing range at the two
trunk layers, and the result is written into the database as fixed wiring,
which the detailed router and the ECO leave as they find it
(``flow/scripts/trunk_place.tcl``, ``trunk_lib.tcl``, ``trunk_access.tcl``, ``trunk_pass.tcl`` and
``trunk_route.tcl``).

The tree is built with ``-apply_ndr none``. The double-width rule on the root
nets did not fit between the reserved M6 tracks, so the router put those
trunks on M4, and the ungated register branch arrived 40 ps late.
Without the rule that branch is level with lane 0 at the slow corner.

.. generated by scripts/integration_tables.py: partition-clock

.. list-table:: Partition clock, run ``clean-24`` (mean arrival at the registers, from the timing views)
   :header-rows: 1

   * - Corner
     - Insertion delay
   * - slow
     - 295.1 ps
   * - typical
     - 224.8 ps
   * - fast
     - 185.0 ps

.. end of generated table partition-clock

The sign-off report of ``clean-6`` gives a skew of 49.1 ps and a worst clock
slew of 23.7 ps at the typical corner (``clean-3``: 36.7 ps and 22.9 ps);
the run differs from ``clean-3`` in the trunks' wiring and the moved trunk cells.

At the top, ``pcs_clk`` enters at the south edge in the channel between
``u_port1`` and ``u_port2``. ``fab_clk`` enters at the middle of the north edge.
Trunk nets route on M6 and M7. The leaf clusters are at most 30 µm across
(``-sink_clustering_max_diameter 30`` in ``CTS_ARGS``), because one leaf of
the stock clustering took registers 156 µm apart and reached 93.9 ps of slew.
No rule is applied to the root nets at this level either.

The partition's timing views are written one corner per session, each with
the partition's insertion delay at that corner beside it. The top's tree must
drive each partition's clock pin earlier than the top's own registers by that
delay, so that the registers of both levels see the clock edge at the same
time. The top's own tree is shorter than the partition's, so the partition
pins get a trunk of their own from the port, with a BUFx24 at the port for
each half of the die. The top's own tree hangs off that trunk buffer through
a chain of BUFx4 stages, so the port wire and the buffer are common to both
trees, and the chain delays the top's registers until they see the clock
after the partition pins by the partition's insertion delay at the slow
corner. Flat timing across both levels checks the result at both corners.

In run ``clean-3`` the chain has 6 stages, against 11 in the previous pass.
The fabric input registers (``u_transportN/u_tx_buffer/in_data``) are still
clocked latest, but the ``fab_clk`` skew is 36.9 ps, against 121.9 ps in the
development build. The worst clock slew at the top is 31.6 ps at the typical
corner, and no register clock pin is over the limit.

.. generated by scripts/integration_tables.py: top-clock

.. list-table:: Top clock, run ``clean-24`` (slow corner, late arrival, ``make check-layout-top``)
   :header-rows: 1

   * - Figure
     - Value
   * - ``pcs_clk`` insertion delay to the top's registers
     - 518.1 ps mean, 488.9 to 552.4 ps
   * - ``pcs_clk`` at the partition clock pins
     - 192.8 to 196.7 ps
   * - ``fab_clk`` insertion delay to the top's registers
     - 274.9 ps mean, 252.4 to 293.3 ps
   * - skew (spread of late arrivals)
     - 63.5 ps on ``pcs_clk``, 41.0 ps on ``fab_clk``

.. end of generated table top-clock

Port budgets
------------

The top's budgets are the specification's and are locked. The partition's
budgets are derived from them, stated against the clock edge at the
partition's registers (which the clock structure makes the same as the top's).
The period is 969.7 ps, and each level's sign-off applies the 30 ps setup and
8 ps hold uncertainty separately.

For the PHY, the top allows 390 ps outside its pins. Between its pins and the
partition's pins are a buffer in the south strip and about 5 µm of wire, for
which we allow 40 ps. The partition's PHY budget outside its pins is thus
430 ps in each direction, leaving it 540 ps for the input register's setup
path or the output register's clock-to-pin path.

For the transport and register buses, a register drives a register across the
boundary. We give 45% of the period to each level and leave 10% unassigned
against the flat result. Outside its pins, the partition therefore sees 55%
of the period, 533 ps, in each direction.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Ports
     - Direction
     - Outside delay, max
     - Outside delay, min
     - Left to the partition
   * - ``phy_rx_data``
     - in
     - 430 ps
     - 0 ps
     - 540 ps
   * - ``phy_tx_data``
     - out
     - 430 ps
     - 0 ps
     - 540 ps
   * - ``tp_tx_*``, ``reg_req_*``
     - in
     - 533 ps
     - 0 ps
     - 436 ps
   * - ``tp_rx_*``, ``tp_link_active``, ``tp_tx_credit``, ``reg_rsp_*``
     - out
     - 533 ps
     - 0 ps
     - 436 ps

The minimum outside delays are zero, which is safe because the top's buffer
and wire only add delay, and hold is met at the fast corner on that basis.

The constraints count every port delay from the mean clock arrival at the
partition's registers, taken at each corner over every register that
``pcs_clk`` clocks, the register files aside. A delay counts from the mean of
the arrivals that its check uses there. The maximum input delay and the
minimum output delay count from the mean late arrival, since the data leaves
the outside register on a late edge for the setup check here and for the
hold check outside. The minimum input delay and the maximum output delay count
from the mean early arrival. Before clock tree synthesis the clock is ideal
and the budgets apply as they are.

The timer takes one delay for all corners and counts it from a pin, so
``constraints/port_reference.tcl`` names a register as the reference and adds
that register's distance from the mean to each delay. It picks the register
nearest both means at every loaded corner, among those whose late arrival is
no later and whose early arrival is no earlier than the mean, so that no
maximum delay falls below its budget and no minimum delay rises above its
own. The maximum delays take the distance at the slowest corner loaded, and
the minimum delays at the fastest. With one corner loaded, as in sign-off and
in the partition's timing views, every delay then counts exactly from the
mean. With both loaded, as in the flow's timing repair, each check is exact
at the corner where it binds and within a fraction of a picosecond at the
other (``runs/port_reference.rst``). A change to one leaf clock net moves the
reference only as far as it moves the mean.

Release 1.3 counted every delay from the register nearest the mean of the
midpoints of early and late arrival. The five nearest registers of release
1.2's layout lay within 5 fs of that mean, but their late arrivals differed by
4.85 ps, so any change to the tree could move the budgets by picoseconds. A
single number from ``mean_clock_arrival`` would be worse, because at the slow
corner it is about 154 ps off the fast corner's mean and would hide the
inputs' hold from repair in the flow's two-corner session.

With an insertion delay of 338.8 ps late at the slow corner (development run
``e4``), for example, a PHY input arrives 430 ps after the mean late register
clock, which is 768.8 ps after the clock at the partition's pin. Without
counting from the tree, a PHY output path could pass the partition with 530 ps
while the top left it about 320 ps (design review, R8).

Power grid and IR drop
----------------------

The partition has M1 and M2 rails on the rows, M5 straps, and M8 straps that
are its supply pins. Each M5 to M8 crossing needs a via stack with pads on M6
and M7. Its M6 pads are placed only between reserved M6 tracks. A crossing
then carries less current, and there are more crossings to make up for it. The
M7 pads are in the abstract as obstructions. The SRAMs connect from their M4
pins to the M5 straps. The top has M1 and M2 rails, M5 straps and M8 straps
over its own rows, and M9 straps over the whole die, which connect to the
partitions' M8 pins. Over the partitions the top's grid has only M9 and the
V8 cuts onto the partitions' pins, so the reserved M6 tracks stay open.

The 3% static drop per rail is shared out between the levels because their
drops add. The partition gets 0.5% and the top 2.5%. The plan estimated
about 75 mW for the die (28 mW of it in the SRAMs at 1.5 mW per 64x64 and
2 mW per 128x64). In run ``clean-3`` the partition draws 26.83 mW on the
workload run, 6.77 mW of it in the clock tree, and drops 0.340% on VDD and
0.352% on VSS with M5 straps every 2.7 µm. The same run measures 135.5 mW for
the die, of which 107.3 mW is the four partitions (each counted at the
partition's 26.83 mW) and 16.1 mW the packet buffers. The power and drop
figures are estimates, since the register files have typical-only views.

The kit's register-file Liberty views carry placeholder power tables of
several milliwatts. For the analysis the register files' power is the
specification's alone, so the sign-off configurations read copies of those
views without their power groups (``make views``).

Bump array
~~~~~~~~~~

The package supplies the die through one array of bump pads, which is its
requirement on integration. VDD and VSS alternate along every row and every
column, so both rails have the same count and spacing everywhere on the die.

.. list-table:: Bump pads (coordinates from the die's lower left corner)
   :header-rows: 1

   * - Item
     - Value
   * - pad
     - 16 x 16 µm, joined to the M9 straps of its rail below it
   * - array
     - 20 columns by 5 rows, centred on the die
   * - pitch
     - 30 µm in x, 25 µm in y
   * - centres
     - x = 19.56 + 30 i µm (i = 0 to 19), y = 16.96 + 25 j µm (j = 0 to 4)
   * - rail
     - VDD where i + j is even, VSS where it is odd
   * - count
     - 50 VDD, 50 VSS

Each rail thus has a pad every 60 µm along a row and every 50 µm along a
column. The partition pitch (152.928 µm; 152.496 µm before release 1.4) is
close to five columns, so columns 2, 7, 12 and 17 lie nearest the partitions'
vertical centre lines, 4.392 µm off for ``u_port0`` and ``u_port3`` and
1.464 µm off for ``u_port1`` and ``u_port2`` (3.744 and 1.248 µm before
release 1.4). On those columns ``u_port0`` and ``u_port2`` have VDD pads in rows
0, 2 and 4 and VSS pads in rows 1 and 3, and ``u_port1`` and ``u_port3`` the
reverse.

For the analysis each pad feeds every M9 strap of its rail that lies wholly
under it, at five points 3.2 µm apart along the strap, which cover most of
the pad's length. A pad covers two or three straps of its rail, which
gives 625 feed points per rail on the die of 609.120 x 133.920 µm, and 630
on VDD and 640 on VSS on release 1.4's die of 610.848 x 133.920 µm. ``scripts/bump_sources.py`` writes them into
the top's sign-off configuration from the routed database.

Grid sizes
~~~~~~~~~~

We size the top for 2.0% (14 mV) per rail, which leaves margin under its
2.5%. At 0.7 V the die's 135.5 mW of ``clean-3`` (an estimate) is 194 mA per
rail, and the partition's 26.83 mW of the same run is 38.3 mA. The
analysis sees a partition as one node joined to the middle of each of its
M8 pins, 52 for VSS and 56 for VDD, 80 nm wide and 5.0 Ω/µm at 0.401 Ω per
square. A partition's current therefore leaves the M9 straps next to its
vertical centre line and runs along its pins to their middle. The grid is
sized for that path.

* M9 straps are 1.6 µm wide (0.25 Ω/µm), and each rail has one every 27th
  of the partition pitch, so every partition sees the same straps. The grid
  script derives the pitch from the placed partitions. At the partition
  pitch of 152.496 µm it is 5.648 µm (5.552 µm at the earlier 149.904 µm),
  and at release 1.4's 152.928 µm it is 5.664 µm, with 1.232 µm between
  neighbouring straps.
  A VDD and a VSS strap stand a quarter pitch (1.412 µm) either side of each
  partition's centre line. The 1.224 µm between neighbouring straps is above
  the 1.0 µm that M9 needs beside straps wider than 1 µm, and the script
  stops when it is not.
* Each crossing of an M9 strap with a partition pin holds 14 V8 cuts at a
  pitch of 0.114 µm, 0.45 Ω. The outer cut beside the centre line is 0.67 µm
  of pin from the middle, so the pins of a rail, each carrying about 0.7 mA,
  drop 2.0 mV in the pins and 0.3 mV in the cuts.
* The pads of the column nearest each centre line cover both of its straps,
  since they are at most 3.744 µm off it. They feed those straps every
  50 µm per rail, so no pin lies more than 25 µm of strap from a pad of its
  rail. That part adds about 4 mV.

The top's M8 straps are 0.544 µm wide, a VDD and a VSS strap in each
5.4 µm. Every M5 to M8 via stack leaves a pad of the strap's width on M6 and
M7, and M6 may be at most 0.64 µm wide and never an even multiple of 32 nm.
The M9 straps lie wholly inside the core, and the partitions' macro grid
keeps the top's grid 1.08 µm off their sides. Otherwise the 1.08 µm strips
between the outer partitions and the core edge hold short M8 straps that
pdngen can reach only with a narrow M9 strap, whose V8 cuts overhang it.

.. generated by scripts/integration_tables.py: port-power

.. list-table:: Partition power and static drop, run ``clean-24`` (estimates, typical-only SRAM views)
   :header-rows: 1

   * - Level
     - Power, workload run
     - VDD drop
     - VSS drop
     - Limit
   * - ``pcs_port``
     - 21.71 mW
     - 0.266%
     - 0.246%
     - 0.5%

.. end of generated table port-power

The top's drop in run ``clean-3`` is given under `Sizes and margins`_.
On the earlier die (the run of ``runs/top_power_grid.rst``, 5.552 µm M9
pitch) the worst pins were BUFx24 clock buffers beside the packet buffers,
whose current an M1 rail carries between two M5 straps, and the grid above
them dropped about 2 mV.

Manufacturability rules
-----------------------

The three rules are set by script from the installed kit at build time, and a
project script on the routed databases reports each one, with zero violations
required.

.. list-table::
   :header-rows: 1

   * - Rule
     - How it is met
     - How it is counted
   * - clock trunks on M5 and M6 (partition), M6 and M7 (top)
     - the trunk nets, from the root to the last buffer level above the leaf
       clusters, are laid before detailed routing as fixed wiring: a via
       stack at each pin, drawn by the flow, and routes between the stacks on
       the two trunk layers alone; trunk cells are placed clear of the power
       grid after the clock tree, and leaf nets route freely
     - any trunk net segment on another layer, except the via stack at one
       of the net's pins: a segment that lies within the pin grown by its
       layer's pad of minimum area (the layer's area over its width, 0.037 um
       on M2 and M3 and 0.083 um on M4)
   * - one site of padding on each side of every cell with five or more
       signal pins, scan flops included
     - padding set on those masters before every legalization, after the
       scan swap
     - any such cell whose neighbour is closer than one site
   * - one M6 track in three reserved across each partition
     - a routing blockage on each reserved track, the power grid's M6 pads
       between them, and the abstract leaving them open
     - any partition shape on a reserved track

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Need
     - Provided
   * - receive latency
     - 98 cycles
     - the limit, two cycles more
   * - codeword delay ring
     - 38 words
     - 64 words
   * - decoder throughput
     - 2.5 symbols per cycle
     - 3 symbols per cycle (pass 66 of 79.2 cycles)
   * - fabric against line
     - 38.3 Gb/s
     - 51.2 Gb/s (1.34)
   * - fabric drain against a receive burst
     - 0.73 words per ``pcs_clk`` cycle during a pass
     - 0.78 words per ``pcs_clk`` cycle
   * - transmit credits
     - 4-cycle round trip
     - 8 entries
   * - ``pcs_clk`` reset at the top
     - 16 cycles
     - interface minimum, 4.0 times
   * - ``fab_clk`` reset
     - 14 cycles
     - interface minimum, 4.6 times
   * - ``pcs_port`` reset alone
     - 6 cycles
     - interface minimum, 2.7 times
   * - configuration response
     - the path of `Configuration decode and responses`_
     - 200 ``pcs_clk`` plus 64 ``fab_clk`` cycles, 273.9 ns
   * - partition core
     - 4,807 µm² of scan netlist cells times 1.040, and 468 µm² of register
       files, at 52%
     - 145.152 x 72.900 µm, 51.56% routed (``clean-3``)
   * - cells
     - 25,000 (partition), 12,000 (top)
     - ceilings at twice these (35,559 placed in the partition, ``clean-3``)
   * - IR drop, partition (``clean-3``, estimate)
     - 0.340% VDD, 0.352% VSS
     - 0.5%
   * - IR drop, top (``clean-3``, estimate)
     - 1.30% VDD, 1.31% VSS
     - 2.5%

The receive buffer holds the uncommitted words of at most two pairs (92
words) plus the words that the fabric has not yet read. When the fabric reads
each word offered, the workload run measures its peak.

Figures printed by the benches
------------------------------

The partition and top benches print figures as ``FIGURE name value`` lines.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Meaning
   * - ``rx_latency_cycles``
     - latency run of the partition bench
     - worst receive latency as defined in the interface document, over
       all five word phases, both lanes and 0 and 32 cycles of skew
   * - ``line_bits_per_cycle``
     - workload runs of both benches
     - bits per cycle on ``phy_tx_data`` that belong to data, start, end and
       FEC blocks and their sync headers, over at least 100 codewords after
       the link is active, with the fabric or transport side offering
       traffic in each cycle
