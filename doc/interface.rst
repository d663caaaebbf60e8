========================
Interface specification
========================

This is what ``ecc_merge`` shows at its ports and registers, and what it needs
from the parts around it. The SoC writes 32-byte granules through two NoC
ports. The block writes the data and its inline ECC code to eight channel
controllers and reads old data back from them to complete partial writes.
Software configures and watches it through a slow register port, and the PMIC
switches the supply of channels 4 to 7. The address map, the code layout and
the ECC rule are given in the specification (sections Address map and code
lines, and ECC code).

Every output is driven from a register, for channels 4 to 7 through a clamp,
and no input reaches an output combinationally. Every port is synchronous to
``clk`` except the register port (``reg_clk``) and the asynchronous inputs
``rst_n``, ``reg_rst_n`` and ``pwr_sw_good``.


Top ports
=========

In the names below K is 0 or 1 and N is 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 8 53

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - west
     - Core reset, asynchronous, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, 0 in operation
   * - ``test_mode``
     - in
     - 1
     - north
     - Static test mode, 0 in operation
   * - ``scan_in``
     - in
     - S
     - north
     - Scan chain inputs, S = ``SCAN_CHAINS_TOTAL``
   * - ``scan_out``
     - out
     - S
     - north
     - Scan chain outputs
   * - ``nocK_valid``
     - in
     - 1
     - north
     - Write offered
   * - ``nocK_ready``
     - out
     - 1
     - north
     - Write accepted when high with ``nocK_valid``
   * - ``nocK_addr``
     - in
     - [33:5]
     - north
     - Granule address (byte address bits 33 to 5)
   * - ``nocK_data``
     - in
     - 256
     - north
     - Byte i of the granule in bits 8i+7 to 8i
   * - ``nocK_strb``
     - in
     - 32
     - north
     - Bit i set writes byte i
   * - ``nocK_id``
     - in
     - 8
     - north
     - Returned with the response
   * - ``nocK_rsp_valid``
     - out
     - 1
     - north
     - Response offered
   * - ``nocK_rsp_ready``
     - in
     - 1
     - north
     - Response taken when high with ``nocK_rsp_valid``
   * - ``nocK_rsp_id``
     - out
     - 8
     - north
     - ``nocK_id`` of the write answered
   * - ``nocK_rsp_error``
     - out
     - 1
     - north
     - 1 when the write was refused because its channel is parked
   * - ``chN_wr_valid``
     - out
     - 1
     - south
     - Write offered to the channel controller
   * - ``chN_wr_ready``
     - in
     - 1
     - south
     - Write accepted
   * - ``chN_wr_addr``
     - out
     - 26
     - south
     - Granule address in the channel
   * - ``chN_wr_data``
     - out
     - 256
     - south
     - Granule data, byte order as on the NoC
   * - ``chN_wr_strb``
     - out
     - 32
     - south
     - Byte enables
   * - ``chN_rd_valid``
     - out
     - 1
     - south
     - Read offered
   * - ``chN_rd_ready``
     - in
     - 1
     - south
     - Read accepted
   * - ``chN_rd_addr``
     - out
     - 26
     - south
     - Granule address in the channel
   * - ``chN_rd_tag``
     - out
     - 7
     - south
     - Read tag, returned with the response
   * - ``chN_rsp_valid``
     - in
     - 1
     - south
     - Read response offered
   * - ``chN_rsp_ready``
     - out
     - 1
     - south
     - Read response taken
   * - ``chN_rsp_data``
     - in
     - 256
     - south
     - Granule data as stored
   * - ``chN_rsp_tag``
     - in
     - 7
     - south
     - Tag of the read answered
   * - ``chN_rd_idle``
     - in
     - 1
     - south
     - The controller holds no read and no response of this channel
   * - ``reg_clk``
     - in
     - 1
     - west
     - Register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - west
     - Register port reset, asynchronous, active low
   * - ``reg_req``
     - in
     - 1
     - west
     - Access request
   * - ``reg_ack``
     - out
     - 1
     - west
     - Access done
   * - ``reg_write``
     - in
     - 1
     - west
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 8
     - west
     - Register index (32-bit words)
   * - ``reg_wdata``
     - in
     - 32
     - west
     - Write data
   * - ``reg_rdata``
     - out
     - 32
     - west
     - Read data
   * - ``reg_error``
     - out
     - 1
     - west
     - 1 when the access was refused
   * - ``pwr_sw_good``
     - in
     - 1
     - west
     - From the PMIC, VDD_SW is up. Asynchronous.
   * - ``pwr_sw_idle``
     - out
     - 1
     - west
     - To the PMIC, VDD_SW may be switched off
   * - ``irq``
     - out
     - 1
     - west
     - Interrupt, level, high while an enabled status bit is set

