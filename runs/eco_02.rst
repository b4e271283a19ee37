Read flops at the memory pins and ECO rounds on extracted wires
===============================================================

The third full run (full3) left setup at -0.168 ns on a u_seg_hi read path,
hold at four dose outputs and two scan-in paths, 27 slews and 14 loads over
their limits, 13 clock pins over 150 ps at typical, and one 800 um window under
25% on Metal2 and on Metal3. This record covers the changes that followed and
the probes that decided them.

Read flops
----------

In full3 the read flops of the memories sat 45 to 93 um (mean) from the pins
that drive them, and up to 310 um, because the global placer had pulled them
toward their loads. Detailed placement now moves each flop that a memory's
data pin drives directly to just outside the halo in front of that pin,
before legalizing::

    detail place: moved 256 read flops to their memory pins

The flops then sit 30 to 37 um from their pins (the 20 um halo and the pin
depth), and slow-corner setup at placement read -0.068 ns.

Extracted ECO rounds
--------------------

A probe on the first routed database of this placement read the sign-off
command's own extraction (``signoff run --only parasitics,slack,electrical,clocks``
on the ECO's output, run ``eco1`` and ``eco2`` below). Three causes stood out.

``repair_design`` judges each net on its own placement estimate. It left a
300 um read-data net (``fill_read_data[17]``, driven by an o21ai_1 across
row buffer A) at 3.4 ns of slew, since extraction reads 0.23 pF where the
estimate has about a quarter of that, and in the second round it chained a
buf_1 fanout buffer onto a 160 fF net, which extraction read 1.1 ns slower::

    fail setup/func/slow_1p08V_125C: -0.70726 ns, u_core/u_intersect/mask_next_q$_DFF_PN0_/Q
         to u_core/u_ingest/bin_word_q[2]$_DFF_PN0_/D

The ECO now lists every pin over its slew or load limit on the extracted
wires and buffers each net itself (beside a memory input pin, or beside the
driver otherwise), and ``repair_design`` is no longer run there.

The clock-pin slew misses were sinks in the read-flop channels whose leaf
buffer legalization had put on the far side of a memory (a buf_16 at
(731, 1763) driving flops at y = 2013 to 2028 through 0.21 pF). Every clock
pin over 160 ps at the slow corner, which is about 1.22 times its typical
slew, now gets a buffer beside it.

The output and scan-in hold misses need a session with the fast corner alone,
because with both corners loaded the forwarded dose_clk takes the slow pad
delay. One session for each mode now repairs hold at the fast corner, with the
dose outputs' delay cells in func.

=================================== =============== =============== ===============
figure                              full3           probe eco1      probe eco2
=================================== =============== =============== ===============
setup, func, slow                   -0.168 ns       +0.245 ns       -0.707 ns
slew over limit, slow               27 pins         7 pins          5 pins
load over limit, slow               14 pins         2 pins          0 pins
clock-pin slew at typical           183 ps, 13      216 ps, 4       met
output hold, func, fast             -0.098 ns       -0.086 ns       -0.086 ns
hold, shift, fast                   -0.054 ns       -0.055 ns       -0.052 ns
=================================== =============== =============== ===============

The probes ran on a scratch copy of the routed database with the ECO script as
it stood then (``eco1`` with ``repair_design``, ``eco2`` with the clock
buffers). The hold sessions were not in either probe. The fast-corner func
session, tried on the ``eco2`` database, put one or two delay cells ahead of
nine dose output pads and repaired seven more endpoints::

    eco func fast: hold wns -0.086 ns before repair
    eco func fast: hold wns 0.054 ns after repair

Fill
----

The fill windows under 25% were over the sort array, where the router leaves
parallel Metal2 and Metal3 wires about 2 um apart and the grid of 1 um squares
rarely fits. The GDS stage now also cuts the free area between wires into
fill pieces. On the full3 layout this added 0.23 mm2 of Metal2 and 0.56 mm2 of
Metal3 fill, and the kit's density deck then reported no window.

Full runs
---------

The first full run with these changes (``full4``, commit ``b26226e``) went from
an empty build folder through the ECO sessions, the GDS and the project's
scripts (hold buffers 1.76%, chains 575 to 591, shift simulation 8 of 8, shift
IR 0.143% on VDD), and was cut off by a machine stop during the sign-off run,
so it has no sign-off verdict. A sign-off probe after its second ECO round
found one slew 0.6% and one load 2% over their limits, which led to the 10%
margin in the ECO's list of pins. A DRC probe of its GDS failed the top
metals' slit rule (Slt.c.TM1, Slt.c.TM2) and TopVia2 spacing (TV2.a, TV2.b) on
the north and south supply straps, which led to the narrower straps.

Run ``full5`` (commit ``973ff66``, ``make signoff NUM_CORES=8`` from an empty
build folder) took both changes through. Its ECO log::

    eco: 175 core pins on 82 nets within 10% of their slew or load limit or over it
    eco: 15 core pins on 9 nets within 10% of their slew or load limit or over it
    eco func fast: hold wns -0.086 ns before repair
    eco func fast: hold wns 0.053 ns after repair
    eco shift fast: hold wns -0.053 ns before repair
    eco shift fast: hold wns 0.034 ns after repair
    eco capture fast: hold wns 0.027 ns before repair

The sign-off run on it passed slack, electrical, clocks and DRC
(``runs/signoff_02.rst``).
