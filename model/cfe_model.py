# ============================================================================
# cfe_model.py : reference model of the cluster fetch engine
# ============================================================================

MASK32 = 0xFFFFFFFF

CLUSTERS = 512
LAYERS = 8
CHANNELS = 8
STRIPE_BYTES = 4096
BURST_BYTES = 64
BURSTS_PER_STRIPE = 64
TILE_ROWS = 256

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

LAYER_STRIDE = 0x20
LAYER_THRESHOLD = 0x000
LAYER_BUDGET = 0x004
LAYER_FIRST = 0x008
LAYER_COUNT = 0x00C
LAYER_BASE = 0x010
TABLE_INDEX = 0x100
TABLE_CTRL = 0x104
TABLE_DATA = 0x120
STATUS = 0x200
DROPPED = 0x204
TILES = 0x208
LAYERS_SENT = 0x20C
SELECTED = 0x210
ERRORS = 0x220

TABLE_PREDICTOR = 0
TABLE_MAP = 1


# ----------------------------------------------------------------------------
# Memory contents and responses
# ----------------------------------------------------------------------------

def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def memory_word(channel, address):
    return mix32((address + channel * 0x9E3779B9) & MASK32)


def beat_data(channel, address):
    data = 0
    for word in range(4):
        data |= memory_word(channel, (address + 4 * word) & MASK32) << (32 * word)
    return data


def beat_response(channel, address, resp_period):
    """AXI RRESP of the beat at this address; EXOKAY is used as a harmless non-error."""
    if resp_period == 0:
        return 0
    hashed = mix32(address ^ 0x5BD1E995 ^ (channel << 24))
    if hashed % resp_period == 0:
        return 2 + ((hashed >> 16) & 1)
    if hashed % resp_period == 1:
        return 1
    return 0


def burst_last_pattern(channel, address, last_period):
    """RLAST per beat of the burst at this address, bit j for beat j."""
    if last_period == 0:
        return 0b1000
    hashed = mix32(address ^ 0x27D4EB2F ^ (channel << 24))
    if hashed % last_period != 0:
        return 0b1000
    pattern = (hashed >> 8) & 0xF
    if pattern == 0b1000:
        pattern = 0b0000
    return pattern


def stripe_word(channel, stripe_address, word):
    address = (stripe_address + 32 * word) & MASK32
    return beat_data(channel, address) | (beat_data(channel, (address + 16) & MASK32) << 128)


def tile_row(stripe_address, row):
    data = 0
    for pair in range(4):
        channel = 2 * pair + (1 if row >= 128 else 0)
        data |= stripe_word(channel, stripe_address, row % 128) << (256 * pair)
    return data


def rotate_left32(value, count):
    return ((value << count) | (value >> (32 - count))) & MASK32


def tile_signature(stripe_address):
    """Fold of every 32-bit word of every row, in row order and low word first."""
    signature = 0
    for row in range(TILE_ROWS):
        data = tile_row(stripe_address, row)
        for word in range(32):
            signature = rotate_left32(signature, 1) ^ ((data >> (32 * word)) & MASK32)
    return signature


# ----------------------------------------------------------------------------
# Value helpers
# ----------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def pack(values, bits):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << bits) - 1)) << (bits * index)
    return word


def unpack(word, bits, count, signed=False):
    values = []
    for index in range(count):
        value = (word >> (bits * index)) & ((1 << bits) - 1)
        values.append(to_signed(value, bits) if signed else value)
    return values


def score(predictor_row, code_values):
    return sum(weight * value for weight, value in zip(predictor_row, code_values))


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class Layer:
    def __init__(self):
        self.threshold = 0
        self.budget = 0
        self.first = 0
        self.count = 0
        self.base = 0


