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

``make handoff`` builds every view from a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - The merged layout of the top with its partitions and macros
   * - LEF
     - The block's abstract with pins, bump pads and blockages
   * - Liberty
     - One file per corner: SS 0.63 V 100 C, TT 0.7 V 25 C and FF 0.77 V 0 C.
       SRAM timing and power inside are estimates, because the macros have a
       typical view only.
   * - Netlist
     - Verilog of the top and the partition with scan inserted
   * - SPEF
     - Parasitics of the top and the partition per corner
   * - SDC
     - One file per mode: ``func``, ``func_sw_off`` and ``shift``
   * - UPF
     - Power domains ``PD_AO`` and ``PD_SW`` with their supplies and the
       isolation of channels 4 to 7
   * - Databases
     - The routed databases of ``ecc_channel`` and ``ecc_merge``
