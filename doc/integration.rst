=================
Integration notes
=================

``ecc_merge`` sits between the NoC and the eight LPDDR5X channel controllers
and keeps their inline ECC codes current. It is a hard block in ASAP7 at
1.0 GHz, with the NoC ports on its north edge, the channel ports on its south
edge and the register port, the resets and the PMIC signals on its west edge.
Inside it, the channel partition ``ecc_channel`` is placed eight times in a row
(``u_channel_0`` to ``u_channel_7``, in channel order from west to east).
Channels 4 to 7 sit on their own supply, VDD_SW, which the PMIC switches off
while software has them parked.

The ports, the registers and every ordering rule are given in the interface
specification, and the park and wake steps in the specification (section Power
intent). These notes add what the chip must provide around the block. The
layout figures come from the release run of commit c50a599 (release 1.2), called
``release_c50a599`` below, which built the final layouts of both levels, ran
sign-off on them and wrote the hand-off views. Both levels pass sign-off in
that run, the partition on 28 checks and the top on 29. Every figure names its
run. The partition's layout in that run is byte for byte that of
``release_752e5e9``, the release run of release 1.1. The top was laid out again
from mended RTL on the same floorplan, bumps and supply pins, which moved some
of its signal pins and changed its own scan chains. The earlier release runs of
1.1, ``release_d1bb329``, ``release_8ee64cb``, ``release_fce778b`` and
``release_752e5e9``, build the same partition layout and the same top
placement, and differ from each other only in the top's clock tree and later
stages, which move no pin, bump, supply shape or scan stage. The figures of
those that were read from them and have not changed still name them.
The release run of release 1.0, ``release_e081a94``, is named where a result
has changed since.


Outline
=======

.. list-table:: Outline (floorplan of ``release_d1bb329``)
   :header-rows: 1

   * - Item
     - Size or place
   * - Die
     - 574.128 x 287.010 um (164,780 um2), origin at the south-west corner
   * - Core
     - 0.216 um in from the west and east edges, 0.270 um from the north and
       south edges
   * - Partition ``u_channel_N``
     - 61.776 x 241.650 um, lower left corner at x = 5.184 + 71.712 N um,
       y = 10.260 um
   * - Channels between partitions
     - 9.936 um
   * - South strip
     - 10.26 um high, with the channel port buffers and the clamps of
       channels 4 to 7
   * - North strip
     - 35.10 um high, with the NoC input registers, the distributor, the
       transport registers, the counters, the sequencer and the register port

The top routes its signals on M2 to M7, and its supply grid uses every layer up
to M9. After each global placement, every top cell is moved into the strip,
north or south, where more of its nets lie. A net whose pins lie more than
200 um apart in y must cross over the partitions on M7, and such nets are routed
0.16 um wide on that layer to lower their resistance (43 nets after repair in
``release_c50a599``). No tracks are reserved over the block for the chip's own
wires.


Pins
====

Every signal pin touches the die edge. North and south pins are on M3
(0.018 x 0.037 um) and M5 (0.024 x 0.084 um), west pins on M4
(0.084 x 0.024 um) and M6 (0.069 x 0.032 um), and the east edge has none. The
positions below are those of the routed DEF of ``release_c50a599``. Only
``clk`` is fixed by the floorplan, and the pin placer may move the others
along their edges in a later layout, as it did between ``release_e081a94``
and ``release_d1bb329`` and again between ``release_752e5e9`` and this run.

.. list-table:: Pins by edge (routed DEF of ``release_c50a599``, in um)
   :header-rows: 1
   :widths: 10 42 10 38

   * - Edge
     - Ports
     - Pins
     - Position
   * - North
     - ``noc0_*`` and ``noc1_*``, interleaved
     - 676
     - x 220.545 to 333.945
   * - North
     - ``clk``
     - 1
     - x 287.052 (middle of the edge)
   * - North
     - ``scan_en``, ``test_mode``
     - 2
     - x 292.113 and 353.313
   * - North
     - ``scan_in`` and ``scan_out`` [54 N to 54 N + 53] of partition N
     - 108 each
     - above partition N
   * - North
     - ``scan_in[432]`` to ``scan_in[443]``
     - 12
     - x 572.556 to 573.057 (east end)
   * - North
     - ``scan_in[444]`` to ``scan_in[457]``
     - 14
     - x 1.017 to 1.548 (west end)
   * - North
     - ``scan_out[432]`` to ``scan_out[457]``
     - 26
     - x 253.809 to 258.633
   * - South
     - ``ch0_*``
     - 617
     - x 7.785 to 64.377
   * - South
     - ``ch1_*``
     - 617
     - x 79.497 to 136.089
   * - South
     - ``ch2_*``
     - 617
     - x 151.209 to 207.801
   * - South
     - ``ch3_*``
     - 617
     - x 222.921 to 279.513
   * - South
     - ``ch4_*``
     - 617
     - x 294.849 to 351.153
   * - South
     - ``ch5_*``
     - 617
     - x 366.417 to 423.009
   * - South
     - ``ch6_*``
     - 617
     - x 437.985 to 494.721
   * - South
     - ``ch7_*``
     - 617
     - x 507.177 to 566.289
   * - West
     - ``pwr_sw_idle``, ``pwr_sw_good``, ``rst_n``, ``irq``
     - 4
     - y 262.416, 262.800, 263.820 and 268.688
   * - West
     - ``reg_clk``, ``reg_rst_n``
     - 2
     - y 269.388 and 269.580
   * - West
     - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``,
       ``reg_wdata``, ``reg_rdata``, ``reg_error``
     - 76
     - y 251.916 to 285.968

