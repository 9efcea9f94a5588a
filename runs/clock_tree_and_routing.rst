Clock tree and routing
======================

The stages after placement take the placed database of run m2 through the clock tree, global
and detailed routing, fill cells and the GDS. In the second run (b2) detailed routing ends with no
violation and no antenna fault, and the functional mode meets setup and hold at all three corners
when the sign-off command times the final layout.

Forwarded clock budget
----------------------

In the first run (b1) the constraints still gave the ``result_clk`` output an output delay of
6.5 ns against ``clk``. With propagated clocks the timer took the whole source latency of
``result_clk`` (the tree, the divider on the falling edge and the output pad) as data arrival
against the next ``clk`` edge::

   Startpoint: result_clk (clock source 'result_clk')
   Endpoint: result_clk (output port clocked by clk)
                              9.156   20.065   clock network delay
                                    -12.239   slack (VIOLATED)

The layout cannot repair such a path, and every other path met. The output delay on
``result_clk`` was then dropped from the constraints, and run b2 repeated the stages unchanged.

Channel between the X and Y tiles
---------------------------------

Global routing overflows only in the 76 um channel between the X weight SRAM and the Y template
SRAM, where vertical wires cannot pass over the memories, and about 120 cells of the X channel's
FIFO were placed in that channel. With the layer adjustments of the flow (0.65 on Metal2, 0.5 on
Metal3 and 0.15 above) 255 routing cells exceed the adjusted capacity in run b2, and 5 still do with
no adjustment at all, but each of them has free tracks::

   [INFO GRT-9010] 361 gcell edges exceed the adjusted capacity by 797 tracks; all have free tracks.

The detailed router cleared the 374 violations of its first pass in five iterations and took seconds,
so detailed routing was run despite the overflow. A wider channel, or the X FIFO kept out of it, is
left to the floorplan.

Hold in scan shift
------------------

Hold is repaired in the functional mode at the slow corner with a margin of 0.1 ns. The scan shift
constraints now keep the hold check of the scan inputs against ``clk``, and nine scan inputs miss it
in shift mode by up to 0.74 ns at the slow corner. Adding the shift mode to hold repair was tried
twice. Without further options the repair also took on 4,942 shift setup ends that cannot be met,
because the crossing bound of 7.2 ns between the clocks also covers the tester ports, which have
10 ns of port delay (``rst_n`` to the reset pins, the registers to ``result_data``). It resized
5,600 cells, added 2,300 buffers and left the functional setup slack at 0.017 ns after routing, with
hold still missed by 0.1 ns in the session. With hold repair allowed to break setup, the hold buffers
on a scan input broke the functional bound of 7.2 ns from ``x_sample`` to a fitter register by
0.42 ns. The flow therefore repairs hold in the functional mode alone until the crossing bounds of
the shift constraints leave the tester ports out.

Results
-------

=========  ==========  ==========  ===========  ===============  ===========
stage      WNS (ns)    TNS (ns)    hold (ns)    overflow cells   violations
=========  ==========  ==========  ===========  ===============  ===========
b1 4_cts   -12.239     -12.239     0.104
b1 5_1     -11.888     -11.888     0.148        199
b1 5_2     -11.532     -11.532     0.149                         0
b2 4_cts   0.389       0.000       0.106
b2 5_1     0.454       0.000       0.145        255
b2 5_2     0.501       0.000       0.147                         0
=========  ==========  ==========  ===========  ===============  ===========

The table gives the functional mode at the slow corner in the stage sessions, with estimated wires
up to global routing and extracted wires after detailed routing.

The sign-off command, run on the final layout of b2 for slack, clocks, electrical, routing and
antennas (with the pad and bond pad LEFs added to its platform list in a scratch configuration),
gave:

========  ===========  ===========  ===========
mode      corner       setup (ns)   hold (ns)
========  ===========  ===========  ===========
func      slow         0.437        0.157
func      typical      1.096        0.078
func      fast         1.423        0.026
shift     slow         -8.741       -0.736
shift     typical      -6.436       -0.174
shift     fast         -5.231       0.026
========  ===========  ===========  ===========

Clocks, electrical and antennas passed, and the router's checker found no violation. Routing
failed only on the top layer, because the 73 signal ports are pins on the TopMetal2 bond pads.

Clock arrivals in the stage session at the slow corner on extracted wires:

====================================  ======  =============  ===========
registers                             count   arrival (ns)   spread (ns)
====================================  ======  =============  ===========
``clk`` registers                     4363    1.93 to 2.23   0.31
``clk`` SRAM clock pins               7       1.87 to 2.06   0.19
``sample_clk`` registers              483     1.68 to 1.94   0.26
``result_launch_clk`` registers       18      3.88 to 3.92   0.03
``result_clk`` register (fall)        1       1.90
====================================  ======  =============  ===========

Fill and density
----------------

The GDS has the kit's seal ring and metal fill, with no fill below TopMetal1 over the keep-out. On
the first GDS the kit's density deck passed every global density but failed the 800 um windows of
Metal1 to Metal5 (MnFil.h, 42 windows) and of Activ (AFil.g2, 2 windows)::

   Metal1     Density % = 36.08%  [Min = 35.00%,  Max = 60.00%]
   Violated rules are : {'M1Fil.h', 'M5Fil.h', 'M2Fil.h', 'M3Fil.h', 'M4Fil.h', 'AFil.g2'}

Where rows hold only fill cells, Metal1 is the rails alone (about 20%), because the kit's fill pattern
does not fit the 2.5 um between the rails of two rows. In the tiles the kit's fill finds few gaps
between the wires. The flow's own fill now adds 1.6 um squares wherever they fit, 0.42 um from
other metal and outside the memories, and fills Activ and GatPoly between the cells. Its first
version put GatPoly within 1.1 um of the seal ring (GFil.d, 369 markers), so that fill now keeps
1.5 um from it. On the final GDS the kit's density deck gives:

=========  ===========  ===========
layer      before (%)   after (%)
=========  ===========  ===========
Activ      36.31        36.14
GatPoly    16.49        16.43
Metal1     36.08        45.82
Metal2     36.24        41.34
Metal3     42.33        48.16
Metal4     42.39        49.36
Metal5     43.27        51.60
TopMetal1  49.44        49.44
TopMetal2  41.84        41.84
=========  ===========  ===========

Three windows still fail, and each of them covers the keep-out, which holds no Activ and no fill
below TopMetal1 until the process monitor is placed::

   AFil.g2 polygon: (1600,400;1600,1200;2400,1200;2400,400)
   AFil.g2 polygon: (1860,400;1860,1200;2660,1200;2660,400)
   M2Fil.h polygon: (1600,400;1600,1200;2400,1200;2400,400)

The kit's rule tables for Activ fill, GatPoly fill, Metal1, Metaln and the metal fill found no marker
on the final GDS.

Not checked: the kit's full DRC deck, LVS and the stricter antenna deck.
