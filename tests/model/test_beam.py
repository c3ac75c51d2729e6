import fp24
from arp_model import Beam, Beat, StateWord, Top, pack_state, unpack_moment, unpack_state

FIRST, LAST, RESTART, CONFIG = 0x01, 0x02, 0x04, 0x08


def lanes(*values):
    data = 0
    for n, value in enumerate(values):
        data |= (value & 0xFFFF) << (16 * n)
    return data


RANK_ONE = lanes(100, 0, 100, 0, 100, 0, 100, 0)
FULL_RANK = lanes(100, 3, -7, 90, 12, -40, 55, 8)
ZERO = 0


def sample(data, user, last=0, beam=0):
    return Beat(data, user, beam, last)


def configure(beam, steering, lam, delta, index=0):
    beam.accept(Beat(steering, CONFIG, index, 0))
    beam.accept(Beat(lam | (delta << 24), CONFIG | 0x10, index, 1))


def moments(beam, beats):
    result = []
    for beat in beats:
        moment = beam.accept(beat)
        if moment is not None:
            result.append(unpack_moment(moment))
    return result


def test_configuration_fields():
    beam = Beam()
    assert (beam.lam, beam.delta, beam.steering) == (0, 0, [0] * 8)
    configure(beam, lanes(0x4000, 0xC000, 0x7FFF, 1, 0, 0, 0x8000, 0x2000), 0x3E8000, 0x4A0000)
    assert beam.lam == 0x3E8000
    assert beam.delta == 0x4A0000
    assert [fp24.decode(value) for value in beam.steering] == [0.5, -0.5, 32767 / 32768, 2.0 ** -15, 0, 0, -1.0, 0.25]
    beam.reset()
    assert (beam.lam, beam.delta, beam.steering) == (0, 0, [0] * 8)


def test_gate_counter_and_tlast():
    beam = Beam()
    beats = [sample(FULL_RANK, LAST), sample(FULL_RANK, LAST)]
    beats += [Beat(0, CONFIG, 0, 1), Beat(0, CONFIG | 0x10, 0, 1)]
    beats += [sample(FULL_RANK, LAST, 1), sample(FULL_RANK, LAST), sample(FULL_RANK, LAST, 1)]
    result = moments(beam, beats)
    assert [moment["gate"] for moment in result] == [0, 1, 2, 0, 1]
    assert [moment["last"] for moment in result] == [0, 0, 1, 0, 1]


def test_count_and_saturation():
    beam = Beam()
    flags = [FIRST, 0, 0, 0, LAST, 0, LAST]
    result = moments(beam, [sample(FULL_RANK, user, 1) for user in flags])
    assert [moment["count"] for moment in result] == [5, 2]

    flags = [FIRST] + [0] * 68 + [LAST]
    result = moments(beam, [sample(FULL_RANK, user, 1) for user in flags])
    assert [moment["count"] for moment in result] == [63]

    flags = [FIRST] + [0] * 61 + [LAST]
    result = moments(beam, [sample(FULL_RANK, user, 1) for user in flags])
    assert [moment["count"] for moment in result] == [63]

    flags = [FIRST] + [0] * 60 + [LAST]
    result = moments(beam, [sample(FULL_RANK, user, 1) for user in flags])
    assert [moment["count"] for moment in result] == [62]


def test_moments_cleared_by_first_and_after_emission():
    beam = Beam()
    configure(beam, lanes(0x7FFF, 0, 0x7FFF, 0, 0x7FFF, 0, 0x7FFF, 0), 0x3E0000, 0x460000)
    result = moments(beam, [sample(FULL_RANK, FIRST | LAST, 1),
                            sample(RANK_ONE, LAST, 1),
                            sample(FULL_RANK, 0, 1),
                            sample(RANK_ONE, FIRST | LAST, 1)])

    def mag2(y):
        return fp24.add(fp24.mul(y[0], y[0]), fp24.mul(y[1], y[1]))

    def conj_product(a, b):
        return (fp24.add(fp24.mul(a[0], b[0]), fp24.mul(a[1], b[1])),
                fp24.sub(fp24.mul(a[1], b[0]), fp24.mul(a[0], b[1])))

    first, second, third = result
    assert first["lag0"] == mag2(first["y"])
    assert first["lag1"] == (0, 0)
    assert first["y"] != (0, 0)

    # after emission the moments restart but the previous output is kept
    assert second["lag0"] == mag2(second["y"])
    assert second["lag1"] == conj_product(second["y"], first["y"])
    assert second["count"] == 1

    # first discards the previous output of the unemitted pulse
    assert third["lag0"] == mag2(third["y"])
    assert third["lag1"] == (0, 0)
    assert third["count"] == 1