Partition N's scan chains are ``scan_in[N*C +: C]`` and ``scan_out[N*C +: C]``
with C = ``CHANNEL_SCAN_CHAINS``, and the top's own chains take the last
``TOP_SCAN_CHAINS`` bits.

Port timing reference
=====================

Every input and output delay of the top counts from one clock arrival: that of
the top's own register nearest the mean arrival over the top's own registers
that the clock reaches on its rising edge, taken at every corner. For ``clk``
these are the core registers of the top level, and for ``reg_clk`` the
register port's. The registers inside the partitions never count, because the
top sees each partition as a block through its timing view, and a partition's
own budgets count from its own registers in the same way. Sign-off timing with
the partitions' views and the flat timing check of the routed chip use this
one reference, so that a budget means the same in both. A neighbour that
launches into or captures from the block must balance its registers to this
arrival. The budgets themselves are listed in the plan (Port budgets).


Channel partition ports
=======================

``ecc_channel`` is placed eight times. Its south ports are the channel ports
above without the ``chN_`` prefix, and the top passes them through its port
buffers (and the clamps, for channels 4 to 7). ``rd_idle`` reaches the
partition through one register at the top.

.. list-table::
   :header-rows: 1
   :widths: 24 7 8 8 53

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     - north
     - Branch clock from the top
   * - ``rst_n``
     - in
     - 1
     - north
     - Synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - C
     - north
     - Scan chains
   * - ``req_valid``
     - in
     - 1
     - north
     - Write offered by the top's transport register
   * - ``req_ready``
     - out
     - 1
     - north
     - Write accepted (register output, two-entry skid buffer behind it)
   * - ``req_addr``
     - in
     - 26
     - north
     - Granule address in the channel
   * - ``req_data``
     - in
     - 256
     - north
     - Granule data
   * - ``req_strb``
     - in
     - 32
     - north
     - Byte enables
   * - ``flush``
     - in
     - 1
     - north
     - Level. While high, every dirty code line is written back.
   * - ``flush_done``
     - out
     - 1
     - north
     - High when ``flush`` has been high for at least one cycle and the
       partition is idle with no dirty line. Falls when ``flush`` falls.
   * - ``idle``
     - out
     - 1
     - north
     - No tracker entry, no write queued or in the egress register, no read
       outstanding, no fill or write-back in flight, and no dirty code line.
   * - ``err_corrected``
     - out
     - 1
     - north
     - One-cycle pulse per read-back granule with at least one corrected word
   * - ``err_uncorrectable``
     - out
     - 1
     - north
     - One-cycle pulse per granule with at least one poisoned word
   * - ``cfg_code_base``
     - in
     - 26
     - north
     - ``CODE_BASE`` register
   * - ``cfg_fold_window``
     - in
     - 8
     - north
     - ``FOLD_WINDOW`` register
   * - ``wr_*``, ``rd_*``, ``rsp_*``
     - as top
     - as top
     - south
     - Channel port
   * - ``rd_idle``
     - in
     - 1
     - south
     - Registered ``chN_rd_idle``

In reset ``req_ready``, ``rsp_ready``, ``wr_valid`` and ``rd_valid`` are 0.


Handshakes
==========

**Valid and ready.** A transfer takes place at a rising edge of ``clk`` at
which valid and ready are both high. Once a sender raises valid it must hold
valid and the payload unchanged until the transfer. Ready may rise and fall at
any time and may wait for valid. The block keeps these rules on its own outputs,
except that a core reset withdraws any offer on ``chN_wr_valid``,
``chN_rd_valid`` and ``nocK_rsp_valid``.

**Register port.** The access is a four-phase handshake on ``reg_clk``:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable, and holds them while ``reg_req`` is high.
2. The block raises ``reg_ack`` with ``reg_rdata`` and ``reg_error`` valid,
   and holds them until ``reg_ack`` falls.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next access may start once it is low.

