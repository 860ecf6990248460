P3: the partition from a clean checkout
=======================================

Commit ``0ff4294``, cloned afresh, ``make port-place port-check port-constraints port-image
port-abstract THREADS=4``. It is the first run with ``DESKEW_DEPTH`` at 3 and with the chains
stitched inside the placement stage, right after global placement, so that repair sees them::

    synth: 53232 cells
    floorplan: core 116.910 x 329.400 um, die 121.230 x 333.720 um
    place: starting utilization 53.4%
    scan_stitch: 2 scan inputs found off their flop's data net after placement
    scan_stitch: chain 0: length 3106, 3106 flops, clock clk, 4992 um
    scan_stitch: chain 3: length 3105, 3105 flops, clock clk, 4347 um
    wns max -2.71
    tns max -32.30
    report: func setup WNS 21.0 ps, TNS 0.0 ps
    report: cells by flavour L 58061 R 47 SL 81
    check_floorplan: 52 passed, 0 failed

The first attempt stopped in the stitch: timing-driven placement had restructured the gate that
drives D of ``u_deskew`` and ``ds_break`` flops, which left the swap's SI placeholder on the old
net, and the stitch refused it. The stitch replaces every SI net, so it now counts such flops
(two here) instead.

.. list-table::
   :header-rows: 1

   * - Figure
     - P2
     - P3
   * - Cells after synthesis
     - 53,995 (depth 4)
     - 53,232 (depth 3)
   * - WNS, TNS, flow mode, ps
     - -1.1, -7.2
     - -2.7, -32.3
   * - WNS, func mode, ps
     - +9.4
     - +21.0
   * - Band densities
     - 26.7% to 51.8%
     - 27.5% to 49.4%
   * - SLVT cells
     - 30
     - 81

The flow mode leaves ``scan_en`` free, and its worst paths run from ``scan_en`` to scan-enable
pins, one core cycle for a tree of about 12,400 loads. Not checked: hold, the clock tree and
routing.
