import numpy as np

import lpc_model as model


def shift_register_chips(count):
    state = 0
    chips = []
    for _ in range(count):
        new = 1 ^ ((state >> 30) & 1) ^ ((state >> 27) & 1)
        state = ((state << 1) | new) & 0x7FFFFFFF
        chips.append(new)
    return chips


def test_first_chips():
    # 28 ones while the taps still read the zero reset state
    assert model.probe_chips(32).tolist() == [1] * 28 + [0, 0, 0, 1]


def test_against_shift_register():
    count = 200_003
    assert model.probe_chips(count).tolist() == shift_register_chips(count)


def test_prefix_does_not_depend_on_length():
    long_run = model.probe_chips(5000)
    for count in (0, 1, 27, 28, 29, 31, 59, 60, 1000):
        assert np.array_equal(model.probe_chips(count), long_run[:count])

