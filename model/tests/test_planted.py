# ============================================================================
# test_planted.py    Every check fails on a planted fault
# ============================================================================

import pytest

import checks
import diag_checks
import now_checks
import slice_checks
import test_link
from splitlink import capture, crc, fields, rates, receive, rs, timing, transmit
from splitlink import case as scenario
from splitlink import source as src


def broken_crc16(data, value=0xFFFF):
    for byte in data:
        value ^= int(byte) << 8
        for _ in range(8):
            value = ((value << 1) ^ 0x1023) if value & 0x8000 else (value << 1)
            value &= 0xFFFF
    return value


def broken_scrambler(lane, count=4080):
    state = 0x7FFFFF ^ (lane << 20)
    out = []
    for _ in range(count):
        value = 0
        for _ in range(8):
            bit = ((state >> 22) ^ (state >> 16)) & 1
            state = ((state << 1) | bit) & 0x7FFFFF
            value = (value << 1) | bit
        out.append(value)
    return receive.np.array(out, dtype=receive.np.uint8)


def lazy_decode(received):
    return [int(symbol) for symbol in received], 0


def detect_nothing(received):
    corrected, errors = ORIGINAL_DECODE(received)
    return (corrected, errors) if errors is not None else ([int(s) for s in received], 0)


ORIGINAL_DECODE = rs.decode


def bad_parity(data):
    words = ORIGINAL_ENCODE(data)
    words[:, -1] ^= 1
    return words


ORIGINAL_ENCODE = rs.encode_array


def reversed_nibbles(symbols):
    return ORIGINAL_NIBBLES(symbols)[::-1].copy()


ORIGINAL_NIBBLES = transmit.symbols_to_nibbles


def ignore_stops(total, events, knobs):
    kept = receive.LinkEvents(stops=[], rx_resets=events.rx_resets, force_downs=events.force_downs,
                              tx_resets=events.tx_resets)
    return ORIGINAL_WINDOWS(total, kept, knobs)


ORIGINAL_WINDOWS = receive.receive_windows


def never_complete(self, time):
    state = ORIGINAL_STATE(self, time)
    state["complete"] = 0
    return state


ORIGINAL_STATE = receive.Descriptor.state


def no_wrap(self, start, event):
    line = ORIGINAL_START(self, start, event)
    if event is None:
        line.ps = 0
    return line


ORIGINAL_START = timing.Generator.start_line


# ----------------------------------------------------------------------------
# Earlier rules, planted back
# ----------------------------------------------------------------------------

ORIGINAL_ACCEPT = receive.Extractor.accept


def newest_line_only(self, header):
    line = ORIGINAL_ACCEPT(self, header)
    return line if line is self.newest else None


ORIGINAL_CHUNK_HEADER = receive.Extractor.chunk_header


def own_first_chunk(self, time, header):
    if self.picture is not None and header.lc != self.picture.first_lc:
        return
    ORIGINAL_CHUNK_HEADER(self, time, header)


def any_line_count(self, picture, header):
    return picture is not None and picture.known and not picture.param_done


ORIGINAL_MEASURE = timing.Generator.measure


def measure_any_start(self, start, event):
    ORIGINAL_MEASURE(self, start, event)
    period = int(start - self.last_start)
    if timing.PERIOD_RANGE[0] <= period <= timing.PERIOD_RANGE[1]:
        self.period = period


def freewheel_only_wraps(self, event):
    if not self.picture_open or (event is not None and event.ps):
        return True
    return event is None and self.ln + 1 >= self.lines_per_picture


ORIGINAL_DECIDE = timing.Generator.decide


def any_line_sent(self, line, event):
    self.picture_sent = True
    ORIGINAL_DECIDE(self, line, event)


def divided_period(self, start, event):
    if self.last_event is not None:
        last_start, last_lc = self.last_event
        distance = (event.lc - last_lc) % fields.LC_MODULUS
        if distance > 1:
            self.last_event = (start - (distance - 1) * (start - last_start) / distance, event.lc - 1)
    ORIGINAL_MEASURE(self, start, event)


def lines_across_gaps(self, start, event):
    previous = self.last_ps_lc
    ORIGINAL_MEASURE(self, start, event)
    if event.ps and previous is not None:
        distance = (event.lc - previous) % fields.LC_MODULUS
        if 8 <= distance <= 4095:
            self.lines_per_picture = distance


def first_open_line(self):
    return self.filling if self.filling is not None else self.newest


