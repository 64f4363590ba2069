..
   ------------------------------------------------------------------
   interface.rst   ports, registers and transfer rules of kanun-seq
   ------------------------------------------------------------------

=========================
kanun-seq interface
=========================

kanun-seq has two levels. The top level ``kanun_seq`` holds the spine and
four copies of the partition ``tile_seq`` (``u_tile0`` to ``u_tile3``).
This document gives every port and register at both levels, the formats
of the words that cross them, their timing in cycles, and the outcome of
every case in which two requests meet on one address or resource. Timing
budgets in picoseconds are in the specification (section 6). A cycle is
one period of ``core_clk`` unless ``ring_clk`` is named.

1 Conventions
=============

1.1 Signals
-----------

Every output of both levels comes from a register, except ``dma_ready``
and ``desc_ready``, which are registered and then gated by the raw
``rst_core_n`` (section 2.3). Every input is registered before use,
except that the ring node also reads ``ring_in_frame`` and
``ring_in_data`` directly to decide whether its next three output words
are idle. A
*pulse* is high for exactly one cycle. "Cycle n" below counts rising
edges of ``clk_core``; a value "in cycle n" is the value that the
receiving register samples at the end of cycle n.

1.2 Codes
---------

The codes below are used at both levels.

.. list-table:: Codes
   :header-rows: 1

   * - Code
     - Definition
   * - SEC-DED (64,57)
     - Hsiao code. Codeword bits [56:0] are data, [63:57] are the check
       bits c[6:0]. The column of data bit i is the i-th 7-bit vector of
       odd weight of at least 3, in increasing numeric order (35 of
       weight 3, 21 of weight 5 and 0x7F last). The column of check bit j
       is 1<<j. c is the XOR of the columns of the set data bits. The
       syndrome s is the received c XOR the c recomputed from the
       received data. s = 0 is clean. An odd-weight s is a single error
       and is corrected (a data column flips that data bit, a unit vector
       is a check-bit error). A nonzero even-weight s is uncorrectable.
   * - Address folding
     - A stored codeword at entry a has check bits c XOR F(a[5:0]), where
       F is the XOR over j = 0..5 of (a[j] ? (0x40 | 1<<j) : 0). A read at
       entry a XORs F(a) into the syndrome again. Every F(x) with x != 0
       has nonzero even weight, so a read of the wrong entry whose low six
       address bits differ decodes as uncorrectable. Address bits above
       bit 5 are stored in the payload (table below) and compared with the
       requested address after correction. A difference is uncorrectable.
   * - CRC-16
     - CCITT, polynomial 0x1021, initial value 0xFFFF, no reflection, no
       final XOR. The message is dma_data[127] first down to data[0], then
       row[7] down to row[0] (136 bits).
   * - CRC-8
     - Polynomial 0x07, initial value 0x00, no reflection, no final XOR.
       Over the arm fields, most significant bit first:
       {bank, epoch[15:0], loops[7:0], count[7:0], base[6:0]} (40 bits).
   * - Tag word
     - 32 bits, {crc[15:0], epoch[15:0]}. The reserved epoch 0xFFFF marks
       a row that no fill has written. A scrub writes the tag 0x0000FFFF.

Payload bits of the three address-folded memories are given below.