The block has 6,613 signal pins, 1,595 on the north edge, 4,936 on the south
edge and 82 on the west edge. Each channel's pins lie under its own partition,
and each partition's scan pins above it, so a chain's result can be read per
instance.


Supplies and bumps
==================

.. list-table:: Supplies
   :header-rows: 1

   * - Supply
     - Domain
     - Feeds
   * - VDD_AO
     - ``PD_AO``
     - The top's logic, the clamps, the sequencer and ``u_channel_0`` to
       ``u_channel_3``
   * - VDD_SW
     - ``PD_SW``
     - ``u_channel_4`` to ``u_channel_7``, switched by the PMIC
   * - VSS
     - both
     - Everything

Both supplies run at the same voltage, 0.70 V nominal. The timing views are
characterized at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C (partition
views read by ``release_c50a599``). The block has no switch cell and no level
shifter, so VDD_SW must be at the level of VDD_AO whenever it is on, and it must
never be on while VDD_AO is off.

The bumps sit on a grid of 12 by 6 sites at a 50 um pitch, centred on the die,
at x = 12.064 + 50 i and y = 18.505 + 50 j um. VSS takes every second site, so
each supply bump has ground bumps on all four sides. The other sites over the
rectangle of partitions 4 to 7 (x 292.032 to 568.944, y 10.260 to 251.910 um)
are VDD_SW, and the rest are VDD_AO. That gives 36 VSS, 21 VDD_AO and 15 VDD_SW
bumps (bump table of ``release_d1bb329``).

.. list-table:: Bump map, north at the top (G = VSS, A = VDD_AO, S = VDD_SW)
   :header-rows: 1

   * - y, x (um)
     - 12
     - 62
     - 112
     - 162
     - 212
     - 262
     - 312
     - 362
     - 412
     - 462
     - 512
     - 562
   * - 268.505
     - A
     - G
     - A
     - G
     - A
     - G
     - A
     - G
     - A
     - G
     - A
     - G
   * - 218.505
     - G
     - A
     - G
     - A
     - G
     - A
     - G
     - S
     - G
     - S
     - G
     - S
   * - 168.505
     - A
     - G
     - A
     - G
     - A
     - G
     - S
     - G
     - S
     - G
     - S
     - G
   * - 118.505
     - G
     - A
     - G
     - A
     - G
     - A
     - G
     - S
     - G
     - S
     - G
     - S
   * - 68.505
     - A
     - G
     - A
     - G
     - A
     - G
     - S
     - G
     - S
     - G
     - S
     - G
   * - 18.505
     - G
     - A
     - G
     - A
     - G
     - A
     - G
     - S
     - G
     - S
     - G
     - S

A bump's pad is taken as a square of 25 um on the M9 straps under it, and the
block's supply pins are the parts of those straps inside the square: 63 shapes
of VDD_AO, 42 of VDD_SW and 108 of VSS on M9 (routed DEF of
``release_d1bb329``). Of these 213 shapes, 178 are whole 2.0 x 25.0 um pieces,
and the other 35 are cut narrower by the edge of the square or shorter by the
end of the strap. The grid is fed at the bumps and nowhere else.

M8 and M9 carry straps of VDD_AO, VSS and VDD_SW side by side over the whole
block, 2.0 um wide and 1.0 um apart in groups of three at a pitch of 9.0 um,
with M9 vertical. M7 carries the same three nets in straps of 0.544 um at a
group pitch of 10.8 um, and each partition joins its M6 pins to the M7 straps of
its own net. The strips have M1 and M2 rails and M5 and M6 straps of VDD_AO and
VSS. Note that the top's cells in the strips over the switched region stay on
VDD_AO.

