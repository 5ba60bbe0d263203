#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# test_model.py   Directed checks of the reference model
# ------------------------------------------------------------------------------

import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import cir_model as model
import gen_cases
from cir_model import Capture, DecisionBeat, SampleBeat, Stimulus, Timing

# ------------------------------------------------------------------------------
# Rounding and saturation
# ------------------------------------------------------------------------------


def test_round_half_up_at_exactly_half():
    assert model.round_shift(3, 1) == 2
    assert model.round_shift(-3, 1) == -1
    assert model.round_shift(96, 6) == 2
    assert model.round_shift(-96, 6) == -1
    assert model.round_shift(95, 6) == 1
    assert model.round_shift(-97, 6) == -2


def test_error_rounds_half_up():
    samples = np.zeros(model.SEGMENT, dtype=np.int64)
    matrix = np.zeros((model.SEGMENT, 5), dtype=np.int64)
    matrix[:, 0] = 1

    # y - P/256 of -0.5, +0.5, just under -0.5, just over +0.5 and -1.5
    for partial, expected in ((128, 0), (-128, 1), (129, -1), (-129, 1), (384, -1)):
        taps = np.array([partial, 0, 0, 0, 0], dtype=np.int64)
        _, errors = model.prediction_sweeps(taps, samples, matrix, 1)
        assert errors[0] == expected, (partial, errors[0])


def test_saturation_at_each_width():
    assert model.saturate(512, 10) == 511
    assert model.saturate(-513, 10) == -512
    assert model.saturate(2048, 12) == 2047
    assert model.saturate(-2049, 12) == -2048
    assert model.saturate(32768, 16) == 32767
    assert model.saturate(-32769, 16) == -32768
    assert model.saturate(1 << 23, 24) == (1 << 23) - 1
    assert model.saturate(-(1 << 23) - 1, 24) == -(1 << 23)

    # Update saturates at 16 bits in both directions
    taps = np.array([32767, -32768, 100], dtype=np.int64)
    accumulators = np.array([64, -64, 96], dtype=np.int64)
    assert list(model.updated_taps(taps, accumulators, 6)) == [32767, -32768, 102]

    # Error saturates at 12 bits in both directions
    matrix = np.full((model.SEGMENT, 5), 7, dtype=np.int64)
    taps = np.full(5, -32768, dtype=np.int64)
    samples = np.full(model.SEGMENT, 511, dtype=np.int64)
    partial, errors = model.prediction_sweeps(taps, samples, matrix, 1)
    assert partial[0] == 5 * 7 * -32768
    assert errors[0] == 2047
    taps = np.full(5, 32767, dtype=np.int64)
    partial, errors = model.prediction_sweeps(taps, -samples - 1, matrix, 1)
    assert errors[0] == -2048


def test_partial_sum_saturates_after_each_sweep():
    lanes = 32
    count = 5 * lanes
    taps = np.zeros(count, dtype=np.int64)
    taps[0:32] = 32767
    taps[32:64] = 32767
    taps[64:96] = -32768
    taps[96:128] = -32768
    taps[128:155] = 32767
    taps[155] = 14070
    window = [7] * (count - 1 + model.SEGMENT)
    matrix = model.level_matrix(window, count)
    samples = np.zeros(model.SEGMENT, dtype=np.int64)

    # 7,339,808 twice saturates at 8,388,607; then -7,340,032 twice and +6,291,453
    partial, errors = model.prediction_sweeps(taps, samples, matrix, lanes)
    assert partial[0] == -4
    assert errors[0] == 0

    # Saturating only at the end would give 6,291,005 and a saturated error
    assert int((matrix[0] @ taps)) == 6291005


# ------------------------------------------------------------------------------
# Segment update and history
# ------------------------------------------------------------------------------


def test_cleared_segment_gives_correlation():
    lanes = 32
    count = 5 * lanes
    window = [0] * (count - 1) + [7] * model.SEGMENT
    samples = [1] * model.SEGMENT
    new, partial, errors, accumulators = model.segment_update(None, samples, window, 6, True, lanes)
    assert all(errors == 1)
    assert accumulators[0] == 7 * 832
    assert accumulators[1] == 7 * 831
    assert new[0] == 91
    assert new[1] == 91
    assert new[159] == model.round_shift(7 * (832 - 159), 6) == 74


def test_history_valid_rule():
    first = model.Segment(0, 0, False)
    first.codes = [7] * model.SEGMENT
    second = model.Segment(1, 0, False, previous=first)
    second.codes = [0] * model.SEGMENT
    alone = model.Segment(2, 0, False)
    alone.codes = [0] * model.SEGMENT

    window = second.window(160)
    assert window[:159] == [7] * 159
    assert window[159:] == [-7] * 832
    window = alone.window(160)
    assert window[:159] == [0] * 159


