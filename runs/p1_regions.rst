===============================================
Run P1: Placement Regions and the Overflow Wall
===============================================

1 Failure
=========

The first placements fenced only the registers of preparation into a region
of about 2,300 um2 between ``u_own`` and the cross store. Preparation's
combinational logic (8,487 cells, 903 um2) was left free and piled up against
the region's west edge. Timing repair then added buffers there, and global
routing failed with 192 edges short in a wall of horizontal overflow near
x = 110 um. Setup at placement also moved from run to run between -36.6 and
-107.7 ps before repair, led by paths from select into preparation through a
slow RVT cell.

2 Cause and Fix
===============

A fence that holds a unit's registers but not the logic between them forces
that logic to cross the fence edge on every path. Each region now takes its
registers together with the logic that feeds only them. The preparation
region keeps the planned box in the gap and adds an arm north past
``u_cross1`` (3,775 um2 at 55% density, against the plan's 2,300). Select has
its own region of 1,200 um2. The lanes are not fenced, because a lane fence
beside select cost -254 ps on the broadcast.

3 Before and After
==================

The table compares the placement before and after the change.

================================  ====================  ==============
Figure                            Before                After
================================  ====================  ==============
Setup after placement (SS)        -36.6 to -107.7 ps    +0.1 ps
Area over routing capacity        about 6%              0.3%
Global route                      192 edges short       no overflow
================================  ====================  ==============

The region sizes differ from the plan's estimate. The specification gives the
regions as built.
