Isthmus-KVG
===========

Isthmus-KVG is the block-sparse key/value tile gather unit of a long-context inference accelerator.
It reads the tile indices that the attention mask keeps, fetches each 4 KB tile once from its HBM3E
channel over AXI4, holds up to 16 tiles in SRAM and multicasts them to four query-tile matrix arrays
under credit control. The chip carries 32 instances. One instance is implemented flat in ASAP7 at
1.2 GHz, with about 50,000 cells and 18 SRAM macros, again as a 1300 MHz grade in the same die
and pins, and again at 1.2 GHz as a compact derivative in a die 11.3% smaller.

- `Specification <spec.rst>`_: function, memories, floorplan, clocking, power, timing and size.
- `Interface specification <interface.rst>`_: ports, registers, cycle offsets and resets, as the
  testbench checks them.
- `Integration notes <integration.rst>`_: what the chip must provide around the block.
- `Design review <design_review.rst>`_: the faults found in the architecture and what covers them.
- `Bus plan <bus_plan.rst>`_: every bus of 64 bits or wider, with its stations, layers and slack,
  and the port latency.
- `Bus plan of the 1300 MHz grade <bus_plan_1300.rst>`_: the same buses with the grade's layers and
  slack.
- `Bus plan of the compact derivative <bus_plan_compact.rst>`_: the same buses with the
  derivative's layers and slack.
- `Bus plan of release 3.1 <bus_plan_compact_eco.rst>`_: the derivative's buses with the slack of
  release 3.1.
- `Status <status.rst>`_: what is signed off and what is open for each layout.