.. list-table:: Static IR drop at peak load, with ideal supplies at the bumps
   :header-rows: 1

   * - Net
     - Top, bumps to partition pins (``release_c50a599``)
     - Inside a partition (``release_c50a599``)
     - Both at 1.25 x peak load
   * - VDD_AO
     - 1.66% (11.6 mV)
     - 0.317% (2.22 mV)
     - 2.47%
   * - VDD_SW
     - 1.93% (13.5 mV)
     - 0.317% (2.22 mV)
     - 2.81%
   * - VSS
     - 1.85% (12.9 mV)
     - 0.296% (2.07 mV)
     - 2.68%

The requirement is at most 3% at 1.25 times peak load, from the bumps down.
The last column is 1.25 times the sum of the other two, from the target check
(``make check-targets``) of ``release_c50a599``. Any drop in the package and the
board comes on top of these figures.

.. list-table:: Power at TT (estimates, see Limits of the figures)
   :header-rows: 1

   * - Case
     - Power
     - Source
   * - Peak load, whole block
     - 515.5 mW
     - ``release_c50a599``, workload run of the top bench
   * - One partition at peak load
     - 62.1 mW, of which 45.2 mW in its register files
     - ``release_c50a599``
   * - VDD_SW at peak load
     - 248.5 mW
     - four partitions of ``release_c50a599``
   * - VDD_AO at peak load
     - 266.9 mW
     - ``release_c50a599`` less the VDD_SW share
   * - Idle with both clocks running, standard cells only
     - 9.47 mW (9.71% of their 97.55 mW at full load)
     - ``make check-idle-power`` on the layouts of ``release_c50a599``

The top's sign-off counts each partition with the 62.14 mW of the partition's
own sign-off, so the whole block is the top's 18.4 mW plus eight times that.
Power with channels 4 to 7 parked has not been measured.


Clocks
======

``clk`` (1.0 GHz) clocks the top's registers and, through one branch clock gate
each, the eight partitions. The channel controllers' ports run on ``clk`` as
well. ``reg_clk`` (200 MHz at most) clocks the register port's front end and
has no required relation to ``clk``. Both are characterized as driven by
``BUFx4_ASAP7_75t_R``.

The insertion delay of each clock is its mean arrival over the top's own
registers (5,773 of them). The partitions count as macros in that mean. The
partitions' ``clk`` pins hang on a branch of their own, an H-tree of
``BUFx16f_ASAP7_75t_L`` from the clock port with each partition's branch clock
gate above its pin, so that the partitions' own trees (298.3 ps at SS and
138.0 ps at FF in their views) bring their flops just ahead of the top's. A
vernier of delay buffers sets the branch to the middle of the window of 5 to
15 ps ahead of the top's flops at FF that the partitions' hold budgets assume:
one ``BUFx4_ASAP7_75t_L`` ahead of the top's own root buffer,
``BUFx6f_ASAP7_75t_L`` ahead of the head of the branch's western half and
``BUFx4f_ASAP7_75t_L`` ahead of that of its eastern half (``release_c50a599``).
At the clock tree stage of ``release_c50a599`` the pins arrived at 258.0 to
260.4 ps at SS and 144.1 to 145.1 ps at FF, against the top's mean of 527.2 ps
and 292.8 ps at that stage. The partitions' flops were then 29.1 to 31.5 ps
behind the top's mean at SS and 9.7 to 10.7 ps ahead of it at FF, where hold is
checked, all eight inside the window (partition clock report of the clock tree
stage). On the extracted route of ``release_752e5e9`` they led by 12.1 to
14.5 ps at FF (``make report-port-offsets``), after the ECO had sized the
tree's leaves (see below). That lead was not measured in ``release_c50a599``.
The routed layout moves the top's mean, and the figures below are those of
sign-off.

The tree balances the port registers on placement estimates, and the extracted
route can clock some of them earlier. The final ECO stage therefore measures
them again on the extracted route, puts delay buffers ahead of the clock pin of
every port register clocked more than 30 ps before the mean until it is inside
that window, and repairs hold behind them. In ``release_c50a599`` it found the
four isolation flops, ``u_power_sequencer.iso_en[0]`` to ``[3]``, clocked 46.8
to 54.6 ps early. They took six delay buffers, two each on ``iso_en[0]`` and
``[1]`` and one each on ``[2]`` and ``[3]``, and none was early after the round
(log of the ECO stage). Before that, the ECO sizes the tree's leaves to their
load: 366 take ``BUFx4_ASAP7_75t_L`` (up to 20 fF), 6 take
``BUFx6f_ASAP7_75t_L``, and the 49 leaves of registers that drive output
ports, and the tree above the leaves, keep ``BUFx12_ASAP7_75t_L``.

