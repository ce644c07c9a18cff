import pytest

from aim_model import (
    AimModel, Context, Event, Fire, ModelError, Row,
    CAUSE_COUNT, CAUSE_ERROR, CAUSE_SOLICITED, CAUSE_TIME,
    COMMAND_FIELD_WRITE, COMMAND_READ, COMMAND_ROW_WRITE,
    OP_ARM, OP_DISARM, TARGET_CONTEXT, TARGET_VECTOR,
    REG_CTRL, REG_DROPPED, REG_ID, REG_IND_CMD, REG_IND_DATA, REG_IND_TARGET,
    REG_OVERRUNS, REG_OWED, REG_PROFILE, REG_STATUS, REG_WINDOW,
    completion_word, deadline_passed, doorbell_word,
)


def enabled_unit():
    model = AimModel()
    assert model.write_register(REG_CTRL, 1) is False
    return model


def command(model, target, index, code, data=(0, 0, 0, 0)):
    model.write_register(REG_IND_TARGET, target | index << 16)
    for address, word in zip(REG_IND_DATA, data):
        model.write_register(address, word)
    model.write_register(REG_IND_CMD, code)
    value, _ = model.read_register(REG_IND_CMD)
    return value >> 30 & 1


def read_context(model, queue):
    assert command(model, TARGET_CONTEXT, queue, COMMAND_READ) == 0
    low, _ = model.read_register(REG_IND_DATA[0])
    high, _ = model.read_register(REG_IND_DATA[1])
    return Context.unpack(low | high << 32)


def read_row(model, vector):
    assert command(model, TARGET_VECTOR, vector, COMMAND_READ) == 0
    words = [model.read_register(address)[0] for address in REG_IND_DATA]
    return Row.unpack(words[0] | words[1] << 32 | words[2] << 64 | words[3] << 96)


def row_words(row):
    value = row.pack()
    return tuple(value >> 32 * word & 0xFFFFFFFF for word in range(4))


def open_queue(model, queue, vector, arm=True):
    assert command(model, TARGET_CONTEXT, queue, COMMAND_FIELD_WRITE, (1 | vector << 3, 0, 0, 0)) == 0
    if arm:
        model.doorbell(queue, OP_ARM, 0)


def write_thresholds(model, vector, count_threshold, time_threshold, profile=0):
    enable = model.enable
    model.write_register(REG_CTRL, 0)
    row = read_row(model, vector)
    row.count_threshold = count_threshold
    row.time_threshold = time_threshold
    row.profile = profile
    assert command(model, TARGET_VECTOR, vector, COMMAND_ROW_WRITE, row_words(row)) == 0
    model.write_register(REG_CTRL, enable)


def write_profile(model, profile, band, count_threshold, time_threshold):
    address = REG_PROFILE + 4 * (8 * profile + band)
    assert model.write_register(address, count_threshold | time_threshold << 16) is False


# basic cases

def test_reset_values():
    model = AimModel()
    assert model.read_register(REG_ID) == (0x41494D01, False)
    assert model.read_register(REG_CTRL) == (0, False)
    assert model.read_register(REG_WINDOW) == (256, False)
    assert model.read_register(REG_STATUS) == (1, False)
    for entry in range(64):
        assert model.read_register(REG_PROFILE + 4 * entry) == (1 | 32 << 16, False)
    assert read_row(model, 1023).pack() == 0
    assert read_context(model, 2047).pack() == 0


def test_zero_row_fires_each_event():
    model = enabled_unit()
    open_queue(model, 9, 5)
    for _ in range(3):
        model.completion(9, 100)
    assert model.fires == [Fire(5, 1, CAUSE_COUNT)] * 3
    assert model.checks == {}
    assert read_context(model, 9).pending == 3
    assert read_context(model, 9).pending_bytes == 300
    assert read_row(model, 5).window_events == 3
    assert read_row(model, 5).window_bytes == 300


def test_unit_disabled_discards():
    model = AimModel()
    assert command(model, TARGET_CONTEXT, 3, COMMAND_FIELD_WRITE, (1 | 7 << 3, 0, 0, 0)) == 0
    model.doorbell(3, OP_ARM, 0)
    model.completion(3, 64)
    model.completion(3, 64, error=True)
    assert model.fires == []
    assert model.read_register(REG_DROPPED) == (2, False)
    context = read_context(model, 3)
    assert (context.arm, context.pending, context.pending_bytes) == (0, 0, 0)
    assert read_row(model, 7).window_events == 0
    assert read_row(model, 0).window_events == 0


