=====================================
Run size-1: first synthesis and size
=====================================

The lane was synthesized at the slow corner (ss_100C_1v60, 12.0 ns) with the
flow's synthesis script at three multiplier settings, to set LANE_MULTS as
near as possible to the planned 16,000 cells. Counts are before scan swap, so
every register is counted once and each becomes one scan flop later.

The counts are given in the following table.

============  ======  =========  ===========  ====================
LANE_MULTS    Cells   Registers  Area (um2)   Against 16,000
============  ======  =========  ===========  ====================
9             7,898   1,087      76,349       49%
5             6,895   1,137      67,772       43%
3             6,070   1,137      60,552       38%
============  ======  =========  ===========  ====================

Every setting is far below the plan, so LANE_MULTS stays at 9, the nearest.
The nine signed 12 by 16 multipliers, three squarers and the input registers
make up most of the lane, and going from 9 to 3 multipliers saves only 1,800
cells because the products are then muxed and held over three cycles. No logic was added to
reach the planned size and none was removed.

The lane at 50% utilization is therefore about 368 um by 479 um instead of
520 um by 680 um. The outline of the top is still set by the macro column and
row, so it keeps the plan's first sizing.

The top's own logic was counted unit by unit in trial runs, given in the
following table (registers included, lanes and macros excluded).

==================  ======
Unit                Cells
==================  ======
pcr_edge_check      11,442
pcr_sprt_ctrl        5,758
pcr_sampler          1,935
pcr_pose_out         1,690
pcr_hyp_queue        1,466
pcr_regs             1,186
pcr_match_in           671
pcr_stream             359
pcr_reg_bridge         170
==================  ======

The edge check holds six squarers, two multiply-accumulate units for the area
test and the triple register, which puts the top above its planned 17,000
cells before the solver is counted. The figure for the whole top is in the
placement record. After the solver was reworked onto four shared
multipliers, the whole top synthesized to 42,188 cells with 7,728 registers,
against the size limit of 51,000.