``reg_ack`` rises within 8 ``reg_clk`` cycles of the rise of ``reg_req``. The
first access after a register port reset that cut an access short may take up
to 16. A write that takes effect does so at one ``clk`` edge after the rise of
``reg_req`` and before the rise of ``reg_ack``.

**Static inputs.** ``scan_en`` and ``test_mode`` are 0 in operation.
``test_mode`` is held high through shift and capture, and changes only while
``scan_en`` is 0 and no traffic is running.


NoC writes
==========

A write carries a granule address, 256 bits of data and 32 byte enables. With
all 32 enables set it is a full write, which is encoded and written at once.
Otherwise it is a partial write, and the block reads the granule back, corrects
it and merges the new bytes. A partial write with no enable set changes no byte,
but the granule is still read and written back (and corrected).

Each accepted write gets exactly one response on its own port, with its
``nocK_id``. The only exception is a write lost to a core reset, which gets
none. The response of a normal write is sent when its partition accepts it,
and from then on every later write to the granule is applied after it. The
response does not wait for the data to reach DRAM, and it does not report ECC
errors found later.

A port's responses may leave in any order. The block does not look at the id,
so two writes with one id may be answered in either order. ``nocK_ready`` may
stay low while responses of that port wait on ``nocK_rsp_ready``.

.. list-table:: Response
   :header-rows: 1

   * - ``nocK_rsp_error``
     - Meaning
   * - 0
     - Accepted. The write will be applied.
   * - 1
     - Refused, because its channel (4 to 7) is not running. Nothing was
       written, and ``PARKED_ERRORS`` counted it.


Channel port traffic
====================

The block sends four kinds of transfer to each channel controller.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Address
     - Strobes or tag
   * - Data write
     - The granule
     - All 32 strobes set
   * - Code-half write
     - Code half of the line (specification, section Address map and code
       lines)
     - Four strobes for each slot written back
   * - Data read
     - The granule
     - Tag of the tracker entry, 0 to ``TRACKER_ENTRIES`` - 1
   * - Code-half read (fill)
     - Code half of the line
     - 64 + 2 * coalescer place + half

A data write carries a complete granule. Its code travels separately, in a
code-half write, when the coalescer writes the line back or, if no line is
free, or an earlier direct code-half write is not yet accepted, behind the
data write, with at most one other write between them. A poisoned word is marked only in its
check byte there.

Code-half write-back
--------------------

The coalescer of a channel holds up to 16 code lines, each in one of 16
places (specification, section Address map and code lines). A new line takes
the lowest free place. A reset of the partition empties every place, so after
a core reset, and after every wake of channels 4 to 7, the lines take places 0,
1, 2 and so on in the order in which the channel's writes first reach them.

A dirty half is written back when its line's fold window has passed, when the
channel is flushed for a park, or when no place is free and no write in flight
still needs its line. Halves that are due together leave round robin over the places. The next
write-back takes the lowest due place above the place last written back, and
wraps to the lowest due place when there is none above. A line with both
halves dirty sends half 0 first and half 1 when the round comes back to it.
When no place is free, the due halves of lines that no write in flight still
needs go first, in the same round. After a reset of the partition the round
starts at place 0.

For example, after a wake a channel gets writes to lines 0x5, 0x2 and 0x7 in
that order, the one to line 0x2 in both halves. The next park flushes the
channel, and its code-half writes leave in this order:

.. list-table::
   :header-rows: 1

   * - Write-back
     - Line
     - Place
     - Half
   * - 1
     - 0x5
     - 0
     - 0
   * - 2
     - 0x2
     - 1
     - 0
   * - 3
     - 0x7
     - 2
     - 0
   * - 4
     - 0x2
     - 1
     - 1

The fold window is counted in ticks of 16 cycles of the partition's own clock.
That clock stops while the partition is idle and holds no dirty line, and the
tick count stops with it. A write that reaches an idle channel therefore finds
the ticks in the phase that the channel's last activity left, and its code-half
write follows its data write by the same number of cycles however long the
channel was idle. The phase is lost only by a reset of the partition.


Register map
============

