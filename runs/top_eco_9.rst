=========================================
top_eco_9: clock and timing ECO on the top
=========================================

Runs top_eco_5 to top_eco_9 on the routed top of top_route_2, with flow/whitener/eco.tcl and
flow/whitener/eco_clock.tcl at commit 6221bc3. Figures marked sign-off come from
``signoff run signoff/whitener.toml --only slack,electrical,clocks`` on each result, the rest
from the ECO's own extraction.

Why the ECO did not finish
==========================

Three faults kept the ECO from a routed result.

- The setup repair swaps the inputs of commutative gates. No cell changes, so the script did
  not reroute those nets, and their old wires ended on the wrong pins (DRT-0206 in
  top_eco_2 and top_eco_3). Each signal net's pins are now recorded before the repair, and
  every net whose pins changed loses its wires.
- Incremental global routing was started after the repair, so the nets of new buffers were
  never routed (design_is_routed failed in top_eco_4 and top_eco_5 with 524 nets). It now
  starts ahead of the edits.
- Loading took 25 minutes. The flow's written SDC carries the scan-hop multicycle paths from
  every clock, and each clock arrival that the level's SDC measures turned those into
  strings. The database now loads with its clocks alone, and the ECO reads the level's SDC
  once (under one minute).

top_eco_6 added repair_design ahead of the timing repair. It inserted 108 buffers, and after
routing a reset path from u_reset_clk missed setup by 1.68 ns while the SRAM input slews grew
(sign-off). The repair is left out (TOP_ECO_REPAIR=timing), and a second timing round on the
ECO's result stopped in the resizer on a net whose global route reached one of its six pins
(RSZ-0074).

Clock step
==========

The tree builder placed the west column's tree buffers in channel 0, beyond tile 0, and
their leaf nets crossed the tile: the column's registers came late (port skew 0.79 ns against
0.5) and the far ends saw up to 0.96 ns of clock slew. The clock step takes the 74 clock pins
of the column that are driven from beyond the tile onto trees of the column's own. The pins
are sorted in classes by the delay from the pin to its registers, 0.15 ns a class, and each
class hangs through a trunk buffer on the branch within 1.6 mm that brings its registers
nearest the other registers' mean, with delay buffers in series where the branch is early.
The target is corrected by the difference between extracted and estimated arrivals, which
the step measures first (0.422 against 0.268 ns). Clock nets that still reach a register more
than 400 um from their driver get a buffer at those registers (81 groups).

Two trials came first. One tree for the whole column put gated registers 1.2 ns after the
others (hold -1.21 ns). Classes hung from anywhere on the tree used trunks of 3 mm whose 1 ns
of wire delay was 0.5 ns over the estimate (port skew 1.13 ns, setup -1.82 ns).

Results
=======

==========================  ===================  ==================  ==================
Sign-off, func mode         before (top_sign-    timing ECO          clock step and
                            off_2, no ECO)       (top_eco_8)         timing ECO
                                                                     (top_eco_9)
==========================  ===================  ==================  ==================
Setup, slow                 -1.040 ns, 29        -0.486 ns, 11       -0.668 ns, 13
Hold, fast                  -0.330 ns, 289       -0.109 ns, 5        -0.084 ns, 23
Hold, slow and typical      -0.19, -0.32 ns      met                 met
Port skew, slow             0.79 ns, 95 over     0.79 ns, 95 over    met
Clock slew, typical         955 ps, 44 pins      962 ps, 46 pins     248 ps, 5 pins
Slew, slow                  238 pins             218 pins            229 pins
Capacitance, slow           91 pins              88 pins             88 pins
Ports without a buffer      3                    0                   0
==========================  ===================  ==================  ==================

top_eco_9 is the final top. It was run by hand in a scratch variant of the flow with the
committed scripts at 8 threads, as ``make top-route`` runs them (TOP_ECO_CLOCK=1,
TOP_ECO_REPAIR=timing), and its result was copied into the ECO variant for the report and
GDS steps. top_eco_8 is the same ECO without the clock step (TOP_ECO_CLOCK=0).

The first whole sign-off run on this result stopped at structure: the ECO's port buffers
had taken scan_in[24], scan_in[25] and test_mode onto new nets, and the nets they left kept
the ports' names, which joined the two in the written netlist (two drivers on each). The ECO
now gives the port's name back to the port's net before it writes the database
(flow/whitener/port_names.tcl), and the same step was applied to top_eco_9's database, whose
report, GDS and extraction were then made again. Names are all that it changes.

Not done: the remaining setup misses are all in chain_entry's weight product, which the
resizer does not improve further; the slew and capacitance misses are left to a repair at
placement, since the ECO's repair_design hurt timing after routing.
