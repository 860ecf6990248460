P5: global routing of the partition
===================================

Commit ``206c805``, ``make port-route THREADS=8`` on the P4 tree. The first global route kept a
quarter of every layer's tracks back (0.25 on M2 to M6, the platform's figure) and was still
removing overflow after 20 of 50 rounds. A three-round probe of the same database showed why::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              728955        218027           29.91%             3 /  0 / 779
    M4              759636        131807           17.35%             3 /  0 / 703
    M6              416060         79753           19.17%             3 /  1 / 183
    Total          3759464       1118222           29.74%            10 /  4 / 1708

Four fifths of the overflow lay in one column of the middle band (x 55 to 65 um, y 170 to
220 um), on the read-data nets of the eight bank macros (``u_buf.gen_bank[*].u_*.rdata``) where
they meet the bank select; the die as a whole used under a third of its tracks. Probes with a
tenth and with 0.15 held back gave 244 and 622 overflows after three rounds, so the partition
now keeps a tenth. The full run then converged::

    M5              984276        209506           21.29%             0 /  0 /  0
    M6              534614         80259           15.01%             0 /  0 /  0
    Total          4401443       1113741           25.30%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 780404 um

Repair on the global routes, both corners::

    worst slack max -296.07      (before repair, flow mode)
    final |       5 |     108 |       23 |      1 |     3 |    +0.0% |    0.112 | ...
    [INFO RSZ-0046] Found 609 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 253 hold buffers.
    worst slack max -21.00
    worst slack min 3.02

As after the tree, the setup misses that remain are ``scan_en`` paths of the flow's own mode
(worst ``scan_en`` to ``u_vlbm.u_credit.abr[146]``, -21.0 ps, five buffer levels). The fill
step then stopped on ``DPL-0050 No fillers found for LVTN``: each threshold flavour's rows
take only their own fill cells, so the fill list now holds all three flavours, and global and
detailed routing became separate stages.
