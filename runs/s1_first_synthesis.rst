===========================================
Run S1: First Synthesis and the Lane Count
===========================================

1 Purpose
=========

The first synthesis of the full RTL counted the cells for four and five
search lanes, to set ``LANES`` to the value whose count lies nearest 50,000
among those that meet the batch bound. Three lanes take about 327 cycles a
pair in the search's unit bench and cannot meet the bound.

2 Result
========

Both builds used the slow-corner libraries of all three thresholds, registers
kept, and the functional constraints. The table lists the synthesis summary of
each.

==============================  ==================  ==================
Figure                          LANES = 4           LANES = 5
==============================  ==================  ==================
Cells                           50,512              54,999
Cells without buffers           50,367              54,846
Flops                           11,201              12,055
Clock gates                     157                 168
Cell area (um2)                 7,451               8,101
Cell area after scan (um2)      8,269               8,981
SLVT / LVT / RVT (% of cells)   15.9 / 15.4 / 68.7  15.7 / 16.0 / 68.4
Estimated slack (ps)            +31.7               +5.8
==============================  ==================  ==================

Four lanes lie 512 cells from 50,000 and five lie 4,999 cells from it, so
``LANES`` is 4. The scan-swapped cell area of 8,269 um2 sizes the outline
(specification, section 9).

3 Paths
=======

The worst paths with ideal clocks and no wires were the Gram engine's group
step counter into the width mask (-14 ps, one full-adder sum bit with 18
loads), the row-phase register of preparation into the row vector of select
(+86 ps) and the column phase of select into the lanes' cross inputs
(+138 ps). They were left to placement, which buffers the high-fanout nets.