def test_disabled_queue_drops():
    model = enabled_unit()
    model.completion(12, 10)
    model.doorbell(12, OP_ARM, 0)
    assert model.read_register(REG_DROPPED) == (1, False)
    assert read_context(model, 12).pack() == 0
    assert model.write_register(REG_DROPPED, 0, strobe=0) is False
    assert model.read_register(REG_DROPPED) == (0, False)


def test_count_threshold():
    model = enabled_unit()
    open_queue(model, 2, 6)
    write_thresholds(model, 6, 4, 100)
    for _ in range(3):
        model.completion(2, 1)
    assert model.fires == []
    assert read_row(model, 6).pending == 3
    model.completion(2, 1)
    assert model.take_fires() == [Fire(6, 4, CAUSE_COUNT)]
    assert read_row(model, 6).pending == 0


def test_time_fire_at_deadline():
    model = enabled_unit()
    open_queue(model, 2, 6)
    write_thresholds(model, 6, 8, 40)
    model.advance(5)
    model.completion(2, 1)
    row = read_row(model, 6)
    assert (row.pending, row.deadline, row.in_heap) == (1, 45, 1)
    model.advance(39)
    assert model.fires == []
    model.advance(1)
    assert model.take_fires() == [Fire(6, 1, CAUSE_TIME)]
    row = read_row(model, 6)
    assert (row.pending, row.in_heap) == (0, 0)
    assert model.checks == {}


def test_threshold_floors():
    model = enabled_unit()
    open_queue(model, 2, 6)
    write_thresholds(model, 6, 0, 3)
    model.completion(2, 1)
    assert model.take_fires() == [Fire(6, 1, CAUSE_COUNT)]
    write_thresholds(model, 6, 2, 3)
    model.completion(2, 1)
    assert read_row(model, 6).deadline == model.tick + 32
    model.advance(31)
    assert model.fires == []
    model.advance(1)
    assert model.fires == [Fire(6, 1, CAUSE_TIME)]


def test_solicited_fires_pending():
    model = enabled_unit()
    open_queue(model, 4, 8)
    write_thresholds(model, 8, 10, 100)
    model.completion(4, 1)
    model.completion(4, 1)
    model.completion(4, 1, solicited=True)
    assert model.take_fires() == [Fire(8, 3, CAUSE_SOLICITED)]
    model.advance(100)
    assert model.fires == []
    assert read_row(model, 8).in_heap == 0


def test_plain_event_sets_notify_and_never_fires():
    model = enabled_unit()
    open_queue(model, 4, 8, arm=False)
    model.completion(4, 50, solicited=True)
    assert model.fires == []
    context = read_context(model, 4)
    assert (context.notify, context.pending, context.pending_bytes) == (1, 1, 50)
    row = read_row(model, 8)
    assert (row.window_events, row.window_bytes, row.pending) == (1, 50, 0)


def test_error_completion_goes_to_vector_zero():
    model = enabled_unit()
    open_queue(model, 4, 8)
    write_thresholds(model, 8, 10, 100)
    model.completion(4, 70, error=True, solicited=True)
    assert model.take_fires() == [Fire(0, 1, CAUSE_ERROR)]
    assert read_context(model, 4).pending == 1
    assert read_row(model, 8).pack() == Row(count_threshold=10, time_threshold=100).pack()
    row = read_row(model, 0)
    assert (row.window_events, row.window_bytes, row.pending, row.in_heap) == (1, 70, 0, 0)

    model.doorbell(4, OP_DISARM)
    model.completion(4, 1, error=True)
    assert read_context(model, 4).notify == 0
    assert model.take_fires() == [Fire(0, 1, CAUSE_ERROR)]


def test_moderated_event_on_vector_zero():
    model = enabled_unit()
    open_queue(model, 5, 0)
    write_thresholds(model, 0, 10, 100)
    model.completion(5, 1)
    model.completion(5, 1, solicited=True)
    assert model.take_fires() == [Fire(0, 1, CAUSE_ERROR)] * 2
    assert model.checks == {}
    assert read_row(model, 0).pending == 0


