S6: the project's own checks on P14 and C20
===========================================

Run in the build folder of the main checkout on the final databases of P14 and C20, beside the
cluster's sign-off SO23, on the run's day from 20:45 on. Not run as ``make own-checks`` in one
command: each check was started by its own target, as listed.

Shift simulation through every chain
------------------------------------

- ``make port-shift-sim SHIFT_ODB_igr_port=build/igr_port/6_final.odb``: **PASS**, 4 chains,
  3,213 shift cycles, 161 s.
- ``make cluster-shift-sim`` on both final databases: 34 chains (104 to 3,565 flops), 3,661 shift
  cycles, zero fill: **PASS**, every bit checked on all 34 chains, 1,954 s.

Shift-mode IR
-------------

- ``make port-shift-ir`` on P14's final database with the activity of its shift simulation:
  **PASS**, VDD 1.140 mV (0.181% of 0.63 V) at ``u_buf.gen_bank[0].u_high.u_ram``, VSS 1.150 mV
  (0.182%) at ``u_vlbm.u_link.u_ram``, against 0.5%; 43.3 mW on the grid, 24.8 mW of it the SRAM
  power estimates.
- ``make cluster-shift-ir``: **not run** on C20; it needs the cluster's shift activity window,
  whose simulation had not ended when the session's results were landed.

Four-state reset simulation
---------------------------

``make four-state`` on the RTL of ``0de0ae8``: **PASS**, 116 outputs known over 883 core cycles.

Flat timing
-----------

``make flat-timing-final`` (**FAIL**, 1,571 s; both final netlists with the flow's own extraction, one SPEF a level
for both corners; budgets from the flat mean of every register; two sessions at a time). The
check of the specification, ``make flat-timing`` on sign-off's SPEFs, was **not run** on these
builds. In ps:

======= ======= ========== ==========
Corner  Mode    Setup WNS  Hold WNS
======= ======= ========== ==========
SS      func    -3.55      -2.29
SS      capture -3.55      -2.29
SS      shift   +64.86     -0.10
FF      func    +214.21    -4.41
FF      capture +214.21    -4.41
FF      shift   +254.72    -4.41
======= ======= ========== ==========

The misses: setup at SS on the lane input ``lane_data_p6[54]`` into
``u_port6/u_deskew.pin_data[54]`` (-3.55 ps); hold at SS from ``u_port2/port_ready`` into the
top's ``u_regs.port_ready_status[2]`` (-2.29 ps), where the top's registers stand later than
their partitions' at SS; hold at FF inside the partition (``u_vlbm.input_data[96]`` into
``bw_data[96]``, -4.41 ps, as SO22 reads it alone). The lanes were +31.5 ps at SS on C18 with P13 (its routes before the ECO stages); why C20
with P14 reads 35 ps less there has not been read yet (the paths were not compared).

IR pictures
-----------

``scripts/ir_map.py`` (``make ir-maps``) drew ``doc/images/ir_igr_port_func.png``,
``ir_igr_port_shift.png`` and ``ir_igr_cluster_func.png`` from the voltage files of SO22, this
run's partition shift IR and SO23 (VDD; white no drop, dark red the picture's worst). The
cluster's analysis takes each partition as one block pin at its centre, so its picture shows the
top's straps and one node a partition. The cluster's shift picture is not drawn (no shift IR on
C20).
