Top clock tree with sized buffers (top_cts_trial_1)
===================================================

The top's own tree takes 22.0 mW in release 1.1 (top_signoff_8, runs/power_units_3.txt).
Read with flow/clock_report.tcl on release 1.1's clock-stage database, it has 2,179 clock
cells, 1,701 of them sg13g2_buf_16, and its registers sit 16 to 33 cells from the clock
port, most of them 24 to 27. The long chains are the tree builder's own: its buffers stand
300 µm apart on every path from the port to the north band, which lies 2 mm and more away.

We ran the top's clock stage (``do-4_1_cts do-4_cts``, flow/whitener/route.mk, 4 threads)
on release 1.1's placed top with release 1.1's tile views, in folders of our own, changing
only the tree builder's buffers, to see how far sizing alone goes before the trunk of the
plan (Clock power, Top clock tree) is built.

===========  ====================================================================
Run          Tree builder arguments beside clustering at 8 and 300 µm spacing
===========  ====================================================================
base         release 1.1 (clock stage of make_signoff_3, read as it is)
t1           buffer list buf_4, buf_8, buf_16; root buf_16; sink buf_4
t2           buffer list buf_4, buf_8; root buf_8; sink buf_4
===========  ====================================================================

The figures are the flow's placement estimates, on the flow's clock wire. On that wire the
release's mean arrival reads 4.63 ns against the 3.68 ns that sign-off extracted.

===========================  ===========  ===========  ===========
Figure                       base         t1           t2
===========================  ===========  ===========  ===========
Clock cells                  2,179        2,133        2,140
buf_16 / buf_8 / buf_4       1,701/148/   1,334/93/    24/1,410/
                             287          663          663
Clock power, flow estimate   22.2 mW      15.7 mW      12.3 mW
Mean arrival at slow         4.628 ns     4.819 ns     4.760 ns
Arrival spread at slow       1.513 ns     1.463 ns     1.350 ns
Clock-pin slew slow / typ    197/172 ps   169/148 ps   227/180 ps
Hold buffers at the stage    118          1,754        1,866
Setup / hold after repair    +0.045 /     +0.082 /     +0.090 /
                             -0.007 ns    +0.048 ns    -0.012 ns
===========================  ===========  ===========  ===========

Sizing alone cuts the estimated clock power by 29% (t1) and 45% (t2), but the tree keeps
its depth and its spread, t2 misses the 150 ps slew target at the typical corner, and both
move the macro and tile branches so that hold repair adds 1,754 and 1,866 buffers against
118. Neither is taken. The top's tree is built as the plan's trunk instead, with sized
leaves, and judged the same way before routing.

Not run: routing of either trial. The trial databases are kept outside the repository.

Correction (top_trunk_trial_2): release 1.1's 118 hold buffers at the clock stage, the
baseline above, are not its hold load. That stage found 1,675 endpoints under hold and
stopped repairing (RSZ-0064), and the top ECO's first round added 1,170 hold buffers on the
extracted top. Counts of hold buffers at the stage therefore do not compare the trees;
endpoints under hold before the stage's repair do (1,302 for release 1.1 on the flow's
clock wire, runs/top_trunk_trial_2.rst).