.. list-table:: Stored payloads
   :header-rows: 1

   * - Memory
     - Entries
     - Data bits [56:0]
   * - Command buffer
     - 128
     - {a[6], command[55:0]}
   * - Descriptor store, each half
     - 256
     - {a[7:6], half[54:0]}
   * - Checkpoint store
     - 64
     - {32'b0, desc_addr[7:0], epoch[15:0], bank}

1.3 Command word
----------------

A command is 56 bits. The block reads the fields below and passes the
rest to the tile unchanged.

.. list-table:: Command fields
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - [1:0]
     - class
     - Credit class 0 to 3
   * - [9:2]
     - row
     - Read row of iteration 0
   * - [17:10]
     - stride
     - Row step per iteration
   * - [55:18]
     - operation
     - Passed to the tile

The read row of an issue in iteration i is (row + i * stride) mod 256.
``tile_cmd_data`` is the command with its row field replaced by the read
row: {cmd[55:10], read_row[7:0], cmd[1:0]}. Every command reads exactly
one row.

1.4 Layer descriptor
--------------------

A descriptor is 110 payload bits in two halves of 55 bits, each stored as
one codeword of the descriptor store (low half in the low SRAM, high half
in the high SRAM, same entry). The fields for tile t are
{loops[7:0], count[7:0], base[6:0]} (23 bits).

.. list-table:: Descriptor fields
   :header-rows: 1

   * - Half
     - Bits
     - Field
   * - low
     - [22:0]
     - tile 0 fields
   * - low
     - [45:23]
     - tile 1 fields
   * - low
     - [53:46]
     - next descriptor address
   * - low
     - [54]
     - last layer of the program
   * - high
     - [22:0]
     - tile 2 fields
   * - high
     - [45:23]
     - tile 3 fields
   * - high
     - [54:46]
     - reserved, written as zero

A layer runs ``count`` commands from buffer entry ``base`` (addresses
wrap at 128) for ``loops`` iterations. ``count`` may be 0 to 128 and
``loops`` 0 to 255. A tile whose count or loops is 0 issues nothing in
that layer. It still takes part in the layer (it swaps banks, so its fill
for that layer must still be closed).

2 Top level ``kanun_seq``
=========================

2.1 Ports
---------

The ports of the top level are listed below by interface.

.. list-table:: Clocks, resets and scan (west)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock, 800 MHz (``core_clk``)
   * - ``clk_ring``
     - in
     - Register ring clock, 100 MHz, asynchronous (``ring_clk``)
   * - ``rst_core_n``
     - in
     - Core reset, active low, asynchronous assertion
   * - ``rst_ring_n``
     - in
     - Ring reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[17:0]``
     - in
     - Chain inputs. Chain 4N+k is chain k of tile N; 16 and 17 are the top's
   * - ``scan_out[17:0]``
     - out
     - Chain outputs. Every scan flip-flop drives the chain from its inverting output, so a chain of odd length delivers its bits inverted

.. list-table:: DMA write stream (west)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``dma_valid``
     - in
     - A beat is offered
   * - ``dma_ready``
     - out
     - The beat is accepted at the end of a cycle with valid and ready high
   * - ``dma_tile[1:0]``
     - in
     - Destination tile
   * - ``dma_addr[7:0]``
     - in
     - Row of the fill bank
   * - ``dma_last``
     - in
     - Closes the tile's current fill. A beat with ``dma_last`` writes no data
   * - ``dma_data[127:0]``
     - in
     - Row data

.. list-table:: Descriptor load (west)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``desc_valid``
     - in
     - A word is offered
   * - ``desc_ready``
     - out
     - The word is accepted at the end of a cycle with valid and ready high
   * - ``desc_target[2:0]``
     - in
     - 0 to 3: command buffer of that tile; 4: descriptor low half; 5: descriptor high half; 6 and 7: refused
   * - ``desc_addr[7:0]``
     - in
     - Entry. A command buffer uses bits [6:0]; bit 7 must be 0
   * - ``desc_data[63:0]``
     - in
     - SEC-DED (64,57) codeword, not address-folded. Data bits [55:0] carry a command, [54:0] a descriptor half; the bits above must be 0

.. list-table:: Tile N, N = 0 to 3 (east)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``tileN_cmd_valid``
     - out
     - A command is issued to tile N
   * - ``tileN_cmd_data[55:0]``
     - out
     - The command, with the read row in bits [9:2]
   * - ``tileN_rd_valid``
     - out
     - Read data for the command issued L = 4 cycles earlier
   * - ``tileN_rd_data[127:0]``
     - out
     - The row read
   * - ``tileN_credit_return[3:0]``
     - in
     - Bit c high in a cycle returns one credit of class c

.. list-table:: Safety island (north)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``si_fault_valid``
     - out
     - A fault record is presented
   * - ``si_fault_code[15:0]``
     - out
     - The record (section 2.6), stable while valid is high
   * - ``si_fault_ack``
     - in
     - Four-phase acknowledge of the record
   * - ``si_replay_req``
     - in
     - Replay request, held until acknowledged
   * - ``si_replay_tile[1:0]``
     - in
     - Tile to replay, stable while the request is high
   * - ``si_replay_layer[7:0]``
     - in
     - Layer number to replay (mod 256), stable while the request is high
   * - ``si_replay_ack``
     - out
     - Four-phase acknowledge of the request
   * - ``si_replay_status[1:0]``
     - out
     - 0 accepted, 1 refused, 2 refused while no layer of the tile has started since reset (section 2.6). Stable while ack is high

.. list-table:: Register ring (north)
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``ring_in_data[15:0]``
     - in
     - Ring word in, on ``clk_ring``
   * - ``ring_in_frame``
     - in
     - High on the first word of a frame
   * - ``ring_out_data[15:0]``
     - out
     - Ring word out, on ``clk_ring``
   * - ``ring_out_frame``
     - out
     - High on the first word of a frame

2.2 Cycle timing at the ports
-----------------------------

The fixed delays between the top's ports are listed below. They are
design values that the testbench checks exactly.

.. list-table:: Port-to-port delays
   :header-rows: 1

   * - From
     - To
     - Delay
   * - ``tileN_cmd_valid`` high
     - ``tileN_rd_valid`` of the same command
     - exactly 4 cycles (L)
   * - ``tileN_credit_return[c]`` high in cycle n
     - the credit can be used by an issue whose ``tileN_cmd_valid`` is in cycle n + 4
     - at most 4 cycles
   * - DMA beat accepted in cycle n
     - the row can be read by a command whose ``tileN_cmd_valid`` is in cycle n + 8
     - at most 8 cycles, once the fill is closed and the layer has started

2.3 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. Core logic uses the synchronized reset
synchronously. Each partition's ``rst_n`` comes through one more
register, so a partition leaves reset one cycle after the spine.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Behaviour
   * - ``rst_core_n`` low
     - ``dma_ready`` and ``desc_ready`` fall with the reset pin, without a
       clock edge. Every tile valid, ``si_fault_valid`` and
       ``si_replay_ack`` go low within 3 cycles and stay low. Credits,
       windows, layer state, fault state and epochs return to their reset
       values. The MAC tiles are reset with the core domain and return no
       credit for commands issued before it. Ring frames keep passing the
       ring node. A ring access to a core register completes with the error
       flag and zero data, and has no effect after the reset (section 2.7).
   * - ``rst_core_n`` released
     - Both tag SRAMs of every tile are scrubbed (256 cycles). A tile's
       first fill opens when its scrub ends. ``dma_ready`` and ``desc_ready``
       rise at the third rising edge of ``clk_core`` after release, so the
       first transfer can be accepted at the fourth. A first DMA beat is
       held in the input register until its tile's first fill opens, with
       ``dma_ready`` low meanwhile. The dispatcher is idle until a
       CONTROL.go written after the release is served. A ring request may
       be answered with the error flag for a short time after the release
       (section 2.7).
   * - ``rst_ring_n`` low
     - ``ring_out_frame`` is low and ``ring_out_data`` is zero within two
       ring cycles and stay so. The core keeps running and its registers keep
       their values. A ring access in progress is abandoned; the core
       side completes it without effect on the ring.
   * - ``rst_ring_n`` released
     - The ring node forwards frames from the third ring cycle after
       release. A request for node 0 that reaches the node within four ring
       cycles of the release may be answered with the error flag, and the
       rest of a frame that began before forwarding resumed may be forwarded
       or dropped.

No port accepts a transfer while the logic behind it is in reset.

2.4 DMA write stream
--------------------

A beat is accepted when ``dma_valid`` and ``dma_ready`` are both high at
a rising edge. The stream is ordered by layer across tiles: every beat of
any tile's fill for layer k+1 comes after the ``dma_last`` beats of all
four tiles for layer k. A stream ordered only per tile can hang the
block, because a held beat blocks the beats of the other tiles behind
it. Each
tile's fill for a layer ends with one beat with ``dma_last`` high, which
writes nothing, and a tile with nothing to fill sends that beat alone.
The spine keeps a closed flag for each tile, set when a ``dma_last`` beat
is accepted and cleared when the tile opens its next fill.

The accepted beat enters the spine's input register. A beat for a tile
whose flag is set is held there, and ``dma_ready`` is low, until that
tile's next fill opens. Beats for other tiles wait behind it. Writes are
tagged with the CRC-16 of {data, row} and with the fill's epoch, which
the partition keeps.

A tile's fill opens when all of the following hold: the previous fill
has been closed and the tile has swapped to that layer, the bank's older
layer has completed, and the bank's scrub, if one is due, has ended.
After a core reset every tile's closed flag is set, so the first beat for
a tile waits in the input register until that tile's first fill opens at
the end of its scrub.

Rows of a fill may be written in any order and more than once; the last
write to a row wins. A row not written in the fill keeps its old tag and
fails the epoch check when read.

2.5 Descriptor load
-------------------

A word is accepted when ``desc_valid`` and ``desc_ready`` are both high.
``desc_ready`` is low only in reset. The word is decoded: a single error
is corrected and counted, and an uncorrectable word is dropped and raises
the fault ``desc_load``. Nonzero bits above the payload, target 6 or 7, or
a command buffer address with bit 7 set are also dropped with that
fault. A good word is re-encoded with address folding and written to its
target three cycles after acceptance.

.. list-table:: Requests that meet on one resource
   :header-rows: 1

   * - Case
     - Outcome
   * - Command buffer written and read at the same entry in one cycle
     - The read returns the old word
   * - Command buffer entry of the running layer rewritten
     - Allowed; a fetch after the write sees the new word. Order is the host's to keep
   * - Descriptor store written while the dispatcher reads it
     - The write goes first; the dispatcher's read waits one cycle and returns the new word
   * - Checkpoint written and read at the same entry in one cycle
     - The read returns the old record
   * - Two requests for the descriptor store's port (write, replay read, prefetch read)
     - Priority in that order

2.6 Safety island
-----------------

Fault records are queued in arrival order. At most one record of each
tile and of each top-level source is queued or presented at once. A
fault that occurs while its source has a record queued or presented
updates the sticky status, and when that record's handshake ends a new
record of the source is queued. The new record carries the kind and
layer of the latest such fault, and is persistent if that fault is
persistent by the replay rule below.
The queue holds eight records and one more is presented, so it cannot
overflow. Records arriving in one cycle are queued tile 0 to 3 first,
then top kinds 0 to 4. When ``sts_fault_kind`` has several bits set, the
record carries the lowest kind and the sticky status gets every bit.
FIRST_FAULT holds the first record queued after FAULT_CLEAR.

The record handshake is four-phase: the top raises ``si_fault_valid``
with ``si_fault_code``; the safety island raises ``si_fault_ack``; the top
lowers ``si_fault_valid``; the safety island lowers ``si_fault_ack``; the
top may then present the next record. A record stays presented until
the top samples ``si_fault_ack`` low after lowering ``si_fault_valid``,
and that cycle ends its handshake. The replay handshake is four-phase in
the same way, with ``si_replay_req`` and ``si_replay_ack``.

.. list-table:: Fault record si_fault_code
   :header-rows: 1

   * - Bits
     - Field
   * - [15:13]
     - Unit: 0 to 3 tile, 4 top
   * - [12]
     - Persistent: raised during a replay of the tile, section 2.6
   * - [11:8]
     - Kind (table below)
   * - [7:0]
     - Layer number (mod 256): for a tile, the running layer (the last one started), minus one when ``sts_fault_prev`` is set, and 0 before the tile has started a layer; for the top, LAYER[7:0]

.. list-table:: Fault kinds
   :header-rows: 1

   * - Unit
     - Kind
     - Name
     - Raised when
   * - tile
     - 0
     - lockstep
     - The two sequencer copies differ in a cycle
   * - tile
     - 1
     - crc
     - A read's CRC differs (and its epoch matches)
   * - tile
     - 2
     - epoch
     - A read's epoch differs from the one it carries
   * - tile
     - 3
     - command
     - A command word is uncorrectable
   * - tile
     - 4
     - arm
     - The CRC-8 of an armed or replayed layer fails, in either copy
   * - tile
     - 5
     - credit
     - A credit returns to a class with no released command outstanding
   * - top
     - 0
     - dispatch
     - The two dispatcher copies differ in a cycle
   * - top
     - 1
     - desc_load
     - An incoming descriptor load word is refused
   * - top
     - 2
     - descriptor
     - A descriptor read is uncorrectable
   * - top
     - 3
     - checkpoint
     - A checkpoint read is uncorrectable
   * - top
     - 4
     - replay
     - A replay request is refused

A tile fault holds the tile's bank swap, fill opening and layer
completion until the handshake of the tile's last record has ended. The
spine then sends ``ctl_release`` with ``ctl_release_count``, the number of
the tile's ``sts_fault`` pulses it has received (mod 16). The partition
counts its own pulses the same way and releases the hold only when the
two counts are equal, so an acknowledge never releases a fault that the
safety island has not yet been shown. An accepted replay does not
release the hold. A release is not sent while an accepted replay of the
tile has not yet been sent to it. ``ctl_release`` then reaches the
partition two cycles after ``ctl_replay``, or at once if the dispatcher
stops and drops the replay.

A lockstep, command or arm fault also stops the tile's issue until a
replay. A tile stopped in this way reads no command buffer entry, not
even to prefetch the armed layer, until a replay restarts it, so an
injection of kind 4, 5 or 6 sent to it meanwhile stays pending (section
2.8) and acts on the first command buffer read after the restart. A crc
or epoch fault does not stop issue, and in the base revision the word is
delivered with ``tileN_rd_valid`` high. A crc or epoch fault on a read of
the layer before the running one, checked in the swap cycle or later,
stops issue of the running layer until the hold is released or a replay
of the tile restarts it. In stepping B the word is delivered with
``tileN_rd_valid`` low, and the bank refuses every later read (valid
low) until a replay of the tile clears it (section 4). A dispatch, descriptor or
checkpoint fault stops the dispatcher until a core reset.

A replay request names a tile and a layer. It is accepted only while a
record of the tile is queued or presented, only for the layer named in
that record, and only once for each record. Before the tile has started a
layer its records name layer 0, and a request for layer 0 is judged by
the same conditions. The safety island therefore
requests a replay before it completes the record handshake. A request is
judged in the cycle in which it is answered, so the safety island keeps
``si_fault_ack`` high until ``si_replay_ack`` has risen. A request first
seen in the cycle that ends the handshake is refused. A request
for the layer that an accepted replay has put back as the armed one, or
for a layer newer than the one being replayed, is accepted and has no
further effect, because that layer runs again from its start. The spine
sends such a replay to the partition like any accepted one, so the
checkpoint record and the descriptor are read and their read faults are
reported, and the partition ignores it. Any other request is refused
and raises the fault ``replay``. A refused request is answered with
``si_replay_status`` 2 if no layer of the tile has started since reset,
and with 1 otherwise.
``si_replay_ack`` waits while an earlier accepted replay has not yet been
taken by the dispatcher. A replay accepted while the dispatcher is
stopped is acknowledged with status 0 but not carried out.

An accepted replay of a layer that has not completed reads the
checkpoint record at index layer mod 64 and the descriptor it names,
flushes the tile's windows, waits until no released command's credit is
outstanding and no credit return is held in the partition's east input
register, restores both copies' credit counters to their reset values,
clears the tile's lockstep, command and arm faults, its late-fault stop
and its bank refusal, and restarts that layer with its own epoch and
bank roles. If the replayed layer is older
than the tile's running layer (a fault found on a layer's last reads
after the swap), the running layer is put back as the armed one and is
run again from its start once the replay ends.

