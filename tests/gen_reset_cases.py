#!/usr/bin/env python3
"""Sezana-MMSE reset runs"""

import argparse
import copy
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases  # noqa: E402
from gen_cases import (ALWAYS, BEATS, BOTH_RESETS, CONFIG_APPLIED, CORE_READY, CORE_RELEASE,  # noqa: E402
                       CORE_RESET, DEFAULT_SCALE, FABRIC_RELEASE, FABRIC_RESET, FRAMING, GROUP_COUNT,
                       INPUT_LIMIT, LAST_KEPT, OVERFLOW, READ_ID, READY, SCALE, STATUS, VECTORS, WATCHDOG, Case,
                       SezanaModel, failing_vector, pack, scale_word)

KEPT_WHOLE = 0x1C
FIRST_BEAT = 0x1D
ACCESS_AFTER = 0x1E
IDLE_TIME = 0x20

CORE_SIDE = 1 << 8

# The sweep alone holds the input for 137 cycles after a core reset, and the configuration transfer, the
# reciprocal and a drain for a word that arrives during the sweep come on top.
OPEN_EARLIEST = 137
OPEN_LATEST = 400

# Reset delays for the sweeps over a transfer. A reset timed in cycles of its own clock meets every cycle
# of a transfer that starts on an edge of the same clock exactly once. Where the transfer starts on an edge
# of the other clock, the reset is stepped in half periods of its own clock, so that every cycle still
# sees at least one reset whatever the phase between the clocks.
CORE_HALF_PS = 588
FABRIC_HALF_PS = 1250

# The configuration transfer starts at the edge that ends the register write's data phase, half a fabric
# cycle after the write step returns, and takes at most 20 ns.
CONFIG_CORE_STEPS = range(0, 42)
CONFIG_FABRIC_DELAYS = range(0, 11)

# The status transfer of a kept group starts 188 core cycles after the group's last beat and takes at most
# 20 ns. Each range starts a few cycles before it and ends a few cycles after it.
STATUS_LEAD = 184
STATUS_CORE_DELAYS = range(STATUS_LEAD, 208)
STATUS_FABRIC_STEPS = range(0, 24)

# A beat outside any group, sent STRAY_GAP core cycles after a kept group's last beat, is discarded with a
# framing error whose event reaches the core's pending bits in the same cycle as the group's, so that one
# status word carries KEPT and FRAMING. A gap one cycle shorter or longer puts the two events in two words,
# and the framing sweep then fails on the delivered RTL.
STRAY_GAP = 188


def access_after(case, core_side, edge, address, value):
    """Write a register at a fabric edge after a reset and read it back. Only the third edge after a
    fabric reset, or any edge after a core reset, can take the write."""
    if core_side or edge >= 3:
        case.registers.write(address, value)
    case.op(ACCESS_AFTER, (CORE_SIDE if core_side else 0) | edge, address, value, case.registers.value(address))
    case.budget += 20


def fabric_reset_held(case, cycles=2, quiet=False):
    """Fabric reset with no idle cycles after it, so that the next step can meet the first edges. A quiet
    bus before it lets no data phase of this port reach into the reset, where hreadyout would hold the next
    transfer until the reset ends."""
    if quiet:
        case.idle_fabric(2)
    case.op(FABRIC_RESET, cycles)
    case.forget_fabric()


def both_resets_held(case, cycles=2, quiet=False):
    if quiet:
        case.idle_fabric(2)
    case.op(BOTH_RESETS, cycles, cycles)
    case.forget_fabric()


def lose_core(case):
    case.lose_outputs()
    case.model = SezanaModel(case.registers.configuration())