def test_check_reschedules_after_count_fire():
    model = enabled_unit()
    open_queue(model, 1, 9)
    write_thresholds(model, 9, 2, 50)
    model.completion(1, 1)
    model.advance(10)
    model.completion(1, 1)
    assert model.take_fires() == [Fire(9, 2, CAUSE_COUNT)]
    model.completion(1, 1)
    assert read_row(model, 9).deadline == 60
    model.advance(40)
    assert model.fires == []
    assert model.checks == {9: 60}
    model.advance(10)
    assert model.take_fires() == [Fire(9, 1, CAUSE_TIME)]
    assert read_row(model, 9).in_heap == 0


def test_check_on_empty_row_clears_in_heap():
    model = enabled_unit()
    open_queue(model, 1, 9)
    write_thresholds(model, 9, 2, 50)
    model.completion(1, 1)
    model.completion(1, 1)
    assert model.take_fires() == [Fire(9, 2, CAUSE_COUNT)]
    assert read_row(model, 9).in_heap == 1
    model.advance(50)
    assert model.fires == []
    assert read_row(model, 9).in_heap == 0


def test_passed_rule():
    assert deadline_passed(100, 100)
    assert not deadline_passed(101, 100)
    assert not deadline_passed(1123, 100)
    assert deadline_passed(1124, 100)
    assert deadline_passed(99, 100)
    assert not deadline_passed(5, 32767)
    assert deadline_passed(100, 100 + 31744)
    assert not deadline_passed(100, (100 + 31745) % 32768)


def test_window_close_arithmetic():
    model = enabled_unit()
    write_profile(model, 3, 4, 17, 200)
    write_thresholds(model, 11, 1, 32, profile=3)
    enable = model.enable
    model.write_register(REG_CTRL, 0)
    row = read_row(model, 11)
    row.event_average = 800
    row.byte_average = 80
    row.window_events = 1000
    row.window_bytes = 1_000_000
    assert command(model, TARGET_VECTOR, 11, COMMAND_ROW_WRITE, row_words(row)) == 0
    model.write_register(REG_CTRL, enable)
    model.window_close()
    row = read_row(model, 11)
    assert row.event_average == 800 - 100 + 125
    assert row.byte_average == 80 - 10 + 1_000_000 // 256 // 8
    assert row.band == 4
    assert (row.count_threshold, row.time_threshold) == (17, 200)
    assert (row.window_events, row.window_bytes) == (0, 0)


def test_window_length_and_close_timing():
    model = enabled_unit()
    assert model.write_register(REG_WINDOW, 5) is False
    assert model.read_register(REG_WINDOW) == (16, False)
    write_profile(model, 0, 0, 9, 77)
    model.advance(15)
    assert read_row(model, 30).count_threshold == 0
    model.advance(1)
    assert (read_row(model, 30).count_threshold, read_row(model, 30).time_threshold) == (9, 77)


def test_register_map():
    model = AimModel()
    assert model.read_register(0x01C) == (0, True)
    assert model.write_register(0x01C, 5) is True
    assert model.read_register(0x200) == (0, True)
    assert model.write_register(REG_ID, 0) is False
    assert model.read_register(REG_ID) == (0x41494D01, False)
    assert model.write_register(REG_WINDOW + 2, 0x1234) is False
    assert model.read_register(REG_WINDOW) == (0x1234, False)
    assert model.write_register(REG_WINDOW, 0xFFFF, strobe=0b0010) is False
    assert model.read_register(REG_WINDOW) == (0xFF34, False)
    address = REG_PROFILE + 4 * 63
    assert model.write_register(address, 0xFFFF_FFFF) is False
    assert model.read_register(address) == (0x03FF_00FF, False)
    assert model.write_register(address, 0x0000_0005, strobe=0b0001) is False
    assert model.read_register(address) == (0x03FF_0005, False)


