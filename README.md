# Cholet-QRD leakage whitener

The leakage whitener sits between the range FFT and the Doppler stage of a 77 GHz MIMO radar
sensor on IHP SG13G2. It keeps the square-root factor of the transmitter leakage's covariance
across the virtual channels, updates it by complex Givens rotations from leakage-only range
bins, and whitens every range bin by forward substitution at one vector per CHANNELS cycles
of the 117.6 MHz clock. The block is four hardened rotation tiles (rotation_tile) under a top
(whitener) with seven 512x64 SRAMs. The first synthesis set CHANNELS to 8 by the plan's rule
(doc/plan.rst, Channel count).

![Placed top](runs/whitener_placed.png)

The design is not signed off. Both levels are placed at full size on the planned floorplan,
within 0.2 ns of the 8.5 ns clock at the slow corner; no clock tree, routing, GDS or full
sign-off run has been made yet. The figures below come from commits 34a5fd5 to 0e32aa2, each
naming its run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, setup at slow_1p08V_125C | 8.5 ns, 0.255 ns uncertainty, 5% OCV | tile WNS -0.100 ns, TNS -0.92 ns (placed, ideal clock) | runs/tile_place_3.rst |
| | | top WNS -0.199 ns, TNS -0.32 ns (placed, ideal clock, macro clock advance modelled) | runs/top_place_2.rst |
| Hold at slow and fast | 0.05 ns uncertainty | tile +0.223 ns, top -0.007 ns (slow, ideal clock); fast not run | tile_place_3, top_place_2 |
| Throughput | chirp_cycles / chirp_budget_cycles at most 1 | 2472 / 2560 = 0.966 (BINS 256, L 8) | bench run test=workload |
| L = 0 cadence | 8 cycles a vector across chirps | 512 cycles a chirp at BINS 64, 40 chirps, profile change on every chirp | bench run test=no_leakage |
| Boundary recursion | at most 14 cycles | 13 cycles, asserted in boundary_unit | tests/tile, bench |
| Register file gating | at least 90% of its flops | 100% (all flops behind 33 clock gates at 12 channels, 9-word banks at 8) | tests/tile, tile_synth_4 |
| Tile utilization | 60% | 56% placed in 935.5 x 1398.6 um, before the tree and routing repair | runs/tile_place_3.rst |
| Tile shape, channels | 1.5:1 tall, channels at most 50 um | 1.49:1; 40 um channels | check_floorplan on the placed levels |
| Top shape | about 2.5:1 | 4221 x 2219 um, 1.9:1 (four tiles set the width, two SRAM strips and a tile set the height) | runs/top_place_2.rst |
| Cells | about 116,000 placed | tile 32,420 synthesized (limit 51,000), top 11,575 own (limit 42,000); about 141,000 in all | tile_synth_6, top_synth_3 |
| Scan chains | at most 1,000 flops | tile 6 chains of 926 to 927, top 8 chains of 225 to 548 | check_floorplan |
| Whitened covariance | near identity | condition number 1.44 bit-exact, 1.34 float (8 channels) | model/tests |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff --only mutants |
| Static IR drop | 1.5% a level | not run | |
| DRC, LVS, antennas | clean | not run | |

## Open items

- Placed setup misses by 0.100 ns in the tile (boundary unit and rotation unit products) and
  by 0.199 ns in the top (chirp_count behind m_axis_tready). Both are within the 5% allowed
  at placement and must close after the clock tree.
- A chirp with a small leakage count (1 to about 3 leakage bins) can exceed its budget of
  8 x BINS + 64 x L cycles by a fixed transition cost in the tiles (700 cycles against 640 at
  BINS 64, L 2 in the top's own smoke run). The workload run meets its goal.
- A 60 dB spread of the diagonal is not whitened (condition number 32.4), because entries
  keep whole input LSBs. The usable range is LAMBDA up to 0xFF00 with leakage of at least
  1,500 LSB rms (model/tests).
- Three mutants survive: stream_in.sv line 252 (believed unreachable), the saturation edge of
  round_saturate in whitener_pkg.sv, and chain_entry.sv line 210. Each wants a sharper test.
- Clock trees, routing, GDS, the tile's routed views, power and IR drop, DRC and LVS, the own
  scan shift and four-state simulations, flat timing and `make signoff` are not built yet.

## Using the repository

The project needs the machine's `signoff` command (sign-off of every level), OpenROAD with
OpenROAD-flow-scripts, Yosys with read_slang, Verilator, Python 3 with numpy and pytest, and
the IHP SG13G2 kit in $PDK_ROOT.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, model tests, both levels' bench (mutants at the top), tile through global placement with its early and floorplan checks, top synthesis with its early check |
| `make tile-place`, `make top-place` | synthesis, floorplan, grid, scan and placement of a level |
| `make tile-abstract` | the tile's LEF and slow, typical and fast Liberty |
| `python3 model/make_cases.py` | regenerates the bench cases in tests/cases |
| `make -C tests/tile all` | the tile's unit tests |

Documents: doc/plan.rst (specification, floorplan and clocking), doc/interface.rst (ports and
registers), doc/design_review.rst, doc/integration.rst. Run records are in runs/.
