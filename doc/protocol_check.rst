..
   ------------------------------------------------------------------
   protocol_check.rst   Murphi models of the layer protocol
   ------------------------------------------------------------------

==========================
kanun-seq protocol check
==========================

The layer-swap, epoch and replay protocol of kanun-seq is checked in two
Murphi models in ``model/murphi/``. The message model follows the
messages between the DMA source, the spine, the partitions and the
safety island. The pipeline model follows one partition cycle by cycle,
from issue select to the east read register. Both are explored
exhaustively by Rumur. ``model/murphi/run_models.sh`` builds and runs
them (``make model``, outside CI) and fails on any error, deadlock,
missing tool or a run longer than five minutes.

1 Message model
===============

1.1 Contents
------------

``layer_messages.m`` holds the units below. Every message that a unit
receives in a state that does not expect it stops the check with an
error.

.. list-table:: Units of the message model
   :header-rows: 1

   * - Unit
     - Modelled behaviour
   * - DMA source
     - Per tile, a fill of at most one row write and one ``dma_last`` beat for each layer, ordered by layer, with one write carrying a bad CRC as an injection
   * - Spine
     - Input register with the closed flag per tile, dispatcher arming all tiles at once, fault collector with one record per source, replay acceptance
   * - Partition 0
     - Armed slot, swap, one read per layer with bank and epoch carried, read check, completion, fill opening with scrub, hold, lockstep stop, replay with drain and put-back of the running layer
   * - Partition 1
     - Count 0 and empty fills, so it only swaps, completes and closes its fills
   * - Safety island
     - Four-phase record handshake, and one replay request per record, for any layer, before or after the acknowledge

Status pins (partition to spine) and control pins (spine to partition)
are modelled as ordered pipes, because both are fixed-delay register
chains. The sizes are given below.

.. list-table:: Size of the message model
   :header-rows: 1

   * - Parameter
     - Value
   * - Tiles
     - 2 (tile 1 without data)
   * - Layers
     - 3
   * - Rows per bank
     - 1
   * - Reads per layer
     - 0 or 1
   * - Epochs
     - 0 and 1, with 2 reserved. Layer 2 reuses the epoch of layer 0
   * - Status and control pipe depth
     - 1 each, per tile
   * - Injections
     - 1 (bad CRC on a write, or a lockstep stop)
   * - Replay requests
     - 2

1.2 What it leaves out
----------------------

The second tile carries no data, raises no fault and its pins act
without delay. A run with a data tile in both places did not finish in
five minutes. Only the reset value of EPOCH_PRESET is explored. Scrub,
the DMA steering stage and the write into the partition are single
steps. The checkpoint and descriptor contents are not modelled, because
a replay recomputes the epoch and bank roles from the layer number.
Stepping B, the persistent flag and top faults other than ``replay`` are
not modelled. Credits are left to the pipeline model.

2 Pipeline model
================

2.1 Contents
------------

``issue_pipeline.m`` fires one rule per ``core_clk`` cycle. The inputs of
a cycle are chosen freely: a credit return per class, a DMA beat, an arm,
a release of the fault hold, a replay of the oldest incomplete layer (this
model has no fault records), and a
lockstep mismatch. The state is listed below.

.. list-table:: State of the pipeline model
   :header-rows: 1

   * - Part
     - Modelled behaviour
   * - Issue window
     - 3 entries with layer parity, fetched one per cycle, the armed layer behind the running one
   * - Issue select
     - Oldest entry of the current parity whose class has a credit in copy A
   * - Swap
     - In the cycle after the last issue, once armed, fill closed and no fault waits. The new layer's entries are eligible in that cycle
   * - Credits
     - Counters of copy A and copy B, the released count per class, the east return register and the tile's own credits
   * - Read pipeline
     - Stages I to I+5 with layer, bank and epoch carried, the SRAM read in I+2 and the compare in I+4
   * - Banks and fill
     - One row per bank with epoch, CRC state and the layer that wrote it, fill opening after the older layer completes
   * - Faults and replay
     - Hold, lockstep stop, drain of the released count, restore of both counters, put-back of the running layer

Two programs are explored, as given below. Credit reset values are 2 for
class 0 and 1 for class 1.

.. list-table:: Programs of the pipeline model
   :header-rows: 1

   * - Program
     - Layer 0
     - Layer 1
     - Layer 2
   * - 0
     - classes 1, 0
     - classes 1, 1
     - class 0
   * - 1
     - class 0
     - count 0
     - classes 1, 0

2.2 What it leaves out
----------------------

Loops are 1 and a layer has at most two commands. Copy B keeps only its
credit counters, because any mismatch stops issue until a replay flushes
both windows. A credit return reaches the counter after one register
instead of the full port-to-port path. The fetch has no SEC-DED latency.
Epoch wrap and scrub are left to the message model.

3 Properties
============

The properties below are checked. A property that names both models is
checked in each.

