Top layout, first pass
======================

The top was taken from its floorplan to GDS on the routed partition's abstract and per-corner timing views
(partition run ``ch_record1``). Each run below is a row of the run table. All figures are the flow's own, at SS
for setup and the worse of SS and FF for hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cells
     - What decided it
   * - merge_place1
     - placement
     - -669.1
     - 15.8
     - 38,573
     - ideal clocks, so the partitions' outputs came 300 ps late
   * - merge_cts1
     - clock tree
     - -282.8
     - 10.1
     - 40,238
     - isolation flop through 409 clamps to ``scan_out``
   * - merge_gr1
     - global route
     - -148.0
     - 11.3
     - 49,756
     - ``scan_in`` into the partitions; 8,015 hold buffers
   * - merge_gr2
     - global route
     - +9.8
     - 4.0
     - 47,627
     - after the fixes below
   * - merge_route1
     - detailed route
     - +16.7
     - 11.9
     - 48,431
     - router clean, 660,000 fill cells
   * - merge_route2
     - detailed route
     - +19.2
     - 13.5
     - 45,911
     - decap fill, slew margin

Clock balance
-------------

The partition's views carry its tree as a clock-tree path (305 ps at SS, 136 to 187 ps at FF), and the tree
builder takes that as the insertion delay of each partition's ``clk`` pin. It clocked the pins about 300 ps
ahead of the top's flops with no help. The flow reports the difference for every partition after the tree
(``partition_clocks.rpt``)::

   ss (arrival_max_rise): top flops' mean arrival 550.8 ps, view insertion 295.2 ps
     u_channel_2 clk pin 224.0 ps, its flops 519.3 ps, -31.5 ps from the top's flops
   ff (arrival_min_rise): top flops' mean arrival 306.6 ps, view insertion 135.7 ps
     u_channel_2 clk pin 117.2 ps, its flops 252.9 ps, -53.7 ps from the top's flops

All eight partitions landed between -54 and -26 ps at FF, so their inputs need no hold padding from the top.
The step that would move a branch gate up the tree (target -15 ps) had nothing to do.

What failed and what we changed
-------------------------------

The branch clock gate is clocked 300 ps early, because it drives the partition. Its enable came straight from
the partition's ``idle`` through the clamps and missed setup by 82 ps. We now register ``busy`` in
``branch_control`` and drop the acceptance term, which ``pending`` already covers (RTL change, with the top
bench passing all six runs).

``scan_in`` goes from a top pin (500 ps budget) straight into a partition, which took it at 300 ps and spent up
to 500 ps inside on the wire to the chain's first flop. The partition now takes ``scan_in`` at 600 ps and gives
``scan_out`` by 650 ps, and its own flow meets that.

Each isolation flop drives 409 clamps on both sides of its partition, then the ports. The flow now clocks these
four flops 30 ps ahead of the top's mean arrival by moving their clock pins up the tree. The asynchronous
pins' input delays counted from the mean arrival, which put 566 ps of tree latency into their one-period bound,
and now count from the clock source.

Setup repair at global routing removed the buffers that hold repair had put in after the tree, and hold repair
then added 8,015 again. It now keeps them. The hold margin is 4 ps at the top (10 ps in the partition), and
about 6,200 hold buffers remain, mostly on the NoC inputs, whose 0 ps minimum delay counts from the mean arrival
while the flops' clocks take the late derate.

The two-site fillers put 660,000 cells into the empty strips. Decap cells up to 22 sites take the long gaps
first (91,000 fill cells). A timing-only sign-off run then saw 37 scan-enable pins and one long data net up to 9%
over the 320 ps slew limit, at SS and TT, so repair keeps 20% of the slew limit in hand.

Not done here
-------------

The top's whole sign-off run, flat timing, the idle power ratio and IR at 1.25 times the load have their own
records.