.. list-table:: Clock insertion delay (sign-off ``release_c50a599``)
   :header-rows: 1

   * - Clock
     - Pin
     - Mean arrival SS
     - TT
     - FF
     - Port registers' spread from the mean, SS / TT / FF
   * - ``clk``
     - north, x 287.052 um, M5
     - 472.0 ps
     - 355.3 ps
     - 289.5 ps
     - 19.2 / 16.3 / 16.7 ps over 1,642 registers
   * - ``reg_clk``
     - west, y 269.388 um, M4
     - 297.3 ps
     - 226.3 ps
     - 186.1 ps
     - 20.1 / 13.2 / 9.1 ps over 70 registers

The SoC must balance each clock at its pin. In the SoC's tree the pin is one
sink with the insertion delay above, so the edge reaches the block's registers
at the same time as it reaches the SoC's registers that drive and capture the
block's ports. For example, at SS the SoC delivers the ``clk`` edge to the pin
472.0 ps before it reaches those registers. Sign-off allows the port registers
of ``clk`` 50 ps from the mean (250 ps for ``reg_clk``), and the worst clock-pin slew in the top is 47.8 ps at TT,
at ``gen_port[0].u_response.error_mask[9]``, against 60 ps allowed
(``release_c50a599``; 29.2 ps in ``release_8ee64cb``, before the leaves were
sized). The port register furthest from the mean at SS is
``gen_channel[0].u_transport.data[147]``, 19.2 ps early.


Port budgets
============

The budgets count from the register nearest the mean clock arrival over the
top's own registers, where the partitions are macros and do not count. The
constraints pick that register at each corner after the clock tree is built,
and an input delay of 450 ps means that the input reaches the pin 450 ps after
the clock edge reaches that register. The SoC's own registers at these ports
must therefore be balanced to that arrival, as given under Clocks. Any
difference between the two arrivals comes out of one side's budget. Sign-off
times each corner in a session of its own, so each corner picks its own
reference register, although the same one may win at more than one corner.

.. list-table:: Reference registers (constraints as sign-off read them in ``release_c50a599``)
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``reg_clk``
   * - SS
     - ``gen_channel[0].u_transport.data[56]``
     - ``u_reg_port.reg_rdata[27]``
   * - TT
     - ``gen_channel[0].u_transport.data[57]``
     - ``u_reg_port.reg_rdata[27]``
   * - FF
     - ``gen_channel[0].u_transport.data[202]``
     - ``u_reg_port.reg_rdata[27]``

Each is the register whose clock arrives nearest the mean arrival of its clock
in the table under Clocks. In sign-off the ``clk`` references arrive at 472.0,
355.3 and 289.5 ps and the ``reg_clk`` one at 300.0, 227.6 and 186.6 ps. In
``release_d1bb329`` the ``clk`` references were
``gen_port[1].u_ingress.skid_data[49]``, ``gen_channel[4].u_transport.addr[10]``
and ``gen_channel[7].u_transport.strb[7]``, and the ``reg_clk`` ones
``u_reg_port.reg_rdata[22]``, ``[21]`` and ``[31]``, at 378.5, 284.6 and
232.0 ps. The
reference moves with any change of the layout, and the SoC should balance to
the mean arrival rather than to one register.

.. list-table:: Port budgets in the functional modes
   :header-rows: 1
   :widths: 40 12 24 24

   * - Ports
     - Clock
     - SoC's share, inputs
     - SoC's share, outputs
   * - ``nocK_*``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``chN_*``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``, ``reg_error``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
   * - ``pwr_sw_idle``, ``irq``
     - ``clk``
     -
     - 500 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[456]``,
       ``scan_out[0]`` to ``scan_out[456]``
     - ``clk``
     - 500 ps
     - 500 ps
   * - ``scan_in[457]``, ``scan_out[457]``
     - ``reg_clk``
     - 500 ps
     - 500 ps
   * - ``rst_n``, ``pwr_sw_good``
     - none
     - asynchronous
     -
   * - ``reg_rst_n``
     - none
     - asynchronous
     -

