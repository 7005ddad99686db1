make signoff from a clean checkout (make_signoff_3)
====================================================

We cloned the repository into a fresh folder with an empty build/ and started ``make
signoff`` at commit 533f8b2, with the flow at 8 threads and the tile's sign-off at 6 beside
the top's build. From 533f8b2 on, make signoff builds the top's synthesis, floorplan and
placement beside the tile's routing, since they read only the tile's abstract and early
views. For about 25 minutes the tile's detailed routing and the top's global placement ran
side by side at 8 threads each, one thread over the machine's 15 cores.

The run was stopped three times and started again in the same folder. Each restart kept every
stage whose inputs had not changed (the flow's content stamps), and no second make tree was
left running: each stop killed the whole process group of the first start. Commits pulled
into the folder between stages changed only inputs of stages that had not yet run.

=========  ===========  ==============================================================
Time       Commit       Event
=========  ===========  ==============================================================
10:44      533f8b2      start, empty build/
11:08      6401d39      pulled: the top's port register clock branches and the top
                        ECO's third round, during the tile's routing and the top's
                        placement
11:10      6e2bd25      pulled: make signoff's sign-off flags and the pending list
11:21      92f7298      pulled: repeaters on the port register branches
11:44      9e4428d      pulled: repeaters beside the macros, never over them
12:28      ab35baa      stopped during the tile ECO's first round and restarted: the
                        routed tile had a slew and two fanout violations that the tile's
                        ECO did not repair; the tile ECO now repairs them
12:57      2b84f15      stopped 4 minutes into the top's clock tree and restarted: the
                        tile's sign-off had stopped at once on ``SIGNOFF ERROR: CI and
                        releases compare figures with the record; write it in a run of
                        your own`` (--release with --record), and the top's would have
                        too; make signoff now runs --release alone. The tile's new
                        views were committed (e5c3133) before the restart, so that the
                        release run's rebuilt check compares them
14:52      f689089      stopped during the top ECO's first round, whose detailed routing
                        had run one worker alone since 14:19, and restarted from the
                        routed top: the first round now repairs hold with 0.1 ns of
                        margin too. make signoff runs the tile's sign-off again at each
                        start, so the tile was signed off a second time
=========  ===========  ==============================================================

Rotation tile (tile_signoff_9)
------------------------------

The tile was rebuilt from synthesis, which now keeps the RTL's register names
(SYNTH_RTL_NAMES; 32,509 cells against 32,844). After the clock tree and its repair the
placement estimates read +0.055 ns of setup and +0.050 ns of hold (72 hold buffers, 25
cells sized). Global routing left no overflow, and detailed routing ended with no
violation after 14 iterations, and again after the antenna repair's second pass.

Routed and extracted, the tile read -0.146 ns of setup and -0.009 ns of hold, with one
register-file select net 0.024 ns over the slew limit at the slow corner (one gate driving
seven buffers and a mux; 8 pins) and two drivers of 9 loads against the limit of 8. The
tile's ECO did not repair slew or fanout, so the run was stopped and the ECO extended
(ab35baa): a buffer beside the driver of a slew or capacitance violator, and a driver over
the fanout limit hands its loads with the most setup slack to a buffer beside it. A trial of
that edit on the routed database first put 7 buffers in series on the select net, one for
each of its violating pins, which both ECOs now avoid. The first round sized 4 cells, added
39 hold buffers and buffered the three nets, and its extraction read +0.046 ns of setup and
+0.048 ns of hold with no slew, capacitance or fanout violation, so the second round kept it.

The release run (``signoff run signoff/rotation_tile.toml -j 6 --release``, after the
restart at 12:57) ends::

    SIGNOFF PASS rotation_tile: 29 passed; not applicable: lock, frozen, macros, levels, faults

Setup +0.065 ns at slow, hold +0.048 ns at fast, electrical, DRC, LVS, antennas, rtl (the
936 registers of make_signoff_2 unproved before are now matched; 383 of 17,832 compare
points rest on 20,000 random cycles, as the check notes), rebuilt (the views of e5c3133),
record (17 figures within 2% of runs/signoff.csv), mutants (27 of 30, 18 of 20; the five
survivors are in doc/verification.rst), IR drop 0.143%, power 47.37 mW. lock is not
applicable in the run's folder, which has no copy of the locked limits beside it; CI
compares the lock (ci-lock). The output is in runs/tile_signoff_9.txt. The restart at 14:52
ran the tile's release run again on the same databases (tile_signoff_10): the same 29
checks pass, with the same items and every figure equal.

=====================================  ==========  ==========  =====================
Stage (run)                            Setup (ns)  Hold (ns)   Note
=====================================  ==========  ==========  =====================
Clock tree, after repair (tile_cts_3)  +0.055      +0.050      placement estimates
Routed, ECO's extraction               -0.146      -0.009      1 slew net, 2 fanout
ECO round 1, extracted (tile_route_5)  +0.046      +0.048      4 cells sized, 39
                                                               hold buffers, 3 nets
                                                               buffered
Sign-off (tile_signoff_9)              +0.065      +0.048      SIGNOFF PASS
tile_signoff_8 (make_signoff_2)        +0.024      +0.051      rtl, rebuilt, record
=====================================  ==========  ==========  =====================

Top
---

Two flow changes address the top's misses of make_signoff_2.

Port skew. u_link_turn.out_last_reg, the first flop of scan chain 25, took the clock 0.849
ns after the mean at sign-off, on a late leaf. On make_signoff_2's clock-tree database
(top_cts_12) the three port registers of u_link_turn arrived at 5.444 ns against a mean of
4.642 ns on placement estimates, and the whole east end of the top arrived about 0.8 ns
late: no leaf within 300 um was earlier, a new buffer on any branch within 1.5 mm reached
5.058 ns, and a branch 2.2 mm away on one wire reached 4.660 ns by the estimate. That
estimate was not to be trusted. make_signoff_2 had hung tile 3's clock pin on one long
wire whose estimate gave 3.030 ns and whose extraction at sign-off gave 1.609 ns at slow,
since the estimate gives a clock wire Metal2's resistance and long routes run on Metal4 and
Metal5; tile 3's flops took the clock about 1 ns before the top's mean there. The clock
stage therefore gives each port register more than 0.3 ns from its clock's mean a buffer
of its own and hangs that buffer on the branch that brings it to the mean through repeaters
at most 300 um apart, set beside the macros (flow/whitener/port_clocks.tcl and
clock_chain.tcl). On top_cts_12 that took u_link_turn to 4.752 ns, with no new slew or
fanout violation. The same repeaters tried on the macro clock pins left the tiles 0.3 to
0.9 ns after their targets, against the single wires' 0.1, so the macro pins keep those;
tile 3's early clock stays open.

Hold. The ECO's second round read +0.051 ns of hold after its 49 hold buffers, timed on the
kit's empty wire-load models, and -0.010 ns once routed and extracted. The later rounds now
repair hold with 0.1 ns of margin, and a third round repairs hold alone where the second
left any.

In this run's clock stage, 26 of the 84 port registers of clk stood more than 0.3 ns from
the mean of 4.624 ns (4.206 to 5.668 ns), on 16 leaves; each leaf's registers got a buffer,
with 49 repeaters in all, and took the clock at 4.614 to 4.770 ns. None of cfg_clk's 11
stood over. After the stage's repair the estimates read +0.045 ns of setup
and -0.007 ns of hold (118 hold buffers). Global routing left no overflow, and its setup
repair took -0.762 ns to -0.056 ns (35 buffers, 65 cells sized).

Routed and extracted, the top read -0.417 ns of setup and -0.653 ns of hold, with 4
outputs without a buffer and 9 slew and capacitance pins over their limits (make_signoff_2:
-1.284 ns and -0.733 ns, 6 pins). The ECO's first round buffered the 6 nets over a limit at
their drivers, sized 8 cells and added 830 hold buffers, and routed 3,475 nets again. Its
detailed routing came down to 46 violations in three passes, and then one worker of the
fourth pass (the third guides-tiles iteration) ran on a single thread in
FlexGCWorker::initNet_pins_polygonCorners_helper for over half an hour without writing to
the log (stack read with gdb at 14:52). We stopped the run there. Since the router's work
is the same at a fixed thread count, a repeat of the same round would have met the same
worker, so the first round now repairs hold with the later rounds' 0.1 ns of margin as
well (f689089), and the ECO ran again from the routed top.

With that margin the first round added 1,170 hold buffers (830 before), sized 8 cells,
buffered the same 6 nets and routed 4,875 nets again; detailed routing ended with no
violation, and its extraction read +0.010 ns of setup and +0.056 ns of hold, with 3 slew or
capacitance pins over. The second round buffered those 2 nets at their drivers and read
-0.030 ns of hold on its extraction: strong buffers on nets that weak gates had driven, as
in make_signoff_2. The third round, hold alone, found 60 endpoints and added 8 hold buffers,
routed 633 nets again, and its extraction read +0.085 ns of hold and -0.109 ns of setup,
the flow's own reading, which counts port budgets from another reference register than
sign-off (in make_signoff_2 the flow read -0.289 ns where sign-off read +0.065 ns).

=================================  ==========  ==========  ===============================
Stage (run)                        Setup (ns)  Hold (ns)   Note
=================================  ==========  ==========  ===============================
Clock tree (top_cts_13)            +0.045      -0.007      placement estimates; 118 hold
                                                           buffers; 26 port registers on
                                                           their own branches
Global route (top_grt_7)           -0.032      -0.736      estimates, after the setup
                                                           repair (-0.762 before); 0
                                                           overflow
Routed (top_route_6)               -0.417      -0.653      ECO's extraction; 9 slew and
                                                           capacitance pins over
ECO round 1 (after the restart)    +0.010      +0.056      1,170 hold buffers, 8 cells
                                                           sized, 6 nets buffered
ECO round 2                        +0.009      -0.030      2 nets buffered
ECO round 3 (top_eco_13)           -0.109      +0.085      8 hold buffers
top_eco_12 (make_signoff_2)        -0.289      -0.010
=================================  ==========  ==========  ===============================

The release run of the top (``signoff run signoff/whitener.toml -j 8 --release`` in make
signoff, started at 16:10 on f689089, 70 minutes) ends::

    SIGNOFF PASS whitener: 30 passed; not applicable: lock, frozen, rebuilt, faults

* slack: setup is met at every corner and mode, with no margin at the slow corner: +0.000
  ns (31 fs) from u_chain_entry.element_q[0]_reg to u_chain_entry.stage1_sample_q[22]_reg,
  the chain_entry path spread under the SRAM strip; the next is +0.037 ns. The flow's own
  reading was -0.109 ns. Hold +0.085 ns at fast, +0.152 ns at typical, +0.234 ns at slow.
* clocks: every port register within its limit at every corner, the worst 0.341 ns at slow
  (u_stream_in.pin_data[9]_reg, 0 of 155 over; 0.849 ns on u_link_turn.out_last_reg in
  top_signoff_6); clock-pin slew 128 ps at typical; mean arrival 3.674 ns (clk) and 3.965
  ns (cfg_clk) at slow.
* levels passes on the tile's release run (tile_signoff_10), and record passes: every
  figure lies within 2% of runs/signoff.csv, which this run did not rewrite.
* DRC (70 minutes), LVS, electrical, antennas, IR drop 0.111% (1.33 mV), power 236.03 mW
  with the tiles, equiv, rtl, crossings, bench, gatesim, coverage (99.6% lines, 98.1%
  branches), mutants (28 of 30, 20 of 20) and the rest pass. lock is not applicable in the
  run's folder, which has no copy of the locked limits beside it; CI compares the lock.

The output is in runs/top_signoff_7.txt.

Own checks
----------

They ran after both sign-off runs, on the final netlists, and all pass:

* scan-shift-tile and scan-shift-top: 6 tile chains of 971 to 976 flops
  (runs/scan_shift_tile_2.txt), and 32 chains of 225 to 976 flops through the top and its
  tiles, 28,122 flops, every bit out after the traced length as sent. The bad-input target
  passes (the check failed on a cut link and on a scan enable tied low).
* four-state: 800 clk edges after reset with every control output and scan_out known; its
  bad-input target passes.
* flat-timing: 6 sessions pass, worst setup +0.000 ns (func, slow: the same chain_entry path
  as sign-off) and worst hold +0.048 ns (func, fast) (runs/flat_timing_5.txt). The miss of
  make_signoff_2 (-0.029 ns into tile 3's scan_in) is gone, and its pending row with it. The
  bad-input target passes.
* regfile-report (also run by hand beside the top's build: runs/regfile_final_3.txt) and
  power-units (runs/power_units_2.txt: tile 47.37 mW with 36.7% in the clock, top 236.03 mW
  with the tiles, the SRAMs 2.17 mW) pass, with their bad-input targets.

make signoff ended ``make signoff: PASS`` at 17:53, 10,846 s after the last restart at
14:52 and about 7 hours 9 minutes after the first start, both levels SIGNOFF PASS under the
release bars.
