# Cholet-QRD leakage whitener

The leakage whitener sits between the range FFT and the Doppler stage of a 77 GHz MIMO radar
sensor on IHP SG13G2. It keeps the square-root factor of the transmitter leakage's covariance
across the virtual channels, updates it by complex Givens rotations from leakage-only range
bins, and whitens every range bin by forward substitution at one vector per CHANNELS cycles
of the 117.6 MHz clock. The block is four hardened rotation tiles (rotation_tile) under a top
(whitener) with seven 512x64 SRAMs. The first synthesis set CHANNELS to 8 by the plan's rule
(doc/plan.rst, Channel count).

The routed top of release 1.2.1's run make_signoff_8 (runs/whitener_routed.png, made by
flow/layout_image.py from its final database; fill, tap and antenna cells left out):

![Routed top](runs/whitener_routed.png)

The routed tile (runs/rotation_tile_routed.png), and the clock trees of both levels
(runs/whitener_clock_tree.png, runs/rotation_tile_clock_tree.png, made by
flow/clock_tree_image.py), all drawn from make_signoff_8's final databases (the two tile
pictures came out byte for byte equal to those of the reference build ref14):

![Routed tile](runs/rotation_tile_routed.png)

Release 1.2.1 is commit c8b6f80 with the hand-off views under handoff/ (handoff_9,
runs/handoff_9_manifest.txt), as doc/release.rst says. It was made by one whole
`make signoff` in a fresh clone of c8b6f80 with an empty build/ (make_signoff_8,
runs/make_signoff_8.rst), which rebuilt both levels from the RTL to GDS, the ECOs included,
ran `signoff run --release` at both levels with the lock compared, and every own check, and
ended `make signoff: PASS` after 3 hours 5 minutes:

- rotation_tile: SIGNOFF PASS, 30 checks passed, lock, rebuilt and record included
  (tile_signoff_16, runs/tile_signoff_16.txt).
- whitener: SIGNOFF PASS, 31 checks passed, lock, levels and record included
  (top_signoff_13, runs/top_signoff_13.txt).
- Own checks: all pass with their bad inputs (scan shift of both levels, four-state, flat
  timing, register-file report, power by unit, strict antenna checks of both levels).

Release 1.2.1 changes only the documents from release 1.2 (9cace06, make_signoff_7): the
interface specification (Sample stream in) and the plan (Corner turn) now say that
s_axis_tready looks at room for the beat after the next one, which for the last bin of
channel 0 is the first pair after the chirp's region. The design files are those of 1.2;
the top's layout differs from 1.2's from the clock tree on (Open items, the clock trunk's
order).

Every release is made by one whole `make signoff` from a clean checkout with an empty
build/, never by a run that kept stages from an earlier folder. Release 1.2.1 replaces
release 1.2 (9cace06), which replaced release 1.1.1 (917f4f4), whose `make signoff` never
ended within a session, and 1.1.1 had replaced release 1.1 (4d0fd5e), whose committed make
stopped in the top's timing ECO on a clean rebuild.

Release 1.2 cuts the clock networks' power: the plan's Clock power section and its two
reviews (P1 to P20 in doc/design_review.rst), clock gates on the held registers
(doc/verification.rst), the tile's sized clock tree (runs/tile_route_trial_1.rst) and the
top's clock trunk (runs/top_trunk_trial_3.rst), with the thread counts of the release run
fixed in the Makefile. It also mends three faults. The corner turn keeps chirps in a ring of
256 bin pairs in place of two fixed halves, so that the input no longer waits when BINS
grows from one chirp to the next (doc/plan.rst, Corner turn, and design review Q1 to Q7).
Sign-off's shift mode leaves scan_en free at both levels, so that its paths to every SE and
SCE pin are timed, and the top's timing model keeps its arcs. The top is synthesized with
the RTL's register names, so that the rtl check proves chain_exit's queue with no
exemption. runs/signoff.csv holds the figures of the reference build ref14
(runs/reference_build_2.rst), which the record checks of make_signoff_7 and make_signoff_8
met within their 2%.

