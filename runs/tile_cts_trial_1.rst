Tile clock tree sized by load (tile_cts_trial_1)
================================================

Release 1.1's tile spends 17.4 mW of its 47.4 mW in the clock network (tile_signoff_11,
runs/power_units_3.txt). At the clock stage 1,355 of its 1,453 clock cells are
sg13g2_buf_16, all placed by the tree builder, which picks that buffer when it is given no
list. The splits of flow/clock_nets.tcl add only 4.

We ran the tile's clock stage (``do-4_1_cts do-4_cts`` of the flow, the project's
flow/rotation_tile/route.mk, 4 threads) on release 1.1's placed tile in folders of their own,
changing only the tree builder's arguments, and read each result with flow/clock_report.tcl
(placement estimates, the typical corner's power with every input at 0.1 toggles a cycle
and the clocks at their rate). The baseline run gave a database identical to release 1.1's
clock stage (same checksum at 4 threads as at 8).

===========  =============================================================================
Run          Tree builder arguments beside clustering at 8 sinks
===========  =============================================================================
base         buffers 200 µm apart (release 1.1)
t1           buffer list buf_2, buf_4, buf_8; root buf_8; sink buf_4; 200 µm
t2           buffer list buf_2, buf_4, buf_8 alone (the builder took buf_8 for root and sinks)
t3           as t1, 100 µm apart
t4           as t1, cluster diameter 50 µm
t5           as t1, -balance_levels
===========  =============================================================================

=======  ======  =========================  ========  =============  ==========  =====================  ======
Run      Cells   buf_16 / buf_8 / buf_4     Power     Mean arrival   Spread      Pin slew slow / typ    Setup
=======  ======  =========================  ========  =============  ==========  =====================  ======
base     1,453   1,355 / 1 / 0              18.3 mW   1.601 ns       0.241 ns    135 / 105 ps           +0.055
t1       1,452   4 / 922 / 429              9.3 mW    1.599 ns       0.439 ns    152 / 109 ps           +0.035
t2       1,452   4 / 1,351 / 0              11.5 mW   1.572 ns       0.350 ns    177 / 123 ps           +0.037
t3       1,649   0 / 1,123 / 429            9.8 mW    1.874 ns       0.324 ns    158 / 109 ps           +0.055
=======  ======  =========================  ========  =============  ==========  =====================  ======

Power is the report's clock group at the typical corner, arrivals and spread are over the
5,851 clk registers at the slow corner, and setup is the stage's own reading after its
repair. t4 and t5 wrote databases identical to t1's: the diameter changed no cluster, and
the tree builder reported -balance_levels as obsolete (CTS-0132).

Every register sits 7 to 12 cells from the clock pin in t1, 7 to 11 in the baseline. The
latest registers in t1 are the result queues' metadata words, 4 sinks behind each of their
gates, at 1.68 to 1.82 ns, while the free clock reaches 2,723 of its registers within 1.525
to 1.677 ns. t1 halves the clock power at an unchanged mean insertion delay and meets the
150 ps slew target at the typical corner. It loses 20 ps of setup at the tree, which only a
routed tile can judge against the tile's +0.065 ns at sign-off. t3 buys back that setup with
197 more buffers and 0.27 ns more insertion delay, which the top would have to absorb.

Not run: routing of any trial, and sign-off's power on the workload. The trial databases
are kept outside the repository.