class CfeModel:
    def __init__(self):
        self.predictor = [0] * CLUSTERS
        self.map = [0] * CLUSTERS
        self.reset_core()

    def reset_core(self):
        """Core reset: registers, table control and counters; table rows are kept."""
        self.layers = [Layer() for _ in range(LAYERS)]
        self.table_index = 0
        self.table_select = 0
        self.staging = [0] * 8
        self.dropped = 0
        self.tiles = 0
        self.markers = 0
        self.selected = 0
        self.response_errors = [0] * CHANNELS
        self.last_errors = [0] * CHANNELS

    # registers
    def decode(self, address):
        address &= 0xFFC
        if address < LAYERS * LAYER_STRIDE:
            layer = address // LAYER_STRIDE
            offset = address % LAYER_STRIDE
            if offset <= LAYER_BASE:
                return ("layer", layer, offset)
            return None
        if address in (TABLE_INDEX, TABLE_CTRL, STATUS, DROPPED, TILES, LAYERS_SENT, SELECTED):
            return ("single", address, 0)
        if TABLE_DATA <= address < TABLE_DATA + 32:
            return ("staging", (address - TABLE_DATA) // 4, 0)
        if ERRORS <= address < ERRORS + 4 * CHANNELS:
            return ("errors", (address - ERRORS) // 4, 0)
        return None

    def apb_write(self, address, data):
        """Returns pslverr."""
        data &= MASK32
        target = self.decode(address)
        if target is None:
            return 1
        kind, index, offset = target
        if kind == "layer":
            layer = self.layers[index]
            if offset == LAYER_THRESHOLD:
                layer.threshold = to_signed(data, 32)
            elif offset == LAYER_BUDGET:
                layer.budget = data & 0x3FF
            elif offset == LAYER_FIRST:
                layer.first = data & 0x1FF
            elif offset == LAYER_COUNT:
                layer.count = data & 0x3FF
            elif offset == LAYER_BASE:
                layer.base = data & 0xFFFFF000
        elif kind == "staging":
            self.staging[index] = data
        elif kind == "errors":
            self.response_errors[index] = 0
            self.last_errors[index] = 0
        elif index == TABLE_INDEX:
            self.table_index = data & 0x1FF
            self.table_select = (data >> 16) & 1
        elif index == TABLE_CTRL:
            table = self.map if self.table_select else self.predictor
            if data & 1:
                table[self.table_index] = pack(self.staging, 32)
                self.table_index = (self.table_index + 1) % CLUSTERS
            elif data & 2:
                self.staging = unpack(table[self.table_index], 32, 8)
        return 0

    def apb_read(self, address):
        """Returns (prdata, pslverr)."""
        target = self.decode(address)
        if target is None:
            return 0, 1
        kind, index, offset = target
        if kind == "layer":
            layer = self.layers[index]
            value = {
                LAYER_THRESHOLD: layer.threshold & MASK32,
                LAYER_BUDGET: layer.budget,
                LAYER_FIRST: layer.first,
                LAYER_COUNT: layer.count,
                LAYER_BASE: layer.base,
            }[offset]
            return value, 0
        if kind == "staging":
            return self.staging[index], 0
        if kind == "errors":
            return (self.last_errors[index] << 16) | self.response_errors[index], 0
        value = {
            TABLE_INDEX: self.table_index | (self.table_select << 16),
            TABLE_CTRL: 0,
            STATUS: 0,
            DROPPED: self.dropped,
            TILES: self.tiles,
            LAYERS_SENT: self.markers,
            SELECTED: self.selected,
        }[index]
        return value & MASK32, 0

    def load_row(self, table, index, row):
        """The register writes of one table row load, applied in order."""
        self.apb_write(TABLE_INDEX, index | (table << 16))
        for word in range(8):
            self.apb_write(TABLE_DATA + 4 * word, (row >> (32 * word)) & MASK32)
        self.apb_write(TABLE_CTRL, 1)

    # scoring, selection and delivery
    def accept_code(self, layer_number, code):
        """Events of one accepted code, in port order: tiles, then the layer-end marker."""
        layer = self.layers[layer_number]
        code_values = unpack(code, 8, 32, signed=True)
        events = []
        chosen = 0
        for position in range(layer.count):
            cluster = (layer.first + position) % CLUSTERS
            value = score(unpack(self.predictor[cluster], 8, 32, signed=True), code_values)
            if value >= layer.threshold and chosen < layer.budget:
                chosen += 1
                address = (layer.base + position * STRIPE_BYTES) & MASK32
                events.append({
                    "kind": "tile",
                    "layer": layer_number,
                    "cluster": cluster,
                    "address": address,
                    "positions": self.map[cluster],
                    "score": value,
                })
        events.append({
            "kind": "marker",
            "layer": layer_number,
            "count": chosen,
            "clusters": layer.count,
            "positions": layer_number | (chosen << 16),
        })
        self.selected = (self.selected + chosen) & MASK32
        self.tiles = (self.tiles + chosen) & MASK32
        self.markers = (self.markers + 1) & MASK32
        return events

    def count_fetch_errors(self, stripe_address, resp_period, last_period):
        """Error counts of every channel's fetch of one stripe."""
        for channel in range(CHANNELS):
            for burst in range(BURSTS_PER_STRIPE):
                address = (stripe_address + BURST_BYTES * burst) & MASK32
                if burst_last_pattern(channel, address, last_period) != 0b1000:
                    self.last_errors[channel] = min(self.last_errors[channel] + 1, 0xFFFF)
                for beat in range(4):
                    response = beat_response(channel, (address + 16 * beat) & MASK32, resp_period)
                    if response >= 2:
                        self.response_errors[channel] = min(self.response_errors[channel] + 1, 0xFFFF)

    def error_word(self, channel):
        return (self.last_errors[channel] << 16) | self.response_errors[channel]
