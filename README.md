# Cholet-QRD leakage whitener

The leakage whitener sits between the range FFT and the Doppler stage of a 77 GHz MIMO radar
sensor on IHP SG13G2. It keeps the square-root factor of the transmitter leakage's covariance
across the virtual channels, updates it by complex Givens rotations from leakage-only range
bins, and whitens every range bin by forward substitution at one vector per CHANNELS cycles
of the 117.6 MHz clock. The block is four hardened rotation tiles (rotation_tile) under a top
(whitener) with seven 512x64 SRAMs. The first synthesis set CHANNELS to 8 by the plan's rule
(doc/plan.rst, Channel count).

The routed tile (runs/rotation_tile_routed.png, run tile_route_2, fill and tap cells left out):

![Routed tile](runs/rotation_tile_routed.png)

The routed top on its 2.50:1 outline (runs/whitener_routed.png, made by flow/layout_image.py
from the routed database of run top_route_3, before its ECO; fill, tap and antenna cells left
out):

![Routed top](runs/whitener_routed.png)

The design is not signed off. After the review of the first pass (doc/design_review.rst, C1
to C9) both levels were rebuilt. The tile went from synthesis to GDS on commit f26e93c
(runs/tile_route_2.rst), and its sign-off run tile_signoff_5 (runs/tile_signoff_5.txt)
ends FAIL with 27 checks passed (DRC, LVS, slack, gatesim, mutants and coverage among them).
It fails on one flop output 0.4 fF over the capacitance limit and on the rtl check's register
names, both now in signoff/pending, and on record, whose figures were then renewed with
--record for the checks that moved them. The top on the new outline is
placed, clocked, routed with no overflow and no routing violation, and repaired by its ECO
to -0.145 ns of setup and +0.020 ns of hold on its own extraction (runs/top_route_3.rst). A
sign-off run of its slack, clocks and electrical checks alone (runs/top_signoff_4_partial.txt)
reads the same setup on 4 endpoints in chain_entry's weight product, meets hold at every
corner, passes the clocks check, and finds 6 slew and 20 capacitance pins over; these stand
in signoff/pending. The other checks of the new top have not run. Each figure below names
the run that made it, and runs/runs.csv lists the runs with their commits.

