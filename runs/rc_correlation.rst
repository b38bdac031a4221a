=====================================================
Wire estimate against extraction on the R7 layout
=====================================================

The route stage repairs setup on estimate_parasitics -global_routing, with
the per-layer RC that the platform's setRC.tcl sets. On run R7 that estimate read
+0.015 ns of setup slack at the end of repair, the flow's own extraction
read -2.452 ns and sign-off read -3.50 ns. This record measures both gaps on
R7's routed database (final.odb, from commit 3b5e25e), with the checkout at
ec19461 and OpenROAD 26Q2, and fits the per-layer table flow/layer_rc.tcl
that replaces setRC.tcl's values.

1. Method
=========

scripts/rc_correlation.tcl runs in three steps on one database. The extract
step sets the cut resistances as sign-off does, extracts with the kit's
OpenRCX rules and writes the typical SPEF, a slow copy with ``*C_UNIT 1.12
PF`` and a fast copy with ``*C_UNIT 0.88 PF``, and the routed DEF. The
estimate step routes the database globally again with the route stage's
layers and adjustments, and writes the global-route estimate for each table
with ``estimate_parasitics -global_routing -spef_file``. The timing step
loads the slow corner alone, reads the SPEF before and after
constraints/func.sdc with ``::clock_tree_built`` set, as the sign-off timing
does, and reports the worst setup slack with OCV.

scripts/rc_correlation.py takes each signal net's routed length by layer
and its via count from the DEF. It fits the extracted capacitance (ground and
coupling) and resistance of the 35,538 signal nets of 5 um or more against
those lengths by non-negative least squares. The cut resistances are held at
the sign-off values for the resistance fit. The ``set_wire_rc`` values are
the per-layer figures weighted by the routed length share of signal nets and
of clock nets. For the 200 longest signal nets (1,705 to 3,056 um routed) it
compares total capacitance and the wire-only Elmore delay from the driver to
the worst sink, estimate over extraction.

2. Causes
=========

The platform's table was correlated on other designs and does not fit this one.
Its resistance is 1.4 to 12.5 times the extracted value on Metal1 to Metal5,
its Metal1 capacitance is zero and its Metal5 capacitance half the extracted
value, and it sets nothing for TopMetal1 and TopMetal2. Its via resistances
are a tenth of the kit's (2 ohm against 20 ohm per Via1 to Via4 cut). The
long nets therefore read 28% light in capacitance (median), and the repair
left them on buf_1 drivers. On final.odb the kit-table estimate reads +0.022
ns, where the same database extracted reads -2.452 ns.

The second gap is the corner scaling. The flow reads one unscaled SPEF for
both corners, and sign-off reads the slow corner at 1.12 times the extracted
capacitance. The extraction itself agrees: the SPEF written here with the cut
layers at the sign-off values is identical, apart from its date, to the
flow's final.spef, which was written with the cut layers at the 2 ohm that
setRC.tcl stores in every stage database. The free fit returns 20.1 ohm per
Via1 to Via4 cut, so the extracted via resistance does not follow the cut
layer's value.

3. Layer table
==============

The table below gives the platform's values against the fit, in ohm/um and fF/um
at the typical corner. The last two columns are the slopes of nets that keep
90% of their length on one layer, as a check on the joint fit.

=========  =======  =======  ======  ======  ===========  ===============
Layer      Plat. R  Fit R    Pl. C   Fit C   Signal wire  One-layer R, C
=========  =======  =======  ======  ======  ===========  ===============
Metal1     8.546    0.685    0.000   0.081   1.6%         0.714, 0.108
Metal2     2.535    0.450    0.169   0.146   21.0%        0.475, 0.137
Metal3     1.543    0.444    0.183   0.166   30.6%        0.470, 0.175
Metal4     0.631    0.439    0.167   0.186   20.7%        0.460, 0.168
Metal5     0.684    0.442    0.086   0.181   21.6%        0.463, 0.199
TopMetal1  none     0.0122   none    0.101   3.9%         0.033, 0.137
TopMetal2  none     0.0070   none    0.145   0.7%         no such nets
=========  =======  =======  ======  ======  ===========  ===============

The capacitance fit has R2 0.975, with a median error of 14.6% per net and
35.0% at the 95th percentile, because coupling depends on the neighbours.
The resistance fit has R2 0.9998 and a median error of 2.7%. The fitted wire
values are 0.428 ohm/um and 0.165 fF/um for signal nets and 0.442 ohm/um and
0.167 fF/um for the clock tree, against the kit's 2.073 and 0.173 and 2.486
and 0.145. The vias take the sign-off values (20 ohm for Via1 to Via4, 4.0
ohm for TopVia1, 2.2 ohm for TopVia2).

4. Long nets
============

The ratios below are the global-route estimate over the extraction for the
200 longest signal nets, as medians with the 10th and 90th percentiles. The
estimate carries one set of values for every corner, so its ratio at slow is
the typical ratio divided by 1.12.

