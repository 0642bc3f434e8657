First placement
===============

The first synthesis (39,514 cells, 12,027 flip-flops, ``LOOKAHEAD`` 4) was
placed at the slow corner with ideal clocks: scan swap after the floorplan, a
first global placement, pins placed again against it, chains stitched by
location, then timing-driven placement, repair of slew and load, legalization and
setup repair. The channel was 4.32 um.

The first try left the port output registers where the timing-driven placer
pulled them. The worst path ran from a port 3 output register placed in the
north strip at x = 117 um to its pin on the east edge at y = 24 um, through seven
inverters::

    Startpoint: port3.output_slice0.q[66]$_DFF_P_
    Endpoint: cons3_data[66] (output port clocked by clk)
                    83.0    6.0  361.8 ^ cons3_data[66] (out)
                                 388.3   data required time

So the last stage, which has only 390 ps, crossed the die instead of the station
hop. The same buses filled the north strip east of x = 200 um, where 902 gcell
edges were over the routing reserve. We then kept the output registers of the
four consumer ports and the AXI read data input register in 10.8 um bands along
the edge of their pins (port 2 in the upper half of the east column, port 3 in
the lower half). The registers are found through the buffers and inverters
between them and their ports, 2,560 of them.

============================  ==============  =========  =======================
figure                        registers free  in bands   in bands, deeper mouths
============================  ==============  =========  =======================
placed cells                  46,343          46,671     46,555
standard cell area            7,169 um2       7,192 um2  7,210 um2
utilization                   55.9%           55.9%      55.9%
SLVT share of cells           12.4%           10.3%      11.3%
WNS placed (ideal clocks)     +26.5 ps        -18.2 ps   +16.8 ps
WNS on global routes          -18.0 ps        -43.0 ps   -0.5 ps
gcell edges over the reserve  902             192        262
============================  ==============  =========  =======================

The last column is the present flow, in which the soft blockages at the south
mouths of the channels were deepened from 8.64 to 9.72 um so that they leave
about 100 um2 for hold buffers (five on each of the 278 macro inputs that enter
a channel from the south). The spread between the last two columns is mostly
placement noise, which at this size moves the worst slack by some 20 to 40 ps.

With the bands every bus path meets. The worst paths are the look-ahead's own
logic, the step count behind about 28 levels that synthesis already reported,
and the step FIFO and delivery state behind it. On global routes in the second
run::

    control.lookahead.step_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  772.73  815.73  -43.00 (VIOLATED)
    control.event_collect.hit_count_held[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  769.98  807.72  -37.73 (VIOLATED)
    control.step_fifo.write_slot[5]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  784.87  807.43  -22.56 (VIOLATED)

and in the last::

    control.lookahead.step_count[2]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  775.95  776.43   -0.48 (VIOLATED)
    control.lookahead.step_slot[12]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  774.41  772.88    1.54 (MET)
    control.step_fifo.write_slot[8]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)  771.51  765.53    5.99 (MET)

At placement in the second run the scan enable also missed by up to 16 ps at the
SE pins of the east band and the stations, because the flow's constraints time
``scan_en`` at the function clock with a 350 ps input delay.

The placed design passes ``flow/check_floorplan.py`` (utilization, die aspect,
macro orientation, keep-outs, pin sides, routing layers, scan flops and 16
chains of 789 or 790 flops on ``clk`` and 183 on ``pclk``), and the early
sign-off run passes its tap check on all 43,317 row cells.

What was not run
----------------

No clock tree, hold repair or detailed routing was run, so slacks are before
the tree and with estimated wires. The macro timing rests on the kit's typical
view with the 10% derate, so every macro path figure is an estimate.
