C5: the cluster again, on the final partition, with buffered south pins
=======================================================================

``make build/igr_cluster/6_final.gds THREADS=8`` in a second checkout of the flow that is
committed with this record, on the partition views of run E1 (make told to take those views as
they were). Then the abstract and the three timing views, each in a session of its own. The
whole cluster flow, synthesis to GDS, took about 65 minutes.

What the C4 cluster's sign-off had found, and what changed for it:

- ``macros`` failed: the cluster had been built on the abstract of the partition's repaired
  global routes, whose implant-layer obstructions differ from the final ones (metal and pins
  are equal). C5 is built on the final abstract.
- Hold failed at every corner on the partition boundary (-27.7 ps at SS, 926 endpoints): the
  top's registers had been balanced against the partition's insertion delay of those views,
  265.3 ps at FF, while the final partition's is 242.9 ps. C5 balances against 242.9 ps.
- ``electrical`` failed: 2,288 lane and credit ports met the partitions with no buffer. The
  floorplan keeps ten rows (2.7 um) along the south edge under the partitions, and the north
  strip is 22.3 um high instead of 25 um; the die is unchanged. Placement buffers every port.
- Setup failed on the enable of clock gate 7 (-138 ps at SS): its register sat at the test
  controller, 0.25 ns of wire away. Gate placement now follows the enable through its inverter
  to the register and puts both beside the gate.

::

    floorplan: 1237 rows beside the partitions removed, 10 rows in the south strip
    [INFO RSZ-0027] Inserted 2435 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 2635 BUFx2_ASAP7_75t_L output buffers.
    partition_clock: partition insertion delay 242.9 ps at FF
    partition_clock: gate 7 (u_test.gen_gate\[7\].u_gate.u_icg):  10 line buffers, registers   566.8 ps, target   567.4 ps, partition pin   324.5 ps
    [INFO RSZ-0032] Inserted 2572 hold buffers.                      (clock tree stage)
    Total         11075280        572477            5.17%             0 /  0 /  0
    [INFO RSZ-0032] Inserted 377 hold buffers.                       (global route stage)
    worst slack min 0.12

Every group of the top's registers lands within 10 ps of its target at FF. Detailed routing
took 19 rounds and 43 minutes (C4: 23 rounds, 74 minutes)::

    5813, 814, 394, 51, 21, 11, 11, 3, 3, 1, 1, 1, 1, 1, 1, 1, 0 markers
    Total wire length = 334324 um.   Total number of vias = 209233.

Layout figures of the final database (``make layout-check DESIGN=igr_cluster``): die
1,041.822 x 363.420 um and core 1,037.502 x 359.100 um as frozen, utilization 87.6%, SLVT 0.5%,
channels 9.666 um, 17,210 cells in the north strip and none elsewhere but the 2,324 buffers of
the south pins and the ties of the constant ones, which the check counts with the pins. Hold
buffers are 3,740 cells, 272.6 um2 or 10.03% of the 2,718.4 um2 of cells, just over the limit
(C4: 14.0%).

The layout picture is ``doc/images/igr_cluster_routed.png``. The C4 cluster's sign-off was
stopped once C5 had routed; its results up to then are in run SO3.