def old_deframer(drop=True, adopt=True, unlock=True):
    def deframe(entries, lane):
        count = candidate = None
        for record in entries:
            if record is receive.UNLOCK:
                if unlock:
                    count = candidate = None
                continue
            lane_field, received, ok = fields.header_fields(record.header)
            valid = ok and lane_field == lane
            if count is None:
                record.dropped = drop and not valid
                if valid or not drop:
                    count = record.count = received
                continue
            expected = (count + 1) & 0xFF
            record.header_error = not valid or received != expected
            if adopt and valid and received != expected and candidate is not None \
                    and received == (candidate + 1) & 0xFF:
                count, candidate = received, None
            else:
                count = expected
                candidate = received if valid and received != expected else None
            record.count = count
    return deframe


def round_trip_check():
    test_link.round_trip(test_link.ROUND_TRIP)


def clean_round_trip_check():
    test_link.round_trip({"seed": 30, "pictures": [{"repeat": 2}]})


def swapped_symbols(nibbles):
    return ORIGINAL_SYMBOLS(nibbles).reshape(-1, 2)[:, ::-1].reshape(-1).copy()


ORIGINAL_SYMBOLS = transmit.nibbles_to_symbols


def lfsr_check():
    assert checks.lfsr_period_is_maximal()


# ----------------------------------------------------------------------------
# Line period, pauses and the hold-off
# ----------------------------------------------------------------------------

def wait_after_freewheel(self, start, event):
    line = ORIGINAL_START(self, start, event)
    self.last_driven = True
    return line


ORIGINAL_BUILD = src.build_source


def gap_lines_as_pause(pictures, *args, **kwargs):
    changed = [src.PictureSpec(**dict(spec.__dict__, total=max(8, spec.height),
                                      pause_lines_after=spec.total - max(8, spec.height)))
               for spec in pictures]
    return ORIGINAL_BUILD(changed, *args, **kwargs)


ORIGINAL_COME_UP = receive.Receiver.can_come_up


def holdoff_from_power_up(self, index, down_time, holdoff_end=-1e18):
    return ORIGINAL_COME_UP(self, index, down_time, max(holdoff_end, receive.HOLDOFF_CYCLES))


ORIGINAL_SOURCE_CYCLE = scenario.source_cycle


def last_pause_only(case, cycle):
    kept = case.pauses
    case.pauses = kept[-1:]
    try:
        return ORIGINAL_SOURCE_CYCLE(case, cycle)
    finally:
        case.pauses = kept


# ----------------------------------------------------------------------------
# Slice rules of the first release, planted back
# ----------------------------------------------------------------------------

ORIGINAL_PARSE = fields.parse_header


def four_slice_headers(beat):
    header = ORIGINAL_PARSE(beat)
    if header is not None and header.kind == fields.TYPE_CHUNK and header.slice >= 4:
        return None
    return header


def parameter_slice_unchecked(beat):
    beat = bytes(beat)
    if beat[0] != fields.TYPE_PARAM or beat[6] == 0:
        return ORIGINAL_PARSE(beat)
    check = crc.crc16(beat[:14])
    if beat[14:16] != bytes([check >> 8, check & 0xFF]) or beat[8:10] != bytes([0, fields.PARAM_BYTES]):
        return None
    return fields.PacketHeader(beat[0], beat[1], (beat[2] << 8 | beat[3]) & 0x3FFF,
                               (beat[4] << 8 | beat[5]) & 0xFFF, beat[6], fields.PARAM_BYTES)


ORIGINAL_FAULTS = fields.parameter_faults


def faults_without(word):
    return lambda params, ok: [fault for fault in ORIGINAL_FAULTS(params, ok) if word not in fault]


def refusal_closes_line(self, header):
    if self.picture is not None and self.picture.clean and not self.fits(header, self.picture.slices):
        self.filling = None
    return ORIGINAL_ACCEPT(self, header)


ORIGINAL_SLICE_COUNT = receive.Extractor.slice_count


def count_kept_at_picture_start(self, time, slices):
    if slices:
        ORIGINAL_SLICE_COUNT(self, time, slices)


ORIGINAL_BLOCK_STATE = receive.Extractor.block_state


def state_at_four_slices(self, time):
    state = ORIGINAL_BLOCK_STATE(self, time)
    state.slices = 4
    return state


def lose_picture_keeping_previous(self, time, picture, lc, whole):
    self.slice_count(time, 0)
    return receive.PictureState(picture.pic, lc, time, known=False, blanked=True)


def lose_picture_keeping_count(self, time, picture, lc, whole):
    return receive.PictureState(picture.pic, lc, time, known=False, blanked=True)


