# Data and reset crossings of release 3.1

[[crossing]]
scheme = "qualified"
from = ["event_sync.held_overflow", "event_sync.held_index", "event_sync.held_flags"]
reason = "held by the core from the request's rise until the acknowledge is seen, and without a reset, so rst_n alone leaves them as the APB side takes them, unless its fall reaches the request and the settle count at different clk edges (design review D5, open in release 3.1)"

[[crossing]]
scheme = "qualified"
from = ["count_sync.held_tiles_fetched", "count_sync.held_hits"]
reason = "held copies without a reset, loaded before the acknowledge rises and kept for 64 clk cycles after rst_n, longer than a pending copy waits at 80 MHz, unless a second rst_n reaches the load and the acknowledge at different clk edges at the end of that wait (design review D6, open in release 3.1)"

[[crossing]]
scheme = "qualified"
from = ["apb.base"]
reason = "BASE is stable while the enable is 1 and is sampled only after the synchronized enable, and presetn clears it one pclk edge after the enable, once the core has seen the enable fall"

[[crossing]]
scheme = "reset"
from = ["apb_reset_sync.rst_n_out"]
modes = ["func"]
reason = "the APB reset synchronizer also clears the enable ahead of its synchronizer, so the enable falls at once with presetn and the core sees it fall within three clk edges"