A replay of a layer that has already completed runs nothing. It reads
the checkpoint record and the descriptor, and carries out the flush, the
wait for credits, the counter restore and the clearing described above,
but gives no ``sts_layer_start`` and no ``sts_layer_done``. The tile then
goes on with its armed layer. A replay of layer 0 accepted before the
tile has started a layer acts in the same way, except that it reads
neither the checkpoint store nor the descriptor store.

A fault of the tile raised after a replay of the tile has been accepted,
and before the replayed layer completes, is persistent, whatever its
layer and even if the dispatcher drops the replay. A replay that runs
nothing, of a completed layer or before the tile's first layer, marks
nothing.

A layer completes when every read of it has been checked, whether it
passed or failed, no fault of the tile is held, no replay of the tile is
in progress, and, for the running layer, its last command has issued
and its issue is not stopped by a lockstep, command or arm fault.

An arm fault is raised at the swap to the layer whose fields failed. The
swap still takes place, so that layer is the running one, its record
carries its number, and it issues nothing until a replay. The replay
brings the layer's fields from the checkpoint store and descriptor
again, so an upset held in the armed slot is repaired by it. Data
corrupted inside an SRAM fails again on every replay, because only the
fill bank is written.

2.7 Register ring
-----------------

A frame is three 16-bit words on consecutive ``ring_clk`` cycles, the
first with ``ring_in_frame`` high. Frames are separated by any number of
idle words (frame low, data zero). The node has node number 0.

