Density fill around the keep-out and the SRAMs
==============================================

The GDS of run f3 left nine 800 um density windows below the kit's 25% in the kit's density deck:
two of Activ (AFil.g2) and seven of metal coverage (MFil.h). Each of them holds part of the keep-out,
which takes no Activ, GatPoly or Metal1 to Metal5 fill, or of the SRAMs, whose Metal1 to Metal4 take
no fill. The deck places its windows from the die's lower left corner with a step of 400 um, and
adds a column and a row that end on the die's upper and right edges (x or y of 1860 um).

The rest of such a window must make up for the excluded part. The fill script placed its metal
squares with their whole grid cell inside the free room, so each square kept 0.67 to 0.72 um from
other metal instead of the kit's 0.42 um, and a gap took a square only where the global grid fell
into it. Between the routing wires that left much of the free room empty.

Fix
---

The fill script now measures every window of the deck's grid after its regular fill. Where a
window stays under 27% on a layer, the regular fill of that layer is left out of the window and a
dense fill is placed instead. The dense fill takes, in turn, squares of 2 um, bars of 1 x 3 um
along both directions and squares of 1 um for metal, and squares of 4.5, 2 and 1 um for Activ. Each
shape sits on the 5 nm grid with an origin chosen per gap, keeps 0.21 um inside its gap and so stays
0.42 um from other metal and from the shapes of every other gap. The dense Activ has no GatPoly and
keeps 1.1 um from the regular tiles. Nothing is placed over the keep-out, and Metal1 to Metal4
still stay out of the SRAMs.

Results
-------

The figures are from run d1, which took the merged, sealed and kit-filled GDS of run f3 through the
fill script of commit 6b2a7cf into ``build/fill_work``. The needed figure is the coverage that the
part of a window outside the keep-out and the SRAMs must carry for the whole window to reach 27%.
Both outside figures are measured on that part alone.

======= ====================== ======== ========= ======== ======= ========= ==========
rule    window (um)            excluded before    needed   outside outside   after
                                        (window)  outside  before  after     (window)
======= ====================== ======== ========= ======== ======= ========= ==========
AFil.g2 1600-2400, 400-1200    50.0%    20.86%    42.50%   30.21%  34.75%    23.12%
AFil.g2 1860-2660, 400-1200    37.3%    23.11%    39.57%   33.37%  46.96%    31.63%
M1Fil.h 1600-2400, 400-1200    50.0%    22.60%    41.72%   32.91%  52.67%    32.47%
M2Fil.h 1200-2000, 400-1200    37.2%    23.56%    28.42%   22.94%  34.07%    30.55%
M2Fil.h 1600-2400, 400-1200    50.0%    23.39%    41.86%   34.63%  42.05%    27.09%
M2Fil.h 1200-2000, 1200-2000   16.9%    24.98%    25.04%   22.61%  33.79%    34.27%
M3Fil.h 1200-2000, 400-1200    37.2%    23.72%    27.46%   22.24%  38.87%    34.16%
M3Fil.h 1600-2400, 400-1200    50.0%    24.62%    41.36%   36.60%  54.05%    33.34%
M3Fil.h 1200-2000, 1200-2000   16.9%    24.49%    24.13%   21.11%  36.35%    37.15%
======= ====================== ======== ========= ======== ======= ========= ==========

The window figures agree with the deck's own to 0.01%. The lowest window of each layer
is now 29.43% on Metal1, 27.09% on Metal2, 33.34% on Metal3, 33.41% on Metal4 and 28.64% on
Metal5 (unchanged), and the highest is 55.8% (limit 75%). The dense fill went into 3 Activ windows
and into 1, 5, 6 and 4 windows of Metal1 to Metal4.

The kit's density deck (``--density_only``, 2 threads, 484 s) now reports one window::

   AFil.g2  window (1600,400)-(2400,1200)  ratio 23.124%  limit 25.000% (min)

================= ====== ======
global density    f3     d1
================= ====== ======
Activ             35.81% 37.15%
GatPoly           16.97% 16.52%
Metal1            40.33% 41.22%
Metal2            39.12% 41.22%
Metal3            45.91% 49.38%
Metal4            46.53% 49.94%
Metal5            48.26% 48.26%
================= ====== ======

The Activ window at x 1600 to 2400 um, y 400 to 1200 um cannot reach 25% with fill. Outside the
keep-out and the SRAMs it is made of standard-cell rows, whose fill cells carry Activ of their own,
and of the strip between the core and the I/O row. Activ fill keeps 1.5 um from every cell, so the
room for it in that window is 28,400 um², 8.9% of the part outside the keep-out and the SRAMs, and
that part would need 42.5% Activ. The window reaches 25% once the keep-out's part of it (x 1819.68
to 2309.76 um, y 400 to 842.94 um) holds 12,000 um² of Activ, which is 5.5% of that part. The
process monitor must bring at least that much.

