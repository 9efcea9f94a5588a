Scan stitching order
====================

The first placed trial netlist missed the clock by 0.90 ns. The worst path started at a fitter
amplitude register of the reference channel whose output carried 0.23 pF at a slew of 1.45 ns, and
the subtractor register at its end had been pulled to the north edge, 1.2 mm from the rest of its
channel::

   3  0.231  1.453  1.283  1.283 ^ u_core.u_channel_ref.u_fitter.amplitude[0][11]$_DFF_PP0_/Q
                                  -0.895   slack (VIOLATED)

In that run the chains were ordered in full-height strips across the core and stitched between the
two global placement passes. Each strip crosses the empty areas between the tiles, so some chain
neighbours sat hundreds of microns apart, and the second pass pulled the registers at both ends of
such a hop towards each other. The hop wires also loaded functional nets.

The chains now follow a Hilbert curve over the core and are stitched after the last placement
pass, so that no hop moves a cell. Every hop longer than 100 um from a register starts at a buffer
beside that register. Buffering the hop from the scan input pad as well (run t3) made the paths from
the converter pins to the first scan register slower, because a one-fold buffer drives the long
wire worse than the pad, so that hop stays unbuffered.

===  =========  =========  ================================
run  WNS (ns)   TNS (ns)   change
===  =========  =========  ================================
t1   -0.895     -1.337     strips, stitched between passes
t2   -0.552     -2.152     Hilbert curve, stitched last
t3   -0.342     -2.405     every long hop buffered
t4   -0.237     -1.295     pad hop unbuffered
===  =========  =========  ================================

All figures are at placement with ideal clocks at the slow corner, on a netlist that the project's
synthesis script made from the same RTL before the shared netlist existed. The chains were checked
for count, length and ends by the floorplan check, not by a shift simulation.
