=====================================
Run checks-1: scan and reset checks
=====================================

The project's own gate-level checks were run on layout C of pcr_top-route-1
with the signed-off lane, in the simulator with the kit's cell models and no
delays.

The results are given in the following table.

==================  ==========================================  =========================================
Check               What was run                                Result
==================  ==========================================  =========================================
``scan-shift``      A marker bit and a 256-bit pattern through   Pass: chains of 3,822, 3,823 and 83 flops
                    all seven chains at 25 MHz, test_mode and    at the top, and 1,087 in each lane
                    scan_en high, both resets held off
``xprop-netlist``   Both resets at their minimum length from    Pass: match_ready, pose_valid and reg_ack
                    an unknown start, 240 cycles, one ID read   known in every cycle, ID read correct
``xprop-rtl``       The same on the RTL                         Pass
==================  ==========================================  =========================================

Each check was seen to fail once on a bad input: the scan shift with an
expected lane chain of 1,086 flops, and the four-state run with both resets
never asserted (341 unknown control outputs). The scan check shifts only. No
capture cycle and no ATPG pattern set were run.
