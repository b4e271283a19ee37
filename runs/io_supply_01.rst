I/O supply: pad currents, ring drop and simultaneous switching
==============================================================

Sign-off's IR drop covers the core rails and leaves out the pads' own
current. ``make io_supply`` adds the I/O supply in three steps: the pad
currents (``scripts/io_currents.py``), the static drop of the IOVDD and
IOVSS ring (``scripts/io_ring.py``) and the east side's simultaneous
switching in ngspice (``scripts/io_ssn.py``). ``scripts/io_supply.py`` joins
them into the hand-off report. The run below, io31, is ``make io_supply
IO_JOBS=7`` at commit ``d0168ce`` on release 1.3's final DEF, sign-off
activity and shift VCD (run full31), whose layout release 1.4 keeps. It
took 11 min 47 s, nearly all of it in ngspice (125 simulations on 7 jobs).

Currents
--------

The shift workload governs. Every output toggles at about 12.5 MHz in the
shift VCD, while in the functional workload only dose_clk toggles fast::

    Total IOVDD current (mA), equal to the IOVSS total:
      func   fast     2.7481
      shift  fast     5.2455
    Governing for the ring drop: workload shift, corner fast (5.2455 mA); the drop is checked at 1.25 times it.

The pads' own current from VDD is 0.03 mA in all, about 0.005 mA per VDD
pad.

Ring drop
---------

The ring closes over 238 cells. Via cuts between the rail layers are
counted in the kit's I/O GDS, and the corner and the fillers of 10 um and
less have none, so their layers carry current side by side::

    IOVDD: total 6.5569 mA, worst drop 0.1751 mV = 0.00486% of 3.6 V at u_pad_dose_data_14 (1914.0, 1778.0) um, limit 2.0%: PASS
    IOVSS: total 6.5569 mA, worst drop 0.3033 mV = 0.00842% of 3.6 V at u_pad_dose_data_13 (1914.0, 1694.0) um, limit 2.0%: PASS

The rails in parallel give 0.14 mOhm/um on IOVDD and 0.13 mOhm/um on IOVSS.
dose_data[14] lies about 580 um from u_pad_iovdd_e0, about 0.08 Ohm, which
with 1 to 2 mA in that stretch agrees with the solved drop. The exported
IOVDD network solved in ngspice with the same sources and sinks gives the
same 0.175 mV.

The check was seen to fail on a bad input: u_pad_iovss_e0 left out and the
currents scaled 200 times (scale 100 gave 1.26%)::

    io ring: iovdd worst drop 28.0130 mV (0.77814% of 3.6 V) at u_pad_dose_data_14: PASS
    io ring: iovss worst drop 90.4582 mV (2.51273% of 3.6 V) at u_pad_dose_data_9: FAIL
    IO RING FAIL

``make io_ring_cases`` runs a uniform ring of 4 corners and 16 pads with one
IOVDD source and a 10 mA sink opposite it. Its hand computation, 1.7814 mV,
is in the case file, and the solver gives 1.78135 mV. A ring with one pad
moved 5 um fails on the gap and overlap, and the uniform ring with its sink
scaled 50 times fails on the 2% limit.

Simultaneous switching
----------------------

The budget is the input pad's switching point less 0.1 V. The kit's I/O
documents give no threshold, so a DC sweep of sg13g2_IOPadIn sets it: 0.561,
0.589 and 0.613 V at slow, typical and fast. The input is referenced to the
core supply, so the quiet input keeps its margin at every inductance and its
p2c never glitches. The ground bounce at the east IOVSS pad binds::

    largest inductance per I/O supply pin that keeps the bounce within budget:
      func/slow    7.71 nH
      func/typ     2.82 nH
      func/fast    1.30 nH
      shift/slow   at least 10.00 nH
      shift/typ    4.46 nH
      shift/fast   2.00 nH

.. table:: Functional case, quiet output low, fast corner

   =====  =================  ==================  ============  =================
   L      ground bounce (V)  supply droop (V)    rise, fall    quiet output at
                                                 (ns)          its load (V)
   =====  =================  ==================  ============  =================
   1 nH   0.399              -0.168              1.68, 1.56    0.157
   2 nH   0.646              -0.292              1.67, 1.54    0.276
   5 nH   1.031              -0.635              1.71, 1.56    0.530
   10 nH  1.317              -0.997              2.13, 2.09    0.847
   =====  =================  ==================  ============  =================

Two fixes were simulated at their worst corner. sg13g2_IOPadOut4mA on the
dose outputs raises the fast-corner limit to 3.17 nH, with a Liberty delay
into 10 pF of 8.63 ns at slow against 4.27 ns. An added IOVDD and IOVSS pair
on the east side raises it to 1.47 nH only, because the ring already shares
the peak current almost evenly between the supply pads (each IOVSS pad
carries 23 to 28% of it). Neither reaches 10 nH, so the layout is kept and
the package requirement (at most 1.30 nH per I/O supply pin) goes into the
integration notes, with the item in ``signoff/pending`` as io_bounce.

The simulation leaves out the other pads' junction capacitance, the core
supply pads' clamps, mutual inductance between bond wires, any decoupling,
the ring's own capacitance and inductance, and substrate resistance. The
kit's diode models are used without their breakdown terms, because ngspice
45 stalls on them, and the decks stay far below the 11.6 V breakdown.
