import math

DEFAULT_CORE_PERIOD_PS = 9009
RING_PERIOD_PS = 40040
RING_OFFSET_PS = 500
# inputs change this long after the opening edge of their cycle
APPLY_DELAY_PS = 2000
# a reset pin that rises in cycle k leaves its domain in reset for cycles k and k + 1
RELEASE_CYCLES = 2

core_period_ps = DEFAULT_CORE_PERIOD_PS


def set_core_period(period_ps):
    global core_period_ps
    core_period_ps = period_ps


def core_edge(cycle):
    return core_period_ps * cycle


def ring_edge(cycle):
    return RING_OFFSET_PS + RING_PERIOD_PS * cycle


def core_cycle_at(time_ps):
    return time_ps // core_period_ps + 1


def core_cycle_of_ring_edge(ring_cycle):
    return core_cycle_at(ring_edge(ring_cycle))


def first_ring_cycle_in(core_cycle):
    # first ring cycle whose closing edge falls in core cycle core_cycle or later
    ring_cycle = max(1, math.ceil((core_edge(core_cycle - 1) - RING_OFFSET_PS) / RING_PERIOD_PS))
    while core_cycle_of_ring_edge(ring_cycle) < core_cycle:
        ring_cycle += 1
    return ring_cycle


def ring_edge_after(time_ps):
    # first ring cycle whose closing edge comes after time_ps
    return (time_ps - RING_OFFSET_PS) // RING_PERIOD_PS + 1


def ring_cycles_within(core_cycles):
    return (core_edge(core_cycles) - RING_OFFSET_PS) // RING_PERIOD_PS


def ring_cycle_asserted_in(core_cycle):
    # first ring cycle whose inputs, applied 2 ns after its opening edge, change in core cycle core_cycle or later
    ring_cycle = 1
    while core_cycle_at(ring_edge(ring_cycle - 1) + APPLY_DELAY_PS) < core_cycle:
        ring_cycle += 1
    return ring_cycle