def stream_of(lag, decision_seg_at=None):
    stimulus = Stimulus()
    for index in range(model.SEGMENT):
        stimulus.samples[10 * index] = SampleBeat(index % 512, seg=(index == 0))
        seg = index == 0 if decision_seg_at is None else index == decision_seg_at
        stimulus.decisions[10 * (index + lag)] = DecisionBeat(index % 8, seg=seg)
    return stimulus


def test_pairing_window_edges():
    capture = Capture(stream_of(48))
    assert capture.errors == []
    assert capture.segments[0].lag == 48
    assert capture.completions == [capture.segments[0]]

    capture = Capture(stream_of(49))
    assert capture.errors == [(480, model.PAIR_ERR)]
    assert capture.completions == []

    capture = Capture(stream_of(0))
    assert capture.segments[0].lag == 0
    assert capture.completions[0].completed == 8310


def test_second_sample_flag_before_pairing():
    stimulus = stream_of(40)
    for index in range(30):
        stimulus.samples[10 * index] = SampleBeat(index, seg=(index == 0))
    stimulus.samples[300] = SampleBeat(0, seg=True)
    capture = Capture(stimulus)
    assert (300, model.PAIR_ERR) in capture.errors
    assert (300, model.LENGTH_ERR) in capture.errors
    assert capture.segments[1].armed == 300


def two_segments(gap, second_lag=0, first_lag=2, first_decisions=model.SEGMENT):
    """A paired segment, a sample fragment of gap beats and a second segment."""
    stimulus = Stimulus()
    for index in range(model.SEGMENT):
        stimulus.samples[10 * index] = SampleBeat(index % 512, seg=(index == 0))
    for index in range(first_decisions):
        stimulus.decisions[10 * (index + first_lag)] = DecisionBeat(index % 8, seg=(index == 0))
    base = 10 * model.SEGMENT
    for index in range(gap):
        stimulus.samples[base + 10 * index] = SampleBeat(1, seg=(index == 0))
    base += 10 * gap
    for index in range(model.SEGMENT):
        stimulus.samples[base + 10 * index] = SampleBeat(2, seg=(index == 0))
        stimulus.decisions[base + 10 * (index + second_lag)] = DecisionBeat(3, seg=(index == 0))
    return stimulus, base


def test_pairing_in_the_cycle_of_a_second_sample_flag_keeps_history():
    stimulus, base = two_segments(20)
    capture = Capture(stimulus)
    assert sorted(capture.errors) == [(base, model.LENGTH_ERR), (base, model.PAIR_ERR)]
    first, fragment, second = capture.segments
    assert fragment.discarded and second.lag == 0
    assert second.previous is first
    assert capture.completions == [first, second]


def test_pairing_after_a_second_sample_flag_has_no_history():
    stimulus, base = two_segments(20, second_lag=5)
    capture = Capture(stimulus)
    assert capture.segments[2].previous is None
    assert capture.completions[1] is capture.segments[2]


def test_decision_flag_against_short_decisions_arms_nothing():
    stimulus, base = two_segments(0, first_decisions=800)
    for index in range(800, model.SEGMENT):
        del stimulus.samples[10 * index]
    stimulus.samples = {(cycle if cycle < base else cycle - 320): beat
                        for cycle, beat in stimulus.samples.items()}
    stimulus.decisions = {(cycle if cycle < base else cycle - 320): beat
                          for cycle, beat in stimulus.decisions.items()}
    capture = Capture(stimulus)
    assert capture.errors == [(base - 320, model.LENGTH_ERR)]
    assert len(capture.segments) == 1
    assert capture.completions == []


def test_extra_decision_in_the_cycle_of_a_second_sample_flag_arms_nothing():
    stimulus, base = two_segments(20)
    stimulus.decisions[base] = DecisionBeat(5)
    capture = Capture(stimulus)
    assert sorted(capture.errors) == [(base, model.LENGTH_ERR), (base, model.PAIR_ERR)]
    assert len(capture.segments) == 2
    assert capture.completions == [capture.segments[0]]


def test_segment_completes_in_a_cycle_with_an_error():
    stimulus, base = two_segments(19, second_lag=5, first_lag=20)
    capture = Capture(stimulus)
    assert 10 * (model.SEGMENT - 1 + 20) == base
    assert capture.segments[0].completed == base
    assert (base, model.PAIR_ERR) in capture.errors