RTL freeze is declared at commit 2ec344b (doc/plan.rst, RTL freeze): from there an RTL change
needs a reason from a report, a review or a failing test. The changes since are listed in
doc/design_review.rst (C3, C7) and runs/top_route_3.rst, and the clock gates of release 1.2's
work rest on runs/register_activity_1.txt.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow_1p08V_125C | 8.5 ns, 0.255 ns uncertainty, 5% OCV | tile +0.116 ns; top +0.160 ns (sign-off, extracted); shift with scan_en timed: tile +15.68 ns, top +8.31 ns | tile_signoff_16, top_signoff_13 |
| Hold at every corner | 0.05 ns uncertainty | tile +0.049 ns; top +0.101 ns at fast, +0.181 ns at typical, +0.278 ns at slow, in func and in shift | tile_signoff_16, top_signoff_13 |
| Throughput | with leakage, a sequence of chirps within the sum of its CHANNELS·B + 64·L cycles | 2,074 of 2,112 at B 256, L 1 (the last interval, once the corner-turn ring is full); the B 64 runs and the workload (2,076 of 2,560) read the input's rate before their ring fills, so they do not judge the chain's rate (doc/verification.rst) | bench runs test=throughput, test=workload (bench2, f48709e) |
| L = 0 cadence | from an empty ring, exactly CHANNELS·B cycles a chirp whatever its neighbours' B | 512 at B 64, 2,048 at B 256, and CHANNELS·B for every chirp of l0_mixed (B alternating 64/256, then 254/256), profile change on every chirp | bench run test=no_leakage (bench2, f48709e) |
| Boundary recursion | at most 14 cycles | 13 cycles, asserted in boundary_unit | tests/tile, bench |
| Tile utilization, die | 60%; die at most 1.35 mm² | 59.3% routed (764,136 µm² of cells in 935.5 × 1,398.6 µm), die 1.308 mm² | tile_signoff_16 |
| Tile shape | 1.5:1 tall | 1.50:1, factor port on the north edge | tile_signoff_16 |
| Top shape, channels | about 2.5:1, channels at most 50 µm; die at most 12.7 mm² | 5,631.84 × 2,252.88 µm, 2.50:1, 12.69 mm²; channels 45.12 µm | top_floorplan_2, check_floorplan |
| Top routing | no overflow before detailed routing | 0 overflow at global routing, no violation after detailed routing and both ECOs | make_signoff_8 (top_eco_19, top_signoff_13) |
| Cells | about 116,000 placed | tile 44,853 placed and routed (31,960 synthesized); top 28,242 placed besides fill, 207,654 with the four tiles | tile_signoff_16, top_signoff_13 |
| Scan chains | at most 1,000 flops | tile 6 chains of 973 to 974, top 8 own chains of 225 to 642 flops (4,718 flops) | make_signoff_2 |
| Tile insertion delay | at most 1.6 ns at slow (integration notes) | 1.152 to 1.599 ns at slow, 0.488 to 0.669 ns at fast (the tile's views) | tile_route_9 (handoff/reports/rotation_tile_model_accuracy.txt) |
| Electrical | slew, capacitance, fanout within the kit's limits | tile and top: met; the ECOs buffer the last violators at their drivers and every port | tile_signoff_16, top_signoff_13 |
| Static IR drop | 1.5% a level | tile 0.121% (1.45 mV); top 0.110% (1.32 mV) | tile_signoff_16, top_signoff_13 |
| DRC, LVS, antennas | clean | tile and top: pass; strict antenna check (own): tile no marker, top one scan flop at 200.1 against 200 on four layers, within its 1.1 tolerance | tile_signoff_16, top_signoff_13; strict check: antenna_strict_3 (make_signoff_8) |
| Coverage | 90% of lines and branches | top 99.6% lines, 98.0% branches; tile 99.5% lines, 99.1% branches | top_signoff_13, tile_signoff_16 |
| Mutants | 85% of 30, 70% of 20 in control | top 96.7%, 95%; tile 86.7%, 90% | top_signoff_13, tile_signoff_16 |
| Power | measured on the bench workload at typical | tile 35.49 mW, 7.73 mW of it in the clock; top 172.63 mW, counting each tile with its own 35.49 mW, 11.00 mW in the top's clock | tile_signoff_16, top_signoff_13 |
| Clock tree | fanout 8, sharp edges | tile: mean arrival 1.518 ns slow, skew 0.45 ns, clock slew 87 ps, port skew 0.26 ns | tile_signoff_16 |
| | port skew at most 0.5 ns, clock slew at most 150 ps | top: clk mean arrival 2.54 ns slow (the plan's 2.5 ns missed by 0.04 ns), cfg_clk 2.585 ns, clock slew 90 ps; port skew 0.332 ns at slow | top_signoff_13 |
| Register file | area, gated flops, read-port slack (hand-off) | 4,717 cells, 102,940 µm² (13.5% of the tile's cell area), 988 flops, all behind 25 clock gates; read-port setup +2.601 / +6.206 / +4.957 ns and hold +0.843 / +0.310 / +0.500 ns at slow / fast / typical | runs/regfile_final_4.txt (make_signoff_8) |
| Power by unit | workload at typical, per level and unit | tile 35.49 mW: clock 7.73 (21.8%), register file 0.86, queues 4.83, other logic 22.07; top 172.63 mW with the four tiles, of which the top's own clock tree 10.83 and the SRAMs 2.17 | runs/power_units_4.txt (make_signoff_8) |
| Whitened covariance | near identity | condition number 1.44 bit-exact, 1.34 float (8 channels) | model/tests |

## Open items

- The flow is not deterministic at its fixed thread counts since the top's clock trunk came
  in: flow/whitener/clock_trunk.tcl walks the crowded leaf nets in the order of their
  database handles, so one clock copy was numbered differently in each of ref14,
  make_signoff_7 and make_signoff_8 (clock_copy_1254, 1255, 1256), and the three top
  layouts differ from the clock tree on (runs/make_signoff_8.rst). The figures stayed
  within the record check's 2%. Ordering the nets by name is the fix, not yet made.
- The top's clk mean arrival is 2.54 ns at slow (top_signoff_13), 0.04 ns over the
  2.5 ns that the plan's Clock power section set for the trunk.
- The throughput runs at BINS 64 and the workload's chirp_cycles figure read the input's
  rate, because the corner-turn ring takes their backlog and the locked cases are too
  short to fill it (doc/verification.rst). The swap engine's tightest case is measured
  only by a probe run (design review Q3).
- Mutant draw 101 (stream_in.sv line 267, next_final inverted) survives: it only makes
  tready more cautious, which no run judges with the ring full and BINS changing.
- A new tile mutant survives in tile_signoff_9's draw (update_next[0] in tile_sequencer.sv
  line 161). It is read only for a forward row at index 7 (cfg_tile = 7), and the top ties
  cfg_tile to 0 to 3, so no test through the top's ports reaches it (doc/verification.rst;
  worked out from the RTL, the mutant not simulated on its own).
- The west column of the outline is mostly empty (runs/whitener_routed.png). chain_entry
  spreads under the macro strip, and its long wires need the setup repair on global
  routes. The plan's regions other than stream_out's are not drawn as placement guides.
- The strict antenna check lists one gate of the top within its tolerance: two gate
  polygons of the scan flop u_corner_turn.g_write_data[3].held[14]_reg at a ratio of 200.1
  against 200 on Metal4, Metal5, TopMetal1 and TopMetal2, which sign-off's antenna check
  with the kit's deck passes; which input pin they lie on was not traced
  (runs/antenna_strict_3.txt). make_signoff_7's layout had no marker.
- The top's DRC runs the kit's main decks. The extra decks are left out, as a release of
  over 10,000 cells leaves them out. The kit's density deck, run once on release 1.0's top
  (runs/density_1.txt), marks the minimum densities of Activ and every metal, globally and
  in 800 µm windows, since the flow draws no fill: the chip's fill step must cover the
  block (integration notes, Outline).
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
| `make signoff` | both levels from the sources to GDS, `signoff run --release` at both levels (the release bars; `SIGNOFF_FLAGS=` runs plain) with the strict antenna checks beside them, then the other own checks below, two at a time |
| `make tile-route`, `make top-route` | a level through clock tree, routing, ECO and GDS |
| `make tile-abstract` | the tile's LEF and its slow, typical and fast Liberty, each corner in a session of its own |
| `make images` | layout pictures of both levels; `flow/clock_tree_image.py` draws a level's clock tree (runs/whitener_clock_tree.png, runs/rotation_tile_clock_tree.png) |
| `make handoff` | the hand-off views of both levels with their manifest, in build/handoff (`make handoff-as-built` packs the databases as they stand) |
| `make scan-shift-tile`, `make scan-shift-top` | own check: traces and shifts every scan chain of the final netlist |
| `make four-state` | own check: Icarus run of the top, no control output unknown after reset |
| `make flat-timing` | own check: both levels' final netlists and parasitics timed flat, every mode and corner |
| `make regfile-report` | own check: the register file's area, gated flops and worst read-port slack at each corner |
| `make power-units` | own check: sign-off's power of both levels by unit and class (clock, register file, SRAMs, queues) |
| `make register-activity` | report: each unit's clock-gated flops and how often its ungated flops hold under sign-off's workload (reads sign-off's activity files) |
| `make tile-cts` | the tile's clock tree, with its timing report and flow/clock_report.tcl's clock report (cells by type, levels, arrival, slew, clock power) |
| `make antenna-strict-tile`, `make antenna-strict-top` | own check: a stricter copy of the kit's antenna deck, written at run time, on each level's final GDS (about 17 and 60 minutes) |
| `python3 model/make_cases.py` | regenerates the bench cases in tests/cases (the saturation-edge case: `python3 model/make_saturation_edge.py`) |
| `make -C tests/tile all` | the tile's unit tests |

Each own check has a `-bad-input` target that must see it fail (doc/verification.rst).

Documents: doc/plan.rst (specification, floorplan and clocking), doc/interface.rst (ports and
registers), doc/integration.rst, doc/design_review.rst and doc/verification.rst (own checks).
Run records are in runs/.
