RTL freeze
==========

The RTL was frozen at commit bbf75c9. It changed after the freeze once, in commit 94198eb, which mends two
functional faults at the top (a park request set during a wake, and a register write meeting a core reset) and
decodes ``idle_request`` from the sequencer's state, and corrects a comment in the order tracker. Both levels were laid out again from the changed RTL,
with the outline below, rather than by an ECO (run record "Park and register-port mends"). Commit ac4c4d9
changes only the register port's opening comment: the top synthesized from it (run ``synth_ac4c4d9``) gives a
netlist byte for byte that of release 1.2, so no layout run follows.

The last changes before the freeze came from the first whole runs of both levels:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 4c6efc4
     - Partition chains on their own ``scan_out`` pins; the branch gate's enable from top registers only
     - Synthesis had dropped the unused clamps of the partition chains; the branch gate, clocked 300 ps
       ahead, missed setup by 82 ps on the partition's ``idle``
   * - a28278c, bbf75c9
     - Partition assertions wait until the partition has been in reset
     - Gate-level runs of the top from random starts failed them before any reset had acted; the
       synthesized netlist is unchanged

Outline
-------

The outline is fixed from the routed layouts of this pass.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Standard cells
   * - ``ecc_channel``
     - 61.776 x 241.650
     - 61.344 x 241.110
     - 7,213.8 um2 placed (54.6% of the core less the register files), 8,025.8 um2 routed (60.7%)
   * - ``ecc_merge``
     - 574.128 x 287.010
     - 573.696 x 286.470
     - eight partitions in a row, 9.936 um channels, strips of 35.1 um (north) and 10.26 um (south)

The partition's placed area is the one its outline was sized from, at 54%. Routed, hold repair takes it to
60.7%, which stands as an open item against the 54% target.