``reg_addr`` is a word index. Unused bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 8 17 8 9 14 44

   * - Index
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CODE_BASE``
     - [25:0]
     - rw
     - 0x3800000
     - Code region base, a granule address that applies in every channel
   * - 0x01
     - ``FOLD_WINDOW``
     - [7:0]
     - rw
     - 8
     - A dirty line is written back after 16 x this many cycles without an
       update (0 writes back at once)
   * - 0x02
     - ``POWER_CTRL``
     - [0]
     - rw
     - 0
     - Park request. 1 parks channels 4 to 7, 0 wakes them.
   * - 0x03
     - ``POWER_STATUS``
     - [2:0]
     - ro
     - 4
     - Sequencer state: 0 running, 1 draining, 2 flushing, isolating or
       resetting, 3 parked, 4 waking
   * -
     -
     - [3]
     - ro
     - as input
     - Synchronized ``pwr_sw_good``
   * -
     -
     - [4]
     - ro
     - 1
     - ``iso_en``
   * - 0x04
     - ``IRQ_STATUS``
     - [0]
     - w1c
     - 0
     - An uncorrectable error has been seen since the bit was cleared
   * -
     -
     - [1]
     - w1c
     - 0
     - A corrected error has been seen since the bit was cleared
   * - 0x05
     - ``IRQ_ENABLE``
     - [1:0]
     - rw
     - 0
     - ``irq`` = OR of (``IRQ_STATUS`` AND ``IRQ_ENABLE``)
   * - 0x06
     - ``PARKED_ERRORS``
     - [31:0]
     - ro, wc
     - 0
     - Writes refused because their channel was not running
   * - 0x10 + N
     - ``CORR_COUNT_N``
     - [31:0]
     - ro, wc
     - 0
     - Granules of channel N read back with at least one corrected word
   * - 0x18 + N
     - ``UNCORR_COUNT_N``
     - [31:0]
     - ro, wc
     - 0
     - Granules of channel N written with at least one poisoned word

Access types are rw (read and write), ro (read only, writes ignored without an
error), w1c (a 1 written clears the bit) and wc (any write clears the whole
register). The counters saturate at 0xFFFFFFFF. Right after a core reset
``POWER_STATUS`` reads waking with ``iso_en`` set, and it reads running once
the wake has finished.

An access to any other index completes with ``reg_error`` = 1 and read data 0.


Errors
======

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - NoC write to channels 4 to 7 while they are not running
     - ``nocK_rsp_error`` = 1, ``PARKED_ERRORS`` + 1
   * - Register access to an unused index
     - ``reg_error`` = 1, read data 0, nothing changed
   * - Register access while the core is in reset
     - ``reg_error`` = 1, read data 0, nothing changed
   * - Single-bit error in a read-back word
     - Corrected. ``CORR_COUNT_N`` + 1 per granule, ``IRQ_STATUS[1]`` set.
   * - Uncorrectable read-back word with old bytes kept
     - The word is written poisoned. ``UNCORR_COUNT_N`` + 1 per granule,
       ``IRQ_STATUS[0]`` set.
   * - Uncorrectable read-back word that the writes replaced entirely
     - The word is written with a good code, is not counted and does not set
       ``IRQ_STATUS[0]``.

A granule whose read-back had a corrected word is counted even when the new
bytes replace that word.


Requests that meet
==================

