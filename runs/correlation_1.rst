correlation_1: flow, flat timing and sign-off on the final top
==============================================================

The final top of top_eco_9 and the routed tile were timed three ways, and three paths read
differently: the ECO's own hold figure, flat timing (flat_timing_3) and the sign-off runs of
both levels (top_signoff_3, and the tile's last sign-off run). We timed each path again in
scratch sessions on the same databases and changed one input at a time until the figures
agreed. Two inputs account for every difference: the corner SPEF that the flow writes, and the
Liberty revision that flat timing read. The mode and the number of corners in a session
changed no figure, and the derates and the cfg_clk source latency are the same on every side.

Corner parasitics
-----------------

Sign-off extracts once with the kit's nominal rules and scales the capacitance alone, by 1.12
at the slow corner and 0.88 at the fast one (the SPEF's C_UNIT). The flow's extraction scales
resistance as well, and it extracts both corners in one session: the fast corner then comes
out with 0.88/1.12 of the nominal capacitance, as if adjust_rc scaled by the ratio to the
factor given before it. Per net, against sign-off's SPEF of the same database:

===========================================  ===================  ==================
SPEF                                         capacitance          resistance
===========================================  ===================  ==================
Top, ECO stage, slow                         1.000                1.120
Top, ECO stage, fast                         0.893                0.880
Tile, ECO stage, slow and fast               1.000 and 0.893      1.120 and 0.880
Tile, fast timing view                       1.000                0.880
Top, one corner a session, res_factor 1.0    1.000 (both)         1.000 (both)
===========================================  ===================  ==================

The last row was extracted in build/h_corr from build/whitener/final.odb, one openroad session
a corner, with ``adjust_rc -res_factor 1.0 -cc_factor S -gndc_factor S``. It equals sign-off's
SPEF on every one of the 25,842 nets (capacitance within 1e-5, resistance exact). Sign-off's
own via resistances made no difference on this database.

Hold at the fast corner
-----------------------

committed_weight[5] (cfg_clk) into u_stream_in.chirp_weight_q[5] (clk). A session set up as
the ECO's (both corners loaded, the flow's SDC, the ECO's SPEF) reads +0.070 ns on this path and
+0.044 ns as its worst hold (half_leak_first[12] on a scan input), which is the ECO's own last
figure. The ECO therefore did not repair the path further.

=====================================================  ==========  ==========  =========
Session (fast corner)                                  launch CLK  capture     slack
                                                       (ns)        CLK (ns)    (ns)
=====================================================  ==========  ==========  =========
Flow: slow and fast loaded, flow SDC, ECO's SPEF        1.160       1.759       +0.070
Fast alone, flow SDC, ECO's SPEF                        1.160       1.759       +0.070
Fast alone, func SDC, ECO's SPEF                        1.160       1.759       +0.070
Slow and fast loaded, flow SDC, sign-off's SPEF         1.216       1.973       -0.084
Fast alone, func SDC, sign-off's SPEF                   1.216       1.973       -0.084
ECO's fast SPEF, capacitance made 0.88 of nominal       1.188       1.857       +0.004
ECO's fast SPEF, resistance made nominal                1.187       1.865       -0.010
ECO's fast SPEF, both                                   1.216       1.973       -0.084
=====================================================  ==========  ==========  =========

The data path is the same in every session (0.62 ns). The capture clock runs through longer
wires than the launch clock (west_clock_10_0_0, far_clock_14_0_0 and the clkbuf_0_clk trunk),
so the low RC shortens it by 0.21 ns against 0.06 ns for the launch clock. Both SDCs give cfg_clk
the same source latency window and derates, and the launch edge uses 0.0 ns in both reports.

Fix, not made here: the extraction procedures in flow/whitener/eco.tcl (extract_corners,
lines 36 to 51), flow/eco.tcl (lines 19 to 28) and flow/whitener/extract.tcl (lines 7 to 12)
should run one openroad session a corner with ``-res_factor 1.0``, and flow/write_abstract.tcl
(line 28) should pass ``-res_factor 1.0``. The top's ECO then sees the 23 hold misses that
sign-off sees and can repair them.

Setup on chain_entry's weight product
-------------------------------------

u_chain_entry.weight_q[10] to partial_high_q_q[20] at the slow corner, func mode:

===========================================================  ==========
Flat session                                                 slack (ns)
===========================================================  ==========
Kit's libs.ref Liberty, ECO stage SPEF (flat_timing_3)       -1.009
Kit's libs.ref Liberty, sign-off's SPEF                      -0.973
Flow platform Liberty, ECO stage SPEF                        -0.702
Flow platform Liberty, sign-off's SPEF                       -0.668
Sign-off (top_signoff_3)                                     -0.668
===========================================================  ==========

Line by line against sign-off's report, the flat session with the kit's Liberty and sign-off's
SPEF had the launch clock 0.029 ns later, the capture clock 0.023 ns earlier and the data path
0.255 ns longer, with the same derates. Most cells on the path were 1 to 5% slower, most pins
loaded their nets more, and the worst branch moved from _08525_ and _08527_ to _08524_ and
_08528_.
scripts/flat_timing.tcl read the standard cells from the kit's libs.ref, which holds revision
0.1.4 of the Liberty. The flow and sign-off read the flow platform's copy, revision 0.1.3, and
the two differ in about 1,800 table rows and 200 pin capacitance ranges. The ECO stage's slow
SPEF added 0.034 ns through its 12% higher resistance, most of it on the launch clock's
clkbuf_0_clk trunk (+0.050 ns), which the capture clock does not pass.

Sign-off's figure is the one that counts, since it times the views that the flow built and
repaired against with sign-off's parasitics. Note that the kit's later revision reads
0.3 ns worse on this path, and 0.25 ns worse inside the tile (below), and nothing in the
project times against it.

Fix, made here: scripts/flat_timing.tcl reads the Liberty from the flow platform
(LIBERTY_DIR, set by mk/checks_timing.mk), and flat timing merges sign-off's own SPEF of
each level. Sign-off writes the tile's SPEF with '|' as its divider, since the tile's names
hold a literal '/', so scripts/merge_spef.py now accepts a block under another divider as long
as none of its names is hierarchical under it.

Setup inside each tile
----------------------

u_tile1's u_rotation.product_high[29] to rounded[29] at the slow corner:

=====================================================  ====================  ==========
Session                                                scan_out[4] load      slack (ns)
=====================================================  ====================  ==========
Tile sign-off                                          20 fF (tile SDC)      +0.068
Tile alone, sign-off's Liberty and SPEF                20 fF                 +0.068
Tile alone, kit's libs.ref Liberty                     20 fF                 -0.187
Flat, libs.ref Liberty (flat_timing_3)                 the top's net         -0.177
Flat, platform Liberty, sign-off's SPEF                the top's net         +0.079
=====================================================  ====================  ==========

The Liberty revision is the cause here too. The load on scan_out[4] is not: in the flat design
product_high[29]'s Q pin drives 212.7 fF against 217.4 fF in the tile alone, so the top's net
and its pin come to about 15 fF, under the tile SDC's 20 fF. The lighter load makes the flat
path 0.012 ns faster. Clock arrival at the tile's pins changes nothing, because launch less
capture less reconvergence pessimism is 0.119 ns both ways.

Results after the fix
---------------------

``make FLAT=build/h_corr/flat_timing_4 flat-timing`` with the scripts of commit 7034b8b, on the same databases:

======  ======  ==============  ==============  ===============  ==============
Mode    Corner  setup before    setup after     hold before      hold after
                (ns)            (ns)            (ns)             (ns)
======  ======  ==============  ==============  ===============  ==============
func    slow    -1.009          -0.668          -0.102           -0.077
func    fast    +1.739          +1.803          -0.070           -0.098
func    typ     +1.246          +1.290          -0.055           -0.012
shift   slow    +11.936         +12.099         -0.102           -0.077
shift   fast    +16.730         +16.674         -0.070           -0.098
shift   typ     +14.962         +15.050         -0.055           -0.012
======  ======  ==============  ==============  ===============  ==============

Every register-to-register setup miss at the slow corner now reads as in sign-off, to the
picosecond (8 endpoints, worst -0.668 ns), and the worst path inside a tile reads +0.079 ns.
Sign-off's five other misses start at input ports (m_axis_tready, s_axis_tdata[14]), which
flat timing reads as met. At the fast corner the committed_weight hold misses appear in
flat timing as sign-off reports them (-0.084 ns on committed_weight[5]).

The bad inputs of flat timing were run again on the new inputs and all were refused: the cut
tile netlist, the tile SPEF without its fwd_in_valid net, a tile SPEF with one name made
hierarchical under its '|' divider (``merge_spef: ... is hierarchical (u_regfile|_0000_) under
its divider |``), and the 1 ns clock, which failed setup at -8.168 ns. Before the change the
merge refused sign-off's tile SPEF outright (``*DIVIDER differs``).

Open
----

* Port paths still disagree. Flat timing fails hold from scan_in[26] to fs_read_data[18]'s
  scan input (-0.077 ns at slow, where sign-off reads +0.252 ns) and from s_axis_tdata[0]
  (-0.098 ns at fast), and it passes five setup paths from input ports that sign-off fails.
  The SDC's port budgets count from the register nearest the clock's mean arrival. Flat timing
  takes that mean over the registers of both levels and picks a tile register
  (u_tile1/u_fwd_fifo.g_entry[5].stored[8], 2.746 ns at slow), while the top's sign-off sees
  only its own registers and picks transport_data[185] (3.075 ns). Flat sessions that read
  sign-off's resolved constraints (its effective.sdc) gave sign-off's figures on these input
  paths: +0.252 ns on scan_in[26], -0.163 ns from m_axis_tready, and -0.084 ns as the worst
  hold at fast. Output paths were not compared there, since that file gives its loads in fF
  without a unit and sta read them as pF. Which reference flat timing should use is left open, and the flat
  check fails on these paths until then.
* The flow's extraction is unchanged, so the top's ECO and the tile's timing views keep the
  figures above until the extraction procedures are changed and the levels rebuilt.
* The register file report still reads the ECO stage's tile SPEF.
* No level was timed against the kit's Liberty revision 0.1.4 beyond the paths above.

Commands
--------

Scratch scripts and logs are in build/h_corr. Hold sessions ran in openroad on
build/whitener/final.odb, one path report a variant. Flat sessions ran in sta on both levels'
sign-off netlists, with the SPEF merged by scripts/merge_spef.py. The fixed check was run as::

    make FLAT=build/h_corr/flat_timing_4 flat-timing
    make FLAT=build/h_corr/flat_timing_4 flat-timing-bad-input
