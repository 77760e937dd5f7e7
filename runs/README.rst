Runs
====

Every run uses the flow in ``flow/`` through ``make`` on this machine
(``NUM_CORES=8``). Timing is at the slow corner (1.08 V, 125 C) with
placement parasitics and ideal clocks unless a record says otherwise.
Figures left empty were not reached by that run.

========================= ======== ======== ============ ========== ======== ========== ===== ==================
run                        flow     RTL      stage        WNS (ns)   TNS (ns) hold (ns)  DRC   area
========================= ======== ======== ============ ========== ======== ========== ===== ==================
synthesis                  8ceb350  e9c6238  synthesis                                          44,946 cells,
                                                                                                2,947,236 um2
base, first placement      0964d7c  8ab9c54  resized      -2.835     -30.6    -0.173           40.3% of the core
                                             (global)     (func)     (func)   (func, fast)
========================= ======== ======== ============ ========== ======== ========== ===== ==================

Overflow is estimated at global routing, which no run has reached yet.

Records:

- ``synthesis.rst``: first synthesis of the real RTL, cells by kind.
- ``place_scan_enable.rst``: the scan enable that synthesis merges away, the
  scan inputs' edge through the panel A pads, and the functional paths.
- ``ci_flow_first.rst``: what the first ci-flow runs caught (macros off the
  row grid, spares without supplies, a floating VSS rail) and what is left.
- ``check_floorplan_broken.rst``: the floorplan check failing on a rotated
  macro moved into the keep-out.
