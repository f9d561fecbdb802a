# =====================================================================
# npdfe_model.py
# Bit-exact reference model of the equalizer
# =====================================================================
"""Bit-exact model of the npdfe data path and training control.

The field-sync watchdog counts ``clk`` cycles, which the model does not
have, so it is not modelled. Streams checked against the model must run
with ``WDOG = 0``.

LOCK_LOST belongs to the ``hclk`` domain. The model sets it only when an
MSE test drops lock, so a stream run from both resets with no clear ends
with the value that STATUS shows. An ``rst_n`` while locked also sets it,
and ``hresetn`` clears it, both outside the model.

The flags of block ``q`` are taken after the symbols of every earlier block
and before those of block ``q``. The hardware can take a flag up to two
blocks earlier, so two field-sync flags closer than about 70 samples give
results that depend on timing.
"""

import numpy as np

# ---------------------------------------------------------------------
# Parameters and modes
# ---------------------------------------------------------------------
LANES = 10
MAIN_TAP = 32
PRED_TAPS = 16
TAPS = 24 * LANES
UPDATE_DELAY = 3
COEF_UNITY = 0x400000

MODE_HALT = 0
MODE_TRAIN = 1
MODE_DD = 2
MODE_FREEZE = 3

FIELD_SPAN = 704
MSE_SUM_MAX = (1 << 28) - 1
PASS_COUNT_MAX = 15

TAP_PAGE = (0x400, 0x800)
PREDICTOR_PAGE = 0xC00


# ---------------------------------------------------------------------
# Sizes that follow the lanes
# ---------------------------------------------------------------------
def sizes(lanes=LANES):
    bank_taps = 12 * lanes
    return {"lanes": lanes, "mac_lanes": 2 * lanes, "bank_taps": bank_taps,
            "taps": 2 * bank_taps, "block_words": lanes // 2,
            "bank_words": bank_taps // 2,
            "update_words": UPDATE_DELAY * lanes // 2,
            "waiting_max": 2 * lanes}


def tap_address(index, lanes=LANES):
    """Byte address of FFE tap ``index``, or of predictor tap
    ``b[index - TAPS + 1]`` for the indexes after the FFE taps."""
    bank_taps = 12 * lanes
    if 0 <= index < 2 * bank_taps:
        bank, word = divmod(index, bank_taps)
        return TAP_PAGE[bank] + 4 * word
    if 0 <= index - 2 * bank_taps < PRED_TAPS:
        return PREDICTOR_PAGE + 4 * (index - 2 * bank_taps)
    raise ValueError("no tap %d at %d lanes" % (index, lanes))


