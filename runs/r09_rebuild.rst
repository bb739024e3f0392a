==========================================
Run r09: rebuild of the signed-off database
==========================================

The ECO starts from the signed-off database, so that database must come out
of make the same on every build. It was built twice from empty build folders
at 8 threads, and the files of the two builds were compared by sha256.

Cause and fix
=============

The first pair of builds, at commit c3ce10a, gave the same synthesized
netlist, final DEF and final netlist, but two GDS files. KLayout wrote the
library and structure dates of the GDS header with the time of the stream. The
GDS is now written without dates (flow/gds.py, commit 8d9a350), and a rebuild
then gave the same GDS too. No other input to the flow carries a date, a seed
that changes or a thread count of its own: the layout stages pin 8 threads in
flow/setup.tcl, and no flow script sets a seed.

Result
======

The final pair was built after the flow began to remove unloaded buffers
(commit e27122e). One build ran in a fresh clone at commit 77b9a1e, whose
layout inputs are those of e27122e, and the other in an empty folder beside
the working tree at e27122e. Both used ``make THREADS=8 finish``. The hashes
are listed in the following table, and each was the same in both builds.

======================  ================================================================
File                    sha256 in both builds
======================  ================================================================
synth/s2tlb.v           7d2ca002d931ea0ff480aa2ae240c19311b61d24bbcb2d795c698f00370647bf
pnr/finish/s2tlb.odb    1fff1b83ce1b63baeea493b199b92e96f9dea6e66e897a5f1c5911d8966615fd
pnr/final.def           b1dfa7d90f230fc6a149bf617cef21a47a399e47a3b0bafc2acc2632323f2ee3
pnr/final.v             6028bf3eda946148767738d4edc2ee4ba8b7cc3fff3912c158fa8a69379189db
pnr/final.gds           6e8464e1e9d552f758e68f09843cbb4af66764256186280c52f8acaec2812226
======================  ================================================================

The database was not rebuilt at another thread count, and the builds ran on
one machine, so a change of host or of tool version is not covered.
