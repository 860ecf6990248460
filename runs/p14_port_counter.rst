P14: the partition on the counter change, to GDS
================================================

``make port-views THREADS=6`` in an empty build folder of its own, RTL of ``07e4441`` (the
framing and malformed events of a cycle summed into a register before the counter adds them),
flow of ``cdc0160``, beside C18. Its first detailed routing was killed at round 8 when the
machine ran out of memory (the router at about 26 GB beside three flat-timing sessions of up to
9 GB each); its second was stopped at 15:35 on the run's day to give the machine to C19, so P14
ends at global routing.

=====================  ===========  ==========  ===========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ===========================================
placement                                       starting utilization 53.0% on the frozen core
tree                   -0.3         +13.1       flow mode
global route, after    -50.4        +4.5        flow mode; TNS -1,525 ps (P13: -95.1 ps,
                                                -18.7 ps, TNS -5,462 ps)
=====================  ===========  ==========  ===========================================

The event counter is gone from the worst paths (P13's worst at every stage from global routing
on); the worst is now ``u_vlbm.input_fc_subport[1]`` into ``u_vlbm.end_dropped[5]``, -50.4 ps
before the threshold-swap ECO, which took P12 from -107.2 ps at this stage to +6.9 ps.

Continued in a later session on the same machine, its build folder moved under the main
checkout (every stamp unchanged), ``make port-views THREADS=8`` from detailed routing:

=========================  ===========  ==========  ===========================================
Stage                      Setup, ps    Hold, ps    Notes
=========================  ===========  ==========  ===========================================
detailed route                                      0 markers, 57 minutes, router peak 29.5 GB
threshold-swap ECO         -66.3 to     -4.5        2,187 cells one flavour faster, none slower
                           -30.1                    for hold
clock ECO, chains sized    see below                stopped: bank 3 high +117.7 ps of setup
on P13                                              in, -8.7 ps of hold in
clock ECO, chains sized    see below                stopped at 19 markers after the retry
from readings                                       below
clock ECO, trunks without                           0 markers
the rule in the routing
final (flow mode)          -18.5        -4.4        mean register clock 373.9 ps at SS,
                                                    238.4 ps at FF (P13: 384.7 and 245.1)
=========================  ===========  ==========  ===========================================

After the threshold swaps the worst setup paths were the inputs of bank 3 high (-30.1 ps) and
bank 2 high (-28.0 ps), which the SRAM clock chains serve, and the reset input ``rst_n`` into
``u_regs.framing_sum`` (-18.8 ps), the sum register that ``07e4441`` added, with a synchronous
reset: 400 ps of input budget, then about 470 ps of reset fan-out wire to a register whose leaf
sees the clock 41 ps before the partition's mean. The sums need no reset (their event registers
have one), and the RTL change that drops it is built as P15.

The SRAM chains fixed in the settings, sized on P13's routes, gave bank 3 high six BUFx2: on
P14's routes that read +117.7 ps of setup and -8.7 ps of hold at its inputs. The clock ECO now
sizes each chain from the build's own readings by the cells' delays (``flow/clock_eco.tcl``,
rule in ``flow/igr_port.clock_eco.tcl``). On P14 it gave, in ps:

==================  ================  ================  ===========================
SRAM                as routed         with chain        chain
                    setup / hold in   setup / hold in
==================  ================  ================  ===========================
bank 3 high         -30.1 / 77.3      33.5 / 39.6       2 BUFx2, BUFx4
bank 2 high         -28.0 / 103.9     35.6 / 66.2       2 BUFx2, BUFx4
bank 0 high         1.7 / 65.8        23.1 / 52.5       BUFx4
bank 0 low          2.9 / 102.9       24.3 / 89.7       BUFx4
bank 2 low          0.9 / 102.7       22.0 / 89.8       BUFx4
==================  ================  ================  ===========================

The other four SRAMs had at least 15 ps of setup at their inputs and got no chain. The detailed
routing of the ECO stopped each time with DRT-1231 at ``u_buf.queue_data[0][664]/SE``, a pin
that the stage had not touched; the retry, now from the stage's own state (every net it changed
routed again), stuck at 19 markers, as P13's at 20: spacing between VDD and the partition tree's
trunk nets ``clknet_0_clk``, ``clknet_1_0_1_clk`` and ``clknet_1_1_1_clk`` on M1 and M2, whose
pins and cells the stage had not changed; the router rips them up around the changes, and
their non-default rule (double spacing) failed at the trunk buffers' pins beside the rails. With
the rule taken off the six nets that had one for the ECO's routing, the retry reached 0
markers. The hold miss of the final report (-4.4 ps at FF, ``u_vlbm.input_data[96]`` into
``bw_data[96]``) is inside the partition, which has no hold ECO stage.

SO22: the partition's sign-off on P14
-------------------------------------

``signoff run signoff/igr_port.toml -j 3 --record --out build/signoff/igr_port`` on P14's final
database, 19:36 to 20:42 on the run's day. The tool's last line::

    SIGNOFF FAIL igr_port (not signed off): 26 passed; failed: routing; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

``routing`` failed only because the pending row ``igr_port:routing`` (P13's 20 markers) named
nothing that still fails; the row is removed. The slack lines::

    fail setup/func/SS: -0.018549 ns (at least 0), rst_n to u_regs.framing_sum[0]$_SDFF_PN0_/D; 2 of 26068 endpoints miss, by 0.03512 ns in all
    fail hold/func/FF: -0.004407 ns (at least 0), u_vlbm.input_data[96]$_DFF_P_/QN to bw_data[96]$_DFF_P_/D; 3 of 26068 endpoints miss, by 0.007683 ns in all

The flow's final report read -18.54 and -4.41 ps on the same paths. Other figures of the run:
static IR 0.455% (2.87 mV at 1.25 times the workload peak, limit 0.5%) on 77.9 mW at SS, of which
51.0 mW is the SRAM power estimate; DRC, LVS (metal traced, no device deck), equivalence,
gate-level simulation, crossings, clocks, electrical and mutants pass. The project's own checks
on P14's final database: the shift simulation passes through its 4 chains (3,213 shift cycles),
and shift-mode IR reads 0.181% on VDD and 0.182% on VSS (43.3 mW on the grid, 24.8 mW of it the
SRAM estimates) against 0.5%.

.. image:: images/p14_igr_port.png
   :width: 240
