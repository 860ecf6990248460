C1: cluster placement on the trial abstract
===========================================

The cluster places the eight partitions from the P2 abstract (LEF from ``write_abstract_lef``,
Liberty from ``write_timing_model`` at SS, TT and FF, each in a session of its own) in one row
with 9.67 um channels, and its own logic in the north strip::

    floorplan: partitions 121.230 x 336.420 um, channels 9.666 um, die 1041.822 x 366.120 um
    floorplan: 2296 pins south under their partitions, 165 top pins north
    pdn: 147 VDD bumps on a 50.0 um pitch
    pdn: 140 VSS bumps on a 50.0 um pitch
    place: starting utilization 87.5%

Func setup missed by 134.9 ps (TNS -1,900 ps) on two structures of the top's RTL. Yosys merged
the eight identical per-port reset flops into one that drove all partitions across 1 mm
(-126 ps at ``u_port7/rst_n``), and the 8-to-1 read-back multiplexer of the partitions'
``cfg_rdata`` spans the row (-131 ps from ``u_regs.port_index[0]``). The fix moves the last
reset stage and a register on each port's configuration read-back into that port's retiming
group above its partition, and keeps the test controller's gate enables apart.

In the flow mode ``scan_en`` misses by 597 ps: 105,000 scan-enable pins must settle in one core
cycle. Sign-off holds ``scan_en`` constant in every mode, so it does not time this path. The
tester changes ``scan_en`` only in the idle slot 4, which gives the tree two core cycles before
the first gated edge. That is written down as open until the constraint and its proof are in.

Not run: timing-driven placement of the cluster, which stopped with RSZ-2008 on the scan-enable
net at the partition pins, so the cluster is placed for wire length alone.
