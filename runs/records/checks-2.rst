=========================================
Run checks-2: own checks on layout D'
=========================================

The project's own gate-level and floorplan checks were run on layout D' of
pcr_top-route-2 with the signed-off lane, in the simulator with the kit's
cell models and no delays.

The results are given in the following table.

======================  ==========================================  =========================================
Check                   What was run                                Result
======================  ==========================================  =========================================
``scan-shift``          A marker bit and a 256-bit pattern through   Pass: chains of 3,822, 3,823 and 83 flops
                        all seven chains at 25 MHz, test_mode and    at the top, and 1,087 in each lane
                        scan_en high, both resets held off
``xprop-netlist``       Both resets at their minimum length from    Pass
                        an unknown start, placed netlist
``check-floorplan``     Utilization, channels, keep-outs, pin       Pass: lane 52.7%, 3,325 checks; top
                        sides, macro placement, chains, layers      18.1% of the free core, 16,906 checks
``clock-check-top``     Macro and lane clock pins against the       Pass, 16 pins (flat-2)
                        register mean, both corners
======================  ==========================================  =========================================

The floorplan check's new keep-out rule under the lanes was seen to fail on
a port buffer moved into it (pcr_top-route-2). The scan and four-state
checks had been seen to fail in checks-1; they were not changed. The scan
check shifts only: no capture cycle and no ATPG pattern set were run.

The latency bench holds the two fixed latencies to the architecture's 5 and
7 cycles (measured 4 and 3). It now takes tighter limits as plusargs
(``make latency LATENCY_ARGS=...``), and was seen to fail with
``+match_read_limit=3`` ("match read latency 4 cycles, limit 3") and with
``+reload_limit=2`` ("reload latency 3 cycles, limit 2").