def first_access():
    case = Case('reset_first', 21)
    case.start()
    case.configure(scale=scale_word(9, 8, 0))

    # core reset in mid-traffic, the next group's marked beat waiting at the port from the release
    case.note('core traffic')
    for number in range(4):
        case.group(number)
    start = len(case.stimulus)
    case.release(start)
    case.wait_input(start)
    case.wait_output(len(case.expected) - VECTORS - 5)
    case.core_reset()

    # Offer the marked beat once the pin has risen, since a beat offered as the pin falls is taken at an entry
    # edge and lost with the reset
    case.op(INPUT_LIMIT, start + 1)
    access_after(case, True, 1, GROUP_COUNT, 120)
    case.group(4)
    case.release()
    case.op(FIRST_BEAT, start, OPEN_EARLIEST, OPEN_LATEST)
    case.budget += OPEN_LATEST
    for number in (5, 0, 119):
        case.group(number)
    case.drain()
    case.settle()
    case.read_back()
    case.check_status()

    # core reset with the input idle, a SCALE write right after it
    case.note('core idle')
    case.core_reset()
    access_after(case, True, 1, SCALE, scale_word(7, 10, 1))
    case.settle()
    for number in (3, 4, 5):
        case.group(number)
    case.drain()
    case.check_status()

    # Fabric reset in mid-traffic, a write at the first edge that can take it. SCALE goes back to its reset
    # value first, so that the reset changes no setting that the groups in flight depend on.
    case.note('fabric traffic')
    case.write(SCALE, DEFAULT_SCALE)
    case.settle()
    for number in range(10, 16):
        case.group(number)
    case.release()
    case.wait_input(len(case.stimulus) - 2 * BEATS - 9)
    fabric_reset_held(case)
    access_after(case, False, 3, GROUP_COUNT, 90)
    case.drain()
    case.settle()
    case.read_back()
    case.check_status()

    # fabric reset with the input idle, a write at the second edge and one at the third
    case.note('fabric idle')
    case.write(SCALE, scale_word(6, 9, 0))
    case.settle()
    fabric_reset_held(case, quiet=True)
    access_after(case, False, 2, SCALE, scale_word(10, 6, 2))
    case.settle()
    case.read_back()
    for number in (20, 21):
        case.group(number)
    case.drain()
    fabric_reset_held(case, quiet=True)
    access_after(case, False, 3, SCALE, scale_word(5, 11, 1))
    case.settle()
    case.read_back()
    for number in (20, 22):
        case.group(number)
    case.drain()
    case.check_status()

    # both resets in mid-traffic, a write and a marked beat waiting for the first cycles
    case.note('both traffic')
    for number in range(30, 34):
        case.group(number)
    start = len(case.stimulus)
    case.release(start)
    case.wait_input(start)
    case.wait_output(len(case.expected) - VECTORS - 11)
    both_resets_held(case)
    case.op(INPUT_LIMIT, start + 1)
    access_after(case, False, 3, GROUP_COUNT, 100)
    lose_core(case)
    case.group(34)
    case.release()
    case.op(FIRST_BEAT, start, OPEN_EARLIEST, OPEN_LATEST)
    case.budget += OPEN_LATEST
    for number in (35, 30, 99):
        case.group(number)
    case.drain()
    case.settle()
    case.read_back()
    case.check_status()
    case.finish()
    return case


def kept_group(case, number, column, lost=False):
    update, downdate = failing_vector(case, number, column)
    _, verdict = case.group(number, update, downdate, lost=lost)
    assert lost or verdict[0], verdict


# A downdate that nearly cancels column 0 of a factor swept with INIT_DIAG = 16384 at UV_SHIFT = 0, so that
# column 1 overflows in the pre-rotation while the definiteness rule holds
OVERFLOW_INIT_DIAG = 16384
OVERFLOW_DOWNDATE = [(16382, 0), (2000, 0), (0, 0), (0, 0)]


def overflow_group(case, number, lost=False):
    """A group kept for overflow alone, whose one status word sets KEPT and OVERFLOW together."""
    zero = [(0, 0)] * 4
    factor = case.model.factors[number]
    assert gen_cases.arith.update_factor(factor, zero, OVERFLOW_DOWNDATE, case.model.configuration.uv_shift) \
        == (None, 'overflow'), factor
    _, verdict = case.group(number, zero, OVERFLOW_DOWNDATE, lost=lost)
    assert lost or verdict == (True, 'overflow'), verdict


def config_sweep(case):
    """Write SCALE and reset in every cycle of the configuration transfer that follows."""
    scales = [scale_word(z, x, uv) for z, x, uv in ((9, 7, 0), (6, 11, 1), (10, 10, 2), (8, 9, 0))]
    plans = [('core', step) for step in CONFIG_CORE_STEPS]
    plans += [(kind, delay) for kind in ('fabric', 'both') for delay in CONFIG_FABRIC_DELAYS]
    for index, (kind, delay) in enumerate(plans):
        if index == 0 or plans[index - 1][0] != kind:
            case.note(f'config {kind}')
        case.write(SCALE, scales[index % len(scales)])
        if kind == 'core':
            case.op(IDLE_TIME, delay * CORE_HALF_PS)
            case.core_reset()
        elif kind == 'fabric':
            case.idle_fabric(delay)
            fabric_reset_held(case)
        else:
            case.idle_fabric(delay)
            both_resets_held(case)
            lose_core(case)
        case.settle()
        case.read_back()
        case.group(index % 7)
        case.drain()
    case.check_status()