.. list-table:: Ring frame
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - [15:14]
     - Type: 0 read request, 1 write request, 2 read response, 3 write response
   * - 0
     - [13:8]
     - Node number
   * - 0
     - [7:0]
     - Register address
   * - 1
     - [15:0]
     - Write data, or read data in a read response
   * - 2
     - [0]
     - Error flag in a response; 0 in a request

Every word passes the node with a delay of exactly three ring cycles,
except a request for node 0, which the node removes (three idle words in
its place). When the access has completed, the node sends a response
frame with node number 0 and the request's type and address in the first
three consecutive idle output words. Responses leave in the order of
their requests. A response carries type 2 for a read request and type 3 for a
write request. Word 1 of a write response repeats the write data, and an
error response carries zero data. The node serves a new request only
after the previous response has left and the crossing has returned to
idle. A request for node 0 that arrives while one is being served is
removed and answered with the error flag set; such error responses wait
in a queue of four behind the served one, and a request that finds the
queue full is removed without an answer. A ring access is carried out at
most once. An access answered with the error flag has no effect that
survives a core reset, so the core registers hold their reset values
after it. A request that reaches node 0 within eight ring cycles of the
release of the core reset may be answered with the error flag, and a
request that reaches it later is served.

A core register access crosses to ``core_clk`` through a four-phase
request and acknowledge with two-stage synchronizers in each direction.
The write data and address are held stable in the ring domain while the
request is high, and the read data in the core domain while the
acknowledge is high. During a core reset the node answers at once with
the error flag and zero data.

