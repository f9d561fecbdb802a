# =====================================================================
# test_model.py
# Self-checks of the reference model and test vectors
# =====================================================================

import filecmp
import os
import sys

import numpy as np
import pytest

ROOT = os.path.normpath(os.path.join(os.path.dirname(__file__),
                                     os.pardir, os.pardir))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import channel  # noqa: E402
import gen_cases  # noqa: E402
import npdfe_model as model  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")


def flat_words(samples):
    return [model.pack_input(int(x), 0, 0) for x in samples]


def smallest_period(bits):
    for period in range(1, len(bits)):
        if all(bits[i] == bits[i + period]
               for i in range(len(bits) - period)):
            return period
    return None


@pytest.fixture(scope="module", params=["train", "long_train"])
def train_case(request):
    files, summary, equalizer, sent = gen_cases.build_case(request.param)
    return summary, equalizer, sent, gen_cases.ALL_CASES[request.param]


# ---------------------------------------------------------------------
# Field-sync sequences
# ---------------------------------------------------------------------
def test_pn511_period():
    bits = model.pn511_bits(3 * 511)
    assert smallest_period(bits) == 511
    assert sum(bits[:511]) == 256
    assert bits[:16] == [0, 0, 0, 0, 0, 0, 0, 1, 0, 1, 1, 1, 1, 1, 1, 1]


def test_pn63_period():
    bits = model.pn63_bits(3 * 63)
    assert smallest_period(bits) == 63
    assert sum(bits[:63]) == 32
    assert bits[:6] == [1, 1, 1, 0, 0, 1]


def test_reference_offsets():
    levels = model.REFERENCE
    assert len(levels) == 704
    present = [offset for offset, level in enumerate(levels)
               if level is not None]
    expected = (list(range(4, 515)) + list(range(515, 578))
                + list(range(641, 704)))
    assert present == expected
    assert all(levels[offset] is None for offset in range(578, 641))


# ---------------------------------------------------------------------
# FFE arithmetic
# ---------------------------------------------------------------------
@pytest.mark.parametrize("lanes", [10, 12])
def test_reset_taps_give_delayed_input(lanes):
    rng = np.random.Generator(np.random.PCG64(21))
    samples = rng.integers(-512, 512, size=600)
    equalizer, outputs = model.run_stream(flat_words(samples), lanes=lanes,
                                          mode=model.MODE_FREEZE)
    delayed = np.concatenate([np.zeros(32, dtype=np.int64), samples[:-32]])
    assert equalizer.trace["y"] == list(4 * delayed)
    soft = [model.unpack_output(word)[0] for word in outputs]
    assert soft == list(4 * delayed)


@pytest.mark.parametrize("coefficients, sample, expected", [
    ([0x7FFFFF], 500, 2047),
    ([0x7FFFFF] * 33, 500, -2048),
    ([0x7FFFFF] * 66, 500, 1824),
    ([-0x800000], -512, 2047),
    ([0x7FFFFF] * 32 + [545 << 10], 511, -2048),
])
@pytest.mark.parametrize("lanes", [10, 12])
def test_accumulator_wrap_and_saturation(coefficients, sample, expected,
                                         lanes):
    # 66 * 500 * 8191 = 270303000, less 2**28 leaves 1867544, so 1824.
    # 33 * 500 * 8191 = 135151500 wraps to -133283956, so -2048.
    # 32 * 511 * 8191 + 545 * 511 = 2**27 - 1, and the rounding half is
    # added inside the 28-bit wrap, so -2048.
    coefficients = coefficients + [0] * (24 * lanes - len(coefficients))
    equalizer, _ = model.run_stream(flat_words([sample] * 300), lanes=lanes,
                                    mode=model.MODE_FREEZE,
                                    coefficients=coefficients,
                                    predictor_taps=[0] * 16)
    assert equalizer.trace["y"][299] == expected


def test_coefficient_truncation():
    # -0x401 truncates to -2 in bits [23:10], 0x3FF to 0.
    coefficients = [-0x401, 0x3FF] + [0] * (model.TAPS - 2)
    equalizer, _ = model.run_stream(flat_words([500] * 30),
                                    mode=model.MODE_FREEZE,
                                    coefficients=coefficients)
    assert equalizer.trace["y"][29] == -1


