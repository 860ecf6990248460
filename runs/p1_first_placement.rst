P1: first synthesis and placement of igr_port
=============================================

The first synthesis of the partition, with every unit at full size and ``DESKEW_DEPTH`` at 4,
gave 51,717 cells against the plan's 24,000::

    Chip area for module '\igr_port': 19136.955980
         51717 1.91E+04 cells
    12245 3.57E+03   DFFHQNx1_ASAP7_75t_L

About 12,200 flops are storage the plan fixes. ASAP7 has no enable flop, so every held bit
costs a flop and a two-input select, and the QN-only flops add an inverter each where the true
output is read. ``DESKEW_DEPTH`` was then set to 3, the legal depth nearest 24,000, which saves
about 1,100 cells. Nothing was padded or cut.

The floorplan was sized for 53% starting utilization with 38.7 um pin streets, which gave a
core of 148.2 x 258.1 um and a cluster 1,294 um wide::

    floorplan: core 148.176 x 258.120 um, die 152.496 x 262.440 um
    floorplan: bank streets 38.65 um wide
    place: starting utilization 53.4%
    wns max -4.87
    tns max -111.43

The streets were far emptier than the bands, and the cluster grew 264 um past its estimate. The
next run keeps the plan's partition width and grows the height instead (P2).