2.8 Core registers
------------------

Registers are 16 bits, in the core domain. Unlisted addresses read zero
and ignore writes, and answer without error. Registers with access W,
and bits that a row does not list, read zero. "W1C" bits are cleared by
writing 1.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x00
     - ID
     - R
     - 0x4B53
   * - 0x01
     - CONTROL
     - R/W
     - [15:8] start descriptor address. Writing [0] = 1 starts the dispatcher at that address if it is idle; [0] reads 0
   * - 0x02
     - STATUS
     - R
     - [0] dispatcher busy (from CONTROL.go until done or a stop), [1] dispatcher stopped by a fault, [2] a scrub is running, [3] program done (cleared by CONTROL.go), [7:4] tile t has a fault waiting
   * - 0x03
     - LAYER
     - R
     - [7:0] number of the last layer armed, [15:8] number of layers armed since reset (mod 256)
   * - 0x04
     - EPOCH
     - R
     - Epoch that the dispatcher gives the next layer
   * - 0x05
     - EPOCH_PRESET
     - W
     - Sets the next layer's epoch and every tile's fill epoch. Taken only while the dispatcher is idle and not stopped by a fault, and no beat has been accepted at the DMA port since reset; otherwise, and for the value 0xFFFF, ignored
   * - 0x06
     - FIRST_FAULT
     - R
     - First fault record since FAULT_CLEAR
   * - 0x07
     - FAULT_CLEAR
     - W
     - Writing [0] = 1 clears FIRST_FAULT and all sticky status
   * - 0x08
     - TOP_FAULT
     - R/W1C
     - Sticky top kinds, bit k for kind k. [15] FIRST_FAULT holds a record (read only, cleared by FAULT_CLEAR)
   * - 0x10 + t
     - TILE_FAULT
     - R/W1C
     - Sticky kinds of tile t, bit k for kind k
   * - 0x14 + t
     - TILE_CORRECTED
     - R
     - Corrected command words of tile t, saturating at 0xFFFF
   * - 0x18
     - TOP_CORRECTED
     - R
     - Corrected words of the descriptor load, descriptor and checkpoint stores, saturating; each descriptor half counts as one word, and a refused load word that was corrected is counted too. FAULT_CLEAR does not clear the counters
   * - 0x20
     - INJECT
     - W
     - [5:3] target, [2:0] kind (table below). One shot: it acts on the next event of its kind and then clears. Kind 3 of a tile and the kinds of targets 4 and 5 are armed in the spine and set INJECT_STATUS[0]. Every write replaces the injection armed in the spine, and a pair not in the table only clears it. The other tile kinds are sent to the partition at once. A tile holds at most one pending injection of kinds 4 to 7, and a later write of kind 4, 5, 6 or 7 for the same tile replaces it before it acts. Kinds 1 and 2 act at once and leave it pending. Kind 4 followed by kind 6 for the same tile therefore acts as kind 6 alone
   * - 0x21
     - INJECT_STATUS
     - R
     - [0] an injection is armed and has not acted yet

