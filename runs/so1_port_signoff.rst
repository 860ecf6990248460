SO1: the partition's first whole sign-off
=========================================

``signoff run signoff/igr_port.toml -j 8`` on the P6 layout (commit ``5def99c``, final
database written from the routes before the ECO stage was added), 47 minutes. Every check
ran. Those that failed only because a pending row of the earlier round still stood (equiv,
lvs, drc, routing, antenna, placement, macros, grid, gatesim, crossings, power, corners,
parasitics, clocks, sdc, constrained, exceptions) passed their own items, and the rows were
taken out. What the run found open::

    fail setup/func/SS: -0.01921 ns (at least 0), u_buf.read_bank[2]$_SDFFE_PP0P_/QN to
         u_buf.gen_bank[2].u_low.u_ram/wd_in[25]; 10 of 25978 endpoints miss, by 0.05351 ns in all
    fail hold/func/FF: -0.000169 ns (at least 0), u_vlbm.input_data[106]$_DFF_P_/QN to
         bw_data[106]$_DFF_P_/D; 2 of 25978 endpoints miss, by 0.000222 ns in all
    fail slew/func/SS: 26 pins over; worst _59103_/A2 0.3497 ns (at most 0.32)
    fail drop/VDD: 0.70952 % (at most 0.5), 4.47 mV at clkbuf_sram_hub (39.312, 235.17)
    fail drop/VSS: 0.85587 % (at most 0.5), 5.39 mV at clkbuf_sram_hub (39.312, 234.9)
    fail constant_output: 8 constant outputs not listed ... cfg_rdata[24] ...
    fail unread_input: 14 unread inputs not listed ... cfg_wdata[11] ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - -19.2 / +113.2 / +167.8 ps
   * - Hold slack, func, SS / TT / FF
     - +23.2 / +9.0 / -0.17 ps
   * - Shift mode setup, SS
     - +3,739.6 ps
   * - Clock latency, skew, port skew, slew
     - 353.4 ps, 43.9 ps, 20.8 ps, 52.5 ps
   * - Power on the workload (SS), of it macros
     - 76.0 mW, 51.0 mW
   * - IR drop, worst rail
     - 0.86% (VSS)
   * - Placed cells, cell area, utilization
     - 61,716, 9,649 um2, 55.5%
   * - Wire length, vias, router markers, DRC markers
     - 653,672 um, 788,803, 0, 0 (30,333 in rules that stock blocks break too)
   * - Coverage, lines / branches
     - 99.7% / 99.6%
   * - Mutants, all / control
     - 28 of 30 / 20 of 20

The setup misses are the SRAM write-data paths, which lose the SRAM clock's lead; the hold
misses are two bus registers at the fast corner by under a picosecond. The scripted ECO
(``flow/eco.tcl``) extracted the routed wires and read the same slacks as sign-off (-19.21 and
-0.17 ps), then repaired 19 slew nets with 14 buffers, 18 setup endpoints and 22 hold endpoints
with every placed cell locked, and placed and refilled cleanly. Its reroute went through the
whole die again (10% after 4 minutes of its first round, with no marker) and was stopped for
time, so the final database of this pass is the one without the ECO. A reroute limited to the
changed nets is the next step. The IR miss sits at the SRAM clock
hub in the middle band, which the partition's grid feeds over its 41 M6 pin shapes only.

The register bits that no register has (read bits 24 to 31, write bits 11 to 15 and 24 to
31) and ``test_mode``, which the partition does not use, are now listed with their reasons;
``--only structure`` then passed. ``runs/signoff.csv`` was not written: the run was not made
with ``--record``.
