=================
Integration notes
=================

``ecc_merge`` sits between the NoC and the eight LPDDR5X channel controllers
and keeps their inline ECC codes current. It is a hard block of about
500 x 250 um in ASAP7, with the NoC ports on its north edge, the channel ports
on its south edge in channel order from west to east, and the register port,
the core reset and the PMIC signals on its west edge. Channels 4 to 7 sit on
their own supply, VDD_SW, which the PMIC switches. The ports, the registers
and every ordering rule are given in the interface specification. These notes
list what the chip must provide.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Input
     - To provide
   * - ``clk``
     - 1.0 GHz core clock, also used by the channel controllers' ports. It
       enters at the middle of the north edge.
   * - ``reg_clk``
     - 200 MHz register port clock, with no required relation to ``clk``
   * - ``rst_n``
     - Core reset, active low, asserted asynchronously. It must stay low for
       at least three cycles of a running ``clk``.
   * - ``reg_rst_n``
     - Register port reset, active low, asserted asynchronously. It must stay
       low for at least three cycles of a running ``reg_clk``.

The two resets may be applied in any order and alone. The channel controllers
must not be reset with the block's core, because the block waits for their
``chN_rd_idle`` after its own reset and drops the old responses.

Each port has its input and output budget from the specification (section Port
budgets). The block's ports are characterized with a ``BUFx4_ASAP7_75t_R``
driver and a 10 fF load.

After a core reset, boot software must write ``CODE_BASE`` before the first
NoC write, and should then set ``FOLD_WINDOW`` and ``IRQ_ENABLE``. When a whole
channel is written, its code region takes 2^23 granules (256 MiB) from
``CODE_BASE``, and data must stay out of it. Channels 4 to 7 wake on their own
after a core reset, and software must wait until ``POWER_STATUS`` reads running
before it writes to the upper 8 GiB.

DRAM holds a granule's new data before its new code. The code is written when
the block writes back its code line, which happens after the fold window, on a
flush, or when the line is needed. Whatever reads and checks this memory must
allow for that.


PMIC handshake
==============

The block tells the PMIC through ``pwr_sw_idle`` that VDD_SW may be switched
off, and the PMIC reports through ``pwr_sw_good`` that VDD_SW is up. A typical
park goes as follows:

1. Software empties the upper 8 GiB and writes 1 to ``POWER_CTRL``.
2. The block drains and flushes channels 4 to 7, closes their clamps, resets
   them and raises ``pwr_sw_idle``.
3. The PMIC lowers ``pwr_sw_good`` and then removes VDD_SW.

A wake starts when software writes 0 to ``POWER_CTRL`` or after a core reset.
The block lowers ``pwr_sw_idle``, waits 1024 core cycles, and waits for
``pwr_sw_good`` before it restarts the partitions. The PMIC must meet the
obligations listed in the interface specification. In short, it removes
VDD_SW only while ``pwr_sw_idle`` is high, it lowers ``pwr_sw_good`` first,
it cancels a switch-off when ``pwr_sw_idle`` falls, and it answers within
1 us. ``pwr_sw_good`` needs no synchronization outside the block.


Channel controllers
===================

Each controller must return read responses in the order in which it accepted
the reads, keep a read behind any earlier write to the same address, apply the
write strobes, and drive ``chN_rd_idle`` high only while it holds no read and
no response of that channel. The block bounds nothing else, and the full list
is in the interface specification.

Code lines are ordinary granules in each channel's code region. They are
written as strobed 32-byte halves and read back as whole halves, so the
controller needs no special command for them. The block's throughput figures
assume a read round trip of 100 cycles. A longer round trip lowers the
partial-write rate in proportion.

The controllers of channels 4 to 7 may be powered down while those channels are
parked, because the block ignores their inputs then. They must drive valid
levels whenever ``pwr_sw_good`` is high.


Scan and test mode
==================

The block uses full scan with muxed-D flops whose chains invert at every stage.
It has ``SCAN_CHAINS_TOTAL`` chains, and each stays within one partition
instance or the top, on one supply and one clock, with at most 250 flops.
Partition N's chains are on ``scan_in[N*C +: C]`` and ``scan_out[N*C +: C]``
(C = ``CHANNEL_SCAN_CHAINS``), so results can be read per instance. The top's
own chains take the last ``TOP_SCAN_CHAINS`` bits. The chain counts are fixed
after trial synthesis.

Shift runs at up to 100 MHz on every clock with ``scan_en`` high. ``test_mode``
must be high and steady through shift and capture, and VDD_SW must be up. In
functional operation both are tied or driven low.


Supplies and bumps
==================

.. list-table::
   :header-rows: 1

   * - Supply
     - Feeds
   * - VDD_AO
     - The top's logic, the clamps and partitions 0 to 3
   * - VDD_SW
     - Partitions 4 to 7, switched by the PMIC
   * - VSS
     - Everything