def line_start_own_total(self, time, word, block, pin, line_start=receive.Extractor.line_start):
    """Line numbers continued only from the TOTAL of the picture's own clean set."""
    kept = self.last_total
    if self.picture is not None and self.picture.params is None:
        self.last_total = None
    line_start(self, time, word, block, pin)
    self.last_total = kept


def lose_picture_unnumbered(self, time, picture, lc, whole):
    self.new_picture(time)
    return receive.PictureState(picture.pic, lc, time, known=False, blanked=True)


def lanes_of_first_report(result):
    """Lane fields checked as a release 2.0 record: the lanes of the trigger cycle only."""
    value = result.trigger
    block = next(item for item in result.blocks if item.tag == result.bad_tag)
    lanes, lowest = (value >> 16) & 0xF, (value >> 10) & 3
    if any(lanes >> lane & 1 and not block.flags[lane] for lane in range(fields.LANES)):
        return ["lanes"]
    return [] if block.flags[lowest] == (value >> 12) & 0xF else ["flags"]


def state_after_link_up(receiver, block, now):
    """TRIGGER_NOW state taken at the first block started with the link up, however late."""
    states = receiver.extractor.block_states
    return next((states[number] for number in sorted(states) if number >= block), None)


def eight_slice_schedule_check():
    try:
        slice_checks.check_eight_slice_schedule()
    except src.ScheduleError as error:
        raise AssertionError("eight slices not scheduled: %s" % error)


ORIGINAL_REGENERATE = fields.regenerate_parameters


def slices_kept_in_regeneration(payload, half):
    body = bytearray(ORIGINAL_REGENERATE(payload, half)[:124])
    body[6] = payload[6]
    return bytes(body) + crc.crc32(body).to_bytes(4, "big")