===================  =====================  =====================
Quantity and corner  Platform table         Fitted table
===================  =====================  =====================
C, typical           0.721 (0.617, 0.871)   0.984 (0.899, 1.137)
C, slow              0.643 (0.551, 0.778)   0.878 (0.803, 1.015)
C, fast              0.819 (0.701, 0.990)   1.118 (1.022, 1.292)
Elmore, typical      0.916 (0.582, 1.499)   1.080 (0.798, 1.585)
Elmore, slow         0.818 (0.520, 1.338)   0.964 (0.713, 1.415)
Elmore, fast         1.041 (0.661, 1.703)   1.227 (0.907, 1.801)
===================  =====================  =====================

The platform table's Elmore median looks close only because its high resistance
offsets its low capacitance, and its spread runs from 0.13 to 6.35. With
the fitted table all 200 nets lie within 0.74 to 1.62 in capacitance.
Capacitance from the routed length times the fitted values gives a median
of 0.976 at typical, so global routing adds almost nothing to the residual
on these nets.

5. Setup slack
==============

The worst setup slack in function mode at the slow corner is given below
for each source of parasitics, all read in the sign-off order on final.odb.
Every worst path ends at u_core.u_config.reg_rdata[5]$_DFFE_PN0P_/D, except
with the platform table, whose worst path is the TDO output (+0.022 ns) and whose
worst core-clock path ends in the site 1 FIFO control (+0.043 ns).

=======================================  =========  ==========
Parasitics                               WNS (ns)   TNS (ns)
=======================================  =========  ==========
Sign-off (report of run R7)              -3.50
Extraction, C_UNIT 1.12 (sign-off way)   -3.502     -348.16
Flow's final.spef, unscaled              -2.452     -117.02
Extraction, unscaled                     -2.452     -117.02
Estimate, platform table                 +0.022     0.00
Estimate, fitted table                   -2.194     -55.11
Estimate, fitted table, C times 1.12     -3.215     -217.56
=======================================  =========  ==========

The flow's timing therefore agrees with sign-off to 0.002 ns once the slow
corner reads the extraction with its capacitance scaled. The path reports
show where the scaled estimate still falls short. The clock latencies differ
by about 0.12 ns at both ends of the path and cancel, and the data path is
0.29 ns faster because most of its nets read a few percent light::

  extraction   5   452.477    1.433    1.528    7.376 ^ _48310_/Y (sg13g2_nand2b_2)
  estimate     5   427.215    1.351    1.480    7.444 ^ _48310_/Y (sg13g2_nand2b_2)
  extraction   8    83.044    0.431    0.546    8.626 v fanout2720/X (sg13g2_buf_1)
  estimate     8    73.123    0.381    0.505    8.575 v fanout2720/X (sg13g2_buf_1)

6. Margin and gate
==================

The stages should source flow/layer_rc.tcl where they now source setRC.tcl,
and read each extracted SPEF at the slow corner with ``*C_UNIT 1.12 PF`` and
at the fast corner with ``*C_UNIT 0.88 PF``. The estimate then stays
optimistic at the slow corner by 12% of the wire capacitance, or 1.3 ns on
R7's worst path (-2.194 against -3.502 ns). That is too much for a
margin. The slow corner's estimate must carry the same factor, either by
``set_layer_rc -corner slow`` with the capacitances times 1.12 or by a
second table. The margins below assume that it does.

With the estimate scaled, the residual is 0.29 ns on the worst path, and 10%
of the long nets read more than 10% light. The setup repair margin on global
routes should be 0.3 ns. The gate before detailed routing should then ask
for register setup of at least 0.0 ns on the scaled estimate, so that the
extracted slack starts no worse than about -0.3 ns. The present gate of
-0.3 ns rests on global routes reading pessimistic, and on this layout they
read optimistic.

7. Not checked
==============

The table was fitted and judged on the same database, so the residuals are
in-sample. The placement estimate (``estimate_parasitics -placement`` with
the ``set_wire_rc`` values) was not compared, and neither was hold at the
fast corner. ``set_layer_rc -corner`` was not run, and the scaled estimate
above was made by editing the estimate SPEF's capacitance unit. The Elmore
figures leave out pin capacitance and any resistor that closes a loop. Ten
nets had a pin with no global route (EST-0026) in the estimate. The timing
step reads the flow's Liberty files, which differ from sign-off's in the IO
library's templates and one SRAM capacitance unit, and gave the same worst
slack. The fit refuses a routed DEF with fewer than 1,000 nets that match
the SPEF, and stopped with "0 routed signal nets found" when given R7's
placed DEF.

The commands were, with the route stage's environment (FLOW_DIR among it,
since the estimate step takes the route stage's adjustments from
flow/routing.tcl) set by hand::

  RC_STEP=extract  openroad -exit scripts/rc_correlation.tcl
  python3 scripts/rc_correlation.py $RC_WORK --kit $PLATFORM_DIR/setRC.tcl \
    --table flow/layer_rc.tcl --write --database "run R7's routed database (final.odb)"
  RC_STEP=estimate RC_TABLES="$PLATFORM_DIR/setRC.tcl flow/layer_rc.tcl" \
    openroad -exit scripts/rc_correlation.tcl
  RC_STEP=timing   RC_SPEF=$RC_WORK/slow.spef openroad -exit scripts/rc_correlation.tcl
  python3 scripts/rc_correlation.py $RC_WORK --kit $PLATFORM_DIR/setRC.tcl \
    --table flow/layer_rc.tcl

runs/rc_correlation.txt holds an excerpt of their output.