def test_indirect_commands():
    model = enabled_unit()
    open_queue(model, 2047, 1023)
    model.completion(2047, 5)
    context = read_context(model, 2047)
    assert (context.enable, context.arm, context.vector, context.pending) == (1, 1, 1023, 1)
    assert model.read_register(REG_IND_DATA[2]) == (0, False)

    assert command(model, TARGET_VECTOR, 1024, COMMAND_READ) == 1
    assert command(model, TARGET_CONTEXT, 7, COMMAND_ROW_WRITE, (0xFFFF_FFFF,) * 4) == 1
    assert read_context(model, 7).pack() == 0
    assert command(model, TARGET_CONTEXT, 7, 3) == 0

    model.write_register(REG_CTRL, 0)
    assert command(model, TARGET_CONTEXT, 7, COMMAND_ROW_WRITE, (0xFFFF_FFFF,) * 4) == 0
    assert read_context(model, 7).pack() == 0xFFFF_FFFF_FFFF_1FFF
    assert command(model, TARGET_CONTEXT, 7, COMMAND_FIELD_WRITE, (0x10, 0, 0, 0)) == 0
    context = read_context(model, 7)
    assert (context.enable, context.vector, context.arm, context.pending) == (0, 2, 1, 0xFFFF)
    assert command(model, TARGET_VECTOR, 7, COMMAND_FIELD_WRITE, (0, 0, 0xFFFF_FFFF, 0)) == 0
    assert read_row(model, 7).pack() == Row(profile=7).pack()


def test_port_words():
    model = enabled_unit()
    open_queue(model, 0x123, 0x2AB)
    model.accept_completion(completion_word(0x123, 0xDEADBEEF, solicited=True))
    assert model.fires == [Fire(0x2AB, 1, CAUSE_SOLICITED)]
    assert model.fires[0].word == 0x2AB | 1 << 10 | 3 << 26
    assert Fire.from_word(model.fires[0].word) == model.fires[0]
    assert read_context(model, 0x123).pending_bytes == 0xDEADBEEF
    model.accept_doorbell(doorbell_word(0x123, OP_DISARM))
    assert read_context(model, 0x123).arm == 0
    model.accept_doorbell(doorbell_word(0x123, 2))
    assert read_context(model, 0x123).arm == 0


# serious findings of the design review

def test_r1_merged_events_match_single_events():
    single = enabled_unit()
    merged = enabled_unit()
    for model in (single, merged):
        for queue in range(4):
            open_queue(model, queue, 4)
        write_thresholds(model, 4, 6, 500)
    for queue in range(8):
        single.completion(queue % 4, 10)
    merged.event_group(4, [Event(1, 10, 1)] * 4)
    merged.event_group(4, [Event(1, 10, 1)] * 4)
    assert single.fires == [Fire(4, 6, CAUSE_COUNT)]
    assert merged.fires == [Fire(4, 8, CAUSE_COUNT)]
    for model in (single, merged):
        row = read_row(model, 4)
        assert (row.window_events, row.window_bytes) == (8, 80)
    assert read_row(single, 4).pending == 2
    assert single.reported(4) + read_row(single, 4).pending == merged.reported(4) == 8

    write_thresholds(merged, 4, 3, 500)
    merged.event_group(4, [Event(1, 0, 1)] * 2)
    merged.event_group(4, [Event(1, 0, 1)] * 4)
    assert merged.take_fires()[-1] == Fire(4, 6, CAUSE_COUNT)

    merged.completion_group(0, [(5, False, False), (7, False, True)])
    assert merged.take_fires()[-1] == Fire(4, 2, CAUSE_SOLICITED)
    context = read_context(merged, 0)
    assert (context.pending, context.pending_bytes) == (2, 12)
    with pytest.raises(ModelError):
        merged.event_group(0, [Event(1, 0, 0, error=True)] * 2)


def test_r2_close_during_sweep_is_an_overrun():
    model = enabled_unit()
    open_queue(model, 1, 1)
    open_queue(model, 2, 1000, arm=False)
    model.instant_sweep = False
    model.completion(1, 10)
    model.completion(2, 20)
    model.window_close()
    assert model.read_register(REG_STATUS) == (3, False)
    model.sweep(500)
    model.completion(1, 10)
    model.completion(2, 20)
    model.window_close()
    assert model.read_register(REG_OVERRUNS) == (1, False)
    assert read_row(model, 1).window_events == 1
    assert read_row(model, 1000).window_events == 2
    assert read_row(model, 1000).window_bytes == 40
    model.sweep()
    assert model.read_register(REG_STATUS) == (1, False)
    assert read_row(model, 1000).event_average == 0
    assert read_row(model, 1000).window_events == 0
    assert model.write_register(REG_OVERRUNS, 0) is False
    assert model.read_register(REG_OVERRUNS) == (0, False)