Checks
------

The kit's tables activfiller, gatpolyfiller and metalnfiller (``--table``, 2 processes, 9 minutes
with offgrid) found no marker on the d1 GDS. The offgrid table found only 7,168 markers of
metal1_pin_Offgrid, on the Metal1 pin shapes (8/2), which the fill script does not write. It
writes datatype 22 alone, and no filler layer was off the grid. Forbidden layers and pins found
nothing.

The fill width and space rules of the kit's extra rules (AFil.a, AFil.b, GFil.c, M1Fil.b to
M5Fil.b and the others) were not checked: that run was stopped after 8 minutes, before it ended.
Sign-off's DRC was not run on the d1 GDS either, so neither of these is known to pass.

The fill script stops with an error on a GDS without a seal ring (tried on the merged GDS before the
seal ring step). No Activ, GatPoly or metal fill lies over the keep-out. The Metal1 to Metal4 fill
over the SRAMs is the kit's own, the same 1,711 shapes as before the fill script.

The fill script now takes 29 minutes on one core against about 11 before, and the GDS grows from
117 MB to 138 MB.

Parallel fill
-------------

In the clean-clone build of release 1.4 the fill script ran for 73 minutes on one core, while the
whole layout before it took 10 minutes. A copy of the script with timers, run on the same GDS, put
the time into the metal top-up. Reading the GDS, the room and all of the Activ fill take about 35 s.
Each metal layer then spends its time as follows (the run was stopped after the first grid passes of
Metal2):

=========================== ======= =======
step, one process           Metal1  Metal2
=========================== ======= =======
merge of the metal          41.5 s  37.3 s
room of the first pass      42.3 s  15.5 s
squares of the first pass   3.2 s   72.7 s
room of the second pass     48.1 s  17.2 s
squares of the second pass  15.3 s  344.1 s
coverage of the windows     24.2 s  9.7 s
=========================== ======= =======

Placing the squares in the room of the whole die is far slower than placing them in narrow stripes
of it, where the grid passes of all five layers take 68 s with 4 processes. Metal2 to Metal4 then run
both grid passes a second time outside their low windows, and fill the low windows densely.

The fill script now takes the flow's thread count (``--jobs``, 4 today) and runs its work as tasks
in that many processes. The grid passes of every metal layer run in vertical stripes 132 um wide,
one task per stripe and layer. The width is a multiple of 33 um, the least common multiple of the
two square grids (2.2 and 1.5 um), and both grids start at the origin, so every grid cell lies in
exactly one stripe and a stripe places the same squares as the fill of the whole die. A stripe reads
the metal 5 um beyond its edges. Its first pass also fills the grid cells just outside either edge,
because their squares lie within the fill space of the second pass inside the stripe.

Each stripe returns its metal and fill area in every 800 um window. The areas are integers in
database units, so their sums are the whole die's areas, and the low windows are chosen on these sums
as before. A layer with low windows runs its stripes again outside those windows, and the stripes
return the room of the dense fill, which is merged over the die. The dense fill takes its origin from
each piece of room, so the pieces go to the processes whole, in groups of about equal vertex count.
The Activ and GatPoly fill runs unchanged as one task. A queue starts every stage of a layer as soon
as the stage before it ends, and the largest dense parts first.

The run time is now set by one piece of the dense room of Metal2, a network of gaps of about 840,000
vertices over the low windows, whose fill takes about 230 s and cannot be split.

The figures below are from the release 1.4 build (run r6): its kit-filled, sealed GDS and its final
DEF, with the one-process output made by the fill script of commit b6c7a2b. The machine ran other
work at the same time, and three runs with 4 processes took 4 min 22 s, 4 min 42 s and 4 min 58 s.

============================== ========= ============ =================================
fill script                    processes wall time    layers equal to the reference
============================== ========= ============ =================================
before (commit b6c7a2b)        1         35 min 37 s  (reference)
stripes and tasks              1         9 min 35 s   62 of 62
stripes and tasks              4         4 min 58 s   62 of 62
============================== ========= ============ =================================

The layer comparison (``scripts/compare_gds_layers.py``) flattens the shapes of the top cell on
every layer found in either file, and requires equal shape counts, equal areas and an empty XOR.
It took 150 s with 4 processes. The fill lines of both logs are the same, apart from the new line
that gives the number of jobs. On a copy of the one-process output with one dense square of Metal2
removed, the comparison reports the layer and exits with status 1::

   compare: 10/22 DIFFERENT: 350139 and 350140 shapes, area 1806889150000 and 1806893150000 dbu2, xor 1 polygons of 4000000 dbu2
   compare: 62 layers, 1 different

The GDS grows from 134 MB to 139 MB, because each row of grid squares is written as an array of its
own. The 73 minutes of the release build were not repeated here, and the fill script was not run
inside a whole clean-clone build.
