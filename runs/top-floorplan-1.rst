top-floorplan-1: top power grid over the slices
===============================================

The first top floorplan placed the four slices R0 in a row at x = 320, 1320, 2320 and 3320 um and
y = 100 um, on a 4,400 x 2,203.4 um die (west region 320 um, channels 40 um, east region 120 um,
strips 100 um). The slice's views came from its clock tree database (``4_cts.odb``). The top's
TopMetal1 straps take their width, pitch and offset from the slice's own TopMetal1 supply pins: 4 um
wide on a 100 um pitch, with VSS 21 um and VDD 71 um past each multiple of the pitch from the slice's
west edge.

Cause
-----

Three faults showed in the grid step.

The grid builder stopped every top strap 3.28 um short of each slice's edge, because it treats a
block's shapes as obstructions, and the abstract blocked TopMetal1 over the whole slice. The slices'
supply pins were then cut off from the top's nets::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 4 part(s) with 0 cell and 4 block pins.

Straps drawn by a macro grid over the slices lay exactly on the pins but were removed as floating
(``PDN-0200``), since the builder does not count a block's pins as a connection.

With Metal5 straps in the same grid as the Metal1 rails, the builder wanted each rail joined to the
parallel Metal5 above it and stopped on the rails that no strap covers::

    [ERROR PDN-0179] Unable to repair all channels.

A check after top-place-3 found a fourth. Of the Metal5 straps, 100 um apart, only three pieces of
VDD and two of VSS survived. Each strap crossed the other net's via stacks from the rails to
TopMetal1, was cut there, and its pieces were removed as floating.

Fix
---

The abstract's TopMetal1 obstruction is taken out when the views are written, because the slice has
nothing on that layer but its supply straps, which stay pins. A hook after the grid draws each strap
across the slices from the south edge of the die to the north edge and makes it a supply pin. The
Metal5 straps are built in a second pass of the grid builder, with their own connection to TopMetal1.
The Metal5 straps now run midway between two rails, on a pitch of 26 rows (98.28 um), so that no via
stack crosses them. The strap offset of the grid builder is measured to the strap's centre, not its
edge.

=================================  ==============  ==========
Figure                             Before          After
=================================  ==============  ==========
Slice supply pins on the top grid  0 of 8          8 of 8
``check_power_grid`` VDD, VSS      parts cut off   connected
TopMetal1 straps over the slices   none            76
Metal5 straps, VDD and VSS         3 and 2         42 and 23
=================================  ==============  ==========

Not checked: static IR drop at the top, and DRC where the straps meet the slices' pins. The slice's
power grid script says VDD lies 25 um and VSS 75 um past each multiple of the pitch, but the built
slice has VSS at 21 to 25 um and VDD at 71 to 75 um, because the grid builder starts each set with
ground unless told otherwise. The top reads the positions from the slice's abstract, so it follows
the built slice either way.
