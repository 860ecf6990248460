SO15: the partition's sign-off on P12's restreamed GDS
======================================================

The GDS stage moved to ``flow/gds.mk`` (commit ``5528dd8``), whose content alone its stamp now
hashes, so the stamp changed once and ``make port-gds`` restreamed P12's GDS from the same final
database (11 s; the file differs from P12's in its header dates only). The cluster's ``levels``
check reads the partition's sign-off report against that GDS, so the partition was signed off
again: ``signoff run signoff/igr_port.toml -j 4 --record --out build/signoff/igr_port``, 21:30 to
22:05 on the run's day, beside the cluster's runs C13 and C14, on P12's final database, views and
the restreamed GDS (RTL of ``1c73aa0``, flow of ``cae88b3`` for every stage before the GDS).

Verdict::

    SIGNOFF PASS igr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

Every figure equals SO11's: setup +6.9 / +131.4 / +197.1 ps (SS, TT, FF), hold +20.5 / +11.2 /
+0.9 ps, shift setup +3,765.7 ps at SS, clock latency 359.6 ps, port skew 40.2 ps, clock slew
34.5 ps at TT, IR 0.455%, DRC 0 markers of the judged rules on 89 sampled windows, LVS clean. The
figures that ``--record`` wrote to ``runs/signoff.csv`` equal SO11's, so the file is unchanged.