@pytest.mark.parametrize("lanes", [10, 12])
def test_pass_matches_scalar_sum(lanes):
    rng = np.random.Generator(np.random.PCG64(22))
    taps = 24 * lanes
    coefficients = [int(c) for c in rng.integers(-2**23, 2**23, size=taps)]
    samples = [int(x) for x in rng.integers(-512, 512, size=360)]
    equalizer, _ = model.run_stream(flat_words(samples), lanes=lanes,
                                    mode=model.MODE_FREEZE,
                                    coefficients=coefficients)
    for n in (0, 5, 100, 287, 300, 359):
        total = sum(samples[n - k] * (coefficients[k] >> 10)
                    for k in range(taps) if n - k >= 0)
        wrapped = (total + 512 + 2**27) % 2**28 - 2**27
        y = max(-2048, min(2047, wrapped >> 10))
        assert equalizer.trace["y"][n] == y


# ---------------------------------------------------------------------
# Adaptation
# ---------------------------------------------------------------------
def test_sign_update_by_hand():
    # Two lanes. Unity at tap 0 gives y = 4x at once, and MU_P = 15 keeps
    # the predictor at zero. Block 0: y = 64 = a gives s = +1, y = -80
    # against a = -64 gives s = -1, so g[0] = 16 + 20 and g[1] = -16.
    coefficients = [0x400000] + [0] * 47
    samples = [16, -20] + [0] * 8
    equalizer = model.NpdfeModel(lanes=2, mode=model.MODE_DD, mu_f=3,
                                 mu_p=15, coefficients=coefficients,
                                 keep_history=True)
    equalizer.push(flat_words(samples))
    history = equalizer.coef_history

    assert equalizer.trace["s"][:4] == [1, -1, -1, -1]
    for after_pass in range(3):
        assert history[after_pass] == coefficients
    assert history[3][:4] == [0x400000 - 36 * 8, 16 * 8, 0, 0]
    assert history[3][4:] == [0] * 44

    # block 1: s = -1, -1 with x2 = x3 = 0, so g[1..3] = 20, 4, -16
    assert history[4][:5] == [0x400000 - 288, 128 - 160, -32, 128, 0]
    assert equalizer.predictor_taps == [0] * 16


@pytest.mark.parametrize("lanes", [10, 12])
def test_no_update_in_first_passes_of_a_run(lanes):
    rng = np.random.Generator(np.random.PCG64(23))
    words = flat_words(rng.integers(-300, 300, size=240))
    equalizer = model.NpdfeModel(lanes=lanes, mode=model.MODE_DD,
                                 keep_history=True)
    equalizer.push(words[:120])
    blocks = 120 // lanes
    assert equalizer.update_applied == [False] * 3 + [True] * (blocks - 3)
    reset = model.reset_coefficients(lanes)
    assert all(history == reset for history in equalizer.coef_history[:3])
    assert equalizer.coef_history[3] != reset

    equalizer.set_mode(model.MODE_TRAIN)
    equalizer.push(words[120:])
    assert equalizer.update_applied[blocks:] == ([False] * 3
                                                 + [True] * (blocks - 3))


def test_freeze_and_halt_never_adapt():
    rng = np.random.Generator(np.random.PCG64(24))
    words = flat_words(rng.integers(-300, 300, size=240))
    equalizer, outputs = model.run_stream(words, mode=model.MODE_FREEZE)
    assert equalizer.coefficients == model.reset_coefficients()
    assert set(equalizer.trace["s"]) == {0}

    halted = model.NpdfeModel()
    assert halted.push(words) == []


