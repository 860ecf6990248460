P4: the partition's clock tree and its SRAM branch
==================================================

Commit ``16c49d5`` (tree stage), ``make port-cts THREADS=8`` on the P3 placement of commit
``d475ead``. The tree is built for the registers alone, with LVT buffers (BUFx4 to BUFx12)
and clock wires estimated on M5. The nine SRAM clock pins are taken off the net first.

The first tries hung each SRAM on a tree net near it through a buffer of its own. The leads
came out between 37 and 101 ps, and sizing the branch buffers afterwards made it worse
(-30 to +81 ps): the upper tree nets that gave the early arrivals lie far from the SRAMs, so
each branch loaded them with a long wire and slowed the registers below them. The SRAMs now
get a small tree of their own straight from the clock port (a hub at their centre and a buffer
beside each clock pin), and a delay line between the port and the hub would take up any
remaining lead. With no line the lead was 110 to 126 ps; one line buffer added 65 ps, so the
flow keeps one::

    sram_clock: mean register clock arrival 443.9 ps over 1552 registers, SRAM target 373.9 ps
    sram_clock: SRAM tree alone arrives at 334.0 ps
    sram_clock: 65.0 ps a line buffer, 0 more
    sram_clock: 1 line buffers, registers at 460.5 ps, SRAMs at 399.0 ps, lead 61.5 ps

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock arrival, SS
     - Lead on the registers' mean
   * - ``u_buf`` banks 0 to 3, eight macros
     - 396.9 to 406.0 ps
     - 54.5 to 63.6 ps
   * - ``u_vlbm.u_link``
     - 379.6 ps
     - 80.9 ps

Repair after the tree, in the flow's own mode with both corners loaded::

    [INFO RSZ-0094] Found 1973 endpoints with setup violations.
    [INFO RSZ-0046] Found 1206 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2127 hold buffers.
    worst slack max -2.55
    worst slack min 9.10
    tns max -37.71
    Design area 21335 um^2 55% utilization.

The setup misses that remain start at ``scan_en``, whose tree reaches all 12,422 scan flops in
the flow's own mode; sign-off holds ``scan_en`` in every mode. Hold repair found its worst
endpoints at the deskew input registers (-66 ps at the fast corner), where the lane inputs
arrive at the registers' mean clock arrival and 5% of a 460 ps tree separates early from late.

Not checked here: the stage log was overwritten by a later start of the same stage that was
stopped, so the lines above are taken from the run's console; the reports
``cts_setup.rpt``, ``cts_hold.rpt`` and ``cts_sram_clock.txt`` are the run's own.