def test_r3_sweep_keeps_the_batch():
    model = enabled_unit()
    open_queue(model, 1, 13)
    write_thresholds(model, 13, 10, 600)
    write_profile(model, 0, 0, 10, 600)
    model.completion(1, 1)
    model.completion(1, 1)
    before = read_row(model, 13)
    model.advance(256)
    after = read_row(model, 13)
    assert (after.pending, after.deadline, after.in_heap) == (2, before.deadline, 1)
    assert after.window_events == 0
    model.advance(600 - 256 - 1)
    assert model.fires == []
    model.advance(1)
    assert model.fires == [Fire(13, 2, CAUSE_TIME)]


@pytest.mark.parametrize("close_first", [False, True])
def test_r4_expiry_and_close_on_one_row(close_first):
    model = enabled_unit()
    open_queue(model, 1, 21)
    write_thresholds(model, 21, 10, 32)
    for _ in range(3):
        model.completion(1, 8)
    model.tick = (model.tick + 32) % 32768
    if close_first:
        model.window_close()
        model.run_checks()
    else:
        model.run_checks()
        model.window_close()
    assert model.fires == [Fire(21, 3, CAUSE_TIME)]
    row = read_row(model, 21)
    assert (row.pending, row.in_heap, row.window_events, row.event_average) == (0, 0, 0, 0)
    assert model.checks == {}
    model.advance(2000)
    assert model.fires == [Fire(21, 3, CAUSE_TIME)]


def test_r5_field_writes_race_expiry_and_doorbell():
    model = enabled_unit()
    open_queue(model, 40, 40)
    write_thresholds(model, 40, 10, 32)
    for _ in range(5):
        model.completion(40, 1)
    read_row(model, 40)
    model.advance(32)
    assert model.take_fires() == [Fire(40, 5, CAUSE_TIME)]
    assert command(model, TARGET_VECTOR, 40, COMMAND_FIELD_WRITE, (0, 0, 2 << 11, 0)) == 0
    row = read_row(model, 40)
    assert (row.profile, row.pending, row.in_heap) == (2, 0, 0)
    model.completion(40, 1)
    model.advance(32)
    assert model.take_fires() == [Fire(40, 1, CAUSE_TIME)]

    read_context(model, 40)
    model.doorbell(40, OP_DISARM)
    model.completion(40, 1)
    model.doorbell(40, OP_ARM, 6)
    assert command(model, TARGET_CONTEXT, 40, COMMAND_FIELD_WRITE, (1 | 40 << 3, 0, 0, 0)) == 0
    context = read_context(model, 40)
    assert (context.arm, context.notify, context.pending) == (1, 0, 1)

    assert command(model, TARGET_VECTOR, 40, COMMAND_ROW_WRITE, (0, 0, 0, 0)) == 1
    assert read_row(model, 40).profile == 2


def test_r6_burst_of_first_events():
    model = enabled_unit()
    for vector in range(1, 1024):
        open_queue(model, vector, vector)
        write_thresholds(model, vector, 4, 32 + vector % 7)
    start = model.tick
    for vector in range(1, 1024):
        model.completion(vector, 1)
    assert len(model.checks) == 1023
    fired_at = {}
    for _ in range(40):
        model.advance(1)
        for fire in model.take_fires():
            assert fire.count == 1 and fire.cause == CAUSE_TIME
            assert fire.vector not in fired_at
            fired_at[fire.vector] = model.tick
    assert sorted(fired_at) == list(range(1, 1024))
    assert all(fired_at[vector] == start + 32 + vector % 7 for vector in fired_at)
    assert model.checks == {}


def test_r7_window_counts_saturate():
    model = enabled_unit()
    open_queue(model, 3, 17, arm=False)
    model.write_register(REG_WINDOW, 512)
    for _ in range(131_072):
        model.completion(3, 0)
    assert read_row(model, 17).window_events == 0xFFFF
    model.window_close()
    row = read_row(model, 17)
    assert row.event_average == 8191
    assert row.band == 6

    model.completion(3, 1 << 24)
    assert read_row(model, 17).window_bytes == 0xFF_FFFF
    assert read_context(model, 3).pending_bytes == 1 << 24
    model.completion(3, 0xFFFF_FFFF)
    assert read_context(model, 3).pending_bytes == 0xFFFF_FFFF
    model.window_close()
    assert read_row(model, 17).byte_average == 8191


