LOOKAHEAD trial
===============

The customer's requirements put the block at about 50,000 cells as placed and
allow a look-ahead width of 2 to 6. We placed the same RTL and flow at each of
2, 4 and 6 (``make place`` with only the top's ``LOOKAHEAD`` default changed,
layout constraints with the setup check of ``scan_en`` dropped) and counted the
placed cells (taps and repair buffers included, macros left out).

==============  ==============  ============  ====================  ===========  ==========  =================
``LOOKAHEAD``   synthesis       cells placed  standard-cell area    utilization  SLVT cells  worst setup slack
==============  ==============  ============  ====================  ===========  ==========  =================
2               37,615 cells    43,623        6,968 um2             55.5%        0.4%        +75.5 ps
4               38,563 cells    45,360        7,132 um2             55.8%        2.8%        +56.9 ps
6               41,363 cells    47,683        7,400 um2             56.3%        4.2%        +43.9 ps
==============  ==============  ============  ====================  ===========  ==========  =================

Slack is at the slow corner with ideal clocks, 5% OCV and 25 ps setup
uncertainty, on placement estimates. ``LOOKAHEAD`` = 6 comes nearest 50,000
cells and still meets timing at placement, so it is the value set in the RTL.
Each step of two adds 1,700 to 2,300 placed cells, most of them in the tag and
lane compares of the look-ahead.

An earlier pair of runs (2 and 6) on layout constraints that still timed
``scan_en`` at the function clock gave 45,395 and 48,720 cells, with 1,000 more
buffers on the ``scan_en`` tree and its worst slack (-131.9 ps at the SE pins of
the port 0 stations) in the figures. Those counts were not used.

What was not run
----------------

The bench was run at 4 and at 6 (all eleven runs pass at both); 2 was only
placed. No clock tree or routing was run at 2 or 4.
