SO19: the partition's sign-off on the changed RTL
=================================================

``signoff run signoff/igr_port.toml -j 4 --record --out build/signoff/igr_port`` on P12's final
database, GDS and views, with the RTL of ``e168aa9`` (the phase marker's two flops in the
cluster's test controller), 05:46 to 06:28 on the run's day, beside C16c's routing. The
partition's own RTL and layout are those of SO11 and SO15; its bench is the cluster's bench,
which reads the test controller, so the cluster's ``levels`` check wanted this run (SO18
failed it). It wrote the partition's figures to ``runs/signoff.csv``.

Verdict::

    SIGNOFF PASS igr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Figures as SO11's and SO15's: setup +6.9 ps at SS (``u_buf.alternate[7]`` into an SRAM's write
data), hold +0.9 ps at FF, clock slew 34.5 ps at TT over 12,434 pins, IR 0.450% on VDD against
the partition's 0.5%, coverage 99.853% of lines and 99.789% of branches, mutants 28 of 30 (one
other proved equivalent) and 20 of 20, DRC and LVS clean.
