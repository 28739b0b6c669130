timing-1: the flow's timing against sign-off's on route-5
=========================================================

The final report of route-5 read more setup slack than its sign-off did on
the same routed database::

    worst slack max 0.74                                    (flow, 6_finish.rpt)
    0.2807   slack (MET)   u_reg_port.read_data[8] ...      (signoff-4, setup, func, slow)

route-1's record shows the same gap on route-3 (+0.778 against +0.273 ns).
We loaded route-5's database in the layout tool, read the functional
constraints as sign-off reads them (tree built, clocks propagated), and timed
it on sign-off's SPEF files, on the flow's ``6_final.spef`` and on the
global-route and placement estimates.

With sign-off's own SPEF files the layout tool reads +0.278 ns at the slow
corner and the same hold slack at the fast corner, so the timer, the
derates, the libraries and the SRAM views are not the difference. (Sign-off
takes the platform's copy of the 256x64 SRAM views, which matches the kit's
LEF and differs in the Liberty only in how one capacitance limit is written.)
The difference lies in the parasitics.

Cause
-----

Sign-off extracts once with the kit's OpenRCX rules and then scales every
capacitance by 1.12 at the slow corner and 0.88 at the fast one (its SPEF
files carry ``*C_UNIT 1.12 PF`` and ``*C_UNIT 0.88 PF``). The flow extracts
with the same rules file but reads one nominal file at both corners. Read at
nominal capacitance, sign-off's own extraction gives +0.749 ns, which is
where the flow stands. This spread is most of the gap. The stock report
also times the flow's own constraints, whose port budgets keep the reference
pins chosen at the clock tree, but on route-5 the functional constraints read
afresh give the same +0.740 ns.

The platform's ``setRC.tcl`` gives each via 2.0e-3 kohm, and
``set_layer_rc -via`` writes that into the cut layers of the database, where
extraction reads it. The kit's technology LEF and sign-off have 20 ohm a cut.
The flow's extraction thus has 15% of sign-off's resistance on a typical net
under 50 um and half of it on nets over 500 um. That costs little at the
worst setup path, but moved hold at the fast corner by 18 ps.

The estimates that repair works on take their wire values from
``setRC.tcl``, which do not describe this design's extraction. We fitted
sign-off's per-net totals against the routed length on each layer and the
via count, over 15,470 nets longer than 20 um. Resistance fits to 0.9% and
is the rules file's own figure, and capacitance fits to 22% per net, since
coupling varies with the neighbourhood.

=========  ===============  ===============  ===============  ===============  =========  =========
Layer      R, setRC.tcl     R, sign-off      C, setRC.tcl     C, sign-off      Routed     Global
           (ohm/um)         (ohm/um)         (fF/um)          (fF/um, nom.)    length     route
=========  ===============  ===============  ===============  ===============  =========  =========
Metal1     8.55             0.69             0.000            0.097            3.0%       1.4%
Metal2     2.54             0.44             0.169            0.145            24.8%      19.6%
Metal3     1.54             0.44             0.183            0.168            39.2%      27.1%
Metal4     0.63             0.43             0.166            0.129            19.1%      23.0%
Metal5     0.68             0.44             0.086            0.142            14.0%      28.9%
via        2 ohm a cut      20.1 ohm a cut
=========  ===============  ===============  ===============  ===============  =========  =========

The flow's own extraction gives the same capacitance per layer to within 5%
and 1.9 ohm a via. The global router puts twice the detailed router's share
on Metal5, where ``setRC.tcl`` has 40% too little capacitance. On the nets of
sign-off's worst path, at the slow corner:

===========  ========================  ================  ================  ================
Net          Routed                    Sign-off          Global-route      Global-route
                                                         estimate, before  estimate, after
===========  ========================  ================  ================  ================
``_01018_``  328 um, most on Metal3    52.4 fF, 446 Ω    37.4 fF, 277 Ω    52.8 fF, 488 Ω
``_02229_``  429 um, most on Metal5    101.9 fF, 712 Ω   64.4 fF, 738 Ω    83.4 fF, 469 Ω
``_02816_``  214 um on Metal3          54.1 fF, 255 Ω    24.9 fF, 167 Ω    43.5 fF, 255 Ω
``_02820_``  224 um, most on Metal4    54.7 fF, 340 Ω    38.7 fF, 359 Ω    46.3 fF, 384 Ω
===========  ========================  ================  ================  ================

