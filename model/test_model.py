# ---------------------------------------------------------------------------
# test_model.py    Known-answer tests of the tile reference model
# ---------------------------------------------------------------------------

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import xcor_model as m  # noqa: E402


# ---------------------------------------------------------------------------
# Helpers
# ---------------------------------------------------------------------------

def edges_for(frames):
    return m.LAG_START + frames * m.FRAME_CYCLES + 64


def silent(frames):
    return np.zeros((m.INPUTS, edges_for(frames)), dtype=np.int64)


def noise(frames, seed=1, shift=0):
    count = edges_for(frames)
    return np.stack([m.noise_words(seed + 17 * i, np.arange(count), shift) for i in range(m.INPUTS)])


def add_burst(adc, source, first_word, words, seed=99):
    edges = np.arange(first_word, first_word + words)
    adc[source, edges] = m.noise_words(seed, edges, 0)


def frame_word(frame, cycle=0):
    return m.frame_edge(frame) + cycle


LOW_THRESHOLDS = m.Config(thresholds=(0x08080808,) * 4)


# ---------------------------------------------------------------------------
# Filter bank
# ---------------------------------------------------------------------------

def test_subband_rejection():
    centres = [(2 * s + 1) / 16 for s in range(m.SUBBANDS)]
    taps = np.arange(32)
    for s in range(m.SUBBANDS):
        h = m.impulse_response(s).astype(float)
        response = [abs(np.sum(h * np.exp(-2j * np.pi * f * taps))) for f in centres]
        for other in range(m.SUBBANDS):
            if other != s:
                assert 20 * np.log10(response[other] / response[s]) <= -40.0


def test_constant_input():
    # Branch sums for x = 1 are 252, 214, 144, 50, -50, -144, -214, -252, so
    # u = 45810, -18, 130, -110 per unit of input.
    for value, expected in [(1, [11, 0, 0, 0]), (7, [78, 0, 0, 0]), (-8, [-89, 0, 0, 0])]:
        word = int(m.pack_samples([value] * 4)[0])
        y = m.filter_bank([word] * 40)
        assert list(y[:, 7]) == expected
        assert (y[:, 7:] == np.array(expected)[:, None]).all()


def test_constant_frame_sums_and_flags():
    word = int(m.pack_samples([7] * 4)[0])
    adc = np.full((m.INPUTS, edges_for(2)), word, dtype=np.int64)
    epoch = m.Epoch(adc)
    assert epoch.s1[0, 0, 0] == 1024 * 78 ** 2
    assert epoch.s2[0, 0, 0] == 1024 * 78 ** 4
    # R = 1 is below 2.0 in subband 0; all-zero subbands are never flagged.
    assert epoch.flags[0, :, :].all()
    assert not epoch.flags[1:, :, :].any()
    assert (epoch.sums[0, :, :, 0] == 9216).all()
    assert (epoch.sums[1:, :, :, 0] == 1024).all()


# ---------------------------------------------------------------------------
# Lag products
# ---------------------------------------------------------------------------

def test_lag_convention_on_levels():
    levels = np.ones((m.INPUTS, edges_for(1)), dtype=np.int64)
    centre = m.LAG_START + 500
    levels[0, centre] = 3
    levels[1, centre] = -3
    sums = m.lag_frame_sums(levels, 1)[:, :, 0]
    assert sums[0, 0] == 1032
    assert (sums[0, 1:] == 1028).all()
    assert sums[4, 8] == 1014
    assert (np.delete(sums[4], 8) == 1022).all()
    assert (sums[1, 1:] == 1016).all() and sums[1, 0] == 1032
    assert (sums[[2, 3, 9]] == 1024).all()


