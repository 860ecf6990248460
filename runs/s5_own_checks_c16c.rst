S5: the project's own checks on C16c with P12
=============================================

On C16c's final layout, with the partition of P12 (RTL and flow of the commits of this run's
day; sign-off's extraction of C16c from SO21 and of the partition from SO19), 07:30 to 08:13.

* ``make layout-check DESIGN=igr_cluster``: PASS on all nine figures (utilization 87.6%, SLVT
  0.7%, hold buffers 1,733 cells, 126.3 um2, 4.73% of cell area, channels 9.666 um, 15,234 cells
  in the north strip and none outside it).
* ``make cluster-shift-sim`` on C16c's and P12's final databases (07:48 to 08:13): PASS, 34
  chains of 104 to 3,557 flops, 3,653 shift cycles, zero fill, the four phases from the test
  controller.
* ``make flat-timing FLAT_JOBS=2 FLAT_THREADS=2 FLAT_TOP=<SO21's folder>`` (07:50 to 08:08):
  FAIL::

      SS func/capture  setup WNS -58.39 ps, TNS -12364.06 ps, 590 endpoints (lane_data_p3[115] into u_port3/u_deskew.pin_data[115])
      FF func/capture  hold  WNS  -0.89 ps, 1 endpoint (the scan path into cfg_rdata[224], as at sign-off)
      FF shift         hold  WNS -14.87 ps, TNS -2488.13 ps, 402 endpoints (rdrsp_data_p7[178], output hold)
      register to register across the partitions' pins: setup at least +20.2 ps at SS, hold at least +4.7 ps at FF

  Against S4 on C15 (-27.6 ps on 116 lanes, -16.3 ps on 420 outputs in shift): the lanes of
  port 3 now carry the hold ECO's delay cells, which cost setup at sign-off too (SO20, -6.9
  ps), and the tree stands about 40 ps later.
* Not run on C16c: shift-mode IR (last on C15, S4: 0.457%), for want of time.