def status_sweep(case):
    """Reset in every cycle of the status transfer that reports a kept group.

    The core and fabric sweeps report groups that fail the definiteness rule, which set KEPT alone. The
    framing sweep repeats the core resets on such a group followed by a stray beat whose framing error
    joins the group's status word, and the overflow sweep on groups kept for overflow alone, whose word
    sets KEPT and OVERFLOW. A reset that drops the report must drop FRAMING and OVERFLOW with KEPT.
    """

    # a kept group fully reported, so that LAST_KEPT holds a known group
    kept_group(case, 0, 0)
    case.drain()
    case.check_status()
    case.clear_status()
    previous = 0x100

    core_kinds = ('core', 'framing', 'overflow')
    plans = [('core', delay) for delay in STATUS_CORE_DELAYS]
    plans += [(kind, step) for kind in ('fabric', 'both') for step in STATUS_FABRIC_STEPS]
    plans += [('framing', delay) for delay in STATUS_CORE_DELAYS]
    plans += [('overflow', delay) for delay in STATUS_CORE_DELAYS]
    for index, (kind, delay) in enumerate(plans):
        if index == 0 or plans[index - 1][0] != kind:
            if kind == 'overflow':
                case.configure(scale=scale_word(12, 12, 0), init_diag=OVERFLOW_INIT_DIAG)
                case.initialise()
            case.note(f'status {kind}')
        number = 1 + index % 120
        core_side = kind in core_kinds

        # a kept group sent back to back from an idle block, then the reset
        if kind == 'overflow':
            overflow_group(case, number, lost=True)
        else:
            kept_group(case, number, index % 4, lost=kind != 'fabric')
        group_end = len(case.stimulus)
        if kind == 'framing':
            case.push([[pack(case.vector(3000)), number, 0]], [STRAY_GAP])
        case.release()
        case.wait_input(group_end)
        if core_side:
            case.idle(delay)
            # a stray beat still waiting when the reset falls is dropped, so that it cannot meet a later step
            case.core_reset(flush=len(case.stimulus) if kind == 'framing' else None)
        else:
            case.idle(STATUS_LEAD)
            case.op(IDLE_TIME, delay * FABRIC_HALF_PS)
            if kind == 'fabric':
                fabric_reset_held(case)
            else:
                both_resets_held(case)
                lose_core(case)
        case.settle()

        # the report of the kept group arrived whole or not at all, with the events that share its word
        companions = {'framing': FRAMING, 'overflow': OVERFLOW}.get(kind, 0)
        case.op(KEPT_WHOLE, 0x100 | number, previous if core_side else 0, companions)
        case.budget += 12
        case.drain()
        case.clear_status()
        case.read_back()

        # anchor LAST_KEPT again before the next core reset and at the end
        if index + 1 == len(plans) or plans[index + 1][0] in core_kinds:
            anchor = 121 + index % 16
            kept_group(case, anchor, 3)
            case.drain()
            case.check_status()
            case.clear_status()
            previous = 0x100 | anchor


def transfer_sweep():
    case = Case('reset_transfer', 22)
    case.start()
    config_sweep(case)
    status_sweep(case)
    case.finish()
    return case


# The power-up runs pull both pins this long after time zero, ahead of the first edge of either clock (core
# 588 ps, fabric 1620 ps), so that the pins fall where the bench's monitor sees them fall.
POWER_PIN_PS = 50


