SO10 and SO11: the partition's sign-off on P12
==============================================

``signoff run signoff/igr_port.toml -j 7 --record --out build/signoff/igr_port`` on the
partition of run P12 (final database, GDS and views of P12; RTL of ``1c73aa0``, flow of
``cae88b3``), twice: SO10 (16:44 to 17:10 on the run's day, beside the cluster's run C10) with
the pending row ``igr_port:electrical`` still in ``signoff/pending``, and SO11 (17:15 to 17:46)
with that row removed. Each run wrote the partition's figures to ``runs/signoff.csv``; SO11's
stand there.

SO10's verdict::

    SIGNOFF FAIL igr_port (not signed off): 26 passed; failed: electrical; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults, record
    fail pending/*: nothing fails under the pending row igr_port:electrical: remove the row

SO11's verdict::

    SIGNOFF PASS igr_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
    faults, record

The items that were open or close on SO8 (P11), as SO11 reads them::

    PASS electrical slew/func/SS 0 pins over; worst _83520_/A2 0.2714 ns (at most 0.32)
    PASS slack setup/func/SS 0.006865 ns, u_buf.alternate[7]$_SDFF_PP0_/QN to u_buf.gen_bank[2].u_high.u_ram/wd_in[41]
    PASS slack hold/func/FF 0.000912 ns, u_buf.u_read.fifo[0][5]$_DFFE_PP_/QN to u_buf.u_read.fifo[1][4]$_DFFE_PP_/SI
    PASS clocks port_skew/func/SS/clk_core 0.040168 ns (at most 0.048485); 0 of 1135 port registers over
    PASS clocks slew/func/TT 34.509 ps (at most 60); 0 of 12434 pins over
    PASS ir drop/VSS 0.45508 % (at most 0.5), 2.87 mV at u_vlbm.u_link.u_ram

.. list-table::
   :header-rows: 1

   * - Figure
     - SO8 (P11)
     - SO11 (P12)
   * - Setup slack, func, SS / TT / FF
     - +6.8 / +131.6 / +196.7 ps
     - +6.9 / +131.4 / +197.1 ps
   * - Hold slack, func, SS / TT / FF
     - +20.5 / +11.2 / +0.9 ps
     - +20.5 / +11.2 / +0.9 ps
   * - Shift setup, SS
     - +3,765.6 ps
     - +3,765.7 ps
   * - Slew pins over 0.32 ns, SS / TT / FF
     - 1 / 1 / 1
     - 0 / 0 / 0 (worst 0.2714 ns at SS)
   * - Clock latency, skew, port skew, clock slew
     - 359.6, 53.8, 40.2, 34.5 ps
     - 359.6, 53.8, 40.2, 34.5 ps
   * - Power on the workload (SS), of it macros, leakage
     - 77.69, 51.01, 2.97 mW
     - 77.69, 51.01, 2.97 mW
   * - IR drop, worst rail
     - 0.46%
     - 0.455%
   * - Wire length
     - 701,398 um
     - 701,293 um

DRC ran the deck on 89 of the die's 442 windows, as the command samples them, and judged no
marker; LVS traced the GDS's metal to the cells' pins (the kit has no LVS deck). The mutants'
two survivors are the credit allocator's, as on SO8. The partition now signs off; its pending
row is gone.
