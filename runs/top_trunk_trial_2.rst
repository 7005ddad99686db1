Top clock trunk built whole, at the clock stage (top_trunk_trial_2)
===================================================================

The first trunk (runs/top_trunk_trial_1.rst) balanced its taps with delay cells, and hold
repair at the clock stage then added about 1,500 buffers. flow/whitener/clock_trunk.tcl
now builds the top's clk and cfg_clk trees whole, with no delay cells (plan, Top clock
tree, Trunk as built):

- regions of sinks by the tile row (north band, west column, each channel, east strip, and
  cfg_clk's south band), each with an H-tree over its sinks whose cells all split alike;
- a stem for each region from a root buffer at the port, along the channels and bands, with
  a hairpin that brings every path to the longest one (5,298 µm) and as many buf_16 as
  every other path (14);
- at each H-tree leaf a buf_16 driver over buf_8 and buf_4 clusters of at most 8;
- each clock gate moved to the middle of its registers, with a buf_16 beside it over its
  registers clustered again, and hung one stage higher than the leaf drivers;
- a trim at the root: a chain of buf_16 for each region until its registers' mean latency
  is within 0.06 ns of the latest region's, on the placement estimate at the slow corner.

We built each version on release 1.1's placed top with release 1.1's tile views: in a
session of its own (the harness: the script, then legalisation, register latencies by
region and stage) and through the flow's clock stage (``do-4_1_cts do-4_cts`` of
flow/whitener/route.mk with TOP_CLOCK_TRUNK=1, 4 threads). Versions:

====  =========================================================================
Run   Change
====  =========================================================================
v2a   first build: stopped, since the tree builder's call for cfg_clk also buffered
      the clk port's net (its long-wire repair); the script then built both clocks
v2c   both clocks built, gates over their old fanout split
v2e   gates moved to their registers, buf_16 beside each, hung beside the leaf driver
v2f   gates one stage higher; driver copies where a net would pass 8 loads
v2j   with the trim at the root, measured on the latest arrival
v2k   the trim measured on sign-off's register latencies (level SDC)
====  =========================================================================

Stage by stage (harness, slow corner, placement estimates; means in ns)
-----------------------------------------------------------------------

====================  =========  =========  ========================  ==============
Figure                v2c        v2e        v2f (Metal4 wire model)   v2f
====================  =========  =========  ========================  ==============
free registers        2.934      2.942      2.533                     (not run)
gated registers       3.984      3.210      2.647                     (not run)
gated less free       +1.050     +0.268     +0.114
====================  =========  =========  ========================  ==============

In v2c the gates drove their registers' old split nets, up to 1.4 mm wide, with their own
weak edge. In v2e the gate and its buf_16 took about 0.22 ns and the buf_16's net about 0.27
ns, against 0.13 and 0.15 ns for a leaf driver and a buf_8, hence one stage higher in v2f.

Before the trim, the regions stood apart although every path has the same wire length and
buffer count: with the Metal4 wire model the channels took the clock at 2.29 to 2.35 ns,
the west column at 2.49 and the north band at 2.66 ns, and on the flow's clock wire 2.71,
3.07 and 3.15 ns. A branch buffer of an H-tree drives two edges where a stem repeater
drives one, and the north band's tree is the deepest. The trim took the regions to 3.14 to
3.25 ns in v2j, and in the harness of v2k to 3.00 to 3.09 ns on sign-off's latencies.

Through the clock stage (v2j)
-----------------------------

==================================  ===================  ==================================
Figure                              Release 1.1          v2j
==================================  ===================  ==================================
Clock cells                         2,179                1,261 (803 buf_4, 277 buf_16,
                                                         138 buf_8, 43 gates)
Levels to the registers             16 to 33 (3,767 of   15 to 23 (3,637 of 4,493
                                    4,493 at 24 to 27)   at 15 to 17)
Mean arrival, slow                  4.628 ns             3.446 ns
Arrival spread, slow                1.513 ns             1.297 ns
Clock-pin slew, slow / typical      197 / 172 ps         159 / 106 ps
Clock power, flow estimate          22.2 mW              13.1 mW
Hold endpoints before repair        1,302                796
  the same, Metal4 wire model       849                  110
Hold repair at the stage            118 buffers, gave    1,290 buffers for 1,107
                                    up (RSZ-0064) on     endpoints
                                    1,675 endpoints
Setup / hold after the stage        +0.045 / -0.007 ns   +0.071 / +0.050 ns
==================================  ===================  ==================================

Figures are the flow's placement estimates: arrivals, slew and power from
flow/clock_report.tcl on the stage's database (power at the typical corner with every input
at 0.1 toggles a cycle), hold endpoints from report_checks over the slow and fast corners on
the database before the stage's repair (4_1_pre_repair.odb), once with the platform's clock
wire and once with ``set_wire_rc -clock -layer Metal4``. The release 1.1 column is its
clock stage (make_signoff_3's folder), read the same way. Both stages leave the same five
slew violations on the test_mode port net.

What this changes in earlier records
------------------------------------

runs/top_cts_trial_1.rst and runs/top_trunk_trial_1.rst compared the trials' hold buffers at
the clock stage with release 1.1's 118. That figure is not release 1.1's hold load: its
stage found 1,675 endpoints under hold and stopped repairing (RSZ-0064), and the top ECO's
first round added 1,170 hold buffers on the extracted top. The fair comparison is the
number of endpoints under hold before repair, as above, or the hold buffers through the
ECO. We read this only now; the earlier records say so.

Reading
-------

- The trunk takes 42% of the clock cells and about 8 levels away, 1.2 ns off the mean arrival,
  cuts the estimated clock power from 22.2 to 13.1 mW and meets the typical slew target.
- The hold load is not smaller yet. The stage's repair added 1,290 hold buffers, about what
  release 1.1 added at its stage and in the ECO's first round together (118 and 1,170). The
  fewer endpoints before repair (796 against 1,302) have still to show in the buffers after
  the ECO on the extracted top.
- On the flow's clock wire (about Metal2's resistance) the trunk's long wires keep about 0.66
  of their slow delay at the fast corner, where the tiles' and macros' own trees, made of
  cells, keep about 0.45. At the fast corner the tiles then launch into the channels' link
  stages early (u_tile2 into g_forward[2].u_link.in_credit_reg at -0.342 ns), which is most
  of the 796 endpoints. With Metal4's resistance for the clock wires, 110 endpoints remain,
  mostly on cfg_clk's registers (u_axil_regs, u_stream_in), where v2j's macro step still
  added 5 buffers at the cfg_clk root; v2k measures the trim as sign-off does to avoid that.
- Whether the router puts the trunk's long nets on Metal4 and Metal5 decides the hold
  picture, so the next step is a routed top with this tree, its extracted tap arrivals
  against the estimates, and the hold endpoints after extraction.

v2k through the flow's clock stage, started at 13:26, had not ended when this record was
written. Its macro step still put 4 buffers at the cfg_clk root (cfg_clk then 0.032 ns ahead
of clk), so the trim's measure is not yet the only cause: the clock-net repair after the tree
also buffered 5 groups of far registers, which the trim never saw.

Not run: routing or extraction of any trial, the flow's clock stage on the gated RTL's
placement, and sign-off's power on the workload. The trial databases are kept
outside the repository (v2a, v2c, v2e, v2f and v2i ran in the harness only).
