E1: threshold-swap ECO on the routed partition
==============================================

``make port-views THREADS=8`` on the routed partition of run P6: the new ECO stage
(``flow/eco.tcl``, settings in ``flow/igr_port.eco.tcl``), then the final database, GDS and
hand-off views from it. The cluster's views in ``build/igr_port/views`` are these.

Two ways of repairing the routed database were tried first and dropped:

- The ECO of the previous pass (repair_design, repair_timing with buffers, a locked placement,
  incremental global route, then ``detailed_route``) re-routed the whole die instead of the
  changed nets. With the wires of the 99 changed nets taken off beforehand, the first round
  still counted 1,156,576 markers at 40% and 1,863,358 at 60%, against 6,899 at 30% in the
  partition's own first routing: the router laid new wires beside its own old ones. It was
  stopped.
- ``repair_timing -setup -sequence vt_swap`` stopped with a segmentation fault (exit 139)
  after ``Repairing 14 out of 14 (100.00%) violating endpoints``.

The stage kept is a threshold swap of its own. The R, L and SL flavours of a cell share its
layout except the implant, so a swap moves no pin and needs no wire; the stage checks that no
cell moved, appeared or went. It extracts the routed wires as sign-off does, then:

- setup: every data-path cell on a path under +3 ps goes one flavour faster, a round at a time
  (cells that drive a clock net are left alone, so that the insertion delay that the cluster
  balances against stays as built);
- hold: every data-path cell on a path under 0 ps goes one flavour slower, kept only where the
  worst setup slack stays at +3 ps.

::

    eco: before
    worst slack max -19.21
    worst slack min -0.17
    eco: setup round 1, 84 cells one flavour faster
    eco: setup round 2, 0 cells one flavour faster
    eco: hold round 1, 5 cells one flavour slower
    eco: hold round 2, 0 cells one flavour slower
    eco: 89 swaps, 5 of them for hold
    eco: after
    worst slack max 4.12
    worst slack min 0.70

82 cells went from LVT to SLVT, 2 from RVT to LVT and 5 from LVT to RVT
(``build/igr_port/reports/eco_swaps.txt``). The tightest paths afterwards are an SRAM write
(``u_buf.oldest[2]`` into ``gen_bank[3].u_high``, +4.1 ps at SS) and the bus registers that
missed hold (``u_vlbm.input_data[101]`` to ``bw_data[101]``, +0.7 ps at FF). The mean
register clock arrival that the final stage writes for the cluster is 377.4 ps at SS and
242.9 ps at FF. The slew misses need buffers or larger cells, which a swap cannot give; they
stay open. Sign-off of this database is run SO2.