def test_predictor_update_is_one_symbol_late():
    # The update after symbol n uses ep[n-1] and w[n-2 .. n-17]. Replay it
    # from the trace for every symbol of a decision-directed run.
    sent = channel.Channel(seed=25, snr_db=18.0).transmit(600)
    equalizer = model.NpdfeModel(mode=model.MODE_DD, mu_p=5)
    equalizer.push(sent.words)
    trace = equalizer.trace
    taps = [0] * 16
    for n in range(len(trace["y"])):
        w = [trace["w"][n - i] if n - i >= 0 else 0 for i in range(1, 17)]
        total = sum(b * v for b, v in zip(taps, w))
        p = max(-2048, min(2047, (total + 8192) >> 14))
        assert trace["z"][n] == max(-2048, min(2047, trace["y"][n] - p))
        if n >= 1:
            for i in range(1, 17):
                older = trace["w"][n - 1 - i] if n - 1 - i >= 0 else 0
                delta = (trace["ep"][n - 1] * older + 16) >> 5
                taps[i - 1] = max(-32768, min(32767, taps[i - 1] + delta))
    assert taps == equalizer.predictor_taps


def test_mu_p_change_applies_from_its_symbol():
    # The whole update after symbol n takes the MU_P of the last change at
    # or before n. Symbols up to the first changed update are those of the
    # unchanged run, and a change to the value in force changes nothing.
    sent = channel.Channel(seed=25, snr_db=18.0).transmit(600)
    changes = {200: 8, 201: 3, 350: 6}
    equalizer = model.NpdfeModel(mode=model.MODE_DD, mu_p=5,
                                 mu_p_changes=changes)
    outputs = equalizer.push(sent.words)
    _, unchanged = model.run_stream(sent.words, mode=model.MODE_DD, mu_p=5)
    _, same = model.run_stream(sent.words, mode=model.MODE_DD, mu_p=5,
                               mu_p_changes={300: 5})
    assert outputs[:201] == unchanged[:201]
    assert outputs[201:] != unchanged[201:]
    assert same == unchanged

    trace = equalizer.trace
    taps = [0] * 16
    step = 5
    for n in range(1, len(trace["y"])):
        step = changes.get(n, step)
        for i in range(1, 17):
            older = trace["w"][n - 1 - i] if n - 1 - i >= 0 else 0
            delta = model.rshr(trace["ep"][n - 1] * older, step)
            taps[i - 1] = model.sat(taps[i - 1] + delta, 16)
    assert taps == equalizer.predictor_taps


@pytest.mark.parametrize("name", ["mu_p_change", "long_mu_p_change"])
def test_mu_p_schedule_vectors(name):
    # Each line of steps.hex holds the symbol, the slot cycle and the STEP
    # value, and the sweeps meet every cycle 0 to 10 alike.
    steps = read_hex(os.path.join(CASES_DIR, name, "steps.hex"))
    symbols = [word >> 16 for word in steps]
    cycles = [(word >> 12) & 0xF for word in steps]
    assert symbols == sorted(set(symbols)) and symbols[0] > 4 * 12
    assert all(cycles.count(cycle) == len(steps) // 11
               for cycle in range(11))
    assert all(word & 0xFF == 0x02 for word in steps)
    assert len({(word >> 8) & 0xF for word in steps}) > 1


# ---------------------------------------------------------------------
# Training control
# ---------------------------------------------------------------------
def test_training_case_converges(train_case):
    summary, equalizer, sent, case = train_case
    status = equalizer.status()
    assert status["LOCK"] == 1 and status["DD_ACTIVE"] == 1
    assert status["MSE"] < case["mse_thresh"]
    assert equalizer.mse_tests[0][1] >= case["mse_thresh"]
    assert equalizer.lock_symbol is not None
    assert equalizer.dd_symbol == equalizer.lock_symbol + 1
    assert equalizer.lock_symbol < case["settle"]

    errors, count = channel.symbol_errors(equalizer.trace["d"], sent.symbols,
                                          case["settle"])
    assert count >= 3000
    assert errors / count < 1e-3

    # adaptation on reference symbols only, then on every symbol
    switch = equalizer.dd_symbol
    signs = equalizer.trace["s"]
    references = equalizer.trace["ref"]
    assert all((sign != 0) == (level is not None)
               for sign, level in zip(signs[:switch], references[:switch]))
    assert all(sign != 0 for sign in signs[switch:])