def cold(name, seed, order, power_up=False):
    """Both pins low from the start state, released together or one of them first. A cold run lets the
    clocks run for six core cycles first, so that the block runs from its start state when the pins fall;
    a power-up run pulls both pins before the first edge of either clock, so that nothing of the start state
    can leave the core before its reset."""
    case = Case(name, seed)
    case.op(WATCHDOG, 0)
    if power_up:
        case.op(IDLE_TIME, POWER_PIN_PS)
    else:
        case.idle(6)
    case.note(f'{"power" if power_up else "cold"}, {order}')
    if order == 'together':
        case.op(BOTH_RESETS, 2, 2)
    elif order == 'core':
        case.op(FABRIC_RESET, 0)
        case.op(CORE_RESET, 2)
        case.idle(40)
        case.op(FABRIC_RELEASE)
    else:
        case.op(CORE_RESET, 0)
        case.op(FABRIC_RESET, 2)
    access_after(case, False, 3, GROUP_COUNT, 100)
    if order == 'fabric':
        case.idle(40)
        case.op(CORE_RELEASE)
    case.op(READY, ALWAYS)
    case.settle()
    case.op(READ_ID)
    case.read_back()
    case.read(LAST_KEPT, 0)
    case.poll(STATUS, CONFIG_APPLIED, CONFIG_APPLIED)
    case.read(STATUS, CORE_READY | CONFIG_APPLIED)
    for number in (0, 1, 50, 99):
        case.group(number)
    case.drain()
    case.check_status()
    case.finish()
    return case


def mutated(case, name, code, change, first_only=False):
    """A copy of a case whose steps of one kind carry a wrong expectation or stimulus."""
    bad = copy.copy(case)
    bad.name = name
    bad.script = []
    changed = False
    for entry in case.script:
        if entry[0] == code and not (first_only and changed):
            entry = change(entry)
            changed = True
        bad.script.append(entry)
    assert changed, name
    return bad


def bad_cases(first, transfer):
    """Cases that the reset checks must reject, each named with the message it must fail on."""
    def later_beat(entry):
        return (entry[0], entry[1] + 1, *entry[2:])

    def short_wait(entry):
        return (entry[0], entry[1], entry[2], 150, entry[4])

    def second_edge_taken(entry):
        code, edge, address, value, expected = entry
        return (code, edge, address, value, value) if edge == 2 else entry

    def swapped(entry):
        return (entry[0], entry[2], entry[1], *entry[3:])

    def one_cycle(entry):
        return (entry[0], 1, *entry[2:])

    def overflow_unexpected(entry):
        return (*entry[:3], entry[3] & ~OVERFLOW, *entry[4:])

    def framing_unexpected(entry):
        return (*entry[:3], entry[3] & ~FRAMING, *entry[4:])

    return [
        (mutated(first, 'reset_bad_beat', FIRST_BEAT, later_beat), 'not the marked beat'),
        (mutated(first, 'reset_bad_wait', FIRST_BEAT, short_wait), 'is still closed 150 core cycles'),
        (mutated(first, 'reset_bad_access', ACCESS_AFTER, second_edge_taken), 'at fabric edge 2 after the fabric'),
        (mutated(transfer, 'reset_bad_kept', KEPT_WHOLE, swapped), 'expected LAST_KEPT'),
        (mutated(transfer, 'reset_bad_overflow', KEPT_WHOLE, overflow_unexpected), 'expected OVERFLOW'),
        (mutated(transfer, 'reset_bad_framing', KEPT_WHOLE, framing_unexpected), 'expected FRAMING'),
        (mutated(first, 'reset_bad_length', CORE_RESET, one_cycle, first_only=True), 'core reset pin low for 1'),
    ]


def builders():
    return (first_access, transfer_sweep, lambda: cold('reset_cold_together', 31, 'together'),
            lambda: cold('reset_cold_core', 32, 'core'), lambda: cold('reset_cold_fabric', 33, 'fabric'),
            lambda: cold('reset_power_together', 34, 'together', True),
            lambda: cold('reset_power_core', 35, 'core', True),
            lambda: cold('reset_power_fabric', 36, 'fabric', True))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', type=pathlib.Path, help='write the cases here instead of tests/cases')
    parser.add_argument('--bad', action='store_true',
                        help='write the cases that must fail, and a list of them with their messages')
    arguments = parser.parse_args()
    gen_cases.HEADER = '// Generated by tests/gen_reset_cases.py from the reference model. Do not edit.\n'
    if arguments.out:
        gen_cases.CASES = arguments.out
    if not arguments.bad:
        for builder in builders():
            builder().write_files()
        return
    lines = []
    for case, message in bad_cases(first_access(), transfer_sweep()):
        case.write_files()
        lines.append(f'{case.name} {message}')
    (gen_cases.CASES / 'bad_runs.txt').write_text('\n'.join(lines) + '\n')


if __name__ == '__main__':
    main()