def test_r8_reset_restores_every_value():
    model = enabled_unit()
    open_queue(model, 1, 5)
    write_thresholds(model, 5, 3, 40)
    write_profile(model, 2, 2, 99, 99)
    model.write_register(REG_WINDOW, 1000)
    model.completion(1, 10)
    model.completion(9, 10)
    model.instant_sweep = False
    model.window_close()
    model.reset()
    assert model.checks == {} and model.fires == [] and model.tick == 0
    for address, value in ((REG_CTRL, 0), (REG_WINDOW, 256), (REG_STATUS, 1), (REG_DROPPED, 0)):
        assert model.read_register(address) == (value, False)
    assert model.read_register(REG_PROFILE + 4 * 18) == (1 | 32 << 16, False)
    assert all(row.pack() == 0 for row in model.rows)
    assert all(context.pack() == 0 for context in model.contexts)


def test_r9_arm_sends_at_most_one_event():
    model = enabled_unit()
    open_queue(model, 8, 5)
    write_thresholds(model, 5, 10, 100)
    model.completion(8, 1)
    model.doorbell(8, OP_ARM, 0)
    assert read_row(model, 5).pending == 1
    assert read_context(model, 8).pending == 1

    model.doorbell(8, OP_DISARM)
    model.completion(8, 1)
    model.completion(8, 1)
    assert read_row(model, 5).pending == 1
    model.doorbell(8, OP_ARM, 1)
    assert read_row(model, 5).pending == 2
    assert read_row(model, 5).window_events == 3
    model.doorbell(8, OP_ARM, 0)
    assert read_row(model, 5).pending == 2

    model.doorbell(8, OP_DISARM)
    model.completion(8, 1)
    model.doorbell(8, OP_ARM, 3)
    assert read_row(model, 5).pending == 2
    context = read_context(model, 8)
    assert (context.pending, context.notify, context.pending_bytes) == (0, 0, 0)


def test_r14_pending_count_is_modulo():
    model = enabled_unit()
    open_queue(model, 6, 3, arm=False)
    model.completion_group(6, [(1, False, False)] * 65_537)
    assert read_context(model, 6).pending == 1
    model.doorbell(6, OP_ARM, 65_535)
    assert read_context(model, 6).pending == 2
    assert model.fires == [Fire(3, 1, CAUSE_COUNT)]


def test_r15_busy_bank_does_not_hold_other_banks():
    model = enabled_unit()
    for vector in (1, 2, 3, 5):
        open_queue(model, vector, vector)
        write_thresholds(model, vector, 200, 32)
    open_queue(model, 4, 4)
    write_thresholds(model, 4, 255, 32)
    for vector in (1, 2, 3, 5):
        model.completion(vector, 1)
    for _ in range(32):
        for _ in range(8):
            model.completion(4, 1)
        model.advance(1)
    assert sorted(model.take_fires(), key=lambda fire: fire.vector) == [
        Fire(1, 1, CAUSE_TIME), Fire(2, 1, CAUSE_TIME), Fire(3, 1, CAUSE_TIME),
        Fire(4, 255, CAUSE_COUNT), Fire(5, 1, CAUSE_TIME)]


def test_r16_row_write_keeps_heap_fields():
    model = enabled_unit()
    open_queue(model, 1, 33)
    write_thresholds(model, 33, 10, 50)
    model.completion(1, 1)
    model.write_register(REG_CTRL, 0)
    assert command(model, TARGET_VECTOR, 33, COMMAND_ROW_WRITE, row_words(Row(count_threshold=10))) == 0
    row = read_row(model, 33)
    assert (row.pending, row.deadline, row.in_heap, row.time_threshold) == (1, 50, 1, 0)
    model.write_register(REG_CTRL, 1)
    model.advance(10)
    model.completion(1, 1)
    assert model.checks == {33: 50}
    model.advance(39)
    assert model.fires == []
    model.advance(1)
    assert model.take_fires() == [Fire(33, 2, CAUSE_TIME)]
    assert read_row(model, 33).in_heap == 0

    model.reset()
    saved = Row(count_threshold=5, time_threshold=40, pending=3, deadline=7, in_heap=1)
    assert command(model, TARGET_VECTOR, 33, COMMAND_ROW_WRITE, row_words(saved)) == 0
    row = read_row(model, 33)
    assert (row.count_threshold, row.pending, row.deadline, row.in_heap) == (5, 0, 0, 0)
    model.write_register(REG_CTRL, 1)
    open_queue(model, 1, 33)
    model.completion(1, 1)
    model.advance(40)
    assert model.fires == [Fire(33, 1, CAUSE_TIME)]