def test_lost_lock_returns_to_training():
    _, _, equalizer, _ = gen_cases.build_case("train")
    start = len(equalizer.trace["y"])
    noise = channel.Channel(seed=31, snr_db=-6.0).transmit(1800)
    equalizer.push(noise.words)

    failed = equalizer.mse_tests[-1]
    assert failed[0] == start + 32 + 703
    assert failed[1] >= gen_cases.CASES["train"]["mse_thresh"]
    status = equalizer.status()
    assert status["LOCK"] == 0 and status["DD_ACTIVE"] == 0
    assert status["PASS_COUNT"] == 0
    after = range(failed[0] + 1, len(equalizer.trace["y"]))
    assert all((equalizer.trace["s"][n] != 0)
               == (equalizer.trace["ref"][n] is not None) for n in after)


def test_lock_lost_is_set_by_a_fall_of_lock_alone():
    _, _, equalizer, _ = gen_cases.build_case("train")
    status = equalizer.status()
    assert status["LOCK"] == 1 and status["LOCK_LOST"] == 0

    # a halt and a clear while clear change nothing
    equalizer.set_mode(model.MODE_HALT)
    equalizer.clear_lock_lost()
    assert equalizer.status()["LOCK"] == 1
    assert equalizer.status()["LOCK_LOST"] == 0
    equalizer.set_mode(model.MODE_TRAIN)

    # the failed test sets it, and it holds until cleared
    noise = channel.Channel(seed=31, snr_db=-6.0).transmit(3600)
    equalizer.push(noise.words[:1800])
    status = equalizer.status()
    assert status["LOCK"] == 0 and status["LOCK_LOST"] == 1
    equalizer.clear_lock_lost()
    assert equalizer.status()["LOCK_LOST"] == 0

    # a further failed test finds lock already low
    tests = len(equalizer.mse_tests)
    equalizer.push(noise.words[1800:])
    assert len(equalizer.mse_tests) > tests
    assert equalizer.status()["LOCK_LOST"] == 0


@pytest.mark.parametrize("name", ["channel_change", "long_channel_change"])
def test_channel_change_vectors_show_the_loss(name):
    summary = gen_cases.build_case(name)[1]
    assert summary["lock"] is not None
    assert summary["status"]["LOCK"] == 0
    assert summary["status"]["LOCK_LOST"] == 1


def test_middle_pn63_is_not_a_reference(train_case):
    summary, equalizer, sent, _ = train_case
    trace = equalizer.trace
    starts = [n for n, flag in enumerate(trace["flag"]) if flag]
    spans = list(range(4, 578)) + list(range(641, 704))
    sums = []
    for start in starts:
        if start + 703 < len(trace["ep"]):
            total = sum(trace["ep"][start + k] ** 2 for k in spans)
            sums.append((start + 703, total >> 8))
    assert sums == equalizer.mse_tests

    # The middle sequence sent in odd fields is inverted, and the two tests
    # that gave lock are from an odd and an even field.
    field_length = 832 * 2
    even = sent.symbols[578:641]
    odd = sent.symbols[field_length + 578:field_length + 641]
    assert list(odd) == [-level for level in even]
    times = [n for n, _ in equalizer.mse_tests]
    lock_index = times.index(equalizer.lock_symbol)
    parities = {(times[i] - 735) // field_length % 2
                for i in (lock_index - 1, lock_index)}
    assert parities == {0, 1}


def test_new_flag_replaces_pending():
    # Flags on samples 0 and 20: the second one moves f from 32 to 52.
    samples = [0] * 840
    words = flat_words(samples)
    words[0] |= 3 << 10
    words[20] |= 3 << 10
    equalizer, outputs = model.run_stream(words, mode=model.MODE_FREEZE)
    flags = [n for n, word in enumerate(outputs) if word >> 15]
    assert flags == [52]
    assert equalizer.fields == 1
    assert equalizer.mse_tests[0][0] == 52 + 703


# ---------------------------------------------------------------------
# Halt and the adaptation state
# ---------------------------------------------------------------------
def adapts_on_references_only(trace, first, last):
    return all((trace["s"][n] != 0) == (trace["ref"][n] is not None)
               for n in range(first, last))