An input must reach the pin within the SoC's share after the edge reaches the
reference register. For an output the block takes the rest of the period less 30
ps of setup uncertainty, so a ``chN_*`` output is valid at the pin 470 ps after
the edge, and the SoC has 500 ps from the pin to its register. Every minimum
delay is 0 ps, so the SoC must not change an input before the edge reaches the
reference register, and the block holds every output until 8 ps after it.
Outputs are characterized with a 10 fF load and inputs with a
``BUFx4_ASAP7_75t_R`` driver. In ``release_c50a599`` the worst output has a
setup slack of +85.6 ps at SS (``u_power_sequencer.idle_request`` to
``pwr_sw_idle``) and a hold slack of +53.6 ps at FF (``noc0_rsp_id[1]``). Over
the whole top the worst setup slack is +7.3 ps at SS, from
``u_channel_4/req_ready`` into ``gen_port[1].u_ingress.skid_data[124]``. The
worst hold slack is +9.7 ps at FF, from ``gen_port[1].u_ingress.skid_addr[33]``
into the scan input of ``gen_channel[4].u_transport.data[172]``.

The three asynchronous inputs each feed two-flop synchronizers, and ``rst_n``
also sets the isolation state. Inside the block each is bounded to 1.0 ns from
the pin, without a hold check, so the SoC may drive them from any clock or none.
They must be free of glitches, because a short pulse on ``rst_n`` or
``reg_rst_n`` can reset part of the logic.

In shift mode every port has 4.0 ns of the 10 ns period on its own clock
(``reg_clk`` for the register port and chain 457, ``clk`` for the rest).

