First whole sign-off run
========================

The first ``make signoff`` ran the sign-off command in full, both modes and every
check, on the routed layout of commit fd5969a (``LOOKAHEAD`` 6, 54,790 cells
with taps after the tree and hold repair, fill aside, extracted setup +39.8 ps at SS and hold +6.3 ps
at FF in the flow). It was stopped after 40 minutes, while the constraint audits
of both modes were still running, because three misses were already known and
fixed; the second run repeats every check.

What failed
-----------

Three checks failed::

    FAIL  placement    3 of 4 items passed, 39 s
            fail legal: check_placement: region placement (4): port2.output_slice0.q[118]$_DFF_P_,
            port2.output_slice0.q[119]$_DFF_P_ and 2 more
    FAIL  structure    4 of 6 items passed, 54 s
            fail constant_output: 12 constant outputs not listed under [[allow]] what = "constant_output":
            m_axi_araddr[0], m_axi_araddr[10], m_axi_araddr[11], m_axi_araddr[1], m_axi_araddr[2] and 7 more
            fail unread_input: 6 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0],
            apb_paddr[1], apb_pwdata[28], apb_pwdata[29], apb_pwdata[30] and 1 more
    FAIL  crossings    6 of 7 items passed, 481 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry: apb_reset_sync.rst_n_out (pclk) to
            enable_sync.meta (clk)

The placement bands that keep the port output registers along their edge are
regions, and the tree and hold repair stages legalize again with the regions in
force. Four port 2 registers ended one site outside their band. The bands only
steer global placement, so placement now removes them once it is done.

ARADDR bits 11 to 0 are always 0, because a read fetches a whole 4 KB tile, and
the APB registers are words of at most 28 writable bits, so the byte address
bits and the top four write-data bits are never read. All 18 are listed with
those reasons.

The enable that crosses to the core is cleared by the APB reset synchronizer
ahead of its own two-flop synchronizer (so the core sees the enable fall at once
with ``presetn``). The crossing check counts that as a reset crossing of its own,
which is now listed.

What passed
-----------

lock, size, design, grid, equiv, lvs, parasitics, electrical, corners, slack (42
of 42), bench, macros, coverage, rtl, power, routing, gatesim (22 of 22), ir,
drc and mutants passed. The slack of the macro paths is an estimate, since the
SRAM views are typical only, and so are power and drop.

===================  ================================  ==========================
check                first run (fd5969a)               after the fixes (90d2081)
===================  ================================  ==========================
placement            3 of 4, four cells off region     see the second run
structure            4 of 6, 18 pins not listed        see the second run
crossings            6 of 7, one unlisted              see the second run
sdc, constrained,    not finished (stopped)            see the second run
exceptions, clocks
===================  ================================  ==========================
