SO8: the partition's sign-off on P11, with the record
=====================================================

``signoff run signoff/igr_port.toml -j 6 --record`` on the partition of run P11 (RTL of
``1c73aa0``, flow of ``014b36d``), 1 h 7 min beside the cluster's runs C9 and SO7. It wrote
``runs/signoff.csv`` anew (21 figures). Verdict::

    SIGNOFF FAIL igr_port (not signed off): 25 passed; failed: slack; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

``slack`` failed only on its stale pending row (``nothing fails under the pending row
igr_port:slack: remove the row``): setup and hold pass in every mode and corner, and the row
is taken out. The one open item is a slew pin::

    fail slew/func/SS: 1 pins over; worst wire23394/A 0.3895 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - SO6 (P10)
     - SO8 (P11)
   * - Setup slack, func, SS / TT / FF
     - -80.8 / +131.9 / +196.7 ps
     - +6.8 / +131.6 / +196.7 ps
   * - Hold slack, func, SS / TT / FF
     - +20.5 / +11.2 / +1.4 ps
     - +20.5 / +11.2 / +0.9 ps
   * - Shift mode setup, SS
     - +3,678.0 ps
     - +3,765.6 ps
   * - Slew pins over 0.32 ns, SS / TT / FF
     - 4 / 1 / 1
     - 1 / 1 / 1
   * - Clock latency, skew, port skew, clock slew
     - 358.9, 53.2, 39.7, 34.5 ps
     - 359.6, 53.8, 40.2, 34.5 ps
   * - Power on the workload (SS), of it macros, leakage
     - 77.68, 51.01, 2.97 mW
     - 77.69, 51.01, 2.97 mW
   * - IR drop, worst rail
     - 0.46%
     - 0.46%
   * - Placed cells, cell area
     - 69,446, 10,635.3 um2
     - 69,458, 10,636.4 um2
   * - Wire length, vias
     - 701,384 um, 873,622
     - 701,399 um, 873,726
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 28 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.9% / 99.8%
     - 99.9% / 99.8%

The tightest hold is unchanged in kind: +0.9 ps at FF between two registers of the read FIFO
(``u_buf.u_read.fifo[0][5]`` into ``fifo[1][4]``), which the ECO did not touch; it moved by
0.5 ps with the rerouted neighbourhood. DRC and LVS pass on the GDS with the ECO's cells, and
equivalence and the RTL proof pass on its netlist. The slew pin is ``igr_port:electrical`` in
``signoff/pending``.

Beside sign-off, on the same final database: the layout check passes (58.1% utilization, SLVT
6.5%, hold buffers 3.58% of cell area), the shift simulation passes through the four chains,
and shift-mode IR reads 0.182% against 0.5% at 43.1 mW (18.3 mW from the simulation's
activity, 24.8 mW for the macros).