def test_r19_error_on_disabled_queue_reaches_vector_zero():
    model = enabled_unit()
    open_queue(model, 12, 6)
    open_queue(model, 16, 7)
    write_thresholds(model, 6, 10, 100)
    model.completion(12, 5)
    model.doorbell(12, OP_DISARM)
    model.completion(12, 7)
    assert command(model, TARGET_CONTEXT, 12, COMMAND_FIELD_WRITE, (6 << 3, 0, 0, 0)) == 0
    kept = read_context(model, 12)
    assert (kept.enable, kept.arm, kept.notify, kept.pending, kept.pending_bytes) == (0, 0, 1, 2, 12)
    row = read_row(model, 6)

    # the error event is that of an enabled queue, and the context stays as it was
    model.completion(16, 1)
    model.completion(12, 300, error=True, solicited=True)
    model.completion(16, 1)
    assert model.take_fires() == [Fire(7, 1, CAUSE_COUNT), Fire(0, 1, CAUSE_ERROR), Fire(7, 1, CAUSE_COUNT)]
    assert read_context(model, 12).pack() == kept.pack()
    assert model.read_register(REG_DROPPED) == (0, False)
    error_row = read_row(model, 0)
    assert (error_row.window_events, error_row.window_bytes, error_row.pending, error_row.in_heap) == (1, 300, 0, 0)
    assert 0 not in model.checks

    # plain completions of the disabled queue are still dropped, merged or not
    model.completion(12, 9)
    model.completion_group(12, [(1, False, False)] * 3)
    model.completion(12, 4, error=True)
    assert model.take_fires() == [Fire(0, 1, CAUSE_ERROR)]
    assert model.read_register(REG_DROPPED) == (4, False)
    assert read_context(model, 12).pack() == kept.pack()
    assert read_row(model, 6).pack() == row.pack()
    assert read_row(model, 0).window_events == 2
    with pytest.raises(ModelError):
        model.completion_group(12, [(1, True, False)] * 2)

    # with the unit enable off every completion is dropped, errors included
    model.write_register(REG_CTRL, 0)
    model.completion(12, 1, error=True)
    model.completion(16, 1, error=True)
    assert model.fires == []
    assert model.read_register(REG_DROPPED) == (6, False)
    assert read_row(model, 0).window_events == 2
    model.write_register(REG_CTRL, 1)

    # enabled again, the queue counts from the state it kept
    assert command(model, TARGET_CONTEXT, 12, COMMAND_FIELD_WRITE, (1 | 6 << 3, 0, 0, 0)) == 0
    model.completion(12, 8, error=True)
    assert model.take_fires() == [Fire(0, 1, CAUSE_ERROR)]
    context = read_context(model, 12)
    assert (context.pending, context.pending_bytes, context.notify, context.arm) == (3, 20, 1, 0)


# minor findings with a functional part

def test_r10_deadline_still_passed_after_long_stall():
    model = enabled_unit()
    open_queue(model, 1, 50)
    write_thresholds(model, 50, 10, 40)
    model.completion(1, 1)
    model.advance(40 + 20_000, hold_checks=True)
    assert model.fires == []
    model.advance(1)
    assert model.fires == [Fire(50, 1, CAUSE_TIME)]


def test_r12_lower_threshold_fires_late_within_old_threshold():
    model = enabled_unit()
    open_queue(model, 1, 7)
    write_profile(model, 0, 0, 2, 32)
    write_thresholds(model, 7, 2, 512)
    model.completion(1, 1)
    model.completion(1, 1)
    assert model.take_fires() == [Fire(7, 2, CAUSE_COUNT)]
    write_thresholds(model, 7, 2, 32)
    model.advance(20)
    model.completion(1, 1)
    assert read_row(model, 7).deadline == 52
    model.advance(100)
    assert model.fires == []
    model.advance(512 - 120)
    assert model.fires == [Fire(7, 1, CAUSE_TIME)]
    assert model.tick == 512