def test_impulse_seen_at_lag_zero():
    adc = silent(1)
    word = frame_word(0, 400)
    impulse = int(m.pack_samples([0, 7, 0, 0])[0])
    adc[0, word] = impulse
    adc[2, word] = impulse
    epoch = m.Epoch(adc, configs=[(None, LOW_THRESHOLDS)])
    for s in range(m.SUBBANDS):
        cross = epoch.sums[s, 5, :, 0]
        assert (np.delete(cross, m.HALF_LAGS) < cross[m.HALF_LAGS]).all()
        assert cross[m.HALF_LAGS] == np.sum(epoch.levels[s, 0, m.FIRST_WORD:m.FIRST_WORD + 1024] ** 2)
        auto = epoch.sums[s, 0, :, 0]
        assert auto[0] == cross[m.HALF_LAGS]
        for q in (1, 3, 8):
            assert (epoch.sums[s, q, :, 0] == 1024).all()
        assert (epoch.sums[s, 4, :, 0] != 1024).any()


def test_delayed_impulse_moves_lag():
    adc = silent(1)
    word = frame_word(0, 400)
    impulse = int(m.pack_samples([0, 7, 0, 0])[0])
    adc[0, word] = impulse
    adc[1, word + 1] = impulse
    epoch = m.Epoch(adc, configs=[(None, LOW_THRESHOLDS)])
    for s in range(m.SUBBANDS):
        cross = epoch.sums[s, 4, :, 0]
        assert (np.delete(cross, m.HALF_LAGS - 1) < cross[m.HALF_LAGS - 1]).all()


# ---------------------------------------------------------------------------
# SK test
# ---------------------------------------------------------------------------

def test_sk_window_edges():
    # R = 1024 S2 / S1^2 with S1 = 1024 is S2 / 1024.
    assert not m.sk_flag(1024, 2048, 0x2000, 0x4000)
    assert m.sk_flag(1024, 2047, 0x2000, 0x4000)
    assert not m.sk_flag(1024, 4096, 0x2000, 0x4000)
    assert m.sk_flag(1024, 4097, 0x2000, 0x4000)
    assert not m.sk_flag(0, 0, 0x2000, 0x4000)
    assert not m.sk_flag(1 << 24, 1 << 38, 0x1000, 0x1000)
    assert m.sk_flag(1 << 24, 1 << 38, 0x1001, 0xFFFF)
    assert m.sk_flag(1 << 24, 1 << 38, 0x0000, 0x0FFF)


def test_sk_flags_noise_burst_and_tone():
    adc = noise(3)
    adc[1, frame_word(1):frame_word(2)] = m.noise_words(5, np.arange(frame_word(1), frame_word(2)), 3)
    add_burst(adc, 1, frame_word(1, 300), 32)
    epoch = m.Epoch(adc)
    assert not epoch.flags[:, :, 0].any()
    assert epoch.flags[:, 1, 1].all()
    assert not epoch.flags[:, [0, 2, 3], 1].any()
    tone = np.round(6 * np.cos(2 * np.pi * 3 / 16 * np.arange(16))).astype(int)
    adc = noise(1)
    adc[2] = np.resize(m.pack_samples(tone), adc.shape[1])
    epoch = m.Epoch(adc)
    assert epoch.flags[1, 2, 0]
    assert 1.0 <= 1024 * epoch.s2[1, 2, 0] / epoch.s1[1, 2, 0] ** 2 < 2.0


# ---------------------------------------------------------------------------
# Commit and integrations
# ---------------------------------------------------------------------------

def flagged_epoch():
    """Input 0 flagged in frame 0, input 1 in frame 1, both in frame 2."""
    adc = noise(5)
    for source, frame in [(0, 0), (1, 1), (0, 2), (1, 2)]:
        span = np.arange(frame_word(frame), frame_word(frame + 1))
        adc[source, span] = m.noise_words(7 + source, span, 3)
        add_burst(adc, source, frame_word(frame, 500), 32, seed=50 + frame)
    epoch = m.Epoch(adc, strobes=[frame_word(4, 10)])
    expected = np.zeros((m.INPUTS, 5), dtype=bool)
    expected[0, [0, 2]] = True
    expected[1, [1, 2]] = True
    for s in range(m.SUBBANDS):
        assert (epoch.flags[s] == expected).all()
    return epoch


