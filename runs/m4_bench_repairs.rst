M4: bench, coverage and mutants on the pool and link-packet repairs
===================================================================

The RTL of ``2f7a541`` (a dropped packet's blocks counted until the walk frees them, link packets
judged on the bytes within their count) with the bench of ``3bf21a9``, which adds
``vl15_pool_drop`` to the pool run and ``link_short_framing`` to the skew run.

On the RTL before the repairs (``28e2151``) the bench failed in those two runs alone, on every
port::

    ERROR port 0: VL15 packet DLID 5f10 on subport 1 never offered, with the pool at 0 and the
      subport's VL15 reserve free behind a 11-block cut packet
    ERROR port 0: CNT_VL15_DROP reads 1 with subport 1's VL15 reserve free, expected 0
    ERROR port 0: CNT_FRAMING reads 510 after 1012 link packets of 1 or 2 bytes, expected 1012

``CNT_FRAMING`` read 462 to 513 of the 950 to 1,026 short link packets of each port. With the
repairs, ``signoff run signoff/igr_cluster.toml --only lock,design,bench`` passes all twelve runs::

    PASS  bench        16 of 16 items passed, 150 s
    port 0: VL15 packet behind a 11-block cut offered, CNT_VL15_DROP 0, CNT_FRAMING 1
    port 0: CNT_FRAMING 1012 after 1012 short link packets

``signoff run signoff/igr_port.toml --only lock,design,bench,coverage,mutants -j 3`` on
``3bf21a9``::

    PASS  bench        15 of 15 items passed, 405 s
    PASS  coverage     7 of 7 items passed, 414 s
            lines 99.378 % (1438 of 1447), branches 98.971 % (481 of 486)
    PASS  mutants      2 of 2 items passed, 817 s
            all: 93.333 %, 28 of 30 caught (1 others proved equivalent)
            control: 95 %, 19 of 20 caught

The three survivors are those of *M3*: ``~room_below`` stuck at 1 in ``owner_done`` and
``eligible[1]`` stuck at 0 in ``igr_vlbm_credit``, and ``input_valid`` stuck at 1 in the
overrun term of ``igr_vlbm``. M3's reading of the first needs U never to go below 0. A dropped
packet's blocks now enter its pair's U at the packet's end and leave it one at a time as the
walk frees them, so that reading still holds; it was not run again as a monitor.

A separate Verilator build of the bench with sign-off's flags read 29.2 s of simulation for
all twelve runs, against 27.3 s before the two tests.
