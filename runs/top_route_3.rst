whitener on the 2.50:1 outline, from synthesis to the ECO
===========================================================

We built the top on its new outline (runs/top_floorplan_2.rst) against the tile of
tile_route_2, with ``make top-place`` at 5 threads and then ``make top-cts top-grt top-route``
at 8 threads. The tile's stamps were held with ``make -o``, because the clock-net script had
changed after the tile's clock tree (runs/tile_route_2.rst) and make would otherwise have
rebuilt the tile first.

Placement
---------

Placement on commit ce9fdf0 met setup with ideal clocks (+0.031 ns, hold -0.022 ns before the
tree), after three changes that the first placements of the new outline called for:

* chain_entry chooses the weight factor after its multipliers (stage1_kind_q into
  partial_low_i_q was -0.371 ns).
* stream_out forms the chirp count's increment a cycle ahead (m_axis_tready into chirp_count
  was -0.211 ns) and takes a beat into a skid register while the port is stalled, so that
  m_axis_tready no longer runs to chain_exit's queue beside tile 0 and back (m_axis_tready
  into m_axis_tlast was -1.088 ns).
* 39 nets still over a fanout of 8 after repair_design were split (FLW-0983).

Clock tree
----------

The tree is now built whole at this stage, and the ECO has no clock step. The clock-tree
stage took 43 minutes in top_cts_6 and now takes 7 to 13, because the clock steps read
arrivals without the flow's scan multicycle paths (162 s for one mean arrival with them, 5 s
without). Three runs decided the scripts:

==========  ======================================  ==========  ========  ============
Run         Change                                  Setup (ns)  Hold      Hold buffers
==========  ======================================  ==========  ========  ============
top_cts_7   trial with the tile's early views;      -1.235      -0.228
            far-sink buffers also on trunk nets
top_cts_8   trial: far-sink buffers at flop pins    -0.035      +0.049
            only, clock nets mended before the
            macro step
top_cts_9   the same with the routed tile's views   -0.027      +0.049    2,077
top_cts_10  macro pins off target chosen again      -0.035      +0.051    1,331
==========  ======================================  ==========  ========  ============

Slack is on placement estimates after the stage's repair. In top_cts_7 the far-sink step put
buffers on the tree's own trunk nets (0.4 to 0.5 ns each on the root path), and register
clock arrivals spread from 3.8 to 5.9 ns. In top_cts_9 the SRAM clock pins ended 0.2 to 0.55
ns after their targets, because the pins hung later loaded the branches of the earlier ones,
and hold repair put 2,077 buffers at the SRAM inputs. In top_cts_10 the SRAM pins end within
0.18 ns of their targets, tile 3's pin aside::

    [INFO FLW-0956] u_ct5.u_macro/A_CLK arrives at 3.655 ns, target 3.479.
    [INFO FLW-0956] u_tile3/clk arrives at 3.037 ns, target 2.623.

The registers' mean clock arrival is 4.18 ns at the slow corner on placement estimates,
against 3.05 ns on the earlier outline, since the clock pins stand under the tile row and
the west column lies 2 to 3.5 mm from them. Tile 3's clock pin is 0.41 ns late, since no
branch near it arrives early enough.

Routing
-------

Global routing left no overflow at its first pass (6,344 on the earlier outline), with
9.9% of the routing resources used, and its estimates read -0.583 ns of setup and -1.759 ns
of hold. Detailed routing ended with no violation.

ECO
---

On its own extraction, now as sign-off extracts, the routed top read -1.754 ns of setup and
-0.643 ns of hold, with 4 outputs and 1 input without a port buffer and 35 slew and
capacitance misses (the ECO reports these and buffers the ports, and leaves slew and
capacitance to the placement and tree stages). Its repair resized 38 cells on the 16 setup
endpoints, could not mend all of them, and put 803 hold buffers on 741 endpoints; 3,959 nets
were routed again, in three detailed routes with two antenna repairs between them, the last
ending with no routing or antenna violation::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 803 hold buffers.

==========================  ==========  ==========  ==============================
Figure                      Before ECO  After ECO   Earlier outline, top_signoff_3
==========================  ==========  ==========  ==============================
Setup, slow (ns)            -1.754      -0.145      -0.668
Setup TNS (ns)              -6.640      -0.231      -1.813
Hold (ns)                   -0.643      +0.020      -0.084
==========================  ==========  ==========  ==============================

The first two columns are the ECO's own figures, on extraction that now equals sign-off's
per net (runs/correlation_1.rst); the last is sign-off's on the earlier outline. No sign-off
run has been made of this database, so its slew, capacitance, clock and port-skew figures
are not known, and the 2,134 hold buffers of the tree stage and the ECO were not broken down
by endpoint.

Not run
-------

* Sign-off of this database (next work), flat timing, scan shift and the four-state run on it.
* make signoff from a clean checkout.
