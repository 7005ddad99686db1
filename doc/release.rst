==============================================
Cholet-QRD leakage whitener: release 1.0 draft
==============================================

Release 1.0 is one commit of this repository together with the hand-off views that
``make handoff`` writes from that commit's final databases. The views are committed under
handoff/ with their manifest, the large ones gzipped, so that the chip team needs no build
of its own to place, time and verify the block. Their list and use are in the integration
notes, Hand-off views.

The release is made from one ``make signoff`` run on a clean checkout, which rebuilds both
levels to GDS, ECOs included, runs sign-off at both levels and then the project's own
checks. ``make handoff`` then packs that run's databases, and the tile's sign-off holds the
committed LEF and Liberty to the ones just built.

Verdicts
========

Filled in from the release run.

===================  ================  ===================  ======
Level or check       Verdict           Run                  Commit
===================  ================  ===================  ======
rotation_tile        (to be filled)    (to be filled)
whitener             (to be filled)    (to be filled)
scan shift           (to be filled)    (to be filled)
four-state           (to be filled)    (to be filled)
flat timing          (to be filled)    (to be filled)
register file        (to be filled)    (to be filled)
hand-off views       (to be filled)    (to be filled)
===================  ================  ===================  ======

The design is signed off only if both levels give SIGNOFF PASS in that run and the own
checks pass. Otherwise the release goes out from the best routed databases, marked as not
signed off, with every miss below.

Open misses
===========

These stand in signoff/pending as of the top's last sign-off run (top_signoff_3) and the
tile's (tile_signoff_4).

rotation_tile
-------------

- Electrical, slew: 96 mux select pins in tile_regfile see up to 6.64 ns of slew at the slow
  corner against 2.51 ns. Their nor3_1 drivers have 24 loads each, and no repair step reached
  them. The ECO's repair_design left a diagonal wire on a port net (DRT-1010) and was taken
  out.
- Electrical, port buffers: scan_out[4] and scan_out[5] leave their chains' last flops with
  no buffer. The tile's ECO adds one only when timing misses. Flat timing (flat_timing_3)
  sees the load as a setup miss of 0.177 ns inside every tile at the slow corner.
- rtl: 43 of 5,588 registers are not matched to the RTL, because synthesis re-encoded
  tile_sequencer's response_format. equiv proves the final netlist equal to the synthesized
  one. The fix needs a new tile run.
- rebuilt: the check fails until the release commits the tile's views under handoff/, since
  until then there is nothing to compare.

whitener
--------

- Slack, setup: −0.668 ns at the slow corner on 13 endpoints in chain_entry's weight
  product (−1.040 ns on 29 before the ECO of top_eco_9). The ECO's resizing stops there, and
  a second ECO round stopped on a net with an incomplete global route (RSZ-0074).
- Slack, hold: −0.084 ns at the fast corner on 23 endpoints, committed_weight into
  stream_in's chirp_weight registers (−0.330 ns on 292 before the ECO). The ECO's own
  extraction reads +0.044 ns there, and the difference was not traced.
- Electrical, slew: 229 pins over the limit at the slow corner, worst 3.87 ns against
  2.51 ns on a net that runs over a tile, and the corner-turn SRAMs' data inputs over the
  SRAMs' own limit (1.05 ns against 0.48 ns at typical), each A_DIN net spanning six SRAMs
  from one register. The ECO's repair_design put a reset path 1.7 ns over after routing
  (top_eco_6) and is left out.
- Electrical, capacitance: 88 pins over at the slow corner, worst the fac_wdata registers
  that drive the factor store and every tile (885 fF against 600 fF).
- Electrical, fanout: 8 clock-gate tree roots in chain_entry drive 16 loads against 8, since
  the tree builder takes the gates as macro sinks and does not split their roots.
- Clocks, slew: 5 register clock pins over 150 ps at typical, worst 248 ps at
  progress_lambda[12]_reg (46 pins and 962 ps before the ECO's clock step).
- Levels: open while the tile's own run is open.

Own checks
----------

- Flat timing (flat_timing_3) fails with −1.009 ns of setup at the slow corner on
  chain_entry's weight product, −0.102 ns of hold at the slow corner on one endpoint, hold
  misses of up to 0.070 ns at the fast corner on input port paths (s_axis_tdata[0],
  scan_in[26], s_axil_arvalid), and the in-tile setup miss above.
- The top's DRC runs the kit's main decks only. The extra decks are left out, as a release
  of over 10,000 cells leaves them out, and density was not checked.
