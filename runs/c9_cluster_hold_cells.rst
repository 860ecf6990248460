C9: the cluster with a delay cell for hold and threshold swaps on its routes
===========================================================================

``make cluster-views THREADS=6`` with the files of commit ``9f16805``, in a work tree of its
own whose build folder held copies of P10's partition (database, views, GDS) and of C8's
cluster, so that the partition's ECO (P11) could run beside it. Synthesis to placement were
C8's, their stamps unchanged; the tree stage onward ran again. The cluster therefore stands on
P10's partition views, not P11's.

Two changes from C8:

- Hold repair may take the delay cell HB2xp67 of RVT, the only one of the kit's xp cells let
  in (``flow/igr_cluster.backend.tcl``). It has the area of a BUFx2 (0.073 um2) and 18.2 ps at
  FF where BUFx2 of RVT has 12.8 ps, so repair, which takes the buffer with the most delay for
  its area, now takes it. On C8's final database 3,163 of the 5,024 hold buffers stood on the
  read-response data from the partitions into the top's registers (``rdrsp_data_p*``), 747 at
  the input buffers of the ports, 473 on the read-request registers and 239 on the scan inputs
  of the read-response registers (each chain followed from the buffer to the cell it ends
  on). One such path read +30.3 ps
  of hold at FF behind two BUFx2: the partition's launch registers sit early in its own tree
  (266 ps from its clock pin to ``rdrsp_data`` at FF), and the top's capture clock runs
  through about 250 ps of delay line that the 5% OCV derates against the partition's arc.
- The top's final database comes from the threshold-swap ECO on its routes (``flow/eco.tcl``
  with ``flow/igr_cluster.eco.tcl``, four rounds at most), aimed at the ``desc_ready`` inputs.

=====================  =============  ==========  ==========================================
Stage                  Setup, ps      Hold, ps    Notes
=====================  =============  ==========  ==========================================
tree                   -390.3 (flow)  +8.5        2,617 hold endpoints repaired; C8's tree
                                                  stage left -28.8 ps unrepaired there
global route, repair   -359.5 (flow)  +6.9        362 hold endpoints; 3,041 hold cells,
                                                  221.7 um2 (C8: 5,024 BUFx2, 366.2 um2)
detailed route                                    0 markers after 5 rounds (5,156, 715, 302,
                                                  11, 0), 1 h 10 min on 6 threads, 6.3 GB
ECO, func mode         -55.6 -> -30.6 +2.1        509 cells one flavour faster in one round;
                                                  a second round found none left to swap
final, flow mode       -322.2         +2.1        ``scan_en``, which sign-off holds constant
=====================  =============  ==========  ==========================================

The flow's mode leaves ``scan_en`` free, so its worst setup is the scan-enable tree into the
gate enable registers; sign-off's modes hold it constant. The mean register clock arrival of
the final database is 859.0 ps at SS and 507.4 ps at FF over 973 sampled registers.

Layout check on the final database (``make layout-check DESIGN=igr_cluster``): every check
passes, among them hold buffers 3,041 cells, 221.7 um2, 8.03% of 2,760.2 um2 of cell area
(C8: 12.61%), utilization 87.6%, SLVT 4.4% of cells, channels 9.666 um and the north strip.

Left as they were on C8, since the tree is the same: the cluster's clock slew at TT (its tree
has no leaf split, see SO7) and the port skew of ``scan_phase``. Sign-off of this database is
run SO9.