That path runs through a ``sg13g2_nor2_1`` driving 108 fF with a 1.39 ns
edge at sign-off. The old estimate put that edge at 0.92 ns, under the 1 ns
that repair behind global route keeps, so it was never repaired.

Fix
---

``flow/layer_rc.tcl`` holds the fitted values, raised by the slow corner's
12%, and the kit's via resistance. Every stage reads it in place of
``setRC.tcl`` (``LAYER_PARASITICS_FILE``). Both corners get the same values. The global-route estimate
changes method when the corners' values differ (to gcell centres, which read
17% more capacitance in all and 2.3 times as much on nets under 10 um), so
values per corner made it worse. The fast corner then sees 27% more wire load
than sign-off gives it, and hold into the SRAM data pins reads better than at
sign-off (see below).

``flow/final_extract.tcl`` extracts the final database as sign-off does,
with the kit's resistance put back on each cut, and writes a nominal SPEF
file and a copy for each corner with the capacitance unit scaled.
``flow/final_timing.tcl`` then times one mode at one corner in a session of
its own, with only that corner's Liberty, the mode's constraints read after
the parasitics and the tree counted as built. It prints one line per corner::

    final mode func  corner slow setup WNS   0.316 TNS     0.000  hold WNS   0.214 TNS     0.000
    final mode func  corner fast setup WNS   1.773 TNS     0.000  hold WNS   0.063 TNS     0.000

The extraction took 4 s and each corner 3 s.

Results
-------

Worst slack of route-5 in the functional mode, in ns:

==========================================  ==========  ==========  ==========  ==========
Parasitics                                  Setup,      Hold,       Setup,      Hold,
                                            slow        fast        fast        slow
==========================================  ==========  ==========  ==========  ==========
sign-off (signoff-4)                        +0.281      +0.062      +1.773      +0.202
sign-off's SPEF, in the layout tool         +0.278      +0.062      +1.775      +0.202
sign-off's extraction at nominal C          +0.749      +0.062      +1.753      +0.175
flow before (``6_final.spef``)              +0.740      +0.082      +1.781      +0.156
flow, kit's via resistance only             +0.732      +0.064      +1.754      +0.185
flow, corner spread only                    +0.341      +0.069      +1.799      +0.183
flow after (``final_timing.tcl``)           +0.316      +0.063      +1.773      +0.214
==========================================  ==========  ==========  ==========  ==========

