Interface of gemsbok-pcs
========================

gemsbok-pcs is the legacy Thunderbolt 3 PCS of a four-port USB4 host router.
``pcs_top`` contains four copies of the partition ``pcs_port`` (``u_port0`` to
``u_port3``), the transport framing of each port, eight packet buffers between
``pcs_clk`` and ``fab_clk``, and the decoder of configuration packets. This
document gives what is seen at the ports and registers of both levels, fully
enough to verify from. Constants named here in capitals are in
``rtl/common/pcs_pkg.sv``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Level
     - Description
   * - ``pcs_clk``
     - both
     - 1.03125 GHz (969.697 ps), the PHY word clock. Every ``pcs_port`` signal is
       sampled and driven on its rising edge.
   * - ``fab_clk``
     - ``pcs_top``
     - 800 MHz (1250 ps), asynchronous to ``pcs_clk``. Every ``fab*`` signal is
       sampled and driven on its rising edge.
   * - ``pcs_rst_n``
     - both
     - Active low, asserted asynchronously. Minimum assertion is 64
       ``pcs_clk`` cycles at ``pcs_top`` and 16 cycles at ``pcs_port``.
   * - ``fab_rst_n``
     - ``pcs_top``
     - Active low, asserted asynchronously. Minimum assertion is 64
       ``fab_clk`` cycles.

Each reset goes through a synchronizer of plain flops in its own domain, on
assertion as well as release, so that the whole internal reset net is timed.
The internal reset is therefore asserted two to three cycles after the pin
falls and released three to four cycles after it rises. Flops use a synchronous
reset from the synchronizer.

Scan
----

``scan_en``, ``scan_in`` and ``scan_out`` stand in the RTL with ``scan_out``
tied low. The chains are stitched after placement. ``pcs_port`` has eight
chains (``scan_in[7:0]``). ``pcs_top`` has forty: bits ``8N+7`` to ``8N`` are
partition N's chains, bits 35 to 32 are the top's ``pcs_clk`` chains and bits
39 to 36 its ``fab_clk`` chains. ``scan_en`` is 0 in functional mode.

Line format
-----------

Each lane carries 64b/66b blocks. A block is a 66-bit vector ``b[65:0]`` with
``b[0]`` transmitted first. ``b[1:0]`` is the sync header: ``SYNC_DATA``
(first bit 0, second bit 1) or ``SYNC_CONTROL`` (first bit 1, second bit 0).
The payload is ``b[65:2]``, and payload byte k is ``b[8k+9:8k+2]``. In a
control block, payload byte 0 is the block type.

.. list-table:: Control blocks
   :header-rows: 1

   * - Type
     - Name
     - Payload bytes 1 to 7
   * - ``0x1E``
     - idle
     - zero
   * - ``0x2D``
     - training
     - byte 1 code (``0x01`` lock, ``0x02`` lane, ``0x03`` FEC), byte 2 lane
       number, byte 3 bit 0 FEC request, bytes 4 to 7 zero
   * - ``0x78``
     - start of packet
     - zero
   * - ``0x87``
     - end of packet
     - zero
   * - ``0x5A``
     - FEC block (block 24 of a codeword only)
     - byte 1 lane number, bytes 2 and 3 the sequence number (byte 2 low),
       bytes 4 to 7 the RS parity

A data block carries one 64-bit transport word, payload bit i being word
bit i. Any other type in a control block, or a sync header of ``00`` or
``11``, is an invalid block. Type ``0x5A`` in blocks 1 to 23 is an invalid
block too. A receiver classifies a control block by its type alone.

The FEC request bit is set from the sender's ``CONTROL.fec_enable`` in every
training block it sends, whatever the code. A receiver reads the bit only in
training blocks of code 3, and ``STATUS`` bit 10 holds the value of the latest
one in bonded order.

Codewords
~~~~~~~~~

