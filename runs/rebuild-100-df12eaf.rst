100 MHz grade rebuilt after the grade split
===========================================

The grade split (``GRADE`` in the build include, the functional SDC read
with the core period as a variable, the shared sign-off settings, the view
stamps) must leave the 100 MHz grade as released. A clean clone of commit
df12eaf, with ``build/`` linked to an empty folder, ran ``make synth`` and
``make -f flow/flow.mk pnr-final pnr-views`` (16 minutes at four threads)
and was compared byte for byte with the release build of 182cc5b and the
committed views:

======================================================  =========
file                                                    result
======================================================  =========
``build/synth/wittenoom_mod.v``                         equal
``placed.def``, ``13_finish.def``, ``final.def``        equal
``final.v``                                             equal
``handoff/``: LEF, 3 Liberty, 6 SDC (10 files)          equal
``final.gds``                                           equal but for dates
======================================================  =========

The GDS files differ only in the dates of the library and structure
records: all 17,787,078 records are equal once those are left out. ``make release-rtl`` passed on the same clone.

This holds up to df12eaf. Commit 5e826f0 then changed the tree stage on
purpose (``runs/clk-dac-insertion.rst``), so the 100 MHz layout and views
of later commits are rebuilt and signed off again.