Note that the SoC must not derive the reference again in a flat session, with
the partitions' netlists in place of their views. The same constraints would
then pick the reference among the partitions' registers too, whose clocks
arrive at other times than the top's. On the layouts of
``merge_route_final`` those were clocked 20 to 34 ps earlier, and the port
paths from the isolation flops through the clamps failed by up to 32.1 ps at SS
on 218 endpoints (run record "Own four-state and scan shift checks", section
Flat timing of the routed top). A flat session must therefore take the
reference over the top's own registers, or name one of the reference registers
above. The flat timing check of ``release_c50a599`` takes it over the top's
registers in one session a corner, as sign-off does, and passes with a setup
slack of +10.3 ps at SS, inside the partitions (``u_order.straight_count[4]``
of each), and a hold slack of +8.3 ps at FF in the functional mode and with
channels 4 to 7 off. At FF the top's own paths have +10.2 ps, the paths inside
the partitions +8.3 ps and those through the partitions' pins +13.2 ps. In the
functional mode the flat check's worst setup path of the top is an input, from
``noc1_data[24]`` into ``gen_port[1].u_ingress.out_data[24]``, at +43.3 ps.
Its worst path through the partitions' pins runs from ``ch3_wr_ready`` into
``u_channel_3`` at +22.0 ps, where sign-off reads +7.3 ps on the path from
``u_channel_4/req_ready`` given above. In ``release_6a0cedf``, with a
``BUFx4`` leaf ahead of the sequencer's ``idle_request``, its path to
``pwr_sw_idle`` failed the flat check by 11.3 ps. The flat check times the top
on the flow's own extraction. That gave about 8% more wire capacitance than
sign-off's on release 1.0 (run record "Hold recovery for release 1.1"), but it
reads the long wires of the mended top about a tenth light (run record "Park
and register-port mends", section Extraction), and that explains part of the
difference. The rest is not traced, as in release 1.0, and the SoC should plan
with the lower figure.


Register port crossing
======================

The register port takes the four-phase handshake of the interface specification
(section Handshakes) on ``reg_clk``. Its request crosses into ``clk`` as a level
through a two-flop synchronizer, the core carries out the access, and its
acknowledge returns through another synchronizer. Address, write data, read data
and error are held stable by the handshake and cross as plain registers that are
loaded on the synchronized level. Each of these paths is bounded to 1.0 ns
without a hold check, and sign-off lists all 91 crossings (``release_c50a599``).

A third synchronizer brings the core's reset state into ``reg_clk``. It is fed
by the raw ``rst_n`` together with the core's synchronized reset, so an access
that starts during a core reset ends with ``reg_error`` = 1 even while ``clk``
is stopped (interface specification, section Resets). An access already
launched when the reset starts is answered with an error by the port itself
only from the third ``reg_clk`` cycle after the launch. Before that, the reset
that the synchronizer shows may have ended before the request reached the core,
so the port waits for the core's answer. The core refuses a request that is
already high when it leaves reset, with ``reg_error`` = 1 and no effect, so an
access answered with an error never takes effect after the reset. With ``clk``
stopped and ``rst_n`` high, however, an access waits until ``clk`` runs again, so the SoC
must keep ``clk`` running, or hold ``rst_n`` low, whenever software may use the
port. The bound of 8 ``reg_clk`` cycles per access assumes ``clk`` at its rated
1.0 GHz, and a slower ``clk`` lengthens the core's share.


Resets and power sequences
==========================

The two resets are asynchronous, active low and synchronized inside. Each must
stay low for at least four cycles of its running clock, and they may be applied
in any order and alone. Their effects at the ports, and what a core reset
loses, are given in the interface specification (section Resets). The channel
controllers must keep running through a core reset of the block, because the
block waits for their ``chN_rd_idle`` after its reset and drops the old
responses.

Power-up
--------

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Step
     - SoC and PMIC
     - Block
   * - 1
     - Raise VDD_AO with ``rst_n``, ``reg_rst_n`` and ``pwr_sw_good`` low and
       ``test_mode`` and ``scan_en`` at 0.
     - With the raw ``rst_n`` and ``pwr_sw_good`` both low, the isolation flops
       are set without a clock, so the channel ports of channels 4 to 7 are 0.
       Every other output is undefined.
   * - 2
     - Start ``clk`` and ``reg_clk`` and keep both resets low for at least four
       cycles of each.
     - The outputs take their reset values, and ``pwr_sw_idle`` is 0.
   * - 3
     - Release the resets.
     - The sequencer starts the wake with ``pwr_sw_idle`` low.
       ``POWER_STATUS`` reads 4 (waking).
   * - 4
     - The PMIC brings VDD_SW up and raises ``pwr_sw_good`` once it is within
       its limits.
     - After 1,024 ``clk`` cycles and ``pwr_sw_good``, the sequencer resets
       partitions 4 to 7 for 16 clocked cycles, releases them, and opens the
       clamps 4 cycles later. ``POWER_STATUS`` reads 0 (running).
   * - 5
     - Boot software writes ``CODE_BASE`` before the first NoC write, and then
       ``FOLD_WINDOW`` and ``IRQ_ENABLE`` as needed.
     - Writes to channels 0 to 3 are served from step 3, and writes to
       channels 4 to 7 once the wake has finished.

Until the reset has been clocked in, ``pwr_sw_idle`` may read high. A PMIC that
meets its obligations (interface specification, section Obligations of the
PMIC) switches VDD_SW back on once it falls in step 2. When a whole channel is
written, its code region takes 2^23 granules (256 MiB) from ``CODE_BASE``, and
data must stay out of it. Software must read ``POWER_STATUS`` as running before
it writes to the upper 8 GiB.

Core reset and register reset
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - What the SoC does
     - What follows
   * - ``rst_n`` with VDD_SW up
     - Holds ``rst_n`` low for at least four ``clk`` cycles with ``clk``
       running.
     - The clamps of channels 4 to 7 close together at one ``clk`` edge, and
       channels 4 to 7 then wake as in steps 3 and 4 above, about 1,050 cycles
       after the reset ends. The PMIC sees ``pwr_sw_idle`` stay low.
   * - ``rst_n`` while parked
     - The same
     - ``pwr_sw_idle`` falls, so the PMIC switches VDD_SW on, and the wake
       follows. A core reset always wakes channels 4 to 7, and software must
       park them again if they are to stay off.
   * - ``reg_rst_n``
     - Holds ``reg_rst_n`` low for at least four ``reg_clk`` cycles.
     - Only the register port's front end is reset. An access in progress is
       dropped, and the registers and the traffic are untouched.

Park and wake
-------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Sequence
     - Software and PMIC
     - Block
   * - Park
     - Software empties the upper 8 GiB and writes 1 to ``POWER_CTRL``.
     - Refuses new writes to channels 4 to 7, drains the top's registers,
       flushes the four partitions, closes the clamps, resets the partitions
       for 16 cycles, stops their clocks and raises ``pwr_sw_idle``.
       ``POWER_STATUS`` reads 1, then 2, then 3 (parked).
   * - Switch-off
     - The PMIC lowers ``pwr_sw_good`` and then removes VDD_SW.
     - Ignores the inputs of channels 4 to 7 and holds their outputs at 0.
   * - Wake
     - Software writes 0 to ``POWER_CTRL``. The PMIC restores VDD_SW and raises
       ``pwr_sw_good``.
     - Lowers ``pwr_sw_idle``, waits 1,024 cycles and for ``pwr_sw_good``,
       resets the partitions for 16 cycles with their clocks running, releases
       the reset and opens the clamps 4 cycles later.

The drain and the flush take as long as the traffic and the channel
controllers need. The rest of a wake takes about 1,050 ``clk`` cycles when
VDD_SW is already good. The fixed wait of 1,024 cycles covers the PMIC's answer
within 1 us only while ``clk`` runs at no more than about 1.0 GHz.

``pwr_sw_good`` is synchronized inside and may change at any time.
``pwr_sw_idle`` comes from a register through one gate that holds it low while
``test_mode`` is high, so a scan test can never switch VDD_SW off.


Channel controllers
===================

The controllers must meet the obligations listed in the interface
specification (section Obligations of the channel controller), and the block
relies on nothing else. Code lines are ordinary granules in each channel's
code region. They are written as strobed 32-byte halves and read back as whole
halves, so the controller needs no special command for them. The throughput
figures assume a read round trip of 100 cycles, and a longer round trip lowers
the partial-write rate in proportion.

DRAM holds a granule's new data before its new code. The code is written when
the block writes back its code line, which happens after the fold window, on a
flush, or when the line is needed. Whatever reads and checks this memory must
allow for that.

The controllers of channels 4 to 7 may be powered down while those channels are
parked, because the block ignores their inputs then. The chip must still hold
their outputs into the block at valid levels, because the block's input buffers
are on VDD_AO.


Isolation and power intent
==========================

Every output of ``u_channel_4`` to ``u_channel_7`` passes a clamp, an AND gate
on VDD_AO that drives it to 0 while the partition's isolation flop is set. While
a partition is parked, the top also drives its functional inputs low. Every
port of the block is therefore driven and received on VDD_AO, and the chip
needs no isolation or level shifting at the block's boundary.

The block's UPF describes this for the chip's power intent. It creates the
domains ``PD_AO`` (the block's scope) and ``PD_SW`` (``u_channel_4`` to
``u_channel_7``), the supply ports VDD_AO, VDD_SW and VSS, and a power state
table with the states running (all on) and parked (VDD_SW off). Isolation of
``PD_SW`` is declared with ``-no_isolation`` and level shifting with
``-no_shift``, because the clamps are already in the RTL. To use it, the chip
loads it at the block's instance scope and connects the three supply ports to
its own nets, with VDD_SW on the PMIC's switched rail. The chip's tools must
not insert isolation cells of their own on these outputs.

No step of our flow or sign-off reads the UPF, so it has not been checked by a
tool. The isolation itself was checked in four-state simulation, on the RTL and
on the synthesized netlist (run record "Own four-state and scan shift checks",
section Isolation).


Test mode and scan
==================

``test_mode`` is a static input. It opens the clamps, lifts the input forcing of
parked partitions, keeps every branch clock running and holds ``pwr_sw_idle``
low. It is held high through shift and capture and changes only as the
interface specification says (section Handshakes). VDD_SW must be up for shift
and capture. In functional operation ``scan_en`` and ``test_mode`` are tied or
driven low.

The design uses full scan with muxed-D ``SDFHx1`` flops, and every clock gate's
test enable is on ``scan_en``. Each chain stays within one partition instance or
the top, on one supply and one clock, with at most 250 flops. The eight
isolation flops of the sequencer (``iso_en`` and ``parked``) are not scanned.

.. list-table:: Scan chains (scan chain tables of ``release_c50a599``)
   :header-rows: 1

   * - Scan ports
     - Instance
     - Supply
     - Clock
     - Chains
     - Flops a chain
   * - 54 N to 54 N + 53, N = 0 to 3
     - ``u_channel_N``
     - VDD_AO
     - ``clk``, through the partition's branch gate
     - 54 each
     - 229 or 230
   * - 54 N to 54 N + 53, N = 4 to 7
     - ``u_channel_N``
     - VDD_SW
     - ``clk``, through the partition's branch gate
     - 54 each
     - 229 or 230
   * - 432 to 456
     - top
     - VDD_AO
     - ``clk``
     - 25
     - 227 or 228
   * - 457
     - top, register port
     - VDD_AO
     - ``reg_clk``
     - 1
     - 81

That makes 458 chains (``SCAN_CHAINS_TOTAL``), 457 of them on ``clk`` and one on
``reg_clk``, with 104,829 flops. A partition holds 12,383 flops on its 54 chains
(``CHANNEL_SCAN_CHAINS``), 37 chains of 229 and 17 of 230, and the top holds
5,765 on its 26 (``TOP_SCAN_CHAINS``). Chain i of partition N is on
``scan_in[54 N + i]`` and ``scan_out[54 N + i]``. Within a partition the
flops follow the clock tree, so that flops under one leaf buffer are
neighbours, and the chains are cut from that walk in order of their numbers.
Within the top's chains on ``clk`` the flops follow a serpentine over bands of
rows from the south, and the chain numbers rise towards the north.

``SDFHx1`` has only a QN output, so every stage inverts. Counting from
``scan_in``, stage k holds the bit applied at ``scan_in`` when k is odd and its
complement when k is even. A chain of odd length returns its pattern inverted
at ``scan_out``, and a chain of even length returns it as applied. The scan
chain tables of ``release_c50a599``, traced in its routed databases, give an
even number of added inverters ahead of every chain and between every two
neighbouring stages, so all 104,829 stages follow that rule. Of these stages, 33
are ``SDFHx2`` (four in each partition and one in the top), which also has only
QN.

The hand-off views carry a scan chain table for each level. Each chain
gives its scan port, instance, supply and clock, followed by its flops in shift
order from ``scan_in``, each with its inversion (1 where the flop holds the
complement of the bit applied at ``scan_in``). The partition's table lists its
54 chains with names inside ``ecc_channel``. The top's lists all 458, with each
partition's flops under ``u_channel_N``. Test patterns should take the inversion
from the table rather than from the rule above, which a later layout need not
keep.

To shift, set ``test_mode`` with ``scan_en`` low and no traffic, then raise
``scan_en`` and pulse both ``clk`` and ``reg_clk`` at up to 100 MHz. The longest
chain takes 230 shifts. Capture runs with ``scan_en`` low at the same rate and
is covered by the functional timing. Paths between ``clk`` and ``reg_clk`` have
no hold check in any mode, so a capture must not depend on them when both clocks
pulse. Before functional use, lower ``test_mode`` with ``scan_en`` low and apply
both resets. In ``release_c50a599`` the shift mode has +507.0 ps of setup slack
at SS, from ``pwr_sw_good`` into its synchronizer, and +9.7 ps of hold slack at
FF (sign-off).

Shift through all 458 chains was simulated on the routed netlists of
``release_c50a599``, with the chains taken from its hand-off table, and it
passed (longest chain 230 flops, 96 pattern bits each). The simulator takes the
LVT and SLVT cells as their RVT models. Capture in test mode was checked on the
RTL only.


Limits of the figures
=====================

The register files have a typical Liberty view only. Their timing is taken from
it with a 10% derate at every corner, and their power is their Liberty power
plus 2 mW each. Every figure that includes them is therefore an estimate: the
partition's 62.1 mW (45.2 mW of it in the register files), the block's 515.5 mW
and its split by supply, the IR drops, which take that power as their load, and
the timing of every path that starts or ends at a register file. Power comes
from activity simulated without delays, so glitch power is left out. IR is
static, with ideal supplies at the bumps.

Both levels pass sign-off in ``release_c50a599``, the partition on 28 checks
and the top on 29, so no item of sign-off is open. The top's worst slew is
211.5 ps at SS, at ``rebuffer12295/A``, against the limit of 320 ps. The top's
hold slack is +9.7 ps at FF, on the scan input of
``gen_channel[4].u_transport.data[172]``, against +10.2 ps at FF in the layout
flow's final report.

The top's mutants pass with 27 of 30 caught (18 of 20 in the control draw),
the flat timing check passes in all three modes (see Port budgets), and the
partition's layout places at 54.6% against its 54% target and routes at 57.7%.
DRC ran on 337 of the top's 1,682 windows and on 36 of the partition's 175, and
359,971 markers in the top and 16,504 in the partition, in rules that stock
blocks of the kit also break, were not judged. The kit has no antenna rules, so
antenna was not checked.

After sign-off and the hand-off views, the release run went on to the top's
scan shift, the flat timing check in the three modes, the four-state isolation
and reset checks on the routed netlists, test mode, the idle power and the
target check, and all passed.


Hand-off views
==============

``make handoff`` writes the views of both levels into ``build/handoff/``, one
folder for ``ecc_channel`` and one for ``ecc_merge``. Every view is taken from
the final folders of the routed run (``build/ecc_channel/final`` and
``build/ecc_merge/final``), and no layout stage is run again. The views of a
corner or a mode are written in sessions of their own, four at a time with two
threads each, and the whole target takes about a minute and a half (81 s with
its bad input in ``release_c50a599``). It fails when a final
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
chain 323 is held by ``u_channel_5`` on ``VDD_SW`` and has 229 flops, so a
failing bit at unload cycle 115 belongs to position 113,
``u_channel_5/u_egress.wr_addr[14]$_DFF_P_``, whose polarity is 0.
A bit shifted in reaches the flop at position i inverted by the chain's input
inversions plus the inversions of positions 0 to i - 1.

``make check-scan-shift-top`` reads its chains from the top's table, traces
every chain in the routed netlists, and fails unless each gives the table's
flops, order and inversions before it shifts them.
