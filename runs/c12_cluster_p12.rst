C10, C11 and C12: the cluster on P12, with SO12 and SO13
========================================================

Three builds of the cluster on the final views of P12 (insertion delay 384.1 ps at SS and
247.6 ps at FF), each ``make cluster-views cluster-image`` in a build folder of its own:

- C10, flow of ``cae88b3``, 8 threads, from synthesis: the clock leaves named
  ``clknet_leaf_*`` halved where their registers spread over 50 um (40 split), and the slew
  ECO stage after the threshold swaps (``flow/clock_eco.tcl`` with
  ``flow/igr_cluster.clock_eco.tcl``), whose final database the cluster now takes.
- C11, flow of ``a0fd6c9``, 6 threads, C10's placement: the top's registers one line buffer
  ahead of their partitions' registers (``partition_balance_offset_ps`` -20 ps on the mean of
  SS and FF).
- C12, flow of ``2722910``, 8 threads, C10's placement: as C11, and the leaves of the gated
  subtrees (``clknet_N_M__leaf_*``) split too (16 more), and each line's last buffer standing
  at its loads instead of beside the gate's driver.

=====================  =============  =============  =============
Stage, flow mode       C10            C11            C12
=====================  =============  =============  =============
tree, setup / hold     -386.8 / +7.7  -382.7 / +8.4  -354.5 / +8.4
global route, after    -339.4 / -2.5  -331.2 / +7.2  -292.8 / +2.5
detailed route         5 rounds,      5 rounds,      4 rounds,
                       20 min         28 min         20 min
threshold swaps        241            77             50
final, setup / hold    -320.7 / +3.4  -303.1 / +3.5  -252.1 / -0.95
hold cells, share      3,001, 7.92%   1,887, 5.14%   2,058, 5.57%
utilization, SLVT      87.6%, 2.4%    87.6%, 0.9%    87.6%, 0.8%
=====================  =============  =============  =============

The flow's own mode leaves ``scan_en`` free, so its setup is the scan-enable tree's. The hold
cells and the layout figures are the layout check's (``make layout-check
DESIGN=igr_cluster``), which passes all nine checks on each.

The slew ECO stage
------------------

On each build the stage found the one pin of SO9, the test pin of clock gate 7's clone, over
the limit. Its driver is the tie cell of gate 7, which the clone shares across the north strip,
so no ladder applied and the net was split::

    clock_eco: clone_1_u_test.gen_gate[7].u_gate.u_icg/SE over the slew limit, driver u_test.gen_gate[7].u_gate.u_icg_tie_8 is TIELOx1_ASAP7_75t_L, which has no ladder: left
    clock_eco: net u_test.gen_gate\[7\].u_gate.u_icg_tie_net_8 split by slew_split_1 (BUFx6f_ASAP7_75t_L) at (717.08, 345.06) um for clone_1_u_test.gen_gate\[7\].u_gate.u_icg/SE

The buffer carries a constant; a tie cell of the clone's own, placed beside it, would serve as
well and was not tried. Sign-off's slew then passes (SO12, SO13).

The lane inputs (C10 to C11)
----------------------------

On C10's global routes (``report_checks`` in a session of its own) the lane inputs missed setup
at SS by 19.1 ps (-20.9 ps on its final extracted wires, -21.6 ps at sign-off, SO12) and kept
22.3 ps of hold at FF, while the partitions' outputs into the top had 79.8 ps of setup::

     916.2 ^ rsp_rdata[12]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)   reference register, late
    1416.2 v input external delay 500
    1439.8 v u_port3/lane_data[225] (igr_port)
    1411.9 ^ u_port3/clk (igr_port)                            capture, early, after the period
       0.0   clock reconvergence pessimism
      38.8   library setup time
     -19.1   slack (VIOLATED)

The reference register and the partition's clock pin share the root's trunk up to
``max_length6195``, but the timer gives an input delay's reference no reconvergence credit.
The tree stage's report put each gate's registers 5 to 27 ps behind its partition's at SS and
10 to 24 ps ahead at FF when the lines were matched on the mean. C11 matched them 20 ps earlier
on that mean, one line buffer; on its final extracted wires the lane inputs read -0.0 ps at SS
(one endpoint) with 19.1 ps of hold at FF, the partitions' outputs +59.0 ps of setup, and
``signoff --only slack,clocks,electrical`` (SO13) passed setup and hold in every mode and
corner. The hold cells fell from 3,001 to 1,887, since the read-response paths from the
partitions into the top's registers gained hold at FF.

The clocks (C10 to C12)
-----------------------

SO12 (C10) and SO13 (C11) failed the clock slew at TT at 30 and 31 of 3,886 pins, up to 165
and 184 ps against 60 ps, at two kinds of pin, read in the sign-off's timing tables and the
database:

- registers below clock gate 7's clone on leaves named ``clknet_2_0__leaf_...`` and
  ``clknet_2_1__leaf_...``, 13 and 9 registers over 175 and 184 um from one BUFx12 each
  (``u_retime7``, ``cfg_rdata[224]`` to ``[255]``), which the tree stage's split passed over;
- the last buffer of a line driving lone registers from the gate's driver: ``scan_phase``
  136 um from ``clkbuf_gate100_line_11``, and the enable register of gate 4 140 um from its
  line's end (165 ps on C10).

C12 takes both in the tree stage. Port skew passed in func on C10; on C11 11 of 2,631 port
registers were over in func, up to 56.0 ps at ``rdrsp_data_p0[221]``, 56 ps ahead of the mean.
In shift the one port register of the shift clock, ``scan_phase``, reads 115 to 138 ps from a
mean of 0.63 ns at SS that the nine gate enable registers (at about 0.60 ns, half way along
their gates' lines) and the six ungated registers make; in func the mean is about 0.79 ns, and
no single arrival lies within 48.5 ps of both.

C12's state
-----------

``signoff --only slack,electrical`` on C12: setup passes in every mode and corner; hold misses
by 0.95 ps at FF on one endpoint, ``cfg_rdata[151]`` into ``u_regs.port_rdata[23]``, two
registers of the top. The threshold-swap ECO read +0.36 ps there against its 5 ps margin and
found no cell on the path that a slower flavour could take; the slew ECO's reroute then moved it
to -0.95 ps, as the flow's final report reads too. A delay cell at that endpoint on the routed
database would mend it; the stage that could place it is shared with the partition, whose
sign-off (SO11) a change there would make stale, so it is left for the next run. C12's whole
sign-off is SO14.

.. image:: ../doc/images/igr_cluster_routed.png
   :width: 640