A codeword is 24 blocks, 1584 bits. Codeword bit n (n = 0 to 1583) is bit
``n mod 66`` of block ``n div 66``, in transmission order. Symbol m (m = 0 to
197) is bits 8m to 8m+7 with bit 8m as its least significant bit. Blocks 1 to
23 carry data, control and training blocks. Block 24 is the FEC block, whose
payload is symbols 190 to 197: the marker (type, lane, sequence number) in
symbols 190 to 193 and the parity in symbols 194 to 197.

The code is RS(198,194) over GF(2^8) with field polynomial
x^8 + x^4 + x^3 + x^2 + 1 and primitive element alpha = ``0x02``. Symbol m is
the coefficient of x^(197-m), so symbol 0 is sent first and the parity symbols
are the coefficients of x^3 to x^0. The generator is
g(x) = (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3), the encoding is
systematic, and the syndromes are S_j = r(alpha^j) for j = 0 to 3. An error in
symbol m has locator alpha^(197-m). The decoder corrects up to two symbol
errors.

With FEC on, a codeword whose syndromes fit one or two symbol errors in
positions 0 to 197 is corrected, and every other codeword with a nonzero
syndrome is bad. A bad codeword is delivered as received, with one exception.
Let D = S_1^2 + S_0 S_2, sigma_1 = (S_1 S_2 + S_0 S_3) / D and
sigma_2 = (S_1 S_3 + S_2^2) / D. When D, sigma_1 and sigma_2 are all nonzero
and x^2 + sigma_1 x + sigma_2 has exactly one root X among the locators of
positions 0 to 197, the symbol at that position is changed by
Y = (S_1 + S_0 (sigma_1 + X)) / sigma_1, and the codeword is still bad. This
happens, for example, when the syndromes are those of one error inside the
codeword and one at a position beyond 197. The change is not counted in
``CW_CORRECTED`` or ``SYMBOLS_CORRECTED``, and the codeword counts in
``CW_UNCORRECTABLE``. With FEC off nothing is corrected, and a codeword is
bad when any syndrome is nonzero.

The payloads of blocks 1 to 23 (data and control alike) are scrambled with
the self-synchronizing scrambler x^58 + x^39 + 1: each payload bit in
transmission order is sent as ``d ^ s[38] ^ s[57]``, where ``s[0]`` is the
previous scrambled bit. Sync headers and the FEC block are not scrambled and
do not advance the scrambler. The transmit scrambler starts at all ones.

Lanes and bonding
~~~~~~~~~~~~~~~~~

Each port has two lanes. ``phy_rx_data[19:0]`` and ``phy_tx_data[19:0]`` are
lane 0 and ``[39:20]`` lane 1; bit 0 of each lane is the first in time. The
transmitter starts codewords on both lanes in the same cycle with the same
16-bit sequence number, which counts up by one per codeword and wraps. The
bonded stream of a codeword pair is 46 blocks: block j is block ``j div 2`` of
lane ``j mod 2``. The receiver removes up to 32 cycles of lane-to-lane skew.

Block lock is gained after 64 consecutive valid sync headers at one bit
offset. It is lost when 16 of the 64 headers of one window are invalid, and
the windows follow one another from the gain of lock. Codeword lock is
gained at the second consecutive FEC block that agrees with the prediction
from the first (24 blocks later, sequence number plus one, own lane number),
and lost after four consecutive predicted FEC blocks that disagree. A
predicted FEC block disagrees when its sync header, type, lane number or
sequence number differs. Each disagreement is counted and changes nothing
else. The lanes are aligned when both hold codeword lock and the same
sequence number arrives on both within 32 cycles.

Link training
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - Sent in every block slot
     - Leaves for the next state when
   * - lock
     - 1
     - training ``0x01``
     - lanes aligned and 8 training blocks received
   * - lane
     - 2
     - training ``0x02``
     - 8 training blocks of code 2 or 3 received, each carrying the number of
       the lane it arrived on
   * - FEC
     - 3
     - training ``0x03``
     - at least 16 sent, 8 on each lane, and 8 of code 3 received or, after
       one of code 3, any non-training block received
   * - active
     - 4
     - packet blocks, idle where there are none
     - (stays)

