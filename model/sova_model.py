import numpy as np

STATES = 64
METRIC_MODULUS = 1024
INITIAL_OFFSET = 896
TAPS_A = (0, 2, 3, 5, 6)
TAPS_B = (0, 1, 2, 3, 6)
DEFAULT_WINDOW = 12


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >= 1 << (width - 1):
        value -= 1 << width
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def encode(bits, state=0):
    # state is the encoder's start state, bit i = u(-1 - i) as in the trellis
    history = [(state >> i) & 1 for i in range(6)] + [0]
    coded = []
    for bit in bits:
        history = [bit] + history[:6]
        coded_a = 0
        coded_b = 0
        for tap in TAPS_A:
            coded_a ^= history[tap]
        for tap in TAPS_B:
            coded_b ^= history[tap]
        coded.append((coded_a, coded_b))
    return coded


def mask_llr(value, erased, punctured):
    if erased or punctured:
        return 0
    if value == -16:
        return -15
    return value


def punctured_b(rate, index_in_pass):
    return rate == 1 and index_in_pass % 2 == 1


def scale_extrinsic(value, ext_scale):
    # f = 8 - EXT_SCALE eighths, rounded half away from zero, then saturated at 15
    magnitude = min(15, (abs(value) * (8 - ext_scale) + 4) // 8)
    return -magnitude if value < 0 else magnitude


# branch labels of the p0 branch into every state
_state = np.arange(STATES)
_predecessor_0 = _state >> 1
_predecessor_1 = _predecessor_0 + 32
_input_bit = _state & 1


def _bit(value, index):
    return (value >> index) & 1


_coded_a_0 = _input_bit ^ _bit(_predecessor_0, 1) ^ _bit(_predecessor_0, 2) ^ _bit(_predecessor_0, 4)
_coded_b_0 = _input_bit ^ _bit(_predecessor_0, 0) ^ _bit(_predecessor_0, 1) ^ _bit(_predecessor_0, 2)


def branch_metrics(llr_a, llr_b):
    sign_a = np.where(_coded_a_0 == 1, -llr_a, llr_a)
    sign_b = np.where(_coded_b_0 == 1, -llr_b, llr_b)
    return sign_a + sign_b


def initial_metrics():
    metrics = np.full(STATES, INITIAL_OFFSET, dtype=np.int64)
    metrics[0] = 0
    return metrics


def best_state(metrics):
    difference = (metrics - metrics[0]) % METRIC_MODULUS
    difference = np.where(difference >= METRIC_MODULUS // 2, difference - METRIC_MODULUS, difference)
    return int(np.argmax(difference))


class Trellis:
    # stored columns persist across passes as in the array, so positions older than a pass hold old data

    def __init__(self, window=DEFAULT_WINDOW):
        self.window = window
        self.stored = window - 6
        self.metrics = initial_metrics()
        self.bits = np.zeros((STATES, self.stored), dtype=np.int64)
        self.rels = np.zeros((STATES, self.stored), dtype=np.int64)

    def step(self, llr_a, llr_b, first, scale):
        if first:
            self.metrics = initial_metrics()
        metric = branch_metrics(llr_a, llr_b)
        candidate_0 = (self.metrics[_predecessor_0] + metric) % METRIC_MODULUS
        candidate_1 = (self.metrics[_predecessor_1] - metric) % METRIC_MODULUS
        difference = (candidate_0 - candidate_1) % METRIC_MODULUS
        difference = np.where(difference >= METRIC_MODULUS // 2, difference - METRIC_MODULUS, difference)
        decision = (difference < 0).astype(np.int64)
        delta = np.minimum(7, (np.abs(difference) * scale) >> 4)
        self.metrics = np.where(decision == 1, candidate_1, candidate_0)

        chosen = np.where(decision == 1, _predecessor_1, _predecessor_0)
        bits = np.empty_like(self.bits)
        rels = np.empty_like(self.rels)
        bits[:, 0] = decision
        rels[:, 0] = delta
        for column in range(1, self.stored):
            bits[:, column] = self.bits[chosen, column - 1]
            inherited = self.rels[chosen, column - 1]
            disagree = self.bits[_predecessor_0, column - 1] != self.bits[_predecessor_1, column - 1]
            rels[:, column] = np.where(disagree, np.minimum(inherited, delta), inherited)
        self.bits = bits
        self.rels = rels

        best = best_state(self.metrics)
        return {
            "decision": decision,
            "delta": delta,
            "difference": difference,
            "best": best,
            "best_bits": [int(x) for x in self.bits[best]],
            "best_rels": [int(x) for x in self.rels[best]],
            "zero_bits": [int(x) for x in self.bits[0]],
            "zero_rels": [int(x) for x in self.rels[0]],
        }


def run_pass(trellis, steps, rate, scale):
    # steps: list of (llr_a, llr_b, erase_a, erase_b) with port values -16..15
    rows = []
    for index, (llr_a, llr_b, erase_a, erase_b) in enumerate(steps):
        masked_a = mask_llr(llr_a, erase_a, False)
        masked_b = mask_llr(llr_b, erase_b, punctured_b(rate, index))
        result = trellis.step(masked_a, masked_b, index == 0, scale)
        result["masked_a"] = masked_a
        result["masked_b"] = masked_b
        rows.append(result)
    return rows


def nominal_edges(length):
    return list(range(length))


def select_outputs(rows, edges, window, terminated):
    # rows: run_pass result of one pass, edges: acceptance edge of each of its steps
    last = len(rows) - 1
    limit = window + 3
    selected = []
    for k in range(len(rows)):
        newest = k
        for j in range(k, min(k + window - 1, last) + 1):
            if edges[j] <= edges[k] + limit:
                newest = j
        depth = newest - k
        terminal = terminated and newest == last
        if terminal:
            state = 0
            bits = rows[newest]["zero_bits"]
            rels = rows[newest]["zero_rels"]
        else:
            state = rows[newest]["best"]
            bits = rows[newest]["best_bits"]
            rels = rows[newest]["best_rels"]
        if depth >= 6:
            bit = bits[depth - 6]
            rel = rels[depth - 6]
        else:
            bit = (state >> depth) & 1
            rel = 7 if terminal else 0
        selected.append({"newest": newest, "depth": depth, "terminal": terminal, "bit": bit, "rel": rel})
    return selected


def output_stage(selected, rows, rate, last_flags, ext_scale=0):
    history_bits = [0] * 6
    history_rels = [7] * 6
    outputs = []
    for k, choice in enumerate(selected):
        tap_bits = [choice["bit"]] + history_bits
        tap_rels = [choice["rel"]] + history_rels
        values = []
        differences = []
        for taps, masked in ((TAPS_A, rows[k]["masked_a"]), (TAPS_B, rows[k]["masked_b"])):
            coded = 0
            reliability = 7
            for tap in taps:
                coded ^= tap_bits[tap]
                reliability = min(reliability, tap_rels[tap])
            posterior = (-2 if coded else 2) * reliability
            differences.append(posterior - masked)
            values.append(scale_extrinsic(posterior - masked, ext_scale))
        if punctured_b(rate, k):
            values[1] = 0
        mac = -choice["rel"] if choice["bit"] else choice["rel"]
        outputs.append({
            "ext_a": values[0],
            "ext_b": values[1],
            "mac_llr": mac,
            "v_a": differences[0],
            "v_b": differences[1],
            "first": 1 if k == 0 else 0,
            "last": last_flags[k],
        })
        history_bits = [choice["bit"]] + history_bits[:5]
        history_rels = [choice["rel"]] + history_rels[:5]
    return outputs


def decode_pass(trellis, steps, rate, scale, terminated, edges=None, ext_scale=0):
    rows = run_pass(trellis, steps, rate, scale)
    if edges is None:
        edges = nominal_edges(len(steps))
    selected = select_outputs(rows, edges, trellis.window, terminated)
    last_flags = [0] * len(steps)
    if terminated:
        last_flags[-1] = 1
    outputs = output_stage(selected, rows, rate, last_flags, ext_scale)
    return rows, selected, outputs


# register map, as APB sees it
OFFSET_CTRL = 0x000
OFFSET_SCALE = 0x004
OFFSET_TIMEOUT = 0x008
OFFSET_STATUS = 0x00C
OFFSET_INFO = 0x010
TIMEOUT_MINIMUM = 64


class Registers:
    def __init__(self, window=DEFAULT_WINDOW, depth=32):
        self.rate = 0
        self.scale = 4
        self.ext_scale = 0
        self.timeout = 0
        self.info = (depth << 8) | window
        self.transfers = 0

    def error(self, offset, write, prot):
        if offset not in (OFFSET_CTRL, OFFSET_SCALE, OFFSET_TIMEOUT, OFFSET_STATUS, OFFSET_INFO):
            return True
        if write and offset in (OFFSET_STATUS, OFFSET_INFO):
            return True
        # only a privileged access writes the settings
        return write and not prot & 1

    def write(self, offset, data, strobes, prot):
        if self.error(offset, True, prot):
            return True
        if offset == OFFSET_CTRL and strobes & 1:
            self.rate = data & 1
        if offset == OFFSET_SCALE and strobes & 1:
            self.scale = data & 0xF
            self.ext_scale = (data >> 4) & 3
        if offset == OFFSET_TIMEOUT:
            low = data & 0xFF if strobes & 1 else self.timeout & 0xFF
            high = data & 0xFF00 if strobes & 2 else self.timeout & 0xFF00
            value = high | low
            self.timeout = TIMEOUT_MINIMUM if 0 < value < TIMEOUT_MINIMUM else value
        # every accepted write to a setting sends all of them to the clk side
        self.transfers += 1
        return False

    def read(self, offset, prot, status=0):
        if self.error(offset, False, prot):
            return 0, True
        values = {
            OFFSET_CTRL: self.rate,
            OFFSET_SCALE: (self.ext_scale << 4) | self.scale,
            OFFSET_TIMEOUT: self.timeout,
            OFFSET_STATUS: status,
            OFFSET_INFO: self.info,
        }
        return values[offset], False