@pytest.mark.parametrize("name", ["halt_train", "long_halt_train"])
def test_halt_returns_adaptation_to_training(name):
    _, summary, equalizer, _ = gen_cases.build_case(name)
    write = gen_cases.ALL_CASES[name]["write"]
    boundary = write["samples"]
    halt = summary["halt"]
    trace = equalizer.trace

    # locked and decision-directed up to the halt, inside an open field sync
    assert equalizer.lock_symbol < equalizer.dd_symbol < boundary
    assert all(sign != 0 for sign in trace["s"][equalizer.dd_symbol:boundary])
    field = max(n for n in range(boundary) if trace["flag"][n])
    assert boundary - field < model.FIELD_SPAN
    assert halt["status"] == {"LOCK": 1, "DD_ACTIVE": 0, "PASS_COUNT": 1,
                              "LOCK_LOST": 0, "MSE": halt["status"]["MSE"],
                              "FIELDS": 1}
    assert halt["taps"] != write["coefficients"] + write["predictor_taps"]

    # references alone until the test that closes the open field
    test = halt["next_test"]
    assert test == field + model.FIELD_SPAN - 1
    assert halt["resumed"]["LOCK"] == 1
    assert halt["resumed"]["PASS_COUNT"] == 1
    assert halt["resumed"]["DD_ACTIVE"] == 0
    assert adapts_on_references_only(trace, boundary, test + 1)
    assert any(trace["ref"][n] is None for n in range(boundary, test))
    assert all(sign != 0 for sign in trace["s"][test + 1:])
    status = equalizer.status()
    assert status["LOCK"] == 1 and status["DD_ACTIVE"] == 1
    assert status["PASS_COUNT"] == 2 and status["FIELDS"] == 2


def locked_in_train():
    _, _, _, sent = gen_cases.build_case("halt_train")
    case = gen_cases.CASES["halt_train"]
    equalizer = model.NpdfeModel(
        mode=model.MODE_TRAIN, mu_f=case["mu_f"], mu_p=case["mu_p"],
        mse_thresh=case["mse_thresh"], lock_count=case["lock_count"],
        keep_history=True)
    boundary = case["write"]["samples"]
    equalizer.push(sent.words[:boundary])
    assert equalizer.state_dd and equalizer.lock
    return equalizer, sent.words, boundary


@pytest.mark.parametrize("steps, keeps", [
    ([(model.MODE_HALT, True), (model.MODE_TRAIN, True)], False),
    ([(model.MODE_HALT, False), (model.MODE_TRAIN, True)], True),
    ([(model.MODE_FREEZE, True), (model.MODE_TRAIN, True)], True),
    ([(model.MODE_HALT, True), (model.MODE_FREEZE, True),
      (model.MODE_TRAIN, True)], False),
])
def test_adaptation_state_across_mode_writes(steps, keeps):
    # Only a halt that takes effect, or a block in a mode other than the
    # previous symbol's, returns the state to training. Every write of
    # another mode still begins a run.
    equalizer, words, boundary = locked_in_train()
    for mode, taken in steps:
        equalizer.set_mode(mode, halt_taken=taken)
    blocks = len(equalizer.update_applied)
    end = boundary + 6 * model.LANES
    equalizer.push(words[boundary:end])
    trace = equalizer.trace
    assert any(trace["ref"][n] is None for n in range(boundary, end))
    if keeps:
        assert all(sign != 0 for sign in trace["s"][boundary:end])
    else:
        assert adapts_on_references_only(trace, boundary, end)
    assert equalizer.lock and equalizer.passes_in_row == 1
    assert equalizer.update_applied[blocks:] == [False] * 3 + [True] * 3


# ---------------------------------------------------------------------
# Long-echo derivative
# ---------------------------------------------------------------------
def test_sizes_follow_the_lanes():
    assert model.sizes(10) == {
        "lanes": 10, "mac_lanes": 20, "bank_taps": 120, "taps": 240,
        "block_words": 5, "bank_words": 60, "update_words": 15,
        "waiting_max": 20}
    assert model.sizes(12) == {
        "lanes": 12, "mac_lanes": 24, "bank_taps": 144, "taps": 288,
        "block_words": 6, "bank_words": 72, "update_words": 18,
        "waiting_max": 24}
    equalizer = model.NpdfeModel(lanes=12)
    assert equalizer.taps == 288
    reset = model.reset_coefficients(12)
    assert len(reset) == 288 and reset[model.MAIN_TAP] == model.COEF_UNITY
    assert sum(reset) == model.COEF_UNITY
    with pytest.raises(ValueError):
        model.NpdfeModel(lanes=10, coefficients=reset)