def test_restart_and_first_on_the_covariance():
    def run(flags):
        beam = Beam()
        configure(beam, lanes(0x7FFF, 0, 0, 0x7FFF, 0x4000, 0, 0, 0), 0x3E0000, 0x460000)
        result = moments(beam, [sample(RANK_ONE, FIRST, 1), sample(FULL_RANK, flags, 1)])
        return result[0]

    fresh = Beam()
    configure(fresh, lanes(0x7FFF, 0, 0, 0x7FFF, 0x4000, 0, 0, 0), 0x3E0000, 0x460000)
    alone = moments(fresh, [sample(FULL_RANK, FIRST | LAST, 1)])[0]

    restarted = run(RESTART | LAST)
    assert restarted == alone

    kept = run(FIRST | LAST)
    assert kept["y"] != alone["y"]
    assert kept["count"] == 1
    assert kept["lag1"] == (0, 0)


def test_pivot_flag_sticky_and_cleared():
    beam = Beam()
    flags = [(ZERO, FIRST), (RANK_ONE, 0), (ZERO, 0), (ZERO, LAST), (ZERO, FIRST | LAST), (ZERO, LAST)]
    result = moments(beam, [sample(data, user, 1) for data, user in flags])
    assert [moment["pivot"] for moment in result] == [1, 0, 0]

    beam = Beam()
    flags = [(RANK_ONE, FIRST), (ZERO, FIRST | LAST), (RANK_ONE, LAST), (ZERO, RESTART | LAST)]
    result = moments(beam, [sample(data, user, 1) for data, user in flags])
    assert [moment["pivot"] for moment in result] == [0, 1, 0]


def test_framing_overrun():
    beam = Beam()
    beats = [sample(FULL_RANK, FIRST | LAST, int(index == 258)) for index in range(259)]
    beats.append(sample(FULL_RANK, FIRST | LAST, 1))
    result = moments(beam, beats)
    assert [moment["gate"] for moment in result] == list(range(256)) + [0, 1, 2, 0]
    assert [moment["framing"] for moment in result] == [0] * 256 + [1, 1, 1, 0]
    assert [moment["last"] for moment in result] == [0] * 258 + [1, 1]


def test_framing_sticky_until_emission():
    beam = Beam()
    beats = [sample(FULL_RANK, FIRST, int(index == 257)) for index in range(258)]
    beats += [sample(FULL_RANK, LAST, int(gate == 3)) for gate in range(4)]
    beats += [sample(FULL_RANK, LAST, int(gate == 3)) for gate in range(4)]
    result = moments(beam, beats)
    assert [moment["gate"] for moment in result] == [0, 1, 2, 3] * 2
    assert [moment["framing"] for moment in result] == [1, 1, 0, 0, 0, 0, 0, 0]
    # the second visit of gates 0 and 1 is marked first again, so their count restarts
    assert [moment["count"] for moment in result] == [2, 2, 2, 2, 1, 1, 1, 1]


def test_state_word_layout():
    floats = [0x010000 + n for n in range(21)]
    word = pack_state(StateWord(floats, 1, 0, 45))
    assert word & 0xFFFFFF == 0x010000
    assert (word >> 480) & 0xFFFFFF == 0x010014
    assert (word >> 504) & 0xFF == 0b10110101
    assert unpack_state(word) == StateWord(floats, 1, 0, 45)
    assert pack_state(StateWord([0] * 21, 0, 1, 0)) == 1 << 505


def test_moment_layout_and_routing():
    top = Top()
    beats = [Beat(FULL_RANK, FIRST | LAST, 6, 0), Beat(FULL_RANK, FIRST, 2, 1), Beat(FULL_RANK, LAST, 6, 1)]
    result = top.run(beats)
    assert [beat.route for beat in result] == [6, 6]
    assert [beat.data & 0xFF for beat in result] == [0, 1]
    assert [beat.last for beat in result] == [0, 1]
    # under the zero configuration the covariance is one outer product, so a pivot is floored
    assert [beat.user for beat in result] == [1 | 1 << 2, 1 | 1 << 2]
    moment = unpack_moment(result[1])
    assert result[1].data >> 104 == moment["y"][1]
    assert (result[1].data >> 8) & 0xFFFFFF == moment["lag0"]
    assert top.beams[2].gate == 0 and top.beams[6].gate == 0