.. list-table:: Error injection
   :header-rows: 1

   * - Target
     - Kind
     - Effect
   * - 0 to 3 (tile)
     - 1
     - Inverts one compared bit of sequencer copy A for one cycle
   * - 0 to 3
     - 2
     - Inverts one compared bit of sequencer copy B for one cycle
   * - 0 to 3
     - 3
     - Inverts CRC bit 0 of the next DMA write to that tile
   * - 0 to 3
     - 4
     - Inverts data bit 0 of the next command buffer read word (corrected)
   * - 0 to 3
     - 5
     - Inverts data bits 0 and 1 of the next command buffer read word (uncorrectable)
   * - 0 to 3
     - 6
     - Inverts address bit 0 of the next command buffer read
   * - 0 to 3
     - 7
     - Inverts bit 0 of the loops field as the tile's armed slot is next loaded (arm check)
   * - 4 (dispatcher)
     - 1, 2
     - Inverts one compared bit of dispatcher copy A or B for one cycle
   * - 4
     - 4, 5, 6
     - As for a tile, on the next descriptor store read (both halves)
   * - 5 (checkpoint)
     - 4, 5, 6
     - As for a tile, on the next checkpoint read

2.9 Layers, epochs and the dispatcher
-------------------------------------

Writing CONTROL.go starts the dispatcher at the start address. The
dispatcher samples a tile's ``sts_arm_ready`` only after it has received
that tile's ``sts_layer_start`` for the previous arm. It reads
and checks each descriptor, and arms the layer on all four tiles in one
cycle once every tile reports ``sts_arm_ready`` and has consumed the
previous arm. It then writes the layer's checkpoint record, advances the
layer number and the epoch, and prefetches the next descriptor. After a
descriptor with the last flag it arms nothing more; STATUS.done is set
when every tile has completed that layer.

Layers are numbered from 0 after a core reset. The epoch of layer 0 is 0
unless EPOCH_PRESET set it, and each layer's epoch is the previous one
plus 1, with 0xFFFF skipped (0xFFFE is followed by 0x0000). A tile's fill
epoch follows the same sequence, advanced when the tile's fill closes.
When a tile's fill epoch wraps to 0x0000, both of its banks are marked
for a scrub, and each is scrubbed before its next fill opens, after all
reads of its older layer have been checked. After a core reset both
banks are scrubbed before the first fill.

Bank roles: layer k reads bank k mod 2 of every tile (bank 0 is bank A)
counted from reset, and bank (k+1) mod 2 is filled meanwhile.

3 Partition ``tile_seq``
========================

3.1 Pins
--------

The partition's pins are listed below. Their prefixes give their edge.

.. list-table:: Clock, reset and scan
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - ``clk_core``
     - in
     - Core clock
   * - ``rst_n``
     - in
     - Synchronous reset, active low
   * - ``scan_en``
     - in
     - Scan shift enable
   * - ``scan_in[3:0]``
     - in
     - Chain inputs
   * - ``scan_out[3:0]``
     - out
     - Chain outputs

.. list-table:: West pins
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - ``dma_valid``
     - in
     - Write the row to the fill bank
   * - ``dma_last``
     - in
     - Close the fill (no write); may not be high with ``dma_valid``
   * - ``dma_row[7:0]``
     - in
     - Row
   * - ``dma_data[127:0]``
     - in
     - Data
   * - ``dma_crc[15:0]``
     - in
     - CRC-16 of {data, row}
   * - ``cmdld_valid``
     - in
     - Write a command buffer entry
   * - ``cmdld_addr[6:0]``
     - in
     - Entry
   * - ``cmdld_data[63:0]``
     - in
     - Address-folded codeword
   * - ``ctl_arm``
     - in
     - Pulse: load the armed slot from the fields
   * - ``ctl_replay``
     - in
     - Pulse: replay the layer given by the fields, or only clear the stop when no layer is running (section 3.2)
   * - ``ctl_base[6:0]``
     - in
     - First command buffer entry
   * - ``ctl_count[7:0]``
     - in
     - Commands per iteration, 0 to 128
   * - ``ctl_loops[7:0]``
     - in
     - Iterations
   * - ``ctl_epoch[15:0]``
     - in
     - Epoch of the layer; with ``ctl_epoch_load``, the fill epoch
   * - ``ctl_bank``
     - in
     - Read bank of the layer (0 bank A)
   * - ``ctl_check[7:0]``
     - in
     - CRC-8 of the fields
   * - ``ctl_release``
     - in
     - Pulse: the handshake of the tile's last fault record ended
   * - ``ctl_release_count[3:0]``
     - in
     - With ``ctl_release``: the tile's ``sts_fault`` pulses received by the spine, mod 16
   * - ``ctl_epoch_load``
     - in
     - Pulse: set the fill epoch to ``ctl_epoch``
   * - ``ctl_inject[2:0]``
     - in
     - Pulse of a nonzero kind: 1, 2, 4, 5, 6 or 7 of the injection table
   * - ``sts_layer_start``
     - out
     - Pulse, in the cycle after the swap: the partition swapped and started the armed layer, once per layer (the re-run of a layer put back by a replay does not pulse it). A command selected in the swap cycle has its ``tile_cmd_valid`` one cycle after the pulse, and at a swap without a gap the pulse comes in the cycle of the previous layer's last ``tile_cmd_valid``
   * - ``sts_layer_done``
     - out
     - Pulse: the oldest started layer completed
   * - ``sts_arm_ready``
     - out
     - Level: the armed slot is empty and no older layer is incomplete
   * - ``sts_fill_open``
     - out
     - Pulse: a new fill has opened
   * - ``sts_fault``
     - out
     - Pulse: a fault event
   * - ``sts_fault_kind[5:0]``
     - out
     - With ``sts_fault``: bit k for tile kind k
   * - ``sts_fault_prev``
     - out
     - With ``sts_fault``: the fault belongs to the layer before the last one started (a failing read of the layer before the running one, including a read checked in the swap cycle, or any fault between the restart of a replay of the previous layer and the swap back to the layer put back)
   * - ``sts_corrected``
     - out
     - Pulse: a command word was corrected
   * - ``sts_scrub``
     - out
     - Level: a tag scrub is running

