C4: routing the cluster
=======================

Commits ``5def99c`` to ``be51d77``, ``VIEW_SOURCE=7_2_repair make cluster-route THREADS=6``: the
whole cluster flow from synthesis on views written from the partition's repaired global routes
(run P5), since the partition's detailed routing was still running. Their pins and routing
blockages equal the final partition's; the LEF abstract of the same database is the one the
cluster's sign-off would read.

The first global route stopped inside setup repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (1752, 603) usage=65503 limit=3300

while the repair buffered the scan-enable tree into ``u_port7/scan_en`` (-399 ps in the flow's
own mode). The cluster now skips setup repair on its global routes; its setup was repaired
after the tree, and sign-off holds ``scan_en`` in every mode. The second run::

    M2             1636122        185515           11.34%             0 /  0 /  0
    M7             2782758             0            0.00%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 348198 um
    [INFO RSZ-0046] Found 1085 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1105 hold buffers.
    worst slack min 6.21

The top routes nothing on M7: every top pin and partition pin it joins lies along the north
strip. After the hold repairs of the tree and the global routes, the top holds 5,088 hold
buffers, 371.1 um2 or 14.0% of its 2,649.9 um2 of cells, over the 10% limit (``make
layout-check DESIGN=igr_cluster ODB=build/igr_cluster/7_2_repair.odb``; every other layout
figure passes, with all 18,600 top cells in the north strip and channels of 9.666 um). The
cause is the length of the top's clock: to match the partitions' insertion delay its registers
see the clock about 580 ps after the port at FF, and 5% OCV on that, against inputs and outputs
timed at the mean arrival, costs hold margin at every boundary.

Detailed routing::

    [INFO DRT-0199]   Number of violations = 6069.     (round 0, 29 min 17 s)
    [INFO DRT-0199]   Number of violations = 649.      (round 1, 21 min 13 s)
    [INFO DRT-0199]   Number of violations = 380.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 13.       (11 metal spacing and a short, on M3)
    [INFO DRT-0195] Start 7th stubborn tiles iteration.   (57 minutes)
    [INFO DRT-0199]   Number of violations = 4.        (4 metal spacing, on M3)
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 4.        (round 16)

The first stubborn-tile round reached 80% of the die in 15 minutes and took 57 in all, while
the machine also ran the partition's sign-off, its ECO and CI. The rounds after it took about a
minute each and swung between four and six spacing markers on M3.

This record first said that the run was stopped for time at round 16, leaving no routed
database. Correction, read from the router's log in the next session: the router went on and
ended on its own::

    [INFO DRT-0199]   Number of violations = 11.       (round 17)
    [INFO DRT-0199]   Number of violations = 3.        (rounds 18 to 20)
    [INFO DRT-0199]   Number of violations = 1.        (rounds 21 and 22)
    [INFO DRT-0199]   Number of violations = 0.        (round 23)
    [INFO DRT-0198] Complete detail routing.
    [INFO DRT-0267] cpu time = 05:14:29, elapsed time = 01:13:44, memory = 20454.88 (MB), peak = 22467.26 (MB)

It wrote ``7_route.odb`` with an empty marker report (``route_drc.rpt``), 314,009 um of signal
wire on M2 to M7 and 193,152 vias. The cluster's final database, GDS, views and sign-off of run
C5 come from this routed database.
