# Data and reset crossings of release 3.1

[[crossing]]
scheme = "qualified"
from = ["event_sync.held_overflow", "event_sync.held_index", "event_sync.held_flags"]
reason = "held by the core from the request's rise until the acknowledge is seen, and without a reset, so rst_n alone leaves them as the APB side takes them; a send waits for the request to be low two edges, so a reset that reaches the request an edge before the settle count sends nothing"

[[crossing]]
scheme = "qualified"
from = ["count_sync.held_tiles_fetched", "count_sync.held_hits"]
reason = "held copies without a reset, loaded on registered terms before the acknowledge rises and kept for 64 clk cycles after rst_n, longer than a pending copy waits at 80 MHz, and for one more edge after the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["apb.base"]
reason = "BASE is stable while the enable is 1 and is sampled only after the synchronized enable, and presetn clears it at the pclk edge after one that saw the reset, once the enable has been low for a pclk period and the core has seen it fall"

[[crossing]]
scheme = "reset"
from = ["apb_reset_sync.rst_n_out"]
reason = "the APB reset synchronizer also clears the enable ahead of its synchronizer, so the enable falls at once with presetn and the core sees it fall within three clk edges"