def test_lag_and_length_errors_in_one_cycle_set_both_flags():
    stimulus, base = two_segments(60)
    del stimulus.decisions[base]
    stimulus.decisions[10 * model.SEGMENT + 480] = DecisionBeat(1)
    capture = Capture(stimulus)
    assert sorted(capture.errors)[:2] == [(10 * model.SEGMENT + 480, model.LENGTH_ERR),
                                          (10 * model.SEGMENT + 480, model.PAIR_ERR)]


def test_test_mode_keeps_old_sample_words():
    stimulus = Stimulus()
    for segment in range(3):
        base = 10 * model.SEGMENT * segment
        for index in range(model.SEGMENT):
            stimulus.samples[base + 10 * index] = SampleBeat(segment, seg=(index == 0))
            stimulus.decisions[base + 10 * index] = DecisionBeat(0, seg=(index == 0))
    base = 20 * model.SEGMENT
    stimulus.actions.append(model.Action(base + 2000, "test_mode", data=500))
    capture = Capture(stimulus)
    stored = capture.completions[2].stored
    assert stored[:194] == [2] * 194
    assert stored[194:200] == [None] * 6
    assert stored[200:244] == [0] * 44
    assert stored[244:250] == [None] * 6
    assert stored[250:] == [2] * (model.SEGMENT - 250)


def test_core_reset_drops_until_next_sample_flag():
    stimulus = stream_of(20)
    stimulus.actions.append(model.Action(100, "core_reset", data=50))
    capture = Capture(stimulus)
    assert capture.resets == [100]
    assert capture.completions == []
    assert capture.errors == []


def test_completed_segment_keeps_history_after_a_later_error():
    stimulus, base = two_segments(0, second_lag=5)
    stimulus.decisions[base + 10 * (model.SEGMENT + 5)] = DecisionBeat(1)
    stimulus.samples[base + 10 * model.SEGMENT] = SampleBeat(4, seg=True)
    capture = Capture(stimulus)
    first, second, third = capture.segments
    assert (base + 10 * (model.SEGMENT + 5), model.LENGTH_ERR) in capture.errors
    assert capture.completions == [first, second]
    assert second.previous is first and not second.discarded
    assert third.discarded


def test_replacement_after_a_discard_avoids_the_completed_bank():
    stimulus, base = two_segments(100, second_lag=5)
    capture = Capture(stimulus)
    first, short, replacement = capture.segments
    assert short.discarded and short.bank != first.bank
    assert replacement.bank != first.bank


def field_schedule(gap):
    """A field-sync pair after a completed segment, cut short after gap samples."""
    stimulus, base = two_segments(gap, second_lag=5)
    stimulus.samples[10 * model.SEGMENT] = SampleBeat(1, seg=True, field=True)
    stimulus.decisions[10 * (model.SEGMENT + 5)] = DecisionBeat(3, seg=True, field=True)
    for index in range(1, gap - 5):
        stimulus.decisions[10 * (model.SEGMENT + 5 + index)] = DecisionBeat(3)
    stimulus.actions.append(model.Action(0, "write", model.CTRL, 1))
    capture = Capture(stimulus)
    corner = next(Timing().corners())
    return capture, model.Schedule(capture, stimulus, corner, 32)


def test_discarded_field_pair_sets_no_clear_request():
    capture, schedule = field_schedule(100)
    field = capture.segments[1]
    assert field.field and field.paired is not None and field.discarded
    assert [(o.kind, o.cleared) for o in schedule.outcomes] == [("processed", False), ("processed", False)]
    assert schedule.value(1 << 30, "clear") == 0


def test_abort_store_is_known_only_where_the_switch_tap_does_not_matter():
    old = np.zeros(160, dtype=np.int64)
    new = old.copy()
    new[:model.ABORT_SWITCH_LOW] = [3, -1, 2, 1]
    assert list(model.store_after_abort(new, old)) == list(new)
    new[model.ABORT_SWITCH_LOW] = 1
    assert model.store_after_abort(new, old) is None


# ------------------------------------------------------------------------------
# Latency alarm of release 1.1
# ------------------------------------------------------------------------------


def test_limit_bytes_follow_their_strobes():
    limit = model.LIMIT_RESET
    assert model.limit_write(limit, 0xFFFF1234, 0x0) == 0x2260
    assert model.limit_write(limit, 0xFFFF1234, 0x1) == 0x2234
    assert model.limit_write(limit, 0xFFFF56AB, 0x2) == 0x5660
    assert model.limit_write(limit, 0xABCD9876, 0x3) == 0x9876
    assert model.limit_write(limit, 0xFFFFFFFF, 0xC) == 0x2260


