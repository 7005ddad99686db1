# Cholet-QRD leakage whitener

The leakage whitener sits between the range FFT and the Doppler stage of a 77 GHz MIMO radar
sensor on IHP SG13G2. It keeps the square-root factor of the transmitter leakage's covariance
across the virtual channels, updates it by complex Givens rotations from leakage-only range
bins, and whitens every range bin by forward substitution at one vector per CHANNELS cycles
of the 117.6 MHz clock. The block is four hardened rotation tiles (rotation_tile) under a top
(whitener) with seven 512x64 SRAMs. The first synthesis set CHANNELS to 8 by the plan's rule
(doc/plan.rst, Channel count).

The routed top (runs/whitener_routed.png, made by flow/layout_image.py from the final
database of make_signoff_1; fill, tap and antenna cells left out):

![Routed top](runs/whitener_routed.png)

The routed tile of the same run (runs/rotation_tile_routed.png):

![Routed tile](runs/rotation_tile_routed.png)

The design is not signed off. `make signoff` ran from a clean checkout with an empty build/
(make_signoff_1, runs/make_signoff_1.rst) and rebuilt both levels from the RTL to GDS, the
ECOs included. It was stopped and started again in the same folder five times, each after a
commit that fixed what had stopped it, and the content stamps kept only stages whose inputs
were unchanged. Its figures come from commit 0d98523, which is release 1.0 (doc/release.rst), with the
hand-off views of that build under handoff/.

The tile's sign-off (tile_signoff_6, runs/tile_signoff_6.txt) ends SIGNOFF FAIL with 24
checks passed, DRC, LVS, antennas, equiv, gatesim, bench, coverage, mutants, clocks and IR
drop among them. It misses setup by 0.239 ns on 2 endpoints, behind a chain of 21 repair
buffers that the global-route stage's repair strung on one path, and the rtl check leaves 936
registers unproved. Its release run (tile_release_1) fails the same two and passes rebuilt
on the views now under handoff/.