Any state returns to lock on loss of alignment, on a training block of code 1
received while active, on ``CONTROL.restart``, and while the port is
disabled. If active is not reached within ``TRAIN_TIMEOUT`` times 256 cycles
of entering lock, training restarts in lock and ``TRAIN_RESTARTS`` counts it.
The timer is stopped while the port is disabled and starts from zero when
the port is enabled. ``tp_link_active`` is 1 exactly while training is
active.

A port sends the blocks of a new state from the second block slot after it
enters the state. The first slot can still carry, on each lane, the block of
the state before. A link partner must do the same.

pcs_port
--------

Every input is registered on entry and every output is driven from a
register, so no path crosses the boundary combinationally.

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pcs_clk``, ``pcs_rst_n``
     - in
     - clock and reset
   * - ``phy_rx_data[39:0]``
     - in
     - receive PHY words, 20 bits a lane a cycle
   * - ``phy_tx_data[39:0]``
     - out
     - transmit PHY words
   * - ``tp_rx_valid``
     - out
     - a block on ``tp_rx_data`` and ``tp_rx_kind``; no backpressure
   * - ``tp_rx_data[63:0]``
     - out
     - the transport word of a data block, else zero
   * - ``tp_rx_kind[1:0]``
     - out
     - 0 data, 1 start, 2 end, 3 errored block
   * - ``tp_rx_verdict_valid``
     - out
     - one cycle after the last block of each codeword pair (or after its
       last block position, when it carried no forwarded block)
   * - ``tp_rx_verdict_good``
     - out
     - with ``tp_rx_verdict_valid``: 1 when both codewords of the pair were
       error free or corrected, and no block of the pair was errored
   * - ``tp_link_active``
     - out
     - training is active
   * - ``tp_tx_valid``
     - in
     - a block for the line on ``tp_tx_data`` and ``tp_tx_kind``
   * - ``tp_tx_data[63:0]``
     - in
     - transport word of a data block
   * - ``tp_tx_kind[1:0]``
     - in
     - 0 data, 1 start, 2 end, 3 reserved (sent as idle)
   * - ``tp_tx_credit``
     - out
     - one credit returned, for one freed striping buffer entry
   * - ``reg_req_valid``
     - in
     - a register request, one cycle long
   * - ``reg_req_write``
     - in
     - 1 write, 0 read
   * - ``reg_req_addr[7:0]``, ``reg_req_wdata[15:0]``
     - in
     - register address and write data
   * - ``reg_rsp_valid``
     - out
     - the response, exactly ``REG_RESPONSE_CYCLES`` (2) cycles after the
       request at the pins, for reads and writes alike
   * - ``reg_rsp_rdata[15:0]``
     - out
     - read data, zero for a write or an unmapped address
   * - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, in, out
     - scan

Receive
~~~~~~~

``tp_rx`` carries the bonded stream in order, less idle, training and FEC
blocks. A block is sent as errored (kind 3) when it is invalid, when it is the
first block of a lane after block or codeword lock is gained (the first time
after a reset included), and when it is the first block of a codeword whose
previous codeword on the same lane was bad or was never read (an unpaired
codeword is dropped when the next one arrives), since the descrambler spreads
that codeword's last 58 bits into it. After each codeword pair's last block
comes its verdict. The blocks of a bad codeword are decoded from the word as
the decoder leaves it (see Codewords), so their kinds and data need not be
those that were sent. A consumer must discard every packet with a block in a
pair whose verdict is bad.

Receive latency is counted in cycles from the cycle a block's first bit is on
``phy_rx_data`` to the cycle the block is on ``tp_rx``, less the skew that the
block waited for (the arrival difference between its lane and the later lane
of the pair). With FEC on it is at most 100 cycles, and the plan gives 98 for
the worst block, which is lane 1's first block of a codeword whose last bit is
in the 81st PHY word.

