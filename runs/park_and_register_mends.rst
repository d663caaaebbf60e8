Park and register-port mends
============================

Two functional faults of the frozen RTL were found at the top's ports. A park request written during a wake
let the writes to channels 4 to 7 that left the NoC input register in the cycle after the clamps opened be
served, because ``WAKE_OPEN`` always went to ``RUNNING`` and ``refuse_upper`` was low for that one cycle. A
register write launched just after a short core reset, on a ``core_ready`` that still showed the core
running, took effect and was answered with ``reg_error`` = 1 (10 of 24 timings of ``rst_n`` against
``reg_req``). Commit ``94198eb`` mends both at their cause and adds the tests to ``merge_tb`` (park and resets
runs). Both levels were then laid out again from the changed RTL, with the outline and flow of release 1.1.
These are the top's runs on the way. The partition's netlist did not change, and its layout is that of
``release_752e5e9`` byte for byte.

First layouts
-------------

The first layout of the mended RTL (``fix1``) met setup in the flow at +9.5 ps, and sign-off failed it by
4.0 ps on one path::

    fail setup/func/SS: -0.004023 ns (at least 0), u_channel_4/flush_done to
    u_power_sequencer.idle_request$_SDFF_PP0_/D; 1 of 17123 endpoints miss

``idle_request`` does not depend on ``flush_done``, but it was registered from ``state_next``, whose
synthesized decode shares gates with the flushing step, so the partition's output reached it through the
clamp and six gates. The register is now decoded from the state itself. The next layout (``fix2``) cleared
that path, and sign-off failed two others, the worst on a scan input in the functional modes::

    fail setup/func/SS: -0.009437 ns (at least 0), scan_in[455] to
    u_error_counters.uncorr_count[165]$_SDFFE_PP0P_/SI; 2 of 17123 endpoints miss

The flow's final stage had read the same layout at +9.7 ps.

Extraction
----------

We timed ``fix2`` in the flow's own session twice, once on its SPEF and once on sign-off's SPEF of the same
layout, with the same constraints. ``scan_in[455]`` read +16.2 ps on the flow's wires and -9.4 ps on
sign-off's, exactly sign-off's figure, so the constraints and budgets agree and the difference lies in the
extraction. The path runs on long wires through four buffers, and its nets read about a tenth less
capacitance in the router's extraction at the same resistance:

.. list-table::
   :header-rows: 1

   * - Net
     - Router's extraction
     - Sign-off's extraction
   * - ``scan_in[455]``
     - 379.7 ohm, 3.23 fF
     - 383.3 ohm, 3.43 fF
   * - ``net436``
     - 1,462 ohm, 14.69 fF
     - 1,467 ohm, 16.36 fF
   * - ``net437``
     - 1,542 ohm, 15.47 fF
     - 1,552 ohm, 16.86 fF

Sign-off gives the cut layers the platform's via resistances before it extracts, and the technology LEF
gives them none. Setting the same values in the flow (``fix3``) left the router's SPEF byte for byte the same,
and neither ``-cc_model`` nor ``-context_depth`` changed a net's capacitance. The router's extraction
engine is its own, so the flow now keeps a larger setup margin at the top instead: 25 ps beyond the
uncertainty (10 ps before), with the power recovery at 27 ps. The partition keeps 10 ps, since sign-off
reads it +13.9 ps.

Register port
-------------

The first register-port mend (``fix4``) kept the request of an access answered with an error high until
the core had refused it. It signed off at +16.5 ps setup and +4.9 ps hold with the 25 ps margin, but
``merge_tb`` then found eight accesses answered after 9 ``reg_clk`` cycles, over the bound of 8: a read
started as a long core reset ended waited for the held request's refusal to come back. The final mend drops
the request with the error answer, as before, and relies on the core refusing a request that is already high
when it leaves reset. It answers from the third cycle after the launch, once the reset that ``core_ready``
shows must end after the request reached the core.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Flow setup, hold (FF)
     - Sign-off setup, hold
     - Top cells, area
   * - ``fix1``
     - mended RTL, margin 10
     - +9.5 ps, +11.3 ps
     - -4.0 ps, +10.0 ps
     - 39,759, 5,218.2 um2
   * - ``fix2``
     - ``idle_request`` from the state
     - +9.7 ps, +11.1 ps
     - -9.4 ps, +3.1 ps
     - 39,674, 5,161.0 um2
   * - ``fix3``
     - via resistances before extraction
     - SPEF unchanged
     - not run
     - not taken
   * - ``fix4``
     - setup margin 25, held request
     - +12.2 ps, +11.2 ps
     - +16.5 ps, +4.9 ps
     - 40,326, 5,268.9 um2
   * - ``fix5``
     - setup margin 25, final register port
     - +22.2 ps, +10.2 ps
     - +7.3 ps, +9.7 ps
     - 41,882, 5,349.7 um2

Sign-off of ``fix1`` to ``fix5`` ran the slack and electrical checks only. The flat timing check of ``fix5``
read +10.3 ps setup and +28.6 ps hold at SS in func (+0.6 ps setup in ``release_752e5e9``). The release run of
``c50a599`` built a top equal to ``fix5`` byte for byte (run record "Release run of c50a599").

What is open
------------

* The router's extraction still reads long wires light, and sign-off reads the top's worst path 15 ps worse
  than the final stage (``fix5``: +22.2 ps against +7.3 ps). The margin covers it; the extraction itself is
  not mended.
* The partition's flow has the same extraction and keeps its 10 ps margin. Its sign-off slack (+13.9 ps) and
  the flat check cover it, but its own final stage reads it optimistically too.
* The top grew by 2,324 cells and 206.6 um2 against ``release_752e5e9``. The route stage's hold repair added
  2,030 cells in ``fix5``.
