First synthesis and the choice of SORT_DEPTH
============================================

The whole chip was synthesized once in OpenROAD-flow-scripts (hierarchical,
``ABC_AREA = 1``, ``REMOVE_ABC_BUFFERS = 1``) with ``SORT_DEPTH = 64``, and the
statistics were counted by ``scripts/count_cells.py``. Buffers, ties, pads and
SRAM macros are left out of the logic count.

================ =========== =======
unit             logic cells flops
================ =========== =======
edge_port              1,710     588
ingest                 2,580     542
intersect_unit         3,676     501
sort_array            16,836   1,780
span_fill              3,974     736
row_buffers              434       9
dose_port                315     126
spi_regs                 523     148
test_ctrl                 31       2
reset_ctrl               161      28
other (wrappers)         279     256
briar_vrc             30,519   4,716
================ =========== =======

Each sort entry costs 260 logic cells and 26 flops, so the sorted array is
about 70% larger than the plan's 10,000 cells. The entry holds a 25-bit key and
weight, its comparator against the broadcast entry, and a three-way input mux
(hold, new entry, lower neighbour). The other units are close to their planned
sizes.

Choice
------

The count moves by 260 cells for each entry. 64 entries give 30,519 cells, 63
give about 30,259 and 62 give about 29,999, so ``SORT_DEPTH`` is set to 62, the
value nearest 30,000 within the accepted 48 to 96. A line can then hold 62
crossings, and the sustained workload uses 62 crossings on every line. The
bench cases were generated again for 62 entries.

The group map was set at the same time from these flop counts (see
``rtl/briar_core.v``): edge port and ingest in group 0, the sequencer, the
segment-store and active-list wrappers and the lower 24 sort entries in group 1,
the upper sort entries, lane 1 and the reset control in group 2, and lane 0,
span fill, row buffers, dose port and SPI in group 3. The shares are measured
on the placed design (see the table of runs).