def test_late_above_limit_and_from_two_to_the_sixteen():
    assert not model.is_late(8800, 8800)
    assert model.is_late(8801, 8800)
    assert not model.is_late(65535, 0xFFFF)
    assert model.is_late(65536, 0xFFFF)
    assert model.is_late(65636, 8800)
    assert not model.is_late(0, 0)


def alarm_around_record(limit):
    """LIMIT given, LATE clear and LATENCY at 1234 before a record at edge 100."""
    return model.AlarmEdges(limit=limit, latency=1234)


def test_limit_landing_at_the_record_edge_takes_the_old_limit():
    alarm = alarm_around_record(8999)
    alarm.land(100, model.LIMIT, 9000, 0x3)
    alarm.record(100, 9000)
    alarm.run()
    assert alarm.late and alarm.limit == 9000

    alarm = alarm_around_record(9000)
    alarm.land(100, model.LIMIT, 8999, 0x3)
    alarm.record(100, 9000)
    alarm.run()
    assert not alarm.late


def test_limit_landing_one_edge_before_the_record_takes_the_new_limit():
    alarm = alarm_around_record(9000)
    alarm.land(99, model.LIMIT, 8999, 0x3)
    alarm.record(100, 9000)
    alarm.run()
    assert alarm.late


def test_late_and_its_clear_in_one_cycle_stays_set():
    for acting, late in ((99, True), (100, True), (101, False)):
        alarm = alarm_around_record(8999)
        alarm.land(acting - 1, model.STATUS, 1 << model.LATE, 0x1)
        alarm.record(100, 9000)
        alarm.run()
        assert alarm.late == late, acting


def test_clear_needs_strobe_zero_and_bit_seven():
    for data, strobe in ((1 << model.LATE, 0xE), (model.STICKY_MASK, 0x1)):
        alarm = model.AlarmEdges(late=True)
        alarm.land(50, model.STATUS, data, strobe)
        alarm.run()
        assert alarm.late


def test_read_at_the_record_edge_returns_the_old_values():
    alarm = alarm_around_record(0)
    alarm.record(100, 70000)
    for edge in (99, 100, 101):
        alarm.read(edge, model.STATUS)
        alarm.read(edge, model.LATENCY)
    reads = {(edge, address): value for edge, address, value in alarm.run()}
    assert reads[(100, model.STATUS)] == 0 and reads[(101, model.STATUS)] == 1 << model.LATE
    assert reads[(100, model.LATENCY)] == 1234 and reads[(101, model.LATENCY)] == 70000 - 65536


def test_read_at_the_record_edge_with_aclk_trailing_returns_the_new_values():
    alarm = model.AlarmEdges(limit=0, latency=1234, trailing=True)
    alarm.record(100, 70000)
    alarm.land(100, model.LIMIT, 500, 0x3)
    for edge in (99, 100):
        alarm.read(edge, model.STATUS)
        alarm.read(edge, model.LATENCY)
        alarm.read(edge, model.LIMIT)
    reads = {(edge, address): value for edge, address, value in alarm.run()}
    assert reads[(99, model.STATUS)] == 0 and reads[(99, model.LATENCY)] == 1234
    assert reads[(100, model.STATUS)] == 1 << model.LATE and reads[(100, model.LATENCY)] == 70000 - 65536
    assert reads[(100, model.LIMIT)] == 0 and alarm.limit == 500


def test_probe_outcomes_follow_the_collision_rows():
    probes = [(probe.kind, probe.offset, probe.old, probe.new, probe.read_offset)
              for probe in gen_cases.COLLISION_PROBES if probe.kind != model.PROBE_CALIBRATE]
    outcomes = [model.probe_outcome(probe, 9000, 0xFFFF) for probe in gen_cases.COLLISION_PROBES
                if probe.kind != model.PROBE_CALIBRATE]
    expected = [(True, False), (False, False), (True, False), (False, False),
                (True, True), (False, False), (True, True)]
    assert outcomes == expected, list(zip(probes, outcomes))

    # With aclk trailing, the two reads at R return the values that R loads
    outcomes = [model.probe_outcome(probe, 9000, 0xFFFF, trailing=True) for probe in gen_cases.COLLISION_PROBES
                if probe.kind != model.PROBE_CALIBRATE]
    expected[0:2] = [(True, True), (False, True)]
    assert outcomes == expected, list(zip(probes, outcomes))


def test_probe_action_round_trip():
    probe = model.Probe(model.PROBE_LIMIT, -1, old=-1, new=2, register=model.LATENCY, read_offset=-2,
                        restore=0xFFFF)
    assert model.probe_of(model.probe_action(500, probe)) == probe


