P17: the partition on the repaired RTL, with trial T8
====================================================

The partition's first build on the RTL of ``3dcbeb8`` (the repairs of reassembly, the descriptor
queue and the length assertion), with the shift constraints of ``5810b6b`` and the clock ECO's
port-register step, in the main checkout at ``THREADS=10``, started at 18:38 UTC. The cluster was
not built on it.

What changed ahead of it
------------------------

- RTL: 5 reassembly words a subport instead of 3, and a 32-entry descriptor queue instead of 16.
  Synthesis gives 65,187 cells (P16: 53,231) and 15,349 flops (12,467). The frozen outline
  holds at a starting utilization of 58.4% (P16: 53.4%); the floorplan check now bounds it by
  the placement density target of 60% instead of matching the sizing figure of 53%.
- Constraints: shift leaves ``scan_en`` and ``test_mode`` free and times the test pins from the
  tester's clock at slot 4; the flow's own mode gives ``scan_out`` 680 ps.
- Clock ECO: a register on a port path more than 35 ps from the mean clock arrival moves to a
  leaf on time within 40 um (for SO24's chain head). Read on the tree database of a build of
  ``a791084``'s RTL: 1,147 port registers found, two 31 and 36 ps early, no leaf within the
  bounds, so nothing moved.

P17 by stage
------------

=====================  ===========  ==========  ===========================================
Stage                  Setup, ps    Hold, ps    Notes
=====================  ===========  ==========  ===========================================
placement                                       starting utilization 58.4%, 61% placed; 4
                                                chains of 3,837 and 3,838 flops, chain 3
                                                5,485 um
tree                   -9.2         +12.3       flow mode; 6,090 hold buffers; registers at
                                                484.3 ps at SS, SRAMs 127.6 ps ahead
global route, before   -259.7       -39.3       3,508 setup endpoints
global route, after    -117.5       -22.9       TNS -36,520 ps; 2,166 slew buffers, 225 timing
                                                buffers, 729 hold buffers; wire 935,301 um
                                                (P16: 700,391 um)
=====================  ===========  ==========  ===========================================

After the global route's repair 3,441 endpoints still miss setup. The worst paths end at the
SRAMs' write data (867 endpoints into ``wd_in``), then at the reassembly words (293) and the
credit unit's ABR registers (195). The worst path before repair runs from the write queue's
``alternate`` select in the north band (y = 272 um) through a fanout of 31 to the data
multiplexer of bank 2 low, which placement put at (111, 70) um, south of the lower bank row,
and back up to the SRAM at y = 219 um: a BUFx24 drives 62.7 fF, with 576 ps of slew and
255 ps of wire at the pin.

.. image:: images/p17_igr_port_global.png
   :width: 240

*P17 after the global route: the cells fill the south band and both streets evenly, up to the
SRAMs' keep-outs.*

Read again on the repaired database (``7_2_repair.odb``, global-route wires, SS, flow mode),
the endpoints under 0 ps fall in these groups:

============================================ ========= ==========
Endpoints                                    Count     Worst, ps
============================================ ========= ==========
reassembly words (``word_data``)             679       -44.6
SRAM write data, low halves (``wd_in``)      246       -117.5
descriptor queue entries (``slot``)          227       -56.0
SRAM write data, high halves                 199       -100.6
write queue words (``queue_data``)           139       -56.1
SRAM addresses                               37        -63.9
credit unit ABR                              39        -18.5
============================================ ========= ==========

The SRAM inputs are the ones that the clock ECO's SRAM chains take up later (the SRAMs' clock
leads the registers by about 130 ps at this stage); the register endpoints are not. The worst
reassembly path starts at the ``mode`` register and runs through the new entry logic to a
fanout of 56 into the words' load enables, 29 cells deep.

With the starting utilization 1.6 points under the global placement's density target of 0.60
(P16 had 6.6), the placer can only spread the cells evenly over the core, so logic cannot
gather near the SRAMs it feeds. The wire grew by a third against P16 for 22% more cells.

Trial T8
--------

T8 is the same netlist with ``place_density`` 0.66 (6.6 points over the starting utilization,
as P16 had), in its own checkout and build folder at 5 threads, from synthesis to the global
route. Its tree stage read -3.5 ps of setup and +13.4 ps of hold (5,944 hold buffers), against
P17's -9.2 and +12.3; the longest chain is 6,044 um.
Its global route gives 889,092 um of wire (P17: 935,301 um) and, before repair, -305.7 ps of
setup and -24.5 ps of hold, worse than P17's -259.7 and -39.3 in setup. The worst path runs
from the write queue's ``bw_valid`` through a fanout of 43 into bank 3 high's write data; read
by endpoint before repair, the reassembly words lead (438) ahead of the SRAM write data (441 in
both halves). Its repair had not finished when this record was written, so T8 decides nothing
yet: the denser placement shortens the wire by 5% but does not, before repair, shorten the
write path, whose multiplexers fan out to SRAMs in both bank rows.

What was not done
-----------------

The cluster was not built on the repaired RTL, and neither level was signed off on it, so no
figure of this record is a sign-off figure. The clock ECO's port-register step was read on a
tree database only.