def test_flag_drops_exactly_its_products():
    epoch = flagged_epoch()
    integration = epoch.integrations[0]
    assert (integration.first, integration.last) == (0, 4)
    for s in range(m.SUBBANDS):
        for q, (i, j) in enumerate(m.PAIRS):
            frames = [n for n in range(5) if not (epoch.flags[s, i, n] or epoch.flags[s, j, n])]
            assert (integration.lag_sums[s, q] == epoch.sums[s, q][:, frames].sum(axis=1)).all()
        for i in range(m.INPUTS):
            frames = [n for n in range(5) if not epoch.flags[s, i, n]]
            assert integration.power[s, i, 0] == epoch.s1[s, i, frames].sum()
            assert integration.power[s, i, 1] == epoch.s2[s, i, frames].sum()


def test_counters():
    integration = flagged_epoch().integrations[0]
    # Products (0,0) (1,1) (2,2) (3,3) (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
    expected = [3, 3, 5, 5, 2, 3, 3, 3, 3, 5]
    for s in range(m.SUBBANDS):
        assert list(integration.counts[s]) == expected
    image = integration.image
    for s in range(m.SUBBANDS):
        base = s * m.BLOCK_WORDS + 88
        assert image[base] == 3 | 3 << 32
        assert image[base + 1] == 5 | 5 << 32
        assert image[base + 2] == 2 | 3 << 32
        assert image[base + 3] == 3 | 3 << 32
        assert image[base + 4] == 3 | 5 << 32


def test_first_frame_flag_starts_from_zero():
    epoch = flagged_epoch()
    integration = epoch.integrations[0]
    for s in range(m.SUBBANDS):
        assert (integration.lag_sums[s, 0] == epoch.sums[s, 0][:, [1, 3, 4]].sum(axis=1)).all()


def test_max_frames_end():
    config = m.Config(max_frames=3)
    epoch = m.Epoch(noise(9), configs=[(None, config)])
    spans = [(i.first, i.last, i.end_max, i.end_strobe) for i in epoch.integrations]
    assert spans == [(0, 2, True, False), (3, 5, True, False), (6, 8, True, False)]
    header = epoch.integrations[0].image[m.HEADER_WORD:m.HEADER_WORD + 5]
    assert header == [3, 1 << 32, 0x40002000 | 3 << 32, 0x20202020 * (1 | 1 << 32),
                      0x20202020 * (1 | 1 << 32)]


def test_strobe_and_max_frames_in_one_frame():
    config = m.Config(max_frames=2)
    epoch = m.Epoch(noise(3), strobes=[frame_word(1, 1023)], configs=[(None, config)])
    first = epoch.integrations[0]
    assert (first.last, first.end_max, first.end_strobe) == (1, True, True)
    assert first.image[m.HEADER_WORD + 1] == 3 << 32


def test_two_strobes_in_one_frame_end_one_integration():
    strobes = [50, 127, frame_word(0, 0), frame_word(0, 1023), frame_word(2, 5), frame_word(2, 6)]
    epoch = m.Epoch(noise(5), strobes=strobes)
    spans = [(i.first, i.last) for i in epoch.integrations]
    assert spans == [(0, 0), (1, 2)]
    assert epoch.integrations[1].number == 1


def test_discards_and_release():
    strobes = [frame_word(n, 3) for n in (0, 1, 2, 9, 17)]
    releases = [(m.frame_edge(n) + 100, m.frame_edge(n) + 300) for n in (8, 16)]
    epoch = m.Epoch(noise(18), strobes=strobes, releases=releases)
    states = [(i.number, i.dumped) for i in epoch.integrations]
    assert states == [(0, True), (1, False), (2, False), (3, True), (4, True)]
    image = epoch.integrations[3].image
    assert image[m.HEADER_WORD] == 7 | 3 << 32
    assert image[m.HEADER_WORD + 1] == 2 | 1 << 33
    assert epoch.integrations[4].image[m.HEADER_WORD + 1] == 1 << 33
    with pytest.raises(ValueError):
        m.Epoch(noise(10), strobes=strobes, releases=[(m.frame_edge(10) - 150, m.frame_edge(10) - 50)])


