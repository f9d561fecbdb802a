# =====================================================================
# channel.py
# 8-VSB symbol source and multipath test channel
# =====================================================================

import math

import numpy as np

import npdfe_model as model

SEGMENT = 832
DATA_LEVELS = np.array([-7, -5, -3, -1, 1, 3, 5, 7])
SEGMENT_SYNC = (5, -5, -5, 5)
SYMBOL_POWER = 21.0


class Transmission:
    """Transmitted symbols and the input words that carry them."""

    def __init__(self, symbols, samples, segment_flags, field_flags):
        self.symbols = symbols
        self.samples = samples
        self.segment_flags = segment_flags
        self.field_flags = field_flags

    @property
    def words(self):
        return [model.pack_input(int(x), int(s), int(f)) for x, s, f
                in zip(self.samples, self.segment_flags, self.field_flags)]

    def __len__(self):
        return len(self.samples)


def join(first, second):
    """One transmission after the other, as a sudden change of channel."""
    return Transmission(np.concatenate([first.symbols, second.symbols]),
                        np.concatenate([first.samples, second.samples]),
                        np.concatenate([first.segment_flags,
                                        second.segment_flags]),
                        np.concatenate([first.field_flags,
                                        second.field_flags]))


class Channel:
    """Multipath channel with colored noise, quantized to 10-bit samples.

    ``echoes`` holds (delay, gain) pairs beside the unit main path at
    delay 0, a negative delay being a pre-echo. The noise is white Gaussian
    noise through a one-pole filter, scaled so that the symbol power over
    the noise power is ``snr_db``.
    """

    def __init__(self, seed=1, segments_per_field=2, scale=16.0,
                 echoes=((-5, 0.1), (20, 0.3)), snr_db=None,
                 noise_pole=0.8, pilot=0.0, first_segment=0,
                 invert_middle_pn63=True):
        self.seed = seed
        self.segments_per_field = segments_per_field
        self.scale = scale
        self.echoes = tuple(echoes)
        self.snr_db = snr_db
        self.noise_pole = noise_pole
        self.pilot = pilot
        self.first_segment = first_segment
        self.invert_middle_pn63 = invert_middle_pn63

    def describe(self):
        echoes = " ".join("%+d:%g" % echo for echo in self.echoes) or "none"
        snr = "none" if self.snr_db is None else "%g dB" % self.snr_db
        return ("echoes %s, snr %s, noise pole %g, scale %g, pilot %g, "
                "segments per field %d" % (echoes, snr, self.noise_pole,
                                           self.scale, self.pilot,
                                           self.segments_per_field))

    # -----------------------------------------------------------------
    # Symbol source
    # -----------------------------------------------------------------
    def _field_sync_segment(self, rng, field):
        pn63 = [5 if bit else -5 for bit in model.pn63_bits()]
        middle = pn63
        if self.invert_middle_pn63 and field % 2:
            middle = [-level for level in pn63]
        symbols = list(SEGMENT_SYNC)
        symbols += [5 if bit else -5 for bit in model.pn511_bits()]
        symbols += pn63 + middle + pn63
        symbols += list(rng.choice([-5, 5], size=24 + 92))
        symbols += list(rng.choice(DATA_LEVELS, size=12))
        return symbols

    def _data_segment(self, rng):
        return list(SEGMENT_SYNC) + list(rng.choice(DATA_LEVELS, size=828))

    def symbols(self, rng, count):
        symbols = []
        segment_flags = []
        field_flags = []
        segment = self.first_segment
        while len(symbols) < count:
            field, position = divmod(segment, self.segments_per_field)
            if position == 0:
                symbols += self._field_sync_segment(rng, field)
            else:
                symbols += self._data_segment(rng)
            flags = [0] * SEGMENT
            flags[0] = 1
            segment_flags += flags
            field_flags += [position == 0] + [0] * (SEGMENT - 1)
            segment += 1
        return (np.array(symbols[:count], dtype=np.int64),
                np.array(segment_flags[:count], dtype=np.int64),
                np.array(field_flags[:count], dtype=np.int64))

    # -----------------------------------------------------------------
    # Channel output
    # -----------------------------------------------------------------
    def transmit(self, count):
        rng = np.random.Generator(np.random.PCG64(self.seed))
        lead = max([0] + [-delay for delay, _ in self.echoes])
        symbols, segment_flags, field_flags = self.symbols(rng, count + lead)

        # multipath
        levels = symbols.astype(np.float64) + self.pilot
        received = levels.copy()
        for delay, gain in self.echoes:
            shifted = np.zeros_like(levels)
            if delay >= 0:
                shifted[delay:] = levels[:len(levels) - delay]
            else:
                shifted[:delay] = levels[-delay:]
            received += gain * shifted
        received = received[:count] * self.scale

        # colored noise
        if self.snr_db is not None:
            white = rng.standard_normal(count)
            colored = np.empty(count)
            state = 0.0
            for index in range(count):
                state = self.noise_pole * state + white[index]
                colored[index] = state
            power = SYMBOL_POWER * self.scale ** 2 / 10 ** (self.snr_db / 10)
            gain = math.sqrt(power * (1 - self.noise_pole ** 2))
            received += gain * colored

        samples = np.clip(np.floor(received + 0.5), -512, 511)
        return Transmission(symbols[:count], samples.astype(np.int64),
                            segment_flags[:count], field_flags[:count])


def symbol_errors(decisions, symbols, start=0, stop=None):
    """Count decisions of symbols start..stop-1 that differ from the
    transmitted symbols, which lead them by MAIN_TAP."""
    decisions = np.asarray(decisions)
    stop = len(decisions) if stop is None else min(stop, len(decisions))
    start = max(start, model.MAIN_TAP)
    if stop <= start:
        return 0, 0
    sent = np.asarray(symbols)[start - model.MAIN_TAP:stop - model.MAIN_TAP]
    errors = int(np.count_nonzero(decisions[start:stop] != sent))
    return errors, stop - start