These are the outcomes, or the statement that the order is free, wherever two
requests meet on one address or resource. "Applied after" means that every
byte that both writes enable ends with the later write's value.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - Two writes from one NoC port to one granule
     - Applied in the order the port accepted them.
   * - Writes from both NoC ports to one granule, accepted in one cycle
     - The port that lost the last conflict goes first, and that is the order
       of the two writes. A conflict is a cycle in which the distributor passes
       one port's write and holds the other port's write to the same channel.
       Until the first conflict after a core reset, port 0 goes first.
   * - Writes from both NoC ports to one granule, accepted in different cycles
     - The order is free, unless the later write was accepted after the
       response of the earlier one was offered (``nocK_rsp_valid`` high). They are then applied in that
       order.
   * - A partial write to a granule with a partial write pending
     - The two merge. Each byte ends with the value of the last write that
       enabled it, and bytes that no write enabled keep their stored value,
       corrected. The channel may see one or more data writes of the granule,
       and the last one holds the result.
   * - A full write to a granule with a partial write pending
     - The full write's bytes replace every byte. Its data write is offered
       only after the pending read has returned. A later partial write merges
       on top of it.
   * - A partial write to a granule whose earlier data write the channel has
       not yet accepted
     - The partial write's read is offered only after that data write has been
       accepted, so it reads the new data.
   * - A read and a write of one granule at a channel port
     - Never offered in the same cycle. A read is offered only after every
       earlier write of its granule has been accepted. A write is never
       offered while a read of its address issued since the last core reset
       is outstanding.
   * - A code-half read and the data reads that need it
     - The code-half read is offered first.
   * - A code-half read and an earlier write of the same half
     - The read is offered only after that write has been accepted.
   * - A data write and the code-half write that carries its new code
     - The data write is accepted first.
   * - Code updates of neighbouring granules
     - They are folded into one code line. A code-half write carries each
       slot's code as of the start of its write-back, which can be many cycles
       before it is offered. An update made after that start sets the slot
       dirty again, and the half is written again.
   * - Responses of one NoC port
     - Free. The id identifies the write.
   * - NoC writes to channels 4 to 7 and a park request
     - A write accepted after ``reg_ack`` of the park request has risen is
       refused. A write accepted earlier may be refused or served, and if it
       is served it is fully written before the channels are isolated.
   * - NoC writes to channels 4 to 7 during a wake
     - Refused until the sequencer is running. A write accepted up to the
       edge at which the clamps open may be refused or served, and a later one
       is served unless a park request is set. A write accepted after a read
       of ``POWER_STATUS`` returned running is served.
   * - Both NoC ports writing to channels 4 to 7 in one cycle while they are
       not running
     - Both are refused, and ``PARKED_ERRORS`` grows by two.
   * - Park request cleared during a park, or set during a wake
     - While draining or flushing, a clear cancels the park and the channels
       run again at once. A write accepted between the ``reg_ack`` of the
       request and that of the clear may then be refused or served, and one
       accepted after ``reg_ack`` of the clear is served. From isolation on, the park completes and the wake
       follows. A request set during a wake acts once the wake has finished.
   * - Register accesses during park and wake
     - Every register can be read and written as usual. The counters of
       channels 4 to 7 keep their values while the channels are parked.
   * - ``CODE_BASE`` written while writes are in progress
     - Not allowed. It must be written before the first NoC write after a
       core reset, and the codes of every channel are otherwise undefined.
   * - ``FOLD_WINDOW`` written while writes are in progress
     - Allowed. It changes only when lines are written back.
   * - A counter cleared in the cycle of an event it counts
     - The counter is cleared and the event is counted (it reads 1).
   * - An ``IRQ_STATUS`` bit cleared in the cycle of an event that sets it
     - The bit stays set.


Park and wake at the ports
==========================

While channels 4 to 7 are parked or waking, every output of their channel
ports is held at 0 by the clamps, including ``chN_rsp_ready``, and their
channel inputs are ignored. A write to them is refused as described above.
``pwr_sw_idle`` is high only in the parked state. The park and wake sequences
are given in the specification (section Power intent).

Each step of the wake takes a fixed number of ``clk`` cycles:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Channels 4 to 7
   * - Fixed wait
     - ``WAKE_WAIT_CYCLES`` = 1024
     - Clamped
   * - Supply check
     - 1, or until the synchronized ``pwr_sw_good`` is 1
     - Clamped
   * - Partition reset
     - ``WAKE_RESET_CYCLES`` = 16
     - Clamped, partitions in reset
   * - Release
     - 4
     - Clamped, partitions out of reset
   * - Open
     - 1
     - Clamps open, writes still refused

The sequencer then reads running, and writes to channels 4 to 7 are served. The
partitions leave their reset before the clamps open, so ``chN_rsp_ready`` of
channels 4 to 7 rises at the edge at which the clamps open. Counted at the
ports, that is this rising edge of ``clk``, where edge 1 is the first one after
the event:

.. list-table::
   :header-rows: 1

   * - Event
     - Clamps open at edge
   * - ``rst_n`` rises, with ``pwr_sw_good`` high
     - 1047
   * - ``pwr_sw_idle`` falls, with ``pwr_sw_good`` high
     - 1045
   * - ``pwr_sw_good`` rises after the fixed wait
     - 23

The counts for ``rst_n`` and ``pwr_sw_good`` include the two edges of their
synchronizers, which may take one edge more. When ``pwr_sw_good`` is low as
the wake starts, the later of the last two rows applies.


Resets
======