def test_fabric_reset_abandons_image_being_written():
    strobes = [frame_word(0, 3), frame_word(2, 3)]
    epoch = m.Epoch(noise(3), strobes=strobes, hresets=[m.frame_edge(1) + 400])
    assert [i.dumped for i in epoch.integrations] == [False, True]
    assert epoch.integrations[0].abandoned
    assert epoch.integrations[1].image[m.HEADER_WORD + 1] == 1 | 1 << 33


def test_configuration_at_integration_boundary():
    new = m.Config(thresholds=(0x10101010,) * 4, sk_window=0x50001000)
    strobes = [frame_word(n, 3) for n in (0, 2, 3)]
    written = m.frame_edge(1) + 10
    epoch = m.Epoch(noise(5), strobes=strobes, configs=[(None, m.Config()), (written, new)])
    assert [i.config for i in epoch.integrations] == [m.Config(), m.Config(), new]
    assert m.image_words(epoch.integrations[2])[m.HEADER_WORD + 2] == 0x50001000 | 131072 << 32
    with pytest.raises(ValueError):
        m.Epoch(noise(5), strobes=strobes, configs=[(None, m.Config()), (m.frame_edge(3) - 500, new)])


def test_threshold_follows_power_frame():
    new = m.Config(thresholds=(0x7F7F7F7F,) * 4)
    adc = noise(3)
    epoch = m.Epoch(adc, strobes=[frame_word(1, 3)], configs=[(None, m.Config()), (200, new)])
    assert epoch.config_of_frame(2) == new
    edge = m.frame_edge(2)
    y = epoch.y[0, 2, edge - 200:edge + 200]
    levels = epoch.levels[2, 0, edge - 200:edge + 200]
    assert (levels[:200] == m.requantize(y[:200], 32)).all()
    assert (levels[200:] == m.requantize(y[200:], 127)).all()
    assert (np.abs(levels[200:]) == 1).all()


def test_image_layout():
    integration = m.Integration(5, 2, 4, m.Config(), False, True)
    integration.lag_sums = np.arange(4 * 10 * 16).reshape(4, 10, 16) - 300
    integration.power = np.arange(32).reshape(4, 4, 2) + (1 << 40)
    integration.counts = np.arange(40).reshape(4, 10)
    image = m.image_words(integration)
    assert len(image) == 384
    assert image[93 * 2 + 8 * 3 + 5] == (2 * 160 + 3 * 16 + 10 - 300) | (2 * 160 + 3 * 16 + 11 - 300) << 32
    assert image[0] == ((-300) & m.MASK32) | ((-299) & m.MASK32) << 32
    assert image[93 * 3 + 80 + 2 * 1] == (1 << 40) + 3 * 8 + 2
    assert image[93 * 3 + 81 + 2 * 1] == (1 << 40) + 3 * 8 + 3
    assert image[93 * 1 + 88 + 2] == 14 | 15 << 32
    assert image[372] == 3 | 5 << 32
    assert image[373] == 1 << 33
    assert image[377:] == [0] * 7


# ---------------------------------------------------------------------------
# Flag window ECO
# ---------------------------------------------------------------------------

def flag_inputs(frames, marks):
    """Noise with input 'source' flagged in every subband of each (source, frame)."""
    adc = noise(frames)
    for source, frame in marks:
        span = np.arange(frame_word(frame), frame_word(frame + 1))
        adc[source, span] = m.noise_words(7 + source, span, 3)
        add_burst(adc, source, frame_word(frame, 500), 32, seed=50 + frame)
    return adc


