SO7: the cluster's sign-off on C8, with the record
==================================================

``signoff run signoff/igr_cluster.toml -j 6 --record`` on the C8 cluster (final database and
GDS of C8, partition views and GDS of P10, partition report of SO6), with the files of commit
``651f25f``, in a work tree of its own with copies of those build results, so that the
partition's ECO (P11) could run beside it. 3 h 3 min, most of it the DRC deck on 777 of the
die's 3,885 windows, on a machine loaded with the partition's ECO and sign-off. Verdict::

    SIGNOFF FAIL igr_cluster (not signed off): 24 passed; failed: drc; open: slack, clocks,
    electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

``drc`` failed only on its stale pending row: the deck found no marker of a judged rule
(``drc_violations`` 0, against SO4's 43,327 of V6 cut spacing on C5); the grid's cut pitch of
C6 holds. The row is taken out. The other items, in the functional mode (capture reads the
same)::

    fail setup/func/SS: -0.042947 ns, desc_ready_p6 to desc_valid_p6$_SDFFE_PN0P_/D;
         278 of 10364 endpoints miss, by 1.908 ns in all
    fail hold/func/FF: -0.001583 ns, desc_ready_p3 to desc_block_p3[7]$_DFFE_PP_/D; 7 endpoints
    fail slew/func/SS: 1 pins over; worst clone_1_u_test.gen_gate[7].u_gate.u_icg/SE 0.3803 ns
    fail slew/func/TT: 165.98 ps (at most 60), cfg_rdata[192]$_SDFF_PN0_/CLK; 78 of 3886 pins over
    fail port_skew/func/SS/clk_core: 0.052368 ns (at most 0.048485), scan_phase$_DFF_P_/CLK at
         0.7677, mean 0.8201; 1 of 2631 port registers over
    fail port_skew/shift/SS/clk_core: 0.12356 ns, scan_phase$_DFF_P_/CLK; 1 of 1 port registers
    fail igr_port: build/signoff/igr_port/report.json says FAIL

Causes, as read on C8's database:

- setup on ``desc_ready``: every port's inputs take their budget from a single register
  nearest the mean arrival (``at_mean_arrival``, here a register of the register slave behind
  gate 8), while ``desc_valid_p6`` sits behind gate 6. The two clock paths part at the root's
  first buffer, so the 5% OCV of the specification applies to almost all of 820 to 890 ps of
  insertion at SS on both sides (about 85 ps), with no reconvergence credit. The same spread
  at FF put four RVT hold buffers ahead of the first gate, 116 ps at SS. Read in the flow's
  mode on the final database:
  ``input external delay 450.0 ... 1338.5 v; hold6622, input63, hold6623, hold6628, hold6688
  ... 1484.5; _10937_ (NOR2x1) ... desc_valid_p6 D 1707.6``, against a capture clock at
  734 ps after its edge (early, derated) where the reference register's is 888.5 ps (late).
- clock slew at TT: the worst pin is driven by ``clkbuf_leaf_22_u_retime6.clk`` (BUFx8, 9
  registers, 47.3 fF): 49.8 ps at the buffer and 161.7 ps at the register 47.8 ps of wire
  later. The cluster's tree has no leaf split; the partition's (``cts_leaf_max_span`` 50 um)
  brought its clock slew from 95.8 to 34.5 ps (SO5 to SO6).
- port skew: ``scan_phase`` is the only port register of the shift clock and sits 52 ps
  ahead of the mean of the core clock's port registers at SS; not read further.
- slew: the test pin of clock gate 7's clone, 0.380 ns, driven across the north strip.
- levels: the partition report it reads is SO6's (P10), which failed on setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - SO4 (C5)
     - SO7 (C8)
   * - Setup slack, func, SS / TT / FF
     - -102.0 / n.r. / n.r. ps
     - -42.9 / +113.5 / +194.1 ps
   * - Hold slack, func, SS / TT / FF
     - n.r. / n.r. / -9.8 ps
     - +15.2 / +6.4 / -1.6 ps
   * - Hold slack, shift, FF
     - -0.8 ps
     - +4.9 ps
   * - Slew pins over 0.32 ns, SS
     - 13
     - 1
   * - Clock slew at TT, port skew
     - 179 ps, 75.8 ps
     - 166 ps, 123.6 ps (shift; 52.4 ps func)
   * - IR drop
     - 6.35% VDD
     - 0.70% (fed at the bump record)
   * - DRC markers of judged rules
     - 43,327
     - 0
   * - Power on the workload (SS)
     - n.r.
     - 630.4 mW, 621.4 mW of it in the partitions
   * - Coverage, mutants
     - 99.7% / 99.6%, 28 of 30 and 19 of 20
     - 99.9% / 99.8%, 28 of 30 and 19 of 20

"n.r." marks a figure that SO4's record does not give.
