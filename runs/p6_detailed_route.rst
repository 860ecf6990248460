P6: detailed routing and the final partition
============================================

Commit ``5def99c`` (detailed routing from the P5 global routes), then ``make port-gds``.
Fill goes in first, with cells of all three threshold flavours (99,371 fill instances), and the
router runs on M2 to M6 with the M6 bands kept as blockages. It converged in nine rounds and
1 h 17 min on 8 threads, at 28.4 GB peak::

    [INFO DRT-0199]   Number of violations = 29853.     (round 0, 22 min 50 s)
    [INFO DRT-0199]   Number of violations = 5797.      (round 1)
    [INFO DRT-0199]   Number of violations = 4493.      (round 2)
    [INFO DRT-0199]   Number of violations = 266.       (round 3)
    [INFO DRT-0199]   Number of violations = 71.
    [INFO DRT-0199]   Number of violations = 55.
    [INFO DRT-0199]   Number of violations = 1.         (stubborn tiles, 5 min 24 s)
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 653672 um.

Most of the early markers were end-of-line keep-outs on M2 and spacing on M3 around the SRAM
pins in the streets. The final stage writes the database, DEF, netlist and constraints before
extraction (OpenRCX with the platform's rules) and then reports on the extracted wires::

    final: mean register clock arrival 377.4 ps over 3107 registers at SS
    final: mean register clock arrival 242.9 ps over 3107 registers at FF
    worst slack max -67.12
    worst slack min -0.17
    Design area 21388 um^2 56% utilization.

Every setup endpoint under zero in this report starts at ``scan_en``, in the flow's own mode,
where its tree reaches all 12,422 scan flops in one cycle (worst ``scan_en`` to
``u_buf.queue_data[0][322]``, -67.1 ps). Sign-off holds ``scan_en`` at 0 or 1 in each of its
modes, and the tester gives it two core cycles; the partition's flow constraints do not yet
say so (the cluster's do), which is listed. The stream to GDS took 20 s; the fakeram macros
stay empty cells, as the kit ships them with no layout.
