C2: the cluster with its timing fixes
=====================================

Commits ``c65ddbf`` and ``e188954`` on a clean clone, ``make cluster-place cluster-image
THREADS=4`` after P3, and a report of the placed database in func mode at SS.

The first run after the RTL fix of C1 met every register-to-register path of the top, and left
-200 ps on the scan pins of ports 0 and 7 (func mode, where the partition's abstract keeps its
scan-input arcs)::

    u_port7/scan_in[0] (igr_port)         898.52 1098.83 -200.32 (VIOLATED)
    scan_out[1] (output)                  539.70  625.20  -85.51 (VIOLATED)

Those pins sat with the top's own pins in the middle of the north edge. Chains 4n to 4n+3 now
have their pins above partition n, and the second run has no negative slack in func mode::

    floorplan: partitions 121.230 x 333.720 um, channels 9.666 um, die 1041.822 x 363.420 um
    place: starting utilization 87.5%
    wns max 0.00
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C2
   * - Func WNS, ps
     - -134.9
     - no negative slack
   * - Flow-mode WNS, ps (``scan_en`` free)
     - -596.8
     - -595.0
   * - Top cells after synthesis
     - 8,243
     - 9,378

The flow mode still misses by 595 ps on the scan-enable tree, which must reach about 105,000
scan-enable pins across the row. Sign-off holds ``scan_en`` constant in each mode, so the tree's
delay is the project's own item. The tester changes ``scan_en`` only in the idle slot 4, which
leaves two core cycles before the first gated edge; the constraint that states this, with its
proof from the test controller, is still to be written, and the item stays open.

Not run: timing-driven placement of the cluster, hold, the clock tree and routing.

.. image:: ../doc/images/igr_cluster_placed.png
   :width: 600