# ---------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------
def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def rshr(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ---------------------------------------------------------------------
# Field-sync sequences
# ---------------------------------------------------------------------
def pn511_bits(count=511):
    state = 0b010000000
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = (state ^ (state >> 1) ^ (state >> 3) ^ (state >> 4)
                    ^ (state >> 6) ^ (state >> 7)) & 1
        state = (state >> 1) | (feedback << 8)
    return bits


def pn63_bits(count=63):
    state = 0b100111
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = (state ^ (state >> 1)) & 1
        state = (state >> 1) | (feedback << 5)
    return bits


def reference_levels():
    """Reference level (+-5) at each field-sync offset, None where absent."""
    table = [None] * FIELD_SPAN
    pn511 = pn511_bits()
    pn63 = pn63_bits()
    for index, bit in enumerate(pn511):
        table[4 + index] = 5 if bit else -5
    for index, bit in enumerate(pn63):
        table[515 + index] = 5 if bit else -5
        table[641 + index] = 5 if bit else -5
    return table


REFERENCE = reference_levels()


# ---------------------------------------------------------------------
# Input and output words
# ---------------------------------------------------------------------
def unpack_input(word):
    sample = wrap(word & 0x3FF, 10)
    return sample, (word >> 10) & 1, (word >> 11) & 1


def pack_input(sample, segment_sync, field_sync):
    return (to_unsigned(sample, 10) | (segment_sync << 10)
            | (field_sync << 11))


def pack_output(soft, decision, field_flag):
    return (to_unsigned(soft, 12) | (((decision + 7) >> 1) << 12)
            | (field_flag << 15))


def unpack_output(word):
    soft = wrap(word & 0xFFF, 12)
    decision = 2 * ((word >> 12) & 7) - 7
    return soft, decision, (word >> 15) & 1


def reset_coefficients(lanes=LANES):
    taps = 24 * lanes
    coefficients = [0] * taps
    coefficients[MAIN_TAP] = COEF_UNITY
    return coefficients


# ---------------------------------------------------------------------
# Equalizer model
# ---------------------------------------------------------------------
class NpdfeModel:
    """State of the ``clk`` domain from the end of its reset.

    A preload is applied while the mode is still halt and the mode is then
    written, so the first pass begins a run.

    ``mu_p_changes`` maps a symbol index to the MU_P that serves the
    predictor update after that symbol and every later one, which stands for
    a STEP write that reaches the ``clk`` domain after the take of the symbol
    before it and ahead of its own take.
    """

    def __init__(self, lanes=LANES, mode=MODE_HALT, mu_f=2, mu_p=10,
                 mse_thresh=0x1A00, lock_count=2, coefficients=None,
                 predictor_taps=None, keep_history=False,
                 mu_p_changes=None):
        if lanes < 1 or 24 * lanes <= MAIN_TAP:
            raise ValueError("LANES too small for the main tap")
        self.lanes = lanes
        self.taps = 24 * lanes
        self.mu_f = mu_f & 0x7
        self.mu_p = mu_p & 0xF
        self.mse_thresh = mse_thresh & 0xFFFFF
        self.lock_count = lock_count & 0xF
        self.keep_history = keep_history
        self.mu_p_changes = {int(n): value & 0xF for n, value
                             in dict(mu_p_changes or {}).items()}

        # reset state
        self.mode = MODE_HALT
        self.coef = np.array(reset_coefficients(lanes), dtype=np.int64)
        self.predictor = [0] * PRED_TAPS
        self.history = [0] * (PRED_TAPS + 1)
        self.last_error = 0
        self.last_adapt = False

        # delay line with zeros ahead of sample 0
        self.samples = np.zeros(self.taps + 4096, dtype=np.int64)
        self.sample_count = 0
        self.field_marks = []
        self.pass_count = 0
        self.run_passes = 0
        self.signs = []
        self.coef_history = []
        self.update_applied = []

        # training control
        self.symbol_mode = MODE_HALT
        self.halt_taken = False
        self.pending_field = None
        self.field_start = None
        self.mse_sum = 0
        self.state_dd = False
        self.lock = False
        self.lock_lost = False
        self.passes_in_row = 0
        self.mse = 0
        self.fields = 0
        self.lock_symbol = None
        self.dd_symbol = None
        self.mse_tests = []

        # per-symbol record
        self.trace = {name: [] for name in
                      ("y", "z", "d", "a", "w", "ep", "s", "ref", "flag")}
        self.stats = {name: 0 for name in
                      ("acc_wrap", "y_sat", "coef_sat", "p_sat", "z_sat",
                       "w_sat", "ep_sat", "predictor_sat")}

        if coefficients is not None or predictor_taps is not None:
            self.load_taps(coefficients, predictor_taps)
        if mode != MODE_HALT:
            self.set_mode(mode)

    # -----------------------------------------------------------------
    # Register and tap access
    # -----------------------------------------------------------------
    def load_taps(self, coefficients=None, predictor_taps=None):
        if self.mode != MODE_HALT:
            raise RuntimeError("tap write refused: mode is not halt")
        if coefficients is not None:
            if len(coefficients) != self.taps:
                raise ValueError("expected %d coefficients" % self.taps)
            self.coef = np.array([wrap(c, 24) for c in coefficients],
                                 dtype=np.int64)
        if predictor_taps is not None:
            if len(predictor_taps) != PRED_TAPS:
                raise ValueError("expected %d predictor taps" % PRED_TAPS)
            self.predictor = [wrap(b, 16) for b in predictor_taps]

    def set_mode(self, mode, halt_taken=True):
        """Write the mode. The model stands between passes, so a halt takes
        effect at once unless halt_taken is false, which stands for a halt
        replaced by the next write before the running pass has ended."""
        mode &= 3
        if mode == self.mode:
            return
        self.mode = mode
        self.run_passes = 0
        if mode == MODE_HALT and halt_taken:
            self.halt_taken = True

    def clear_lock_lost(self):
        """Write of STATUS with bit 4 set."""
        self.lock_lost = False

    @property
    def dd_active(self):
        return self.mode == MODE_DD or (self.mode == MODE_TRAIN
                                        and self.state_dd)

    @property
    def coefficients(self):
        return [int(c) for c in self.coef]

    @property
    def predictor_taps(self):
        return list(self.predictor)

    def status(self):
        return {"LOCK": int(self.lock), "DD_ACTIVE": int(self.dd_active),
                "PASS_COUNT": self.passes_in_row,
                "LOCK_LOST": int(self.lock_lost), "MSE": self.mse,
                "FIELDS": self.fields}

    # -----------------------------------------------------------------
    # Streaming
    # -----------------------------------------------------------------
    def push(self, words):
        for word in words:
            sample, _, field_sync = unpack_input(word)
            self._store(sample, field_sync)
        outputs = []
        while (self.mode != MODE_HALT
               and (self.pass_count + 1) * self.lanes <= self.sample_count):
            outputs.extend(self._block())
        return outputs

    def _store(self, sample, field_sync):
        index = self.taps + self.sample_count
        if index >= len(self.samples):
            grown = np.zeros(2 * len(self.samples), dtype=np.int64)
            grown[:len(self.samples)] = self.samples
            self.samples = grown
        self.samples[index] = sample
        if field_sync:
            self.field_marks.append(self.sample_count)
        self.sample_count += 1

    def _window(self, block):
        start = block * self.lanes + 1
        segment = self.samples[start:start + self.taps + self.lanes - 1]
        view = np.lib.stride_tricks.sliding_window_view(segment, self.taps)
        return view[:, ::-1]

    def _block(self):
        block = self.pass_count
        first = block * self.lanes

        # field-sync flags of this block
        while self.field_marks and self.field_marks[0] < first + self.lanes:
            self.pending_field = self.field_marks.pop(0) + MAIN_TAP

        # FFE pass with the coefficients in force at its start
        window = self._window(block)
        exact = window @ (self.coef >> 10) + 512
        acc = ((exact + (1 << 27)) & ((1 << 28) - 1)) - (1 << 27)
        shifted = acc >> 10
        y = np.clip(shifted, -2048, 2047)
        self.stats["acc_wrap"] += int(np.count_nonzero(acc != exact))
        self.stats["y_sat"] += int(np.count_nonzero(y != shifted))

        # delayed sign-error update
        applied = self.run_passes >= UPDATE_DELAY
        if applied:
            source = block - UPDATE_DELAY
            gradient = (np.array(self.signs[source], dtype=np.int64)
                        @ self._window(source))
            target = self.coef - gradient * (1 << self.mu_f)
            self.coef = np.clip(target, -(1 << 23), (1 << 23) - 1)
            self.stats["coef_sat"] += int(
                np.count_nonzero(self.coef != target))
        self.update_applied.append(applied)
        if self.keep_history:
            self.coef_history.append(self.coefficients)
        self.pass_count += 1
        self.run_passes += 1

        # The first symbol of a block in a new mode, or of the first block
        # after a halt, returns the adaptation state to training.
        if self.mode != self.symbol_mode or self.halt_taken:
            self.state_dd = False
        self.symbol_mode = self.mode
        self.halt_taken = False
        if self.dd_active and self.dd_symbol is None:
            self.dd_symbol = first

        # predictor, slicer and training control
        signs = []
        outputs = []
        for j in range(self.lanes):
            word, sign = self._symbol(first + j, int(y[j]))
            outputs.append(word)
            signs.append(sign)
        self.signs.append(signs)
        return outputs

    def _symbol(self, n, y):
        stats = self.stats
        taps = self.predictor
        history = self.history

        # field-sync alignment
        field_flag = 0
        if self.pending_field == n:
            self.field_start = n
            self.pending_field = None
            self.mse_sum = 0
            field_flag = 1
        offset = None
        if self.field_start is not None:
            offset = n - self.field_start
        reference = REFERENCE[offset] if offset is not None else None

        # prediction and slicer
        total = 0
        for i in range(PRED_TAPS):
            total += taps[i] * history[i]
        shifted = rshr(total, 14)
        prediction = sat(shifted, 12)
        stats["p_sat"] += prediction != shifted
        z = sat(y - prediction, 12)
        stats["z_sat"] += z != y - prediction
        decision = min(7, max(-7, 2 * (z >> 7) + 1))
        a = 64 * (reference if reference is not None else decision)
        residual = sat(y - a, 10)
        error = sat(z - a, 10)
        stats["w_sat"] += residual != y - a
        stats["ep_sat"] += error != z - a

        # adaptation enable
        if self.mode == MODE_DD:
            adapt = True
        elif self.mode == MODE_TRAIN:
            adapt = self.state_dd or reference is not None
        else:
            adapt = False
        sign = 0
        if adapt:
            sign = 1 if y - a >= 0 else -1

        # predictor update with the previous symbol's error, at the step in
        # force when this symbol is taken
        if n in self.mu_p_changes:
            self.mu_p = self.mu_p_changes[n]
        if self.last_adapt:
            last_error = self.last_error
            mu_p = self.mu_p
            for i in range(PRED_TAPS):
                delta = rshr(last_error * history[i + 1], mu_p)
                updated = taps[i] + delta
                bounded = sat(updated, 16)
                if bounded != updated:
                    stats["predictor_sat"] += 1
                taps[i] = bounded
        history.insert(0, residual)
        history.pop()
        self.last_error = error
        self.last_adapt = adapt

        # MSE test at the end of the reference span
        if reference is not None:
            self.mse_sum = min(MSE_SUM_MAX, self.mse_sum + error * error)
        if offset == FIELD_SPAN - 1:
            self._mse_test(n)
            self.field_start = None

        trace = self.trace
        trace["y"].append(y)
        trace["z"].append(z)
        trace["d"].append(decision)
        trace["a"].append(a)
        trace["w"].append(residual)
        trace["ep"].append(error)
        trace["s"].append(sign)
        trace["ref"].append(reference)
        trace["flag"].append(field_flag)
        return pack_output(z, decision, field_flag), sign

    def _mse_test(self, n):
        self.mse = self.mse_sum >> 8
        self.fields = (self.fields + 1) & 0xFFFF
        self.mse_tests.append((n, self.mse))
        if self.mse < self.mse_thresh:
            self.passes_in_row = min(PASS_COUNT_MAX, self.passes_in_row + 1)
            if self.passes_in_row >= max(1, self.lock_count):
                if not self.lock and self.lock_symbol is None:
                    self.lock_symbol = n
                self.lock = True
                if self.mode == MODE_TRAIN:
                    self.state_dd = True
                    if self.dd_symbol is None:
                        self.dd_symbol = n + 1
        else:
            self.lock_lost = self.lock_lost or self.lock
            self.passes_in_row = 0
            self.lock = False
            self.state_dd = False
        self.mse_sum = 0


def run_stream(words, **settings):
    """Run one stream from reset and return the model and its outputs."""
    model = NpdfeModel(**settings)
    outputs = model.push(words)
    return model, outputs
