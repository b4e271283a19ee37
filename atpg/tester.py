# Tester facts

# Shift cycle
SHIFT_PERIOD_NS = 10
SHIFT_RISE_NS = 5
SHIFT_STROBE_NS = 1

# Capture cycles
CAPTURE_CYCLES = 3
CAPTURE_PERIOD_NS = 40
CAPTURE_RISE_NS = 20
CAPTURE_FALL_NS = 30
CAPTURE_STROBE_NS = 12

# Test set-up: rst_n low for four shift cycles, then one cycle high, no clock
SETUP_RESET_CYCLES = 4
SETUP_CYCLES = SETUP_RESET_CYCLES + 1

# Reset pattern timing
# The Liberty's worst RESET_B low pulse width on sg13g2_sdfrbpq_1/_2 and sg13g2_dfrbpq_1 is 4.14 ns (slow_1p08V_125C,
# largest input slew); the pulse is held for four shift cycles, ten times that.
# Shift and capture constraints bound rst_n to every reset pin at 8.695 ns with the recovery check included (worst
# recovery 1.51 ns, sdfrbpq_2 slow; removal at most 0.034 ns and cut as a hold path). The release is held two whole
# cycles before the next load, so the first clk_core edge comes 25 ns after the release and the strobe 11 ns after it.
RESET_PULSE_CYCLES = 4
RESET_RELEASE_CYCLES = 2
RESET_PULSE_NS = RESET_PULSE_CYCLES * SHIFT_PERIOD_NS
RESET_RELEASE_TO_EDGE_NS = RESET_RELEASE_CYCLES * SHIFT_PERIOD_NS + SHIFT_RISE_NS
RESET_RELEASE_TO_STROBE_NS = (RESET_RELEASE_CYCLES - 1) * SHIFT_PERIOD_NS + SHIFT_STROBE_NS
RESET_CYCLES = RESET_PULSE_CYCLES + RESET_RELEASE_CYCLES

CLOCK_MHZ = 1000 // SHIFT_PERIOD_NS


def group_count(groups):
    """Number of shift groups from the chains' group numbers, which must run 0..n-1."""
    found = sorted(set(groups))
    if not found or found != list(range(len(found))):
        raise ValueError(f'chain groups {found} do not run from 0 without gaps')
    return len(found)


def pulses_per_group(lengths):
    return max(lengths) + 1


def load_ns(lengths, groups):
    return group_count(groups) * pulses_per_group(lengths) * SHIFT_PERIOD_NS


def capture_ns():
    return CAPTURE_CYCLES * CAPTURE_PERIOD_NS


def reset_ns():
    return RESET_CYCLES * SHIFT_PERIOD_NS


def setup_ns():
    return SETUP_CYCLES * SHIFT_PERIOD_NS


def test_time_ns(lengths, groups, captures, resets, flushes):
    """Set-up, one load per pattern and a closing unload, and the capture and reset procedures."""
    loads = flushes + captures + resets + 1
    return setup_ns() + loads * load_ns(lengths, groups) + captures * capture_ns() + resets * reset_ns()
