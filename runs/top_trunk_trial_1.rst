Top clock trunk at the clock stage (top_trunk_trial_1)
======================================================

The plan's Clock power section builds the top's clock as a trunk with taps, in place of the
tree builder's chains of buffers 300 µm apart (runs/top_cts_trial_1.rst).
flow/whitener/clock_trunk.tcl, sourced before the tree (TOP_CLOCK_TRUNK=1 in
flow/whitener/route.mk), finds the tile row, the channel at the clock port and the clk
sinks by query, and places:

- 19 sg13g2_buf_16 repeaters: 3 up the channel at x = 3,592.8 µm, 0.6 mm apart, 5 west and
  3 east along the north band at y = 1,799 µm, 0.7 mm apart, 5 west along the south band
  and 2 up the west column;
- 49 buf_8 taps: 34 for register groups of at most 128 registers, 15 for the 34 clock gates
  on clk, each on the nearest repeater it reaches without crossing a tile, with buf_8 spurs
  every 400 µm for far taps;
- a buffer chain at each tile clock pin, tuned to the pin's target, for
  flow/whitener/macro_clocks.tcl to choose;
- delay cells and buf_2 ahead of every tap and gate, padded to one slow-corner arrival.

It then builds the trees below the taps, under cfg_clk and under the gates itself, so that
the padding sees the real tree delays, and the flow's own call builds nothing more.

We ran the top's clock stage on release 1.1's placed top with release 1.1's tile views, at 2
threads, four times (t1 to t4, changing the script between runs), and read each result with
flow/clock_report.tcl. The figures are placement estimates on the flow's clock wire.

==============================  ===========  ===========  ===========  ===========
Figure                          Release 1.1  t2           t3           t4
==============================  ===========  ===========  ===========  ===========
Clock cells                     2,179        1,262        2,476        2,396
Levels to most registers        24 to 27     not counted  17 to 20     17 to 20
Mean arrival, slow              4.628 ns     3.626 ns     3.790 ns     3.943 ns
Arrival spread, slow            1.513 ns     0.703 ns     0.946 ns     1.197 ns
Clock-pin slew, slow / typ      197/172 ps   470/333 ps   233/185 ps   233/185 ps
Clock power, estimate           22.2 mW      14.7 mW      15.8 mW      15.6 mW
Hold buffers at the stage       118          2,164        1,524        1,485
Setup / hold after the stage    +0.045 /     +0.102 /     +0.027 /     +0.082 /
                                -0.007 ns    +0.050 ns    +0.042 ns    +0.030 ns
==============================  ===========  ===========  ===========  ===========

t1 stopped in the port clock step (FLW-0977, no branch of the cfg_clk tree reaches the port
registers): the script's tree call had buffered the cfg_clk port and the flow's later call
took cfg_clk for a one-sink net. The script now builds cfg_clk in its own call. t2 left the
nets split after each gate with their buf_4 and no tree, which gave the 470 ps slew. t3
built trees on split nets wider than 150 µm and fed the SRAM pins too, and t4 is t3 without
the SRAM feeds, which macro_clocks.tcl never chose. t3 put all four tile pins within 0.025
ns of their targets.

The trunk halves the depth, takes 0.7 to 1.0 ns off the mean arrival and about 30% off the
clock power, but it is not taken yet:

- Hold. The padding cells run at about 0.44 of their slow-corner delay at the fast corner
  and the trunk's wires at about 0.58, so taps near the port clock early at fast, and hold
  repair adds 1,485 to 2,164 buffers. Padding that tracks the wire (branch length) is
  needed instead.
- SRAM pins. macro_clocks.tcl chooses among trunk, spur and tap nets and took distant ones
  (u_ct4 on a 2.1 ns south-band wire in t2, hold -1.08 ns; about 400 SRAM endpoints under
  hold in t3), and an SRAM buffer on a gate's tap delays the gated registers behind it. The
  plan's SRAM step (each pin with its registers on one buffer) is not written yet.
- Slew (185 ps at typical against 150), clock power (15.6 against 12 mW) and the mean
  arrival (against the plan's 2.7 ns) miss their targets, and the trunk is still estimated
  on the flow's clock wire, not on Metal4 and Metal5.
- Unchosen tile feed chains are left driving nothing (3 in t4).

Not run: routing or extraction of any trial. The trial databases are kept outside the
repository.

Correction (top_trunk_trial_2): release 1.1's 118 hold buffers at the clock stage, the
baseline above, are not its hold load. That stage found 1,675 endpoints under hold and
stopped repairing (RSZ-0064), and the top ECO's first round added 1,170 hold buffers on the
extracted top. Counts of hold buffers at the stage therefore do not compare the trees;
endpoints under hold before the stage's repair do (1,302 for release 1.1 on the flow's
clock wire, runs/top_trunk_trial_2.rst).
