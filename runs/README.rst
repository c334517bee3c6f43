===============
Jabiru-SCS runs
===============

Every run of the implementation flow that decided something has a row below
and a short record beside this file. Timing is in the ``func`` mode, setup at
the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns of setup
uncertainty, hold at the fast corner. Before the clock tree the clocks are
ideal, so hold misses at the macro inputs are expected there.

1 Run table
===========

The table below lists the runs in the order they were made. A dash means that
the stage did not produce the figure.

===================  ======================  ==========  ========  =============  ========  =====  ====================  ========
Run                  Stage reached           WNS (ns)    TNS (ns)  Hold WNS (ns)  Overflow  DRC    Area                  Commit
===================  ======================  ==========  ========  =============  ========  =====  ====================  ========
synth_h6             synthesis               \-          \-        \-             \-        \-     425,684 um2 logic     c1adbde
synth_h8             synthesis               \-          \-        \-             \-        \-     491,053 um2 logic     c1adbde
synth_h10            synthesis               \-          \-        \-             \-        \-     547,824 um2 logic     c1adbde
mouths_open          placement, trial GRT    +1.065      0         \-             0         \-     die 2,680 x 2,925.72  66a685a
mouths_blocked       placement, trial GRT    +1.037      0         \-             89        \-     die 2,680 x 2,925.72  66a685a
place_first          detailed placement      +1.073      0         -0.286         5         \-     die 2,680 x 2,846.34  e3ca67f
===================  ======================  ==========  ========  =============  ========  =====  ====================  ========

The area column gives the synthesized logic area for synthesis runs and the die
for placed runs. The placed runs had a core utilization of 52.9% (cells and
macros over the core). The synthesis runs differ only in H and are recorded in
"Cell count at the first synthesis against H". The two ``mouths_`` runs are
recorded in "Soft blockages at the channel mouths", and ``place_first`` in
"First placed run of the chip".

2 Records
=========

The records beside this file are listed below.

======================  ==============================================
File                    Title
======================  ==============================================
``cell_count.rst``      Cell count at the first synthesis against H
``channel_mouths.rst``  Soft blockages at the channel mouths
``place_first.rst``     First placed run of the chip
``bench_quality.rst``   Testbench coverage and surviving mutants
======================  ==============================================

The layout pictures ``place_first.png`` and ``place_first_small.png`` are
written by ``flow/tcl/place_report.tcl`` in ``make place``; the small one is
the same picture scaled to 560 pixels wide with ImageMagick (``convert -resize``).
