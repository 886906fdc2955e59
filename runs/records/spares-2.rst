==========================================================
Run spares-2: spare islands by logic density within 150 um
==========================================================

.. sectnum::

Cause
=====

Release 1.3 placed spare islands by a share of the cells, about 1% of a
level's placed cells, at the centroids of each unit's cells. ECO 2 then
found its spares up to 195 um from the pins that they joined and its
inverter 416 um from its driver, beyond the 150 um reach of the ECO
procedure. ``scripts/spare_reach.py`` measures, for every logic cell of a
DEF, the Manhattan distance between cell centres to the nearest spare of
each type of the island mix; spares, island ties, other tie cells, fillers,
taps, diodes, decaps and macros are left out. On release 1.3's final layouts
it gives the following worst and 99th-percentile distances in um.

=========  ======================  =====================
Type       Top, 48 islands         Lane, 7 islands
=========  ======================  =====================
inv        851.8 / 497.7           164.6 / 146.8
nand2      848.1 / 506.1           164.2 / 146.1
nor2       845.9 / 509.3           161.9 / 146.7
mux2       845.4 / 520.1           170.8 / 153.1
dfrtp      836.8 / 526.9           174.7 / 154.8
=========  ======================  =====================

The top's worst cell stood in the strip under the lanes, 850 um from its
nearest island; the lane's were its pin buffers in the north rows.

Fix
===

``flow/spares.tcl`` now plans the islands on the legalized placement so
that every placed cell, every signal pin of the level and of its macros, and
every free site within 100 um of a placed cell lie within 125 um of an
island site: the 150 um reach less 25 um for the island's size, its
legalization and later buffers. Tiles of a diamond lattice are served first,
the rest by a greedy cover, and islands that others make redundant are
dropped. Islands keep the mix, tie, clocking and naming of release 1.3. An
island may stand in a soft-blocked channel, but not within 60 um of the
open band: one island at the mouth of a match channel left four gcell edges
one track over there.

Planned on the grade's placed top, the island count against the stated
reach is given in the following table (planning runs only, not full
layouts).

=================  ========  ===========================  ===============
Reach (um)         Islands   Usable spares, share         Worst (um)
=================  ========  ===========================  ===============
150                165       3.4%                         128
175                121       2.5%                         154
200                96        2.0%                         172
250                63        1.3%                         229
=================  ========  ===========================  ===============

The specification keeps the 150 um reach and states the count that follows
from it. ``make spare-reach-bad`` takes out the island that alone serves the
most cells from a copy of a passing DEF and passes only if the check then
fails on reach: the lane's placed DEF without ``spare_datapath_2`` gave a
worst of 253.1 um, 4,618 cell and type pairs beyond 150 um.

Result
======

The islands are held where they were legalized (``FIRM``), since the clock
tree stage's legalization had moved the lane's islands by up to 70 um and
left cells 182 um from a spare. The top's plan also serves free sites within
150 um of a cell, for a reg_clk tree buffer that stood 170 um from an island
in the empty corner east of the lanes. On the grade's final layouts:

============================  ===============  ===============
Figure                        Top              Lane
============================  ===============  ===============
Islands                       176              10
Usable spare cells            2,288            130
Share of placed cells         3.55%            1.44%
Worst distance, all types     134.3 um (a21oi) 131.9 um (inv)
Cell and type pairs beyond    0                0
============================  ===============  ===============

The counts come from ``make check-floorplan`` and the distances from ``make
spare-reach`` on the final DEFs, both of which pass. The islands add about
1,550 cells to the top and 40 to each lane over release 1.3's share.
