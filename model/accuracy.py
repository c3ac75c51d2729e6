#!/usr/bin/env python3
import argparse
import math
import os
import sys
from multiprocessing import Pool

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fp24
from arp_model import Fp24Ops, compute

NOISE_POWER = 64.0
LAMBDA = fp24.encode(1 - 2.0 ** -7)
CLUTTER_PHASE = 1.7
LOOK_PHASE = 0.3
GATES = 8
PULSES = 512
MEASURED = 256
ERROR_BOUND = 0.1
REQUIRED_RANGE = 40
CNR_POINTS = range(0, 75, 5)
WORKERS = 2


def steering_lanes(phase):
    lanes = []
    for k in range(4):
        lanes.append(round(32767 * math.cos(phase * k)))
        lanes.append(round(32767 * math.sin(phase * k)))
    return lanes


def loading(factor, lam=LAMBDA):
    return fp24.encode(factor * NOISE_POWER / (1 - fp24.decode(lam)))


def measure(arguments):
    cnr, factor = arguments
    rng = np.random.default_rng(1000 + cnr)
    lam = fp24.decode(LAMBDA)
    delta = loading(factor)
    channel = np.arange(4)

    # steering vector as the hardware holds it
    steering = [fp24.from_int(value, 15) for value in steering_lanes(LOOK_PHASE)]
    look = np.array([complex(fp24.decode(steering[2 * j]), fp24.decode(steering[2 * j + 1])) for j in range(4)])
    clutter_vector = np.exp(1j * CLUTTER_PHASE * channel)
    amplitude = math.sqrt(NOISE_POWER * 10 ** (cnr / 10))

    ops = Fp24Ops()
    states = [[fp24.ZERO] * 21 for _ in range(GATES)]
    covariance = np.zeros((GATES, 4, 4), complex)
    identity = np.eye(4)
    errors, outputs, floored, residual = [], [], 0, []

    for pulse in range(PULSES):
        # one echo off the look direction plus noise, as int16 samples
        phase = rng.uniform(0, 2 * np.pi, GATES)
        echo = amplitude * np.exp(1j * phase)[:, None] * clutter_vector[None, :]
        noise = (rng.standard_normal((GATES, 4)) + 1j * rng.standard_normal((GATES, 4))) * math.sqrt(NOISE_POWER / 2)
        samples = np.round((echo + noise).real) + 1j * np.round((echo + noise).imag)
        if np.abs(samples.real).max() > 32767 or np.abs(samples.imag).max() > 32767:
            raise SystemExit("samples clip at %d dB" % cnr)

        # double precision filter
        covariance = lam * covariance + samples[:, :, None] * samples[:, None, :].conj()
        loaded = covariance + fp24.decode(delta) * identity
        weights = np.linalg.solve(loaded, np.broadcast_to(look, (GATES, 4))[:, :, None])[:, :, 0]
        weights = weights / (look.conj()[None, :] * weights).sum(1).real[:, None]
        reference = (weights.conj() * samples).sum(1)

        # fp24 filter
        for gate in range(GATES):
            x = []
            for value in samples[gate]:
                x.append(fp24.from_int(int(value.real), 0))
                x.append(fp24.from_int(int(value.imag), 0))
            states[gate], y, flags = compute(ops, states[gate], x, steering, LAMBDA, delta)
            if pulse >= PULSES - MEASURED:
                model = complex(fp24.decode(y[0]), fp24.decode(y[1]))
                errors.append(abs(model - reference[gate]))
                outputs.append(abs(reference[gate]))
                floored += 1 if any(flags) else 0
                leak = abs(np.vdot(weights[gate], clutter_vector)) ** 2 * amplitude ** 2
                residual.append(leak / (np.vdot(weights[gate], weights[gate]).real * NOISE_POWER))

    level = math.sqrt(np.mean(np.square(outputs)))
    errors = np.array(errors) / level
    return (cnr, float(np.median(errors)), float(np.percentile(errors, 99)),
            floored / len(outputs), 10 * math.log10(np.mean(residual)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--factor", type=float, default=20.0)
    factor = parser.parse_args().factor

    with Pool(WORKERS) as pool:
        rows = pool.map(measure, [(cnr, factor) for cnr in CNR_POINTS])

    print("delta = %g * noise power / (1 - lambda) = %s, lambda = 1 - 2^-7" % (factor, fp24.decode(loading(factor))))
    print("error: |y - y double| over the rms of y double; floored: gate-pulses with a floored pivot")
    print("residual: clutter power left in y double over its noise power")
    print("%8s %12s %12s %12s %12s" % ("cnr dB", "median err", "p99 err", "floored", "residual dB"))
    supported = None
    for cnr, median, high, floored, residual in rows:
        print("%8d %12.2e %12.2e %11.1f%% %12.1f" % (cnr, median, high, 100 * floored, residual))
    for cnr, median, high, floored, residual in rows:
        if high >= ERROR_BOUND or floored > 0:
            break
        supported = cnr
    if supported is None:
        print("supported clutter-to-noise range: none")
        return 1
    print("supported clutter-to-noise range: 0 to %d dB (p99 error below %g, no floored pivot)" % (supported, ERROR_BOUND))
    if supported < REQUIRED_RANGE:
        print("FAIL: supported range below %d dB" % REQUIRED_RANGE)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