PLANTED = [
    ("crc16 polynomial", checks.check_crc_values, crc, "crc16", broken_crc16),
    ("parity symbol", checks.check_encoder, rs, "encode_array", bad_parity),
    ("decoder corrects nothing", checks.check_correction, rs, "decode", lazy_decode),
    ("decoder flags nothing", lambda: checks.beyond_limit(5), rs, "decode", detect_nothing),
    ("scrambler tap", checks.check_scrambler, fields, "scrambler_bytes", broken_scrambler),
    ("scrambler period", lfsr_check, fields, "scrambler_bytes", broken_scrambler),
    ("wire bit order", checks.check_wire_order, transmit, "symbols_to_nibbles", reversed_nibbles),
    ("round trip decoder", round_trip_check, rs, "decode", lazy_decode),
    ("round trip symbol order", clean_round_trip_check, transmit, "nibbles_to_symbols", swapped_symbols),
    ("rule 1 removed", checks.check_rule_one, receive.Extractor, "blank_rest", lambda *args: None),
    ("rule 2 removed", checks.check_rule_two, receive.Extractor, "blank_picture", lambda *args: None),
    ("rule 3 removed", checks.check_rule_three, receive.Extractor, "lose_picture",
     lambda self, time, picture, lc, whole: picture),
    ("rule 3 only with the picture's own TOTAL", checks.check_rule_three_unclean, receive.Extractor, "line_start",
     line_start_own_total),
    ("inferred start neither numbered nor counted", checks.check_rule_three_unclean, receive.Extractor,
     "lose_picture", lose_picture_unnumbered),
    ("rule 4 removed", checks.check_rule_four, receive.Extractor, "blank_picture", lambda *args: None),
    ("clock stops ignored", checks.check_clock_loss, receive, "receive_windows", ignore_stops),
    ("consecutive limit", checks.check_consecutive_uncorrectable, receive, "CONSECUTIVE_LIMIT", 10000),
    ("COMPLETE never set", checks.check_complete_lines_survive, receive.Descriptor, "state", never_complete),
    ("no freewheel", checks.check_freewheel, timing, "FREEWHEEL_WAIT", 10 ** 9),
    ("no freewheel wrap", checks.check_rephase, timing.Generator, "start_line", no_wrap),
    ("tx reset default", checks.check_tx_reset_defaults, timing, "DEFAULT_PERIOD", 700),
    ("chunks end before next line", checks.check_full_rate_schedule, src, "WINDOW_LINES", 1),
    ("newest line only accepted", checks.check_full_rate_extraction, receive.Extractor, "accept",
     newest_line_only),
    ("rule 1 newest line", checks.check_rule_one_oldest_open_line, receive.Extractor, "first_affected",
     lambda self: self.newest),
    ("rule 4 own first chunk", checks.check_rule_four_first_valid_header, receive.Extractor,
     "chunk_header", own_first_chunk),
    ("parameter LC unchecked", checks.check_parameter_line_count, receive.Extractor,
     "parameter_accepted", any_line_count),
    ("parameter SLICES unchecked", checks.check_parameter_slices, fields, "parameters_clean",
     lambda params, ok: ok),
    ("freewheel at expected start", checks.check_freewheel, timing, "FREEWHEEL_WAIT", 0),
    ("freewheel window 16", checks.check_late_event_inside_window, timing, "FREEWHEEL_WAIT", 16),
    ("period from freewheeled start", checks.check_period_between_events, timing.Generator, "measure",
     measure_any_start),
    ("event lines never wrap", checks.check_rephase, timing.Generator, "starts_picture",
     freewheel_only_wraps),
    ("first line not required", checks.check_blank_first_line_blanks_picture, timing.Generator,
     "decide", any_line_sent),
    ("deframer keeps first header", checks.check_deframer, receive, "deframe", old_deframer(drop=False)),
    ("deframer never adopts", checks.check_deframer, receive, "deframe", old_deframer(adopt=False)),
    ("deframer ignores unlock", checks.check_deframer, receive, "deframe", old_deframer(unlock=False)),
    ("freewheel before a longer line", lambda: checks.check_mode_change(597, 1212), timing.Generator,
     "follows_last", lambda self, event: False),
    ("freewheel at the default period", lambda: checks.check_mode_change(1212, 597), timing.Generator,
     "follows_last", lambda self, event: False),
    ("period across missing lines", checks.check_period_between_events, timing.Generator, "measure",
     divided_period),
    ("lines per picture across a lost start", checks.check_lines_between_whole_runs, timing.Generator,
     "measure", lines_across_gaps),
    ("rule 1 line being filled when complete", checks.check_rule_one_line_being_filled,
     receive.Extractor, "first_affected", first_open_line),
    ("count jump never adopted", checks.check_count_jump, receive, "deframe", old_deframer(adopt=False)),
    ("shortest line 303 columns", checks.check_shortest_line, fields, "SHORTEST_LINE_COLUMNS", 303),
    ("full rate at 303 columns", checks.check_full_rate_schedule, checks, "FULL_RATE",
     dict(checks.FULL_RATE, line_period=303.0)),
    ("period range 606 to 16,100", checks.check_period_range, timing, "PERIOD_RANGE", (606, 16100)),
    ("default period 606", checks.check_tx_reset_defaults, timing, "DEFAULT_PERIOD", 606),
    ("gap-only lines as a pause", checks.check_gap_only_lines_keep_starts, src, "build_source",
     gap_lines_as_pause),
    ("no wait for the following line", lambda: checks.check_wait_for_following_line(5000),
     timing.Generator, "follows_last", lambda self, event: False),
    ("wait without limit", checks.check_wait_limit, timing, "MAX_WAIT", 10 ** 9),
    ("wait limit 16,100", checks.check_wait_limit, timing, "MAX_WAIT", 16100),
    ("wait after a freewheeled line", checks.check_wait_limit, timing.Generator, "start_line",
     wait_after_freewheel),
    ("wait for an event not yet arrived", checks.check_pause_beyond_trail, timing.Generator, "arrived",
     lambda self, time: self.queue[0][1] if self.queue else None),
    ("length rule without limit", checks.check_length_rule_flags_long_line, timing, "MAX_WAIT", 10 ** 9),
    ("no hold-off", checks.check_holdoff_after_link_down, receive, "HOLDOFF_CYCLES", 0),
    ("hold-off from the start of a dec reset", checks.check_holdoff_after_dec_reset, receive.Receiver,
     "holdoff_end", lambda self, down_time: down_time + receive.HOLDOFF_CYCLES),
    ("hold-off at power-up", checks.check_no_holdoff_at_power_up, receive.Receiver, "can_come_up",
     holdoff_from_power_up),
    ("one transmitter pause", checks.check_transmitter_pauses, scenario, "source_cycle", last_pause_only),
    ("chunk SLICE below 4", slice_checks.check_header_validity, fields, "parse_header", four_slice_headers),
    ("parameter SLICE unchecked", slice_checks.check_header_validity, fields, "parse_header",
     parameter_slice_unchecked),
    ("clean only at four slices", slice_checks.check_clean_sets, fields, "parameters_clean",
     lambda params, ok: ok and params.slices == 4),
    ("CHUNK unbounded", slice_checks.check_clean_sets, fields, "parameter_faults", faults_without("CHUNK")),
    ("SWIDTH unbounded", slice_checks.check_clean_sets, fields, "parameter_faults", faults_without("SWIDTH")),
    ("no acceptance bounds", slice_checks.check_refusals, receive.Extractor, "fits",
     lambda self, header, slices: True),
    ("refusal closes the line", slice_checks.check_refusals, receive.Extractor, "accept", refusal_closes_line),
    ("refusals not counted", slice_checks.check_refusals, receive.Extractor, "queuing", lambda self: False),
    ("refusals counted in any picture", slice_checks.check_refusals, receive.Extractor, "queuing",
     lambda self: True),
    ("slices alternating between queues", slice_checks.check_descriptor_lengths, fields, "steer",
     lambda slice_index, slices: (slice_index % 2, slice_index // 2)),
    ("two chunks per output", slice_checks.check_regeneration, fields, "queue_slices",
     lambda half, slices: [2 * half, 2 * half + 1] if slices else []),
    ("SLICES not halved", slice_checks.check_regeneration, fields, "regenerate_parameters",
     slices_kept_in_regeneration),
    ("eight-slice LEN bound at four slices", slice_checks.check_slice_change, receive.Extractor, "fits",
     lambda self, header, slices: header.slice < slices and header.length <= 480),
    ("slice count kept at a picture start", slice_checks.check_lost_parameter_at_change, receive.Extractor,
     "slice_count", count_kept_at_picture_start),
    ("eight slices in one line period", eight_slice_schedule_check, src, "WINDOW_LINES", 1),
    ("source refuses nothing", slice_checks.check_source_keys, src, "check_picture", lambda index, spec: None),
    ("capture at four slices", slice_checks.check_capture_slice_count, capture, "trigger_slices",
     lambda record: 4),
    ("trigger at four slices", slice_checks.check_eight_slice_trigger, receive.Extractor, "block_state",
     state_at_four_slices),
    ("rule 3 without CAPTURE_NEXT", diag_checks.check_rule3_long_line, capture.CaptureRecord, "next_start",
     property(lambda self: None)),
    ("record state ignored", diag_checks.check_gap_stretch, capture.Replay, "take_record",
     lambda self, record, decision: None),
    ("first kept picture at the current count", diag_checks.check_kept_start_slices, capture, "first_slices",
     lambda record, decision: record.slices),
    ("trigger lanes of the first report", diag_checks.check_lane_rule, capture, "trigger_problems",
     lanes_of_first_report),
    ("CAPTURE_NEXT not compared", diag_checks.check_record_disagreement, capture, "check_next",
     lambda record, kept, blocks, target, decision: None),
    ("previous count kept at an inferred start", diag_checks.check_lost_start_record, receive.Extractor,
     "lose_picture", lose_picture_keeping_previous),
    ("slice count kept at an inferred start", diag_checks.check_lost_start_record, receive.Extractor,
     "lose_picture", lose_picture_keeping_count),
    ("slice count kept without a current picture", diag_checks.check_whole_loss_record, receive.Extractor,
     "lose_picture", lose_picture_keeping_count),
    ("PACKET_ERRORS without refusals", slice_checks.check_register_values, receive.Extractor, "queuing",
     lambda self: False),
    ("EXTRACT_STATUS without slice count", slice_checks.check_register_values, receive.Extractor,
     "slice_count", lambda self, time, slices: None),
    ("send time without preparation", slice_checks.check_budgets, rates, "PREPARATION_CYCLES", 0),
    ("TRIGGER_NOW state one block early", now_checks.check_record, capture, "EXTRACT_LAG",
     capture.EXTRACT_LAG + fields.BLOCK_COLUMNS * 2),
    ("TRIGGER_NOW state taken after the link is back", now_checks.check_link_down, capture, "now_state",
     state_after_link_up),
    ("TRIGGER_NOW record not compared", now_checks.check_record_compared, capture, "now_alone",
     lambda record: False),
]


@pytest.mark.parametrize("name,check,target,attribute,fault", PLANTED, ids=[item[0] for item in PLANTED])
def test_check_catches_planted_fault(monkeypatch, name, check, target, attribute, fault):
    check()
    monkeypatch.setattr(target, attribute, fault)
    fields._SCRAMBLE.clear()
    with pytest.raises(AssertionError):
        check()
    monkeypatch.undo()
    fields._SCRAMBLE.clear()