.. list-table:: East pins
   :header-rows: 1

   * - Pin
     - Dir
     - Description
   * - ``tile_cmd_valid``
     - out
     - Command issued
   * - ``tile_cmd_data[55:0]``
     - out
     - Command with the read row
   * - ``tile_rd_valid``
     - out
     - Read data, 4 cycles after the command
   * - ``tile_rd_data[127:0]``
     - out
     - Row data
   * - ``tile_credit_return[3:0]``
     - in
     - Credit returns

The spine sends a ``dma_valid`` beat only to a tile whose fill is open,
and the partition has no back-pressure on any west pin.

3.2 Partition pipeline
----------------------

The issue register holds the released command in cycle I. The cycles
that follow are listed below.

.. list-table:: Read pipeline
   :header-rows: 1

   * - Cycle
     - Stage
   * - I
     - Issue register: command, read row, bank, epoch, layer parity, gated valid
   * - I+1
     - East command register (``tile_cmd_valid``); read address register beside the bank channel
   * - I+2
     - Data and tag SRAMs read
   * - I+3
     - Capture register after the bank multiplexer
   * - I+4
     - CRC and epoch compared, result register
   * - I+5
     - East read register (``tile_rd_valid``)

Credits per class have reset values 8, 8, 4 and 2 (classes 0 to 3). An
issue takes one credit of its class; a return adds one. Issue select
takes, each cycle, the oldest window entry of the running layer whose
class has a credit. Entries prefetched for the armed layer are not
eligible until the swap, and are eligible in the swap cycle itself.
The partition swaps in the cycle after the last issue of the running
layer, once a layer is armed, its fill is closed, and no fault waits for
the safety island. With count or loops 0, the swap waits only for those
conditions. Each sequencer copy checks the armed fields' CRC-8 when it loads them
to prefetch, before the swap. A failed layer is never fetched. The arm
fault is raised at the swap, which still takes place (the partition
pulses ``sts_layer_start`` and changes bank roles), and the layer issues
nothing until a replay. An armed bank equal to the read bank at the swap
is an arm fault of the same kind. The CRC-8 of a replayed layer is
checked in the restart cycle.

A credit returned in cycle n is registered at the east edge and counted
in cycle n+2, so an issue that uses it has ``tile_cmd_valid`` in cycle
n+4.

A lockstep fault gives one ``sts_fault`` event when the sticky fault is
set. A command fault gives one event for each uncorrectable word, when it
is decoded, and issue stops from then on, including window entries older
than that word. A crc or epoch fault gives one event for each failing
read. A credit fault does not stop issue, and the returned credit is
dropped.

A replay flushes both sequencer copies in the cycle after ``ctl_replay``.
It then waits until the outstanding count of every class is zero and
no credit return is held in the east input register and every issued
read has been checked, and then restarts the layer. The lockstep, command and arm faults, the late-fault stop and
the bank refusal are cleared in the restart cycle, and the hold is not.
A ``ctl_replay`` that arrives while the partition has no running layer,
before its first layer or after the running layer has completed, is
carried out the same way but leaves the fields unused. Its restart runs
nothing and pulses neither ``sts_layer_start`` nor ``sts_layer_done``
(section 2.6). Reads in flight when the
replay arrives are still checked and can raise crc or epoch events
during the wait. ``ctl_release`` with a matching count clears the hold and
the stop of a late fault. The partition's count is the number of ``sts_fault``
pulses it has sent since reset, mod 16, and a fault event in the cycle
of the comparison keeps the hold. A ``ctl_replay`` is ignored, with no
flush, when a replay is waiting to restart and ``ctl_bank`` equals the
read bank, or when the armed slot holds the layer put back by a replay
and ``ctl_bank`` equals its bank. A restart of the running layer does not
complete the older layer, which still completes by the rule of section
2.6 and gives its ``sts_layer_done``. A lockstep, command or arm stop remains until a replay. Every
layer gives exactly one ``sts_layer_start`` and one ``sts_layer_done``.

