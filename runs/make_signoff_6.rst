make signoff from a clean checkout, release 1.1.1, second attempt (make_signoff_6)
==================================================================================

We cloned the repository into a fresh folder, checked out commit 917f4f4 (release 1.1.1),
linked an empty build/ and started ``make signoff`` at 09:27, beside the locked files, so
that sign-off would compare the lock. We stopped it by hand at 12:13, during the tile's
final report after its ECO, and it gave no verdict.

=========  ==============================================================================
Time       Event
=========  ==============================================================================
09:27      start; the tile's synthesis, placement and clock tree
09:57      the tile's detailed routing starts; the top's synthesis, floorplan and
           placement run beside it (09:51 to 10:16)
11:39      the tile's detailed routing ends (102 minutes, against 66 in make_signoff_5)
11:39      the tile's ECO; its final report was running at the stop
12:13      stopped by hand
=========  ==============================================================================

Why it was stopped
------------------

A trial tile build at 4 threads and trials of the top's clock stage ran beside the release
run, at the lowest priority. They still slowed it: the 0th iteration of the tile's detailed
routing took 12.1 minutes and 81 CPU minutes against 8.7 and 64 in make_signoff_5, and the
tile's routing took 102 minutes in all against 66. The tile's phase had not ended 2 hours 46
minutes after the start, when the run was stopped, against 2 hours 7 minutes in
make_signoff_5.

From the end of the tile's phase, make_signoff_5 took 5 hours 22 minutes to the top's
sign-off verdict, and make_signoff_3 about 3 hours from its routed top to ``make signoff:
PASS``. On a quiet machine the whole run needs about 6.5 hours; from 12:15 it would have
ended after 17:00, past the six hours for which the machine was ours without interruption.
The run was stopped so that the machine served the clock power work instead.

What this shows for the release process
---------------------------------------

A whole ``make signoff`` of the current design takes about 6.5 hours at the flow's thread
counts (8 for the tile and the top, 8 and 6 for their sign-off runs), with nothing beside
it, more than the six hours. Release 1.1.1 therefore still has no whole run that ended
``make signoff: PASS``. The plan (Release run time) gives the steps for the next release
run to fit.