@pytest.mark.parametrize("lanes, last0, last1", [(10, 0x5DC, 0x9DC),
                                                 (12, 0x63C, 0xA3C)])
def test_tap_address_ranges(lanes, last0, last1):
    bank_taps = 12 * lanes
    addresses = [model.tap_address(i, lanes)
                 for i in range(2 * bank_taps + 16)]
    assert len(set(addresses)) == len(addresses)
    assert addresses[0] == 0x400 and addresses[bank_taps - 1] == last0
    assert addresses[bank_taps] == 0x800
    assert addresses[2 * bank_taps - 1] == last1
    assert addresses[2 * bank_taps:] == list(range(0xC00, 0xC40, 4))

    # every bank fits its page of 256 words
    assert last0 < 0x800 and last1 < 0xC00
    with pytest.raises(ValueError):
        model.tap_address(2 * bank_taps + 16, lanes)


@pytest.mark.parametrize("lanes, live", [(8, 120), (10, 150), (12, 180),
                                         (14, 210), (16, 240)])
def test_delay_line_span_fits_the_copies(lanes, live):
    # Pass p reads u1 down to word W - UPDATE_WORDS - 2 * BANK_WORDS, with
    # W the first word of block p, while the writer may store blocks p + 1
    # and p + 2. Every word in between must still be unwritten.
    size = model.sizes(lanes)
    oldest = -(size["update_words"] + 2 * size["bank_words"])
    newest = 3 * size["block_words"] - 1
    assert newest - oldest + 1 == live <= 256

    # the oldest word holds the oldest sample of the update of pass p
    p = 40
    first_word = p * size["block_words"]
    oldest_sample = (p - model.UPDATE_DELAY) * lanes - (size["taps"] - 1)
    assert oldest_sample >> 1 == first_word + oldest


def test_last_tap_of_the_long_span():
    rng = np.random.Generator(np.random.PCG64(26))
    samples = rng.integers(-512, 512, size=600)
    coefficients = [0] * 287 + [model.COEF_UNITY]
    equalizer, _ = model.run_stream(flat_words(samples), lanes=12,
                                    mode=model.MODE_FREEZE,
                                    coefficients=coefficients)
    delayed = np.concatenate([np.zeros(287, dtype=np.int64), samples[:-287]])
    assert equalizer.trace["y"] == list(4 * delayed)


def equalize(words, case, lanes):
    equalizer = model.NpdfeModel(
        lanes=lanes, mode=case["mode"], mu_f=case["mu_f"], mu_p=case["mu_p"],
        mse_thresh=case["mse_thresh"], lock_count=case["lock_count"])
    equalizer.push(words)
    return equalizer


def test_long_echo_needs_the_288_tap_span():
    _, summary, long_span, sent = gen_cases.build_case("long_echo")
    case = gen_cases.LONG_CASES["long_echo"]
    threshold = case["mse_thresh"]
    delay = max(delay for delay, _ in case["channel"]["echoes"])
    assert 240 - model.MAIN_TAP <= delay < 288 - model.MAIN_TAP

    # 12 lanes: the first test fails, the next two give lock
    tests = [mse for _, mse in long_span.mse_tests]
    assert tests == [8296, 5204, 2563, 1186, 1073, 1053]
    assert tests[0] >= threshold > tests[1]
    assert long_span.lock_symbol == 4063
    assert long_span.dd_symbol == 4064
    assert long_span.status()["LOCK"] == 1
    echo_tap = long_span.coefficients[model.MAIN_TAP + delay]
    assert -0.21 < echo_tap / 2**22 < -0.17
    errors, count = summary["after"]
    assert (errors, count) == (5, 4008)

    # 10 lanes on the same stream never lock
    released = equalize(sent.words, case, 10)
    tests = [mse for _, mse in released.mse_tests]
    assert tests == [9711, 11893, 11364, 11876, 10997, 11142]
    assert min(tests) >= threshold
    assert released.lock_symbol is None
    errors, count = channel.symbol_errors(released.trace["d"], sent.symbols,
                                          case["settle"])
    assert errors / count > 0.3

    # with the echo inside the released span both sizes lock
    near = dict(case["channel"])
    near["echoes"] = ((-3, 0.05), (8, 0.1), (200, 0.2))
    words = channel.Channel(**near).transmit(case["samples"]).words
    assert equalize(words, case, 10).lock_symbol == 4063
    assert equalize(words, case, 12).lock_symbol == 4063


