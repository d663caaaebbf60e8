============================================
ecc_merge: inline-ECC granule merge engine
============================================

``ecc_merge`` keeps the inline ECC of the SoC's eight LPDDR5X channels up to
date while the SoC writes to them. It takes writes from two 256-bit NoC ports,
sends each 32-byte granule to the partition of its channel, and writes data and
code to the channel controllers. Every 64-bit word has a (72,64) SEC-DED code,
so a granule has a 32-bit code. Sixteen granule codes make a 64-byte code line,
which covers 512 bytes of data and is stored in a reserved region of the same
channel.

A full granule is encoded and written at once. A partial granule is held in
its partition while its old contents are read back from DRAM, corrected and
filled in with the new bytes, and it is then encoded and written. Each code
update goes into a cached code line, and the line is written back once for many
neighbouring writes.

The block is built in ASAP7 at 1.0 GHz. It consists of one hardened partition,
``ecc_channel``, placed eight times as ``u_channel_0`` to ``u_channel_7``, and
the top level ``ecc_merge``. Channels 4 to 7 sit on VDD_SW, which the PMIC
switches off when the second compute cluster parks.

.. list-table:: Sizes (estimate before trial synthesis)
   :header-rows: 1

   * - Level
     - Cells
     - Macros
   * - ``ecc_channel``
     - 25,000
     - 6
   * - ``ecc_merge`` own logic
     - 14,000
     - 8 partitions
   * - Total
     - 214,000
     - 48

The partition's size is set by ``TRACKER_ENTRIES`` (64 planned). Trial
synthesis may lower it to between 40 and 64 to bring the partition nearest
25,000 cells. The top's own count includes a buffer at every port (about 5,600)
and the clamps (about 2,600).


Data flow
=========

Top level
---------

A NoC write passes these steps:

1. The port's input register on the north edge takes the write.
2. The distributor picks the channel from the address (see Address map and
   code lines) and passes the write to that channel's transport register.
   Writes from both ports are passed in one cycle when they go to different
   channels. When both go to one channel, the port that lost the last such
   conflict goes first.
3. The transport register offers the write to the partition's request port.
   The partition's ``req_ready`` is a register output backed by a two-entry skid
   buffer, so no combinational path crosses the boundary.
4. The write is acknowledged on its port's response channel when the partition
   accepts it. From then on every later write to the granule is ordered after
   it. ECC errors found later are reported by the error counters and ``irq``,
   not in the response.

A write to a parked channel is answered with an error by the distributor and
counted. It never reaches the partition.

The top also contains the register port (west edge, on ``reg_clk``), the error
counters, the power sequencer, the clamps on every output of ``u_channel_4`` to
``u_channel_7``, and one branch clock gate per partition. The branch gate is
enabled while the partition was not idle in the cycle before, while the
distributor or the transport register holds a write for it, for three cycles
after it accepts a write, and while it is in reset. It is off while the
partition is parked. The gate drives a partition whose own tree takes about
300 ps, so the top's tree clocks it that much ahead of the top's flops, and its
enable comes from top registers only: the partition's ``idle`` is registered
first.

Channel partition
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Stage
     - Unit
     - Work
   * - P0
     - ``channel_ingress``
     - Skid buffer and input register.
   * - P1
     - ``granule_tracker``
     - Address match over the 64 tracker entries and the in-flight write table,
       hit select, entry and code-line allocation, merge-buffer write. All of
       this completes in one cycle.
   * - P2
     - ``order_tracker``
     - For a new partial entry, a code-half read if its code slot is not valid,
       then the data read.
   * - R0
     - ``rmw_path``
     - The response's tag selects the entry, the merge-buffer and coalescer
       reads are launched and the entry is released.
   * - R1
     - ``rmw_path``
     - Macro outputs registered, together with the syndrome of each read-back
       word.
   * - R2
     - ``rmw_path``
     - Syndrome decode and single-bit correction of the four read-back words.
   * - R3
     - ``rmw_path``
     - Byte fill from the valid mask, and poison where the ECC rule asks for it.
   * - E
     - ``ecc_encoder``
     - Four (72,64) encoders for a complete granule (a full write from P1 or a
       merged one from R3).
   * - Q
     - ``order_tracker``
     - Write queue (``WRITE_QUEUE_DEPTH`` = 4). The data write goes out, then
       its code update enters the coalescer.
   * - C
     - ``code_coalescer``
     - 16 code lines with a valid and a dirty bit per 32-bit slot, masked slot
       updates, fills of invalid slots and write-back of dirty slots.
   * - W
     - ``channel_egress``
     - Write and read request registers and the response input register on the
       south edge.

The request port is on the partition's north edge and the channel port on its
south edge. Data therefore runs north to south, and read responses come back
in from the south.

Write paths
-----------

A full granule that misses in the tracker goes P0, P1, E, Q, W. When E has a
merged granule from R3 in the same cycle, R3 wins and P1 stalls for a cycle.

A partial granule that misses allocates a tracker entry and, if needed, a code
line. Its byte strobes write the data into the merge buffer and set its
byte-valid bits. P2 then issues its reads. When the read returns, R0 to R3
correct the old data and fill in every byte that is not valid, E encodes the
result and Q writes it out.

A partial granule that hits a pending entry merges into it through its byte
mask. A full granule that hits a pending entry is merged in the same way with
all bytes valid. The entry's read is still outstanding, so the write leaves
after the read returns and the read-back data is then replaced entirely.


Address map and code lines
==========================

The channel is {addr[33], addr[10:9]}. The lower 8 GiB interleave over channels
0 to 3 and the upper 8 GiB over channels 4 to 7, in 512-byte steps. The granule
address inside the channel is g = {addr[32:11], addr[8:5]}, 26 bits, which
spans the channel's 2 GiB. The map never changes, so parking moves no data. It
only removes the upper 8 GiB, which software must empty first. Because the
interleave step is 512 bytes, each code line and all the data it covers stay in
one channel.

