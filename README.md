# Cholet-QRD leakage whitener

The leakage whitener sits between the range FFT and the Doppler stage of a 77 GHz MIMO radar
sensor on IHP SG13G2. It keeps the square-root factor of the transmitter leakage's covariance
across the virtual channels, updates it by complex Givens rotations from leakage-only range
bins, and whitens every range bin by forward substitution at one vector per CHANNELS cycles
of the 117.6 MHz clock. The block is four hardened rotation tiles (rotation_tile) under a top
(whitener) with seven 512x64 SRAMs. The first synthesis set CHANNELS to 8 by the plan's rule
(doc/plan.rst, Channel count).

![Routed tile](runs/rotation_tile_routed.png)

The routed top (runs/whitener_routed.png, made by flow/layout_image.py from the top's final
database, after the ECO of run top_eco_9; fill, tap and antenna cells left out):

![Routed top](runs/whitener_routed.png)

The design is not signed off. Both levels are routed, with GDS, and each has a whole
sign-off run on record that ends OPEN, every miss standing in signoff/pending: the tile's
tile_signoff_4 (25 checks pass, DRC, LVS, gatesim and slack among them) and the top's
top_signoff_3 (26 checks pass, DRC, LVS, IR drop, gatesim, equiv and rtl among them; open slack, clocks, electrical, and levels for the tile's own open run; runs/top_signoff_3.txt). The top's final database comes from its ECO (runs/top_eco_9.rst),
which gives the west column a clock tree of its own and repairs timing on the routed top.
Each figure below names the run that made it, and runs/runs.csv lists the runs with their
commits.

RTL freeze is declared at commit 2ec344b (doc/plan.rst, RTL freeze): from there an RTL change
needs a reason from a report, a review or a failing test.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow_1p08V_125C | 8.5 ns, 0.255 ns uncertainty, 5% OCV | tile +0.068 ns (sign-off, extracted, both modes) | tile_signoff_3 |
| | | top -0.668 ns, 13 endpoints (sign-off, after the ECO, func; -1.040 ns before it) | top_signoff_3 |
| Hold at every corner | 0.05 ns uncertainty | tile +0.043 ns (sign-off); top -0.084 ns at fast, 23 endpoints, met at slow and typical (sign-off, after the ECO; -0.330 ns before it) | tile_signoff_4, top_signoff_3 |
| Throughput | chirp_cycles / chirp_budget_cycles at most 1 | 2472 / 2560 = 0.966 (BINS 256, L 8) | bench run test=workload |
| L = 0 cadence | 8 cycles a vector across chirps | 512 cycles a chirp at BINS 64, 40 chirps, profile change on every chirp | bench run test=no_leakage |
| Boundary recursion | at most 14 cycles | 13 cycles, asserted in boundary_unit | tests/tile, bench |
| Tile utilization | 60% | 61.7% routed (795,061 µm² of cells in 925.9 x 1391.0 µm) | tile_route_1 |
| Tile shape, channels | 1.5:1 tall, 40 um channels | 1.49:1; channels 80.6, 121.0 and 40.3 um, the two west ones wide for the factor port | check_floorplan, top_place_4 |
| Top shape | about 2.5:1 | 4344 x 2219 um, 1.96:1 | top_place_4 |
| Top routing | no overflow before detailed routing | 0 overflow (from 6,344), detailed route with no violation | top_grt_3, top_route_2 |
| Cells | about 116,000 placed | tile 45,740 routed (32,420 synthesized, limit 51,000), top 11,575 own synthesized | tile_route_1, top_synth_3 |
| Scan chains | at most 1,000 flops | tile 6 chains of 926 to 927, top 32 chains of 225 to 927, both shifted on the final netlists | runs/scan_shift_tile_1.txt, runs/scan_shift_top_2.txt |
| Tile insertion delay | at most 1.5 ns (integration notes) | 1.50 to 1.82 ns at slow, 0.69 to 0.83 ns at fast | tile_route_1 |
| Power | measured on the bench workload | tile 47.9 mW, 18.4 mW of it in the clock | tile_signoff_3 |
| Clock tree | fanout 8, sharp edges | tile: mean arrival 1.77 ns slow, skew 0.30 ns, clock-pin slew 75 ps at typical | tile_signoff_3 |
| | port skew at most 0.5 ns, clock slew at most 150 ps | top: port skew met at every corner; 5 register clock pins over 150 ps at typical, worst 248 ps (0.79 ns and 44 pins up to 955 ps before the ECO) | top_signoff_3 |
| Static IR drop | 1.5% a level | tile 0.148% (1.77 mV); top 0.255% (3.06 mV) from 1,020 feed points | tile_signoff_3; signoff --only ir on the routed top |
| DRC, LVS, antennas | clean | tile: DRC, LVS and antennas pass; top: DRC (the kit's main decks), LVS and antennas pass | tile_signoff_4, top_signoff_3 |
| Coverage | 90% of lines and branches | 99.6% lines, 98.0% branches | signoff --only coverage |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (one survivor, see Open items) | top_signoff_3 |
| Whitened covariance | near identity | condition number 1.44 bit-exact, 1.34 float (8 channels) | model/tests |

## Open items

- The top's sign-off run top_signoff_3 (after the ECO) is open on timing, electrical and
  clock slew, each miss in signoff/pending. Setup misses by up to 0.668 ns at the slow corner
  on 13 endpoints, all in chain_entry's weight product, where the ECO's resizing stops. Hold
  misses by up to 0.084 ns at the fast corner on 23 endpoints (committed_weight into
  stream_in's chirp_weight registers); the ECO's own extraction reads +0.044 ns there, and the
  difference was not traced. 229 pins are over the slew limit and 88 over the capacitance
  limit at the slow corner, among them the corner-turn SRAMs' data inputs (each A_DIN net
  spans the six SRAMs from one register) and the fac_wdata registers; 8 clock-gate tree roots
  in chain_entry drive 16 loads. Five register clock pins are over 150 ps of clock slew at
  typical. The ECO's repair_design put a reset path 1.7 ns over after routing (top_eco_6) and
  is left out, so slew and capacitance want a repair at placement.
- A second timing round of the ECO on its own result stops in the resizer on a net whose
  global route reaches one of its six pins (RSZ-0074), so the ECO runs once.
- The top's clock tree builder puts the west column's tree buffers beyond tile 0. The ECO's
  clock step (flow/whitener/eco_clock.tcl) mends it on the routed top, with targets judged on
  placement estimates corrected by one extracted measurement; a tree built right at the
  clock-tree stage is the proper fix. The tree builder's -balance_levels and
  -obstruction_aware are obsolete in this version.
- The top's DRC runs the kit's main decks. The extra decks are left out (decks.extra_rules =
  false), as a release of over 10,000 cells leaves them out: in top_signoff_1 four of the six
  ran clean and two ran for over three hours without ending. Density was not checked.
- Flat timing (make flat-timing) now times both levels, with each boundary net's two halves
  joined at the tile pin. On the final top (flat_timing_3) it fails at -1.009 ns of setup on
  chain_entry's weight product (sign-off reads -0.668 ns there) and -0.102 ns of hold on a
  scan input port, and it finds setup misses of up to -0.177 ns inside every tile at the slow
  corner, from u_rotation.product_high[29]_reg, which drives the unbuffered scan_out[4]. The
  tile's own sign-off has +0.068 ns there; the difference was not traced
  (doc/verification.rst).
- Tile sign-off misses (tile_signoff_4), each in signoff/pending: 96 register file mux
  selects over the slew limit, two scan_out ports without a buffer, and 43 registers that rtl
  cannot match because synthesis re-encoded tile_sequencer's response_format. gatesim from
  the all-ones start passes since the bench holds the design's checks off until the resets
  have acted (it had failed on corner_turn's check before reset).
- The tile's insertion delay is 0.3 ns over the 1.5 ns that the integration notes allowed.
- A chirp with a small leakage count (1 to about 3 leakage bins) can exceed its budget of
  8 x BINS + 64 x L cycles by a fixed transition cost in the tiles (700 cycles against 640 at
  BINS 64, L 2 in the top's own smoke run). The workload run meets its goal.
- A 60 dB spread of the diagonal is not whitened (condition number 32.4), because entries
  keep whole input LSBs. The usable range is LAMBDA up to 0xFF00 with leakage of at least
  1,500 LSB rms (model/tests).
- One mutant survives in the top's draw: stream_in.sv line 252, which changes the design
  only while a chirp is discarded with its own half full. That happens only with scan_en
  high during traffic, which the bench cannot drive; a formal run on a scratch copy of
  stream_in (not kept in the repository) found it unreachable with scan_en low and
  reachable with scan_en free. The saturation edge of round_saturate and chain_entry.sv
  line 210 are now caught (tests/cases/saturation_edge, and the lone chirp behind
  CTRL.INIT in the bench's collisions run).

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
