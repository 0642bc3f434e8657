# Data and reset crossings of releases 1.0 to 3.0, whose RTL is frozen. Each
# reason names the reset case that the release leaves open.

[[crossing]]
scheme = "qualified"
from = ["event_sync.held_overflow", "event_sync.held_index", "event_sync.held_flags"]
reason = "held by the core from the request's rise until the acknowledge is seen, except that rst_n alone clears them at a clk edge that can fall in the capture window of the pclk edge that takes them (design review E4, open in these releases)"

[[crossing]]
scheme = "qualified"
from = ["count_sync.held_tiles_fetched", "count_sync.held_hits"]
reason = "held copies, loaded before the acknowledge rises, except that rst_n alone clears or reloads them while the APB side can still take them (design review D1, open in these releases)"

[[crossing]]
scheme = "qualified"
from = ["apb.base"]
reason = "BASE is stable while the enable is 1 and is sampled only after the synchronized enable, except that presetn alone clears it at the first pclk edge, which the core can still capture at the end of a drain (design review D3, open in these releases)"

[[crossing]]
scheme = "reset"
from = ["apb_reset_sync.rst_n_out"]
reason = "the APB reset synchronizer also clears the enable ahead of its synchronizer, so the enable falls at once with presetn and the core sees it fall within three clk edges"
