import math
from collections import deque


# FORMATS

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def wrap(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) & ((1 << bits) - 1)) - half


def round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


def signed_bin(k):
    return k if k < 128 else k - 256


PHASE_ANGLES = [round_away(2 ** 16 * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(14)]


def rotator_angles(width):
    return [round_away(2 ** (width + 2) * math.atan(2.0 ** -i) / (2 * math.pi)) for i in range(width)]


# BEATS

def unpack_beat(data):
    fields = []
    for n in range(64):
        value = (data >> (10 * n)) & 0x3FF
        fields.append(value - 1024 if value & 0x200 else value)
    return fields


def pack_beat(fields):
    data = 0
    for n in range(63, -1, -1):
        data = (data << 10) | (fields[n] & 0x3FF)
    return data


def lane_of(data, lane):
    word = (data >> (40 * lane)) & ((1 << 40) - 1)
    fields = []
    for n in range(4):
        value = (word >> (10 * n)) & 0x3FF
        fields.append(value - 1024 if value & 0x200 else value)
    return tuple(fields)


# PILOT WINDOW

def window_tone(coefs, bins):
    """Tones (txr, txi, tyr, tyi) from 8 window bins (xi, xq, yi, yq) and coefficients c_0..c_7."""
    acc = [0, 0, 0, 0]
    for coef, field in zip(coefs, bins):
        for j in range(4):
            acc[j] += coef * field[j]
    return tuple(sat((value + 4) >> 3, 16) for value in acc)


def window_bins(start, block_data):
    """The 8 window bins of a block given as 16 beat words."""
    bins = []
    for i in range(8):
        k = (start + i) & 0xFF
        bins.append(lane_of(block_data[k >> 4], k & 15))
    return bins


# DEMIXER AND CMA UPDATE

IDENTITY_TAPS = (8192, 0, 0, 0, 0, 0, 8192, 0)


def demix(taps, tone):
    """Taps are (hxx, hxy, hyx, hyy), real part then imaginary part of each."""
    txr, txi, tyr, tyi = tone
    out = []
    for row in (0, 4):
        ar, ai, br, bi = taps[row:row + 4]
        real = ar * txr - ai * txi + br * tyr - bi * tyi
        imag = ar * txi + ai * txr + br * tyi + bi * tyr
        out.append(sat((real + 4096) >> 13, 16))
        out.append(sat((imag + 4096) >> 13, 16))
    return tuple(out)


def cma_update(taps, tone, demixed, mu_shift):
    """Returns (new taps, saturation flag, px, py)."""
    txr, txi, tyr, tyi = tone
    half = 1 << (10 + mu_shift)
    shift = 11 + mu_shift
    new = list(taps)
    clipped = False
    powers = []
    for row in (0, 1):
        ur, ui = demixed[2 * row], demixed[2 * row + 1]
        power = ur * ur + ui * ui
        error = sat(((1 << 24) - power + 2048) >> 12, 16)
        gr = sat((error * ur + 2048) >> 12, 16)
        gi = sat((error * ui + 2048) >> 12, 16)
        for column, (br, bi) in enumerate(((txr, txi), (tyr, tyi))):
            dr = gr * br + gi * bi
            di = gi * br - gr * bi
            for part, d in ((0, dr), (1, di)):
                index = 4 * row + 2 * column + part
                value = taps[index] + ((d + half) >> shift)
                clipped_value = sat(value, 16)
                clipped |= clipped_value != value
                new[index] = clipped_value
        powers.append(power)
    return tuple(new), clipped, powers[0], powers[1]


# PHASE CORDIC

def cordic_phase(real, imag):
    u = 4 * real
    v = 4 * imag
    z = 0
    if u < 0:
        u, v, z = -u, -v, 1 << 15
    for i, angle in enumerate(PHASE_ANGLES):
        if v >= 0:
            u, v, z = u + (v >> i), v - (u >> i), z + angle
        else:
            u, v, z = u - (v >> i), v + (u >> i), z - angle
    return wrap(z, 16)


# PHASE LANES AND LOOP FILTER

RESET_LANES = (0, 0, 0, 0, 0, 0)


def lane_update(lanes, phase_x, phase_y, power_x, power_y, kp_shift, ki_shift):
    """Lanes are (Ux, Ex, Ix, Uy, Ey, Iy). Returns the lanes after unwrap, comparison and filter."""
    ux, ex, ix, uy, ey, iy = lanes

    # unwrap
    ux = wrap(ux + wrap(phase_x - ux, 16), 24)
    uy = wrap(uy + wrap(phase_y - uy, 16), 24)

    # lane comparison
    difference = ux - uy
    if difference > 1 << 15 or difference < -(1 << 15):
        turns = (difference + (1 << 15)) >> 16
        if power_x < power_y:
            ux = wrap(ux - (turns << 16), 24)
            ex = wrap(ex - (turns << 16), 24)
        else:
            uy = wrap(uy + (turns << 16), 24)
            ey = wrap(ey + (turns << 16), 24)

    # loop filter
    error = wrap(ux - ex, 24)
    ix = wrap(ix + (error >> ki_shift), 24)
    ex = wrap(ex + (error >> kp_shift) + ix, 24)
    error = wrap(uy - ey, 24)
    iy = wrap(iy + (error >> ki_shift), 24)
    ey = wrap(ey + (error >> kp_shift) + iy, 24)
    return (ux, ex, ix, uy, ey, iy)


def combined_estimate(lanes):
    return (lanes[1] + lanes[4]) >> 1


def estimate_output(combined):
    return sat(combined >> 4, 16)


def slope_of(combined, factor):
    return sat((combined * factor + 256) >> 9, 18)


# RAMP AND ROTATOR

def ramp_angle(slope, k, width):
    """Rotator angle a for signed bin index k, the bin is rotated by a = -r."""
    ramp = ((slope * k + (1 << (21 - width))) >> (22 - width)) & ((1 << width) - 1)
    return ((1 << width) - ramp) & ((1 << width) - 1)


def rotator_steps(angle, width, table):
    """Quarter-turn step q and the CORDIC directions for angle a."""
    quarter = (angle + (1 << (width - 3))) >> (width - 2)
    z = 4 * (angle - (quarter << (width - 2)))
    directions = []
    for i in range(width):
        if z >= 0:
            directions.append(True)
            z -= table[i]
        else:
            directions.append(False)
            z += table[i]
    return quarter & 3, tuple(directions)


def rotate_pair(real, imag, quarter, directions):
    if quarter == 1:
        real, imag = -imag, real
    elif quarter == 2:
        real, imag = -real, -imag
    elif quarter == 3:
        real, imag = imag, -real
    x = real << 3
    y = imag << 3
    i = 0
    for positive in directions:
        if positive:
            x, y = x - (y >> i), y + (x >> i)
        else:
            x, y = x + (y >> i), y - (x >> i)
        i += 1
    return sat((622 * x + 4096) >> 13, 10), sat((622 * y + 4096) >> 13, 10)


def rotate(real, imag, angle, width):
    """Rotates one component pair by angle * 2^-width turn."""
    quarter, directions = rotator_steps(angle, width, rotator_angles(width))
    return rotate_pair(real, imag, quarter, directions)


class Rotator:
    """Rotates whole beats, with the ramp of each slope kept."""

    def __init__(self, width):
        self.width = width
        self.table = rotator_angles(width)
        self.ramps = {}

    def ramp(self, slope):
        steps = self.ramps.get(slope)
        if steps is None:
            if len(self.ramps) > 256:
                self.ramps.clear()
            steps = [rotator_steps(ramp_angle(slope, signed_bin(k), self.width), self.width, self.table)
                     for k in range(256)]
            self.ramps[slope] = steps
        return steps

    def beat(self, data, index, slope):
        steps = self.ramp(slope)
        fields = unpack_beat(data)
        base = 16 * index
        for lane in range(16):
            quarter, directions = steps[base + lane]
            n = 4 * lane
            fields[n], fields[n + 1] = rotate_pair(fields[n], fields[n + 1], quarter, directions)
            fields[n + 2], fields[n + 3] = rotate_pair(fields[n + 2], fields[n + 3], quarter, directions)
        return pack_beat(fields)


# ESTIMATOR SETTINGS

class Settings:
    __slots__ = ("coefs", "mu_shift", "kp_shift", "ki_shift", "slope_factor")

    def __init__(self, coefs=(0,) * 8, mu_shift=8, kp_shift=1, ki_shift=4, slope_factor=0):
        self.coefs = tuple(coefs)
        self.mu_shift = mu_shift
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.slope_factor = slope_factor

    def copy(self):
        return Settings(self.coefs, self.mu_shift, self.kp_shift, self.ki_shift, self.slope_factor)


# BLOCK ESTIMATE

class BlockEstimator:
    """Taps and phase lanes, updated once per complete block."""

    def __init__(self):
        self.taps = IDENTITY_TAPS
        self.lanes = RESET_LANES

    def demix_step(self, tone, settings):
        """Demixer, tap update and raw phases from the taps as they stand now."""
        demixed = demix(self.taps, tone)
        taps, clipped, power_x, power_y = cma_update(self.taps, tone, demixed, settings.mu_shift)
        return {
            "demixed": demixed,
            "taps": taps,
            "saturated": clipped,
            "power_x": power_x,
            "power_y": power_y,
            "phase_x": cordic_phase(demixed[0], demixed[1]),
            "phase_y": cordic_phase(demixed[2], demixed[3]),
        }

    def lane_step(self, front, settings, freeze=False):
        """Unwrap, comparison and loop filter from the lanes as they stand now."""
        lanes = lane_update(self.lanes, front["phase_x"], front["phase_y"], front["power_x"], front["power_y"],
                            settings.kp_shift, settings.ki_shift)
        combined = combined_estimate(self.lanes if freeze else lanes)
        return {
            "lanes": lanes,
            "combined": combined,
            "estimate": estimate_output(combined),
            "slope": slope_of(combined, settings.slope_factor),
        }

    def process(self, tone, settings, freeze=False, commit=True):
        """One block from start to end with nothing in between."""
        result = self.demix_step(tone, settings)
        result.update(self.lane_step(result, settings, freeze))
        if commit and not freeze:
            self.taps = result["taps"]
            self.lanes = result["lanes"]
        return result


# REGISTER MAP

ID_VALUE = 0x0A01
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_WINDOW_START = 0x02
ADDR_COEF = 0x10
ADDR_MU_SHIFT = 0x18
ADDR_KP_SHIFT = 0x19
ADDR_KI_SHIFT = 0x1A
ADDR_SLOPE_FACTOR = 0x1B
ADDR_STATUS = 0x20
ADDR_STEP_COUNT = 0x21
ADDR_CUT_COUNT = 0x22
ADDR_BLOCK_COUNT = 0x23
ADDR_ESTIMATE = 0x24
ADDR_SLOPE = 0x25
ADDR_TAP = 0x28
ADDR_HIST_ADDR = 0x30
ADDR_HIST_DATA = 0x31
ADDR_HIST_PTR = 0x35


class _Beat:
    __slots__ = ("sob", "data", "commit", "window", "index", "slope")

    def __init__(self, sob, data):
        self.sob = sob
        self.data = data
        self.commit = False
        self.window = 0
        self.index = 0
        self.slope = 0


class _Block:
    __slots__ = ("start", "window", "settings", "own", "previous", "data")

    def __init__(self, start, window, settings, own, previous, data):
        self.start = start
        self.window = window
        self.settings = settings
        self.own = own
        self.previous = previous
        self.data = [data]


class _Record:
    __slots__ = ("block", "tone", "freeze", "front", "back")

    def __init__(self, block, tone, freeze):
        self.block = block
        self.tone = tone
        self.freeze = freeze
        self.front = None
        self.back = None


# Edges of a complete block from the cycle of its beat 0 at the input pins. The demixer step reads the taps and the
# unwrap step the lanes, so a back-to-back block sees the commits of the block before it.
BLOCK_EVENTS = (
    (22, "demix"),
    (26, "history"),
    (33, "unwrap"),
    (35, "tap_commit"),
    (36, "lane_commit"),
    (38, "estimate"),
    (39, "slope"),
)
BLOCK_STEPS = ("demix", "unwrap")


class _Response:
    __slots__ = ("taken", "address", "value", "known")

    def __init__(self, taken, address):
        self.taken = taken
        self.address = address
        self.value = 0
        self.known = True


# TOP LEVEL

class PjcTop:

    def __init__(self, phase_width=12, step="a"):
        assert 10 <= phase_width <= 14
        assert step in ("a", "b")
        self.phase_width = phase_width
        self.step = step
        self.latency = 47 + (phase_width + 1) // 2
        self.rotator = Rotator(phase_width)
        self.known = False
        self.cycle_count = 0

        # reset synchronizer history
        self._rst_previous = 1
        self._rst_before = 1
        self._sync_previous = 1
        self._last_low = -(1 << 30)
        self._top_was_reset = False

        # history memory keeps its words through reset
        self.hist_memory = [None] * 64

        self._beats = {}
        self._strobes = set()
        self._top_writes = {}
        self._estimator_writes = {}
        self._captures = {}
        self._sticky_clears = set()
        self._queue = deque()
        self._last_pop = -1
        self._reset_top()
        self._reset_estimator()
        self._reset_slices()

    # RESETS

    def _reset_top(self):
        self.dropping = True
        self.commit_pending = False
        self.window_shadow = 0
        self.window_active = 0
        self._queue.clear()
        self._sticky_clears.clear()
        self.out_valid = 0
        self.out_sob = 0
        self.out_data = 0
        self.tr_estimate = 0
        self.tr_estimate_valid = 0
        self.slope_channel = 0

    def _reset_estimator(self):
        self.shadow = Settings()
        self.active = Settings()
        self.core = BlockEstimator()
        self.status = 0
        self.sticky = 0
        self.step_count = 0
        self.cut_count = 0
        self.block_count = 0
        self.estimate = 0
        self.estimate_valid = 0
        self.slope = 0
        self.hist_ptr = 0
        self.hist_addr = 0
        self.hist_hold = 0
        self._block = None
        self._last_own = False
        self._pending_flag = False
        self._events = {}

    def _reset_slices(self):
        self.read_index = 0
        self.read_slope = 0

    # REGISTER READS

    def _read_top(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return int(self.commit_pending)
        if address == ADDR_WINDOW_START:
            return self.window_shadow
        return 0

    def _read_estimator(self, address):
        shadow = self.shadow
        if ADDR_COEF <= address < ADDR_COEF + 8:
            return shadow.coefs[address - ADDR_COEF] & 0xFF
        if address == ADDR_MU_SHIFT:
            return shadow.mu_shift
        if address == ADDR_KP_SHIFT:
            return shadow.kp_shift
        if address == ADDR_KI_SHIFT:
            return shadow.ki_shift
        if address == ADDR_SLOPE_FACTOR:
            return shadow.slope_factor & 0xFFFF
        if address == ADDR_STATUS:
            return self.status | (self.sticky << 3)
        if address == ADDR_STEP_COUNT:
            return self.step_count
        if address == ADDR_CUT_COUNT:
            return self.cut_count
        if address == ADDR_BLOCK_COUNT:
            return self.block_count
        if address == ADDR_ESTIMATE:
            return self.estimate & 0xFFFF
        if address == ADDR_SLOPE:
            return (self.slope >> 2) & 0xFFFF
        if ADDR_TAP <= address < ADDR_TAP + 8:
            return self.core.taps[address - ADDR_TAP] & 0xFFFF
        if address == ADDR_HIST_ADDR:
            return self.hist_addr
        if address == ADDR_HIST_PTR:
            return self.hist_ptr
        return 0

    # REGISTER WRITES

    def _write_top(self, address, value):
        if address == ADDR_CONTROL:
            return bool(value & 1)
        if address == ADDR_WINDOW_START:
            self.window_shadow = value & 0xFF
        return False

    def _write_estimator(self, address, value):
        shadow = self.shadow
        if ADDR_COEF <= address < ADDR_COEF + 8:
            coefs = list(shadow.coefs)
            coefs[address - ADDR_COEF] = wrap(value, 8)
            shadow.coefs = tuple(coefs)
        elif address == ADDR_MU_SHIFT:
            shadow.mu_shift = value & 15
        elif address == ADDR_KP_SHIFT:
            shadow.kp_shift = value & 15
        elif address == ADDR_KI_SHIFT:
            shadow.ki_shift = value & 15
        elif address == ADDR_SLOPE_FACTOR:
            shadow.slope_factor = wrap(value, 16)
        elif address == ADDR_HIST_ADDR:
            self.hist_addr = value & 63

    # ESTIMATOR BLOCK TRACKING

    def _estimator_slot(self, edge, beat, strobe):
        if strobe:
            self.step_count = (self.step_count + 1) & 0xFFFF
        block = self._block

        if beat is not None and beat.sob:
            if block is not None:
                self._cut(block)
            own = self._pending_flag or strobe
            self._pending_flag = False
            self._block = _Block(edge - 4, beat.window, self.active, own, self._last_own, beat.data)
            return

        if beat is not None and block is not None:
            block.own = block.own or strobe
            block.data.append(beat.data)
            if len(block.data) == 16:
                self._last_own = block.own
                self._block = None
                self._complete(block)
            return

        if beat is None and block is not None:
            self._cut(block)
        self._pending_flag = self._pending_flag or strobe

    def _cut(self, block):
        self.cut_count = (self.cut_count + 1) & 0xFFFF
        self._last_own = block.own
        self._block = None

    def _complete(self, block):
        tone = window_tone(block.settings.coefs, window_bins(block.window, block.data))
        freeze = self.step == "b" and (block.own or block.previous)
        record = _Record(block, tone, freeze)
        for offset, kind in BLOCK_EVENTS:
            self._events.setdefault(block.start + offset, []).append((kind, record))

    def _estimator_events(self, edge):
        events = self._events.pop(edge, None)
        if events is None:
            return

        # Steps read what earlier edges left, so an update at this edge is applied after every step.
        events.sort(key=lambda event: event[0] not in BLOCK_STEPS)
        core = self.core
        for kind, record in events:
            block = record.block
            if kind == "demix":
                record.front = core.demix_step(record.tone, block.settings)
            elif kind == "unwrap":
                record.back = core.lane_step(record.front, block.settings, record.freeze)
            elif kind == "history":
                xr, xi, yr, yi = record.front["demixed"]
                word = (xr & 0xFFFF) | ((xi & 0xFFFF) << 16) | ((yr & 0xFFFF) << 32) | ((yi & 0xFFFF) << 48)
                self.hist_memory[self.hist_ptr] = word if self.known else None
                self.hist_ptr = (self.hist_ptr + 1) & 63
            elif kind == "tap_commit":
                saturated = record.front["saturated"]
                if not record.freeze:
                    core.taps = record.front["taps"]
                    if self.step == "b" and saturated:
                        self.sticky = 1
                self.status = int(saturated) | (int(block.own) << 1) | (int(block.previous) << 2)
                self.block_count = (self.block_count + 1) & 0xFFFF
            elif kind == "lane_commit":
                if not record.freeze:
                    core.lanes = record.back["lanes"]
            elif kind == "estimate":
                self.estimate = record.back["estimate"]
                self.estimate_valid = 1
            elif kind == "slope":
                self.slope = record.back["slope"]

    # CYCLE

    def cycle(self, inp):
        c = self.cycle_count
        rst_n = inp.get("rst_n", 0) & 1
        sync = rst_n and self._rst_previous and self._rst_before

        # outputs of this cycle
        queue = self._queue
        head = queue[0] if queue else None
        cfg_out_valid = int(bool(sync and head is not None and head.taken + 6 <= c and self._last_pop < c))
        cfg_in_ready = int(bool(sync and len(queue) < 4))
        if cfg_out_valid:
            cfg_out_data = (2 << 28) | (head.address << 16) | (head.value & 0xFFFF)
            cfg_out_known = int(head.known)
        else:
            cfg_out_data = 0
            cfg_out_known = 1
        outputs = {
            "out_valid": self.out_valid,
            "out_sob": self.out_sob,
            "out_data": self.out_data,
            "cfg_in_ready": cfg_in_ready,
            "cfg_out_valid": cfg_out_valid,
            "cfg_out_data": cfg_out_data,
            "cfg_out_data_known": cfg_out_known,
            "tr_estimate": self.tr_estimate & 0xFFFF,
            "tr_estimate_valid": self.tr_estimate_valid,
        }

        self._edge(c, inp, sync, cfg_in_ready, cfg_out_valid)
        return outputs

    def _edge(self, c, inp, sync, cfg_in_ready, cfg_out_valid):
        low_before = self._last_low
        if not sync:
            self._last_low = c
        low_now = self._last_low
        beats = self._beats

        # values ahead of this edge
        estimate_before = self.estimate
        estimate_valid_before = self.estimate_valid
        slope_before = self.slope
        slope_channel_before = self.slope_channel
        self.estimate_valid = 0

        # top input register
        if sync and inp.get("in_valid", 0) and (inp.get("in_sob", 0) or not self.dropping):
            sob = bool(inp.get("in_sob", 0))
            beats[c] = _Beat(sob, inp.get("in_data", 0))
            if sob:
                self.dropping = False
        if sync and inp.get("tr_step", 0):
            self._strobes.add(c)

        # top second stage, window start takeover
        commit_write = False
        write = self._top_writes.pop(c, None)
        beat = beats.get(c - 1)
        apply = beat is not None and beat.sob and self.commit_pending
        if apply:
            self.window_active = self.window_shadow
            beat.commit = True
        if beat is not None:
            beat.window = self.window_active
        if write is not None:
            commit_write = self._write_top(*write)

        # A commit write that lands at the takeover edge is kept pending for the next block because the set wins.
        self.commit_pending = commit_write or (self.commit_pending and not apply)

        # estimator block tracking
        # A beat or strobe reaches this edge only if the synchronizer output stayed high since its pin cycle.
        slot = c - 4
        visible = low_before < slot
        strobe = slot in self._strobes
        self._strobes.discard(slot)
        self._estimator_slot(c, beats.get(slot) if visible else None, visible and strobe)

        # estimator settings takeover on beat 0
        beat = beats.get(c - 3)
        if beat is not None and beat.sob and beat.commit and low_before < c - 3:
            self.active = self.shadow.copy()

        # estimator updates
        if c in self._sticky_clears:
            self._sticky_clears.discard(c)
            self.sticky = 0
        # Updates due at an edge at which the estimator is reset are lost with it. Only the history word would
        # otherwise outlive the reset, because the memory keeps its words.
        if self._events and self._sync_previous:
            self._estimator_events(c)
        write = self._estimator_writes.pop(c, None)
        if write is not None:
            self._write_estimator(*write)

        # configuration packet
        if cfg_in_ready and inp.get("cfg_in_valid", 0):
            packet = inp.get("cfg_in_data", 0)
            opcode = (packet >> 28) & 15
            address = (packet >> 16) & 0xFF
            value = packet & 0xFFFF
            if opcode == 1:
                if address < 0x10:
                    self._top_writes[c + 1] = (address, value)
                elif address < 0x40:
                    self._estimator_writes[c + 3] = (address, value)
            elif opcode == 2:
                response = _Response(c, address)
                self._queue.append(response)
                if address < 0x10:
                    response.value = self._read_top(address)
                elif address < 0x40:
                    # HIST_ADDR is sampled one edge before the word, so a history write at t+3 is forwarded.
                    if address == ADDR_HIST_DATA:
                        self._captures.setdefault(c + 2, []).append(("hist_addr", response))
                        self._captures.setdefault(c + 3, []).append(("hist_data", response))
                    elif ADDR_HIST_DATA < address < ADDR_HIST_DATA + 4:
                        # Parts 1 to 3 read the holding register at t+3, after a HIST_DATA0 read of t-1 loaded it.
                        self._captures.setdefault(c + 3, []).append(("hist_hold", response))
                    else:
                        self._captures.setdefault(c + 2, []).append(("register", response))
                    if self.step == "b" and address == ADDR_STATUS:
                        self._sticky_clears.add(c + 3)

        # read captures
        for kind, response in self._captures.pop(c, ()):
            if kind == "register":
                response.value = self._read_estimator(response.address)
            elif kind == "hist_addr":
                response.value = self.hist_addr
            elif kind == "hist_data":
                word = self.hist_memory[response.value]
                self.hist_hold = word
                response.value = 0 if word is None else word & 0xFFFF
                response.known = word is not None
            else:
                word = self.hist_hold
                part = response.address - ADDR_HIST_DATA
                response.value = 0 if word is None else (word >> (16 * part)) & 0xFFFF
                response.known = word is not None

        # response taken
        if cfg_out_valid and inp.get("cfg_out_ready", 0):
            self._queue.popleft()
            self._last_pop = c

        # timing-recovery pins and slope channel
        self.tr_estimate = estimate_before
        self.tr_estimate_valid = estimate_valid_before
        self.slope_channel = slope_before

        # slice read side
        beat = beats.get(c - 41)
        if beat is not None and low_before < c - 41:
            if beat.sob:
                self.read_index = 0
                self.read_slope = slope_channel_before
            else:
                self.read_index = (self.read_index + 1) & 15
            beat.index = self.read_index
            beat.slope = self.read_slope

        # top output register
        start = c - self.latency + 1
        beat = beats.pop(start, None)
        if beat is not None and low_now < start:
            self.out_valid = 1
            self.out_sob = int(beat.sob)
            self.out_data = self.rotator.beat(beat.data, beat.index, beat.slope)
        else:
            self.out_valid = 0
            self.out_sob = 0
            self.out_data = 0

        # synchronous resets
        if not sync:
            self._reset_top()
            self._top_was_reset = True
        if not self._sync_previous:
            self._reset_estimator()
            self._reset_slices()
            if self._top_was_reset:
                self.known = True

        self._sync_previous = sync
        self._rst_before = self._rst_previous
        self._rst_previous = inp.get("rst_n", 0) & 1
        self.cycle_count = c + 1