Each reset input is synchronized, so it takes effect two or three edges of its
clock after it falls and ends two or three edges after it rises. The partitions
get the core reset through one more register at the top, so the channel ports
(``chN_*``) follow one edge later, three or four edges after ``rst_n`` changes.
It must stay low for at least four cycles of its running clock. No port accepts
a transfer while the logic behind it is in reset.

At power-up every output is undefined until its reset has been clocked in,
which that minimum length covers. The outputs of channels 4 to 7 are the
exception. While ``rst_n`` and ``pwr_sw_good`` are both low and ``test_mode`` is
0, they are 0 without a clock.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - During the reset
     - In the first cycle after it
   * - ``reg_rst_n`` alone
     - ``reg_ack`` is 0 and requests are ignored. An access in progress is
       dropped, and a write in it may or may not have taken effect. The
       registers and all NoC and channel traffic are untouched.
     - A request is taken and answered normally (see Handshakes for the time).
   * - ``rst_n`` alone
     - ``nocK_ready``, ``nocK_rsp_valid``, ``chN_wr_valid``, ``chN_rd_valid``,
       ``chN_rsp_ready`` and ``pwr_sw_idle`` are 0. Register accesses that start
       at least three ``reg_clk`` cycles after ``rst_n`` falls, and before it
       rises, complete with ``reg_error`` = 1. One in progress when the reset
       starts completes either normally with its effect, or with
       ``reg_error`` = 1, and then nothing it did outlasts the reset (it may
       have acted before the reset took effect).
     - A NoC write may be accepted. Writes to channels 0 to 3 are served,
       writes to channels 4 to 7 are refused until the wake finishes. Read
       responses are taken and dropped until ``chN_rd_idle`` has been seen
       high, and a partial write waits for that before its reads go out.
       Registers hold their reset values. A register access that starts less
       than four ``reg_clk`` cycles after ``rst_n`` rises may complete with
       ``reg_error`` = 1 and no effect. A later one is answered normally.

A core reset loses the following:

* writes accepted on a NoC port but not yet answered, which get no response,
* responses not yet taken on ``nocK_rsp_*``,
* writes that were answered but not yet accepted by their channel,
* codes held in dirty code lines,
* responses to reads issued before the reset, which are dropped,
* every register value, including the counters and the park request.

The granules of the lost writes, and the granules whose codes were lost, are
undefined afterwards. The block makes no promise about their data or about the
errors a later read-back finds in them. After the reset, channels 4 to 7 go
through the wake sequence.


Obligations of the channel controller
=====================================

The block relies on these, and on nothing else:

1. It returns read responses in the order in which it accepted the reads, each
   with its read's tag and the granule's 256 bits as stored.
2. A read that it accepts after a write to the same address returns data that
   includes that write.
3. Writes to one address take effect in the order it accepted them, and each
   writes only the bytes its strobes enable.
4. It raises ``chN_rd_idle`` only while it holds no read of this channel and
   no response for it, that is, when every read it accepted has had its
   response taken.
5. It keeps running through a core reset of the block, and it accepts that an
   offer on ``chN_wr_valid`` or ``chN_rd_valid`` can be withdrawn by that
   reset.
6. For channels 4 to 7 it drives valid levels whenever ``pwr_sw_good`` is
   high.
7. It accepts writes while a read response waits on ``chN_rsp_ready``, so
   ``chN_wr_ready`` never waits for ``chN_rsp_ready``.

The block places no bound on read latency, on how long ``chN_wr_ready`` or
``chN_rd_ready`` stay low, or on how long ``chN_rd_idle`` takes to rise. The
throughput figures in the specification assume a read round trip of 100
cycles.


Obligations of the PMIC
=======================

1. It removes VDD_SW only while ``pwr_sw_idle`` is high.
2. It lowers ``pwr_sw_good`` before it removes VDD_SW, and holds it low from
   power-up until VDD_SW is within its limits.
3. If ``pwr_sw_idle`` falls before VDD_SW is removed, it cancels the switch-off.
   If VDD_SW is already off, it switches it on again and raises
   ``pwr_sw_good`` once it is up.
4. It answers a change of ``pwr_sw_idle`` within 1 us. Within 1 us after
   ``pwr_sw_idle`` falls, ``pwr_sw_good`` is therefore either low or stays high
   for as long as ``pwr_sw_idle`` stays low.

``pwr_sw_good`` may change at any time relative to ``clk``.