def eco_epoch(frames, marks, **options):
    epoch = m.Epoch(flag_inputs(frames, marks), eco_flag_window=True, **options)
    expected = np.zeros((m.INPUTS, frames), dtype=bool)
    for source, frame in marks:
        expected[source, frame] = True
    for s in range(m.SUBBANDS):
        assert (epoch.flags[s] == expected).all()
    return epoch


def uses(source):
    return [q for q, pair in enumerate(m.PAIRS) if source in pair]


def check_commits(epoch, integration, kept):
    """kept maps an input to the frames of the integration in which it is committed."""
    frames = range(integration.first, integration.last + 1)
    kept = {i: kept.get(i, list(frames)) for i in range(m.INPUTS)}
    for s in range(m.SUBBANDS):
        for q, (i, j) in enumerate(m.PAIRS):
            both = [n for n in kept[i] if n in kept[j]]
            assert integration.counts[s, q] == len(both)
            assert (integration.lag_sums[s, q] == epoch.sums[s, q][:, both].sum(axis=1)).all()
        for i in range(m.INPUTS):
            assert integration.power[s, i, 0] == epoch.s1[s, i, kept[i]].sum()
            assert integration.power[s, i, 1] == epoch.s2[s, i, kept[i]].sum()


def test_flag_window_rule():
    cases = [
        ("0010000", "0011100"),
        ("0101000", "0111110"),
        ("010010000", "011111100"),
        ("010001000", "011101110"),
        ("011000", "011110"),
        ("1000", "1110"),
        ("0001", "0001"),
        ("0", "0"),
    ]
    for flags, dropped in cases:
        flags = np.array([c == "1" for c in flags])
        assert "".join("1" if d else "0" for d in m.flag_window(flags)) == dropped
    assert m.flag_window(np.zeros((4, 4, 0), dtype=bool)).shape == (4, 4, 0)


def test_eco_single_flag():
    epoch = eco_epoch(7, [(1, 2)], strobes=[frame_word(6, 10)])
    integration = epoch.integrations[0]
    assert (integration.first, integration.last) == (0, 6)
    check_commits(epoch, integration, {1: [0, 1, 5, 6]})
    assert list(integration.counts[0]) == [7, 4, 7, 7, 4, 7, 7, 4, 4, 7]
    released = m.Epoch(epoch.adc, strobes=[frame_word(6, 10)]).integrations[0]
    check_commits(epoch, released, {1: [0, 1, 3, 4, 5, 6]})


def test_eco_flags_two_and_three_frames_apart():
    epoch = eco_epoch(8, [(3, 1), (3, 3)], strobes=[frame_word(7, 10)])
    check_commits(epoch, epoch.integrations[0], {3: [0, 6, 7]})
    epoch = eco_epoch(9, [(2, 1), (2, 4)], strobes=[frame_word(8, 10)])
    check_commits(epoch, epoch.integrations[0], {2: [0, 7, 8]})
    epoch = eco_epoch(9, [(1, 1), (1, 5)], strobes=[frame_word(8, 10)])
    check_commits(epoch, epoch.integrations[0], {1: [0, 4, 8]})


def test_eco_flag_in_last_frame_carries_over():
    strobes = [frame_word(2, 10), frame_word(5, 10)]
    epoch = eco_epoch(6, [(0, 2)], strobes=strobes)
    first, second = epoch.integrations
    assert [(i.first, i.last) for i in (first, second)] == [(0, 2), (3, 5)]
    check_commits(epoch, first, {0: [0, 1]})
    check_commits(epoch, second, {0: [5]})
    image = m.image_words(second)
    assert image[m.HEADER_WORD] == 3 | 1 << 32
    for s in range(m.SUBBANDS):
        base = s * m.BLOCK_WORDS
        assert image[base + 88] == 1 | 3 << 32
        assert image[base + 80] == epoch.s1[s, 0, 5]


