Function faults at the pins: scan_en in function mode and far fences
====================================================================

Two faults of the RTL that reached the layout, each shown by a new
testbench check that fails on the previous RTL (commit ``a605203``) and
passes on the mended one (commit ``2ac0e1b``). Both benches ran as
``signoff run signoff/briar_vrc.toml --only lock,design,bench`` with its own
output folder, once on a worktree of ``a605203`` with the new testbench
copied in, and once on the mended checkout.

scan_en high in function mode
-----------------------------

The interface document gives function mode for test_mode 0 with scan_en at
either level. Every functional clock gate took the scan_en pin as its test
enable, so with scan_en high each gated register loaded on every core edge.
In the layout the stitch also tied every scan flop's SCE to the scan_en pad,
so every flop would have loaded its chain neighbour. Neither check saw it:
the layout's equivalence held scan_en at 0, and func.sdc set it to 0 by case
analysis.

The test_mode run now holds scan_en high after it returns to function mode,
writes DOSE = 100, waits 5 us, reads DOSE, RECORDS, ERROR and LINE and runs
case basic. On the previous RTL::

    ERROR at 42652.080 ns: DOSE with scan_en high in function mode: register 0x03 reads 0000, expected 0064
    ERROR at 44052.080 ns: RECORDS with scan_en high in function mode: register 0x0a reads 0399, expected 0000
    ERROR at 46852.080 ns: LINE with scan_en high in function mode: register 0x08 reads 04db, expected 0000
    ERROR at 401620.412 ns: case basic made no progress for 40000 core cycles

On the mended RTL::

    case basic: 12 lines received, ERROR 0000, RECORDS 19, 0 beats differ
    scan_en high in function mode: registers held and case basic ran

The fix gates scan_en with test_mode in one kit AND cell in test_ctrl
(u_shift_en_gate, net shift_en), which drives every functional clock gate's
test enable and the stagger decode. The stitch connects every SCE pin to
it, and the chain check requires the gate, its inputs from the two pads,
every chain flop's SCE and the test enable of all 154 functional clock
gates on its output. The check failed as it must on a copy of the stitched
database of the first attempt of run full34 with one flop's SCE and one
clock gate's test enable moved back to the pad::

    check chains: FAIL clock gate u_core/u_ingest/u_gate_write/u_cell: test enable is not the scan enable
    check chains: FAIL chain 3: u_core/u_sort_array/gen_entry\[3\].u_entry/entry\[17\]$_DFF_PN0_ scan enable is not u_core/u_test_ctrl/u_shift_en_gate/u_cell/X

The layout's equivalence now holds test_mode at 0 alone, with scan_en free.
func.sdc still sets scan_en to 0, because the sign-off constraint check
wants a value or an input delay on every function-mode input (CI's early
run at ``9cdab56`` failed with ``input_delay/func: 1 inputs have no
set_input_delay: scan_en`` without it), and no path depends on its level.

Fences 32,768 lines or more ahead of cur
----------------------------------------

Ingest accepted a fence by comparing L with F, while the line sequencer
starts line cur only while (F - cur) mod < 32768. Two legal fences can put F
further ahead than that, and then no fence covers cur again. The limits run
now sends fences for lines 20,000 and 32,771 with dose_ready held low, so
that cur stops at 2 with both row buffers full and the second fence lies
32,769 lines ahead. On the previous RTL::

    ERROR at 530508.068 ns: far fence, LINE with both row buffers full: register 0x08 reads 0001, expected 0002
    ERROR at 531908.068 ns: far fence, FENCE while the second fence is 32,769 lines ahead of cur: register 0x09 reads 8003, expected 4e20
    ERROR at 879752.580 ns: far fence: no line from line 8 on reached beat 0
    state: STATUS 0020 LINE 1 FENCE 8003 RECORDS 2 ERROR 0020

Ingest now holds a fence in its write stage, back-pressuring as an edge
does on the look-ahead, until (L - cur) mod < 32768. The fence held is
always within 32,766 lines of the one before it, so the wait ends once cur
passes that one. On the mended RTL the second fence takes effect at cur = 4
and the lines follow with no gap::

    far fence: 8 lines received, LINE 10, FENCE 32771, longest line interval 2048 core cycles

.. table:: Bench before and after

   ================================  ====================  ====================
   run                               commit a605203        commit 2ac0e1b
   ================================  ====================  ====================
   test_mode                         FAIL (4 errors)       PASS
   limits                            FAIL (3 errors)       PASS
   other 10 runs                     PASS                  PASS
   all 12 runs, wall time            not recorded          17.5 s
   ================================  ====================  ====================

The short run checks lines 0 to 9 only. The case from the fault report, a
second fence for line 40,000 with 40 edges behind it, needs 40,000 lines
(about 0.7 s of chip time) and was not run, nor was a fence wait with edges
queued behind it.
