Wire RC against sign-off's extraction
=====================================

On layout f3 the flow reported functional setup at the slow corner 0.09 ns better than sign-off did
(0.073 ns after its own extraction at 5_2_route, against -0.013 ns at
``u_channel_x.u_fitter.amplitude[1][2]`` to ``u_channel_x.u_subtractor.low_re[23]``). The figures
below come from ``scripts/rc_correlation.py`` at commit c2305dd, run on layout f3 and its whole
sign-off run. The script takes the 300 worst functional setup ends at the slow corner from the timer,
with sign-off's slow-corner SPEF read onto sign-off's layout. It reproduces the worst slack of
-0.0134 ns. It measures the routed length per layer and the cut count of every net on those paths
in the routed DEF, and compares them with each net's total capacitance (ground and coupling) and
resistance in sign-off's SPEF, in the flow's SPEF and under the flow's present per-layer values. A
least-squares fit of the sign-off totals then gives per-layer values, with the lengths and cut
counts as regressors and no negative coefficient.

Cause
-----

Three differences account for the gap:

* Vias. The platform's RC script gives every via 2 ohm, while sign-off extracts 20 ohm per cut,
  the technology LEF's value. ``set_layer_rc -via`` also writes the 2 ohm into the cut layers of
  the database, so the flow's own extraction at 5_2_route uses it too (a fit of the flow's SPEF
  gives 1.96 to 2.00 ohm per cut). Cuts carry most of a net's resistance here (8,738 cuts against
  99 mm of wire on the path nets), so the present estimates see 47% less resistance than sign-off,
  and the flow's extraction 72% less.
* Capacitance scale. Sign-off's slow-corner SPEF is the typical extraction with ``*C_UNIT 1.12 PF``.
  The flow's extraction uses the same rules without the scale, and comes out 9.1% below sign-off.
* Layer balance. The present values put 34% too much capacitance on Metal4, which carries half of
  the wire, and 31% too little on Metal5. Metal resistance is 0.43 to 0.45 ohm/um on every layer
  in both extractions, where the present values range from 0.63 to 2.5 ohm/um.

Per-layer values
----------------

Values are per um of routed wire and per cut. Metal1 carries no wire on these nets (pins are
reached by Via1 from Metal2), so its present values stand.

=======  ==========  ===========  ===========  ===========  ===========
layer    length      R now        R fitted     C now        C fitted
         (um)        (ohm/um)     (ohm/um)     (fF/um)      (fF/um)
=======  ==========  ===========  ===========  ===========  ===========
Metal2   12,845      2.535        0.450        0.169        0.148
Metal3   10,173      1.543        0.445        0.183        0.211
Metal4   49,089      0.631        0.434        0.166        0.124
Metal5   27,026      0.684        0.440        0.086        0.124
=======  ==========  ===========  ===========  ===========  ===========

=====  ======  ============  ============
cut    count   R now (ohm)   R fitted (ohm)
=====  ======  ============  ============
Via1   3,849   2.0           20.1
Via2   3,192   2.0           20.0
Via3   941     2.0           19.8
Via4   756     2.0           20.3
=====  ======  ============  ============

A single value for all layers, for placement estimates, fits 0.438 ohm/um, 20.1 ohm per cut and
0.128 fF/um.

Fit quality
-----------

The fit used 1,531 routed nets of the 300 paths (data nets and the launch clock nets). Three pad
nets are special nets that neither side extracts and were left out. The same values were checked on
the 43,639 other routed signal nets.

==============================  ======  =========  ========  ==============
capacitance against sign-off    R²      rms (fF)   total     median error
==============================  ======  =========  ========  ==============
present values, path nets       0.923   5.15       +6.2%     20.1%
flow's extraction, path nets    0.985   2.25       -9.1%     7.6%
fitted, path nets               0.971   3.16       -1.3%     13.4%
present values, other nets      0.938   4.42       +1.8%     15.9%
fitted, other nets              0.956   3.73       +3.4%     14.4%
==============================  ======  =========  ========  ==============