The block has no switch cell of its own. Bumps sit on a 50 um grid, 72 sites
over the die. VSS takes half of them everywhere, VDD_SW the rest over partitions
4 to 7, and VDD_AO the rest. The grid is fed through M8 and M9
only, and nothing else may connect to it. The block's static IR budget is 2.4%
at peak load from the bumps down (2.0% for the top's grid and 0.4% inside a
partition), so any drop in the package and board comes on top of it.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/``, one
folder for ``ecc_channel`` and one for ``ecc_merge``. Every view is taken from
the final folders of the routed run (``build/ecc_channel/final`` and
``build/ecc_merge/final``), and no layout stage is run again. The views of a
corner or a mode are written in sessions of their own, four at a time with two
threads each, and the whole target takes under a minute. It fails when a final
folder is incomplete, when a view is missing or empty or does not read as its
format, and when a final folder changes during the run.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is ``ecc_channel`` or ``ecc_merge``)
     - Contents
   * - ``LEVEL.gds``
     - Layout of the level. The top's GDS holds the partition's layout in each
       of its eight instances. The register files are empty cells, since the
       kit has no layout for them.
   * - ``LEVEL.lef``
     - Abstract with every signal pin, the supply pins on their layers
       (``VDD`` and ``VSS`` on M6 for the partition, ``VDD_AO``, ``VDD_SW`` and
       ``VSS`` on the M9 bump pads for the top) and obstructions over every
       metal layer that the level uses (M1 to M6, and M1 to M9).
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - Timing view of the routed level with propagated clocks and extracted
       wires, one cell a file
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - Routed netlist, without and with supply pins. In ``ecc_merge.pg.v``
       partitions 4 to 7 connect their ``VDD`` to ``VDD_SW``.
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Extracted wires of the level alone
   * - ``LEVEL.MODE.sdc``
     - Constraints of each mode (``func`` and ``shift`` for the partition,
       ``func``, ``func_sw_off`` and ``shift`` for the top)
   * - ``LEVEL.scan_chains.txt``
     - Scan chain table, described below
   * - ``LEVEL.odb``, ``LEVEL.def``
     - Routed database in the router's own format, and as DEF for other tools
   * - ``ecc_merge.upf``
     - Power domains ``PD_AO`` and ``PD_SW``, their supplies and states, and
       the isolation and level-shift strategies of channels 4 to 7
   * - ``manifest.txt``
     - Size, SHA-256 and origin of every file above, the commit that wrote
       them (marked dirty if the tree had changes) and the input stamp of each
       level's final stage

The Liberty corners are those of the kit's cell libraries:

====== ======= ============
Corner Supply  Temperature
====== ======= ============
SS     0.63 V  100 C
TT     0.70 V  25 C
FF     0.77 V  0 C
====== ======= ============

Each timing view is written with one corner loaded, because with several
loaded the fast view takes the slow corner's delays. The views use the
functional constraints without port driving cells, whose delay on ``clk``
would otherwise go into every arc. The top's view sees each partition through
the partition's view of the same corner. The register files have a typical view
only, which serves all three corners. Note that the views leave out the
exceptions that name ``-to`` or ``-through``. The top's port paths that cross
between ``clk`` and ``reg_clk``, which the constraints bound to one core
period, may therefore come out tighter in its views than they are.

The kit's extraction rules hold a single corner, so the three SPEF files of a
level carry the same extraction (their checksums are equal). The corners
differ in the cell libraries only.

The constraint files are the effective constraints as the router's timer holds
them at SS after the clock tree, with propagated clocks. Each port budget
counts from the clock pin of one routed register near the mean arrival
(``-reference_pin``), so the files need none of the flow's procedures. The
port driving cells (``BUFx4_ASAP7_75t_R``) and loads (10 fF) are included.

Scan chain table
----------------

The table is traced in the routed database from each ``scan_out`` port back to
its ``scan_in``, through buffers, inverters and the isolation clamps, and in
the top through the partition instances. A chain's header line gives its scan
port, the instance that holds it (the level's own name for its own flops), the
supply and clock of its flops, its length and the inversions between
``scan_in`` and the first flop. One line per flop follows, in shift order:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - Position
     - 0 for the flop next to ``scan_in``
   * - Flop
     - Instance name, under its partition instance in the top's table
   * - Cell
     - Scan flop cell. ``SDFHx1_ASAP7_75t_R`` and its kin have only ``QN``,
       so every stage inverts.
   * - Inversions
     - Inversions from this flop's state to the next flop's scan input (or to
       ``scan_out``), its own ``QN`` included
   * - Polarity
     - 1 if this flop's state appears inverted at ``scan_out``

Unload cycle k is the bit at ``scan_out`` after k shift clocks (0 is the bit
before the first one). In a chain of n flops it comes from the flop at position
n - 1 - k, whose captured state is the bit XOR its polarity. For example,
chain 323 is held by ``u_channel_5`` on ``VDD_SW`` and has 230 flops, so a
failing bit at unload cycle 115 belongs to position 114,
``u_channel_5/u_ingress.g_skid[0].data[146]$_DFF_P_``, whose polarity is 0.
A bit shifted in reaches the flop at position i inverted by the chain's input
inversions plus the inversions of positions 0 to i - 1.

``make check-scan-shift-top`` reads its chains from the top's table, traces
every chain in the routed netlists, and fails unless each gives the table's
flops, order and inversions before it shifts them.