The ten worst setup endpoints of sign-off at the slow corner, in ns (the
``u_dwell_tracker`` registers are channel 0's):

=====================================  ========  ========  ========  ========  ========  ========
Endpoint                               Sign-off  Sign-off  Flow      Flow      Global    Global
                                                 SPEF      before    after     route,    route,
                                                                               before    after
=====================================  ========  ========  ========  ========  ========  ========
u_reg_port.read_data[8]/D              0.281     0.278     0.808     0.316     1.736     0.939
u_reg_port.read_data[15]/D             0.430     0.430     0.885     0.456     1.186     0.603
u_reg_port.read_data[0]/D              0.607     0.604     1.099     0.647     1.549     1.100
u_dwell_tracker.result_trim[5]/D       0.685     0.685     0.740     0.632     0.753     0.618
u_dwell_tracker.result_request[0]/D    0.726     0.726     0.773     0.678     0.738     0.687
u_hop_scheduler...due_q/D              0.734     0.735     0.762     0.674     0.808     0.694
u_reg_port.read_data[31]/D             0.741     0.741     1.157     0.794     1.393     1.066
u_dwell_tracker.result_trim[6]/D       0.743     0.743     0.798     0.693     0.827     0.691
u_dwell_tracker.result_trim[4]/D       0.783     0.783     0.841     0.733     0.866     0.733
u_dwell_tracker.block_partial[39]/D    0.784     0.783     0.790     0.709     0.821     0.737
=====================================  ========  ========  ========  ========  ========  ========

The ten worst hold endpoints of sign-off at the fast corner, in ns:

=====================================  ========  ========  ========  ========  ========  ========
Endpoint                               Sign-off  Sign-off  Flow      Flow      Global    Global
                                                 SPEF      before    after     route,    route,
                                                                               before    after
=====================================  ========  ========  ========  ========  ========  ========
u_fe_input.g_copy[0].copy_q[17]/D      0.062     0.062     0.097     0.064     0.109     0.025
u_fe_input.g_copy[0].copy_q[23]/D      0.068     0.068     0.099     0.067     0.105     0.031
u_fe_input.g_copy[0].copy_q[20]/D      0.070     0.070     0.103     0.069     0.114     0.029
u_fe_input.g_copy[0].copy_q[18]/D      0.071     0.071     0.102     0.070     0.108     0.032
u_fe_input.g_copy[0].copy_q[16]/D      0.073     0.073     0.108     0.075     0.109     0.032
u_fe_input.g_copy[0].copy_q[14]/D      0.073     0.073     0.104     0.073     0.106     0.033
u_fe_input.g_copy[0].copy_q[13]/D      0.076     0.076     0.108     0.075     0.104     0.030
u_fe_input.g_copy[0].copy_q[12]/D      0.081     0.081     0.112     0.079     0.113     0.032
u_fifo_high.u_macro/A_DIN[22]          0.088     0.088     0.091     0.092     0.076     0.197
u_fe_input.g_copy[0].copy_q[23]/SCD    0.094     0.094     0.125     0.095     0.129     0.058
=====================================  ========  ========  ========  ========  ========  ========

Over sign-off's 1,000 worst setup endpoints at the slow corner, the new
final report reads between 73 ps worse and 9 ps better than sign-off for
80% of them, and never more than 79 ps better. Its extraction puts about
0.05 fF more on each via than sign-off's, so nets under 50 um read 8%
heavier and long chains of small gates read a little worse. Hold at the fast
corner agrees to 5 ps.

What repair sees
----------------

Nothing was laid out again. The estimates below are those of route-5's own
final placement and global routes, so they show what repair behind the tree
and behind global route would have worked against. Errors are the estimate
minus sign-off over the same 1,000 endpoints.

=====================================  ==========  ==========  ==========  ==========
Figure                                 Global      Global      Placement,  Placement,
                                       route,      route,      before      after
                                       before      after
=====================================  ==========  ==========  ==========  ==========
setup WNS, slow (sign-off +0.281)      +0.738      +0.603      +0.610      +0.545
mean error                             +0.092      +0.018      +0.084      +0.058
error at the 90th percentile           +0.390      +0.140      +0.466      +0.363
largest error                          +1.456      +0.658      +1.307      +1.150
edges over 1 ns, slow (sign-off 115)   15          96          32          53
hold WNS, fast (sign-off +0.062)       +0.062      +0.025      +0.089      +0.079
largest hold error, fast               +0.079      +0.112      +0.400      +0.289
=====================================  ==========  ==========  ==========  ==========

Behind global route the estimate now finds most of the slow edges that
sign-off finds, the read path above among them, and its setup errors centre
on zero. Behind the tree the placement estimate gains less, because it knows
no layers and no detours.

Not checked
-----------

No layout was run with the new values. Every stage's estimates change,
the clock tree's included, so the next layout is a new database and needs
its own sign-off and its own agreement table.

The remaining errors are these. Long nets in crowded Metal3 carry more
coupling than any per-layer value gives them, and the read paths of
``u_reg_port`` still read up to 0.66 ns better behind global route than at
sign-off. Clock nets have less coupling than signal nets but are priced by
the same layer values, so the global-route estimate makes them 10 to 20% too
heavy and the placement estimate 27 to 41%. The balanced tree then arrives
later than the front-end taps, and hold at the front-end copies reads 37 ps
short behind global route, which errs on the safe side.

The slow values at the fast corner err the other way on hold into the SRAM
data pins. Behind global route 72 of sign-off's 1,000 worst hold endpoints
read over 50 ps better than at sign-off, against 30 with the old values and
3 with the fast corner's values, and the worst (``A_DIN[30]`` of the FIFO
high half) by 0.112 ns. The hold margin of 0.1 ns nearly covers that, so
hold into the SRAMs must be watched at the next sign-off.

The shift mode was not compared, since ``constraints/shift.sdc`` has changed
since signoff-4. The typical corner was not timed. The values are fitted to
route-5 alone.
