"""Bit-exact reference model of the Fused-MBConv layer and of its register block."""

from dataclasses import dataclass, field

import numpy as np

TAPS = 9
STRIP_PIXELS = 8

# Weight-load word addresses
TAP_BANK_WORDS = 0x100
PROJECT_WEIGHT_BASE = 0x900
EXPAND_PARAM_BASE = 0xA00
PROJECT_PARAM_BASE = 0xA80
IGNORED_BASE = 0xAA0


def sat8(value):
    return max(-128, min(127, int(value)))


def requantize(acc, bias, mult, shift):
    scaled = (int(acc) + int(bias)) * int(mult)
    if shift == 0:
        rounded = scaled
    else:
        rounded = (scaled + (1 << (shift - 1))) >> shift
    return sat8(rounded)


def activate(q, code, act_max, act_mul):
    if code == 1:
        return min(max(q, 0), act_max)
    if code == 2:
        t = min(max(q + (act_max >> 1), 0), act_max)
        return sat8((q * t * act_mul + 2048) >> 12)
    return q


def schedule(cin, cexp, cout, columns):
    """Pixel time T and groups G of a layer for a given number of expand columns."""
    groups = -(-cexp // columns)
    pixel_time = max(cin // 2, cout // 2, columns, -(-cout // groups))
    return pixel_time, groups


def shape_is_legal(width, height, cin, cexp, cout, residual):
    return (1 <= width <= 128 and 1 <= height <= 65535
            and cin in (8, 16, 24, 32) and 1 <= cexp <= 128
            and cout in (8, 16, 24, 32) and residual in (0, 1)
            and (not residual or cout == cin))


@dataclass
class ExpandParams:
    bias: int
    mult: int
    shift: int
    act: int
    act_max: int
    act_mul: int

    def word(self):
        return ((self.bias & 0xFFFFFF)
                | (self.mult << 24)
                | (self.shift << 40)
                | (self.act << 46)
                | (self.act_max << 48)
                | (self.act_mul << 56))


@dataclass
class ProjectParams:
    bias: int
    mult: int
    shift: int

    def word(self):
        return (self.bias & 0xFFFFFF) | (self.mult << 24) | (self.shift << 40)


@dataclass
class Layer:
    """One layer: shape, weights, parameters and input image.

    tap_weights[t, e, ci] is we(t, e, ci), project_weights[e, o] is wp(e, o)
    and features[y, x, ci] is in(y, x, ci).
    """
    width: int
    height: int
    cin: int
    cexp: int
    cout: int
    residual: int
    tap_weights: np.ndarray
    project_weights: np.ndarray
    expand_params: list
    project_params: list
    features: np.ndarray
    name: str = ""
    notes: list = field(default_factory=list)

    def check(self):
        assert shape_is_legal(self.width, self.height, self.cin, self.cexp,
                              self.cout, self.residual)
        assert self.tap_weights.shape == (TAPS, self.cexp, self.cin)
        assert self.project_weights.shape == (self.cexp, self.cout)
        assert self.features.shape == (self.height, self.width, self.cin)
        assert len(self.expand_params) == self.cexp
        assert len(self.project_params) == self.cout
        for array in (self.tap_weights, self.project_weights, self.features):
            assert array.min() >= -128 and array.max() <= 127
        for param in self.expand_params + self.project_params:
            assert -(1 << 23) <= param.bias < (1 << 23)
            assert 0 <= param.mult < (1 << 16)
            assert 0 <= param.shift < 64
        for param in self.expand_params:
            assert 0 <= param.act < 4
            assert 0 <= param.act_max < 256 and 0 <= param.act_mul < 256


def expand_sums(layer):
    """acc(y, x, e) of the 3x3 expand convolution with zero padding."""
    padded = np.zeros((layer.height + 2, layer.width + 2, layer.cin), dtype=np.int64)
    padded[1:-1, 1:-1, :] = layer.features
    acc = np.zeros((layer.height, layer.width, layer.cexp), dtype=np.int64)
    for ky in range(3):
        for kx in range(3):
            window = padded[ky:ky + layer.height, kx:kx + layer.width, :]
            weights = layer.tap_weights[3 * ky + kx].astype(np.int64)
            acc += window @ weights.T
    return acc


def expanded_values(layer, acc=None):
    """a(y, x, e): requantized and activated expand results."""
    if acc is None:
        acc = expand_sums(layer)
    values = np.zeros_like(acc)
    for e, param in enumerate(layer.expand_params):
        for index in np.ndindex(layer.height, layer.width):
            q = requantize(acc[index][e], param.bias, param.mult, param.shift)
            values[index][e] = activate(q, param.act, param.act_max, param.act_mul)
    return values


def project_sums(layer, expanded):
    return expanded @ layer.project_weights.astype(np.int64)


def outputs(layer):
    """out(y, x, o) of the whole layer, as int64."""
    expanded = expanded_values(layer)
    sums = project_sums(layer, expanded)
    result = np.zeros_like(sums)
    for o, param in enumerate(layer.project_params):
        for index in np.ndindex(layer.height, layer.width):
            v = requantize(sums[index][o], param.bias, param.mult, param.shift)
            if layer.residual:
                v = sat8(v + int(layer.features[index][o]))
            result[index][o] = v
    return result


def pack_bytes(values):
    word = 0
    for position, value in enumerate(values):
        word |= (int(value) & 0xFF) << (8 * position)
    return word


def beats(image):
    """64-bit stream beats of an (H, W, C) image in row, pixel, octet order."""
    height, width, channels = image.shape
    return [pack_bytes(image[y, x, 8 * q:8 * q + 8])
            for y in range(height)
            for x in range(width)
            for q in range(channels // 8)]


def weight_words(layer, filler):
    """(address, 128-bit data) pairs that load a layer.

    Only words that hold a used byte are listed. filler(bits) gives the
    content of the unused bytes and of the unused upper bits of parameter
    words, so a test can check that they never reach a result.
    """
    words = []

    def matrix_word(row, first):
        data = filler(128)
        for b in range(16):
            if first + b < len(row):
                data &= ~(0xFF << (8 * b))
                data |= (int(row[first + b]) & 0xFF) << (8 * b)
        return data

    for t in range(TAPS):
        for e in range(layer.cexp):
            for h in range(-(-layer.cin // 16)):
                address = t * TAP_BANK_WORDS + 2 * e + h
                words.append((address, matrix_word(layer.tap_weights[t, e], 16 * h)))
    for e in range(layer.cexp):
        for h in range(-(-layer.cout // 16)):
            address = PROJECT_WEIGHT_BASE + 2 * e + h
            words.append((address, matrix_word(layer.project_weights[e], 16 * h)))
    for e, param in enumerate(layer.expand_params):
        data = (filler(64) << 64) | param.word()
        words.append((EXPAND_PARAM_BASE + e, data))
    for o, param in enumerate(layer.project_params):
        data = (filler(82) << 46) | param.word()
        words.append((PROJECT_PARAM_BASE + o, data))
    return words


def memory_image(words):
    """The memories after a weight load, as {address: data} in write order."""
    image = {}
    for address, data in words:
        if address < IGNORED_BASE:
            image[address] = data
    return image


def layer_from_image(image, width, height, cin, cexp, cout, residual, features):
    """Reads a layer back from a memory image, as the engine would."""
    taps = np.zeros((TAPS, cexp, cin), dtype=np.int64)
    project = np.zeros((cexp, cout), dtype=np.int64)

    def byte(address, b):
        value = (image[address] >> (8 * b)) & 0xFF
        return value - 256 if value >= 128 else value

    for t in range(TAPS):
        for e in range(cexp):
            for ci in range(cin):
                taps[t, e, ci] = byte(t * TAP_BANK_WORDS + 2 * e + ci // 16, ci % 16)
    for e in range(cexp):
        for o in range(cout):
            project[e, o] = byte(PROJECT_WEIGHT_BASE + 2 * e + o // 16, o % 16)

    def signed24(value):
        value &= 0xFFFFFF
        return value - (1 << 24) if value & (1 << 23) else value

    expand_params = []
    for e in range(cexp):
        word = image[EXPAND_PARAM_BASE + e]
        expand_params.append(ExpandParams(
            bias=signed24(word), mult=(word >> 24) & 0xFFFF, shift=(word >> 40) & 0x3F,
            act=(word >> 46) & 0x3, act_max=(word >> 48) & 0xFF, act_mul=(word >> 56) & 0xFF))
    project_params = []
    for o in range(cout):
        word = image[PROJECT_PARAM_BASE + o]
        project_params.append(ProjectParams(
            bias=signed24(word), mult=(word >> 24) & 0xFFFF, shift=(word >> 40) & 0x3F))
    return Layer(width, height, cin, cexp, cout, residual, taps, project,
                 expand_params, project_params, features)


# Register block
RELEASES = ("base", "1.1")
VERSIONS = {"base": 1, "1.1": 2}

CAPABILITY = 0x00
CONTROL = 0x04
STATUS = 0x08
WIDTH = 0x0C
HEIGHT = 0x10
CHANNELS = 0x14
MODE = 0x18

START = 0x1
IRQ_ENABLE = 0x2
BUSY = 0x1
DONE = 0x2
CONFIG_ERROR = 0x4
OUTPUT_STALLED = 0x8


class Registers:
    """CONTROL, STATUS, the shape registers and irq_done, one clk edge at a time.

    edge() takes what the block sees at one rising edge of clk: the access
    performed there, the end of a layer (the edge after its last beat is
    taken) and a stall (act_out_valid high and act_out_ready low). What a
    read performed at the next edge returns is read(). The release selects
    the 1.1 behaviour or the base, which keeps that of 1.0.
    """

    def __init__(self, release="1.1", columns=4):
        if release not in RELEASES:
            raise ValueError(f"unknown release {release}")
        self.release = release
        self.columns = columns
        self.reset()

    def reset(self):
        self.busy = False
        self.done = False
        self.config_error = False
        self.irq_enable = False
        self.irq_done = False
        self.stall_seen = False
        self.output_stalled = False
        self.width = self.height = self.cin = self.cexp = self.cout = self.residual = 0

    def shape_legal(self):
        return shape_is_legal(self.width, self.height, self.cin, self.cexp, self.cout, self.residual)

    def status(self):
        value = self.busy * BUSY | self.done * DONE | self.config_error * CONFIG_ERROR
        if self.release == "1.1":
            value |= self.output_stalled * OUTPUT_STALLED
        return value

    def read(self, address):
        values = {
            CAPABILITY: self.columns | STRIP_PIXELS << 8 | VERSIONS[self.release] << 16,
            CONTROL: self.irq_enable * IRQ_ENABLE,
            STATUS: self.status(),
            WIDTH: self.width,
            HEIGHT: self.height,
            CHANNELS: self.cin | self.cexp << 8 | self.cout << 16,
            MODE: self.residual,
        }
        return values.get(address, 0)

    def edge(self, write=None, layer_done=False, stall=False):
        address, data = write if write is not None else (None, 0)

        def cleared(bit):
            return address == STATUS and data & bit != 0

        start_request = address == CONTROL and data & START != 0 and not self.busy
        layer_start = start_request and self.shape_legal()
        if self.release == "1.1":
            irq_done = self.irq_enable and (self.done or self.config_error)
        else:
            irq_done = self.irq_enable and self.done

        # A stall is registered first, so OUTPUT_STALLED sets one edge after
        # it and wins over a clear made at that edge.
        if self.release == "1.1":
            if self.stall_seen:
                self.output_stalled = True
            elif cleared(OUTPUT_STALLED):
                self.output_stalled = False
            self.stall_seen = stall

        if layer_done:
            self.done = True
        elif cleared(DONE):
            self.done = False
        if layer_start:
            self.busy = True
        elif layer_done:
            self.busy = False
        if start_request and not layer_start:
            self.config_error = True
        elif cleared(CONFIG_ERROR):
            self.config_error = False
        if address == CONTROL:
            self.irq_enable = data & IRQ_ENABLE != 0
        self.irq_done = irq_done

        if address == WIDTH:
            self.width = data & 0xFF
        elif address == HEIGHT:
            self.height = data & 0xFFFF
        elif address == CHANNELS:
            self.cin, self.cexp, self.cout = data & 0xFF, data >> 8 & 0xFF, data >> 16 & 0xFF
        elif address == MODE:
            self.residual = data & 1


# Writes swept across the end of a layer whose last beat is held
SWEEP_CLEAR = 0
SWEEP_START = 1
SWEEP_BEAT = 12


def held_beat_sweep(release, scenario, offset):
    """One step of a sweep, as the testbench makes it, on the model.

    A layer runs with DONE left set and the interrupt enabled. Its last beat
    is held (a stall at every edge from its first offer) until it is taken at
    edge SWEEP_BEAT, and DONE sets at the edge after. A write is performed at
    SWEEP_BEAT + offset: for SWEEP_CLEAR, STATUS with DONE, CONFIG_ERROR and
    OUTPUT_STALLED set, CONFIG_ERROR being set too; for SWEEP_START, CONTROL
    with START alone, over a refused shape. Gives the edges, counted from the
    beat, after which irq_done falls and rises (None where it does not), and
    STATUS at the end.
    """
    registers = Registers(release)
    registers.width, registers.height, registers.cin, registers.cexp, registers.cout = 1, 1, 16, 1, 8
    registers.busy = registers.done = registers.irq_enable = registers.irq_done = True
    if scenario == SWEEP_CLEAR:
        registers.config_error = True
        write = (STATUS, DONE | CONFIG_ERROR | OUTPUT_STALLED)
    else:
        registers.width = 0
        write = (CONTROL, START)

    fall = rise = None
    first_offer = 4
    for edge in range(2 * SWEEP_BEAT):
        before = registers.irq_done
        registers.edge(write if edge == SWEEP_BEAT + offset else None,
                       layer_done=edge == SWEEP_BEAT + 1,
                       stall=first_offer <= edge < SWEEP_BEAT)
        if before and not registers.irq_done and fall is None:
            fall = edge - SWEEP_BEAT
        if registers.irq_done and not before and rise is None:
            rise = edge - SWEEP_BEAT
    return fall, rise, registers.status()
