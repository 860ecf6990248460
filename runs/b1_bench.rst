B1: the testbench on the RTL
============================

``signoff run signoff/igr_cluster.toml --only lock,design,bench`` builds the cluster testbench
with Verilator and runs its twelve runs::

    PASS  bench        16 of 16 items passed, 67 s
    figures: bench_read_words_per_kcycle=1000 bench_write_words_per_kcycle=358
             bench_drain_read_words_per_kcycle=998 bench_max_packet_write_words_per_kcycle=660

The runs take 7 s together. Three kinds of fault were found and fixed on the way.

* The link partner's row builder lost the last block of a subport's queue. Verilator 5.046
  evaluated ``rows[s].pop_front()`` ahead of the ``rows[s].size() != 0`` of the same conditional
  and sent IDLE in place of an end block that closed its row, so every 1x packet and every 2x
  link packet was lost. The bench now reads the size into a variable first.
* The VL buffer manager's assertions fired before the first reset; a grant was skipped whenever
  its pair saw a free in the four-cycle visit, so a pair being read could wait a whole release
  stream for its credits; descriptor-queue drops queued only two chains deep; and a packet
  refused for lack of credits was counted as well as the parser's own count. Each was fixed in
  the RTL with a unit test that fails on the old code.
* Several expectations came from an early draft of the specification (EBP counted as malformed,
  ``port_ready`` by the fifth edge, AHB access 8 cycles after a core reset, a three-block skew),
  and the check of a VL's credits with three maximum packets held counted a packet as released
  when its release read was issued rather than served. The bench follows the specification now.

Not run yet: the bench on the synthesized and final netlists (gatesim), and coverage.