FEC on or off (``CONTROL.fec_enable``) is applied at a codeword pair
boundary: the setting is sampled when the later lane begins a codeword, and
both lanes apply it from the next sequence number on. A change of
``port_enable`` takes effect at once. Disabling the port stops both lanes'
clocks, drives zero on ``phy_tx_data``, returns training to lock and drops
``tp_link_active``, so the top learns of it without waiting for a verdict.

Transmit
~~~~~~~~

The top may have at most ``TX_CREDITS`` (8) blocks in flight: it starts with
eight credits, spends one per ``tp_tx_valid`` and regains one per
``tp_tx_credit``. The partition stripes the blocks over the lanes in order,
fills empty slots with idle blocks and inserts the FEC blocks. While
``tp_link_active`` is 0 the partition discards every block it holds or
receives and returns its credit, so the top's count stays exact.

Registers
~~~~~~~~~

The partition is revision ``0x7B05``, and ``ID`` reads ``0x7B05``. Release
1.4 was revision ``0x7B04`` and differs only in ``ID`` and in bit 11 of
``STATUS``, which reads 0 there. Release 1.2 was revision ``0x7B03``. It also
lacks bit 3 of ``CONTROL``, which reads 0 there and ignores writes.

One request may be outstanding. Counters are 16 bits and stop at ``0xFFFF``.
A write to a counter sets it. An event in the same cycle as the write is
counted on top of the written value, unless the counters are held.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x7B05``
     - bits 15:8 ``0x7B``, bits 7:0 the revision straps (see `Revision
       straps`_)
   * - ``0x01``
     - ``CONTROL``
     - RW
     - ``0x0003``
     - bit 0 ``port_enable``, bit 1 ``fec_enable``, bit 2 ``restart``
       (write 1 to restart training; reads 0), bit 3 ``counters_hold``
   * - ``0x02``
     - ``STATUS``
     - RO
     - 0
     - bits 1:0 block lock of lanes 1:0, bits 3:2 codeword lock of lanes 1:0,
       bit 4 aligned, bits 7:5 training state code, bit 8 link active, bit 9
       FEC applied to the current pair, bit 10 partner's FEC request, bit 11
       ``lock_lost``, set by a loss of lock and cleared when read (see `Lock
       loss flag`_)
   * - ``0x03``
     - ``TRAIN_TIMEOUT``
     - RW
     - ``0x0040``
     - bits 15:0, the training timeout in units of 256 cycles (0 turns the
       timer off)
   * - ``0x04``
     - ``CW_CORRECTED``
     - RW counter
     - 0
     - codewords with at least one corrected symbol
   * - ``0x05``
     - ``CW_UNCORRECTABLE``
     - RW counter
     - 0
     - codewords given a bad verdict, including one during which codeword
       lock was lost
   * - ``0x06``
     - ``SYMBOLS_CORRECTED``
     - RW counter
     - 0
     - symbols corrected
   * - ``0x07``
     - ``MARKER_MISMATCH``
     - RW counter
     - 0
     - predicted FEC blocks that disagreed, both lanes
   * - ``0x08``
     - ``LOCK_LOSS``
     - RW counter
     - 0
     - losses of block or codeword lock, both lanes (disabling the port is
       not a loss of lock)
   * - ``0x09``
     - ``ERROR_BLOCKS``
     - RW counter
     - 0
     - blocks sent as errored on ``tp_rx``
   * - ``0x0A``
     - ``TRAIN_RESTARTS``
     - RW counter
     - 0
     - training timeouts

Addresses ``0x0B`` to ``0xFF`` read as zero and ignore writes.

Counter hold
~~~~~~~~~~~~

While ``CONTROL.counters_hold`` is 1 none of the seven
counters (``0x04`` to ``0x0A``) counts an event. Events in those cycles are
lost, not counted later. A write still sets a held counter, and an event in
the same cycle is not added to it. The hold lets firmware read a consistent
set of counters:

1. Read ``CONTROL`` and write it back with bit 3 set.
2. Read the counters (seven round trips, since one request may be
   outstanding) and write those to be cleared or preset.
3. Read ``CONTROL`` and write it back with bit 3 clear.