The top's sign-off (top_signoff_5,
runs/top_signoff_5.txt) ends SIGNOFF FAIL with 24 checks passed; it fails drc, slack, clocks, levels (the tile's verdict) and record, and electrical is open. LVS, equiv, rtl, crossings, bench,
gatesim, coverage, mutants, grid, antennas, routing, IR drop, power and sdc pass. DRC finds
10 TopVia1 cuts of the wrong width and spacing at one place under the north edge. It misses
setup by 0.241 ns on 2 endpoints in chain_entry and hold by 0.099 ns at fast on one scan
input port, 5 port registers stand over the port skew limit, and 2 slew and 6 capacitance
pins are over (6 and 20 in top_signoff_4_partial, 229 and 88 in top_signoff_3). The top's
clock tree is pictured in runs/whitener_clock_tree.png (flow/clock_tree_image.py, the
clock-tree stage of make_signoff_1).

Every miss stands in signoff/pending with its figure and cause, and each figure below names
the run that made it. runs/runs.csv lists the runs with their commits.

RTL freeze is declared at commit 2ec344b (doc/plan.rst, RTL freeze): from there an RTL change
needs a reason from a report, a review or a failing test. The changes since are listed in
doc/design_review.rst (C3, C7) and runs/top_route_3.rst.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow_1p08V_125C | 8.5 ns, 0.255 ns uncertainty, 5% OCV | tile -0.239 ns on 2 endpoints (sign-off, extracted), behind 21 repair buffers in series | tile_signoff_6 |
| | | top -0.241 ns on 2 endpoints in chain_entry's sample select, TNS -0.249 ns (-0.145 ns in top_signoff_4_partial) | top_signoff_5 |
| Hold at every corner | 0.05 ns uncertainty | tile +0.058 ns (sign-off); top -0.099 ns at fast on one scan input port path (scan_in[28]), met on every other endpoint | tile_signoff_6, top_signoff_5 |
| Throughput | every chirp within CHANNELS·B + 64·L cycles | 570 of 576 at B 64, L 1; 2,106 of 2,112 at B 256, L 1; workload 2,328 of 2,560 (B 256, L 8) | bench runs test=throughput, test=workload |
| L = 0 cadence | 8 cycles a vector across chirps | 512 cycles a chirp at B 64 and 2,048 at B 256, profile change on every chirp | bench run test=no_leakage |
| Boundary recursion | at most 14 cycles | 13 cycles, asserted in boundary_unit | tests/tile, bench |
| Tile utilization, die | 60%; die at most 1.35 mm² | 62.7% routed (807,510 µm² of cells in 925.9 × 1,391.0 µm), die 1.308 mm² | tile_route_3 |
| Tile shape | 1.5:1 tall | 1.49:1, factor port on the north edge | tile_route_3 |
| Top shape, channels | about 2.5:1, channels at most 50 µm; die at most 12.7 mm² | 5,631.84 × 2,252.88 µm, 2.50:1, 12.69 mm²; channels 45.12 µm | top_floorplan_2, check_floorplan |
| Top routing | no overflow before detailed routing | 0 overflow at global routing, no violation after detailed routing and the ECO | top_grt_5, top_eco_11 |
| Cells | about 116,000 placed | tile 46,259 placed and routed (32,844 synthesized); top 28,778 cells besides fill, 213,814 with the four tiles | tile_signoff_6, top_route_4 |
| Scan chains | at most 1,000 flops | tile 6 chains of 973 to 974, top 8 own chains of 225 to 642 flops (4,718 flops) | tile_route_3, top_route_4 |
| Tile insertion delay | at most 1.6 ns at slow (integration notes) | 1.17 to 1.44 ns at slow, 0.54 to 0.67 ns at fast (the tile's views) | tile_route_3 |
| Electrical | slew, capacitance, fanout within the kit's limits | tile: met; top: 2 slew pins (worst 2.659 ns) and 6 capacitance pins (worst 336.7 fF, and an SRAM data output at 83.2 fF against 64 fF), fanout met (6, 20 and 0 in top_signoff_4_partial) | tile_signoff_6, top_signoff_5 |
| Static IR drop | 1.5% a level | tile 0.172% (2.06 mV on VSS); top 0.16% (1.9 mV on VSS, 0.11% on VDD) | tile_signoff_6, top_signoff_5 |
| DRC, LVS, antennas | clean | tile: pass; top: LVS and antennas pass; DRC finds 10 TopVia1 cuts (TV1.a, TV1.b) at one place under the north edge | tile_signoff_6, top_signoff_5 |
| Coverage | 90% of lines and branches | top: the coverage check passes; tile 99.5% lines, 99.2% branches | top_signoff_5, tile_signoff_6 |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 20 of 20; tile 27 of 30, 18 of 20 | tile_signoff_6, top_signoff_5 |
| Power | measured on the bench workload at typical | tile 47.9 mW, 17.4 mW of it in the clock; top 236.6 mW, counting each tile with its own 47.9 mW | tile_signoff_6, top_signoff_5 |
| Clock tree | fanout 8, sharp edges | tile: mean arrival 1.43 ns slow, skew 0.26 ns, clock-pin slew 87 ps at typical, port skew 0.11 ns | tile_signoff_6 |
| | port skew at most 0.5 ns, clock slew at most 150 ps | top: clock slew passes; port skew 0.872 ns at slow on 5 of 155 port registers (the clocks check passed in top_signoff_4_partial) | top_signoff_5 |
| Whitened covariance | near identity | condition number 1.44 bit-exact, 1.34 float (8 channels) | model/tests |

## Open items

- Tile setup, -0.239 ns (tile_signoff_6): 21 repair buffers in series on one rotation-unit
  path, strung by the global-route stage's setup repair. Placement removes such chains
  (flow/place_repair.tcl); the same step after the global-route repair needs a new tile run.
- Tile rtl check: 936 registers unproved. The roots are element_tag, 62 RTL registers that
  synthesis merged or removed, and the sequencer's coefficient arrays, which the netlist
  names otherwise. equiv proves the final netlist equal to the synthesized one.
- Top setup, -0.241 ns (top_signoff_5): drive-1 gates on long chain_entry wires. The top's
  ECO only sizes cells, because every buffering move asks the global router for routes that
  the routed database does not hold (RSZ-0075). The tile's ECO was cut back to sizing for
  the same reason after OpenROAD stopped on it (runs/make_signoff_1.rst).
- Top hold, -0.099 ns at fast on scan_in[28]: the flop's clock is 0.418 ns after sign-off's
  port reference, and the ECO repairs hold against the flow's own reference. Flat timing and
  sign-off still differ on port paths for the same reason.
- Top port skew: 5 of 155 port registers over 0.5 ns from the mean arrival, the worst under
  one of chain_entry's clock gates. The top splits gated clock nets at placement, and
  without the split its clock tree broke in a trial (doc/plan.rst, Clock tree).
- Top electrical: 2 slew and 6 capacitance pins, found only on routed wires.
- The west column of the outline is mostly empty (runs/whitener_routed.png). chain_entry
  spreads under the macro strip, and its long wires are behind the setup miss above. The
  plan's regions other than stream_out's are not drawn as placement guides.
- The top's DRC runs the kit's main decks. The extra decks are left out, as a release of
  over 10,000 cells leaves them out, and density was not checked.
- A 60 dB spread of the diagonal is not whitened (condition number 32.4), because entries
  keep whole input LSBs. The usable range is LAMBDA up to 0xFF00 with leakage of at least
  1,500 LSB rms (model/tests).
- Surviving mutants that no test through the ports reaches are listed with their reasons in
  doc/verification.rst.

## Using the repository

The project needs the machine's `signoff` command (sign-off of every level), OpenROAD with
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3
with numpy and pytest, and the IHP SG13G2 kit in $PDK_ROOT.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, both levels' bench, coverage and mutants at the top, tile through global placement with its early and floorplan checks, top synthesis with its early check |
| `make signoff` | both levels from the sources to GDS, `signoff run` at both levels, then the own checks below |
| `make tile-route`, `make top-route` | a level through clock tree, routing, ECO and GDS |
| `make tile-abstract` | the tile's LEF and its slow, typical and fast Liberty, each corner in a session of its own |
| `make images` | layout pictures of both levels; `flow/clock_tree_image.py` draws the top's clock tree (runs/whitener_clock_tree.png) |
| `make handoff` | the hand-off views of both levels with their manifest, in build/handoff (`make handoff-as-built` packs the databases as they stand) |
| `make scan-shift-tile`, `make scan-shift-top` | own check: traces and shifts every scan chain of the final netlist |
| `make four-state` | own check: Icarus run of the top, no control output unknown after reset |
| `make flat-timing` | own check: both levels' final netlists and parasitics timed flat, every mode and corner |
| `make regfile-report` | own check: the register file's area and worst read-port slack at each corner |
| `python3 model/make_cases.py` | regenerates the bench cases in tests/cases (the saturation-edge case: `python3 model/make_saturation_edge.py`) |
| `make -C tests/tile all` | the tile's unit tests |

Each own check has a `-bad-input` target that must see it fail (doc/verification.rst).

Documents: doc/plan.rst (specification, floorplan and clocking), doc/interface.rst (ports and
registers), doc/integration.rst, doc/design_review.rst and doc/verification.rst (own checks).
Run records are in runs/.
