Channels between the tiles
==========================

With the tiles at the places first planned, a congestion estimate by global routing after detailed
placement found 577 congested cells of the routing grid. They lay in two channels: 10 um between
the bottom of the X tile and the top of the reference tile, and 30 um between the reference tile
and the results SRAM::

   violation type: Horizontal congestion
   comment: capacity:22 usage:34 congestion:12
   bbox = (1087.2000, 1022.4000) - (1094.4000, 1029.6000) on Layer -

Over an SRAM only Metal5 is free for signals, and half of it carries the supply straps, so traffic
between the west band, the reference band and the centre has to pass through these channels. The X
tile was raised by 40 um and the results SRAM by 20 um, which left 192 congested cells, most of them in the
35 um channel between the X and Y tiles. Moving the Y tile 40 um east and the results SRAM another
40 um up brought the count to 33.

===  ================  ==========  ==========================================
run  congested cells   WNS (ns)    tile positions (core, um)
===  ================  ==========  ==========================================
t4   577               -0.237      X y 680, Y x 820, results y 700
t5   192               -0.251      X y 720, Y x 820, results y 720
t6   33                -0.261      X y 720, Y x 860, results y 760
===  ================  ==========  ==========================================

The remaining congestion sits in the channel between the X and Y tiles. The count comes from the
global router's congestion report after placement; no detailed routing has been run, so the DRC
count is not known.