A write of ``CONTROL`` always sets ``port_enable`` and ``fec_enable`` too, so
the read before each write is needed. Writing ``0x0008``, for example,
disables the port and turns FEC off.

The hold acts on the events where they enter the register block, which
registers them once before counting them. Take a write of ``CONTROL`` whose
request is on the register bus pins in cycle W. An event that reaches the
register block in cycle W + 1 or earlier is counted as the old setting says,
and one in cycle W + 2 or later as the new one says. Only the events of
``ERROR_BLOCKS`` can be seen at the pins, since an errored block reaches the
register block in the cycle in which it is on ``tp_rx``. When the write sets
the hold, the first errored block on ``tp_rx`` that is not counted is one in
cycle W + 2. When it clears the hold, the first errored block counted again is
one in cycle W + 2. The events of the other six counters arise inside the
partition and have no cycle at the pins.

A port reset (``pcs_rst_n``) returns ``CONTROL`` to ``0x0003``, which clears
the hold. A reset of the top's ``fab_clk`` domain alone does not reach the
partitions, so a hold stays on through it. The top's own counters (``0x10``
to ``0x14``) are never held. For example, a bad pair during a hold is counted
in ``RX_DROPPED`` but not in ``CW_UNCORRECTABLE``.

Lock loss flag
~~~~~~~~~~~~~~

``STATUS`` bit 11, ``lock_lost``, shows that lock was lost since ``STATUS``
was last read. It is set by every loss that ``LOCK_LOSS`` counts while the
counters are not held, which is a loss of block lock or of codeword lock on
either lane, or on both lanes in the same cycle. While the port is disabled,
the lock bits of ``STATUS`` read 0, and no loss is counted or flagged. The bit
stays set until a read of ``STATUS``. That read returns 1 and clears the bit,
so the next read returns 0 unless another loss came in between. A write to
``STATUS`` is ignored and leaves the bit as it is, and so does a read of any
other address.

``CONTROL.counters_hold`` has no effect on the bit, because it is a status bit
and not a counter. A loss during a hold sets the bit and is not counted in
``LOCK_LOSS``, so firmware can find bit 11 set with ``LOCK_LOSS`` unchanged.

The bit takes each loss where it enters the register block, as the hold does.
Take a read of ``STATUS`` whose request is on the register bus pins in cycle
R. The register block decodes it in cycle R + 1, and the response is on the
pins in cycle R + 2 with the bit as it stood in cycle R + 1. Each read of
``STATUS`` reports the losses that reached the register block from cycle
R + 1 of the read before it up to its own cycle R, so a loss in cycle R + 1
or later is reported by the next read. A loss in cycle R + 1 meets the
clearing read in the same cycle. The read returns the old value and the loss
sets the bit again, so the next read returns 1 and no loss goes unseen. The
table shows a single loss near a read, with the bit clear before it.

.. list-table:: One loss and a read of ``STATUS`` at the pins in cycle R
   :header-rows: 1

   * - Loss reaches the register block in cycle
     - This read returns bit 11
     - Next read of ``STATUS`` returns bit 11
   * - R - 1
     - 1
     - 0
   * - R
     - 1
     - 0
   * - R + 1
     - 0
     - 1
   * - R + 2
     - 0
     - 1

Like the events of ``LOCK_LOSS``, the losses arise inside the partition and
have no cycle at the pins (see `Counter hold`_). That is why we give the
boundary at the register block. What can be seen at the pins is that a single
loss which comes while the bit is clear is reported by exactly one read of
``STATUS``, whatever the cycle of that read.

A port reset (``pcs_rst_n``) clears the bit. A reset of the top's ``fab_clk``
domain alone does not reach the partitions and leaves the bit as it is. It can
still lose the report of a loss, because the read response travels through
the top. If the partition has answered a read of ``STATUS`` with bit 11 set
and the top's ``fab_clk`` domain is reset before the fabric has taken the
response, the response is dropped (see `Reset of one domain`_), and the bit
is already clear. After a fabric reset, firmware therefore reads
``LOCK_LOSS`` and compares it with the value it read last. The counter still
holds every loss, except those that came while the counters were held.