Injection kinds 1 and 2 invert command bit 0 of the compared word of
copy A or B in the cycle after the ``ctl_inject`` pulse. Kinds 4, 5 and 6
act on the first command buffer read that starts two or more cycles
after the pulse. Kind 7 acts on the next load of the armed slot, by
``ctl_arm`` or by a replay of the previous layer. A pulse of kind 4 to 7
replaces a pending one of those kinds (section 2.8).

After reset the tag scrub writes one row per cycle. ``sts_scrub`` is high
for 256 cycles, and ``sts_fill_open`` is pulsed in the cycle in which
``sts_scrub`` falls.

4 Stepping B
============

Stepping B is a separate revision of the partition, which differs from
the base revision only in ``tileN_rd_valid`` after a failed read check.
The rest of this document describes the base revision and holds for
stepping B unchanged, including ``tileN_rd_data``, the cycle of every
read, every fault record and ``sts_`` pin, and the hold, release and
replay rules. At the partition the rules below apply to
``tile_rd_valid`` and ``tile_rd_data``.

Each tile has a refusal bit for each of its banks (bank A and bank B),
and both are clear after a core reset. A read *fails* when it raises a
crc or epoch fault (section 2.6). A read is delivered, with
``tileN_rd_valid`` high 4 cycles after its command, only when it passes
and its bank is not refused. Every other read has ``tileN_rd_valid`` low
in that cycle. The refusal follows the rules below:

* A failing read sets the bit of the bank it was issued to. That is the
  read bank of its layer (layer k reads bank k mod 2, section 2.9), and
  it stays the read's bank through a swap.
* A read is refused when a read of the same bank issued before it has
  failed since the bit was last cleared. This includes the reads already
  in flight behind the failing one. Reads of the other bank are not
  affected.
* ``tileN_rd_data`` carries the row read, as in the base revision,
  whether the read is delivered, failing or refused, so a testbench can
  compare it with the base expectation in every case.
* A refused read is still checked. It raises its crc or epoch fault if
  it fails and no fault if it passes, so the fault events are those of
  the base revision.
* A failing or refused read counts as checked for the completion of its
  layer (section 2.6).
* Both bits are cleared in the restart cycle of a replay of the tile,
  and by a core reset. Nothing else clears them.

The restart waits until every issued read has been checked, so no read
is in flight in the restart cycle, and the first read of the restarted
layer meets both banks open. Data corrupted inside an SRAM fails again
on the replay, so the replayed layer delivers the reads issued before the
failing read and refuses the failing read and every later read of its
bank. The outcome of each case is given below.

.. list-table:: Read delivery in stepping B
   :header-rows: 1

   * - Case
     - Tile sees
     - Refusal after
   * - Read that passes, bank not refused
     - ``tileN_rd_valid`` high, the row read
     - Unchanged
   * - Read that fails, bank not refused
     - ``tileN_rd_valid`` low, the row read, crc or epoch fault as in the
       base revision
     - The read's bank refused
   * - Read of a refused bank that passes
     - ``tileN_rd_valid`` low, the row read, no fault
     - Unchanged
   * - Read of a refused bank that fails
     - ``tileN_rd_valid`` low, the row read, its fault
     - Unchanged
   * - Read of the other bank
     - As for a read of a bank that is not refused
     - Only that bank's own bit can change
   * - Read of the previous layer that fails after the swap
     - ``tileN_rd_valid`` low, the fault with ``sts_fault_prev`` and the
       late-fault stop, as in the base revision
     - The previous layer's bank refused, the running layer's bank
       unchanged
   * - Second failing read, in the other bank
     - ``tileN_rd_valid`` low, its fault
     - Both banks refused until a replay restarts the tile or a core reset
   * - Bank swap, with the failing bank becoming the fill bank
     - No change to reads of the new read bank
     - Unchanged. The bit stays with its physical bank
   * - DMA writes, ``dma_last`` and scrub of a refused bank
     - Beats accepted and rows tagged as in the base revision
     - Unchanged. Reads of the bank are refused again when it is next
       the read bank
   * - Release of the hold (``ctl_release``) without a replay
     - No change
     - Unchanged, so every read of the refused bank in a later layer is
       refused
   * - Read that fails while a replay of the tile waits to restart
     - ``tileN_rd_valid`` low, its fault
     - The read's bank refused until the restart
   * - Restart cycle of a replay of the tile, of the running or the
       previous layer, or of one that runs nothing (section 2.6)
     - No read in flight
     - Both banks open
   * - Replay refused by the spine, ignored by the partition, or accepted
       while the dispatcher is stopped
     - No restart
     - Unchanged
   * - Core reset
     - ``tileN_rd_valid`` low, as in the base revision
     - Both banks open
