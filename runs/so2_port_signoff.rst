SO2: the partition's sign-off after the ECO, with the record
============================================================

``signoff run signoff/igr_port.toml -j 4 --record`` on the partition of run E1 (P6's routes
with 89 threshold swaps), with the flow of commit ``212b161``, about 65 minutes. It wrote ``runs/signoff.csv`` (21
figures). Verdict::

    SIGNOFF FAIL igr_port (not signed off): 24 passed; failed: slack, record; open: ir, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults

``slack`` and ``record`` failed only on their pending rows of the earlier pass, which no item
failed any more (``nothing fails under the pending row igr_port:slack: remove the row``); both
rows are taken out. What stays open::

    fail slew/func/SS: 26 pins over; worst _59103_/A2 0.3497 ns (at most 0.32)
    fail slew/func/TT: 12 pins over; worst _59103_/A2 0.3293 ns (at most 0.32)
    fail slew/func/FF: 27 pins over; worst u_deskew.pin_data[19]$_DFF_P_/SE 0.3398 ns (at most 0.32)
    fail drop/VDD: 0.70952 % (at most 0.5), 4.47 mV at clkbuf_sram_hub (39.312, 235.17)
    fail drop/VSS: 0.85587 % (at most 0.5), 5.39 mV at clkbuf_sram_hub (39.312, 234.9)

An earlier start of this run, on the first write of the ECO's database, failed ``lvs`` with 12
M2 shapes of the database missing from the GDS: that write came after extraction, which drops
the router's patches. The ECO now applies its swaps to the routed database in a session of its
own (``flow/eco_apply.tcl``), and LVS passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - SO1 (P6)
     - SO2 (E1)
   * - Setup slack, func, SS / TT / FF
     - -19.2 / +113.2 / +167.8 ps
     - +4.1 / +113.2 / +167.8 ps
   * - Hold slack, func, SS / TT / FF
     - +23.2 / +9.0 / -0.17 ps
     - +20.8 / +11.4 / +0.7 ps
   * - Shift mode setup, SS
     - +3,739.6 ps
     - +3,762.9 ps
   * - Slew pins over 0.32 ns, SS / TT / FF
     - 26 at SS (TT and FF not read)
     - 26 / 12 / 27
   * - Clock latency, skew, port skew, clock slew
     - 353.4, 43.9, 20.8, 52.5 ps
     - 353.4, 43.9, 20.8, 52.5 ps
   * - Power on the workload (SS), of it macros, leakage
     - 76.0, 51.0 mW
     - 76.04, 51.04, 2.10 mW
   * - IR drop, VDD / VSS
     - 0.71% / 0.86%
     - 0.71% / 0.86%
   * - Placed cells, cell area, utilization
     - 61,716, 9,649 um2, 55.5%
     - 61,716, 9,649.1 um2, 55.5%
   * - Wire length, vias, router markers, DRC markers
     - 653,672 um, 788,803, 0, 0
     - 653,672 um, 788,803, 0, 0 (30,333 in rules that stock blocks break too)
   * - Coverage, lines / branches; mutants, all / control
     - 99.7% / 99.6%; 28 of 30 / 20 of 20
     - 99.7% / 99.6%; 28 of 30 / 20 of 20

The slew misses need buffers or larger drivers, which a threshold swap cannot give; the IR
miss is the row ends beside the bank SRAMs (run P7). The two surviving mutants are those of
the credit allocator that the previous round found to change no output under legal inputs.

After the RTL change of commit ``869288c`` (the checks' arming), ``signoff run
signoff/igr_port.toml --only rtl`` on the same partition proved its final netlist equal to the
changed RTL (``PASS  rtl``).