.. list-table:: Properties checked
   :header-rows: 1

   * - Property
     - Model
     - Check
   * - Bank ownership
     - both
     - A bank is never written while a read of its older layer is in flight or that layer is incomplete, and never read while it is the open fill bank. In the pipeline model a write never meets an I+2 read of the same bank
   * - Data
     - both
     - A read that passes the check returns the row written by its own layer's fill. Rows keep the epoch of layer 0 through reset, so a missed scrub is seen
   * - Order
     - both
     - Commands of a layer issue only after the swap to that layer, each read carries its layer's bank and epoch, fills arrive in layer order
   * - Credits
     - pipeline
     - No counter exceeds its reset value. Outside a mismatch, counter, released count and returns in flight add up to the reset value, and copy B equals copy A
   * - Fault reporting
     - message
     - Every fault event of a tile reaches the safety island as a record
   * - Deadlock
     - message
     - Every state without a successor is an end state (program done, or a stopped tile that the safety island does not replay)
   * - Progress
     - pipeline
     - From every state the program can end (Rumur liveness)

The message model has no cycles other than the end state, because every
rule consumes a beat, a read, an injection, a replay request or a record.
A stuck state is therefore the only way a run can fail to end. Its
liveness property was dropped because its proof took the run past five
minutes.

4 Results
=========

The results were measured with ``run_models.sh`` on 4 threads (Rumur
2025.02.02, ``cc -O2 -mcx16``).

.. list-table:: Results
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Run time
     - Result
   * - ``layer_messages``
     - 29,100,005
     - 143,972,830
     - 161 s
     - no error
   * - ``issue_pipeline``
     - 162,460
     - 1,023,813
     - 36 s
     - no error

5 Findings
==========

Each finding below was a counterexample of the protocol as first
written. The models now contain the rule given for it. Three of them can
be brought back by setting a constant to false, and then fail within
seconds.

.. list-table:: Counterexamples and rules adopted
   :header-rows: 1

   * - No.
     - Counterexample
     - Rule adopted
     - Constant
   * - 1
     - The stream is ordered per tile only. Tile 1 closes its fills for layers 0 and 1 and sends a beat for layer 2 before tile 0 closes its fill for layer 0. The held beat blocks tile 0's closing beat, and layer 1 is never armed
     - Every beat of a fill for layer k+1 follows the ``dma_last`` beats of all tiles for layer k
     - ``ORDER_BY_LAYER``
   * - 2
     - A read check fails while the tile's lockstep record is presented. The second fault only sets sticky status, the acknowledge releases the hold, and the layer completes with no record of it
     - A fault of a source with a record outstanding is presented as a new record when that handshake ends, and the hold is released only after the last record
     - ``REPORT_PENDING``
   * - 3
     - The safety island acknowledges a record and then asks for a replay. The release reaches the partition first, the layer completes, and the spine, which has not yet seen the completion, accepts a replay of a finished layer
     - A replay is accepted only while the tile's record is outstanding, for the layer in that record, once per record
     - ``REPLAY_ON_RECORD``
   * - 4
     - Two read faults of one tile. The release for the first record arrives after the partition raised the second fault and clears its hold, so the layer completes while the second record is still queued
     - ``ctl_release`` carries the spine's count of the tile's fault events, and the partition clears its hold only when that count equals its own
     - none
   * - 5
     - A late fault on layer 0 is replayed, and a lockstep fault of layer 1 arrives before the replay starts. By the time its replay is accepted, layer 1 has been put back as the armed layer
     - A replay of the put-back layer, or of a layer newer than the one being replayed, is absorbed
     - none
   * - 6
     - A mismatch hits the last command of a layer. Both copies count it as issued, the acknowledge releases the hold, and the layer completes without that command. The later replay is refused and the tile stays stopped
     - The running layer does not complete while issue is stopped by a lockstep, command or arm fault
     - none
   * - 7
     - A replay restores the counters when the released count is zero while a return still sits in the east input register. The counter reaches its reset value plus one and a false credit fault follows
     - The restore also waits for the credit input register to be empty
     - ``DRAIN_RETURN_REGISTER``

A 1-bit count in finding 4 fails in a smaller run of the message model.
The count must exceed the number of fault events that a tile can raise
during one round trip through the status and control pipes.

6 Decisions
===========

Where the protocol left a choice open, the models use the rules below.

.. list-table:: Decisions in the models
   :header-rows: 1

   * - Subject
     - Rule
   * - Closed flag at reset
     - Set for every tile, so the first beat waits for the first fill to open at the end of the scrub
   * - Layer completion
     - All reads checked (passed or failed), no fault waiting, no replay in progress, and for the running layer its last command issued and issue not stopped
   * - Fill opening
     - Waits for the older layer of the bank to complete, which keeps the bank intact while the layer can be replayed
   * - Hold release
     - Only by the end of the tile's last record handshake. An accepted replay does not release it
   * - Replay timing
     - The safety island must request a replay before it acknowledges the record. A later request is refused
   * - Arm barrier
     - The dispatcher uses ``sts_arm_ready`` only after it has seen ``sts_layer_start`` of the previous arm from every tile, because the level lags the partition
   * - Reads during a replay drain
     - Reads already released are still checked, and their faults are reported
