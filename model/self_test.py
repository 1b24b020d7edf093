#!/usr/bin/env python3
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from busselton_mer_model import (DQPSK, MODES, POSITION_OF_SEGMENT, QAM16, QAM64, QPSK,
                                 Params, Receiver, Transmitter, address_map, check_parity,
                                 decode_information, delay_class, prbs, randomization_table,
                                 special_carriers, table_image, tmcc_frame)


def test_address_map_is_a_permutation():
    cases = [
        Params([(QPSK, 0, 4), (QAM64, 0, 9)]),
        Params([(QPSK, 0, 1), (DQPSK, 0, 2), (QAM16, 0, 10)], partial=True),
        Params([(DQPSK, 0, 13)]),
        Params([(QAM16, 1, 1)], partial=True),
    ]
    for mode in MODES:
        nd = MODES[mode]["nd"]
        table = randomization_table(mode)
        for params in cases:
            mapping = address_map(mode, params, table)
            for group in params.groups():
                seen = np.zeros(len(group) * nd, dtype=int)
                for number in group:
                    entry = mapping[number]
                    seen[entry["source_rank"] * nd + entry["carrier"]] += 1
                assert np.all(seen == 1), (mode, params.word(), group)


def test_tmcc_parity():
    current = Params([(QPSK, 0, 4), (QAM64, 1, 9)])
    following = Params([(DQPSK, 0, 1), (QAM64, 0, 12)])
    for index in range(2):
        frame = tmcc_frame(index, current, following, countdown=3)
        assert check_parity(frame)
        info = decode_information(frame)
        assert info["current"] == current and info["following"] == following
        assert info["countdown"] == 3
        for position in (20, 70, 121, 122, 203):
            corrupted = list(frame)
            corrupted[position] ^= 1
            assert not check_parity(corrupted)


def test_list_capacity():
    entries = special_carriers(3, list(range(13)))
    image, length = table_image(3, entries, randomization_table(3))
    assert length == 13 * 48 + 2
    assert image[384 + length - 1] >> 13 == 7


def test_prbs_start():
    bits = prbs(16)
    assert bits[0] == 1 and list(bits[:11]) == [1] * 11


def test_clean_signal_comes_back():
    mode = 1
    nd = MODES[mode]["nd"]
    params = Params([(QPSK, 0, 4), (QAM64, 0, 9)])
    table = randomization_table(mode)
    entries = special_carriers(mode, [])
    snr = {QPSK: 90.0, QAM16: 90.0, QAM64: 90.0, DQPSK: 90.0}
    transmitter = Transmitter(mode, params, table, entries, 8, np.exp(0.3j), snr, 9)
    receiver = Receiver(mode)
    image = table_image(mode, entries, table)[0]
    for segment in (2, 9):
        for s in range(8):
            control = dict(segment=segment, params=params, table=image,
                           entries=dict(entries), list_ready=s > 0)
            record = receiver.run_symbol(s, transmitter.symbol(s, 0, 0), control)
        expected = 64 * transmitter.source[segment][7]
        cells = record["dm"]["cells"]
        assert np.max(np.abs(cells - np.round(expected.real) - 1j * np.round(expected.imag))) <= 1.5
        assert record["mer"]["cells"][0] == 4 * nd and record["mer"]["cells"][1] == 9 * nd


def test_time_deinterleaver_delay():
    mode = 1
    nd = MODES[mode]["nd"]
    params = Params([(QAM16, 1, 1)], partial=True)
    table = randomization_table(mode)
    entries = special_carriers(mode, [])
    snr = {QPSK: 90.0, QAM16: 90.0, QAM64: 90.0, DQPSK: 90.0}
    transmitter = Transmitter(mode, params, table, entries, 68, np.exp(0.5j), snr, 10)
    receiver = Receiver(mode)
    image = table_image(mode, entries, table)[0]
    received = np.zeros(MODES[mode]["nc"], dtype=bool)
    position = POSITION_OF_SEGMENT[0] * MODES[mode]["ns"]
    received[position:position + 109] = True
    received[-1] = True
    first = None
    for s in range(392):
        control = dict(segment=0, params=params, table=image, entries=dict(entries),
                       list_ready=s > 0)
        record = receiver.run_symbol(s, transmitter.symbol(s, 0, 0), control, received)
        assert record["phase"] == s % 4, s
        if record["dm"] is not None and first is None:
            first = s
    assert first == 1 + 95 * 4
    expected = 64 * transmitter.source[0][(s - 95 * 4) % 68]
    assert np.max(np.abs(record["dm"]["cells"] - expected)) <= 1.5
    assert len({delay_class(j) for j in range(96)}) == 96


def test_first_symbol_after_enable():
    mode = 1
    params = Params([(QPSK, 0, 13)])
    table = randomization_table(mode)
    entries = special_carriers(mode, [])
    snr = {QPSK: 90.0, QAM16: 90.0, QAM64: 90.0, DQPSK: 90.0}
    image = table_image(mode, entries, table)[0]
    for dropped in (0, 3):
        transmitter = Transmitter(mode, params, table, entries, 8, np.exp(0.5j), snr, 12)
        receiver = Receiver(mode)
        for s in range(8 + dropped):
            bins = transmitter.symbol(s, 0, 0)
            if 4 <= s < 4 + dropped:
                continue
            control = dict(segment=0, params=params, table=image, entries=dict(entries),
                           list_ready=s == 1, fresh=s == 4 + dropped)
            record = receiver.run_symbol(s, bins, control)
            if s == 4 + dropped:
                assert record["restart"] and record["sp_phase"] == 0, (dropped, record["sp_phase"])
            elif s > 0:
                assert record["restart"] == (s < 2) and record["sp_phase"] == s % 4


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print("pass", test.__name__)
    print("model self-test passed")


if __name__ == "__main__":
    main()