Revision straps
~~~~~~~~~~~~~~~

The low byte of ``ID`` comes from eight revision straps, one per bit, so that
a change made in metal alone can give the partition a new revision number.
Each strap is a pair of tie cells, one tie-high and one tie-low. The bit's net
is connected to the cell that gives its value, and the other cell drives a
net of its own with no load. The two cells abut in one row. A metal-only
change sets a bit by moving its net from one cell of the pair to the other,
and the unloaded net the other way. The high byte, ``0x7B``, is fixed and can only change
with new cells.

.. list-table:: Straps in revision ``0x7B05``
   :header-rows: 1

   * - ``ID`` bits
     - Value
     - Net on
   * - 7 to 3
     - 0
     - tie-low cell
   * - 2
     - 1
     - tie-high cell
   * - 1
     - 0
     - tie-low cell
   * - 0
     - 1
     - tie-high cell

pcs_top
-------

.. list-table:: Ports
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``pcs_clk``, ``pcs_rst_n``, ``fab_clk``, ``fab_rst_n``
     - in
     - clocks and resets
   * - ``phyN_rx_data[39:0]``, ``phyN_tx_data[39:0]``
     - in, out
     - PHY words of port N (N = 0 to 3), as at ``pcs_port``
   * - ``fabN_tx_valid``, ``fabN_tx_data[63:0]``, ``fabN_tx_start``,
       ``fabN_tx_end``
     - in
     - transmit packet words from the fabric
   * - ``fabN_tx_ready``
     - out
     - the word is taken in a cycle with valid and ready both 1
   * - ``fabN_rx_valid``, ``fabN_rx_data[63:0]``, ``fabN_rx_start``,
       ``fabN_rx_end``, ``fabN_rx_error``
     - out
     - receive packet words to the fabric. A word offered stays unchanged
       until it is taken, unless a reset withdraws it (see `Reset of one
       domain`_).
   * - ``fabN_rx_ready``
     - in
     - the word is taken in a cycle with valid and ready both 1
   * - ``scan_en``, ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, in, out
     - scan

A transport packet is one header word followed by 0 to 32 payload words.
``start`` marks the header and ``end`` the last word. On the line a packet is
a start block, the header and payload as data blocks, and an end block.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - type: 1 link, 2 configuration read, 3 configuration write, 4
       configuration read response
   * - 59:57
     - zero
   * - 56
     - error, in a read response to an unmapped address
   * - 55:48
     - payload length in words, 0 to 32
   * - 47:40
     - register address (configuration packets)
   * - 39:24
     - register data (write data, or read data in a response)
   * - 23:8
     - tag, returned unchanged in a response
   * - 7:0
     - HEC, CRC-8 with polynomial x^8 + x^2 + x + 1 and zero start over
       bits 63 to 8, most significant bit first

Transmit
~~~~~~~~

The fabric writes packets into port N's transmit buffer. After the buffer,
on ``pcs_clk``, each packet is judged by its header. A link packet is sent
on the line with its HEC recomputed, or discarded and counted in
``TX_DISCARDED`` while the link is not active. A configuration packet becomes
one request on the port's register bus and is never sent on the line; any
payload words it has are dropped. A packet of any other type is discarded and
counted in ``TX_DISCARDED``. Words outside a packet (before a ``start``) are
dropped, and a ``start`` inside an open packet is taken as payload.
Registers ``0x10`` to ``0x1F`` are answered by the top itself and are not
forwarded. Requests are carried out in order, and the fabric may write them
back to back. A read waits, with the packets behind it, while the response
to the previous read is held (see Receive below). This path works in every
port state, including a disabled port and a lane that never locks. A packet
whose ``end`` comes before its header length, or later, is sent as framed by
``start`` and ``end``, with its length field as the fabric wrote it.

Receive
~~~~~~~