A granule's code sits in the code line with tag g[25:4], in slot g[3:0]. In
channel memory the line takes two granules (halves). Half h = g[3] holds slots
0 to 7 or 8 to 15, and slot s takes bytes 4*(s&7) to 4*(s&7)+3 of its half.
The code half is stored at

   code-half address = ``cfg_code_base`` + {g[25:4], 1'b0} + g[3]

as a 26-bit sum that wraps. A channel that is written throughout therefore
needs a code region of 2^23 granules (256 MiB) from ``CODE_BASE``. The reset
value 0x3800000 puts that region in the top eighth of every channel. The block
does not check that data writes stay out of the code region, and such writes
leave both the data and the codes undefined.

In the coalescer macro a held line sits in one of 16 places. Its words are at
row {place[3:0], word[2:0]}, where word = slot >> 1, and slot s takes bits
32*(s&1) to 32*(s&1)+31 of the row.

For example, byte address 0x0_0000_2A40 goes to channel 1 with g = 0x52. Its
code is slot 2 of line 0x5, in half 0, and with the reset ``CODE_BASE`` of
0x3800000 that half is channel granule 0x380000A, bytes 8 to 11. Address
0x2_0000_2A40 lands on the same granule and slot of channel 5. If line 0x5 is
held in place 3 of the coalescer, slot 2 is bits 31:0 of row 0x19.


Pipeline and latency
====================

A full granule with no contention passes eight registers between the NoC port
and the channel port. The requirement allows 11 cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - NoC input register
     - 1
   * - Distributor
     - 1
   * - Transport register
     - 1
   * - Partition ingress (P0)
     - 1
   * - Match (P1)
     - 1
   * - Encode (E)
     - 1
   * - Write queue (Q)
     - 1
   * - Egress register (W)
     - 1
   * - Total used
     - 8
   * - Spare for repeater stages from layout
     - 3

Latency is counted from the cycle in which ``nocK_valid`` and ``nocK_ready``
are both high to the first cycle in which ``chN_wr_valid`` is high for that
write, with ``chN_wr_ready`` high and no other traffic. The clamp and the top's
output buffer come after the egress register and are part of the 500 ps output
budget. Any stage added later must be entered in this table.


ECC code
========

Each 64-bit word is protected by an 8-bit Hsiao code. The column of data bit i
(i = 0 to 63) is the i-th entry of a list made of all 56 eight-bit values with
exactly three ones in ascending order, followed by the first eight values with
five ones in ascending order. Bit 0 therefore has column 0x07, bit 55 has 0xE0,
and bits 56 to 63 have 0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F and 0x57. Check
bit j is the XOR of the data bits whose column has bit j set.

Word w of a granule is data bits 64w+63 to 64w (bytes 8w+7 to 8w, little
endian). Its check byte is byte w of the granule's 32-bit code.

.. list-table:: Check byte examples
   :header-rows: 1

   * - Data word
     - Check byte
   * - 0x0000000000000000
     - 0x00
   * - 0x0000000000000001
     - 0x07
   * - 0x0123456789ABCDEF
     - 0x42
   * - 0xFFFFFFFFFFFFFFFF
     - 0xD8

On read-back the syndrome is the stored check byte XOR the recomputed one.

.. list-table:: Syndrome decode
   :header-rows: 1

   * - Syndrome
     - Result
   * - 0
     - Clean.
   * - Equal to the column of data bit i
     - Bit i is flipped. The word counts as corrected.
   * - Exactly one bit set
     - Check-bit error. The data is used as read and the word counts as
       corrected.
   * - Anything else
     - Uncorrectable.

A word is written as poisoned by storing its check byte XOR 0x03, which reads
back as uncorrectable. R3 poisons a word only if its read-back was
uncorrectable and at least one of its eight byte-valid bits is 0, because only
then does old, bad data go into it. A word that the writes replaced entirely is
stored with a good code. Note that a poisoned word that later takes a single
bit error can decode as corrected, so poison is only as strong as the code's
own detection.

``err_corrected`` pulses for one cycle for each read-back granule with at least
one corrected word. ``err_uncorrectable`` pulses for one cycle for each granule
with at least one poisoned word. The top counts the pulses per channel (see the
register map in the interface specification).


Memories
========

All memories are ASAP7 ``fakeregfile`` macros with one read and one write port,
separate read and write clocks (both tied to the partition clock) and a
bit-write mask. Each sits behind a wrapper. We wrote our own behavioural models
of the macros because the kit's models have different ports.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro and wrapper
     - Contents
   * - ``u_merge_data_0`` to ``u_merge_data_3``
     - fakeregfile_64x64, ``sram_64x64``
     - 64 bits of each entry's granule, written through the byte strobes
       expanded to bits
   * - ``u_merge_state``
     - fakeregfile_64x64, ``sram_64x64``
     - 32-bit byte-valid mask and 32 bits of entry state. The mask is
       accumulated by a masked write of ones, so it needs no read.
   * - ``u_code_lines``
     - fakeregfile_128x64, ``sram_128x64``
     - 16 code lines of eight 64-bit words. An update writes only its 32-bit
       slot through the mask.

Both wrappers have the ports ``clk``, ``wr_en``, ``wr_addr``, ``wr_data``,
``wr_mask``, ``rd_en``, ``rd_addr`` and ``rd_data``. A write stores the masked
bits at the clock edge. Read data appears in the cycle after ``rd_en`` and holds
while ``rd_en`` is low. A read and a write of one row in the same cycle return
the old word (read first), so the users bypass the write data wherever the new
word is needed.

The macros' Liberty has a typical corner only, so every SRAM timing and power
figure in this document is an estimate, and sign-off derates them by 10%. The
read takes about 218 ps from the clock before derating (estimate), so every
macro output is registered (R1) before any logic.


Tracker, in-flight table and coalescer
======================================

**Tracker.** The tracker holds ``TRACKER_ENTRIES`` pending partial granules.
An entry is allocated in P1 and released in R1, the cycle after the
merge-buffer read for its returning tag is launched, because the in-flight
table takes the granule address from the state word that this read returns. Read tags are 7 bits. Tags 0 to
``TRACKER_ENTRIES`` - 1 are the data reads of those entries, and tag
64 + 2*place + half is the fill read of a code half.

**In-flight write table.** This table (``INFLIGHT_ENTRIES`` = 16) holds the
granule address of every data write from the moment it leaves the tracker (a
full granule at P1, a merged granule at R1) until the channel accepts it. P1
matches it alongside the tracker.

**Coalescer.** The coalescer holds ``CODE_LINES`` = 16 lines, each with a tag
and a valid and a dirty bit per slot. A line is referenced while a tracker
entry, a queued write or a fill still needs it.

A code update enters the coalescer when the channel accepts the data write
(``wr_valid`` and ``wr_ready``). It writes its slot and sets it valid and
dirty. A line with dirty slots is written back once it has had no
update for 16 * ``cfg_fold_window`` cycles (at once for 0), while ``flush`` is
high, or when no place is free and nothing refers to it. A write-back is a
strobed write of each half that has dirty slots, with only the dirty slots'
bytes enabled.

A partial granule whose slot is not valid needs a fill. Data reads wait in the
read queue (P2) and pass one at a time through the read candidate to the read
request register. The code-half read does not use the queue. P1 loads it into
a code-half read register of its own, with the address summed from the request
and ``cfg_code_base``, and it is issued in the first cycle in which the read
candidate is empty. The candidate does not load from the queue while the
code-half read waits, so the code-half read still leaves before its data read.
Because responses return in order, the code arrives first. The register holds
one read, and a partial that needs a fill stalls in P1 while it is full.

The code-half read is held while a write-back or a direct code write of the
same half has not been accepted. That covers a write-back that is being read
out of the coalescer or waits for the egress, and a code write that sits in the
egress register.

A fill writes only slots that are still invalid. The R0 correction read must
see a fill that has arrived even if its four macro writes are not all done, so
it takes a bypass from the fill holding register.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Hazard
     - Rule
   * - A data read passing an earlier write of its granule
     - A P1 hit in the in-flight table for a write in R0 to E stalls P1 until
       that write enters Q, so Q keeps acceptance order. A partial that hits a
       write in Q or W allocates its entry, but its read waits until that write
       has been accepted.
   * - Two writes to one granule in consecutive cycles
     - The entry is allocated in P1, so the next cycle's match already sees it.
       No bypass is needed.
   * - A merge-buffer write racing the entry's own read-back
     - P1 never writes an entry from the time its response enters the
       response input register until its release in R1, because the R0 read
       would return the old data. It stalls, and after the release the write
       meets the in-flight table instead.
   * - E wanted by R3 and P1 in one cycle
     - R3 wins and P1 stalls.
   * - A fill arriving after a newer code
     - A fill writes only invalid slots, so an update made while the fill was
       in flight is kept.
   * - A code update while its line is being written back
     - The update sets the slot dirty again, and the line is written again.
   * - A coalescer read in the cycle of a write to the same word
     - The macro returns the old word, so the read takes the write data through
       a bypass.
   * - All 16 lines held
     - A partial that needs a new line stalls at P1. A full granule whose line
       is not held takes a free line without a fill. If no line is free (as
       Decision 7 of the protocol models defines free), or a direct write is
       still owed (Decision 6), its code goes to memory as a strobed code-half
       write behind its data write. A full write therefore
       never waits for a line that only later writes can free.
   * - A write to an address with a read outstanding
     - No write is issued while an earlier read of its address is outstanding.
       This includes a code-half write-back, which waits for a fill of the same
       half.
   * - A core reset with reads outstanding
     - See Resets. After reset the partition drops every response and issues no
       read until it has seen ``rd_idle`` high.

The rules at the ports that follow from these are listed in the interface
specification, in the section on requests that meet.


Throughput
==========

**Partial writes.** A tracker entry is held from its allocation in P1 to its
release at the end of R1, and it can be allocated again in the next cycle. That
time is one read round trip, and by Little's law the partition sustains
``TRACKER_ENTRIES`` / round trip partial granules per cycle. The round trip is
the memory's latency at the channel port plus seven cycles of the partition's
own.

.. list-table:: Read round trip of a tracker entry
   :header-rows: 1

   * - Part
     - Stages
     - Cycles
   * - Issue
     - P1, read queue (P2), read candidate, read request register
     - 4
   * - Memory
     - From the read's handshake to the response's handshake at the channel
       port
     - latency
   * - Response
     - Response input register, R0, R1
     - 3

The testbench measures these parts at the ports, and it fails if any of them
changes.

.. list-table:: Partition's share of the round trip at the ports
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - Request taken at the request port
     - Its data read taken at the channel port, no fill
     - 4
   * - Request taken at the request port
     - Its data read taken, behind its code-half read
     - 4
   * - Request taken at the request port
     - Its code-half read taken
     - 3
   * - Data response taken at the channel port
     - Next data read of the same tag, while partials wait for an entry
     - 7

The code-half read goes through P1, the code-half read register and the read
request register. It is therefore taken one cycle before its data read, and
that data read leaves as early as one that needs no fill. The bench memory
answers 93 cycles after it takes a read, which gives a round trip of 100
cycles, and 64 entries must then sustain 64 / 100 = 0.64 partial granules per
cycle. With 48 entries the figure would be 0.48.

In a stream of neighbouring partial granules one granule in eight needs a
code-half read, so the read port carries nine reads for eight granules, or 0.72
reads per cycle at 0.64 granules per cycle. The code-half read takes a cycle in
which the candidate is empty. Nearly every data read then keeps the 100-cycle
round trip, and the stream reaches 0.64 partial granules per cycle. This holds
only with at least four partial granules in flight per code line.

**Coalescer ports.** Per 8 partial granules, which share one code half, the
coalescer macro sees 12 reads (8 correction reads and 4 words of write-back)
and 12 writes (8 updates and 4 words of fill). At 0.64 granules per cycle that
is 12 / 8 * 0.64 = 0.96 accesses per cycle on each port, which is the next
limit.

**Scattered partial writes.** When each partial granule touches a new code
line, only 16 can be in flight, one per line. That gives at most 16 lines per
round trip, or 16 / 100 = 0.16 granules per cycle. Each such granule also needs
two reads (code half and data), which would cap it at 0.5 per cycle. A line
stays referenced a few cycles past the entry's release, until its update and
write-back, so the measured figure will be a little below 0.16.

**Full-granule stream.** The input takes a full granule every cycle, but each
code line costs 16 data writes and 2 code-half writes on the one write port.
A stream of full granules is therefore held to 16 / 18 = 0.89 granules per
cycle.

``channel_tb`` measures the partial-write figure and the parts of the round
trip in its workload run, and the scattered and full-stream figures in a run of
their own. ``merge_tb`` measures
the partial-write figure with both NoC ports driving one channel.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.0 ns
     - Core, every partition and the top except the register port front end
   * - ``reg_clk``
     - 5.0 ns
     - Register port handshake, asynchronous to ``clk``

The clocks are unrelated. These signals cross between them or enter
asynchronously:

* ``reg_req`` into ``clk`` and the acknowledge back into ``reg_clk``,
* ``reg_write``, ``reg_addr`` and ``reg_wdata`` into ``clk``, and the read data
  and error back, as qualified data that the handshake holds stable,
* the core's reset state into ``reg_clk``, for the error response,
* ``rst_n`` into ``clk``, ``reg_rst_n`` into ``reg_clk``, and ``pwr_sw_good``
  into ``clk``.

Each control signal crosses through a two-flop ``sync_2ff``. Every crossing
path, the qualified data included, is bounded by ``set_max_delay`` of 1.0 ns
without a hold check. The qualifier arrives at least two destination cycles
later, so the data has settled.

``clk`` enters at the middle of the north edge. The top's tree drives the eight
branch clock gates and its own registers, and each partition builds its own
tree from its ``clk`` pin. Most idle power is in the clock tree above the leaf
gates, so the branch gates stop a partition's whole tree while it is idle.
Every clock gate is an ``ICGx1`` behind the ``clock_gate`` wrapper, and its
enable is forced on while its reset is asserted.

A partition holding a dirty code line does not report ``idle``, so its branch
clock keeps running until the fold window has written every dirty line back.
The window therefore counts real cycles, and no code waits in a stopped
partition. A dirty half that is the only one due, in a partition with no
other traffic, is offered at most 16 * (``FOLD_WINDOW`` + 1) + 10 cycles after
the last data write to its line was accepted (154 cycles at the reset value
of 8), and the clock runs until then. A flush still writes every dirty line back
at once.


Resets
======

``rst_n`` (core) and ``reg_rst_n`` (register port) are asynchronous active-low
inputs. Each is synchronized into its own domain, and every register then uses
a synchronous reset. The isolation flops are the one exception (see Power
intent). Because of the synchronizer, a reset takes effect, and ends, two or
three edges after its input changes. The partitions' reset passes one more
register at the top (it is timed to 300 ps at the partition's pin), so their
channel ports follow one edge later. The input must stay low for at least four
cycles of a running clock.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``reg_rst_n`` alone
     - Drops a register access in progress. The registers and the core are
       untouched.
   * - ``rst_n`` alone
     - Clears the top and every partition and returns every register to its
       reset value. The register port stays up and answers with an error.
       Channels 4 to 7 are isolated and then woken.
   * - Partition reset
     - Driven by the top, from the core reset and from the power sequencer.
       It clears the partition, whose ready and valid outputs stay low
       meanwhile.

A core reset loses every write that was acknowledged but not yet written, and
the codes held in dirty code lines. Those granules are undefined afterwards.
The interface specification lists what is lost and what the ports show.

The channel controllers are not reset with the core and may still hold reads
issued before the reset. After its reset ends, each partition accepts and
drops every response and issues no read until it has seen ``rd_idle`` high,
which the controller raises only when it holds no read and no response of that
channel. New writes are accepted meanwhile. Full writes go through, while
partial ones wait in the tracker until reads are allowed. This way no old tag
can reach a new entry, however long the controller takes (DRAM refresh can
delay a read well beyond its usual latency).

After a core reset the sequencer wakes channels 4 to 7 by the wake sequence
below, because the park request resets to 0.


Modes
=====

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Mode
     - Levels
     - What it constrains
   * - ``func``
     - both
     - ``clk`` at 1.0 ns and ``reg_clk`` at 5.0 ns with every port at its
       budget. ``scan_en`` and ``test_mode`` are 0 by case analysis.
   * - ``func_sw_off``
     - top
     - The same clocks, with VDD_SW off. The clamp enable is 1 and the branch
       clocks of channels 4 to 7 are off, so what is timed is the always-on
       logic as it runs while the partitions are parked.
   * - ``shift``
     - both
     - Every clock at 10 ns, with ``scan_en`` and ``test_mode`` at 1 by case
       analysis. Chains never mix clocks.

The partition has no ``func_sw_off`` mode. Parking only clamps its outputs and
stops its clock at the top, so a powered partition is timed the same in both
functional modes. Capture runs at the scan clock of 100 MHz and is covered by
``func`` timing, because ``test_mode`` only opens the clamps and the input
forcing and keeps the branch clocks on.


Power intent
============

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
   * - ``PD_AO``
     - VDD_AO
     - The top's logic, ``u_channel_0`` to ``u_channel_3``, the clamps and the
       sequencer
   * - ``PD_SW``
     - VDD_SW
     - ``u_channel_4`` to ``u_channel_7``

VSS is common to both. There is no switch cell on the chip, because the PMIC
switches VDD_SW outside. Inside the partition the supplies are named VDD and
VSS.

Every output of ``u_channel_4`` to ``u_channel_7`` passes a clamp made of an
ordinary AND gate on VDD_AO, which drives it low while ``iso_en`` is high.
While a partition is parked, the top also drives its functional inputs low.
The isolation state (``iso_en``, the input forcing and the parked state) sits
in flops that are not scanned.

The raw ``rst_n`` sets these flops asynchronously, but only while the raw
``pwr_sw_good`` pin is low. At power-up with VDD_SW down, the clamps are
therefore closed before any clock runs, without waiting for a synchronizer. With
VDD_SW up, a core reset sets ``iso_en`` at a ``clk`` edge through the
synchronized reset, so every clamp closes in the same cycle. That path is timed
to the channel ports like any other output, and a channel controller can never
accept a half-cleared write.

``test_mode`` is a static input held high through shift and capture. It opens
the clamps, removes the input forcing and overrides the parked term in the
branch clock enables. Shift and capture need VDD_SW up.

Park and wake
-------------

Software writes 1 to the park request in ``POWER_CTRL``. The sequencer then
parks channels 4 to 7 in this order:

1. Refuse new writes to channels 4 to 7 with the parked error (state
   draining).
2. Wait until the NoC input registers, the distributor and the transport
   registers hold nothing for channels 4 to 7.
3. Assert ``flush`` with the branch clocks running (state flushing), and wait
   for ``flush_done`` from all four partitions. A partition raises
   ``flush_done`` only after it has seen ``flush``, so an ``idle`` from before
   the request cannot end the wait.
4. Assert ``iso_en``.
5. Assert the partitions' reset and stop their branch clocks once it has been
   clocked in.
6. Raise ``pwr_sw_idle`` (state parked).

A write of 0 to the park request, and every core reset, wakes them:

1. Lower ``pwr_sw_idle`` (state waking).
2. Wait ``WAKE_WAIT_CYCLES`` = 1024 core cycles. The PMIC answers a change of
   ``pwr_sw_idle`` within 1 us, which is 1000 cycles, and the rest covers the
   synchronizers. After this wait a high ``pwr_sw_good`` means VDD_SW is up and
   will stay up.
3. Wait for the synchronized ``pwr_sw_good`` to be 1.
4. Run the branch clocks with the partitions' reset held for
   ``WAKE_RESET_CYCLES`` = 16 cycles.
5. Release the reset, then release ``iso_en`` and the input forcing.
6. Accept writes to channels 4 to 7 again (state running).

Writing 0 while the sequencer is draining or flushing cancels the park, and
the channels return to running at once. Once isolation has begun, the park
completes and the wake follows. A park request written during a wake takes
effect when the wake has finished.


Supply and static IR
====================

Bumps on a 50 um grid feed VDD_AO and VSS over the whole block and VDD_SW over
its region, through M8 and M9 only. The grid of 12 by 6 sites is centred on the
die. VSS takes half the sites everywhere, VDD_SW the rest over the switched
region, and VDD_AO the rest. Each bump is modelled as its pad footprint, a
square of 25 um, on the M9 straps, not as one point. The switched
region is the rectangle over partitions 4 to 7 and has its own VDD_SW straps.
VDD_AO and VSS straps run over the whole block, so the top's cells in the
channels and strips of that region stay on VDD_AO.

The partition's grid ends in pins on M6. The top connects M7 straps to them,
VDD_AO on partitions 0 to 3 and VDD_SW on 4 to 7, and the M8 and M9 mesh feeds
the M7 straps. The M8 and M9 strap widths are sized from the partition's
measured power before the top is routed.

The requirement is a static drop of at most 3% on each of VDD_AO, VDD_SW and
VSS at 1.25 times peak-load power. Drop is linear in current, so at peak load
the limit is 3% / 1.25 = 2.4%. The drops of the two levels add, and we split
the 2.4% as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Measured from
     - Limit at peak load
   * - ``ecc_channel``
     - its M6 pins
     - 0.4%
   * - ``ecc_merge``
     - the bumps to the partition pins
     - 2.0%

Peak load is every partition taking back-to-back partial writes, which is the
workload of ``channel_tb``, at about 2.5 W/mm2 (estimate). Each SRAM counts
2 mW at full activity (estimate). Note that the two NoC ports can supply only
two granules per cycle, so eight partitions at 0.64 is above what the top can
deliver and the IR load is conservative.


Test
====

The design uses full scan with ASAP7 ``SDFHx1``. That flop has only a QN
output, so every stage of a chain inverts, and a chain of odd length returns
its pattern inverted. Scan ports are declared in the RTL with the outputs tied
low, and the flow inserts and stitches the chains.

Each chain stays in one partition instance or in the top, on one supply and one
clock, and holds at most 250 flops. A chain that crossed into VDD_SW would break
while it is off, and field-return diagnosis reads results per instance. The
partition's chain count is its flop count divided by 230, rounded up, which
leaves room for flops added in layout. The count is fixed after trial synthesis
(``CHANNEL_SCAN_CHAINS``, 54 for 12,383 flops). The partition's chains are stitched by
location after the first placement and ordered down the clock tree once it
stands (Hold repair, Scan chain order). The top's own chains are counted the
same way per clock (``TOP_SCAN_CHAINS``, 26 for about 5,800 flops). The isolation flops
are not scanned.

Partition N's chains use ``scan_in[N*C +: C]`` and ``scan_out[N*C +: C]`` of the
top, with C = ``CHANNEL_SCAN_CHAINS``, and go straight to top pins so that a
result can be read per instance. The top's own chains take the last
``TOP_SCAN_CHAINS`` bits. Every clock gate's test enable is on ``scan_en``.
``test_mode`` must be high through shift and capture.


Floorplan
=========

The outline was fixed after the trial placement (see the run record "Trial
placement of ecc_channel"). The first estimate from the plan's cell count was
52 x 210 um per partition. Trial synthesis gave 35,394 cells instead of
25,000, so the outline was sized from the placed cell area as planned.

Partition size
--------------

Utilization here is standard-cell area, taps included, over the partition's
core less the macros. The first placement of the full netlist held
7,125.5 um2 of standard cells, buffers included, and taps take about 0.48% of
the core. The six macros take 1,451.3 um2 (five of 8.36 x 28.0 um and one of
8.36 x 33.6 um). For 54% the core area A must satisfy

   7,125.5 + 0.0048 A = 0.54 (A - 1,451.3),  so A = 14,779 um2.

The 54% is the placed figure: cells and taps after placement and its
electrical repair, before the clock tree and hold repair. The outline has to
be fixed before the tree and the hold padding exist, so it is sized on the
first placement, and the tree, hold buffers and routing repairs then add about
six points by the routed database. The utilization check judges the placed
figure and prints the routed one beside it. It holds the placed figure to
within one point of 54%, because the outline moves in steps of 0.432 um of
width (0.7% of the core) and the outline goal of 15,000 um2 allows no further
step.

The die is to be 2:1 with eight partitions in one row. With channels of
9.936 um, 5.184 um at each end and 45.36 um of strips, a partition of width w
gives a die of 8w + 79.92 by h + 45.36, so 2:1 needs h = 4w - 5.4. With the
area above this gives w = 61.7 um, rounded to whole steps of 0.432 um (where
sites and the M3 and M5 tracks repeat together) and whole rows.

Die
---

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - Partition core
     - 61.344 x 241.11 um (1136 sites x 893 rows)
     - area at 54%, as above
   * - Partition
     - 61.776 x 241.65 um
     - core plus its margin
   * - Channels between partitions
     - 9.936 um (at most 12 um)
     - straps and the boundary between the supplies, no logic
   * - North strip
     - about 35 um
     - the two NoC buses cross it
   * - South strip
     - about 10 um
     - channel port buffers and clamps
   * - Die
     - 574.13 x 287.01 um, 2.00:1
     - 8 x 61.776 + 7 x 9.936 + 2 x 5.184, and the strips

Hold repair after the clock tree added about 6,300 buffers to the partition in
the first routed layouts, mostly on port inputs and scan hops, and the routed
partition stood at 61% (run record "Clock tree and routing of ecc_channel").
With the hold repair of release 1.1 (Hold repair) it adds about 1,200 and the
partition routes at about 58%. The top's own logic also came out
larger than planned (about 24,800 cells before port buffers), so the strips are
sized again when the top is placed.

The eight partitions stand in channel order from west to east. The north strip
holds the NoC input registers, the distributor, the transport registers, the
counters and the sequencer. Both request buses (about 320 bits each) must run
along its full width to reach every transport register, and M6 and below over
the partitions belong to the partitions. With half of the M4 and M6 tracks
usable (about 18 per um) the 640 wires need about 35 um. The south strip holds
the channel port buffers and the clamps of channels 4 to 7.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - North
     - ``noc0_*``, ``noc1_*``, ``clk`` at the middle, ``scan_en``,
       ``test_mode`` and the top's own scan pins, and each partition's scan
       pins above that partition
   * - South
     - ``chN_*``, each channel below its own partition
   * - West
     - ``reg_*``, ``pwr_sw_good``, ``pwr_sw_idle``, ``irq`` and ``rst_n``,
       beside the north strip
   * - East
     - none

A partition's south edge carries 617 pins. M3 and M5 at every fourth track
give one pin per 0.144 um on M3 and one per 0.192 um on M5, so the pins need
50.8 um of the 59.8 um between the corner margins and leave three tracks in
four for routing. The north edge carries 466 pins on the same layers.

Routing layers are M1 to M6 in the partition and M1 to M7 at the top. The top's
M7 can cross the partitions, but its horizontal buses stay in the strips.

Inside the partition
--------------------

The placement follows the data flow from north to south. The ingress and the
tracker sit at the top, next to the request pins. The five merge-buffer macros
come next, in the upper half. They do not fit in one column there
(5 x 28 um = 140 um against about 105 um), so they stand in two columns at the
west and east edges with their pin edges (M4) turned towards the logic between
them. The RMW path and the encoder are in the middle. The code-line macro sits
near the south edge with the order tracker, the coalescer and the egress
registers, because the write queue, the code updates and the write-back all
meet there.

.. list-table:: Estimates to be replaced
   :header-rows: 1

   * - Figure
     - First estimate
     - Trial placement
   * - Placed cells per partition
     - 29,000 to 31,000
     - to be measured in the trial placement
   * - Standard-cell area per partition
     - about 5,000 um2
     - to be measured in the trial placement
   * - Partition outline
     - 52 x 210 um
     - to be measured in the trial placement


Port budgets
============

The top's budgets are fixed by the requirements, and the partition's are
derived from them. On the south side the top's port buffer, the clamp of
channels 4 to 7 and the wire across the south strip take 100 ps. A channel
input that arrives 500 ps after the clock at the die edge therefore arrives at
600 ps at the partition, and a partition output due at 600 ps leaves the die
at 500 ps. The north request inputs come from the top's transport register,
and the other 300 ps inputs come from top registers as well (``chN_rd_idle`` is
registered once at the top before it goes to the partition). The north outputs
feed top logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Input delay
     - Output delay
   * - ``ecc_merge``
     - ``nocK_*``
     - 450 ps
     - 450 ps
   * - ``ecc_merge``
     - ``chN_*``
     - 500 ps
     - 500 ps
   * - ``ecc_merge``
     - ``reg_*``
     - 40% of 5 ns = 2.0 ns
     - 2.0 ns
   * - ``ecc_merge``
     - all other ports
     - 500 ps
     - 500 ps
   * - ``ecc_channel``
     - ``wr_*``, ``rd_*``, ``rsp_*``
     - 600 ps
     - 600 ps
   * - ``ecc_channel``
     - ``req_valid``, ``req_addr``, ``req_data``, ``req_strb``
     - 300 ps
     -
   * - ``ecc_channel``
     - ``cfg_*``, ``flush``, ``rd_idle``, ``rst_n``
     - 300 ps
     -
   * - ``ecc_channel``
     - ``req_ready``, ``idle``, ``flush_done``, ``err_*``
     -
     - 500 ps
   * - both
     - every port in ``shift``
     - 40% of 10 ns = 4.0 ns
     - 4.0 ns

The partition registers ``cfg_code_base``, ``cfg_fold_window`` and ``flush``
before any logic, because they are static or slow and their 300 ps budget
leaves too little time for the code-half address sums and the write-back
choice. A change of these inputs therefore takes effect one cycle later.

Budgets count from the mean clock arrival at the registers. The top's ports
are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. Both levels use an
uncertainty of 30 ps for setup and 8 ps for hold, and 5% OCV.

Hold budgets of the partition
-----------------------------

The table above gives the maximum delays. The minimum delays of the top's own
ports stay at 0 ps, since the specification states no neighbour's minimum and
the limits allow no more. The partition's minimum input delays are derived
from what drives them at the top, at FF with the early derate, because that
is where hold binds:

* The top's clock structure puts each partition's flops (the clock pin's
  arrival plus the fast view's shortest insertion) 5 to 15 ps ahead of the
  mean arrival at the top's flops at FF (Hold repair, Partition clock window).
* The top's own flops spread from 11.1 ps before that mean to 34.6 ps after it
  (routed top of ``merge_whole3``).
* The fastest flop of the kit at FF (``DFFHQNx1`` in SLVT) has a clock-to-output
  delay of 22.3 ps, or 21.1 ps with the early derate.

A request or control input (``req_*``, ``cfg_*``, ``flush``, ``rd_idle``,
``rst_n``) comes from a top register, so it changes no earlier than
5 - 11.1 + 21.1 = 15.0 ps after the partition's mean arrival. It takes a
minimum input delay of 10 ps, which leaves 5 ps for the difference between
flat timing and the views. A channel input (``wr_ready``, ``rd_ready``,
``rsp_*``), ``scan_in`` and ``scan_en`` come from the top's ports, whose
minimum is 0 ps at the top's reference, so at least 5 ps after the
partition's flops, and take 5 ps. The shift mode uses the same figures.

The outputs keep a minimum output delay of 0 ps. The top's registers that take
them are clocked up to 15 + 34.6 ps after the partition's flops, so the top
pads those hold paths itself, where each instance's own offset is known,
rather than inside the partition, where they would be padded eight times for
the worst instance.

The flat hold check of the routed chip at FF and SS proves the budgets
(Verification, Flat timing), and ``make report-port-offsets`` measures the
arrivals that the top gives.


Hold repair
===========

Hold is repaired in the layout flow at both levels: after the clock tree (the
partition only), on the global routes, on the extracted wires of the first
detailed route, and at the top once more in the ECO stage. Each repair pads
only the ends that miss the hold margin below. Ends that already meet it are
left alone, because the margin is set to cover the difference to sign-off's
extraction in full, and a second allowance for coupling and variation would
pay for it twice.

Hold cells
----------

Only the kit's delay cells ``HB1xp67`` to ``HB4xp67`` in RVT may pad hold.
They give the most delay per area of any buffer in the kit, and RVT leaks
least and keeps its delay at the fast corner, where hold binds. The figures
below are from the kit's RVT Liberty at FF, at the smallest slew and load
(rising output).

.. list-table::
   :header-rows: 1

   * - Cell
     - Area (um2)
     - Delay (ps)
   * - ``BUFx2_ASAP7_75t_R``
     - 0.073
     - 12.8
   * - ``BUFx4_ASAP7_75t_R``
     - 0.102
     - 17.9
   * - ``HB1xp67_ASAP7_75t_R``
     - 0.058
     - 11.6
   * - ``HB2xp67_ASAP7_75t_R``
     - 0.073
     - 18.2
   * - ``HB3xp67_ASAP7_75t_R``
     - 0.087
     - 25.6
   * - ``HB4xp67_ASAP7_75t_R``
     - 0.102
     - 33.8

The delay cells stay on the don't-use list for every other repair, so setup
and electrical repair never choose them, and they are taken off it only for
the length of a hold repair. Their outputs are weak, and where an electrical
repair sizes one up on a long wire (the top's NoC inputs did so in a trial),
hold is repaired again after it.

At the top, hold repair leaves the wires from the isolation clamps to the
channel and scan pins alone. The isolation flops reach those pins through the
clamps on long wires, so a delay cell there would cost their setup its delay,
and the partitions' data is padded ahead of the clamps instead.
Setup repair also pads the hold misses that its own moves make, with
buffers, outside the hold repair; in a trial top it put 18 of them behind
the port buffers of channels 6 and 7, and two on ``ch7_wr_data[128]`` took
84 ps at SS from the path of ``iso_en[3]`` through its clamp. The same wires
are therefore held during setup repair too.

Release 1.0 took the kit flow's stock don't-use list, whose ``*xp*`` pattern
also bars the delay cells, so its hold repair padded with ``BUFx2`` and
``BUFx4``.

A trial of the partition with the delay cells and the former 10 ps margin
(run ``hold_cells_trial``) routed with no DRC violation and no pin-access
error in the router's reports, before any full run used them.

Hold margins
------------

The margin is the hold slack, beyond the 8 ps uncertainty, that repair aims
for. It covers the difference between the flow's extraction and sign-off's.
We measured that difference on the routed databases of release 1.0
(``release_e081a94``). Each level was timed twice with sign-off's own
constraints and libraries, once on sign-off's SPEF and once on the flow's,
and the slack of every hold endpoint under 60 ps was compared
(``scripts/hold_extraction_gap.tcl``). The session on sign-off's SPEF gave
sign-off's worst hold slack to within 0.01 ps at every level, mode and corner.

Sign-off's extraction gives about 8% less capacitance than the flow's (62.6
against 68.1 pF on the partition), while the via resistance agrees within a
few ohms a net. Lower capacitance speeds up data and clock wires alike, so the
difference is a spread around a small offset with both signs. Negative means
sign-off reads the hold slack lower:

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Endpoints
     - Mean (ps)
     - 1st percentile (ps)
     - Worst (ps)
   * - Partition, FF
     - 20,273
     - -0.7
     - -3.0
     - -5.8
   * - Partition, SS
     - 4,092
     - -1.0
     - -3.2
     - -6.6
   * - Top, FF
     - 11,943
     - -0.5
     - -3.8
     - -8.5

A margin must cover the worst difference on the kinds of endpoint that repair
leaves at the margin, rounded up to 0.5 ps. That gives 7 ps at the partition
(an input port at SS) and 9 ps at the top (a ``reg_clk`` register at FF).
Release 1.0 used 10 ps at both levels. At the top, one scan input path reads
13.9 ps worse at SS, but it keeps 28.7 ps of slack in sign-off, so repair never
comes near it.

The top's layouts of release 1.1 then read the NoC inputs 9.1 ps worse in
sign-off than in the flow (run ``int4``), and the ECO stage's last route takes
about 1 ps from them after its hold repair, so that sign-off failed by 0.02 ps
with 9 ps (run ``int7``). The top therefore keeps 11 ps. The partition keeps
7 ps, which left it 7.1 ps in sign-off at FF.

The same measurement showed a second difference at the partition's inputs,
about 7 ps at FF on ``rsp_data`` and ``rsp_tag``. The port budgets count from
the register nearest the mean clock arrival. Sign-off times each corner in a
session of its own and picks that register for the corner alone, while the
flow's sessions hold SS and FF and picked the register nearest the mean at
both. After the tree, the partition's flow now counts the budgets from the
register nearest the mean at FF, among those that are no later than the mean
at SS, so that neither corner's hold reads better than in sign-off.

Setup margin
------------

Setup is repaired 10 ps beyond the uncertainty at the partition and 25 ps at
the top. The router's extraction reads long wires with about a tenth less
capacitance than sign-off's, at the same resistance, and the top has the long
wires. With 10 ps, sign-off read a scan input of the top at -9.4 ps where the
flow's final stage read +16.2 ps on the same layout, and the flow's own timer
read -9.4 ps as soon as it was given sign-off's parasitics (run ``fix2``).
With 25 ps, sign-off read the top at +7.3 ps (run ``fix5``). The partition
keeps 10 ps, because sign-off reads it +13.9 ps.

Partition clock window
----------------------

The partition's input hold budgets assume that its flops lead the top's mean
arrival by 5 to 15 ps at FF (Port budgets, Hold budgets of the partition). In
release 1.0 the tree builder placed the partitions' clock gates like any other
sink and left them 23 ps apart, from 15.2 ps ahead to 8.1 ps behind, and no
net within reach could move five of them into the window.

The top now builds the partitions a clock branch of their own. Each
partition's clock gate, with the tree buffer behind it, stands above the
partition's clock pin, and the eight gates hang on an H-tree of
``BUFx16f_ASAP7_75t_L`` from the clock port, with a head beside the root
buffer for each half of the die. The partitions stand at an even pitch, so
every gate sees the same four stages and similar wires. The four partitions
of a half came out within 0.7 to 2.5 ps of each other, and the two halves
about 4 ps apart, before any delay (tree stage of ``release_fce778b``).

The branch is then set against the top's flops by construction, in three
steps at the tree stage:

1. The registers on port paths move to their leaf nets first (Clock leaf
   buffers), since those moves shift the mean arrival of the top's flops, from
   which the window counts.
2. Delay buffers go ahead of the top's own root buffer while either half of
   the branch is behind the window's middle (10 ps ahead). A buffer moves the
   top by about 18 ps at FF, so the last one may overshoot.
3. A vernier takes the overshoot back. Every buffer of the list moved a half
   by more than 8 ps at FF (trial ``win1``), close to the window's half
   width, so no single stage can move a half by less; differences between
   two buffers can. Each half gets a delay
   stage ahead of its head, and the master of the last buffer ahead of the
   top's tree and of each half's stage are chosen together from the LVT
   buffers ``BUFx2`` to ``BUFx16f``, so that the partition furthest from the
   middle lands nearest to it. A half may also go without its stage.

A partition still outside the window after that has its gate moved to an
earlier net within 60 um or gets delay buffers of its own, and the stage
reports how many partitions are inside the window after its last placement.
The vernier chose ``BUFx4`` ahead of the top's tree, ``BUFx12f`` ahead of
the western half and ``BUFx2`` ahead of the eastern half, and the tree stage
put the eight partitions 9.8 to 11.0 ps ahead of the top's flops at FF, all
inside the window (run ``release_752e5e9``). On the routed top they lead by
12.1 to 14.5 ps (``make report-port-offsets``), still inside it, where the
construction of ``release_fce778b`` gave 7.2 to 15.9 ps at the tree stage,
with two partitions outside, and 15.7 to 21.6 ps on the routed top.
The budgets rest on this construction, and the flat hold check of the routed
chip still proves them.

Scan chain order
----------------

Placement stitches the chains along a serpentine over bands of rows, before
the clock tree exists, so most scan hops joined flops under different leaf
buffers and were padded for the skew between them. Once the partition's tree
stands, its chains are pooled by clock and supply and walked down the tree, so
that flops under one leaf net follow each other and the walk moves to a nearby
branch next. The walk is cut again into 54 chains of 229 or 230 flops on the
same scan ports, and only the scan inputs and the ``scan_out`` buffers' inputs
are rewired. On the partition this cut the hops between different leaf nets
from 7,605 to 860, and the hops under the hold margin before repair from 1,039
to 1 (run ``int2``). The top keeps its placement order. A trial of the same
reorder at the top moved its padding onto the channel data outputs and lost
47.7 ps of setup, and it was not taken.


Power recovery
==============

Setup repair leaves many paths with more slack than sign-off needs, and
hold cells that setup repair sped up keep their faster threshold voltage.
At both levels the ECO stage therefore gives the setup slack beyond a
recovery margin back to leakage and area on the extracted route, by sizing
cells down and to slower threshold voltages, and repairs hold behind it.

The partition recovers down to its 10 ps setup margin. At 8 ps the
recovery resized about 3% more cells and took 0.4% more leakage (run
``recover_ch``), too little for the setup slack it costs.

The top recovers down to 27 ps, 2 ps above its setup margin (Setup
margin), and keeps every cell in the fan-in of its
output ports out of the recovery. Flat timing counts those ports' budgets
from the reference register at SS with its derated clock and reads them
about 45 ps tighter than the flow; recovery on them failed flat timing by
30.7 ps (run ``recover_a2``). Recovery at 12 ps resized 4,876 cells and took
the top's SLVT cells from 3,025 to 1,764 (run ``recover_a4``).

The router takes a recovery back whole when it ends under its margin. In
``release_752e5e9`` the ECO's setup repair on the budgets read again after
the leaf sizing, which runs ahead of the recovery, stopped at the 10 ps
setup margin on output-port paths that the recovery keeps, and the recovery
was taken back; the top's own leakage stayed at 0.0488 mW (0.0356 mW in
``release_fce778b``). Run ahead of the leaf sizing with the fan-out of
``pwr_sw_good`` kept as well, the recovery resized 6,303 cells, but sign-off
then read the partitions' outputs through the clamps 1.5 ps under zero
(run ``win9``). With the setup margin of 25 ps the recovery at 27 ps ended
under its margin as well and was taken back (release run of ``c50a599``).
The recovery's order and the cells it keeps are therefore open.

Clock leaf buffers
==================

The top's own flops are clocked whether the block is busy or idle, so the
top's clock tree sets most of its idle power. The tree is built from
``BUFx12`` alone, for a short insertion delay, and its last level drives
clusters of up to 24 register clock pins, about 17 fF with their wires.
There a ``BUFx12`` spends about three times the internal energy of a
``BUFx4`` for an edge that only has to stay well inside the clock slew
limit of 60 ps at TT. The routed top's ECO therefore puts a smaller buffer
in place of every tree buffer that drives registers, clock gates or
partition clock pins only: ``BUFx4`` up to 20 fF of extracted load, where
its TT slew stays under four fifths of the limit, and ``BUFx6f`` above.
Leaves of registers that drive output ports keep ``BUFx12``, since the
slower edge lengthens the launching register's clock-to-output delay
against a budget that counts from the reference register. Those registers
are matched by the layout database's names, which escape brackets: matched
by the timer's names, as up to ``release_fce778b``, only 11 leaves were
kept, and the isolation flops ``iso_en[0]`` to ``iso_en[3]`` got
``BUFx4``; now 46 are kept. The ECO then reads the port budgets again and
repairs setup on them to the setup margin before it repairs anything else,
since the new budgets count from a register that the leaves moved: in a
trial top the paths from ``iso_en[3]`` through its clamps to ``scan_out``
fell from +16.5 ps after the route to 0.0 ps without that repair. Sized in place,
the leaves leave the placement, tree and route of the rest as they were, and
move the top's flops and the partitions' clock pins together by a few ps,
so the partition clock window holds. Built into the tree instead, the
smaller buffers changed every repair after it and failed sign-off setup on
long input wires (run record "Hold recovery for release 1.1", section Clock
leaf buffers).

A port register that the final route clocks more than 30 ps early gets
delay buffers ahead of its clock pin in the ECO, but not where a buffer would
leave the register's output paths under the setup margin while the register
stands within 40 ps of the mean without it, 10 ps inside sign-off's 50 ps.

Targets
=======

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Target
     - Limit
     - Checked by
   * - Setup
     - no negative slack at SS, 0.63 V, 100 C with 5% OCV and 30 ps
       uncertainty, in every mode
     - sign-off timing at both levels, and flat timing
   * - Hold
     - no negative slack at SS and FF with 8 ps uncertainty
     - sign-off timing
   * - Port budgets
     - NoC 450 ps, channel 500 ps, register port 40% of its period
     - sign-off timing
   * - SLVT cells
     - at most 32% of cells
     - own script
   * - Static IR
     - at most 3% on VDD_AO, VDD_SW and VSS at 1.25 x peak load (0.4% and
       2.0% at peak by level)
     - ``signoff`` ir at both levels and own scaling
   * - Idle power
     - standard cells with clocks running and no traffic at most 15% of full
       load
     - own script on ``merge_tb +test=workload``
   * - Utilization
     - 54% in partitions
     - own floorplan check
   * - Channels
     - at most 12 um wide
     - own floorplan check
   * - Full-write latency
     - at most 11 cycles
     - ``merge_tb +test=latency``
   * - Partial-write throughput
     - ``TRACKER_ENTRIES`` / 100, 0.64 at 64 entries
     - ``channel_tb +test=workload``, ``merge_tb +test=throughput``
   * - Scan chains
     - at most 250 flops, one instance, supply and clock each
     - own scan check and shift simulation

The requirement also sets the address match and hit select in one cycle,
which the P1 stage does by construction.


Protocol models
===============

.. include:: protocol_models.rst
