Proof of the acknowledge mutant
===============================

Run ``formal_01``: ``make formal`` (``formal/run.sh``) at the RTL of the
freeze. Mutant 24 of the sign-off draw survives the bench, and its reason had
so far come from reading the RTL. The draw, read from that run's
``mutants.csv``, changes ``rtl/sync_2ff.v:16`` so that
``u_core.u_reset_ctrl.u_ack_sync.stage1_q`` reads as 1 at its only load, so
``ack_sync`` is 1 from the first core edge after the chip reset. The
sign-off command's own attempt to prove it equivalent stopped undecided at 8
time frames.

The proof compares ``reset_ctrl`` with a copy that carries exactly this
change (``formal/make_variant.py`` writes the copy into ``build/formal`` and
stops if the RTL text no longer matches), from chip reset, with every input
free and every output compared in every cycle. The acknowledge is modelled
after ``edge_port``: it is up while rst_n is low, it must be up at the
synchronizer no later than six core cycles after ``input_path_reset`` rises,
it may fall at any time after, and in test mode it equals ``~rst_n``. The
real path is a reset synchronizer's asynchronous clear and four gates, well
under one core cycle, so six cycles is an assumption with a wide margin and
not something the proof shows.

======================== ======== ==========================================
task                     expected result
======================== ======== ==========================================
``proof_functional``     PASS     PASS, k-induction closes at 10 cycles
                                  (depth 24, yices, under 1 s)
``proof_test_mode_free`` FAIL     FAIL at step 14 on ``init_busy``
``control_stuck_0``      FAIL     FAIL at step 16 on ``rst_n_core``
``control_no_minimum``   FAIL     FAIL at step 8 on ``rst_n_core``
``control_late_ack``     FAIL     FAIL at step 16 on ``rst_n_core``, with
                                  the real mutant and an acknowledge 7
                                  cycles late
======================== ======== ==========================================

::

    [formal] proof_functional: PASS, k-induction closed at 10 cycles
    [formal] proof_test_mode_free: FAIL as expected, trace build/formal/proof_test_mode_free/engine_0/trace.vcd
    [formal] PASS: mutant 24 is equivalent in function mode, observable in test mode, and every control is caught

In function mode the mutant is therefore equivalent at the outputs of
``reset_ctrl``. In test mode it is not. There the input path reset is held
off and the edge-side synchronizer is bypassed, so the acknowledge stays low
while rst_n is high. When a reset bit of CONTROL is set, the original
sequencer waits in its hold state for an acknowledge that never comes, with
``edge_accept_enable`` low and ``dose_stop`` high, and the mutant leaves
after the eight-cycle minimum. The bench cannot reach this state, because the RTL has
no scan chains and the bench sends no SPI frames in test mode. Mutant 24
stays listed as a survivor for test mode only.

The test-mode wait is a weakness of the reset sequencer, found by this proof.
It does not affect scan test, where the tester loads every state and rst_n
drives the core in test mode, and it ends when test_mode falls. The RTL is
frozen and was not changed for it.

A run with the proof depth cut to 6 gave UNKNOWN for the proof and no trace
for the controls, and ``formal/run.sh`` exited 1, as it does when sby, yosys,
yices or a file is missing.
