M1: mutants of igr_port
=======================

``signoff run signoff/igr_port.toml --only mutants`` draws 30 mutants over all modules and 20 in
control logic and runs the twelve bench runs on each (about seven minutes on four threads)::

    FAIL  mutants      1 of 2 items passed, 395 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

The survivors: the write queue's age order on a load (``igr_buf``), 2x mode seen as one subport
by the credit loop's pair enable, the pool owner's hand-over condition, one credit pair never
visited, the VL15 block count, a stale-read guard in the grant loop, and lane 2's control-block
decode in reassembly. Each shows a behaviour at the ports that the bench did not yet drive or
check, and each gets a directed test; the design is not changed for a mutant. The check stays in
``signoff/pending`` until a draw passes.