RTL freeze is declared at commit 2ec344b (doc/plan.rst, RTL freeze): from there an RTL change
needs a reason from a report, a review or a failing test. The changes since are listed in
doc/design_review.rst (C3, C7) and runs/top_route_3.rst.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow_1p08V_125C | 8.5 ns, 0.255 ns uncertainty, 5% OCV | tile +0.271 ns (sign-off, extracted, both modes) | tile_signoff_5 |
| | | top -0.145 ns on 4 endpoints, TNS -0.231 ns (sign-off of slack, clocks and electrical only; the ECO read the same); -0.668 ns in top_signoff_3 on the earlier outline | top_signoff_4_partial |
| Hold at every corner | 0.05 ns uncertainty | tile +0.039 ns at fast (sign-off); top met at every corner and mode (sign-off; +0.020 ns in the ECO) | tile_signoff_5, top_signoff_4_partial |
| Throughput | every chirp within CHANNELS·B + 64·L cycles | 570 of 576 at B 64, L 1; 2,106 of 2,112 at B 256, L 1; workload 2,328 of 2,560 (B 256, L 8) | bench runs test=throughput, test=workload |
| L = 0 cadence | 8 cycles a vector across chirps | 512 cycles a chirp at B 64 and 2,048 at B 256, profile change on every chirp | bench run test=no_leakage |
| Boundary recursion | at most 14 cycles | 13 cycles, asserted in boundary_unit | tests/tile, bench |
| Tile utilization, die | 60%; die at most 1.35 mm² | 62.6% routed (806,377 µm² of cells in 925.9 × 1,391.0 µm), die 1.308 mm² | tile_route_2 |
| Tile shape | 1.5:1 tall | 1.49:1, factor port on the north edge | tile_route_2 |
| Top shape, channels | about 2.5:1, channels at most 50 µm; die at most 12.7 mm² | 5,631.84 × 2,252.88 µm, 2.50:1, 12.69 mm²; channels 45.12 µm | top_floorplan_2, check_floorplan |
| Top routing | no overflow before detailed routing | 0 overflow at the first global route on the new outline (6,344 on the old one), no violation after detailed routing and the ECO | top_grt_4, top_eco_10 |
| Cells | about 116,000 placed | tile 46,047 routed (32,844 synthesized, limit 51,000) | tile_route_2 |
| Scan chains | at most 1,000 flops | tile 6 chains of 969 to 972, top 8 own chains (4,718 flops) | tile_route_2, top_place_5 |
| Tile insertion delay | at most 1.6 ns at slow (integration notes) | 1.18 to 1.56 ns at slow, 0.53 to 0.70 ns at fast | tile_route_2 |
| Electrical | slew, capacitance, fanout within the kit's limits | tile: one flop output at 300.4 fF against 300 fF; top: 6 slew and 20 capacitance pins over at slow, worst 2.775 ns and 435.2 fF, fanout met (229, 88 and 8 in top_signoff_3) | tile_signoff_5, top_signoff_4_partial |
| Static IR drop | 1.5% a level | tile 0.204% (2.45 mV); top 0.255% on the earlier outline | tile_signoff_5, top_signoff_3 |
| DRC, LVS, antennas | clean | tile: DRC, LVS and antennas pass | tile_signoff_5 |
| Coverage | 90% of lines and branches | top bench 99.6% lines, 98.1% branches; tile 99.5%, 99.2% | signoff --only coverage on 8ff8db1, tile_signoff_5 |
| Mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 20 of 20 (signoff --only mutants on 6a83643); tile 27 of 30, 18 of 20 | tile_signoff_5 |
| Power | measured on the bench workload | tile 48.2 mW, 17.6 mW of it in the clock | tile_signoff_5 |
| Clock tree | fanout 8, sharp edges | tile: mean arrival 1.50 ns slow, skew 0.38 ns, clock-pin slew 82 ps at typical, port skew 0.18 ns | tile_signoff_5 |
| | port skew at most 0.5 ns, clock slew at most 150 ps | top: the clocks check passes every item (clock slew, port skew), with the tree built at the clock-tree stage alone | top_signoff_4_partial |
| Whitened covariance | near identity | condition number 1.44 bit-exact, 1.34 float (8 channels) | model/tests |

## Open items

- The top on the new outline has a sign-off of slack, clocks and electrical only
  (top_signoff_4_partial); DRC, LVS, gatesim, IR drop and the rest have not run on it.
- Tile sign-off tile_signoff_5, each in signoff/pending: the rtl check leaves 936 registers
  unproved, after registers that drive a module's output (boundary_unit's c·λ and s·λ, the
  sequencer's coefficient copies) came out of synthesis under the parent's net names, so they
  match no RTL register (not traced further; equiv proves the final netlist equal to the
  synthesized one); u_sequencer.request_addr[3]_reg drives 300.4 fF against 300 fF, since
  the flow repairs to the limit with no margin.
- The tile was built with the clock-net script of commit fd27ba1. Commit ce9fdf0 changed it
  (far-sink buffers only at flop pins, before the top's macro step), so make rebuilds the
  tile from its clock tree on, and the top's runs of this session held the tile's stamps with
  make -o. make signoff has not run from a clean checkout.
- The west column of the new outline is mostly empty in the routed top (runs/whitener_routed.png):
  chain_entry's buffer sits under the macro strip and its serializer beside tile 0, and the
  1.6 mm west of tile 0 holds little else. The regions of the plan (west column units, the
  384-bit read and its repeaters) are not yet drawn as placement guides, apart from
  stream_out's.
- The top's macro clock branches: tile 3's clock pin reaches 3.04 ns against a target of
  2.62 ns, since no branch of the tree near it arrives early enough (top_cts_10).
- The top's DRC runs the kit's main decks. The extra decks are left out (decks.extra_rules =
  false), as a release of over 10,000 cells leaves them out: in top_signoff_1 four of the six
  ran clean and two ran for over three hours without ending. Density was not checked.
- Flat timing reads sign-off's SPEF and the flow's Liberty (runs/correlation_1.rst), and
  every register-to-register miss equals sign-off's. Port paths still differ, because the
  port budgets' reference register is a tile register in flat timing and a top register at
  sign-off.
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
