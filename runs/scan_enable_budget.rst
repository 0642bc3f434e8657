Scan enable after the clock tree
================================

The layout constraints leave ``scan_en`` free, so that placement and repair also
see the shift paths and mend their hold at the function clocks. They time it as
an input of ``clk`` with the 350 ps budget of the scan ports. Before the tree
that costs little (placement showed up to 16 ps of setup misses at the SE pins
of the port bands). Once the tree is built the port budgets count from the mean
clock arrival, about 340 ps at the slow corner, and ``scan_en`` then reaches
its loads some 700 ps into the cycle.

The worst case is a flop of the ``pclk`` domain, here on the first tree before
any repair. Paths from ``clk`` to ``pclk`` carry a ``set_max_delay
-ignore_clock_latency`` of 800 ps, which drops the latency of the capture clock
but not the reference arrival inside the input delay::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: apb.prdata[28]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
     350.00  715.01 v input external delay
       3.76 1024.41 v apb.prdata[28]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
     800.00  800.00   max_delay
             -267.83   slack (VIOLATED)

The same budget also made the clock gates' SE pins miss their gating check by
up to 217 ps in ``clk``. No repair can close either, since the budget is gone
before the first buffer of the ``scan_en`` tree.

``scan_en`` changes only between shift and capture, with both clocks at 10 ns,
so its setup at the function clock means nothing. The layout constraints
therefore drop its setup check and keep its hold, with that reason written
above the line::

    set_false_path -setup -from [get_ports scan_en]

===============================  ======================  ==========================
after the tree, slow corner      without the false path  with the false path
===============================  ======================  ==========================
worst setup slack before repair  -250.7 ps               +11.1 ps
worst setup slack after repair   -91.6 ps                +34.3 ps
total negative slack             -31,962 ps              0
buffers added by setup repair    1,144                   300
hold buffers                     2,338                   2,166
===============================  ======================  ==========================

Both columns were run on the same placed database with the same tree script,
the left one with a copy of the layout constraints that lacks the false path.

This record first said that sign-off times ``scan_en`` in its shift mode and
quoted 206 ps of shift setup slack. That was wrong: the shift constraints held
``scan_en`` at 1, so no sign-off mode timed it, and the 206 ps belonged to
other paths. Sign-off now times it in the shift mode against the 10 ns test
clocks (runs/scan_enable_shift.rst).
