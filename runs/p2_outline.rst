P2: partition width held to the plan
====================================

Cause and fix. P1 sized the partition by area alone. The width is now fixed by the four macros
of a bank row and two 23 um streets (20 um for the pins and wires of a facing pair, 3 um for
hold buffers at the SRAM inputs), and the height is what 53% utilization then needs. The south
and north bands share the height left over at 3 to 1, and the middle band is the link macro and
its keep-outs. The M6 bands for the top were widened from 5.6 to 6.0 um of every 16.2 um, since
at 5.6 um the free share fell to 33.3% once the outline grew.

Lines from the flow::

    floorplan: core 116.910 x 332.100 um
    place: starting utilization 53.4%
    wns max -1.07
    tns max -7.16
    report: func setup WNS 9.4 ps, TNS 0.0 ps

The flow mode leaves ``scan_en`` free so that repair buffers its tree, and its worst path is
``scan_en`` to the SE pin of ``u_reasm.g_subport[2].word_data[2][135]``. In func mode the worst
path is ``mtu[2]`` to ``u_vlbm.u_credit.room_amount[2]`` at +9.4 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Partition die, um
     - 152.5 x 262.4
     - 121.2 x 336.4
   * - Cluster width, um
     - 1,294
     - 1,042
   * - WNS, ps (flow mode)
     - -4.9
     - -1.1
   * - Band densities
     - not measured
     - 26.7% to 51.8%

Not checked: hold, congestion after global routing, and the SRAM clock branch, which come with
the clock tree.
