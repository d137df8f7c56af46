r20: the top on run r19's lane, with the derated lane views alone
==================================================================

A trial, not a release. In run r19's build folder (commit b69809c), with the
Makefile of commit 6401a12, which unsets ``HOLD_CELLS`` (and a comment in
``flow/load_corners.tcl`` that the trial did not copy), the top was built
again from its tree stage on run r19's lane and its views, from 22:10 UTC;
the lane's two sign-off runs ran beside it.

Its results are written here as they come; where this record stops, the run
did not get further before the session's end.