def test_eco_flag_with_max_frames():
    epoch = eco_epoch(7, [(2, 1)], configs=[(None, m.Config(max_frames=2))])
    spans = [(i.first, i.last, i.end_max, i.end_strobe) for i in epoch.integrations]
    assert spans == [(0, 1, True, False), (2, 3, True, False), (4, 5, True, False)]
    check_commits(epoch, epoch.integrations[0], {2: [0]})
    check_commits(epoch, epoch.integrations[1], {2: []})
    check_commits(epoch, epoch.integrations[2], {2: [4, 5]})
    middle = epoch.integrations[1]
    image = m.image_words(middle)
    for s in range(m.SUBBANDS):
        assert (middle.lag_sums[s, uses(2)] == 0).all()
        assert (middle.power[s, 2] == 0).all()
        assert image[s * m.BLOCK_WORDS + 89] == 0 | 2 << 32
    assert image[m.HEADER_WORD] == 2 | 1 << 32
    assert image[m.HEADER_WORD + 1] == 1 << 32

    # one-frame integrations
    epoch = eco_epoch(6, [(2, 1)], configs=[(None, m.Config(max_frames=1))])
    counts = [int(i.counts[0, 2]) for i in epoch.integrations]
    assert counts == [1, 0, 0, 0, 1, 1]


def test_eco_core_reset_inside_window():
    # The epoch ends with rst_n in frame 4, inside the window of the flag in
    # frame 3. The epoch after the reset opens with no window.
    before = eco_epoch(4, [(1, 3)], strobes=[frame_word(2, 10)])
    assert before.frames == 4 and len(before.integrations) == 1
    assert before.dropped[:, 1, 3].all()
    after = eco_epoch(5, [], strobes=[frame_word(1, 10), frame_word(4, 10)])
    assert not after.dropped.any()
    check_commits(after, after.integrations[0], {})
    check_commits(after, after.integrations[1], {})

    # flag in frame 0 after reset
    after = eco_epoch(5, [(0, 0)], strobes=[frame_word(1, 10), frame_word(4, 10)])
    check_commits(after, after.integrations[0], {0: []})
    check_commits(after, after.integrations[1], {0: [3, 4]})


def test_eco_counters():
    epoch = eco_epoch(6, [(0, 0), (1, 2)], strobes=[frame_word(5, 10)])
    integration = epoch.integrations[0]
    check_commits(epoch, integration, {0: [3, 4, 5], 1: [0, 1, 5]})
    # Products (0,0) (1,1) (2,2) (3,3) (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
    expected = [3, 3, 6, 6, 1, 3, 3, 3, 3, 6]
    for s in range(m.SUBBANDS):
        assert list(integration.counts[s]) == expected
        base = s * m.BLOCK_WORDS + 88
        assert integration.image[base:base + 5] == [3 | 3 << 32, 6 | 6 << 32, 1 | 3 << 32,
                                                    3 | 3 << 32, 3 | 6 << 32]
    assert integration.image[m.HEADER_WORD] == 6


def test_eco_option_off_is_released():
    marks = [(0, 0), (1, 1), (0, 2), (1, 2)]
    adc = flag_inputs(5, marks)
    strobes = [frame_word(4, 10)]
    released = flagged_epoch().integrations[0]
    off = m.Epoch(adc, strobes=strobes, eco_flag_window=False)
    assert (off.dropped == off.flags).all()
    assert off.integrations[0].image == released.image
    assert list(off.integrations[0].counts[0]) == [3, 3, 5, 5, 2, 3, 3, 3, 3, 5]
    on = eco_epoch(5, marks, strobes=strobes).integrations[0]
    assert list(on.counts[0]) == [0, 1, 5, 5, 0, 0, 0, 1, 1, 5]
    assert on.image[m.HEADER_WORD:] == released.image[m.HEADER_WORD:]
    assert on.image != released.image