The fitted resistance reproduces sign-off's totals with R² 0.9999 (rms 1.7 ohm on the path nets,
1.0 ohm on the others), against 0.544 and 0.229 for the present values. The median error of 13 to
14% in capacitance remains because a net's coupling depends on its neighbours and not on its length
alone, and no per-layer value can remove it.

Slack
-----

All four sources were timed in one session on the global-routed database of f3 (5_1_grt), with
sign-off's settings (on-chip variation, propagated clocks, the functional constraints). Estimates
use ``estimate_parasitics -global_routing``.

======================================  ==========  ====================================
parasitics                              WNS (ns)    at the 20 worst ends against sign-off
======================================  ==========  ====================================
present values, global-route estimate   0.047       -0.023 to +0.080 ns
fitted values, global-route estimate    -0.035      -0.028 to +0.035 ns
flow's extraction (6_final.spef)        0.073       +0.053 to +0.099 ns
sign-off's slow-corner SPEF             -0.014      reference
======================================  ==========  ====================================

The fitted values move the worst slack by 0.082 ns and turn a 0.061 ns optimistic estimate at the
worst end into a 0.021 ns pessimistic one. Over the 20 worst ends (sign-off slack up to 0.31 ns)
the fitted estimate is at most 0.035 ns optimistic, and 0.015 ns at the 90th percentile. Deeper in
the list the spread grows: over all 300 ends the median is +0.031 ns for the fitted values and
+0.036 ns for the present ones. The largest residues are at ``u_spi_port.data_out[3]`` and
``[4]`` (about +1.0 ns) and at the ``u_results_buffer.holding_*`` registers (+0.2 ns). The flow's own
extraction is also 0.38 ns optimistic at the SPI ends, so these residues do not come from the
estimate alone. They were not examined further.

The global-routed database lacks 14 antenna diodes that detailed routing added, so 14 nets of
either SPEF name a pin that is not there. Sign-off's SPEF gives -0.0143 ns on this database and
-0.0134 ns on sign-off's own layout.

Channel between the X and Y tiles
---------------------------------

The channel was taken as the gap between the X weight memory and the Y template memory, x from
1134.88 to 1210.56 um and y from 1622.46 to 1758.88 um (die coordinates), where the global router
placed its congested cells. No data net of the worst path enters it. The path stays inside the X
subtractor, and its data wires add 0.044 ns in all. Two clock nets of the launch clock run through
the channel (``clknet_2_0_0__0844_`` for 136 um and ``clknet_4_1__f__0844_`` for 146 um). These are
the only path nets found there. Their share of the clock latency was not separated.

Recommendation
--------------

The fitted values replace the platform's values after the RC script is sourced in the session
setup:

.. code-block:: tcl

   set_layer_rc -layer Metal2 -resistance 4.50E-04 -capacitance 1.48E-04
   set_layer_rc -layer Metal3 -resistance 4.45E-04 -capacitance 2.11E-04
   set_layer_rc -layer Metal4 -resistance 4.34E-04 -capacitance 1.24E-04
   set_layer_rc -layer Metal5 -resistance 4.40E-04 -capacitance 1.24E-04
   set_layer_rc -via Via1 -resistance 2.0E-02
   set_layer_rc -via Via2 -resistance 2.0E-02
   set_layer_rc -via Via3 -resistance 2.0E-02
   set_layer_rc -via Via4 -resistance 2.0E-02
   set_wire_rc -signal -resistance 4.38E-04 -capacitance 1.28E-04

The via lines also restore the LEF's 20 ohm in the database, so the flow's extraction at 5_2_route
then matches sign-off's cut resistance. Its capacitance still lacks the slow corner's 1.12 scale.
Setup repair at global route should keep a margin of 0.04 ns (``repair_timing -setup -setup_margin
0.04``), which covers the largest optimistic residue of the fitted estimate at the 20 worst ends.

Not checked
-----------

* No layout was run with the fitted values, so their effect on repair, area and hold is unknown.
  The comparison times the layout on which the values were fitted.
* The single placement value was fitted on routed lengths, and was not timed against placement
  estimates.
* The residues at the SPI and results-buffer ends, and the clock delay in the channel, were not
  traced.
* Only the slow corner and the functional mode were compared.