@pytest.mark.parametrize("name", ["workload", "long_workload"])
def test_last_workload_pass_changes_bank_0(name):
    # The testbench reads a bank 0 tap across the last pass.
    _, _, equalizer, sent = gen_cases.build_case(name)
    case = gen_cases.ALL_CASES[name]
    lanes = equalizer.lanes
    blocks = len(equalizer.trace["y"]) // lanes
    before_last = equalize(sent.words[:(blocks - 1) * lanes], case, lanes)
    bank_taps = 12 * lanes
    assert (before_last.coefficients[:bank_taps]
            != equalizer.coefficients[:bank_taps])


# ---------------------------------------------------------------------
# Committed vectors
# ---------------------------------------------------------------------
def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0] == gen_cases.HEADER
    return [int(line, 16) for line in lines[1:]]


@pytest.mark.parametrize("name, lanes", [("freeze_unity", 10),
                                         ("long_freeze_unity", 12)])
def test_freeze_unity_vectors_are_delayed_input(name, lanes):
    folder = os.path.join(CASES_DIR, name)
    stim = read_hex(os.path.join(folder, "stim.hex"))
    expect = read_hex(os.path.join(folder, "expect.hex"))
    assert len(expect) == len(stim) // lanes * lanes
    for n, word in enumerate(expect):
        sample = model.unpack_input(stim[n - 32])[0] if n >= 32 else 0
        assert model.unpack_output(word)[0] == 4 * sample


def test_vectors_match_generator(tmp_path):
    assert os.path.isdir(CASES_DIR), "tests/cases is missing"
    gen_cases.generate(str(tmp_path), quiet=True)
    assert sorted(os.listdir(CASES_DIR)) == sorted(gen_cases.ALL_CASES)
    for name in gen_cases.ALL_CASES:
        committed = os.path.join(CASES_DIR, name)
        fresh = os.path.join(str(tmp_path), name)
        assert sorted(os.listdir(committed)) == sorted(os.listdir(fresh)), \
            name
        _, mismatch, errors = filecmp.cmpfiles(
            committed, fresh, sorted(os.listdir(fresh)), shallow=False)
        assert not mismatch and not errors, (name, mismatch, errors)


def test_long_case_files():
    for name, case in gen_cases.LONG_CASES.items():
        folder = os.path.join(CASES_DIR, name)
        stim = read_hex(os.path.join(folder, "stim.hex"))
        expect = read_hex(os.path.join(folder, "expect.hex"))
        taps = read_hex(os.path.join(folder, "taps.hex"))
        assert len(stim) % 12 == 0 and len(expect) == len(stim), name
        assert len(taps) == 288 + 16, name
        with open(os.path.join(folder, "info.txt")) as handle:
            assert handle.read().splitlines()[1] == "lanes=12", name
        if case.get("preload"):
            assert len(read_hex(os.path.join(folder, "preload.hex"))) == 304
        if case.get("write"):
            write = read_hex(os.path.join(folder, "write.hex"))
            halted = read_hex(os.path.join(folder, "halted.hex"))
            assert write[0] % 12 == 0 and len(write) in (2 + 16, 2 + 304)
            assert len(halted) == 304 + 3
            # STATUS is read two blocks after the resume and two blocks
            # ahead of the next MSE test
            assert write[0] + 4 * 12 <= halted[-1], name
