import os
import sys
from collections import namedtuple

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp24

GATES = 256
BEAMS = 8
STATE_FLOATS = 21
COUNT_LIMIT = 63
STEERING_SHIFT = 15

FIRST = 1 << 0
LAST = 1 << 1
RESTART = 1 << 2
CONFIGURATION = 1 << 3
WINDOW_ENABLE = 1 << 16

PIVOT_BIT = 504
FRAMING_BIT = 505
COUNT_LOW = 506

LOWER = ((1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (3, 2))

Beat = namedtuple("Beat", "data user route last")


# complex helpers

def prod(ops, a, b):
    return (ops.sub(ops.mul(a[0], b[0]), ops.mul(a[1], b[1])),
            ops.add(ops.mul(a[0], b[1]), ops.mul(a[1], b[0])))


def prod_conj(ops, a, b):
    return (ops.add(ops.mul(a[0], b[0]), ops.mul(a[1], b[1])),
            ops.sub(ops.mul(a[1], b[0]), ops.mul(a[0], b[1])))


def mag2(ops, a):
    return ops.add(ops.mul(a[0], a[0]), ops.mul(a[1], a[1]))


def csub(ops, a, b):
    return (ops.sub(a[0], b[0]), ops.sub(a[1], b[1]))


def cadd(ops, a, b):
    return (ops.add(a[0], b[0]), ops.add(a[1], b[1]))


def tree(ops, terms):
    if len(terms) == 1:
        return terms[0]
    if len(terms) == 2:
        return ops.add(terms[0], terms[1])
    if len(terms) == 3:
        return ops.add(ops.add(terms[0], terms[1]), terms[2])
    return ops.add(ops.add(terms[0], terms[1]), ops.add(terms[2], terms[3]))


def ctree(ops, terms):
    return (tree(ops, [term[0] for term in terms]), tree(ops, [term[1] for term in terms]))


def compute(ops, st, x, s, lam, delta):
    samples = [(x[2 * j], x[2 * j + 1]) for j in range(4)]
    steering = [(s[2 * j], s[2 * j + 1]) for j in range(4)]

    # covariance update
    diagonal = [ops.add(ops.mul(lam, st[j]), mag2(ops, samples[j])) for j in range(4)]
    lower = {}
    for n, (i, j) in enumerate(LOWER):
        scaled = (ops.mul(lam, st[4 + 2 * n]), ops.mul(lam, st[5 + 2 * n]))
        lower[i, j] = cadd(ops, scaled, prod_conj(ops, samples[i], samples[j]))

    # cholesky of the loaded covariance
    factor = {}
    inverse = []
    flags = []
    for j in range(4):
        loaded = ops.add(diagonal[j], delta)
        if j == 0:
            pivot = loaded
        else:
            pivot = ops.sub(loaded, tree(ops, [mag2(ops, factor[j, k]) for k in range(j)]))
        d, flag = ops.rsqrt_floor(pivot, loaded)
        inverse.append(d)
        flags.append(flag)
        for i in range(j + 1, 4):
            if j == 0:
                column = lower[i, j]
            else:
                column = csub(ops, lower[i, j], ctree(ops, [prod_conj(ops, factor[i, k], factor[j, k]) for k in range(j)]))
            factor[i, j] = (ops.mul(column[0], d), ops.mul(column[1], d))

    # forward solves
    solved = []
    for vector in (samples, steering):
        result = []
        for j in range(4):
            if j == 0:
                residual = vector[0]
            else:
                residual = csub(ops, vector[j], ctree(ops, [prod(ops, factor[j, k], result[k]) for k in range(j)]))
            result.append((ops.mul(residual[0], inverse[j]), ops.mul(residual[1], inverse[j])))
        solved.append(result)
    u, v = solved

    # minimum variance output
    q = ctree(ops, [prod_conj(ops, u[j], v[j]) for j in range(4)])
    energy = tree(ops, [mag2(ops, v[j]) for j in range(4)])
    root, _ = ops.rsqrt_floor(energy, fp24.ZERO)
    reciprocal = ops.mul(root, root)
    y = (ops.mul(q[0], reciprocal), ops.mul(q[1], reciprocal))

    # moments
    previous = (st[19], st[20])
    lag0 = ops.add(st[16], mag2(ops, y))
    lag1 = cadd(ops, (st[17], st[18]), prod_conj(ops, y, previous))

    state = list(diagonal)
    for i, j in LOWER:
        state.extend(lower[i, j])
    state.extend([lag0, lag1[0], lag1[1], y[0], y[1]])
    return state, [y[0], y[1]], flags


class Fp24Ops:
    mul = staticmethod(fp24.mul)
    add = staticmethod(fp24.add)
    sub = staticmethod(fp24.sub)
    rsqrt_floor = staticmethod(fp24.rsqrt_floor)


# state word

StateWord = namedtuple("StateWord", "floats pivot framing count")

ZERO_STATE = StateWord([fp24.ZERO] * STATE_FLOATS, 0, 0, 0)


def pack_state(state):
    word = 0
    for n, value in enumerate(state.floats):
        word |= (value & 0xFFFFFF) << (24 * n)
    word |= state.pivot << PIVOT_BIT
    word |= state.framing << FRAMING_BIT
    word |= state.count << COUNT_LOW
    return word


def unpack_state(word):
    floats = [(word >> (24 * n)) & 0xFFFFFF for n in range(STATE_FLOATS)]
    return StateWord(floats, (word >> PIVOT_BIT) & 1, (word >> FRAMING_BIT) & 1, (word >> COUNT_LOW) & 0x3F)


# beats

def pack_beat(beat):
    return beat.data | (beat.user << 128) | (beat.route << 136) | (beat.last << 139)


def unpack_beat(word):
    return Beat(word & ((1 << 128) - 1), (word >> 128) & 0xFF, (word >> 136) & 0x7, (word >> 139) & 1)


def pack_lanes(values):
    data = 0
    for n, value in enumerate(values):
        data |= (value & 0xFFFF) << (16 * n)
    return data


def unpack_lanes(data):
    return [(data >> (16 * n)) & 0xFFFF for n in range(8)]


def sample_beat(beam, values, first=False, last=False, restart=False, tlast=False):
    user = (FIRST if first else 0) | (LAST if last else 0) | (RESTART if restart else 0)
    return Beat(pack_lanes(values), user, beam, int(tlast))


def config_beats(beam, steering, lam, delta):
    return [Beat(pack_lanes(steering), CONFIGURATION, beam, 0),
            Beat((lam & 0xFFFFFF) | ((delta & 0xFFFFFF) << 24), CONFIGURATION | (1 << 4), beam, 1)]


def window_beat(beam, first, last, enable=True):
    return Beat(first | (last << 8) | (WINDOW_ENABLE if enable else 0), CONFIGURATION | (2 << 4), beam, 0)


def moment_data(gate, lag0, lag1, y):
    return gate | (lag0 << 8) | (lag1[0] << 32) | (lag1[1] << 56) | (y[0] << 80) | (y[1] << 104)


def unpack_moment(beat):
    data = beat.data
    fields = [(data >> shift) & 0xFFFFFF for shift in (8, 32, 56, 80, 104)]
    return {
        "gate": data & 0xFF,
        "lag0": fields[0],
        "lag1": (fields[1], fields[2]),
        "y": (fields[3], fields[4]),
        "pivot": beat.user & 1,
        "framing": (beat.user >> 1) & 1,
        "count": beat.user >> 2,
        "last": beat.last,
        "beam": beat.route,
    }


# one partition

class Beam:
    def __init__(self, index=0, ops=None):
        self.index = index
        self.ops = ops or Fp24Ops()
        self.reset()

    def reset(self):
        self.lam = fp24.ZERO
        self.delta = fp24.ZERO
        self.steering = [fp24.ZERO] * 8
        self.window = (0, GATES - 1)
        self.words = [pack_state(ZERO_STATE) for _ in range(GATES)]
        self.gate = 0
        self.overrun = 0

    def configure(self, beat):
        index = (beat.user >> 4) & 0x3
        if index == 0:
            self.steering = [fp24.from_int(value, STEERING_SHIFT) for value in unpack_lanes(beat.data)]
        elif index == 1:
            self.lam = beat.data & 0xFFFFFF
            self.delta = (beat.data >> 24) & 0xFFFFFF
        elif index == 2:
            enabled = beat.data & WINDOW_ENABLE
            self.window = (beat.data & 0xFF, (beat.data >> 8) & 0xFF) if enabled else (0, GATES - 1)

    def accept(self, beat):
        if beat.user & CONFIGURATION:
            self.configure(beat)
            return None

        # gate counter and overrun
        gate = self.gate
        framing_now = self.overrun
        if beat.last:
            self.gate = 0
            self.overrun = 0
        else:
            self.gate += 1
            if self.gate == GATES:
                self.gate = 0
                self.overrun = 1

        # dwell flags
        old = unpack_state(self.words[gate])
        if beat.user & RESTART:
            old = ZERO_STATE
        floats = list(old.floats)
        pivot, framing, count = old.pivot, old.framing, old.count
        if beat.user & FIRST:
            floats[16:21] = [fp24.ZERO] * 5
            pivot = framing = count = 0

        x = [fp24.from_int(value, 0) for value in unpack_lanes(beat.data)]
        new, y, flags = compute(self.ops, floats, x, self.steering, self.lam, self.delta)
        pivot |= flags[0] | flags[1] | flags[2] | flags[3]
        framing |= framing_now
        count = min(count + 1, COUNT_LIMIT)

        # emission inside the window, write-back of every gate
        moment = None
        if beat.user & LAST:
            first_gate, last_gate = self.window
            if first_gate <= gate <= last_gate:
                data = moment_data(gate, new[16], (new[17], new[18]), y)
                user = pivot | (framing << 1) | (count << 2)
                tlast = beat.last or (gate == last_gate and last_gate < GATES - 1)
                moment = Beat(data, user, self.index, int(tlast))
            new = new[:16] + [fp24.ZERO] * 3 + new[19:]
            pivot = framing = count = 0
        self.words[gate] = pack_state(StateWord(new, pivot, framing, count))
        return moment


class Top:
    def __init__(self, ops=None):
        self.beams = [Beam(index, ops) for index in range(BEAMS)]

    def reset(self):
        for beam in self.beams:
            beam.reset()

    def run(self, beats):
        moments = []
        for beat in beats:
            moment = self.beams[beat.route].accept(beat)
            if moment is not None:
                moments.append(moment)
        return moments
