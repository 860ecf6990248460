C3: the cluster's gated clocks against the partitions
=====================================================

Commits ``206c805`` to ``5def99c``, ``make cluster-cts`` on trial views of the partition. The
top's core clock runs through nine clock gates of the test controller: gate n clocks partition
n and its retiming group, gate 8 the top's registers. A partition's registers see the clock
its insertion delay after its pin, so the top's own registers must wait that long too, or the
port budgets, which stand against one mean arrival, fail at the boundary.

The tries, each on the same placement:

.. list-table::
   :header-rows: 1

   * - Try
     - What the tree did
     - Result
   * - Stock tree
     - 3,230 hold misses, worst -560 ps at ``u_port7/lane_valid[3]``
     - repair stopped at its buffer limit (RSZ-0060)
   * - Delay lines behind each gate, partition on its gate by one buffer
     - the gate-number pattern missed the escaped names, so no line was built
     - as above
   * - Lines, with a cloned gate 7
     - placement repair had cloned gate 7's clock gate; its line took 88 buffers, registers
       at 2,857 ps
     - clone merged back before the tree work
   * - Gates moved beside their loads before the tree
     - gate 7's gate had sat 462 um from its partition pin; now 35 um
     - gates 0 to 6 and 8 within 25 ps, gate 7 off by 75 ps (stale target)
   * - Partition pins lined up first, targets measured again before each correction
     - the latest partition pin set every target (1,580 ps), because gate 7 still drove its
       registers; the lines now start by taking the registers off the gate
     - every group within 15 ps at SS
   * - Test controller's fifteen ungated registers given lines too
     - ``scan_phase`` had missed hold by 659 ps against the others' mean
     - hold at the lane inputs still -84 ps at FF
   * - Balanced at FF, where hold is judged
     - the lane inputs pass straight to the partition pins on nets too short to buffer
     - see below

The lane inputs' hold miss was the partition's own margin, not the balance: at FF the input's
launch is the top's early arrival (480.6 ps, 5% under), while the partition's hold time
(256.9 ps after its pin at 301.7 ps) is late by the same 5% inside. With views of the
partition's repaired global routes, which carry 253 more hold buffers at its lane inputs, the
same tree gave::

    partition_clock: partition insertion delay 265.3 ps at FF
    partition_clock: gate 0 (u_test.gen_gate\[0\].u_gate.u_icg):  16 line buffers, registers   577.3 ps, target   577.2 ps, partition pin   311.9 ps
    partition_clock: gate 7 (u_test.gen_gate\[7\].u_gate.u_icg):  11 line buffers, registers   567.4 ps, target   576.5 ps, partition pin   311.2 ps
    partition_clock: gate 8 (u_test.gen_gate\[8\].u_gate.u_icg):  15 line buffers, registers   575.4 ps, target   578.9 ps
    [INFO RSZ-0046] Found 2928 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 595 hold buffers.
    worst slack min 2.75

Partition pins arrive within 307.0 to 318.0 ps at FF, and every group of the top's registers
within 10 ps of its target. The setup misses that remain in the flow's own mode are on the
scan-enable tree into the partitions and the top's retiming registers.
