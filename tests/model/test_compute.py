import random

import numpy as np

import fp24
from arp_model import Fp24Ops, compute


class Node:
    def __init__(self, kind, operands):
        self.kind = kind
        self.operands = operands


class RecordingOps:
    def __init__(self):
        self.nodes = []

    def record(self, kind, *operands):
        for operand in operands:
            assert isinstance(operand, Node) or operand == fp24.ZERO
        node = Node(kind, operands)
        self.nodes.append(node)
        return node

    def mul(self, a, b):
        return self.record("mul", a, b)

    def add(self, a, b):
        return self.record("add", a, b)

    def sub(self, a, b):
        return self.record("sub", a, b)

    def rsqrt_floor(self, p, ref):
        node = self.record("rsqrt_floor", p, ref)
        return node, Node("flag", (node,))


def test_trace_counts():
    ops = RecordingOps()
    inputs = [Node("input", ()) for _ in range(39)]
    state, y, flags = compute(ops, inputs[:21], inputs[21:29], inputs[29:37], inputs[37], inputs[38])
    kinds = [node.kind for node in ops.nodes]
    assert kinds.count("mul") == 185
    assert kinds.count("add") + kinds.count("sub") == 139
    assert kinds.count("rsqrt_floor") == 5
    assert len(state) == 21 and len(y) == 2 and len(flags) == 4
    assert state[19] is y[0] and state[20] is y[1]
    assert all(flag.kind == "flag" for flag in flags)

    # every input feeds an operation
    used = {id(operand) for node in ops.nodes for operand in node.operands}
    assert all(id(node) in used for node in inputs)


def test_against_double():
    rng = random.Random(5)
    lam = fp24.encode(0.75)
    delta = fp24.encode(50.0)
    steering_lanes = [rng.randint(-30000, 30000) for _ in range(8)]
    steering = [fp24.from_int(value, 15) for value in steering_lanes]
    look = np.array([complex(steering_lanes[2 * j], steering_lanes[2 * j + 1]) for j in range(4)]) / 32768
    state = [fp24.ZERO] * 21
    covariance = np.zeros((4, 4), complex)
    errors, references = [], []
    for _ in range(40):
        lanes = [rng.randint(-200, 200) for _ in range(8)]
        x = [fp24.from_int(value, 0) for value in lanes]
        state, y, flags = compute(Fp24Ops(), state, x, steering, lam, delta)
        sample = np.array([complex(lanes[2 * j], lanes[2 * j + 1]) for j in range(4)])
        covariance = 0.75 * covariance + np.outer(sample, sample.conj())
        solved = np.linalg.solve(covariance + 50.0 * np.eye(4), np.stack([sample, look], axis=1))
        reference = np.vdot(look, solved[:, 0]) / np.vdot(look, solved[:, 1]).real
        model = complex(fp24.decode(y[0]), fp24.decode(y[1]))
        errors.append(abs(model - reference))
        references.append(abs(reference))
        assert flags == [0, 0, 0, 0]
        assert abs(fp24.decode(state[0]) - covariance[0, 0].real) <= 1e-4 * covariance[0, 0].real

    # error against the output's rms, since single outputs can cancel to near zero
    level = np.sqrt(np.mean(np.square(references)))
    print("worst error %.2e of the output rms" % (max(errors) / level))
    assert max(errors) <= 1e-3 * level