def one_corner(build, release="1.1"):
    capture = Capture(build.stimulus)
    corner = next(Timing().corners())
    return model.Schedule(capture, build.stimulus, corner, build.lanes, release)


def test_late_at_limit_plus_one_not_at_limit():
    for latency, late in ((9000, False), (9001, True)):
        build = gen_cases.Builder(20, 32)
        build.start()
        build.action(100, "write", model.LIMIT, 9000, 0x3)
        build.segment(lag=24)
        completed = build.completion(lag=24)
        build.last_beat_hold(completed, latency)
        build.idle(12000)
        schedule = one_corner(build)
        assert not schedule.problems, schedule.problems
        status = schedule.read(completed + latency + 500, model.STATUS)
        assert bool(status >> model.LATE & 1) == late, (latency, hex(status))


def test_release_one_zero_has_no_late_and_no_limit():
    build = gen_cases.Builder(20, 32)
    build.start()
    build.action(100, "write_error", model.LIMIT, 0, 0x3)
    build.segment(lag=24)
    completed = build.completion(lag=24)
    build.last_beat_hold(completed, 20000)
    build.idle(25000)
    schedule = one_corner(build, "1.0")
    assert schedule.read(completed + 21000, model.STATUS) >> model.LATE & 1 == 0


def test_resets_of_limit_and_late():
    build = gen_cases.Builder(21, 32)
    build.start()
    build.action(100, "write", model.LIMIT, 100, 0x3)
    build.segment(lag=24)
    completed = build.completion(lag=24)
    build.action(completed + 10000, "axi_reset", data=40)
    build.action(completed + 11000, "write", model.LIMIT, 200, 0x3)
    build.action(completed + 12000, "core_reset", data=40)
    build.idle(14000)
    schedule = one_corner(build)
    late = 1 << model.LATE
    assert schedule.read(completed + 9900, model.STATUS) & late
    assert schedule.read(completed + 10500, model.LIMIT) == model.LIMIT_RESET
    assert schedule.read(completed + 10500, model.STATUS) & late
    assert schedule.read(completed + 12500, model.LIMIT) == 200
    assert schedule.read(completed + 12500, model.STATUS) == 1 << model.CLEAR_PENDING


def test_aborted_segments_never_set_late():
    build, _, _, _ = gen_cases.run_stall_long(32, "1.1")
    schedule = one_corner(build)
    assert [s.kind for s in schedule.outcomes].count("aborted") == 2
    assert not any(what == "flag_set" and value == 1 << model.LATE for _, what, value in schedule.changes)


# ------------------------------------------------------------------------------
# Saturating SWEEP_MAX of releases 1.2.1 and 1.4.1
# ------------------------------------------------------------------------------


MENDED_RELEASES = ("1.2.1", "1.4.1")


def test_sweep_max_holds_at_0xffff():
    for release in MENDED_RELEASES:
        assert model.sweep_register(837, release) == 837
        assert model.sweep_register(65535, release) == 0xFFFF
        assert model.sweep_register(67105, release) == 0xFFFF, release
    assert model.sweep_register(67105, "1.1") == 1569


def test_held_sweeps_read_0xffff_in_every_corner():
    for name, run in gen_cases.SWEEP_RUNS.items():
        for release in MENDED_RELEASES:
            build, timing, _, _ = run(32, release)
            query = build.queries[-1][1]
            result = model.RunModel(build.stimulus, 32, timing, queries=[query], release=release)
            assert not result.problems, (name, release, result.problems)
            assert result.queries[query] == 0xFFFF, (name, release, result.queries[query])


def test_wrapped_sweep_max_has_no_expected_value():
    build, timing, _, _ = gen_cases.run_sweep_hold(32, "1.1")
    query = build.queries[-1][1]
    result = model.RunModel(build.stimulus, 32, timing, queries=[query], release="1.1")
    assert any("wraps in release 1.1" in problem for problem in result.problems), result.problems


def test_short_hold_leaves_sweep_max_open():
    build, timing, _, _ = gen_cases.run_sweep_hold(32, "1.4.1")
    low = next(action for action in build.stimulus.actions if action.kind == "ready_low")
    low.data -= 1000
    query = build.queries[-1][1]
    result = model.RunModel(build.stimulus, 32, timing, queries=[query], release="1.4.1")
    assert result.queries[query] is None, result.queries[query]


# ------------------------------------------------------------------------------
# Plain runner
# ------------------------------------------------------------------------------

if __name__ == "__main__":
    passed = failed = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                passed += 1
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name}: {error}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