The top takes every block from ``tp_rx`` and writes packets into the receive
buffer. The type of a packet from the line is not checked. A packet is
dropped, and counted, when its header fails the HEC (``RX_HEC_ERRORS``), when
it has no header, when its length disagrees with its end block or when it
contains an errored block or a start block (``RX_FRAMING_ERRORS``), when a
pair that it touched has a bad verdict (``RX_DROPPED``), and when it does not
fit in the buffer (``RX_OVERFLOW``). A data block beyond the header's length
drops the packet there, as a framing error. A packet is committed, and
becomes visible to the fabric, only when it is complete and every pair that
it touched has a good verdict. A bad verdict also drops the packet that is
open at that moment, even if it took no block of that pair.

After the link becomes active, and after the handshake of a reset of either
domain, start blocks that come before the first verdict are dropped and
counted in ``RX_DROPPED``, because the pair they belong to is not yet judged.
Start blocks that come while the link is not active are dropped and counted
in the same way. When ``tp_link_active`` falls, every uncommitted packet is
dropped and counted in ``RX_DROPPED``, and the rest of an open transmit
packet is discarded.

A configuration read response is a header-only packet of type 4 with the
address, tag and read data. It does not pass through the receive buffer. It
is given on ``fabN_rx`` as one word with ``start`` and ``end`` both 1,
between two packets and ahead of every committed packet that has not begun
on ``fabN_rx``. The response therefore waits at most for the packet that is
part-way out on ``fabN_rx``, whatever the link partner sends, and in every
port state. Take a read whose last word is taken on ``fabN_tx`` in cycle Q,
with nothing ahead of it in the transmit buffer. With the fabric taking every
word offered, its response is on ``fabN_rx`` within 200 ``pcs_clk`` cycles
plus 64 ``fab_clk`` cycles (273.9 ns) of cycle Q. The top holds each
response until it has been offered on ``fabN_rx``. A fabric that holds
``fabN_rx_ready`` low holds the response back, and the transmit side then
waits at the next read (see Transmit above). A reset of either domain drops a
response that the fabric has not taken.

``fabN_rx_error`` follows bit 56 of any type 4 header, whether the word is a
read response or comes from the line, and is 0 with every other word.

.. list-table:: Top registers, per port
   :header-rows: 1

   * - Address
     - Name
     - Description
   * - ``0x10``
     - ``RX_HEC_ERRORS``
     - RW counter
   * - ``0x11``
     - ``RX_DROPPED``
     - RW counter
   * - ``0x12``
     - ``RX_OVERFLOW``
     - RW counter
   * - ``0x13``
     - ``TX_DISCARDED``
     - RW counter
   * - ``0x14``
     - ``RX_FRAMING_ERRORS``
     - RW counter

The top's counters behave as the partition's. They are 16 bits wide, stop at
``0xFFFF`` and are set by a write. Addresses ``0x15`` to ``0x1F`` read as
zero. A read of an address from ``0x20`` up is answered with zero data and
the error bit set.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A reset of either domain empties both packet buffers of every port, through
a handshake between the two domains. Each side stops its transfers and keeps
the pointers that it publishes until the other side has stopped as well, and
then both sides clear their pointers. The side that is not in reset sees its
buffer become empty (receive) or not ready (transmit) and carries on.

The fabric ports are closed (``fabN_tx_ready`` and ``fabN_rx_valid`` 0, and
no word taken from or given to the fabric) from the cycle in which the
``fab_clk`` side enters the handshake until both domains are out of reset and
both sides have cleared their pointers. The ``fab_clk`` side enters it in
the cycle in which its own internal reset is asserted, or at most five
``pcs_clk`` cycles plus four ``fab_clk`` cycles after ``pcs_rst_n`` falls.
After power-up, with both pins held for their minimum, both sides clear their
pointers before either port opens, whatever state the flops powered up in.

A packet that was being delivered on ``fabN_rx`` when a reset began simply
stops, with no ``end`` word, and the packets lost in the buffers are not
counted. A configuration read response that the fabric has not taken is lost
in the same way, even though the partition may already have carried out the
read (see `Lock loss flag`_).
