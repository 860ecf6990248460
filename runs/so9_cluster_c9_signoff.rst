SO9: the cluster's sign-off on C9
=================================

``signoff run signoff/igr_cluster.toml -j 12 --record`` on the C9 cluster (final database and
GDS of C9, partition views and GDS of P10, partition report of SO6), with the files of commit
``9f16805``, in C9's own work tree; 2 h 8 min, 1 h 40 min of it the DRC deck on 777 windows.
It wrote the cluster's figures to ``runs/signoff.csv`` (22). Verdict::

    SIGNOFF FAIL igr_cluster (not signed off): 24 passed; failed: drc; open: slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

``drc`` failed only on the stale pending row (0 markers of the judged rules, as on C8), which
the project's files of this commit still held. ``levels``: ``no run of its own has judged this
GDS``: C9's build folder streamed the partition's GDS again (that stage's stamp covers the
Makefile, which the commit changed), so SO6's report no longer matches it. The power check
counted 9.0 mW with no power for the partitions (SO7: 630.4 mW, 621.4 mW of it in the
partitions), not read further. The other items, in the functional mode (capture reads the
same)::

    PASS  lock, size, placement, structure, design, grid, equiv, parasitics, corners, crossings,
          macros, rtl, bench, gatesim, coverage, power, routing, exceptions, constrained, sdc,
          ir, mutants, lvs
    OPEN  electrical  slew/func/SS: 1 pins over; worst clone_1_u_test.gen_gate[7].u_gate.u_icg/SE
                      0.3912 ns
    OPEN  slack       setup/func/SS: -0.026294 ns, lane_data_p7[225] to u_port7/lane_data[225];
                      88 of 10364 endpoints miss, by 0.5748 ns in all
    OPEN  clocks      port_skew/func/SS/clk_core: 0.054661 ns (at most 0.048485), scan_phase at
                      0.7741, mean 0.8288; 83 of 2631 port registers over
                      slew/func/TT: 140.57 ps (at most 60), cfg_rdata[192]$_SDFF_PN0_/CLK; 70 of
                      3886 pins over
                      port_skew/shift/SS/clk_core: 0.12824 ns, scan_phase; 1 of 1

IR reads 0.49%, coverage 99.9% and 99.8%, mutants 28 of 30 and 19 of 20.

Against SO7 on C8: hold now passes in every mode and corner (SO7: -1.6 ps at FF on seven
``desc_ready`` inputs); setup at SS misses by 26.3 ps on 88 endpoints (-0.575 ns in all)
against 42.9 ps on 278 (-1.908 ns), and the worst is now a lane input into partition 7,
whose path carries no hold buffer: ``input external delay 500`` after the reference register
at 881.7 ps (late), one BUFx3 of 18.8 ps, and the partition's setup arc of -38.2 ps at its
clock pin, which arrives at 399 ps after the edge (early). Flat timing (S3) reads the same
path at -25.4 ps. The delay cell for hold costs these inputs nothing, since they have none;
the reference and the partition's pin lie on branches that part at the root, as on the
``desc_ready`` inputs of SO7.
