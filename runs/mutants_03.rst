Port comparison of mutant 90
============================

Run ``variant_probe_01``: ``make variant_probe NUM_CORES=6``
(``scripts/variant_probe.py``) on the RTL of the freeze with the bench of
commit ``d791759``, 4 minutes for both variants. Mutant 90 of the sign-off draw
(``rtl/intersect_unit.v``, ``assign ael_a_enable = ~ael_a_enable_q;``) survives
the bench, and its reason had so far come from reading the RTL only.

The probe builds the bench twice with Verilator, on the RTL and on a copy with
exactly the mutant's change (the copy stops if the RTL text no longer matches),
runs the twelve bench runs of ``design.json`` on both with the same seed and
the same x-initialization, and compares every change of the chip's output pins
(``tb/port_trace.sv``, bound into the bench) in three groups: the dose port,
spi_miso and edge_ready. The kit's SRAM and pad models and cell models from the
typical Liberty come from ``scripts/kit_models.sh``, which the shift
simulation also uses, and the clock gates from ``tb/kit_cells.sv``.

================ ================================ =======================================
group            mutant 90                         control (line index step of two)
================ ================================ =======================================
bench verdicts   PASS in 12 of 12 runs, both       RTL PASS, variant FAIL in 11 of 12
                 builds
dose port        equal in 12 of 12 runs, change    differs in 11 of 12 (spi equal)
                 for change and time for time
spi_miso         equal in 12 of 12                 equal in 12 of 12
edge_ready       equal in 11 of 12; differs in     equal in 12 of 12
                 ``reset_min``
================ ================================ =======================================

In ``reset_min`` the two builds part at 722,565 ns, in the steady workload
after the resets, where ingest waits for free slots of the segment store. Of
221 edge_ready changes in the RTL, 24 of the 215 in the mutant come up to
80 ns (8 edge_clk cycles) earlier or later, and the RTL has three short low
pulses near 990 us that the mutant lacks. The dose port is the same to the
picosecond in every run.

Why, from reading the RTL: the SRAM wrapper registers read data at its pins,
so a read needs two cycles from the access to the consumer. With the enable
inverted, list A is accessed in the cycle after each request instead of the
cycle of it, while it holds the requested address and data, and is accessed
continuously between requests at the last address. Writes, three cycles
apart, land one cycle late with the same address and data. A read's data
comes one frame late, so the walk consumes list A as entries n-1, 0, 1, ...,
n-2, entry n-1 being the last address the list was written at when it was the
write list. The walk visits the same edges in a rotated order, which the sort
removes, since it keeps the SORT_DEPTH smallest entries whatever their order.
An edge that retires in this line then returns its slot to the free list at
another frame of the walk, so while ingest waits on an empty free list,
edge_ready rises and falls a few cycles apart.

The interface specification (Edge port) ties edge_ready to the beat FIFO's
fill and lets an accepted edge stall on an empty free list; it does not fix
the cycle at which a line's retired slots return. Both timings are therefore
within the specification, and no test written from it can tell the two builds
apart at the dose port, which is the same in every run. Mutant 90 stays a
listed survivor: shown equal at the dose port and at spi_miso on the bench's
twelve runs, not proved equal for all inputs, and observable as edge_ready
timing.

``make variant_probe`` (in ``make ci``) runs mutant 90 expecting the dose port
and spi_miso equal in every run, and the control expecting the dose port to
differ in a run. Seen failing: mutant 90 with ``--expect edge_ready=equal``
ended ``VARIANT PROBE FAIL mutant90: edge_ready`` (exit 1), and without
PDK_ROOT the probe ended ``VARIANT PROBE ERROR`` (exit 1).
